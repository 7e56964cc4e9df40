# Kalispella-V0F

Kalispella-V0F is the neutral V0 decay finder of one detector readout sector:
it takes fitted tracks on a 128-bit stream, tests every opposite-charge pair
for transverse circle separation, finds the 3D point of closest approach of
both helices by Gauss-Newton steps in a 24-bit coarse-exponent float, applies
the K0S, Lambda and anti-Lambda windows with exact integer compares, and
drains 64-bit candidate records and one trailer per event on a result
stream. It is one flat ASAP7 hard macro (level `v0f`) for 1.1 GHz at SS with
ten SRAM macros, built from SystemVerilog with the team's own Yosys and
OpenROAD flow.

**Release 1.3 is not signed off, for one tool fault.** Its layout is run
`r5e` (record `runs/release_1_3.rst`): run `r5`'s final database with one
metal-only patch. `r5` built release 1.3's ECO stage, SLVT swap and GDS
at commit `13663ff` on run `r4`'s databases of synthesis to detailed
routing, which make kept because their inputs are the same by content;
`r5e` applied `eco/hold_track_write_data_11.patch` (commit `c705e49`) with
`make metal-eco` and was signed off with `make metal-eco-signoff`. That
sign-off, run again at commit `b312b75` with the `rtl` row keyed for the
command, gives `SIGNOFF OPEN v0f (not signed off): 29 passed; open: rtl;
not applicable: antenna, rebuilt, levels, faults`, with `[frozen]` showing
no base-layer change. Every own check passes on `r5e`, `spares` with the
spare map that the ECO stage writes (`doc/spare_map.txt`, which marks the
one spare that the patch uses as used); the checks that read the RTL ran in
`r5`'s `make signoff` and passed. The hand-off views of `r5e` were written
by `make metal-eco` and read back (`make handoff-readback` pointed at them): all twelve slacks match
sign-off's within 0.00 ps.

From commit `4be1d8e` on, `make signoff` judges that layout itself: it
builds the flow to GDS, applies the release's patch with the ECO stage,
signs off the result with `signoff/v0f_eco.toml` into `build/signoff/v0f/`
and runs the own checks on it. Before, it judged the base, whose sign-off
fails `slack` at FF in both modes by the 0.444 ps that the patch mends,
and the patch and its sign-off were separate make targets. Run `r7`, `make
signoff SIGNOFF_FLAGS=--record` of commit `6105b82` from an empty folder
on another machine (134 minutes of flow, then 61 minutes), gave `SIGNOFF
OPEN v0f (not signed off): 27 passed; open: rtl`, with `lock` not
applicable for want of a lock folder beside that clone (run alone with
one, it passes) and `record` writing its figures. Every own check passed,
and every figure equals `r5e`'s (record, sections 1.6 and 3.5). `make
handoff` and `make handoff-readback` then passed on `r7` with their
defaults, the release's views against its sign-off (all twelve slacks
0.00 ps apart).

The `rtl` check, which matches the final netlist to the RTL register by
register, cannot partner the placement stage's clone of
`u_pair_fifo.queue_head_q[0]`, a timing repair: with that one clone
merged back into its original in a scratch copy of `r5e`'s database (and
of `r4`'s), the same check passes, 7 of 7. `equiv` passes `r5e`'s final
netlist against the synthesized one and the `rtl` check passes on the
synthesized netlist, so by those two proofs the final netlist matches the
RTL. The item is a `tool:` row in `signoff/pending`. Tried again at
`b312b75`, the check reports the same 1,260 registers. The clone stays.

Against `r4` (not signed off either), `r5` mends the clock transition miss:
the ECO stage now upsizes the driver of any clock-tree or clock-gate input
over 75 ps at SS, which took `clock_clk_branch_7` to a BUFx24, and
`clock_clk_tap_56/A` reads 74.6 ps at SS on `r5e` (81.2 ps on `r4`,
limit 80). The ECO's new routing then brought one flop's clock 7.8 ps
earlier than its hold repair had timed, and `r5`'s sign-off missed hold at
FF by 0.444 ps at one SRAM write bit; the patch puts a spare buffer of the
nearest island into that path (hold +20.6 ps there) and changes no cell.
Release 1.2 (run `r3`) stays the signed-off release.

Release 1.3 has release 1.2's ports, outline, targets, spare islands and
clock tree (with three drivers upsized by the ECO stage), with two mends
of the RTL. Every run-time assertion now rests
from a rise of `scan_en` until the next reset, as the selection unit's
already did, so a switch to scan in mid-operation fails none. The lane
scheduler reads the next pair's track words while the pair before waits
for its constants, and holds `LANES + 1` pairs from the start of their
constants to their admission, so the pair staging keeps one pair every 5
cycles at two lanes (one every 6.67 before). The directed testbench (`make
directed`) checks both at the ports, and both of its tests failed on
release 1.2's RTL.

![routed layout of release 1.3, run r5e](runs/release_1_3_route.png)

## Targets and results of release 1.3

The figures of release 1.3 are run `r5e`'s; run `r7` (`make signoff` of
`6105b82`) gave the same. Timing, clock, power and drop figures rest on the typical-only SRAM views
with a 10% derate, so they are estimates. Release 1.2's figures are those
of its run `r3`, on another machine.

| target | limit | release 1.3 (`r5e`) | release 1.2 (`r3`) | state |
|---|---|---|---|---|
| core clock at SS, `func` | slack >= 0 at sign-off | +5.124 ps; TT +133.9, FF +193.6 ps | +5.188 ps | met |
| hold at SS, TT and FF, both modes | slack >= 0 | +2.349 ps at FF; +25.5 at SS, +12.1 at TT (`r5` before the patch: -0.444 ps at FF) | +3.618 ps | met |
| `clk` insertion, each corner | <= 350 ps | SS 302.4, TT 246.1, FF 217.9 ps | 307.6, 250.0, 221.1 | met |
| `clk` skew (late spread, one derate) | <= 80 ps | SS 46.8, TT 42.0, FF 40.6 ps | 55.3, 49.0, 46.7 | met |
| `clk` skew with early and late derates | reported | SS 84.6, TT 70.8, FF 65.1 ps | 92.0, 77.1, 70.6 | reported |
| clock transition, every `clk` and `pclk` pin | <= 80 ps at each corner | `clk` SS 74.6, TT 70.4, FF 70.7 ps (at `clock_clk_tap_56/A`; `r4` 81.2 at SS); `pclk` 51.2, 39.7, 34.9 | `clk` 76.0, 66.7, 64.7; `pclk` 65.8, 52.2, 47.1 | met (own check) |
| spare cells | about 1% of placed cells, within 25 um | 1,344 in 64 islands (1,010 logic, 206 flops, 128 ties), 180.8 um2, reach 24.2 um; one BUFx2 used by the patch | 1,320 in 64 islands, 177.4 um2, reach 24.2 um | met |
| outer buses in bit order | floorplan check | track, result, APB and scan pass | same | met |
| step slot use (workload) | >= 95% | 99.16% (98.01% at `LANES = 2`) | 99.16% (96.40% at `LANES = 2`) | met |
| one-step pair, `LANES = 2` (directed `pair_rate`) | 8n/L = 4 cycles; staging pace 5 | 5.000 cycles | 6.667 cycles | 5 met, 4 missed (see below) |
| scan entry, assertions on (directed `scan_entry`) | no assertion fails | passes at `LANES = 1` and `2` | fails at both | met |
| step latency, fixed | <= 40 cycles | 36 cycles for each of 10,204 steps | 36 | met |
| synthesized cells | about 50,000 (estimate); <= 1.5 x 140,000 | 126,145 | 128,582 | over the estimate |
| placed cells, standard-cell area | | 132,216; 18,541.6 um2 | 134,654; 18,814.9 um2 | |
| die | 53,850 to 54,000 um2 (locked goal) | 274.320 x 196.560 um, 53,920.3 um2 | same | met |
| utilization | 53% within one point | 53.33% (52.98% without spares) | 53.84% (53.51% without spares) | met |
| power (workload, TT) | | 83.22 mW | 83.58 mW | |
| wire length | | 769,327 um | 784,448 um | |
| SLVT share | <= 25% | 1.98% | 2.08% | met |
| static IR drop | <= 3% | 0.876% VDD, 0.754% VSS, at the pair FIFO SRAM | 0.876% VDD, 0.754% VSS | met |
| DRC (sampled windows), router markers | no class beyond a stock block's; none | 0 and 0 on `r5e` (one more draw with `--seed 1` also 0) and on `r5` | 0 and 0; five more draws also 0 | met |
| scan chains, scan shift, four-state | own checks | all pass (17,797 scan flops, spare flops included) | all pass (17,839 scan flops) | met |
| bench, coverage, mutants | 9 runs; 90%; 85% and 70% | 9 of 9; 100% and 100%; 28 of 30 and 20 of 20 | 9 of 9; 100% and 100%; 28 of 30 and 20 of 20 | met |
| sign-off verdict | SIGNOFF PASS | `SIGNOFF OPEN`, with `rtl` alone open (a `tool:` row) | `make signoff` and `--release` both `SIGNOFF PASS` | missed (tool) |

At `LANES = 2` a pair that ends after one step costs 5 cycles, not the
requirements' 8n/L = 4: the staging's constants multiplier takes one pair
every 5 cycles (specification, section 6.1), and the directed test
`pair_rate` measures 5.000. Pairs of two or more steps cost 8n/2 cycles.
The built layout is at `LANES = 1`, where one-step pairs cost 8 cycles.

The cell count is far above the estimate of about 50,000 because the
specification's arithmetic is exact (specification, section 13): the
selection unit and the lane with its scheduler are each over 39,000 cells.

The clock transition limit stands in both SDCs, but sign-off's electrical
check reports no clock pin against it (OpenSTA's slew report leaves the
clock-path limit out), so it is a `tool:` row in `signoff/pending` and the
own clock tree check judges it at each corner. On `r4` the electrical
check passed while `clock_clk_tap_56/A` read 81.2 ps at SS, and it still
passes there when run again at `b312b75`; on `r5e` every clock pin is under
the limit, so that run cannot show a change.

## Rebuild and check

- Release 1.3 (`r5e`): clone commit `4be1d8e` or later, link `build/` to
  an empty folder and run `make signoff SIGNOFF_FLAGS=--record` (2 to 4
  hours of flow from an empty folder, then about an hour for the ECO
  stage, the sign-off and the own checks of the patched layout; run `r7`); `make release` adds
  its hand-off views. At commits `c705e49` to `c68114e` the same took
  three steps, `make signoff` on the base (whose `slack` fails by the
  0.444 ps hold miss at FF), `make metal-eco
  ECO_PATCH=eco/hold_track_write_data_11.patch` and `make
  metal-eco-signoff` with the same patch (record, section 3). `r5` itself
  took `r4`'s stages 1 to 7 from a copy of `r4`'s build folder. Run `r6`,
  `make gds` of `b312b75` from an empty folder (239 minutes), wrote every
  database byte-identical to `r5`'s, and its GDS is identical by KLayout's
  `LayoutDiff` (record, section 1.5). From `263fd21` on, `make metal-eco`
  also writes the spare map of its result, and its database, DEF and
  netlist on `r5`'s base are byte-identical to `r5e`'s (record, section
  1.4). The lock folder must stand beside the clone for the lock check.
- Release 1.3's first layout, `r4` (not signed off): the same `make
  signoff` from commit `b025109`.
- Release 1.2: the same from commit `4989240` (record
  `runs/release_1_2.rst`), then `signoff run signoff/v0f.toml --release -j
  8 --out build/signoff/v0f.release`. Its ECO trial,
  `eco/trial_spare_buffer.patch`, fits release 1.2's database only: it
  runs with `make metal-eco` and `make metal-eco-signoff` at commit
  `9f9541e` on that result, and release 1.3 does not use it.
- Release 1.1: the same from commit `5caef8e` (record
  `runs/release_1_1.rst`).
- Release 1.0: the same from commit `757fd86` (record
  `runs/release_1_0.rst`, with its targets table). The lock folder now
  holds release 1.1's outline, so its `lock` check fails against
  `757fd86`'s limits; release 1.0's `make signoff` ran with no lock folder
  beside the clone.
- The test command is `bash .ci/run` (about 20 to 40 minutes; 21 minutes on a clean clone of `5a275a1` with an empty HOME, at nice 5, `3 passed, 0 failed`, with `vertex_norm`, `lower_round`, `upper_round` and the nine `LANES = 2` runs passing).

## What is open or weak

- Release 1.3 is not signed off: the sign-off `rtl` check fails on `r5e`
  (as on `r4` and `r5`) because it cannot partner the placement stage's
  clone of `u_pair_fifo.queue_head_q[0]`. It is a `tool:` row in
  `signoff/pending`, with `equiv` and the `rtl` check on the synthesized
  netlist standing in, and `r5e`'s sign-off ends `SIGNOFF OPEN`. The
  release bars (`--release`) were not run, since nothing may be open for
  them.
- Release 1.3's layout is `r5`'s base with a metal-only patch, which
  `make signoff` applies as a scripted stage after the flow: the flow's
  own ECO stage's hold repair is timed on the wires before its
  new routing, and in `r5` that left the 0.444 ps miss that the patch
  mends. The worst hold slack of `r5e` is +2.349 ps at FF, on bit 70 of
  the same SRAM's write data under the same upsized branch.
- The own check `spares` passes on `r5e`'s database only with the spare
  map that the ECO stage writes (`doc/spare_map.txt`, which marks
  `spare_i50_BUFx2_0` used). That map was written by a rerun of the stage
  at `263fd21` on `r5`'s base, whose database, DEF and netlist were
  byte-identical to `r5e`'s. Against the placement stage's map it reports
  the three faults of that spare.
- `clock_clk_branch_7` is a BUFx24, the largest buffer, and its far tap
  input reads 74.6 ps at SS against 80: the tree stage still groups eight
  taps over 77 x 64 um under one branch, and only the ECO's upsizing
  holds it.
- At `LANES = 2` one-step pairs cost 5 cycles against the requirements'
  8n/L = 4 (directed `pair_rate`: 5.000), because the staging's constants
  multiplier takes a pair every 5 cycles. The layout is built at
  `LANES = 1`, where they cost 8.
- Sign-off's electrical check reports no clock pin against the SDCs'
  80 ps clock-path transition limit (OpenSTA's slew report leaves that
  limit out). On `r4` it passed while one tap input read 81.2 ps at SS,
  and again when run at `b312b75`.
  It stands as a `tool:` row in `signoff/pending`, and the own clock tree check judges the worst clock transition at each
  corner against 80 ps instead.
- Every timing figure rests on the typical-only SRAM views with a 10%
  derate, so the slack, clock and port figures are estimates; the SRAM
  power and the static drop are estimates too.
- The sign-off DRC judges 112 of the die's 560 windows a draw. On `r5`
  one draw ran (the sign-off's default), on `r4` and `r5e` one more with
  `--seed 1`; windows that none took are unjudged.
- The sign-off mutant draw leaves two survivors in the shared selection
  unit (28 of 30). The unit bench runs `saturated1` and `carries1` catch
  both, each seen to fail on its mutant, but the sign-off command counts
  only the top-level bench, which is locked, with its case files, and runs
  at `LANES = 1`.
- Two one-line faults passed every CI test until `dbc61d1`: the rounding
  increment of the lower mass limit subtracted in the shared selection
  unit, and the vertex norm's phase-2 multiplier left unset in the slotted
  one (`LANES = 2`). The directed tests `lower_round` and `vertex_norm`
  now fail on them, and CI's top-level testbench at `LANES = 2` fails on
  the second in eight of nine runs; sign-off's own draw cannot reach
  them. The directed test `upper_round` also fails on a rounding that
  never clears the sign, and `lower_round` on one that drops the
  increment. All three directed selection tests rest on one pair (Dp = 0,
  sh = 5), so no rounding corner with another Dp or shift is run, and
  they check records and trailers, not the counters.
- Five hold paths at FF are under 5 ps on `r5e` (2.3 to 4.9 ps: two SRAM
  write data bits, one lane multiplier input, one read capture and one
  reciprocal stage). Flat timing of the chip can read a block's internal
  hold a few picoseconds worse than the block's own timing, which this
  margin would not cover.
- The ECO repairs the `clk` input ports with 10 ps more hold margin than
  other paths, because the SDC's reference pin for the port budgets is
  picked per session and the ECO's two-corner session picks another pin
  than sign-off (specification, section 18.6). The margin covers it; the
  pick itself is not aligned.
- No rule keeps two clock buffers off one rail end beside a macro halo. In
  the 1.1 candidate's run `c14` that raised the static drop to 1.016%
  (specification, section 16.3); `r5e` reads 0.876%.
- The spare flops are not dont_touch, since the tree stage reconnects
  their clock pins; only the own check `spares` would see one resized by
  repair.
- The metal-only ECO stage judges no antenna rule, because the kit's LEF
  has none (sign-off's `antenna` check is N/A for the same reason). Its
  other result checks fail on planted faults (`make metal-eco-faults`) and
  its patch reader on bad patches (`make metal-eco-bad`), both run on `r5`'s
  base at `263fd21`.
- The `clk` skew with both derates reads 84.6 ps at SS on `r5e`; no
  limit judges it, and the 80 ps limit on the late spread is met.
- The area aims of the 1.1 work were missed: the selection unit lost 30% of
  its cells, not half, and the block 12,184 synthesized cells, not 20,000
  (`doc/area_breakdown.rst`, `runs/selection_trial.rst`).
- The kit's clock gate model leaves the registers behind the gates untimed
  in `shift` when OpenSTA reads the kit's libraries as they are; sign-off
  and the hand-off read-back read copies without the `when` condition, and
  the integration notes (section 7) tell the chip to do the same.

Closed: the specification, interface specification and design review; the
reference model and its cases; the RTL at `LANES = 1`, with release 1.0's
selection unit kept for `LANES = 2` (`make sim-lanes2`, `make
synth-lanes2`); the testbenches, the directed testbench, unit benches and
own checks, each with a failing twin; the flow from RTL to GDS under make,
spare islands included; the metal-only ECO stage and its trial on release
1.2; the hand-off views and their read-back; releases 1.0 to 1.2. The
design is flat, so there is no hierarchy and no flat-timing script.

## Release 1.2

Release 1.2 (run `r3`, commit `4989240`) stays released: `make signoff`
gave `SIGNOFF PASS v0f: 28 passed` and `--release` `SIGNOFF PASS v0f: 29
passed`, from an empty `build/`, and five more DRC draws passed. It has
release 1.3's ports, outline and spare islands with the RTL before the two
mends. Its record, targets and pictures are `runs/release_1_2.rst`,
`runs/release_1_2_route.png` and `runs/release_1_2_spares.png`, with the
ECO trial in section 6 of the record.

## Release 1.1

Release 1.1 (run `r2`, commit `5caef8e`, RTL `6293196`) stays released:
`make signoff` gave `SIGNOFF PASS v0f: 28 passed` and `--release` `SIGNOFF
PASS v0f: 29 passed`, from an empty `build/`, and five more DRC draws
passed. It has release 1.2's RTL and outline without spare cells, with its
result, APB and scan buses in the pin placer's order and no clock
transition limit. Its record, targets and pictures are
`runs/release_1_1.rst` and `runs/release_1_1_route.png`.

## Release 1.0

Release 1.0 (run `r1`, commit `757fd86`, RTL `b3ca9cc`) stays released:
`make signoff` gave `SIGNOFF PASS v0f: 27 passed` and `--release` `SIGNOFF
PASS v0f: 29 passed`, from an empty `build/`. Its selection unit took one
candidate every 4 cycles, on a die of 282.636 x 202.500 um. Its record,
targets table and pictures are `runs/release_1_0.rst`,
`runs/release_1_0_route.png` and `runs/release_1_0_place.png`. The 1.1
candidate and its closure runs `c11` and `c14` are recorded in
`runs/release_1_1_candidate.rst`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `v0f` |
| `tb/` | top-level testbench, directed testbench, four-state, step latency and scan shift benches, simulation models of the SRAMs and ICG, unit benches |
| `model/` | bit-exact reference model, its self-check and the case generator |
| `tests/cases/` | generated test cases (by `model/cases.py` and `model/directed_cases.py`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the flow's stages: synthesis, floorplan, power grid, placement with cloning, spare islands, scan and the scan enable tree, clock tree, global and detailed routing, ECO, SLVT swap, GDS, hand-off views, metal-only ECO |
| `scripts/` | the project's own checks (constraints, supplies, floorplan, scan chains, clock tree, SLVT share, utilization, step latency, scan shift, spares), the hand-off read-back, the lane stage table, the pin table, the drop trace, the spare picture and the ECO fixture of development |
| `signoff/` | sign-off configurations (the block, and the metal-only ECO with its `[frozen]` table, sharing `v0f_common.toml`), locked limits and open items |
| `eco/` | patches of the metal-only ECO stage |
| `doc/` | specification, interface specification, design review, integration notes, lane stage table, cloned-register list, spare map |
| `runs/` | run table, run records, the sign-off record and the layout pictures |

## Use

The tools needed are those of the machine image: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout
with its Python module, Verilator 5, Icarus Verilog 13, Python 3,
ImageMagick and GNU make.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-check, the directed testbench, the top-level testbench at `LANES = 2`, bench, coverage and mutants on the RTL, flow through placement with its checks, the scan chain check and the early sign-off |
| `make place` | synthesis, floorplan, power grid and placement with cloning and scan, each stage rerun only when the content of its inputs changes |
| `make gds` | the flow on to the clock tree, global and detailed routing, the ECO stage and the SLVT swap on the routed database, fill and the GDS, with the routed picture |
| `make signoff` | the flow to GDS, the ECO stage with the release's patch (`RELEASE_PATCH`), then `signoff run signoff/v0f_eco.toml` on its result (every group, both modes, `[frozen]` against the base) into `build/signoff/v0f/` and the project's own checks on it; fails if any fails. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` (it holds release 1.3's figures from run `r7`, which equal `r5e`'s; release 1.2's are in `runs/release_1_2.rst` and its commit) |
| `signoff run signoff/v0f_eco.toml -D patch=hold_track_write_data_11 --release -j 8 --out build/signoff/v0f.release` | the release bars on the result of `make signoff` (releases 1.0 to 1.2, with no patch: `signoff/v0f.toml`) |
| `make release` | the release's patched layout with its hand-off views, in `build/eco/hold_track_write_data_11/` |
| `make handoff`, `handoff-readback`, `handoff-readback-bad` | the hand-off views of the release's layout in `build/handoff/` and their read-back against `build/signoff/v0f/` |
| `make stage-table RUN=... COMMIT=...` | lane 0's stages with SS setup and FF hold slack on the sign-off parasitics |
| `make clone-list RUN=... COMMIT=...`, `make pin-table` | the cloned-register list and the pin tables of the integration notes |
| `make drop-trace` | the static drop around its worst point, by cell, rail segment and strap, from the sign-off drop map (a diagnosis aid) |
| `make -f tb/sim.mk sim` | every run of the top-level testbench |
| `make directed` | the directed testbench at `LANES = 1` and `2`: `scan_entry` (a rise of `scan_en` with pairs in the lanes, assertions on) `pair_rate` (cycles a one-step pair, at most 5 at two lanes and 8 at one), `vertex_norm` (one K0S that passes pointing by 2% and one Lambda that fails it, records against the model's) `lower_round` (K0S_LOW and LAMBDA_LOW at 0, where q of the lower limits rounds up from -1) and `upper_round` (the same at K0S_HIGH and LAMBDA_HIGH) |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make scan-shift`, `four-state`, `step-latency`, `clock-tree`, `slvt-share`, `utilization`, `scan-chains`, `spares` | each own check alone; each has a `-bad` twin that feeds it a faulty input and must see it fail, and `clock-transition-bad` feeds the clock tree check a tap shrunk to a BUFx2 |
| `make image` | the placement picture and the spare islands over the placement (`build/flow/v0f_spares.png`) |
| `make metal-eco ECO_PATCH=eco/NAME.patch`, `metal-eco-signoff`, `metal-eco-bad`, `metal-eco-faults` | the metal-only ECO of a patch on the final database (spare pins connected, nets cut, the touched nets routed again), its GDS, spare map and hand-off views in `build/eco/NAME/`, its sign-off with `signoff/v0f_eco.toml` (`[frozen]` against the base), the stage's failing twin on a patch that names a missing pin and on a spare marked used, and the stage with faults planted in its result |
| `make cases` | regenerates `tests/cases/` from the model |
| `make area-breakdown` | cells and area by unit and kind for release 1.0 (`757fd86`) and the working tree, written to `doc/area_breakdown.rst` |
| `make -f tb/unit/selection_unit.mk selection`, `selection-bad` | the selection unit's bench at `LANES = 1` and `2`, and its failing twin |
| `make sim-lanes2`, `make synth-lanes2` | the top-level testbench and synthesis at `LANES = 2` |

Make `build/` a link to a cache folder before a long run; a clean clone
builds into a plain `build/` folder.
