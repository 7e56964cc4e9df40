.. ============================================================================
.. selection_trial.rst : trial t12 of the shared selection unit
.. ============================================================================

================================
Trial t12: shared selection unit
================================

1. Run
======

Trial t12 synthesized and placed the RTL of commit ``d956fe8`` (the shared
selection unit at ``LANES = 1``; the freeze commit ``6293196`` differs from
it only in assertions, which synthesis does not read) with the flow of
release 1.0, at the mission clock (909 ps at SS, scan flops, clock gates, 5%
OCV, 27 ps setup uncertainty). It was placed on the new outline (die
274.320 x 196.560 um) at two placement densities, each in a build folder of
its own: 0.62, the release 1.0 setting, and 0.50. Both placements took 4
threads (619 s and 689 s). The SRAM views are typical-only, so the timing
figures are estimates.

2. Synthesis
============

The table compares the flat synthesis (flow stage ``1_synth``) with release
1.0's, and the selection unit alone, synthesized with the same script and
top ``selection_shared`` or ``selection_slotted`` (release 1.0's unit).

================================  =============  =============  =========
figure                            release 1.0    trial t12      change
================================  =============  =============  =========
cells, whole block                140,766        128,582        -12,184
standard-cell area                17,771 um2     16,167 um2     -9.0%
flops and clock gates             18,944         17,792         -6.1%
selection unit alone, cells       57,019         39,770         -30.3%
selection unit alone, area        6,974 um2      4,870 um2      -30.2%
================================  =============  =============  =========

The aim was the selection unit near half its size and the block at least
20,000 cells smaller. Both are missed: the unit lost 30% and the block
12,184 cells. The multipliers went from 13 to 8, but the registers (about
4,000 flops in the unit, including each multiplier's operand, carry-save and
result registers and the values carried between windows) and the compare
and record logic stay. The area breakdown (``doc/area_breakdown.rst``) gives
the figures by unit and kind.

3. Placement density
====================

Placement on the new outline gave the figures below, on placement parasitics
at SS.

==================================  ==============  ==============
figure                              density 0.62    density 0.50
==================================  ==============  ==============
worst slack after global placement  -46.5 ps        -18.7 ps
worst slack, legal placement        -7.1 ps         -1.7 ps
total negative slack                -13.7 ps        -3.0 ps
cloned registers (copies)           11 (30)         11 (84)
standard-cell and macro area        27,347 um2      27,432 um2
utilization (placed)                51.7%           51.8%
legalized wire length (HPWL)        586,010 um      642,461 um
==================================  ==============  ==============

At 0.62 the placer packed the middle of the core and left the south-west,
south-east and north-east corners empty (``t12_place_density_062.png``), as
in release 1.0. At 0.50 the core is filled evenly
(``t12_place_density_050.png``), timing is better, and the wire length is
9.6% longer. The closure run takes 0.50. Both placements are within 5% of
the period (45 ps) of timing, which the freeze asked for.

A global routing of both placed databases, started to compare congestion,
ended without a report (the router stopped on the untreed clock nets); the
closure run's own global routing gives the congestion at 0.50.

4. Outline
==========

The placement at 0.50 measured 17,951.8 um2 of standard cells with taps
(17,866.8 um2 at 0.62). Grown by release 1.0's gain from placement to the
final database (4.04%), it gives 18,677.1 um2, and with the macros a core of
53,126.9 um2 at 53%, whose height rounds down to 360 row pairs: the outline
already used for the trial, at an estimated final utilization of 53.22%. The
derivation is in the specification, section 15.2.
