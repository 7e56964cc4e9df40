.. ============================================================================
.. runs.rst : table of flow runs of v0f
.. ============================================================================

==========
Flow runs
==========

1. Table
========

Every run below is of the full design at ``LANES = 1``, timed at SS
(0.63 V, 100 C) in ``func`` with scan flops, clock gates, 5% derates and
27 ps setup uncertainty. Placement rows use placement parasitics with ideal
clocks, the tree row placement parasitics with the built tree, and the
global route row the router's estimates. Hold is the worst at SS and FF. The
SRAMs have typical-only views with a 10% derate, so all timing figures are
estimates. Run ``f1`` is recorded in ``first_full_pass.rst``, runs ``f2``
and ``f3`` in ``second_pass.rst``, runs ``f4`` and ``f5`` in
``closure_pass.rst``, and the release run ``r1``, whose netlists and DEF
files equal ``f5``'s, in ``release_1_0.rst``. Trial ``t12`` of the release
1.1 RTL is recorded in ``selection_trial.rst``, and the release 1.1
candidate runs ``c11`` and ``c14`` in ``release_1_1_candidate.rst``, and
the tree stage's fix ``tf`` and the release run ``r2`` in
``release_1_1.rst``, the release run ``r3`` in ``release_1_2.rst``, and
the release 1.3 runs ``r4``, ``r5``, ``r5e``, ``r6`` and ``r7`` in ``release_1_3.rst``.

=====  =========================  =========  ========  ===========  ======  ========  =====  ==============
run    RTL and flow               stage      WNS (ps)  TNS (ps)     hold    overflow  DRC    area (util.)
=====  =========================  =========  ========  ===========  ======  ========  =====  ==============
p1     ``acd9012``                placement  -228.6    -38,123      \-      \-        \-     47%
p2     ``8668d84``, ABC at 60%    placement  -13.0     -90.5        \-      \-        \-     51%
p3     ``f6d1a6e`` with the       placement  -0.5      -0.5         \-      \-        \-     52%
       pair generator and
       counter fixes uncommitted
p4     ``c844917`` (clean clone,  placement  -2.3      -6.3         \-      \-        \-     51%
       empty HOME, .ci/run)
p5     ``58da015`` (clean clone,  placement  -0.5      -1.0         \-      \-        \-     51%
       empty HOME, .ci/run)
p6     ``4630bc8`` (clean clone,  placement  -1.9      -2.6         \-      \-        \-     51%
       empty HOME, .ci/run)
p7     ``54c1ec0`` (clean clone,  placement  -1.5      -1.9         \-      \-        \-     51%
       empty HOME, .ci/run)
f1     ``89a7ce5``, make gds      tree       -27.8     -188.8       +10.0   \-        \-     53%
                                  global     -54.6     -9,795       -8.3    0         \-     53%
                                  route
                                  detailed   \-        \-           \-      \-        79     53.5%
                                  route
f2     ``e372ad9``, make gds      tree       -30.6     -463.7       +10.0   \-        \-     53%
                                  global     -52.7     -10,298      +2.9    0         \-     53%
                                  route
                                  detailed   -30.7     -2,373       -16.7   \-        7      53%
                                  route
                                  ECO        -25.0     -515.7       +0.8    0         2      53%
f3     ``a8faaac``, ECO on the    ECO        -31.4     -588.0       +1.3    0         4      53.1%
       routed database of f2      sign-off   -30.6     -571.6       pass    \-        4      53.1%
f4     ``b896d63``, make signoff  placement  -1.9      -5.9         \-      \-        \-     52%
                                  tree       +0.5      0.0          +10.0   \-        \-     53%
                                  global     -47.3     -3,463       +2.5    0         \-     53%
                                  route
                                  detailed   -21.1     -360.1       -17.5   \-        0      53%
                                  route
                                  ECO        -7.3      -22.9        +4.1    0         0      53.2%
                                  sign-off   -7.3      -22.9        pass    \-        0      53.2%
f5     ``02cd2bc``, SLVT swap on  swap       +5.1      0.0          +4.1    0         0      53.2%
       the ECO database of f4     sign-off   +5.1      0.0          pass    \-        0      53.2%
r1     ``757fd86``, make signoff  sign-off   +5.1      0.0          pass    \-        0      53.2%
       release 1.0, fresh clone
       and empty build/
t12a   ``d956fe8`` (1.1 RTL),     placement  -7.1      -13.7        \-      \-        \-     51.7%
       new outline, density 0.62
t12b   the same, density 0.50     placement  -1.7      -3.0         \-      \-        \-     51.8%
c11    ``f8875c9``, make signoff  placement  -1.7      -3.0         \-      \-        \-     52%
       from a fresh clone (1.1    tree       0.0       0.0          +10.0   \-        \-     53%
       candidate)                 global     -51.6     -10,419      -2.5    0         \-     53%
                                  route
                                  detailed   -13.7     -420.6       -4.6    \-        4      53%
                                  route
                                  ECO        -10.7     -143.0       +4.4    0         5      53%
                                  swap       +8.1      0.0          +4.4    0         5      53%
                                  sign-off   +8.1      0.0          -0.8    \-        0      53.4%
c14    ``7bd131c``, make signoff  ECO        -9.3      -143.1       +4.3    0         0      53.4%
       on c11's routed database   swap       +6.0      0.0          +5.4    0         0      53.4%
       (1.1 candidate)            sign-off   +6.0      0.0          +5.4    \-        0      53.4%
tf     ``20e5b21`` tree stage on  tree       0.0       0.0          +10.0   \-        \-     53%
       c11's placement database
r2     ``5caef8e``, make signoff  placement  -2.1      -6.0         \-      \-        \-     52%
       release 1.1, fresh clone   tree       -1.0      -4.7         +10.0   \-        \-     53%
       and empty build/           global     -46.8     -8,337       +3.8    0         \-     53%
                                  route
                                  detailed   -20.2     -826.0       -3.3    \-        5      53%
                                  route
                                  ECO        -10.6     -75.5        +5.2    0         0      53%
                                  swap       +6.7      0.0          +5.2    0         0      53.4%
                                  sign-off   +6.7      0.0          +3.3    \-        0      53.4%
r3     ``4989240``, make signoff  placement  -1.8      -1.8         \-      \-        \-     52%
       release 1.2, fresh clone   tree       +0.3      0.0          +10.0   \-        \-     54%
       and empty build/           global     -43.7     -8,523       -1.2    0         \-     54%
                                  route
                                  detailed   -28.3     -396.3       -7.4    \-        1      54%
                                  route
                                  ECO        -9.5      -144.0       +3.6    0         0      54%
                                  swap       +5.2      0.0          +3.6    0         0      53.8%
                                  sign-off   +5.2      0.0          +3.6    \-        0      53.8%
r4     ``b025109``, make signoff  placement  -1.5      -4.6         \-      \-        \-     52%
       release 1.3, fresh clone   tree       -9.1      -68.4        +10.0   \-        \-     53%
       and empty build/           global     -53.4     -8,963       +2.3    0         \-     53%
                                  route
                                  detailed   -46.5     -1,293.7     -6.0    \-        1      53%
                                  route
                                  ECO        -15.4     -110.5       +4.5    0         0      53%
                                  swap       +6.8      0.0          +4.5    0         0      53.3%
                                  sign-off   +6.8      0.0          +4.5    \-        0      53.3%
r5     ``13663ff``, make signoff  ECO        -11.5     -54.4        -0.4    0         0      53%
       release 1.3's base, on     swap       +5.1      0.0          -0.4    0         0      53.3%
       r4's stages 1 to 7         sign-off   +5.1      0.0          -0.4    \-        0      53.3%
r5e    r5 with the patch of       sign-off   +5.1      0.0          +2.3    \-        0      53.3%
       ``c705e49``, release 1.3
r6     ``b312b75``, make gds,     swap       +5.1      0.0          -0.4    0         0      53.3%
       fresh clone and empty
       build/, r5 rebuilt
r7     ``6105b82``, make          sign-off   +5.1      0.0          +2.3    \-        0      53.3%
       signoff, fresh clone and
       empty build/, r5e rebuilt
=====  =========================  =========  ========  ===========  ======  ========  =====  ==============

Rows ``f2`` detailed route and ECO and ``f3`` ECO are timed on the ECO
stage's own extraction (OpenRCX, the kit's rules) at SS and FF; the ``f2``
detailed-route row lacks the parasitics of 219 clock nets whose names were
also instance names. Row ``f3`` sign-off is the sign-off command's slack
check, whose hold passes in both modes at every corner. Rows ``f4``
detailed route (before the ECO's repair), ECO and ``f5`` swap are timed on
the ECO stage's extraction, the ``f4`` and ``f5`` sign-off rows by the
sign-off command, and the DRC column of those rows is the sign-off DRC of
the sampled windows (the router's own count is 0 after detailed routing and
after the ECO's reroute).

Rows ``c11`` and ``c14`` follow the same rules. Their detailed-route, ECO
and swap DRC columns give the router's own markers, which ``c11`` ended
with (five after the ECO's reroute, with a scan chain left unconnected and
one hold miss, so its sign-off failed); ``c14`` took ``c11``'s databases
through detailed routing and its ECO ended with none. The ``c14`` ECO row
is timed with the clk inputs' minimum delay 10 ps earlier, as that stage
repairs them.

Run ``r4``'s sign-off row gives the slack check's figures, which passed,
but its sign-off failed the ``rtl`` check, and the own clock tree check
failed at SS (81.2 ps clock transition at one tap input), so ``r4`` is not
a release (``release_1_3.rst``).

Run ``r5`` kept r4's databases up to detailed routing (the same inputs by
content) and ran the ECO stage of ``13663ff``, which also upsizes clock
drivers for the clock-path transition limit, and the SLVT swap. Its
sign-off failed ``rtl`` (as r4) and ``slack`` by one hold miss of 0.444 ps
at FF. Run ``r5e`` is r5's final database with the metal-only patch
``eco/hold_track_write_data_11.patch``; its sign-off, with ``[frozen]``
against r5, failed ``rtl`` alone, a ``tool:`` row (``release_1_3.rst``,
section 7). Run again at ``b312b75`` with that row keyed for the command,
it ended ``SIGNOFF OPEN`` with the same figures (``release_1_3.rst``,
section 3.4). Run ``r6`` built ``b312b75`` from an empty folder, and every
database it wrote is byte-identical to r5's, so its row repeats r5's swap
row (``release_1_3.rst``, section 1.5). Run ``r7`` is ``make signoff``
from an empty folder on another machine, which now applies the patch
itself; its sign-off figures equal r5e's (``release_1_3.rst``, sections
1.6 and 3.5).

2. Placement timing
===================

The first placement (``p1``) missed by 229 ps at 721 endpoints. Grouped by
register, the worst were::

    slack  bits  register
   -228.6    16  u_lane_scheduler.g_lane.u_lane.u_seed.interpolate_value_q
   -220.1    14  u_selection_unit.momentum_norm
   -191.6     1  u_pair_generator.verdict_survives_q
   -156.5    11  u_lane_scheduler.u_constants.partial_high_q
   -125.3    10  u_register_file.u_core.counter_value
   -124.4   139  u_lane_scheduler.g_lane.u_lane.g_fused.u_fused.term_low
    -96.4   263  u_lane_scheduler.g_lane.u_lane.fused_low
    -87.0   169  u_lane_scheduler.g_lane.u_lane.g_fused.u_fused.term_high

Each was a stage with too much logic for 909 ps, not a placement effect. The
seed's interpolation (a 17x13 product and a subtraction in one cycle, 1,082 ps
of arrival) got its own product stage, which the schedule absorbed because
the seed's result waited one cycle for the numerators (``c920628``). The
selection unit's stages were rebalanced in its own synthesis (``8668d84``).
The fused units' term and sum stages closed once ABC mapped for delay against
545 ps (60% of the period) in place of 909 ps: the netlist went from 151 ps
short before placement to 104 ps spare, for 2.7% more cell area
(``d82caf2``). A second setup repair after legalization took the rest
(``p3``).

The worst path of ``p3`` runs from the pair-constant multiplier's operand
select register ``u_lane_scheduler.u_constants.select_y_q[14]``, buffered to
41 loads, into ``partial_high_q[23]``: 858.9 ps of arrival against 858.4 ps
required.

Run ``p4`` is the CI run of a clean clone of ``c844917``, without the
uncommitted pair generator and counter changes that ``p3`` held. It gave
137,932 cells after synthesis and 28,764 um2 placed (51%), in 198 s of
synthesis and 661 s of placement at four threads. Its worst path lies in the
same multiplier (``select_y_q[1]`` to ``partial_low_q[22]``, -2.3 ps). The
whole ``.ci/run`` took 25 minutes and ended ``3 passed, 0 failed``.

Run ``p5`` repeats that on ``58da015``, which adds a select stage and a split
compare carry to the pair generator and moves the loader's center inversion a
stage earlier. It gave 138,403 cells after synthesis and 28,867 um2 placed
(51%), in 244 s of synthesis and 764 s of placement at four threads, WNS
-0.5 ps and TNS -1.0 ps, with the worst path again in the pair-constant
multiplier (``select_y_q[13]`` to ``partial_high_q[24]``). Its ``.ci/run``
ended ``3 passed, 0 failed`` in 26 minutes. The register file's counter
carry (-125 ps in ``p1``) was then split (``4630bc8``): each count pulse and
the reset are registered at the counters, and each count steps by one behind
its own clock gate. The CI run of a clean clone of that commit (``p6``) gave
138,493 cells after synthesis and 28,888 um2 placed (51%), WNS -1.9 ps and
TNS -2.6 ps, with the worst path still in the pair-constant multiplier
(``select_y_q[14]`` to ``partial_high_q[22]``), and ended ``3 passed, 0
failed`` in 26 minutes.

3. Open
=======

The placed figures leave out the clock tree, hold repair and routing. The
lane's own trial left 29 to 37 ps of margin for them, and the whole block
has less, so the next pass must expect setup work after the tree.
