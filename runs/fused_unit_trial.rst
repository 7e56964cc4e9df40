.. ============================================================================
.. fused_unit_trial.rst : trial placement of one fused unit at SS
.. ============================================================================

=================================
Fused-unit trial at SS
=================================

1. Run
======

One fused unit (two 21x21 multiplier arrays and their shared sum stage) was
synthesized and placed alone, before the lane's rotation was frozen. The
unit was built in its heaviest configuration: both arrays busy in every
residue, eight distinct sources on each operand, four fused residues and a
result register for every residue of both outputs (384 result flops).

The run is ``make -f flow/unit_trial.mk trial``. Yosys maps the unit to ASAP7
LVT at SS (0.63 V, 100 C, NLDM) with a 909 ps delay target. OpenROAD rebuilds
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
=================================  =======  ======  ======  ======  ======  =========

Cells are those of synthesis, before placement repair, which added 232
buffers in the last run.

One adder was run the same way, from a copy of the scripts with its own top
and stage names, with eight kept results and ``HALF`` and ``NEG`` on some
residues. Its select stage closed with 212.7 ps and its sum stage, which is
the unit's sum-stage logic on aligned operands, with 55.0 ps.

4. Decision
===========

The rotation was frozen with a product latency of 4 cycles and an adder
latency of 2. The critical
chain of a step then runs through eight products, four sums and the seed,
and with the Newton-Raphson iteration it would need at least 43 cycles,
past the 40-cycle rotation. The iteration was therefore replaced by the fallback of
the plan, a seed interpolated in a table to 15 bits, which ends the step's
last sum at cycle 36 and leaves three cycles of margin. The specification
gives the seed in section 6.2 and the schedule in section 6.6.

5. Not checked
==============

The clock is ideal, so the 80 ps skew allowance and the OCV derate of the
clock tree are not in these figures, and parasitics come from placement, not
from routing. The sum stage's 58 ps is the margin left for both. The select
stage's sources are ports with a fixed input delay, so the wire from the
lane's value registers is an estimate, and the lane's own placement will
show it. Hold was not checked, no SLVT cell was used, and the SRAMs play no
part in this unit.
