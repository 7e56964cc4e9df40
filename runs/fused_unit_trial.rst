.. ============================================================================
.. fused_unit_trial.rst : trial placement of a fused unit and a lane at SS
.. ============================================================================

=================================
Fused-unit and lane trial at SS
=================================

1. Run
======

One fused unit (two 21x21 multiplier arrays and their shared sum stage) was
synthesized and placed alone, before the lane's rotation was frozen. The
unit was built in its heaviest configuration: both arrays busy in every
residue, eight distinct sources on each operand, four fused residues and a
result register for every residue of both outputs (384 result flops).

The run is ``make -f flow/unit_trial.mk trial``. Yosys maps the unit to ASAP7
LVT at SS (0.63 V, 100 C, NLDM) with a 909 ps delay target, keeping each
module of the unit through mapping (section 5). OpenROAD rebuilds
every flop as its SDFH scan twin, places the unit at 53% utilization with
timing-driven global placement, repairs design rules and setup, and times it
from placement parasitics. The constraints are 909 ps, 27 ps setup
uncertainty and a 5% late and early derate. Sources enter 150 ps after the
clock, for a value register elsewhere in the lane and its wire.

2. Planned three stages
=======================

The plan's pipeline (operand select, multiplier array, and alignment with the
sum and normalization) was run first. Repair inserted 2,023 buffers and the
unit still missed in two stages::

    stage     flops     slack  endpoint
    select       98     423.5  u_array_low.operand_a_q[6]$_DFF_P_/D
    array       100     -75.3  product_low[40]$_DFF_P_/D
    sum         384    -191.6  result_low[23]$_DFF_P_/D
    worst slack max -198.85
    tns max -33191.34

The 21x21 product with its carry propagation takes about one cycle by
itself, and the alignment, the 46-bit sum and the normalization take about
1.2 cycles. No mapping of those two stages closes, so the product needs a
fourth stage.

3. Four stages
==============

The product was split into select (operand multiplexer, Booth encoding and
the exponent sum), tree (partial products and a carry-save tree), term
(carry propagation, alignment and limit) and sum (the exact sum of both
terms and its normalization). The first cut closed with 12 ps in the sum
stage. Its worst path began at the pairing flag, which gated the high term
into the adder and was buffered to 62 loads before the carry chain started,
and ended in an eight-level priority multiplexer. Both terms now always
enter the adders, the pairing only selects among the results, and the
exponent of each candidate result is found from the operands and the
adders' internal carries, so one flat one-hot selection picks the result::

    stage     flops     slack  endpoint
    select      102     196.8  u_array_low.select_sign_q$_DFF_P_/D
    tree        172     127.8  u_array_low.tree_sum_q[24]$_DFF_P_/D
    term         92      88.0  term_high[40]$_DFF_P_/D
    sum         384      57.8  result_low[81]$_DFF_P_/D
    worst slack max 54.63
    tns max 0.00

The table below compares the three runs, in worst slack per stage (ps).

=================================  =======  ======  ======  ======  ======  =========
run                                select   array   tree    term    sum     cells
=================================  =======  ======  ======  ======  ======  =========
three stages                       +423.5   -75.3   .       .       -191.6  7,650
four stages, first cut             +259.8   .       +157.5  +52.2   +11.8   8,909
four stages, flat selection        +196.8   .       +127.8  +88.0   +57.8   8,889
the same, modules kept in mapping  +240.0   .       +168.9  +128.3  +35.8   9,088
=================================  =======  ======  ======  ======  ======  =========

Cells are those of synthesis, before placement repair, which added 232
buffers in the flat-selection run. The first three runs were mapped flat.

One adder was run the same way, from a copy of the scripts with its own top
and stage names, with eight kept results and ``HALF`` and ``NEG`` on some
residues. Its select stage closed with 212.7 ps and its sum stage, which is
the unit's sum-stage logic on aligned operands, with 55.0 ps.

4. Decision
===========

The rotation was frozen with a product latency of 4 cycles and an adder
latency of 2. The critical chain of a step then runs through eight
products, four sums and the seed, and with the Newton-Raphson iteration it
would need at least 43 cycles, past the 40-cycle rotation. The iteration was
therefore replaced by the fallback of the plan, a seed interpolated in a
table to 15 bits, which ends the step's last sum at cycle 36 and leaves
three cycles of margin. The specification gives the seed in section 6.2 and
the schedule in section 6.6.

5. Whole lane
=============

The lane was then run the same way, ``make -f flow/unit_trial.mk
lane-trial``, with its inputs 150 ps after the clock and its track fields
450 ps after it, for the float conversion behind the bank ports. Its first
placement, mapped flat, found the seed's interpolation (a 10x13 product and
a subtraction in one cycle) 137 ps short after repair. The seed got a
product stage of its own, five cycles in all, and its result is still ready
when the step products start.

Mapped flat, the lane then still missed in its term and sum stages, whose
carry-propagate adders came out of ABC as ripple chains of OR3 and OA211
cells that took about 320 ps. A tighter ABC target (750 ps) left them as
they were. Kept as separate modules through mapping, as in the trial of one
unit, the adders came out fast and the lane closed::

    stage     flops     slack  endpoint
    select      592     180.8  g_adder[1].u_adder.select_magnitude_b_q[27]$_DFF_P_/D
    tree        688     145.9  g_fused[3].u_fused.u_array_high.tree_sum_q[23]$_DFF_P_/D
    term        368     115.4  g_fused[2].u_fused.u_array_low.term[19]$_DFF_P_/D
    sum        1008      37.2  g_fused[1].u_fused.result_low[50]$_DFF_P_/D
    seed        171      28.7  u_seed.product_q[22]$_DFF_P_/D
    ring        908     260.5  context_q[677]$_DFFE_PN_/D
    track       192     363.2  track_q[29]$_DFF_P_/D
    copies      896     333.2  writeback_candidate[321]$_DFFE_PN_/D
    outcome       3      77.1  step_converged_q$_DFFE_PP_/D
    worst slack max 28.72
    tns max 0.00

The table below compares the lane runs, in worst slack per stage (ps).

===========================  ======  ======  ======  ======  ======  ========  ========
run                          select  tree    term    sum     seed    worst     cells
===========================  ======  ======  ======  ======  ======  ========  ========
flat, seed in four stages    .       .       .       .       -137.3  -137.3    .
flat, seed in five stages    +197.1  +143.3  -48.5   -30.5   +131.2  -48.5     45,765
flat, ABC target 750 ps      +199.7  +129.6  -35.2   -14.2   +134.3  -35.2     46,275
modules kept in mapping      +180.8  +145.9  +115.4  +37.2   +28.7   +28.7     48,370
===========================  ======  ======  ======  ======  ======  ========  ========

The first run stopped before its stage report, and only its repair summary
is left. Keeping the modules costs about 5% in cells. The block's synthesis
must map the lane's units as separate modules (``read_slang
--keep-hierarchy``, flattened after mapping) for these figures to hold.

6. Not checked
==============

The clock is ideal, so the 80 ps skew allowance and the OCV derate of the
clock tree are not in these figures, and parasitics come from placement, not
from routing. The lane's worst 29 ps (the seed's product) and the sum
stage's 37 ps are the margin left for both. The lane's inputs have fixed
delays, so the wires to the scheduler and the bank ports are estimates.
Hold was not checked, no SLVT cell was used, and the SRAMs play no part in
these runs.
