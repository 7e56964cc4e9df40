.. ============================================================================
.. release_1_3.rst : record of release 1.3, runs r4, r5 and r5e
.. ============================================================================

=====================================
Release 1.3 (runs r4, r5 and r5e)
=====================================

1. Runs
=======

Release 1.3 has three runs: ``r4``, its first layout, which was not signed
off; ``r5``, which repairs r4's clock transition miss in the ECO stage;
and ``r5e``, r5 with one metal-only patch, the layout of release 1.3. Run
``r6`` rebuilt r5 from an empty folder (section 1.5).

1.1 Run r4
----------

Run ``r4`` was made from a fresh clone of commit
``b025109`` on 2026-12-27, with ``build/`` a link to a new, empty folder and
the lock folder beside the clone. No database of an earlier run was carried
into it. ``make signoff SIGNOFF_FLAGS=--record`` built every stage of the
flow from synthesis to the GDS, with the flow's checks between stages, then
ran the sign-off command (``signoff run signoff/v0f.toml -j 8 --out
build/signoff/v0f --record``) and the project's own checks.

Thread counts were those that the Makefile pins: four for every stage but
detailed routing (eight). The stage times below are from the run's
``stage_times.txt``. They ran on another machine than r3's, and CI ran
beside the placement and tree stages, so they are a guide and nothing more.

==================  ========  ========
stage               r3 (s)    r4 (s)
==================  ========  ========
synthesis           164       297
floorplan           9         16
power grid          8         22
placement           692       1,120
tree                684       1,303
global route        136       218
detailed route      2052      3,817
ECO                 2599      4,972
SLVT swap           344       434
GDS                 22        24
==================  ========  ========

``make signoff`` started at 13:56 UTC, and the GDS was written at 17:26 UTC
(the flow took 210 minutes).

1.2 Run r5 (release 1.3's base)
-------------------------------

Run ``r5`` repairs r4's clock transition miss in the ECO stage. Commit
``13663ff`` changes ``flow/eco.tcl`` alone among the flow's files: before its
timing repair, the ECO now also upsizes the driver of any input of a tree
cell or a clock gate over 75 ps at SS, as it already did for register clock
pins over 55 ps (section 5). The run was made in a clone of ``13663ff`` on
2026-12-27, with ``build/`` a new folder that held a copy of r4's flow
databases, stamps and reports (not its sign-off or own-check results). The
content stamps of synthesis, floorplan, power grid, placement, tree, global
route and detailed route matched r4's, so make kept those databases, and
only the ECO stage, the SLVT swap and the GDS were built again. A clean
clone of the same commit builds the same stages from an empty folder; that
was not run. ``make signoff SIGNOFF_FLAGS=--record`` then ran the sign-off
command and the own checks, as for r4.

==================  ========  ========
stage               r4 (s)    r5 (s)
==================  ========  ========
ECO                 4,972     5,811
SLVT swap           434       503
GDS                 24        25
==================  ========  ========

The ECO stage started at 20:24 UTC and ``make signoff`` ended at 23:48 UTC.
The sign-off command ran alone for the first 15 minutes and then beside the
metal-only ECO of section 1.3, so its times are a guide only.

1.3 Run r5e (release 1.3)
-------------------------

r5's sign-off found one hold miss of 0.444 ps at FF (section 6). Run
``r5e`` is r5's final database with the metal-only patch
``eco/hold_track_write_data_11.patch`` of commit ``c705e49``, made in the
same folder by ``make metal-eco
ECO_PATCH=eco/hold_track_write_data_11.patch`` (812 s for the stage, then
the GDS and the hand-off views), and signed off by ``make
metal-eco-signoff ECO_PATCH=eco/hold_track_write_data_11.patch``, which runs
``signoff run signoff/v0f_eco.toml`` with ``[frozen]`` against r5's final
database at four threads. The own checks that read a layout ran on r5e's
database with the same make targets, their database and parasitics
variables pointed at r5e's files and their output in ``build/own_eco/`` and
``build/scan_eco/``. r5e is the layout of release 1.3.

1.4 Reruns on r5e and its base
------------------------------

On 2026-12-28, in the same folder, r5's clone was moved to commit
``b312b75`` (documents and the lock folder's new copy of the top-level
testbench) and ``make metal-eco-signoff
ECO_PATCH=eco/hold_track_write_data_11.patch ECO_SIGNOFF_THREADS=4`` ran
again. The ECO stage's stamp matched, so make rebuilt nothing and the
sign-off command judged r5e's files as before (section 3.4).

The stage was then run once more at commit ``263fd21``, which changes
``flow/metal_eco.tcl`` (its antenna report and the spare map of its
result), on r5's base with the same patch and a scratch ``ECO_ROOT``. Its
database, DEF and netlist are byte-identical to r5e's. Its GDS differs only
in the date fields of its records (KLayout's ``LayoutDiff`` finds the
layouts identical), and its hand-off views only in the SPEF date. The run
wrote ``9_metal_eco_spare_map.txt``, now ``doc/spare_map.txt``.

1.5 Run r6, from an empty folder
--------------------------------

Run ``r6`` is ``make gds`` in a fresh clone of commit ``b312b75``, with
``build/`` a link to a new, empty folder, started at 02:40 UTC on
2026-12-28. It built every stage from synthesis to the GDS and ended at
06:39 UTC (239 minutes, beside the sign-off of section 3.4 and a CI run).
Every database it wrote (synthesis netlist, floorplan, power grid,
placement, tree, global and detailed route, ECO and final), the spare map,
the scan chain lists and the final DEF and netlist are byte-identical to
r5's, and KLayout's ``LayoutDiff`` finds its GDS identical to r5's. So the
base of release 1.3 rebuilds from committed files, and the ECO of section
1.4 on that base gives r5e.

==================  ========  ========
stage               r5 (s)    r6 (s)
==================  ========  ========
synthesis           297       270
floorplan           16        16
power grid          22        22
placement           1,120     1,204
tree                1,303     1,745
global route        218       302
detailed route      3,817     4,626
ECO                 5,811     5,338
SLVT swap           503       533
GDS                 25        31
==================  ========  ========

r5's first seven stage times are r4's, whose databases it kept.

1.6 Run r7, make signoff from an empty folder
---------------------------------------------

Run ``r7`` is a fresh clone of commit ``c68114e`` on a new machine, with
``build/`` a link to a new, empty folder. ``make gds`` started at 14:30
UTC on 2026-12-28 and ended after 8,014 s (134 minutes, beside helper
builds and a CI run). The clone was then moved to commit ``6105b82``,
whose ``make signoff`` applies the release's patch, and ``make signoff
SIGNOFF_FLAGS=--record`` ran in 3,634 s: the ECO stage (347 s at four
threads), its GDS, the sign-off of the patched layout at eight threads
and the own checks (``runs/release_1_3_r7_signoff.txt``).

The ECO stage on r7's base rerouted 3 nets, changed no other wire, moved
no cell and left no marker, as on r5's base. On the flow's own extraction
it read the patched pin at -0.4 ps of hold at FF before the edits and
+20.6 ps after. Every figure of the sign-off equals r5e's (section 4):
setup +5.124 ps at SS, hold +2.349 ps at FF, 83.22 mW, 769,327 um of
wire, 132,216 placed cells and 18,541.6 um2, a static drop of 0.876%, and
the clock tree check's insertion, skew and transitions to 0.1 ps. So the
release's layout rebuilds from committed files through ``make signoff``
alone.

==================  ========  ========
stage               r6 (s)    r7 (s)
==================  ========  ========
synthesis           270       229
floorplan           16        15
power grid          22        12
placement           1,204     916
tree                1,745     1,130
global route        302       201
detailed route      4,626     2,220
ECO                 5,338     2,732
SLVT swap           533       260
GDS                 31        19
metal-only ECO      \-        347
==================  ========  ========

r7's database files were not compared byte by byte with r5's, whose
folder is on the earlier machine; the sign-off figures above stand in.

2. Cause and fix
================

Two defects of the RTL were found at the ports after release 1.2.

**Assertions in scan.** With pairs in the lanes, a rise of ``scan_en``
opens every clock gate, so the gated registers of the lanes, the loader and
the scheduler load whatever their inputs hold. The write-back property of
``newton_lane`` then failed about 8 cycles after the rise, and with it
disabled the loader's set-release check failed next. The selection unit
already rested its properties from a rise of ``test_enable`` until the next
reset. ``newton_lane``, ``track_loader``, ``lane_scheduler`` and
``result_writer`` now keep the same flag and condition. The properties are
left out of synthesis, so the netlist does not carry the flag.

**Pair staging at two lanes.** A constants computation started only while
fewer than two pairs were in the constants unit and the staged entries
together, and a staged pair waits up to 5 cycles for an admit slot, so two
pairs covered about 13 cycles. The fetch also popped the next pair only when
the constants unit took the last one, and waited when the next cycle was a
lane's read residue, so a fetch took 5 or 6 cycles. The staging now holds
``LANES + 1`` pairs (three at two lanes, two at one), and the fetch keeps a
popped pair's read address until its words are captured, holds the captured
fields with their indices for the constants unit, and reads the next pair's
words as soon as the held pair is sure to start within the read's three
cycles. A new assertion checks that a capture never overwrites a held pair
that does not start in that cycle.

The directed testbench (``tb/v0f_directed_tb.sv``, ``make directed``) holds
both cases. On the RTL of release 1.2 and on the mended RTL::

    release 1.2 RTL (9f9541e)
    FAIL  lanes=1 scan_entry   %Error: newton_lane.sv:410: Assertion failed in v0f_directed_tb.dut.u_lane_scheduler.g_lane[0].u_lane
    FAIL  lanes=2 scan_entry   %Error: newton_lane.sv:410: Assertion failed in v0f_directed_tb.dut.u_lane_scheduler.g_lane[0].u_lane
    pair_rate FAIL: 1500 steps in 10000 cycles, 6.667 cycles a pair at 2 lanes, bound 5.0
    pair_rate PASS: 1250 steps in 10000 cycles, 8.000 cycles a pair at 1 lanes, bound 8.0

    mended RTL (b025109)
    PASS  lanes=1 scan_entry
    PASS  lanes=2 scan_entry
    pair_rate PASS: 2000 steps in 10000 cycles, 5.000 cycles a pair at 2 lanes, bound 5.0
    pair_rate PASS: 1250 steps in 10000 cycles, 8.000 cycles a pair at 1 lanes, bound 8.0

The one-lane rate passed on both, since one lane takes a pair only every 8
cycles. It was seen to fail on a copy whose staging holds a single pair
(16.000 cycles a pair; 12.005 at two lanes).

The top-level testbench's workload gives the step slot use below, between
its first and last trailer.

=========  ====================  ====================
LANES      release 1.2 RTL       mended RTL
=========  ====================  ====================
1          99.16%                99.16%
2          96.40%                98.01%
=========  ====================  ====================

The requirements give ``8n / LANES`` cycles for a pair of ``n`` steps, 4
cycles for a one-step pair at two lanes. The staging's constants
multiplier takes a pair every 5 cycles, so one-step pairs at two lanes
cost 5 cycles, 25% over that figure. Pairs of two or more steps are not
affected.

3. Verdicts
===========

3.1 Run r4
----------

The sign-off command inside ``make signoff`` (tool lines in
``runs/release_1_3_signoff.txt``)::

    PASS  equiv        6 of 6 items passed, 818 s
    PASS  gatesim      18 of 18 items passed, 1407 s
    FAIL  rtl          5 of 6 items passed, 1886 s
    PASS  electrical   13 of 13 items passed, 2370 s
    PASS  drc          3 of 3 items passed, 2378 s
    PASS  slack        36 of 36 items passed, 2378 s
    PASS  ir           2 of 2 items passed, 2456 s
    PASS  clocks       16 of 16 items passed, 3222 s
    PASS  routing      6 of 6 items passed, 4693 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL v0f (not signed off): 27 passed; failed: rtl; not applicable: frozen,antenna, rebuilt, levels, faults, record

The own checks, run beside the sign-off command on the same build as soon
as its inputs existed (the clock tree check on the sign-off parasitics),
and ``make directed`` on the same RTL::

    PASS scan-chains: 8 chains hold all 17797 scan flops in build/v0f/8_final.odb, as build/v0f/5_scan_chains.txt lists
    PASS slvt-share: SLVT 2.01% of 132220 logic cells, limit 25%, on build/v0f/8_final.odb
    PASS utilization: utilization 53.33% (logic, taps and macros over the core, without fillers and decaps; 52.98% without the 1344 spares), target 53%, band 52.0% to 54.0%, on build/v0f/8_final.odb
    PASS spares: 1344 spares (logic 1010, flop 206, tie_high 64, tie_low 64) in 64 islands (standard 25, dense 38, pclk 1), 180.8 um2, worst reach 24.2 um of 25.0 um, in build/v0f/8_final.odb as build/v0f/4_spare_map.txt lists
    PASS four-state: no control output unknown in 1000 clk cycles after both resets, res_ready low and high (10 s)
    PASS step-latency: 10204 steps on 1 lane(s), every one 36 cycles from issue to write-back (limit 40)
    PASS  scan shift of build/v0f/8_final.v  (build/scan/final/scan.log)
    FAIL clock-tree: clk insertion, skew and transition at SS TT FF, failed at SS, on build/v0f/8_final.odb (build/own/clock_tree)
    pair_rate PASS: 2000 steps in 10000 cycles, 5.000 cycles a pair at 2 lanes, bound 5.0

``make signoff`` ran the own checks again after the sign-off command, with
the same results, and ended at 18:53 UTC with status 2::

    own checks FAIL: clock-tree

One more DRC draw (``signoff run signoff/v0f.toml --only drc --seed 1 -j
3``) ran beside the sign-off::

    PASS  drc          3 of 3 items passed, 2948 s     (--seed 1)


3.2 Run r5
----------

``make signoff SIGNOFF_FLAGS=--record`` (tool lines in
``runs/release_1_3_r5_signoff.txt``)::

    FAIL  rtl          5 of 6 items passed, 1854 s
    FAIL  slack        34 of 36 items passed, 2635 s
            fail hold/func/FF: -0.000444 ns (at least 0), u_track_pos0.request_write_data_q[11]$_DFF_P_/QN to u_track_pos0.g_256x128.u_sram.u_macro/wd_in[11]; 1 of 37678 endpoints miss, by 0.000444 ns in all
            fail hold/shift/FF: -0.000444 ns (at least 0), the same path
    PASS  drc          3 of 3 items passed, 2614 s
    PASS  routing      6 of 6 items passed, 4662 s
    SIGNOFF FAIL v0f (not signed off): 26 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks PASS: scan-shift scan-chains-final four-state clock-tree slvt-share utilization step-latency spares directed

The ``rtl`` failure is r4's (section 7), and the slack failure is the hold
miss of section 6. Every own check passed on r5, the clock tree check on
r5's sign-off parasitics (``clock_clk_tap_56/A``: 74.8 ps at SS).

3.3 Run r5e (release 1.3)
-------------------------

``make metal-eco-signoff ECO_PATCH=eco/hold_track_write_data_11.patch``
(``signoff run signoff/v0f_eco.toml -D patch=hold_track_write_data_11 -D
eco_root=build/eco -D base=build/v0f/8_final.odb -j 4 --out
build/eco/hold_track_write_data_11/signoff``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 114 s
    PASS  structure    7 of 7 items passed, 144 s
    PASS  design       14 of 14 items passed, 227 s
    PASS  grid         7 of 7 items passed, 266 s
    PASS  coverage     7 of 7 items passed, 511 s
    PASS  frozen       5 of 5 items passed, 727 s
    PASS  crossings    6 of 6 items passed, 752 s
    PASS  placement    4 of 4 items passed, 755 s
    PASS  bench        13 of 13 items passed, 826 s
    PASS  equiv        6 of 6 items passed, 1079 s
    PASS  lvs          7 of 7 items passed, 1943 s
    PASS  power        4 of 4 items passed, 2042 s
    PASS  macros       15 of 15 items passed, 2310 s
    PASS  gatesim      18 of 18 items passed, 2397 s
    PASS  electrical   13 of 13 items passed, 2418 s
    PASS  parasitics   3 of 3 items passed, 2420 s
    PASS  slack        36 of 36 items passed, 2426 s
    PASS  corners      11 of 11 items passed, 2426 s
    FAIL  rtl          5 of 6 items passed, 2444 s
    PASS  ir           2 of 2 items passed, 3336 s
    PASS  clocks       16 of 16 items passed, 3447 s
    PASS  constrained  19 of 19 items passed, 3448 s
    PASS  exceptions   3 of 3 items passed, 3448 s
    PASS  sdc          21 of 21 items passed, 3448 s
    PASS  routing      6 of 6 items passed, 5304 s
    PASS  drc          3 of 3 items passed, 5470 s
    PASS  mutants      2 of 2 items passed, 5699 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL v0f (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` check found no change to the base layers, ports, pins, pin
order or outline, and the goals no added, removed, resized or moved cell,
with 3 nets rerouted. The ``record`` check compared r5e's figures with the
``runs/signoff.csv`` that r5's ``--record`` had written in the run's folder
(the repository's copy still holds release 1.2's). ``rtl`` fails as on r4
and r5 (section 7). Its pending row had the key ``rtl`` in place of
``v0f:rtl``, which the command does not take for its own check, so the
verdict reads ``FAIL`` where the row would make it ``OPEN``. With the key
mended, the ``rtl`` check alone was run again on r5e (``signoff run
signoff/v0f_eco.toml ... --only rtl -j 2``), and the command took the
row::

    OPEN  rtl          5 of 6 items passed, 537 s
    SIGNOFF PARTIAL v0f (not signed off): 0 passed; open: rtl; not run: lock, design, ...

The own checks that read a layout, on r5e's database with r5e's sign-off
parasitics (``make clock-tree``, ``scan-chains``, ``slvt-share``,
``utilization``, ``spares`` and ``scan-shift`` with ``CLOCK_TREE_DB``,
``SPEF_SS``, ``SPEF_TT``, ``SPEF_FF``, ``SCAN_CHAINS_DB``,
``SLVT_SHARE_DB``, ``UTILIZATION_DB``, ``SPARES_DB`` and ``SCAN_NETLIST``
pointed at ``build/eco/hold_track_write_data_11/`` and
``LAYOUT_CHECK_DIR=build/own_eco``)::

    PASS clock-tree: clk insertion, skew and transition at SS TT FF, on build/eco/hold_track_write_data_11/9_metal_eco.odb (build/own_eco/clock_tree)
    PASS scan-chains: 8 chains hold all 17797 scan flops in build/eco/hold_track_write_data_11/9_metal_eco.odb, as build/v0f/5_scan_chains.txt lists
    PASS slvt-share: SLVT 1.98% of 132216 logic cells, limit 25%, on build/eco/hold_track_write_data_11/9_metal_eco.odb
    PASS utilization: utilization 53.33% (logic, taps and macros over the core, without fillers and decaps; 52.98% without the 1344 spares), target 53%, band 52.0% to 54.0%, on build/eco/hold_track_write_data_11/9_metal_eco.odb
      FAIL spares: logic spare spare_i50_BUFx2_0 is not dont_touch
      FAIL spares: logic spare input spare_i50_BUFx2_0/A is on _015992_, no tie net ofisland i50
      FAIL spares: logic spare output spare_i50_BUFx2_0/Y drives eco_hold_track_write_data_11 with 1 loads: _165792_/A
    FAIL spares: 3 faults in build/eco/hold_track_write_data_11/9_metal_eco.odb against build/v0f/4_spare_map.txt
    PASS  scan shift of build/eco/hold_track_write_data_11/9_metal_eco.v  (build/scan_eco/final/scan.log)

The three faults of ``spares`` are the patch's use of one spare, as the
check is written to see. The checks that read the RTL alone (four-state,
step latency, directed) passed in r5's ``make signoff``.

3.4 Run r5e, signed off again
-----------------------------

With the pending row keyed ``v0f:rtl``, the full sign-off of r5e (section
1.4, tool lines in ``runs/release_1_3_r5_signoff.txt``) took the row::

    OPEN  rtl          5 of 6 items passed, 2934 s
    PASS  slack        36 of 36 items passed, 3642 s
    PASS  drc          3 of 3 items passed, 6463 s
    SIGNOFF OPEN v0f (not signed off): 29 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults

Every other check passed as in section 3.3, with the same figures. The
``rtl`` check reports the same 1,260 registers through the same six
unpartnered registers, so the check's matching is unchanged.

The own check ``spares`` on r5e's database, with the spare map that the ECO
stage wrote at ``263fd21`` (section 1.4), passes::

    PASS spares: 1344 spares (logic 1010, flop 206, tie_high 64, tie_low 64), 1 of them used, in 64 islands (standard 25, dense 38, pclk 1), 180.8 um2, worst reach 24.2 um of 25.0 um, in build/eco/hold_track_write_data_11/9_metal_eco.odb as build/eco/hold_track_write_data_11/9_metal_eco_spare_map.txt lists

The ECO stage's failing twins ran on r5's base at ``263fd21``. ``make
metal-eco-faults`` plants a router marker, a moved cell, an untouched wire
left off and a touched wire past its guides after the router, and ``make
metal-eco-bad`` gives a patch with a missing pin and the good patch with its
spare marked used::

    metal-eco-faults: every planted fault is reported and stops the stage
    metal-eco-bad: the missing pin on line 26 stops the stage
    metal-eco-bad: the release of the used spare spare_i50_BUFx2_0 on line 21 stops the stage

One more DRC draw on r5e (``signoff run signoff/v0f_eco.toml ... --only
drc --seed 1 -j 4``) passed::

    PASS  drc          3 of 3 items passed, 2356 s     (--seed 1)

The ten worst hold paths at FF in that sign-off hold between 2.3 and 11.9
ps. Five are under 5 ps: the write data of ``u_track_pos0``'s SRAM (bit 70)
and of ``u_track_pos1``'s (bit 33), one path from lane 0's ``track_q`` into
its fused multiplier's ``sum_low_q``, one between two read capture
registers of ``u_track_neg1`` and one between stages of the loader's
reciprocal unit.

3.5 Run r7, make signoff
------------------------

``make signoff SIGNOFF_FLAGS=--record`` on r7 (section 1.6) ran
``signoff run signoff/v0f_eco.toml -D patch=hold_track_write_data_11 -D
eco_root=build/eco -D base=build/v0f/8_final.odb -j 8 --out
build/signoff/v0f --record``::

    OPEN  rtl          5 of 6 items passed, 1128 s
    PASS  slack        36 of 36 items passed, 1104 s
    PASS  frozen       5 of 5 items passed, 350 s
    PASS  routing      6 of 6 items passed, 2560 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN v0f (not signed off): 27 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

The ``lock`` check had no lock folder beside that clone. Run alone with
one there (``--only lock``), it passed, 3 of 3. The own checks then
passed on the patched layout::

    own checks PASS: scan-shift scan-chains-final four-state clock-tree slvt-share utilization step-latency spares directed

``runs/signoff.csv`` is now r7's record, which equals r5e's figures.

``make handoff`` and ``make handoff-readback`` then ran on r7 with their
defaults (945 s), which are now the release's layout and its sign-off
report: every part passed, and all twelve slacks lay 0.00 ps from
sign-off's.

4. Figures
==========

The table compares r4 and r5e with release 1.2's run r3. Timing, power and drop
rest on the typical-only SRAM views and are estimates. Slack, power, wire,
cells, areas and drop are the sign-off command's figures. Insertion, skew
and the worst clock transition are the clock tree check's, on the sign-off
parasitics of each corner.

=========================================  ====================  ====================  ====================
figure                                     r3 (release 1.2)      r4                    r5e (release 1.3)
=========================================  ====================  ====================  ====================
synthesized cells                          128,582               126,145               126,145
placed cells                               134,654               132,220               132,216
spare cells                                1,320 (177.4 um2)     1,344 (180.8 um2)     1,344 (180.8 um2)
standard-cell area                         18,814.9 um2          18,541.8 um2          18,541.6 um2
utilization with spares                    53.84%                53.33%                53.33%
utilization without spares                 53.51%                52.98%                52.98%
power (``power_mw``)                       83.58 mW              83.22 mW              83.22 mW
wire length                                784,448 um            769,291 um            769,327 um
setup slack, func, SS TT FF                +5.2 +132.1 +181.4    +6.8 +131.3 +191.4    +5.1 +133.9 +193.6
hold slack, SS TT FF                       +25.9 +14.3 +3.6      +27.3 +13.6 +4.5      +25.5 +12.1 +2.3
clk insertion, SS TT FF                    307.6 250.0 221.1     303.7 245.6 216.8     302.4 246.1 217.9
clk skew, SS TT FF                         55.3 49.0 46.7        47.5 41.2 39.4        46.8 42.0 40.6
clk skew with both derates, SS TT FF       92.0 77.1 70.6        84.5 70.0 63.8        84.6 70.8 65.1
worst clk transition, SS TT FF             76.0 66.7 64.7        81.2 75.0 74.3        74.6 70.4 70.7
worst pclk transition, SS TT FF            65.8 52.2 47.1        50.6 39.2 34.7        51.2 39.7 34.9
static drop, VDD and VSS                   0.876% and 0.754%     0.876% and 0.754%     0.876% and 0.754%
SLVT share                                 2.08%                 2.01%                 1.98%
scan flops                                 17,839                17,797                17,797
DRC on the sampled windows                 0                     0                     0
router markers                             0                     0                     0
=========================================  ====================  ====================  ====================

r5 before the patch differs in hold (-0.4 ps at FF), wire length (769,301
um), setup at TT and FF (under 0.1 ps) and the clock figures (up to 0.2 ps;
74.8 ps worst clk transition at SS), all on its own sign-off parasitics.
Synthesized by the flow on this machine, the RTL of release 1.2 (commit
``9f9541e``) gives 128,592 cells in Yosys's count and the mended RTL
126,155 (126,145 in the sign-off count). The ECO stage of r4 repaired setup from
-46.5 ps (TNS -1,293.7 ps) after detailed routing to -15.4 ps, inserted 222
hold buffers and routed clean, and the SLVT swap took setup to +6.8 ps on
the flow's extraction with 383 swaps. The ECO stage of r5, from the same
detailed route, repaired setup to -11.5 ps, inserted 218 hold buffers and
routed clean, and its SLVT swap took setup to +5.1 ps with 341 swaps.

5. Clock transition
===================

5.1 The miss in r4
------------------

The own clock tree check of r4 fails at SS::

    clk  SS  worst clock transition  81.2 ps at clock_clk_tap_56/A over 19495 clock pins
    FAIL clock_tree SS: clk clock transition 81.2 ps at SS over the 80 ps limit, at clock_clk_tap_56/A
    clk  TT  worst clock transition  75.0 ps at clock_clk_tap_56/A over 19495 clock pins
    clk  FF  worst clock transition  74.3 ps at clock_clk_tap_56/A over 19495 clock pins

The flow's own extraction gives the same 81.2 ps. The tap's input is
driven by ``clock_clk_branch_7``, a BUFx16f (SLVT, as every clock buffer),
at (96.3, 147.7) um between the SRAMs. Its eight taps lie in the macro
channels from x = 67 to 144 um and y = 115 to 179 um, and their inputs read
81.2, 78.6, 74.1, 73.6, 71.0, 64.3, 62.5 and 55.1 ps at SS (taps 56, 57,
61, 63, 60, 62, 59, 58). Branch 6, the only other one as wide, spans
13 um in y (x = 71 to 148 um, y = 93 to 106 um), and no tap input under
another branch reads over 54.1 ps. In r3 the worst
clock pin was a gate copy's clock input at 76.0 ps. The buffer is already
SLVT, so the swap stage cannot help; a larger driver (BUFx24, 0.432 um
wider) or a split of the branch needs a placement and routing ECO on the
routed database (section 5.2).

Sign-off's electrical check reads the SDCs' 80 ps clock-path limit. Its slew items name no clock pin
and passed, while ``clock_clk_tap_56/A`` reads 81.2 ps at SS::

    pass slew/func/SS | 0 pins over; worst u_track_loader.u_radius_gate.u_icg_11/ENA 0.3085 ns (at most 0.32)

So the tool still leaves the clock-path limit out, and the ``tool:`` row of
``signoff/pending`` stays.




5.2 Repair in r5
----------------

The ECO stage of r5 holds every input of a tree cell and of a clock gate to
75 ps at SS, 5 ps under the limit, on the routed wires of r4's detailed
route, by upsizing the input's driver one step a round within its family.
Its log::

    2327 clock tree and clock gate inputs held to 75.0 ps
    Clock path round 1: 84.0 ps at clock_clk_tap_56/A, driver clock_clk_branch_7 (BUFx16f_ASAP7_75t_SL)
    Clock path round 1: 78.5 ps at u_circle_neg0.u_request_gate.u_icg_10/CLK, driver clock_clk_tap_47 (BUFx12f_ASAP7_75t_SL)
    Clock path round 1: 78.1 ps at u_track_pos1.u_request_gate.u_icg_7/CLK, driver clock_clk_tap_62 (BUFx12f_ASAP7_75t_SL)
    Clock slew round 1: 3 drivers over 55.0 ps at a register or 75.0 ps on the tree atSS, 3 upsized
    Clock path round 2: 79.0 ps at clock_clk_tap_56/A, driver clock_clk_branch_7 (BUFx24_ASAP7_75t_SL)
    Clock slew round 2: 1 drivers over 55.0 ps at a register or 75.0 ps on the tree atSS, 0 upsized

(round 1 lists 14 pins in all, under these three drivers). BUFx24 is the
largest buffer of the family, so the branch stayed over the stage's 75 ps
aim in its own view; after the stage's new routing the tap input reads
74.8 ps at SS on r5's sign-off parasitics and 74.6 ps on r5e's. A probe on
r4's final database with r4's sign-off parasitics had given 76.9 ps for the
same swap. The own clock tree check passes on r5 and on r5e at every
corner (section 3).

6. Hold at one SRAM write bit (r5) and the patch (r5e)
======================================================

r5's sign-off slack check failed in both modes at FF::

    fail hold/func/FF: -0.000444 ns (at least 0), u_track_pos0.request_write_data_q[11]$_DFF_P_/QN to u_track_pos0.g_256x128.u_sram.u_macro/wd_in[11]; 1 of 37678 endpoints miss, by 0.000444 ns in all

The ECO stage times its hold repair on r4's routed wires with the upsized
clock drivers in place, and there the path had exactly the repair's 10 ps
margin (flop clock 185.4 ps, SRAM clock 195.3 ps at FF), so the repair
added no buffer. The stage then routes every signal net again, clock nets
included; on the new wires the flop, under ``clock_clk_tap_57`` below the
upsized ``clock_clk_branch_7``, gets its clock at 177.6 ps, 7.8 ps earlier,
while the SRAM's clock arrives at 195.6 ps, and the slack is -0.4 ps. In r4
the same path had a hold buffer of r4's ECO and 33.3 ps of slack. The
flow's own report of the ECO stage gave the same -0.4 ps.

A new ECO run would route every net again and move other arrivals, so the
one path was mended on r5's routed database without moving any cell. The
patch ``eco/hold_track_write_data_11.patch`` moves the input of the
inverter ``_165792_``, between the flop and the SRAM pin, behind the spare
BUFx2 of island i50, 13.7 um away, whose input leaves the island's tie-low
net. The stage's own timing of the path on the sign-off parasitics, before
and after::

    before  setup at SS 662.6 ps   hold at FF  -0.4 ps
    after   setup at SS 614.7 ps   hold at FF  20.6 ps

The stage rerouted 3 nets, changed no other wire, moved no cell and left no
router marker. Its antenna count read 0, but the kit has no antenna rules,
so nothing was judged there. On r5e the sign-off slack check passes
with +2.349 ps of hold at FF, the worst of the block, on bit 70 of the same SRAM's write data, whose flop sits under ``clock_clk_tap_61`` below the same branch.

7. RTL check
============

The sign-off command's ``rtl`` check, which compares the final netlist
with the RTL register by register, failed::

    FAIL  rtl          5 of 6 items passed, 1886 s
            fail registers: 1260 of 17701 registers' next states differ from the RTL: u_lane_scheduler.event_set_q, u_lane_scheduler.fetch_negative_index_q[0], ... and 1255 more
            note: 6 registers of the RTL have no partner: u_pair_fifo.read_flight_q[0], u_pair_fifo.queue_head_q[0], u_pair_generator.queue_count_q[0], u_pair_fifo.read_flight_q[1], u_pair_fifo.queue_head_q[1] and 1 more
            note: 26 registers of the final netlist have no partner: u_lane_scheduler.event_set_q$_DFFE_PP__clone1, ... and 21 more
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The layout was built from the same commit as the RTL that the check read,
and ``equiv`` (final netlist against the synthesized one) and ``gatesim``
(the top-level bench on both netlists) passed. The six RTL registers have
instances of the same names in both netlists
(``u_pair_fifo.queue_head_q[0]$_SDFFE_PP0P_`` and so on), and the check's
list of points names each of them once as only in the RTL and once as only
in the final netlist. The 1,260 registers that it names are the lane
scheduler's fetch, held and token registers, the request registers of the
track bank and pair FIFO ports, and the lane and reciprocal registers that
they feed, so every one lies behind the pair FIFO's pop. Release 1.2 passed
the same check with the same pair FIFO and pair generator and with 13
clones of ``u_lane_scheduler.event_set_q`` too. r4 is the first run in
which the placement stage cloned ``u_pair_fifo.queue_head_q[0]``, and the
mended fetch pops the pair FIFO on other conditions than before. The same check was run once more with ``files.odb`` pointed at r4's
floorplan database, the synthesized netlist before placement (``signoff
run signoff/v0f.toml --only rtl -j 4``, from a scratch copy of the
configuration), and passed::

    PASS  rtl          7 of 7 items passed, 544 s
            note: not a full proof: 58 of 53788 compare points rest on 20000 random cycles (u_lane_scheduler.g_lane[0].u_lane.u_seed.product_q[10], ...)

With ``equiv`` passing the final netlist against the synthesized one,
those two proofs match the final netlist to the RTL, so the failure lies
in the check's matching on the final netlist. A run on the placement
database stopped in the check's own netlist reading (``Cannot add cell
`\scan_enable_leaf_0' because a signal with the same name was already
created``). What breaks the matching was not found, so the item stands in
``signoff/pending`` as a ``tool:`` row, and nothing was added to
``[[retimed]]``.

On r5 and on r5e the check fails in the same way, with the same six
registers, the same 26 unpartnered netlist registers and the same 1,260
registers behind them (section 3). To find what breaks the matching, the
one clone of ``u_pair_fifo.queue_head_q[0]`` was merged back into its
original in scratch copies of r4's and of r5e's final database (a script
moved the clone's functional loads to the original's output and the next
flop's scan input to the clone's own scan input, then removed the clone),
and the same check ran
on each copy (``signoff run signoff/v0f.toml --only rtl``, with
``files.odb`` pointing at the copy)::

    r4's final database, clone merged   PASS  rtl   7 of 7 items passed, 823 s
    r5e's final database, clone merged  PASS  rtl   7 of 7 items passed, 608 s

Each pass notes that some compare points rest on the check's random cycles
rather than a proof (256 of 54,205 on both copies), as the check allows
where a proof is incomplete.

The 19 other clones (13 of ``u_lane_scheduler.event_set_q`` among them)
stayed in both copies, and the check passed with them. So the check fails on
the clone of this one register, which the placement stage made as a timing
repair, and the item stays a ``tool:`` row in ``signoff/pending``; the clone
stays in the layout. ``equiv`` passes r5e's final netlist against the
synthesized netlist register by register, and the ``rtl`` check passes on
the synthesized netlist (r4's floorplan database, which r5 shares), so by
those two proofs the final netlist matches the RTL.

8. Not run or open
==================

* Release 1.3 is not signed off: the sign-off command's ``rtl`` check
  cannot partner one clone (section 7), a ``tool:`` row in
  ``signoff/pending``, and r5e's full sign-off ends ``SIGNOFF OPEN``
  (section 3.4).
* The release bars (``--release``) were not run, since nothing may be open
  for them.
* The own check ``spares`` passes on r5e only with the ECO stage's spare
  map, written by the stage's rerun at ``263fd21`` (section 1.4); with the
  placement's map it reports the three faults of the used spare.
* r6 was not signed off. Its final database is byte-identical to r5's,
  whose sign-off stands for it, and no ``make metal-eco`` ran on r6 itself.
* One DRC draw ran on r5, two on r5e (the sign-off's default, in both of
  its sign-offs, and one with ``--seed 1``) and two on r4; windows that none
  took are unjudged.
* The ECO stage judges no antenna rule, since the kit has none.
* Five hold paths at FF are under 5 ps (section 3.4). Flat timing of the
  chip can read a block's internal hold a few picoseconds worse than the
  block's own timing, which this margin would not cover.
* Timing, power and drop rest on the typical-only SRAM views, so r5e's
  +2.349 ps of hold at FF at the u_track_pos0 SRAM's write data is an
  estimate with little room.
