.. ============================================================================
.. closure_pass.rst : record of the closure pass, runs f4 and f5
.. ============================================================================

==================
Closure pass
==================

1. Runs
=======

Run ``f4`` took the design from synthesis to GDS with every fix below and
ran ``make signoff SIGNOFF_FLAGS=--record`` on it. Each stage was built by
make from commit ``b896d63``; the synthesis, floorplan, power grid and
placement databases were made earlier in the session from the same stage
inputs, which make checks by content. Run ``f5`` is the same database after
one more scripted stage on it, the SLVT swap of section 3, built by make
from commit ``02cd2bc``, with the sign-off command and the own checks run
on it. Timing in this record rests on the typical-only SRAM views with a
10% derate, so every timing figure is an estimate.

2. Changes and their causes
===========================

Setup at ``res_ready``. Run ``f3`` missed setup by 30.6 ps at 47
endpoints, ten cells from ``res_ready`` into the result FIFO's queue count.
The FIFO now writes every arriving word at the tail and advances the head on
every pop, so ``res_ready`` reaches only the head pointer's enable and the
output stage, and the fill level follows registered state. The worst path
from the port falls from ten cells to six on the synthesized netlist. The
bench, coverage and mutants pass as before (RTL commit ``b3ca9cc``).

Final netlist against the RTL. Run ``f3``'s rtl check found 23 differing,
616 unmatched and 119 netlist-only registers. ``opt_dff`` had turned flops
with constant inputs into constants (the top bits of two multiply-accumulate
trees), the FSM pass had recoded the pair generator's phase, and the memory
passes had merged the words of ``flight_q`` under one name. Synthesis now
runs its own pass list without FSM recoding, keeps don't-care start values
(``-keepdc``), maps unpacked arrays to registers first and purges nothing
before the registers are renamed. It costs 1.26% of synthesized area.

Clock tree. The tree is built by script with fixed levels of SLVT buffers
found by equal-count bisection, and the SRAMs hang on branches of their own
at register depth (specification section 18). The plan was read by a
reviewer before it was built (design review, section 4).

Register cloning and the scan enable tree. Registers with more than 24 loads
and under 91 ps of slack after global placement are copied by load location
before the chains are stitched, and ``scan_en`` drives a buffer tree built
at placement (specification section 17). The gate copies of the tree stage
join its nearest leaf.

Power grid and floorplan. M6 and M7 straps at a 10 um pitch, one M4 pitch
between the stacked circle SRAMs, rail vias on the M3 and M4 tracks, and the
outline fixed at the locked die (specification sections 15 and 16).

Trunk rule. The trunk nets take 0.160 um on M6 and M7, an odd multiple of
the minimum width, which clears the M6.W.3 and M7.W.3 markers of ``f3``.

3. Misses of run f4 and the fix
===============================

Two tree-stage faults were found at placement and global route, before
detailed routing, and fixed in the next attempt of the same run. The gate
copies were joined to the scan enable tree before they were placed, so they
filled leaves far from them (1,342 test enables over 320 ps, worst 1.47 ns
at a selection unit gate copy on a leaf 180 um away). Joined after placing,
with ``repair_design`` run with ``scan_en`` free, the worst test-enable
slew after the tree was 145.0 ps.

The sign-off command on ``f4`` reported these lines::

    FAIL  rtl          7 of 8 items passed, 965 s
            fail pending/*: nothing fails under the pending row v0f:rtl: remove the row
    FAIL  crossings    2 of 6 items passed, 256 s
            fail unlisted/func: 539 crossings with no [[crossing]] entry: ...
    FAIL  drc          3 of 4 items passed, 1257 s
            fail pending/*: nothing fails under the pending row v0f:drc: remove the row
    OPEN  electrical   11 of 13 items passed, 1297 s
            fail slew/func/SS: 14 pins over; worst _185514_/B 0.3275 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed, 1302 s
            fail setup/func/SS: -0.007267 ns (at least 0), ...g_fused[2].u_fused.u_array_high.term_q[41]
            to ...g_fused[2].u_fused.g_result[5].g_low.sum_low_q[9]; 5 of 40023 endpoints miss
    FAIL  ir           2 of 3 items passed, 1871 s
            fail pending/*: nothing fails under the pending row v0f:ir: remove the row
    FAIL  routing      6 of 7 items passed, 2492 s
            fail pending/*: nothing fails under the pending row v0f:routing: remove the row
    SIGNOFF FAIL v0f (not signed off): 21 passed; failed: rtl, crossings, routing, ir, drc;
    open: slack, electrical

The rtl, drc, ir and routing checks passed on the design and failed only on
their pending rows, which were written for ``f3``. The crossings entries
named registers by the nets that the old synthesis gave them
(``u_register_file.apply_request*``); the registers now keep their own
names (``u_register_file.u_apb.apply_request_q``), and with the entries
renamed the crossings check passed on ``f4``'s netlist (``--only
crossings``, 6 of 6).

The ECO stage left the last setup miss and one slow net. All five missing
endpoints lie in the lane's fused unit result sums, and the 14 slow pins
hang on one net. An LVT cell and its SLVT twin share footprint and pins, so
a new stage after the ECO swaps every cell on a path under 5 ps, and the
driver of every net over the slew limit, to SLVT in place, with no
placement or routing. Cells with under 15 ps of hold slack are left alone.
On ``f4`` it swapped 236 cells on 33 paths and one driver.

4. Figures
==========

The table gives ``f4``'s figures at each stage and those of ``f3`` for
comparison, whose tree and routing stages are those of ``f2``. Stage figures are the flow's own at SS (placement parasitics, the router's
estimates after global routing, OpenRCX after detailed routing); sign-off
figures are the command's.

=====================================  ====================  ====================
figure                                 run f2 and f3         run f4
=====================================  ====================  ====================
synthesized cells                      138,419               140,766
flops after cloning                    18,361                18,783
global placement WNS                   -                     -19.0 ps
placement WNS / TNS                    -1.5 / -1.9 ps        -1.9 / -5.9 ps
tree stage WNS / hold                  -30.6 / +10.0 ps      +0.5 / +10.0 ps
hold buffers in the tree stage         2,845                 2,251
global route WNS / TNS                 -52.7 / -10,298 ps    -47.3 / -3,463 ps
global route overflow                  0                     0
detailed route markers                 7                     0
ECO WNS / TNS before repair            -                     -21.1 / -360.1 ps
ECO WNS / TNS / hold after reroute     -31.4 / -588 / +1.3   -7.3 / -22.9 / +4.1
sign-off setup, SS func                -30.6 ps              -7.3 ps
sign-off hold, worst                   +1.3 ps               +3.3 ps
clk insertion / skew SS (own check)    414.8 / 101.4 ps      286.0 / 52.4 ps
clk insertion / skew TT                318.2 / 75.6 ps       234.1 / 45.9 ps
clk insertion / skew FF                263.0 / 62.1 ps       207.6 / 43.2 ps
clock slew at register pins (TT)       41.1 ps               31.5 ps
static IR drop (VDD)                   3.30%                 0.885%
DRC markers (sampled windows)          6                     0
routing markers                        4                     0
slew violations                        37                    14
utilization                            53.13%                53.21%
power (workload)                       83.7 mW               83.6 mW
=====================================  ====================  ====================

The own clock check ran on ``f4``'s ECO database with the sign-off
command's parasitics of ``f4``.

5. Run f5
=========

The swap stage ran by make (``8_vt_swap``, 283 s at 4 threads) on the
ECO database of ``f4``. It reported::

    Setup round 1: 33 paths under 5.0 ps, 236 cells swapped
    Setup round 2: 0 paths under 5.0 ps, 0 cells swapped
    Slew: 1 drivers swapped
    237 cells swapped to SLVT

A new session on the ECO's extraction then read worst setup +5.1 ps, TNS 0,
hold +4.1 ps and no slew, capacitance or fanout violation. Incremental
timing inside the stage had reported one endpoint at -334.5 ps after the
swaps, which the new session did not find; the stage now reads the
parasitics again before its report.

The sign-off command ran outside make on the swapped database as
``signoff run signoff/v0f.toml -j 7 --out build/signoff/f5 --record``,
with an empty pending list. Its last lines::

    PASS  electrical   13 of 13 items passed, 1292 s
    PASS  slack        36 of 36 items passed, 1303 s
    PASS  drc          3 of 3 items passed, 1632 s
    PASS  ir           2 of 2 items passed, 1869 s
    PASS  routing      6 of 6 items passed, 2511 s
    figures: ... setup_slack_ns=0.005119 hold_slack_ns=0.003277 ...
    SIGNOFF PASS v0f: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full output is in ``closure_pass_signoff.txt`` and the record in
``signoff.csv``. The worst setup path runs into the lane's adder result
sums (+5.1 ps at SS func) and the worst hold is +3.3 ps at FF from
``trk_data[119]``. The own checks of ``make signoff`` ran on the same
database (the clock tree check on ``f4``'s sign-off parasitics, the same
wires)::

    PASS  scan shift of build/v0f/8_final.v
    PASS scan-chains: 8 chains hold all 18783 scan flops in build/v0f/8_final.odb
    PASS four-state: no control output unknown in 1000 clk cycles after both resets
    PASS clock-tree: clk insertion and skew at SS TT FF, on build/v0f/8_final.odb
    PASS slvt-share: SLVT 1.61% of 144662 logic cells, limit 25%
    PASS utilization: utilization 53.21% ..., band 52.0% to 54.0%
    PASS step-latency: 10204 steps on 1 lane(s), every one 36 cycles from issue to write-back

The release run ran side by side on the same database as
``signoff run signoff/v0f.toml -j 6 --out build/signoff/release --release``
(full output in ``release_signoff.txt``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS v0f: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` wrote the views of the same database, and
``make handoff-readback`` passed 15 of 15 items, with the SS ``func``
setup slack 0.005119 ns against sign-off's 0.005119 ns.
``make handoff-readback-bad`` caught the netlist without ``trk_last`` and
the SPEF without one net.

Not run or not checked: a build of every stage from an empty ``build/``
for this pass (the stages came from the content-matched cache of this
session); the DRC windows outside the command's sample of 122 of 609; any
SRAM view other than the typical one.

6. Findings of the closure issue and where they stand
=====================================================

Each class of miss of run ``f3`` is listed below with its fix and the
figure of the run that measured it.

==============================  ==========================================  ==========================================
class                           fix                                         figure
==============================  ==========================================  ==========================================
clock tree                      tree built by script at fixed levels,       286.0/52.4, 234.1/45.9, 207.6/43.2 ps
                                SLVT, SRAM branches at register depth       at SS/TT/FF on sign-off parasitics (f4,
                                                                            same wires in f5); f3 414.8/101.4 at SS
setup at ``res_ready``          FIFO counts from registered state (RTL)     no ``res_ready`` path among the misses of
                                                                            f4; f5 +5.1 ps at SS func
register cloning                stage after global placement, 24 loads      11 registers, 92 copies (f4,
                                and 91 ps                                   ``doc/register_clones.txt``)
electrical                      scan enable tree at placement, gate copies  f4: 14 pins at 327.5 ps on one logic net;
                                joined by place, SLVT driver swap           f5: 13 of 13 items pass
static IR drop                  M6 and M7 straps at 10 um                   0.885% VDD, 0.78% VSS (f4); f3 3.30/3.55%
routing                         one M4 pitch between stacked SRAMs, rail    0 markers (f4); f3 4
                                vias on the track grid
DRC                             trunk width 0.160 um on M6 and M7           0 markers in the sampled windows (f4);
                                                                            f3 6
netlist against the RTL         synthesis without FSM recoding, with        rtl passes (f4): 291 of 57,339 points
                                ``-keepdc``, names kept                     rest on random runs; f3 23 differing
own utilization check           band 52.0% to 54.0%                         53.21% (f5)
==============================  ==========================================  ==========================================
