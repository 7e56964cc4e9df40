.. ============================================================================
.. release_1_3.rst : record of release 1.3, run r4
.. ============================================================================

============================
Release 1.3 (run r4)
============================

1. Run
======

Run ``r4`` is release 1.3. It was made from a fresh clone of commit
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
    SIGNOFF FAIL v0f (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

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


4. Figures
==========

The table compares r4 with release 1.2's run r3. Timing, power and drop
rest on the typical-only SRAM views and are estimates. Slack, power, wire,
cells, areas and drop are the sign-off command's figures. Insertion, skew
and the worst clock transition are the clock tree check's, on the sign-off
parasitics of each corner.

=========================================  ====================  ====================
figure                                     r3 (release 1.2)      r4 (release 1.3)
=========================================  ====================  ====================
synthesized cells                          128,582               126,145
placed cells                               134,654               132,220
spare cells                                1,320 (177.4 um2)     1,344 (180.8 um2)
standard-cell area                         18,814.9 um2          18,541.8 um2
utilization with spares                    53.84%                53.33%
utilization without spares                 53.51%                52.98%
power (``power_mw``)                       83.58 mW              83.22 mW
wire length                                784,448 um            769,291 um
setup slack, func, SS TT FF                +5.2 +132.1 +181.4    +6.8 +131.3 +191.4
hold slack, SS TT FF                       +25.9 +14.3 +3.6      +27.3 +13.6 +4.5
clk insertion, SS TT FF                    307.6 250.0 221.1     303.7 245.6 216.8
clk skew, SS TT FF                         55.3 49.0 46.7        47.5 41.2 39.4
clk skew with both derates, SS TT FF       92.0 77.1 70.6        84.5 70.0 63.8
worst clk transition, SS TT FF             76.0 66.7 64.7        81.2 75.0 74.3
worst pclk transition, SS TT FF            65.8 52.2 47.1        50.6 39.2 34.7
static drop, VDD and VSS                   0.876% and 0.754%     0.876% and 0.754%
SLVT share                                 2.08%                 2.01%
scan flops                                 17,839                17,797
DRC on the sampled windows                 0                     0
router markers                             0                     0
=========================================  ====================  ====================

Synthesized by the flow on this machine, the RTL of release 1.2 (commit
``9f9541e``) gives 128,592 cells in Yosys's count and the mended RTL
126,155 (126,145 in the sign-off count). The ECO stage of r4 repaired setup from
-46.5 ps (TNS -1,293.7 ps) after detailed routing to -15.4 ps, inserted 222
hold buffers and routed clean, and the SLVT swap took setup to +6.8 ps on
the flow's extraction with 383 swaps.

5. Clock transition miss
========================

The own clock tree check fails at SS::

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
SLVT, so the swap stage cannot help, and a larger driver (BUFx24, 0.432 um
wider) or a split of the branch needs a placement and routing ECO on the
routed database, then a new sign-off. That was not run in this session,
so release 1.3 is not signed off and the miss stands in
``signoff/pending``.

Sign-off's electrical check reads the SDCs' 80 ps clock-path limit. Its slew items name no clock pin
and passed, while ``clock_clk_tap_56/A`` reads 81.2 ps at SS::

    pass slew/func/SS | 0 pins over; worst u_track_loader.u_radius_gate.u_icg_11/ENA 0.3085 ns (at most 0.32)

So the tool still leaves the clock-path limit out, and the ``tool:`` row of
``signoff/pending`` stays.



6. RTL check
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

7. Not run or open
==================

* Release 1.3 is not signed off: the sign-off command's ``rtl`` check
  fails (section 6) and the own clock tree check fails at SS (section 5).
  Both stand in ``signoff/pending``.
* The release bars (``--release``) were not run on r4, since nothing may be
  open for them.
* The ECO that would repair the clock transition, and a new sign-off after
  it, were not run.
* Two DRC draws ran on r4 (the sign-off run's and ``--seed 1``), both with
  0 markers outside the rules that stock blocks break too; windows that
  neither took are unjudged.
* The hand-off views and their read-back were not made from r4.
* The metal-only ECO stage has not run on r4's database. Its trial patch
  ``eco/trial_spare_buffer.patch`` fits release 1.2's database and runs at
  commit ``9f9541e``.
* Timing, power and drop rest on the typical-only SRAM views.
