.. ============================================================================
.. release_1_1.rst : record of release 1.1, run r2
.. ============================================================================

============================
Release 1.1 (run r2)
============================

1. Run
======

Run ``r2`` is release 1.1. It was made from a fresh clone of commit
``5caef8e`` on 2026-12-26, with ``build/`` a link to a new, empty folder and
the lock folder beside the clone, as the CI machine has it. No database of
an earlier run was carried into it. It ran in two steps:

1. ``make signoff SIGNOFF_FLAGS=--record``: every stage of the flow from
   synthesis to the GDS, with the flow's checks between stages, then the
   sign-off command through the ``signoff-command`` target (``signoff run
   signoff/v0f.toml -j 8 --out build/signoff/v0f --record``), then the
   project's own checks.
2. ``signoff run signoff/v0f.toml --release -j 8 --out
   build/signoff/v0f.release`` on the result.

Thread counts were those that the Makefile pins: four for every stage but
detailed routing (eight). The stage times below, in seconds, are from the
run's ``stage_times.txt``. They vary from machine to machine and with the
load beside the run, so they are a guide and nothing more.

==================  ========
stage               time (s)
==================  ========
synthesis           134
floorplan           8
power grid          9
placement           603
tree                766
global route        109
detailed route      1644
ECO                 2157
SLVT swap           275
GDS                 16
==================  ========

The flow took 98 minutes (19:47 to 21:25 UTC), the sign-off command 37
minutes and the own checks 7 more; ``make signoff`` ended with status 0
after 8,511 s. The release bars of step 2 ran from 22:09 to 22:49 UTC. Five
more DRC draws ran from 21:25 UTC, beside the sign-off.

2. Changes since the candidate
==============================

Release 1.1 has the RTL and outline of the candidate (RTL frozen at
``6293196``, outline and placement density at ``5b03079``). Besides documents,
the commits from the candidate's closure run c14 (``7bd131c``) to
``5caef8e`` change the following.

* The locked limits were copied in again. Their die-area goal is now 53,850
  to 54,000 um2, the specification's window around the 1.1 die, so the
  pending list is empty and the floorplan check judges the die by the locked
  goal and that window alone.
* The tree stage's chain reorder is fixed at its cause. When a chain's last
  flop drove the ``scan_out`` net directly, the reorder moved that flop's
  output off the port net together with the functional loads, but still fed
  the new port buffer from the port net, so the buffer drove its own input
  (run c11, chain 1). The new buffer is now fed from the moved net, and a
  chain whose order comes out unchanged keeps its links and port driver. The
  ECO's repair of such a buffer is taken out.
* The track pins stand in bus order up the west edge (``trk_data[0]`` at the
  bottom, the handshake above bit 127), since the fitter abuts that edge.
  Before, the pin placer had set the 131 pins in an order of its own
  (``trk_data[0]``, ``[19]``, ``[50]``, ``trk_valid``, ``[52]`` and so on
  upward). The floorplan check gained ``pins:track_order``.
* A comment in the ECO gives the cause of the ``clk`` input margin (section
  5.1).

The fix of the tree stage was shown on the case that failed. The tree stage
of commit ``20e5b21`` was run on the placement database of c11 (the same
bytes as c14's), and the own scan-chain check then read::

    PASS scan-chains: 8 chains hold all 17637 scan flops in .../5_cts.odb, as .../5_scan_chains.txt lists

where the tree stage's own output of c11, without the fix, gives::

    FAIL scan_chains: chain 1: scan_out[1] comes from nothing: more than 64 buffers, expected u_circle_neg0.request_address_q\[7\]$_DFF_P_/QN with even inversions

Both runs wrote the same chain list. In r2 itself the tree stage's output
also passes the check (17,581 flops, the placement being new), with the
ECO no longer touching the chains.

The order check was seen to fail on the floorplan database of c14::

    FAIL pins:track_order: pin 2 from the bottom is trk_data[19], expected trk_data[1]

and to pass on the new floorplan and on every database of r2 that the flow
checks (``check_floorplan: 66 passed`` at the floorplan, 69 at placement).

3. Verdicts
===========

Step 1, the sign-off command inside ``make signoff`` (tool lines in
``runs/release_1_1_signoff.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS v0f: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks of step 1::

    PASS scan-chains: 8 chains hold all 17581 scan flops in build/v0f/8_final.odb, as build/v0f/5_scan_chains.txt lists
    PASS four-state: no control output unknown in 1000 clk cycles after both resets, res_ready low and high (6 s)
    PASS clock-tree: clk insertion and skew at SS TT FF, on build/v0f/8_final.odb (build/own/clock_tree)
    PASS slvt-share: SLVT 2.09% of 133208 logic cells, limit 25%, on build/v0f/8_final.odb
    PASS utilization: utilization 53.44% (logic, taps and macros over the core, without fillers and decaps), target 53%, band 52.0% to 54.0%, on build/v0f/8_final.odb
    PASS step-latency: 10204 steps on 1 lane(s), every one 36 cycles from issue to write-back (limit 40)
    own checks PASS: scan-shift scan-chains-final four-state clock-tree slvt-share utilization step-latency

Step 2, the release bars (tool lines in ``runs/release_1_1_release.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS v0f: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran from 22:09 to 22:49 UTC (2,401 s), and its record check held the
run's figures to ``runs/signoff.csv`` as step 1 had written it.

The DRC check judges a sample of 112 of the die's 560 windows. Five more
draws on r2's database (``signoff run signoff/v0f.toml --only drc --seed N
-j 4``, N = 1 to 5, each with its own ``--out``, 16 to 17 minutes each) all
passed with 0 markers outside the rules that stock blocks break too (tool
lines in ``runs/release_1_1_drc_draws.txt``)::

    PASS  drc          3 of 3 items passed, 989 s     (--seed 1)
    PASS  drc          3 of 3 items passed, 983 s     (--seed 2)
    PASS  drc          3 of 3 items passed, 957 s     (--seed 3)
    PASS  drc          3 of 3 items passed, 988 s     (--seed 4)
    PASS  drc          3 of 3 items passed, 985 s     (--seed 5)

4. Figures
==========

The table compares r2 with release 1.0's run r1. Timing, power and drop
rest on the typical-only SRAM views and are estimates. Slack, power, wire,
cells, areas and drop are the sign-off command's figures. Insertion and skew
are the clock tree check's, on the sign-off parasitics of each corner. The
skew that the 80 ps limit counts is the spread of the late arrivals with one
derate (specification, section 18). The spread with the early and late
derates is given for the chip's timing and is not judged.

=========================================  ===================  ===================
figure                                     r1 (release 1.0)     r2 (release 1.1)
=========================================  ===================  ===================
synthesized cells                          140,766              128,582
placed cells                               144,662              133,208
standard-cell area                         20,215.1 um2         18,600.1 um2
die                                        282.636 x 202.500    274.320 x 196.560
die area                                   57,233.8 um2         53,920.3 um2
core area                                  56,190.6 um2         52,907.9 um2
utilization                                53.21%               53.44%
power (``power_mw``)                       83.57 mW             82.80 mW
wire length                                760,656 um           786,707 um
setup slack, func, SS TT FF                +5.1 +152.6 +206.8   +6.7 +131.7 +181.5
hold slack, SS TT FF                       +23.1 - +3.3         +26.8 +15.3 +3.3
clk insertion, SS TT FF                    286.0 234.1 207.6    284.1 231.8 205.6
clk skew, SS TT FF                         52.4 45.9 43.2       39.9 34.5 32.5
clk skew with both derates, SS TT FF       87.1 72.8 66.2       76.6 63.1 57.1
static drop, VDD and VSS                   0.885% and 0.78%     0.874% and 0.752%
SLVT share                                 1.61%                2.09%
DRC on the sampled windows                 0                    0
router markers                             0                    0
=========================================  ===================  ===================

The slack is in ps, and r1's hold at TT was not recorded. The worst setup path at SS runs inside lane 0's fused
multiply unit (``term_q[16]`` to ``sum_low_q[13]``, +6.7 ps in the flow's
final report), and the worst hold at FF, in both modes, from ``scan_in[3]``
to the SI pin of ``point_z_neg[16]`` (+3.266 ps). The hold slack is the
worst of both modes at each corner. The area fell by 8.0% and the power by
0.9%, since the SRAMs draw 54.1 mW of both runs' power. The wire is 3.4%
longer at the lower placement density. Both drops are worst at the pair FIFO
SRAM. The ``clk`` skew with both derates now stays under 80 ps at every
corner as well.

The ECO of r2 repaired setup from -20.2 ps (TNS -826.0 ps) after detailed
routing to -10.6 ps, inserted 351 hold buffers and routed clean after 7
passes; the SLVT swap took setup to +6.7 ps on the flow's extraction with
523 swaps for setup and one for slew. Detailed routing had left 5 markers,
which the ECO's routing cleared.

5. Readings of the candidate
============================

5.1 Hold at the track inputs
----------------------------

In run c11 the ECO saw ``trk_data[71]`` at +5.9 ps of hold at FF and
sign-off at -0.8 ps. The two reports (the flow's final report and
sign-off's FF hold report of c11) were read side by side. The data path from
the port to the D pin took 34.0 ps in both, and the capture clock reached
the flop at 185.1 ps in both. Only the launch differed. The budgets of the
``clk`` ports count from one register pin that the SDC picks at the mean
clock arrival, and the flow's session (SS and FF loaded, the SDC read before
extraction) picked ``u_track_neg1.request_write_data_q[104]`` at 167.5 ps,
while sign-off's one-corner FF session picked
``u_lane_scheduler...hold_q[37]`` at 160.8 ps. The 6.7 ps between them is the
whole difference.

The extractions were compared directly on c14's final database: an FF
session loaded as sign-off's timing session is, once with the ECO's own SPEF
and once with sign-off's, gave the same hold slack on ``trk_data[71]``
(29.667 ps) and the same reference pin. The port's driving cell and load
come from one SDC in both, and the ECO's reroute ends before its own
extraction. The cause is the session, not the extraction, the port model,
the reroute or the corner's RC.

The flow can only make sign-off's pick in a session with FF alone, and the
ECO repairs setup at SS in the same session, so the 10 ps on the ``clk``
input ports stays, on those ports only. Specification section 18.6 states
it. In c14 the two picks were 2.3 ps apart (163.7 against 161.4 ps).

5.2 Static drop
---------------

``make drop-trace`` reads a sign-off drop map and the final database and
reports the cells, the row segment and the straps around the worst point,
and the drop in rings around it. On the drop map of r2 the worst point of
both supplies is the pair FIFO SRAM's supply pin (6.118 mV, 0.874% on VDD;
5.266 mV on VSS), as in release 1.0. On c14's map the worst VDD point was a
clock tap buffer (``clock_clk_tap_46``) at the west end of a row segment
beside the SRAM branch buffer, and the drop fell steeply away from it:

======================  ==============================
distance from the tap   median drop of the terminals
======================  ==============================
0 to 1 um               5.33 mV
1 to 2 um               3.30 mV
2 to 5 um               2.93 mV
5 to 10 um              2.00 mV
10 to 20 um             1.66 mV
======================  ==============================

The row segment starts at 48.5 um, at the circle column's halo. The nearest
M5 VDD strap inside it stood 0.76 um east of the tap, and the one 1.40 um
west lies over the halo, where no rail runs. The rise from 0.885% to 1.016%
was the two buffers' current (34 and 36 uW) along the M1 and M2 rails of
that segment, not the outline, the strap pitch or the strap offset. In r2
the tap buffer stands at 27.2 um, and the branch buffer alone reads
4.96 mV. Specification section 16.3 states it.

5.3 Track pin span
------------------

Specification section 15.4 had given the track ports the west edge from the
core's bottom to the halo under the circle columns, while the integration
notes placed ``trk_data[127:0]`` between 89.9 and 106.6 um. Both were true:
the first is the span that the floorplan allows, the second where the pin
placer put the pins, in no bit order. The pins now stand in bus order
(section 2), and in r2 they lie from 92.752 um (``trk_data[0]``) to
109.392 um (``trk_ready``), one every 0.128 um, at the top of the allowed
span and next to the macro row. Specification section 15.4 and section 2.2
of the integration notes now give the same positions and order. The pin
table gains a bit-order column, which shows the result, APB and scan buses
in the pin placer's own order.

6. After the sign-off
=====================

Once step 1 had ended, the hand-off views, their read-back and the tables
of the documents were made from r2's database and its sign-off parasitics,
with the scripts of the working tree after ``5caef8e``. None of the commits
between changes a stage or sign-off input, and the release run of step 2,
which was still going, reads none of the files they touch.

* ``make handoff`` wrote every view. ``make handoff-readback
  HANDOFF_SIGNOFF=build/signoff/v0f/report.json`` passed, with the setup and
  hold slack of ``func`` and ``shift`` at SS, TT and FF all within 0.00 ps
  of sign-off's (SS ``func`` setup 0.006683 ns against 0.006683 ns, FF hold
  0.003263 ns against 0.003266 ns) and the three models in corner order.
  ``make handoff-readback-bad`` caught the missing port, the short
  obstruction, the missing net and the wrong model.
* ``make stage-table RUN=r2 COMMIT=5caef8e`` wrote
  ``doc/lane_stage_table.rst``: 134 stages, every one positive at SS, the
  worst +6.7 ps (the fused unit's and the adders' result sums).
* ``make clone-list RUN=r2 COMMIT=5caef8e`` wrote
  ``doc/register_clones.txt``: 9 registers and 28 copies. Unlike c14, the
  registered reset was not cloned.
* ``make pin-table`` on r2's database gave the tables of the integration
  notes, which now follow r2.
* ``make drop-trace`` on r2's and c14's drop maps gave section 5.2.

7. Open
=======

* Every timing figure rests on the typical-only SRAM views (estimates).
* The sign-off DRC judges sampled windows (112 of 560 a draw); six draws
  passed, and windows that none took are unjudged.
* The two mutant survivors of the shared selection unit (28 of 30) are
  killed only by the unit bench, which the sign-off does not count.
* No rule keeps two clock buffers off one rail end beside a macro halo, so
  a later placement can repeat c14's local drop (within the budget).
* The result, APB and scan buses are not in bit order along their edges.
