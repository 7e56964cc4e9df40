.. ============================================================================
.. release_1_2.rst : record of release 1.2, run r3
.. ============================================================================

============================
Release 1.2 (run r3)
============================

1. Run
======

Run ``r3`` is release 1.2. It was made from a fresh clone of commit
``4989240`` on 2026-12-27, with ``build/`` a link to a new, empty folder and
the lock folder beside the clone. No database of an earlier run was carried
into it. It ran in two steps:

1. ``make signoff SIGNOFF_FLAGS=--record``: every stage of the flow from
   synthesis to the GDS, with the flow's checks between stages, then the
   sign-off command (``signoff run signoff/v0f.toml -j 8 --out
   build/signoff/v0f --record``), then the project's own checks.
2. ``signoff run signoff/v0f.toml --release -j 8 --out
   build/signoff/v0f.release`` on the result.

Thread counts were those that the Makefile pins: four for every stage but
detailed routing (eight). The stage times below, in seconds, are from the
run's ``stage_times.txt``. They vary from machine to machine and with the
load beside the run (here a second build of the same commit ran beside it
up to detailed routing), so they are a guide and nothing more.

==================  ========  ========
stage               r2 (s)    r3 (s)
==================  ========  ========
synthesis           134       164
floorplan           8         9
power grid          9         8
placement           603       692
tree                766       684
global route        109       136
detailed route      1644      2052
ECO                 2157      2599
SLVT swap           275       344
GDS                 16        22
==================  ========  ========

``make signoff`` ran from 01:24 to 04:21 UTC (10,609 s: the flow 115
minutes, the sign-off command 50 minutes beside the DRC draws, the own
checks 11 minutes) and ended with status 0. The release bars of step 2 ran
from 04:11 UTC, beside the own checks. Five more DRC draws ran from 03:21
UTC, two at a time, beside the sign-off.

2. Changes since release 1.1
============================

Release 1.2 keeps release 1.1's RTL (frozen at ``6293196``), outline,
die-area goal, targets, locked limits, top-level testbench and models.
Commit ``4989240`` changes the following.

* Spare cells (specification, section 20). After global placement the
  placement stage creates 64 islands of LVT spares on a grid of 27.2 by
  27.8 um tiles: 27 standard, 36 dense (where lane and selection registers
  are at least half of a tile's registers) and one ``pclk`` island beside
  the register file, 1,320 cells in all. Logic spares, tie cells and tie
  nets are dont_touch, and every spare is fixed once legalized. The spare
  flops are SDFHx1 scan flops on the trees, stitched into the chains. The
  stage writes the spare map, and the own check ``spares`` holds the final
  database to it.
* Result, APB and scan buses in bit order (specification, section 15.4),
  each a pin group with its handshake after the data, and a floorplan check
  for each bus (``pins:result_order``, ``pins:apb_order``,
  ``pins:scan_order``, with ``pins:track_order``).
* An 80 ps clock-path transition limit in both SDCs, and a half level of two
  BUFx24 buffers between the ``clk`` centre and quarter buffers, since the
  far quarter buffer's input read 92.8 ps at SS in r2. The clock tree check
  reports the worst clock transition at each corner.
* The utilization check gives the share without the spares beside the
  share with them.

The metal-only ECO stage (section 6) came in the later commit ``8bb4a57``
and is no stage of the release build.

3. Verdicts
===========

Step 1, the sign-off command inside ``make signoff`` (tool lines in
``runs/release_1_2_signoff.txt``)::

    PASS  equiv        6 of 6 items passed, 365 s
    PASS  electrical   13 of 13 items passed, 1572 s
    PASS  slack        36 of 36 items passed, 1577 s
    PASS  clocks       16 of 16 items passed, 2162 s
    PASS  ir           2 of 2 items passed, 2245 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS v0f: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks of step 1::

    PASS scan-chains: 8 chains hold all 17839 scan flops in build/v0f/8_final.odb, as build/v0f/5_scan_chains.txt lists
    PASS four-state: no control output unknown in 1000 clk cycles after both resets, res_ready low and high (7 s)
    PASS clock-tree: clk insertion and skew at SS TT FF, on build/v0f/8_final.odb (build/own/clock_tree)
    PASS slvt-share: SLVT 2.08% of 134654 logic cells, limit 25%, on build/v0f/8_final.odb
    PASS utilization: utilization 53.84% (logic, taps and macros over the core, without fillers and decaps; 53.51% without the 1320 spares), target 53%, band 52.0% to 54.0%, on build/v0f/8_final.odb
    PASS step-latency: 10204 steps on 1 lane(s), every one 36 cycles from issue to write-back (limit 40)
    PASS spares: 1320 spares (logic 990, flop 202, tie_high 64, tie_low 64) in 64 islands (standard 27, dense 36, pclk 1), 177.4 um2, worst reach 24.2 um of 25.0 um, in build/v0f/8_final.odb as build/v0f/4_spare_map.txt lists
    own checks PASS: scan-shift scan-chains-final four-state clock-tree slvt-share utilization step-latency spares

Step 2, the release bars (tool lines in ``runs/release_1_2_release.txt``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS v0f: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran from 04:11 to 05:08 UTC (3,416 s, beside the own checks, the DRC
draws and the ECO trial), and its record check held the run's figures to
``runs/signoff.csv`` as step 1 had written it.

The DRC check judges a sample of 112 of the die's 560 windows. Five more
draws on r3's database (``signoff run signoff/v0f.toml --only drc --seed N
-j 3``, N = 1 to 5, each with its own ``--out``, two at a time) gave the
following (tool lines in ``runs/release_1_2_drc_draws.txt``)::

    PASS  drc          3 of 3 items passed, 1646 s     (--seed 1)
    PASS  drc          3 of 3 items passed, 1678 s     (--seed 2)
    PASS  drc          3 of 3 items passed, 1591 s     (--seed 3)
    PASS  drc          3 of 3 items passed, 1599 s     (--seed 4)
    PASS  drc          3 of 3 items passed, 2040 s     (--seed 5)

All five found 0 markers outside the rules that stock blocks break too.

4. Figures
==========

The table compares r3 with release 1.1's run r2. Timing, power and drop
rest on the typical-only SRAM views and are estimates. Slack, power, wire,
cells, areas and drop are the sign-off command's figures. Insertion, skew
and the worst clock transition are the clock tree check's, on the sign-off
parasitics of each corner. The skew that the 80 ps limit counts is the
spread of the late arrivals with one derate (specification, section 18).
The spread with the early and late derates is given for the chip's timing
and is not judged.

=========================================  ====================  ====================
figure                                     r2 (release 1.1)      r3 (release 1.2)
=========================================  ====================  ====================
synthesized cells                          128,582               128,582
placed cells                               133,208               134,654
spare cells                                none                  1,320 (177.4 um2)
standard-cell area                         18,600.1 um2          18,814.9 um2
utilization with spares                    53.44%                53.84%
utilization without spares                 53.44%                53.51%
power (``power_mw``)                       82.80 mW              83.58 mW
wire length                                786,707 um            784,448 um
setup slack, func, SS TT FF                +6.7 +131.7 +181.5    +5.2 +132.1 +181.4
hold slack, SS TT FF                       +26.8 +15.3 +3.3      +25.9 +14.3 +3.6
clk insertion, SS TT FF                    284.1 231.8 205.6     307.6 250.0 221.1
clk skew, SS TT FF                         39.9 34.5 32.5        55.3 49.0 46.7
clk skew with both derates, SS TT FF       76.6 63.1 57.1        92.0 77.1 70.6
worst clk transition, SS TT FF             92.8 89.2 89.2        76.0 66.7 64.7
worst pclk transition, SS TT FF            63.4 51.8 47.0        65.8 52.2 47.1
static drop, VDD and VSS                   0.874% and 0.752%     0.876% and 0.754%
SLVT share                                 2.09%                 2.08%
scan flops                                 17,581                17,839
DRC on the sampled windows                 0                     0
router markers                             0                     0
=========================================  ====================  ====================

The slack is in ps. r2's transitions are the inputs of the tree's own
cells, which its clock tree check reported (the far quarter buffer at
every corner). The spares are 990 logic cells, 202 flops and 128 tie
cells, by cell as follows.

===========  ======  ===========  ===========  ======  ===========
cell         count   area (um2)   cell         count   area (um2)
===========  ======  ===========  ===========  ======  ===========
NAND2x1      99      8.66         XOR2x1       99      17.32
NOR2x1       99      8.66         AO22x1       99      12.99
INVx1        99      4.33         BUFx2        99      7.22
INVx2        99      5.77         BUFx4        99      10.10
AOI21x1      99      11.55        SDFHx1       202     73.63
OAI21x1      99      11.55        TIEHIx1      64      2.80
                                  TIELOx1      64      2.80
===========  ======  ===========  ===========  ======  ===========

The worst setup path at SS stays in lane 0, and the worst hold at FF in
both modes is again a scan input (+3.618 ps). The ECO of r3 repaired setup
from -28.3 ps (TNS -396.3 ps) after detailed routing to -9.5 ps, inserted
233 hold buffers and routed clean in 5 passes. The SLVT swap then took
setup to +5.2 ps on the flow's extraction with 473 swaps.

5. Readings
===========

5.1 Clock transition and skew
-----------------------------

With the half level, the centre, half and quarter inputs read 47.2, 49.2
and 30.2 ps at SS, against 39.6 and 92.8 ps for the centre and quarters of
r2. The worst ``clk`` pin is now a gate copy's clock input,
``u_track_pos1.u_request_gate.u_icg_5/CLK`` (76.0 ps at SS), and the latest
sink at SS and TT sits behind that same gate copy. The half level adds one
BUFx24 stage, so insertion rose by 23.5 ps at SS, and the ``clk`` skew rose
from 39.9 to 55.3 ps at SS, both inside their limits. The spread with both
derates reads 92.0 ps at SS, which no limit judges (specification, section
18).

Sign-off's electrical check reads the SDCs' clock-path limit but reports no
clock pin against it. On r3's database with the sign-off SPEF of SS,
OpenSTA's slew report listed no clock pin over the limit even with 60 ps in
the SDC, while the gate copy above reads 76.0 ps. The pending list holds
this as a ``tool:`` row, and the clock tree check of the later commit judges
the worst clock transition at each corner against 80 ps (section 7).

5.2 Spares and utilization
--------------------------

The spares add 177.4 um2 (0.34% of the core) and their 202 flops join the
``clk`` and ``pclk`` trees and the chains. Utilization stays inside its band
at 53.84%, 0.16 points under its top. Every spare lies within 3.6 um of its
island point, and every row point within 24.2 um of an island. The spare
islands over the placement are drawn in ``runs/release_1_2_spares.png``
(circles of 25 um: standard cyan, dense yellow, ``pclk`` magenta; spare
flops red, other spares green).

5.3 Pins
--------

The floorplan check passed every bus order at the floorplan (69 checks) and
at placement (72). Release 1.1's floorplan database fails the three new
checks::

    FAIL pins:result_order: pin 2 from the bottom is 'res_valid', expected 'res_data[1]'
    FAIL pins:apb_order: pin 3 from the west is 'apb_wdata[24]', expected 'apb_addr[2]'
    FAIL pins:scan_order: pin 1 from the west is 'scan_out[3]', expected 'scan_in[0]'

6. ECO trial
============

The metal-only ECO stage of commit ``8bb4a57`` ran once on r3's final
database with ``eco/trial_spare_buffer.patch``, which takes one load of
``u_track_loader.u_reciprocal.g_stage[2].g_carry.divisor_q[1]`` behind the
spare ``spare_i44_BUFx2_0`` and leaves the function as it is. The trial is
not a release. Its stage log reads::

    Global routing: guides of 0 untouched nets changed, at 206 s
    Held: 134722 nets, 2302 of them as special wires in (165.870 116.850) to (188.100 143.640) um, at 228 s
    Result: 3 nets rerouted, 0 others changed, 0 markers, 0 antenna nets, 0 cells moved, at 349 s
    metal_eco trial_spare_buffer 542 s at 2 threads

The slack at the patch's pins, on the base's sign-off SPEF before and on
the stage's own extraction after:

===================================  ================  ================
pin                                  before            after
===================================  ================  ================
``divisor_q[1]`` load's ``D``        setup 692.9 ps    setup 655.0 ps
(stage 3 register)                   hold 38.4 ps      hold 57.4 ps
===================================  ================  ================

With its GDS and hand-off views the trial took 1,263 s. Its sign-off, with
``signoff/v0f_eco.toml`` (``make metal-eco-signoff``, ``-j 4``), gave (tool
lines in ``runs/release_1_2_eco_trial.txt``)::

    PASS  frozen       5 of 5 items passed, 553 s
    PASS  equiv        6 of 6 items passed, 1566 s
    PASS  slack        36 of 36 items passed, 1955 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS v0f: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` items (base layers, ports, pins, pin order and outline)
found 0 changes, and its figures against the base are the following.

==================  ======
figure              trial
==================  ======
cells_added         0
cells_removed       0
cells_resized       0
cells_moved         0
nets_rerouted       3
==================  ======

The trial's worst slack equals the base's (setup +5.188 ps at SS, hold
+3.618 ps at FF), and its wire is 17 um longer (784,465 um against
784,448 um). Its sign-off ran at four threads from 04:16 to 05:32 UTC,
beside the release bars and the DRC draws.

7. After the sign-off
=====================

The hand-off views of r3, their read-back and its bad twin, the lane stage
table, the cloned-register list and the pin table were made from the
working tree with the overrides of ``flow/handoff.mk`` on r3's database.

The read-back matched all twelve slacks of sign-off within 0.00 ps, and
its bad twin caught each of its four faults::

    timing_func_SS: PASS setup_slack: SS func setup slack 0.005188 ns, sign-off 0.005188 ns, 0.00 ps apart (at most 2)
    timing_func_FF: PASS hold_slack: FF func hold slack 0.003618 ns, sign-off 0.003618 ns, 0.00 ps apart (at most 2)
    PASS handoff-readback: views in .../handoff (.../handoff_readback)
    handoff-readback-bad: the missing port, the short obstruction, the missing net and the wrong model are caught

The lane stage table (``doc/lane_stage_table.rst``) holds 134 stages, the
worst at +5.2 ps of setup at SS and +3.6 ps of hold at FF. The
cloned-register list (``doc/register_clones.txt``) holds 11 registers with
84 copies, 55 of them for the registered reset, which r2 did not clone.
The integration notes' pin table and spare map are r3's.

The clock tree check with the transition judgement (commit ``6f5c3d7``)
passed on r3's database with the sign-off parasitics, and its failing twin
(``make clock-transition-bad``, the first ``clk`` tap shrunk to a BUFx2)
was caught::

    PASS clock-tree: clk insertion, skew and transition at SS TT FF, on .../r3/build/v0f/8_final.odb
    FAIL clock_tree SS: clk clock transition 276.9 ps at SS over the 80 ps limit, at u_pair_generator.u_term_gate.u_icg_25/CLK
    clock-transition-bad: the slow tap is caught

CI (``.ci/run``) on clean clones with an empty HOME passed on ``8bb4a57``
(1,241 s) and on ``6f5c3d7`` (1,677 s, beside the release runs).

8. Open
=======

* The clock-path transition limit is not judged by sign-off (section 5.1).
  The own clock tree check stands in and is a ``tool:`` row of the pending
  list.
* The ECO stage's result checks (markers, antenna, moved cells, changed
  wires, wires outside their guides) were not seen to fail on a bad input;
  only its patch reader was (``make metal-eco-bad``).
* The spare flops are not dont_touch (the tree stage reconnects their clock
  pins), so nothing but the own check keeps repair from resizing them; none
  was resized in r3.
* Timing, power and drop rest on the typical-only SRAM views.
