.. ============================================================================
.. release_1_1_candidate.rst : closure runs c11 and c14 of release 1.1
.. ============================================================================

==================================
Release 1.1 candidate: c11 and c14
==================================

1. Runs
=======

Run c11 was ``make signoff`` in a fresh clone of commit ``f8875c9`` (RTL
frozen at ``6293196``, outline and placement density of ``5b03079``) with an
empty build folder: every stage from synthesis to GDS, the sign-off command
and the own checks. Synthesis, placement, the tree and global routing ran at
4 threads, detailed routing at 8 (1,801 s), the ECO at 4 (2,103 s). The SRAM
views are typical-only, so every timing figure is an estimate.

Run c14 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``7bd131c``. The inputs of every stage up to detailed routing are
the same in both commits, so c14's build folder took c11's databases through
``7_route`` (the content stamps found nothing to redo), and c14 ran the ECO,
the SLVT swap, the GDS, the sign-off command and the own checks. Run c12 (an
ECO with more router iterations alone) and run c13 (with a 20 ps hold margin
on every path, which inserted 11,286 buffers) were stopped inside their ECO
stage.

2. Run c11
==========

c11 ended ``SIGNOFF FAIL v0f (not signed off): 20 passed; failed: equiv,
rtl, structure, routing, lvs, slack, constrained, goals, record``. The own
checks passed except the two scan checks. Each failure had one of four
causes.

**A chain ended nowhere.** The tree stage reorders each chain and gives its
``scan_out`` port a new buffer on the last flop. In chain 1 the last flop
(``u_circle_neg0.request_address_q[7]``) drove the port net directly, so
moving the port net's loads away took the flop's own output with them, and
the new buffer was connected from the port net to itself::

    BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(_018630_), .Y(_018630_));
    assign scan_out[1] = _018630_;

The sign-off command saw a combinational loop (structure, equiv and rtl)
and an unconstrained ``scan_out[1]`` with an untimed arc (constrained), and
the own checks saw the chain end on no flop::

    FAIL scan_chains: chain 1: scan_out[1] comes from nothing: more than 64
    buffers, expected u_circle_neg0.request_address_q\[7\]$_DFF_P_/QN

Fix: the ECO stage joins such a buffer to the last flop of its chain again,
from the tree stage's chain list, before it times and routes
(``c54b0ad``). The reorder in the tree stage keeps the fault; a rebuild of
the tree stage with the fix in place is not done.

**Five router markers.** Detailed routing and the ECO's reroute each ran 5
iterations, and the ECO's left five markers (three M1 and one M3 spacing,
one M2 short), which the routing and LVS checks reported::

    fail rules/Short/M2: 1 in build/signoff/v0f/routing/violations.txt:
    _092384_ and _096399_ at 189.819 79.227 um

Fix: the ECO's router may run to 20 iterations and stops once none is left
(``7eef7dc``).

**Hold on a track input.** The ECO repaired hold to a 10 ps margin on its
own extraction, but after routing again and at sign-off one path missed::

    fail hold/func/FF: -0.000779 ns (at least 0), trk_data[71] to
    u_track_loader.input_data_q[71]$_DFF_P_/D

A 20 ps margin on every path (run c13) inserted 11,286 buffers and was
stopped. Fix: the clk input ports alone are repaired as if their data came
10 ps earlier (``7bd131c``), which inserted 401 buffers in c14 against 324.

**Goals and record.** The die area of 53,920 um2 misses the locked goal of
57,150 to 57,300 um2, as expected; the pending row named the goal and not
its item (``die_area_um2/min``) and was renamed. The record check compared
the figures with release 1.0's record, so c14 runs with ``--record``.

The rest of c11 passed: setup +8.1 ps at SS, the clock tree, static drop,
DRC on the sampled windows, power, the bench, coverage and mutants.

3. Run c14
==========

c14 ended ``SIGNOFF OPEN v0f (not signed off): 27 passed; open: goals; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, the only
open item being the locked die-area goal (``die_area_um2/min: 53920 (at
least 57150)``), and ``own checks PASS: scan-shift scan-chains-final
four-state clock-tree slvt-share utilization step-latency``. The record
check wrote c14's figures to ``runs/signoff.csv``. The ECO joined the
scan_out buffer of chain 1 to its last flop, repaired setup from -13.7 ps
and inserted 401 hold buffers, and its router ended with no marker after 3
iterations (2,287 s); the SLVT swap took setup from -9.3 ps to +6.0 ps on
the flow's extraction with 508 swaps (284 s).

The table compares c14 with release 1.0's run r1. Timing, power and drop
rest on the typical-only SRAM views and are estimates.

===================================  ==================  ==================
figure                               r1 (release 1.0)    c14 (candidate)
===================================  ==================  ==================
synthesized cells                    140,766             128,582
placed cells                         144,662             133,034
standard-cell area                   20,215.1 um2        18,593.6 um2
die                                  282.636 x 202.500   274.320 x 196.560
die area                             57,233.8 um2        53,920.3 um2
core area                            56,190.6 um2        52,907.9 um2
utilization                          53.21%              53.42%
power (``power_mw``)                 83.57 mW            82.81 mW
wire length (sign-off)               760,656 um          784,570 um
setup slack, SS func                 +5.119 ps           +5.985 ps
setup slack, TT and FF func          +152.6, +206.8 ps   +123.8, +153.5 ps
hold slack, FF (both modes)          +3.277 ps           +5.373 ps
hold slack, SS                       +23.1 ps            +29.5 ps
clk insertion, SS TT FF              286.0 234.1 207.6   291.2 237.8 210.7
clk skew, SS TT FF                   52.4 45.9 43.2      47.3 40.7 37.8
clk skew with derates, SS TT FF      87.1 72.8 66.2      83.2 69.0 62.1
static drop (VDD)                    0.885%              1.016%
SLVT share                           1.61%               2.06%
DRC on the sampled windows           0                   0
router markers                       0                   0
===================================  ==================  ==================

Insertion and skew are from the clock tree check on the sign-off
parasitics at each corner (``make clock-tree``, inside ``make signoff``).
The skew that the 80 ps limit counts is the first, the spread of the late
arrivals with one derate (specification, section 18); the second is the
spread that ``report_clock_latency`` gives with the early and late derates
and is given for the chip's timing, not judged.

The area fell by 8.0% and the power by 0.9%, since the SRAMs draw 54.1 mW
of both runs' power. The wire is 3.1% longer at the lower placement
density. The drop rose from 0.885% to 1.016%, under the 2.0% that the grid's
budget gives the block.

4. Not done
===========

The tree stage's chain reorder still leaves a chain without an end when its
last flop drove the port net directly; the ECO repairs it, but the tree
stage is not fixed, since that would have redone the run from the tree on. Release 1.1 fixed it in the tree stage and took the ECO's repair out (``release_1_1.rst``, run r2).
No rebuild from an empty build folder of the final commit was made: c14 took
c11's databases through detailed routing, whose stage inputs are the same.
The routed picture is ``candidate_c14_route.png``.
