# Kalispella-V0F

Kalispella-V0F is the neutral V0 decay finder of one detector readout sector:
it takes fitted tracks on a 128-bit stream, tests every opposite-charge pair
for transverse circle separation, finds the 3D point of closest approach of
both helices by Gauss-Newton steps in a 24-bit coarse-exponent float, applies
the K0S, Lambda and anti-Lambda windows with exact integer compares, and
drains 64-bit candidate records and one trailer per event on a result
stream. It is one flat ASAP7 hard macro (level `v0f`) for 1.1 GHz at SS with
ten SRAM macros, built from SystemVerilog with the team's own Yosys and
OpenROAD flow. It is **not signed off**: the flow ends at placement.

![placed layout](runs/v0f_place.png)

## Targets and results

Figures come from the CI run of a clean clone of commit `4630bc8` (run `p6`
in `runs/runs.rst`), except where the row names another run. Timing rests on the typical-only SRAM views
with a 10% derate, so every timing figure is an estimate.

| target | limit | measured | state |
|---|---|---|---|
| core clock at SS func, placed WNS | >= -45 ps at placement, 0 at sign-off | -1.9 ps (TNS -2.6 ps) | placement target met |
| step slot use (workload) | >= 95% | 99.16% (bench `workload`) | met |
| step latency, fixed | <= 40 cycles | 36 cycles (lane assertion, every bench run) | met, own script open |
| cells | about 50,000 (estimate) | 138,493 synthesized | far over the estimate, see below |
| synthesized cells against the planned size | <= 150,000 | 138,493 | met |
| outline | 1.4:1, 53% | 279.72 x 199.80 um core, 51% placed | met at placement |
| bench on the RTL | every run passes | 9 of 9 runs, 5.4 s together | met |
| mutants | 85% and 70% | 30 of 30 and 19 of 20 (run of `134f353`); the survivor, the lost reset of `u_selection_unit.slot_candidate`, shows only under a reset shorter than the stated minimum | met |
| coverage (from RTL freeze) | 90% lines and branches | 87.1% and 85.5% (run of `134f353`) | open |
| SLVT share | <= 25% | 0 (LVT only) | met at placement |
| insertion delay and skew | <= 350 ps, <= 80 ps | no clock tree yet | open |
| hold at FF, routing, DRC, LVS, IR drop | sign-off | not built | open |

The cell count is far above the 50,000 of the estimate because the
specification's arithmetic is exact: the selection unit alone is about
49,000 cells, the lane with its scheduler about 45,000. `LANES` is 1, the
count nearest 50,000 (184,739 cells at two lanes). Section 13 of the
specification gives the figures and an open reduction.

## What is closed and what is open

Closed: ports, clocks and memories; the specification, interface
specification and review table; the bit-exact reference model and its cases;
the full RTL of every unit at `LANES = 1`; the self-checking testbench, which
passes on the RTL; the constraints of both modes; the flow through
placement, with placed WNS within the -45 ps target.

Open, each listed in `signoff/pending` with its reason: scan stitching, clock
tree, routing, GDS and every sign-off check that needs them; coverage at 90%;
the project's own scripts for scan shift, four-state simulation, clock tree,
SLVT share, utilization and step latency.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `v0f` |
| `tb/` | top-level testbench, simulation models of the SRAMs and ICG, unit benches |
| `model/` | bit-exact reference model, its self-check and the case generator |
| `tests/cases/` | generated test cases (by `model/cases.py`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid and placement scripts |
| `scripts/` | flow checks: constraints, supplies, floorplan targets |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records and the layout picture |

## Use

The tools needed are those of the machine image: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog 13, Python 3 and GNU make.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model self-check, bench and mutants on the RTL, flow through placement with its checks and the early sign-off |
| `make place` | synthesis, floorplan, power grid and placement, each stage rerun only when its inputs change |
| `make -f tb/sim.mk sim` | every run of the top-level testbench |
| `make function` | `signoff run --only lock,design,bench,mutants` |
| `make cases` | regenerates `tests/cases/` from the model |

Make `build/` a link to a cache folder before a long run; a clean clone
builds into a plain `build/` folder.
