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

Release 1.0 (run `r1`, record `runs/release_1_0.rst`) is **signed off**: a
fresh clone of commit `757fd86` with an empty `build/` ran `make signoff
SIGNOFF_FLAGS=--record`, whose sign-off command gave `SIGNOFF PASS v0f: 27
passed` and whose own checks all passed, and `signoff run signoff/v0f.toml
--release` on its result gave `SIGNOFF PASS v0f: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`. It stays buildable: a clone of
`757fd86` and `make signoff` rebuild it.

Release 1.1 is a **candidate, not signed off**. Its selection unit shares
its multipliers over the 8 cycles in which one lane can deliver a candidate
(specification, section 8.2), at unchanged function (the locked top-level
testbench passes all nine runs) and targets, on a new outline of
274.320 x 196.560 um (53,920.3 um2, against 57,233.8 um2). Its RTL is frozen
at commit `6293196` and its outline at `5b03079`. Its closure run `c14`
(commit `7bd131c`, record `runs/release_1_1_candidate.rst`) gave `SIGNOFF
OPEN v0f (not signed off): 27 passed; open: goals`, the open item being
only the locked die-area goal, which still holds release 1.0's outline,
and every own check passed. Release 1.1 itself (`make signoff` from a
clean checkout, then `--release`) waits for the locked limits to take the
new outline.

![routed layout of the 1.1 candidate](runs/v0f_route.png)

## Release 1.1 candidate

Release 1.1 keeps release 1.0's function, ports and targets and takes out
area that was not function. The selection unit of release 1.0 took one
candidate every 4 cycles, while one lane delivers at most one every 8; it
now forms its 48 products on 7 shared multipliers and the energy unit, each
serving a candidate within a window of 8 cycles, with no waiting and a fixed
32-cycle outcome (specification 8.2; release 1.0's unit stays for
`LANES = 2`, section 8.3). The plan was reviewed before the RTL
(`doc/design_review.rst`, section 5). The block and its breakdown by unit
and kind (`make area-breakdown`, `doc/area_breakdown.rst`) shrank as below;
the aims of the job, the unit near half and the block 20,000 cells smaller,
were not reached, because the registers, adders and compares of the unit
stay (`runs/selection_trial.rst`).

| figure | release 1.0 (`r1`) | 1.1 candidate | source |
|---|---|---|---|
| synthesized cells | 140,766 | 128,582 | flow synthesis |
| selection unit alone | 57,019 cells | 39,770 cells (-30%) | `runs/selection_trial.rst` |
| selection unit, split by kind | 7,479.1 um2 | 5,390.4 um2 (-27.9%) | `doc/area_breakdown.rst` |
| multiplier units in the selection unit | 13 | 8 | specification 8.2 |

The outline is 53% of the area placed in trial `t12`, grown by release
1.0's share from placement to the final database, at 1.4:1: die 274.320 x
196.560 um (53,920.3 um2), core 272.160 x 194.400 um (specification 15.1
and 15.2). The placement density is 0.50 in place of 0.62, chosen from the
trial: the core fills evenly and placement timing is 5 ps better, for 9.6%
more wire (specification 17). The macro row, pin edges, grid and clock tree
levels are kept, each for the reason that section 15 to 18 of the
specification gives. The locked die-area goal still holds release 1.0's
outline, so `v0f:goals:die_area_um2/min` is listed in `signoff/pending`.

### Closure run c14

Run `c11` was `make signoff` from a fresh clone of `f8875c9`. It failed on
four causes, each fixed at its stage and recorded in
`runs/release_1_1_candidate.rst`: the tree stage's chain reorder left
`scan_out[1]` driven by a buffer looped on itself (now the ECO stage joins
such a buffer to its chain's last flop), the ECO's router stopped at 5
iterations with five markers (now up to 20), one track input missed hold
by 0.8 ps at FF (now the ECO repairs the clk inputs with 10 ps more), and
the pending row named the goal instead of its item. Run `c14` is `make
signoff SIGNOFF_FLAGS=--record` in a clone of `7bd131c`, whose stage
inputs through detailed routing equal `c11`'s, so its build folder took
`c11`'s databases through `7_route` and ran the ECO, the SLVT swap, the
GDS, the sign-off command and the own checks. Timing, power and drop rest
on the typical-only SRAM views and are estimates.

| target | limit | c14 | r1 (release 1.0) | state |
|---|---|---|---|---|
| core clock at SS func | 0 at sign-off | +5.985 ps; TT +123.8, FF +153.5 ps | +5.119 ps | met |
| hold at SS and FF, both modes | 0 | +5.373 ps at FF, +29.5 ps at SS | +3.277 ps | met |
| clk insertion, every corner | <= 350 ps | SS 291.2, TT 237.8, FF 210.7 ps | 286.0, 234.1, 207.6 | met |
| clk skew (late spread, one derate) | <= 80 ps | SS 47.3, TT 40.7, FF 37.8 ps | 52.4, 45.9, 43.2 | met |
| clk skew with early and late derates | not judged (specification 18) | SS 83.2, TT 69.0, FF 62.1 ps | 87.1, 72.8, 66.2 | reported |
| step latency, fixed | <= 40 cycles | 36 cycles for each of 10,204 steps | 36 | met |
| step slot use (workload) | >= 95% | 99.16% | 99.16% | met |
| synthesized cells | about 50,000 (estimate); <= 1.5 x 140,000 | 128,582 | 140,766 | over the estimate |
| placed cells | | 133,034 | 144,662 | |
| standard-cell area | | 18,593.6 um2 | 20,215.1 um2 | |
| die | spec 53,850 to 54,000 um2; locked goal 57,150 to 57,300 um2 | 274.320 x 196.560 um, 53,920.3 um2 | 57,233.8 um2 | locked goal pending |
| utilization | 53% within one point | 53.42% | 53.21% | met |
| power (`power_mw`) | | 82.81 mW | 83.57 mW | |
| wire length (sign-off) | | 784,570 um | 760,656 um | |
| SLVT share | <= 25% | 2.06% | 1.61% | met |
| static IR drop | <= 3% | 1.016% VDD | 0.885% | met |
| DRC (sampled windows), router markers | no class beyond stock, none | 0 and 0 | 0 and 0 | met |
| scan, four-state, scan shift | own checks | all pass | all pass | met |
| bench, coverage, mutants | 9 runs; 90%; 85% and 70% | 9 of 9; 100% and 100%; 28 of 30 and 20 of 20 | | met |
| sign-off verdict | only the die-area goal open | `SIGNOFF OPEN v0f: 27 passed; open: goals` | `SIGNOFF PASS` | met for the candidate |

The lane stage table (`doc/lane_stage_table.rst`, every stage positive at
SS) and the cloned-register list (`doc/register_clones.txt`) are `c14`'s,
and the integration notes follow it. `make handoff` wrote the views of
`c14`, and `make handoff-readback` passed with all twelve slacks (setup and
hold, `func` and `shift`, SS, TT and FF) within 0.00 ps of sign-off's (SS
func setup 0.005985 ns against 0.005985 ns). `make handoff-readback-bad` caught each of its four planted faults.


## Release 1.0

Release 1.0 is run `r1`: every stage built by make from a fresh clone of
commit `757fd86` (RTL `b3ca9cc`) into an empty `build/`, then signed off
(record `runs/release_1_0.rst`):

- `make signoff SIGNOFF_FLAGS=--record` ran the flow (103 minutes), the
  sign-off command through its `signoff-command` target (`SIGNOFF PASS v0f:
  27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults, record`; the fresh clone had no lock folder beside it, so `lock`
  compared nothing) and every own check (all pass). Tool lines in
  `runs/release_1_0_signoff.txt`.
- `signoff run signoff/v0f.toml --release -j 8 --out
  build/signoff/v0f.release` on that result, with the lock folder linked
  beside the clone as on the CI machine, gave `SIGNOFF PASS v0f: 29
  passed; not applicable: frozen, antenna, rebuilt, levels, faults` in 41
  minutes, its record check holding the figures to `runs/signoff.csv`.
  Tool lines in `runs/release_1_0_release.txt`.
- The synthesized netlist, the placement and tree databases, the routed,
  ECO and final DEF files and the ECO and final netlists are the same bytes
  as run `f5`'s, and the GDS differs only in its time stamps, so every
  figure of `f5` below holds for the release.
- From commit `f0e3867` (hand-off scripts and documents only, no stage or
  sign-off input changed), on `r1`'s database: `make handoff` wrote every
  view, `make handoff-readback` passed with all twelve slacks (setup and
  hold, `func` and `shift`, SS, TT and FF) within 0.00 ps of sign-off's,
  and `make handoff-readback-bad` caught each planted fault; `make
  stage-table` and `make clone-list` wrote `doc/lane_stage_table.rst` and
  `doc/register_clones.txt` for `r1`.

Before that, the release bars had been run on `f5` as built in the
content-keyed build cache (`runs/release_signoff.txt`, `SIGNOFF PASS v0f:
29 passed`).

## Targets and results of release 1.0

Figures come from run `f5` (record `runs/closure_pass.rst`): the database
that make built from commit `b896d63` through the ECO stage (run `f4`), with
the SLVT swap stage of commit `02cd2bc` on it. The sign-off figures are from
`signoff run signoff/v0f.toml -j 7 --out build/signoff/f5 --record` on that
database, and the own checks ran on it in `make signoff`. Where a figure
rests on `f4`'s sign-off parasitics, the wires are the same as in `f5`,
whose stage only swaps cells in place. Release run `r1` rebuilt the same
database from an empty `build/` and gave the same sign-off figures
(`runs/signoff.csv` unchanged) and the same own-check figures. Timing rests
on the typical-only SRAM views with a 10% derate, so every timing figure is
an estimate.

| target | limit | measured | state |
|---|---|---|---|
| core clock at SS func | 0 at sign-off | +5.1 ps (`f5`, sign-off slack check), worst in the lane's adder result sums; TT +152.6 ps, FF +206.8 ps | met |
| hold at SS and FF, both modes | 0 | +3.3 ps worst at FF (`trk_data[119]` into the track loader), +23.1 ps at SS (`f5`) | met |
| clock insertion and skew (clk, every register and SRAM pin) | <= 350 ps, <= 80 ps at every corner | SS 286.0 / 52.4 ps, TT 234.1 / 45.9 ps, FF 207.6 / 43.2 ps (`make clock-tree` on `r1` with its own sign-off parasitics; the same on `f5` with `f4`'s, the same wires); `f3` was 414.8 / 101.4 ps at SS | met |
| clock slew at register pins (sign-off) | 60 ps at TT | 31.5 ps (`f5`) | met |
| port skew (sign-off clocks) | 45.5 ps on clk | 21.9 ps at SS (`f5`) | met |
| step slot use (workload) | >= 95% | 99.16% (bench `workload`) | met |
| step latency, fixed | <= 40 cycles | 36 cycles for each of 10,204 steps (`make step-latency`) | met |
| cells | about 50,000 (estimate); planned 140,000 | 140,766 synthesized, 144,662 placed (`f5`) | over the estimate, see below |
| synthesized cells against the planned size | <= 1.5 x 140,000 | 140,766 (`f5`, sign-off size check) | met |
| outline | die 57,150 to 57,300 um2, 1.4:1 | 282.636 x 202.500 um, 57,233.8 um2 (`f5`) | met |
| utilization | 53% within one point | 53.21% (`make utilization`, `f5`) | met |
| SLVT share | <= 25% | 1.61% of 144,662 logic cells (`make slvt-share`, `f5`) | met |
| scan | 8 chains, 7 on clk, 1 on pclk | 2,600 or 2,601 flops a clk chain, 579 on pclk; every chain shifts at scan_out of the routed netlist of `f5` (`make scan-shift`) | met |
| four-state after reset | no control output unknown | none in 1,000 cycles (`make four-state`, `f5`) | met |
| bench on the RTL | every run passes | 9 of 9 runs | met |
| coverage | 90% lines and branches | 100% and 100%, three reasoned exclusions | met |
| mutants | 85% and 70% | 30 of 30 and 19 of 20 (`f5`) | met |
| static IR drop | <= 3% | 0.885% VDD, 0.78% VSS at the pair FIFO SRAM (`f5`; `f3` 3.30% and 3.55%) | met |
| DRC (sign-off, sampled windows) | no class beyond a stock block's | 0 (`f5` and `r1`, 122 of 609 windows a draw; five more draws on `r1` with `--seed` also 0) | met |
| detailed routing | no marker | 0 (`f5`) | met |
| slew, capacitance, fanout | sign-off electrical | 13 of 13 items pass (`f5`; `f4` had 14 pins at 327.5 ps) | met |
| final netlist against the RTL | sign-off rtl check | passes; 291 of 57,339 compare points rest on random runs (restructured multipliers) (`f5`) | met |
| lane 0 stages | every stage positive at SS | worst stage +5.1 ps (adder result sums), 134 stages (`doc/lane_stage_table.rst`, `r1`; the same on `f5`) | met |
| hand-off views | read back, SS setup within 2 ps of sign-off | every read-back item passes; setup and hold of `func` and `shift` at SS, TT and FF all within 0.00 ps of sign-off's (SS func setup 0.005119 ns against 0.005119 ns); the `-bad` twin catches a missing port, a dropped SPEF net, a short obstruction and a wrong-corner model (`r1`) | met |
| sign-off verdict | SIGNOFF PASS | `SIGNOFF PASS v0f: 28 passed` (`f5`, `--record`); `SIGNOFF PASS v0f: 27 passed`, lock not applicable (`r1`, `make signoff`, `--record`) | met |
| release bars | `--release` passes | `SIGNOFF PASS v0f: 29 passed` (`r1`, `--release`, from an empty `build/`) | met |

The cell count is far above the estimate of about 50,000 because the
specification's arithmetic is exact: the selection unit alone is about
49,000 cells, the lane with its scheduler about 45,000. `LANES` is 1, the
count nearest 50,000 (184,739 cells at two lanes). The planned size in the
locked limits was corrected from the first synthesis to 140,000 cells
(138,230 at one lane), beside the estimate of about 50,000; synthesis now
gives 140,766 cells, within 1.5 times the planned size. The outline is
fixed at RTL freeze as a die-area goal of 57,150 to 57,300 um2 (die
282.636 x 202.500 um, 57,233.8 um2). Section 13 of the specification gives
the figures and an open reduction.

## What is closed and what is open

Closed: ports, clocks and memories; the specification, interface
specification, review table and the reviews of the clock tree plan and of
the shared selection unit; the bit-exact reference model and its cases;
the full RTL at `LANES = 1`, with release 1.0's selection unit kept for
`LANES = 2` (`make sim-lanes2` passes all nine runs, `make synth-lanes2`
maps 188,812 cells); the self-checking testbench with full line and branch
coverage in CI; the selection unit's bench at both lane counts (`make -f
tb/unit/selection_unit.mk selection`, 20 runs, and `selection-bad`); the
constraints of both modes; the flow from RTL to GDS under make (synthesis
that keeps register names and start values, fixed outline, power grid from
a drop budget, register cloning and the scan enable tree at placement, the
designed clock tree, global and detailed routing, the ECO stage and the
SLVT swap stage on the routed database); the project's own checks (scan
shift, scan chains, four-state, clock tree, SLVT share, utilization, step
latency), each with a twin that feeds it a faulty input and was seen to
fail; the area breakdown (`make area-breakdown`); the hand-off views with
their read-back; the lane stage table, the cloned-register list and the
integration notes; release 1.0, made by `make signoff` from a fresh clone
with an empty `build/` and passed by the release bars; the release 1.1
candidate `c14`, `SIGNOFF OPEN` with only the die-area goal open.

Open or weak, with their reasons:

- `v0f:goals:die_area_um2/min` stands in `signoff/pending`: the locked
  goal holds release 1.0's outline (57,150 to 57,300 um2) until the locked
  limits take release 1.1's (53,920.3 um2). Release 1.1 is not signed off
  and its release run is not made.
- The area aims of the job were missed: the selection unit lost 30% of its
  cells, not half, and the block 12,184 synthesized cells, not 20,000. The
  multipliers went from 13 to 8, but the unit's registers (about 4,000
  flops), adders and compares stay (`doc/area_breakdown.rst`,
  `runs/selection_trial.rst`). The cell count (133,034 placed) stays far
  above the estimate of about 50,000.
- The tree stage's chain reorder still leaves a chain without an end when
  its last flop drove the scan_out net directly; the ECO stage repairs it.
  Fixing the tree stage redoes every stage from the tree on, which `c14`
  did not.
- `c14` took `c11`'s databases through detailed routing (same stage
  inputs); no build of the final commit from an empty `build/` was made.
- The sign-off mutant draw leaves two survivors in the shared selection
  unit (28 of 30). The unit bench runs `saturated1` and `carries1` catch
  both, each seen to fail on its mutant, but the sign-off command counts
  only the top-level bench, which is locked.
- The static drop of `c14` rose to 1.016% on VDD (0.885% in release 1.0),
  now worst at a clock tap buffer below the pair FIFO SRAM; it is inside
  the block's 2.0% budget, but the rise was not traced to the grid's parts.
- Every timing figure rests on the typical-only SRAM views with a 10%
  derate, so the slack, clock and port figures are estimates; the SRAM
  power and the static drop are estimates too.
- The sign-off DRC judges a sample of the die's windows; windows that no
  draw took are unjudged. Release 1.0 had six draws; `c14` had one.
- No rule binds the input slew of the clock tree's own buffers. On `c14`
  the `clk` quarter buffer inputs read 93.5, 89.9 and 89.8 ps at SS, TT and
  FF, the tap inputs 69.7, 64.3 and 63.1 ps. Register and SRAM clock pins
  stay under 60 ps at TT (sign-off 32.1 ps).
- The kit's clock gate model (a `when` condition on the `CLK` to `GCLK`
  arcs) leaves the registers behind the gates untimed in `shift` when
  OpenSTA reads the kit's libraries as they are. The hand-off read-back
  reads run-time copies without that condition, as the sign-off command
  does; the integration notes (section 7) tell the chip to do the same.
- Release 1.0's control mutant survivor (the lost reset of the selection
  unit's `slot_candidate`) was argued, not proved; at `LANES = 1` that unit
  is no longer elaborated, and the 1.1 draw's control mutants all die.

The design is flat, so there is no hierarchy and no flat-timing script.
Neither SDC limits the slew on clock paths, so no own clock-slew script is
needed; the sign-off command's clocks check holds register clock pins to
60 ps.

## Hand-off views

`make handoff` writes into `build/handoff/`, from the final database: the
GDS and the final netlist, an abstract LEF (pins on their layers and the
obstructions), Liberty for SS, TT and FF (each written in a session of its
own corner, from the `func` SDC without `set_driving_cell`), SPEF for each
corner, and the SDC of each mode and corner standing alone, with the clock
arrivals that the port budgets count from written as numbers.
The abstract blocks M1 to M9 over the whole outline. `make
handoff-readback` reads the LEF and netlist in OpenROAD (pins, directions,
supply pins, obstructions over the outline), then times the netlist with
the SPEF and the standalone SDC in OpenSTA, one session for each mode and
corner, and holds the setup and hold slack of `func` and `shift` at SS, TT
and FF to the sign-off run's within 2 ps (`HANDOFF_SIGNOFF` names that
run's report); last, each Liberty model must read, with its
clock-to-output delays shortest at FF and longest at SS. `make
handoff-readback-bad` feeds it a netlist without a port, a SPEF without a
net, an abstract with one obstruction short of the outline and the SS model
under the FF name, and must see all four caught. None of the views is
committed. The integration notes (section 10) describe each view.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `v0f` |
| `tb/` | top-level testbench, four-state, step latency and scan shift benches, simulation models of the SRAMs and ICG, unit benches |
| `model/` | bit-exact reference model, its self-check and the case generator |
| `tests/cases/` | generated test cases (by `model/cases.py`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | the flow's stages: synthesis, floorplan, power grid, placement with cloning, scan and the scan enable tree, clock tree, global and detailed routing, ECO, SLVT swap, GDS, hand-off views |
| `scripts/` | the project's own checks (constraints, supplies, floorplan, scan chains, clock tree, SLVT share, utilization, step latency, scan shift), the hand-off read-back, the lane stage table and the pin table |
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
| `make signoff` | the flow to GDS, then `signoff run signoff/v0f.toml` (every group, both modes) and the project's own checks; fails if any fails. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` (now `c14`'s figures; release 1.0's are in its commit), `SIGNOFF_FLAGS=--release` applies the release bars |
| `signoff run signoff/v0f.toml --release -j 8 --out build/signoff/v0f.release` | the release bars on the result of `make signoff` (how release 1.0 was made, after `make signoff SIGNOFF_FLAGS=--record` in a fresh clone) |
| `make handoff`, `handoff-readback`, `handoff-readback-bad` | the hand-off views in `build/handoff/` and their read-back |
| `make stage-table RUN=... COMMIT=...` | lane 0's stages with SS setup and FF hold slack on the sign-off parasitics |
| `make clone-list RUN=... COMMIT=...`, `make pin-table` | the cloned-register list and the pin tables of the integration notes |
| `make -f tb/sim.mk sim` | every run of the top-level testbench |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make scan-shift`, `four-state`, `step-latency`, `clock-tree`, `slvt-share`, `utilization`, `scan-chains` | each own check alone; each has a `-bad` twin that feeds it a faulty input and must see it fail |
| `make cases` | regenerates `tests/cases/` from the model |
| `make area-breakdown` | cells and area by unit and kind for release 1.0 (`757fd86`) and the working tree, written to `doc/area_breakdown.rst` |
| `make -f tb/unit/selection_unit.mk selection`, `selection-bad` | the selection unit's bench at `LANES = 1` and `2`, and its failing twin |
| `make sim-lanes2`, `make synth-lanes2` | the top-level testbench and synthesis at `LANES = 2` |

Make `build/` a link to a cache folder before a long run; a clean clone
builds into a plain `build/` folder.
