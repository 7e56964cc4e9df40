.. ============================================================================
.. release_1_0.rst : record of release 1.0, run r1
.. ============================================================================

============================
Release 1.0 (run r1)
============================

1. Run
======

Run ``r1`` is release 1.0. It was made from a fresh clone of commit
``757fd86`` with an empty ``build/`` folder (a plain folder, no cache link),
on 2026-12-26, in two steps:

1. ``make signoff SIGNOFF_FLAGS=--record``: every stage of the flow from
   synthesis to the GDS, then the sign-off command through the
   ``signoff-command`` target (``signoff run signoff/v0f.toml -j 8 --out
   build/signoff/v0f --record``), then the project's own checks.
2. ``signoff run signoff/v0f.toml --release -j 8 --out
   build/signoff/v0f.release`` on the result. It was started as soon as the
   sign-off command of step 1 had ended, beside the own checks of step 1.

Thread counts were those that the Makefile pins: four for every stage but
detailed routing (eight). Stage times, in seconds, from the run's
``stage_times.txt``:

==========  ====  ==========  ====
stage       time  stage       time
==========  ====  ==========  ====
synthesis   151   route       2016
floorplan   8     ECO         2414
power grid  8     SLVT swap   262
placement   584   GDS         17
tree        396
global      122
route
==========  ====  ==========  ====

The flow, with the checks that make runs between stages, took 103 minutes
(05:41 to 07:24 UTC), the sign-off command of step 1 41 minutes, its own
checks 8 more, and the release run of step 2 41 minutes.

2. Reproduction of run f5
=========================

Every stage's output of ``r1`` is the same as that of run ``f5``, which was
built in the previous session from the build cache (``f4``'s stages from
commit ``b896d63`` and the SLVT swap of commit ``02cd2bc``; the flow's stage
inputs are unchanged from ``02cd2bc`` to ``757fd86``). The files were
compared by MD5: the synthesized netlist, the placement and tree databases,
both scan chain lists, the routed, ECO and final DEF, and the ECO and final
netlists are byte for byte the same. The GDS files differ only in the time
stamps of their library and structure records; with those blanked, their
MD5 is the same. The figures written by ``--record`` to
``runs/signoff.csv`` are the same as ``f5``'s.

3. Sign-off verdicts
====================

Step 1, the sign-off command inside ``make signoff`` (tool lines in
``runs/release_1_0_signoff.txt``)::

    SIGNOFF PASS v0f: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` was not applicable because the fresh clone had no lock folder
beside it (the command said that nothing was compared), and
``record`` because ``--record`` writes the figures rather than comparing
them. For step 2 the lock folder was linked beside the clone, outside the
repository, as the CI machine has it, and the lock comparison ran.

Step 2, the release bars (tool lines in ``runs/release_1_0_release.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS v0f: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran from 08:04:50 to 08:45:32 UTC (41 minutes). Its record check held
the run's figures to ``runs/signoff.csv`` as step 1 had written it.

Own checks of step 1 (``make signoff``)::

    PASS  scan shift of build/v0f/8_final.v  (build/scan/final/scan.log)
    PASS scan-chains: 8 chains hold all 18783 scan flops in build/v0f/8_final.odb, as build/v0f/5_scan_chains.txt lists
    PASS four-state: no control output unknown in 1000 clk cycles after both resets, res_ready low and high (27 s)
    PASS clock-tree: clk insertion and skew at SS TT FF, on build/v0f/8_final.odb (build/own/clock_tree)
    PASS slvt-share: SLVT 1.61% of 144662 logic cells, limit 25%, on build/v0f/8_final.odb
    PASS utilization: utilization 53.21% (logic, taps and macros over the core, without fillers and decaps), target 53%, band 52.0% to 54.0%, on build/v0f/8_final.odb
    PASS step-latency: 10204 steps on 1 lane(s), every one 36 cycles from issue to write-back (limit 40)
    own checks PASS: scan-shift scan-chains-final four-state clock-tree slvt-share utilization step-latency

The figures of ``r1``'s sign-off are those of ``f5``: setup +5.119 ps at SS
in ``func``, hold +3.277 ps at FF, 83.57 mW, 140,766 synthesized cells.
Timing rests on the typical-only SRAM views with a 10% derate, so every
timing figure is an estimate.

4. After the sign-off
=====================

Once step 1 had ended, the clone was moved forward to commit ``f0e3867``.
The commits between change only the hand-off views and their read-back,
the clock tree check's slew report and documents; none is a stage input or
a sign-off input, and the release run of step 2, which was still going,
reads none of them. From that commit, on ``r1``'s database and its sign-off
parasitics:

- ``make handoff`` wrote every view; ``make handoff-readback
  HANDOFF_SIGNOFF=build/signoff/v0f/report.json`` passed, with the setup and
  hold slack of ``func`` and ``shift`` at SS, TT and FF all within 0.00 ps of
  the sign-off run's (SS ``func`` setup 0.005119 ns against 0.005119 ns)
  and the three models in corner order; ``make handoff-readback-bad``
  caught the missing port, the short obstruction, the missing net and the
  wrong model.
- ``make clock-tree`` with the sign-off parasitics: ``clk`` insertion and
  skew 286.0 / 52.4 ps at SS, 234.1 / 45.9 at TT, 207.6 / 43.2 at FF. The
  input slew of the tree's quarter buffers read 85.4, 82.4 and 82.6 ps at
  SS, TT and FF, and of its taps 88.6, 82.1 and 81.3 ps; no rule binds
  those pins.
- ``make stage-table RUN=r1 COMMIT=757fd86`` and ``make clone-list RUN=r1
  COMMIT=757fd86`` wrote ``doc/lane_stage_table.rst`` and
  ``doc/register_clones.txt``, whose bodies are the same as those of
  ``f5`` and ``f4``: every stage of lane 0 positive at SS, the worst +5.1 ps.

The DRC check judges a sample of 122 of the die's 609 windows. Five more
draws on ``r1``'s database (``signoff run signoff/v0f.toml --only drc
--seed N``, N = 1 to 5, each with its own ``--out``, about 19 minutes each
at four threads) all passed (tool lines in
``runs/release_1_0_drc_draws.txt``).

5. Targets and results
======================

Figures come from run ``f5`` (record ``runs/closure_pass.rst``): the database
that make built from commit ``b896d63`` through the ECO stage (run ``f4``), with
the SLVT swap stage of commit ``02cd2bc`` on it. The sign-off figures are from
``signoff run signoff/v0f.toml -j 7 --out build/signoff/f5 --record`` on that
database, and the own checks ran on it in ``make signoff``. Where a figure
rests on ``f4``'s sign-off parasitics, the wires are the same as in ``f5``,
whose stage only swaps cells in place. Release run ``r1`` rebuilt the same
database from an empty ``build/`` and gave the same sign-off figures
(``runs/signoff.csv`` unchanged) and the same own-check figures. Timing rests
on the typical-only SRAM views with a 10% derate, so every timing figure is
an estimate.

The targets of release 1.0 against its figures are listed below.

===========================================================  ===========================================  ============================================================================================================================================================================================================================================================================================  ============================
target                                                       limit                                        measured                                                                                                                                                                                                                                                                                      state
===========================================================  ===========================================  ============================================================================================================================================================================================================================================================================================  ============================
core clock at SS func                                        0 at sign-off                                +5.1 ps (``f5``, sign-off slack check), worst in the lane's adder result sums; TT +152.6 ps, FF +206.8 ps                                                                                                                                                                                     met
hold at SS and FF, both modes                                0                                            +3.3 ps worst at FF (``trk_data[119]`` into the track loader), +23.1 ps at SS (``f5``)                                                                                                                                                                                                        met
clock insertion and skew (clk, every register and SRAM pin)  <= 350 ps, <= 80 ps at every corner          SS 286.0 / 52.4 ps, TT 234.1 / 45.9 ps, FF 207.6 / 43.2 ps (``make clock-tree`` on ``r1`` with its own sign-off parasitics; the same on ``f5`` with ``f4``'s, the same wires); ``f3`` was 414.8 / 101.4 ps at SS                                                                              met
clock slew at register pins (sign-off)                       60 ps at TT                                  31.5 ps (``f5``)                                                                                                                                                                                                                                                                              met
port skew (sign-off clocks)                                  45.5 ps on clk                               21.9 ps at SS (``f5``)                                                                                                                                                                                                                                                                        met
step slot use (workload)                                     >= 95%                                       99.16% (bench ``workload``)                                                                                                                                                                                                                                                                   met
step latency, fixed                                          <= 40 cycles                                 36 cycles for each of 10,204 steps (``make step-latency``)                                                                                                                                                                                                                                    met
cells                                                        about 50,000 (estimate); planned 140,000     140,766 synthesized, 144,662 placed (``f5``)                                                                                                                                                                                                                                                  over the estimate, see below
synthesized cells against the planned size                   <= 1.5 x 140,000                             140,766 (``f5``, sign-off size check)                                                                                                                                                                                                                                                         met
outline                                                      die 57,150 to 57,300 um2, 1.4:1              282.636 x 202.500 um, 57,233.8 um2 (``f5``)                                                                                                                                                                                                                                                   met
utilization                                                  53% within one point                         53.21% (``make utilization``, ``f5``)                                                                                                                                                                                                                                                         met
SLVT share                                                   <= 25%                                       1.61% of 144,662 logic cells (``make slvt-share``, ``f5``)                                                                                                                                                                                                                                    met
scan                                                         8 chains, 7 on clk, 1 on pclk                2,600 or 2,601 flops a clk chain, 579 on pclk; every chain shifts at scan_out of the routed netlist of ``f5`` (``make scan-shift``)                                                                                                                                                           met
four-state after reset                                       no control output unknown                    none in 1,000 cycles (``make four-state``, ``f5``)                                                                                                                                                                                                                                            met
bench on the RTL                                             every run passes                             9 of 9 runs                                                                                                                                                                                                                                                                                   met
coverage                                                     90% lines and branches                       100% and 100%, three reasoned exclusions                                                                                                                                                                                                                                                      met
mutants                                                      85% and 70%                                  30 of 30 and 19 of 20 (``f5``)                                                                                                                                                                                                                                                                met
static IR drop                                               <= 3%                                        0.885% VDD, 0.78% VSS at the pair FIFO SRAM (``f5``; ``f3`` 3.30% and 3.55%)                                                                                                                                                                                                                  met
DRC (sign-off, sampled windows)                              no class beyond a stock block's              0 (``f5`` and ``r1``, 122 of 609 windows a draw; five more draws on ``r1`` with ``--seed`` also 0)                                                                                                                                                                                            met
detailed routing                                             no marker                                    0 (``f5``)                                                                                                                                                                                                                                                                                    met
slew, capacitance, fanout                                    sign-off electrical                          13 of 13 items pass (``f5``; ``f4`` had 14 pins at 327.5 ps)                                                                                                                                                                                                                                  met
final netlist against the RTL                                sign-off rtl check                           passes; 291 of 57,339 compare points rest on random runs (restructured multipliers) (``f5``)                                                                                                                                                                                                  met
lane 0 stages                                                every stage positive at SS                   worst stage +5.1 ps (adder result sums), 134 stages (``doc/lane_stage_table.rst``, ``r1``; the same on ``f5``)                                                                                                                                                                                met
hand-off views                                               read back, SS setup within 2 ps of sign-off  every read-back item passes; setup and hold of ``func`` and ``shift`` at SS, TT and FF all within 0.00 ps of sign-off's (SS func setup 0.005119 ns against 0.005119 ns); the ``-bad`` twin catches a missing port, a dropped SPEF net, a short obstruction and a wrong-corner model (``r1``)  met
sign-off verdict                                             SIGNOFF PASS                                 ``SIGNOFF PASS v0f: 28 passed`` (``f5``, ``--record``); ``SIGNOFF PASS v0f: 27 passed``, lock not applicable (``r1``, ``make signoff``, ``--record``)                                                                                                                                         met
release bars                                                 ``--release`` passes                         ``SIGNOFF PASS v0f: 29 passed`` (``r1``, ``--release``, from an empty ``build/``)                                                                                                                                                                                                             met
===========================================================  ===========================================  ============================================================================================================================================================================================================================================================================================  ============================

The cell count is far above the estimate of about 50,000 because the
specification's arithmetic is exact: the selection unit alone is about
49,000 cells, the lane with its scheduler about 45,000. ``LANES`` is 1, the
count nearest 50,000 (184,739 cells at two lanes). The planned size in the
locked limits was corrected from the first synthesis to 140,000 cells
(138,230 at one lane), beside the estimate of about 50,000; synthesis now
gives 140,766 cells, within 1.5 times the planned size. The outline is
fixed at RTL freeze as a die-area goal of 57,150 to 57,300 um2 (die
282.636 x 202.500 um, 57,233.8 um2). Section 13 of the specification gives
the figures and an open reduction.

6. Open
=======

- Every timing figure rests on the typical-only SRAM views (estimates).
- The sign-off DRC judges sampled windows; six draws passed, and windows
  that none took are unjudged.
- The control mutant survivor (``u_selection_unit.slot_candidate`` with its
  reset stuck) is argued, not proved, to show only under a reset shorter
  than the stated minimum.
