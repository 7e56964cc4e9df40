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

**Release 1.1 is signed off** (run `r2`, record `runs/release_1_1.rst`). A
fresh clone of commit `5caef8e`, with an empty `build/`, ran `make signoff
SIGNOFF_FLAGS=--record`. Its sign-off command gave `SIGNOFF PASS v0f: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
and every own check passed. `signoff run signoff/v0f.toml --release` on
that result gave `SIGNOFF PASS v0f: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`, and five more DRC draws (`--seed 1` to
`5`) passed. The figures below are `r2`'s. The commits after `5caef8e`
bring the documents and records up to date, add two document scripts and
write `r2`'s figures to `runs/signoff.csv`; none changes a stage input.

Release 1.1 has release 1.0's function, ports and targets. Its selection
unit shares its multipliers over the 8 cycles in which one lane can deliver
a candidate (specification, section 8.2), which took 12,184 cells out of
synthesis, and its die is 274.320 x 196.560 um (53,920.3 um2, against
57,233.8 um2). Its track pins stand in bus order on the west edge, where the
fitter abuts.

![routed layout of release 1.1](runs/release_1_1_route.png)

## Targets and results of release 1.1

Timing, clock, power and drop figures rest on the typical-only SRAM views
with a 10% derate, so they are estimates. Release 1.0's figures are those
of its run `r1`.

| target | limit | release 1.1 (`r2`) | release 1.0 (`r1`) | state |
|---|---|---|---|---|
| core clock at SS, `func` | slack >= 0 at sign-off | +6.683 ps; TT +131.7, FF +181.5 ps | +5.119 ps | met |
| hold at SS, TT and FF, both modes | slack >= 0 | +3.266 ps at FF (`scan_in[3]` to a scan input); +26.8 at SS, +15.3 at TT | +3.277 ps | met |
| `clk` insertion, each corner | <= 350 ps | SS 284.1, TT 231.8, FF 205.6 ps | 286.0, 234.1, 207.6 | met |
| `clk` skew (late spread, one derate) | <= 80 ps | SS 39.9, TT 34.5, FF 32.5 ps | 52.4, 45.9, 43.2 | met |
| `clk` skew with early and late derates | reported | SS 76.6, TT 63.1, FF 57.1 ps | 87.1, 72.8, 66.2 | reported |
| step slot use (workload) | >= 95% | 99.16% | 99.16% | met |
| step latency, fixed | <= 40 cycles | 36 cycles for each of 10,204 steps | 36 | met |
| synthesized cells | about 50,000 (estimate); <= 1.5 x 140,000 | 128,582 | 140,766 | over the estimate |
| placed cells, standard-cell area | | 133,208; 18,600.1 um2 | 144,662; 20,215.1 um2 | |
| die | 53,850 to 54,000 um2 (locked goal) | 274.320 x 196.560 um, 53,920.3 um2 | 57,233.8 um2 | met |
| utilization | 53% within one point | 53.44% | 53.21% | met |
| power (workload, TT) | | 82.80 mW | 83.57 mW | |
| wire length | | 786,707 um | 760,656 um | |
| SLVT share | <= 25% | 2.09% | 1.61% | met |
| static IR drop | <= 3% | 0.874% VDD, 0.752% VSS, at the pair FIFO SRAM | 0.885%, 0.78% | met |
| DRC (sampled windows), router markers | no class beyond a stock block's; none | 0 and 0; five more draws also 0 | 0 and 0 | met |
| scan chains, scan shift, four-state | own checks | all pass | all pass | met |
| bench, coverage, mutants | 9 runs; 90%; 85% and 70% | 9 of 9; 100% and 100%; 28 of 30 and 20 of 20 | | met |
| sign-off verdicts | SIGNOFF PASS | `make signoff` and `--release` both `SIGNOFF PASS` | both `SIGNOFF PASS` | met |

The cell count is far above the estimate of about 50,000 because the
specification's arithmetic is exact (specification, section 13): the
selection unit and the lane with its scheduler are each over 39,000 cells.

## Rebuild and check

- Release 1.1: clone, `git checkout 5caef8e`, link `build/` to an empty
  folder, `make signoff SIGNOFF_FLAGS=--record` (about 2.5 hours on 15
  cores), then `signoff run signoff/v0f.toml --release -j 8 --out
  build/signoff/v0f.release`. The lock folder must stand beside the clone
  for the lock check.
- Release 1.0: the same from commit `757fd86` (record
  `runs/release_1_0.rst`, with its targets table). The lock folder now
  holds release 1.1's outline, so its `lock` check fails against
  `757fd86`'s limits; release 1.0's `make signoff` ran with no lock folder
  beside the clone.
- The test command is `bash .ci/run` (about 17 minutes).

## What is open or weak

- Every timing figure rests on the typical-only SRAM views with a 10%
  derate, so the slack, clock and port figures are estimates; the SRAM
  power and the static drop are estimates too.
- The sign-off DRC judges 112 of the die's 560 windows a draw; six draws
  passed on `r2`, and windows that none took are unjudged.
- The sign-off mutant draw leaves two survivors in the shared selection
  unit (28 of 30). The unit bench runs `saturated1` and `carries1` catch
  both, each seen to fail on its mutant, but the sign-off command counts
  only the top-level bench, which is locked.
- The ECO repairs the `clk` input ports with 10 ps more hold margin than
  other paths, because the SDC's reference pin for the port budgets is
  picked per session and the ECO's two-corner session picks another pin
  than sign-off (specification, section 18.6). The margin covers it; the
  pick itself is not aligned.
- No rule keeps two clock buffers off one rail end beside a macro halo. In
  the candidate's run `c14` that raised the static drop to 1.016%
  (specification, section 16.3); `r2` reads 0.874%.
- The result, APB and scan buses are in the pin placer's order along their
  edges, not in bit order (integration notes, section 2.2).
- The area aims of the 1.1 work were missed: the selection unit lost 30% of
  its cells, not half, and the block 12,184 synthesized cells, not 20,000
  (`doc/area_breakdown.rst`, `runs/selection_trial.rst`).
- No rule binds the input slew of the clock tree's own buffers. On `r2` the
  `clk` quarter buffer inputs read 92.8, 89.2 and 89.2 ps at SS, TT and FF;
  register and SRAM clock pins stay under 60 ps at TT (sign-off 33.3 ps).
- The kit's clock gate model leaves the registers behind the gates untimed
  in `shift` when OpenSTA reads the kit's libraries as they are; sign-off
  and the hand-off read-back read copies without the `when` condition, and
  the integration notes (section 7) tell the chip to do the same.

Closed: the specification, interface specification and design review; the
reference model and its cases; the RTL at `LANES = 1`, with release 1.0's
selection unit kept for `LANES = 2` (`make sim-lanes2`, `make
synth-lanes2`); the testbenches, unit benches and own checks, each with a
failing twin; the flow from RTL to GDS under make; the hand-off views and
their read-back; releases 1.0 and 1.1. The design is flat, so there is no
hierarchy and no flat-timing script, and neither SDC limits the slew on
clock paths.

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
| `tb/` | top-level testbench, four-state, step latency and scan shift benches, simulation models of the SRAMs and ICG, unit benches |
| `model/` | bit-exact reference model, its self-check and the case generator |
| `tests/cases/` | generated test cases (by `model/cases.py`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the flow's stages: synthesis, floorplan, power grid, placement with cloning, scan and the scan enable tree, clock tree, global and detailed routing, ECO, SLVT swap, GDS, hand-off views |
| `scripts/` | the project's own checks (constraints, supplies, floorplan, scan chains, clock tree, SLVT share, utilization, step latency, scan shift), the hand-off read-back, the lane stage table, the pin table and the drop trace |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, design review, integration notes, lane stage table, cloned-register list |
| `runs/` | run table, run records, the sign-off record and the layout pictures |

## Use

The tools needed are those of the machine image: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout
with its Python module, Verilator 5, Icarus Verilog 13, Python 3,
ImageMagick and GNU make.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-check, bench, coverage and mutants on the RTL, flow through placement with its checks, the scan chain check and the early sign-off |
| `make place` | synthesis, floorplan, power grid and placement with cloning and scan, each stage rerun only when the content of its inputs changes |
| `make gds` | the flow on to the clock tree, global and detailed routing, the ECO stage and the SLVT swap on the routed database, fill and the GDS, with the routed picture |
| `make signoff` | the flow to GDS, then `signoff run signoff/v0f.toml` (every group, both modes) and the project's own checks; fails if any fails. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` (now release 1.1's figures, run `r2`; release 1.0's are in its commit) |
| `signoff run signoff/v0f.toml --release -j 8 --out build/signoff/v0f.release` | the release bars on the result of `make signoff` |
| `make handoff`, `handoff-readback`, `handoff-readback-bad` | the hand-off views in `build/handoff/` and their read-back |
| `make stage-table RUN=... COMMIT=...` | lane 0's stages with SS setup and FF hold slack on the sign-off parasitics |
| `make clone-list RUN=... COMMIT=...`, `make pin-table` | the cloned-register list and the pin tables of the integration notes |
| `make drop-trace` | the static drop around its worst point, by cell, rail segment and strap, from the sign-off drop map (a diagnosis aid) |
| `make -f tb/sim.mk sim` | every run of the top-level testbench |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make scan-shift`, `four-state`, `step-latency`, `clock-tree`, `slvt-share`, `utilization`, `scan-chains` | each own check alone; each has a `-bad` twin that feeds it a faulty input and must see it fail |
| `make cases` | regenerates `tests/cases/` from the model |
| `make area-breakdown` | cells and area by unit and kind for release 1.0 (`757fd86`) and the working tree, written to `doc/area_breakdown.rst` |
| `make -f tb/unit/selection_unit.mk selection`, `selection-bad` | the selection unit's bench at `LANES = 1` and `2`, and its failing twin |
| `make sim-lanes2`, `make synth-lanes2` | the top-level testbench and synthesis at `LANES = 2` |

Make `build/` a link to a cache folder before a long run; a clean clone
builds into a plain `build/` folder.
