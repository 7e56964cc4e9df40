.. ============================================================================
.. design_review.rst : review findings of the plan and their cover
.. ============================================================================

============================
Kalispella-V0F design review
============================

1. Scope
========

The plan was read against the requirements by readers who had no part in
writing it, each working concrete cases through it: ordinary operation,
behaviour at limits, errors and mode changes, and the budgets. Every fault
that was shown with a failing case is listed below with its fix and the test or
run that covers it. A second reading of the plan added the cases of section 3.
Test names are runs of the top-level testbench (``+test=NAME``).

2. Findings of the first reading
================================

The serious findings are listed first.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - cover
   * - An apply requested after track 40 of a 100-track event closed
       ``trk_ready`` at once while the apply waited for the engine to empty,
       so ``trk_last`` never entered and the block hung.
     - serious
     - A pending apply closes ``trk_ready`` only after the track with
       ``trk_last``, and an event is inside the engine from its first track to
       its trailer (specification 10.3, interface 3.3).
     - ``apply``: APPLY written at several positions inside an event
   * - Zero-wait APB reads returned the previous access's data when every
       input was registered at the port.
     - serious
     - Setup-phase inputs feed the decode and read multiplexer directly,
       ``apb_rdata`` loads at the end of the setup phase, writes take
       ``apb_wdata`` at the end of the access phase.
     - ``registers``: back-to-back reads of different registers, a write
       followed at once by a read of the same register
   * - A registered ``res_ready`` duplicated a record when it rose and lost
       one when it fell.
     - serious
     - ``res_ready`` drives the output register's load enable directly.
     - ``backpressure``: random ``res_ready`` with single-cycle pulses and gaps
   * - Four fused units gave 32 products a step where 33 to 35 were needed,
       and the chain table put six operations on four units in one residue.
     - serious
     - Eight arrays that issue singly or as fused pairs, pair constants
       computed once at staging, and a modulo reservation table in the
       specification (section 6.6) using at most 56 of 64 slots.
     - elaboration assertion on the reservation table and the assertion
       that every write-back comes 36 cycles after its issue, in every run
   * - Reading the track words two cycles before each issue left about one
       cycle of margin in the 40-cycle rotation, not seven.
     - serious
     - Track words are read in cycle 3 of the step, in an idle bank cycle,
       and one fused unit was placed alone at SS before the rotation was
       frozen. Three product stages missed by 192 ps, so the product takes
       four and the seed is interpolated to 15 bits with no Newton-Raphson
       iteration, the plan's fallback. A step writes back 36 cycles after
       its issue.
     - fused-unit trial (runs record), ``workload``
   * - Transfers were accepted after a reset began, because ``trk_ready``
       and ``apb_ready`` stayed high until the synchronized reset reached the
       logic.
     - serious
     - The ready outputs fall from the synchronizer output, one cycle before
       the reset reaches the logic (specification 11.2, interface 4).
     - ``reset_core``, ``reset_apb``, ``reset_both``: each reset in every
       cycle of a track burst and of an APB access
   * - Both FIFOs are single-port.
     - minor
     - Reads win in the pair FIFO, writes win in the result FIFO, and a
       register queue keeps the output stream going.
     - ``fifo_full`` and ``backpressure``: output drained at full rate while
       records are written
   * - A ``presetn`` reset during an apply could change the settings while
       the core copied them.
     - minor
     - The core copies the settings within three ``clk`` cycles of the
       synchronized request into a pending set.
     - ``reset_apb``: ``presetn`` in each cycle of an apply handshake
   * - A register group behind a clock gate whose enable is low during reset
       is never reset.
     - minor
     - Every such gate's enable includes the reset.
     - four-state Icarus runs of the bench (``make -f tb/sim.mk
       sim-four-state``), not yet part of ``make signoff``
   * - Functional ports in ``shift`` and scan ports in ``func`` had no delay.
     - minor
     - Each mode's SDC constrains every port.
     - ``signoff run --early`` in both modes in CI
   * - The result FIFO placed N faced the back of a track SRAM.
     - minor
     - It is placed FN at the east end of the row, facing the writer.
     - floorplan check in CI
   * - A macro flush with the core edge cannot have a halo on that side.
     - minor
     - Halos on the three other sides.
     - floorplan check in CI
   * - Register names of the form ``stage_NN`` cannot describe a shared unit.
     - minor
     - Registers are named by unit and pipeline stage.
     - worst-slack table of one lane by stage (lane trial in the runs
       record; the table on the signed-off database is not made yet)
   * - Narrow M5 straps over a 256x128 macro drop about 13 mV of the 21 mV
       allowed before M8 is reached.
     - minor
     - M8 pitch near 20 um over the macro row, or wider M5 straps there.
     - static IR drop at sign-off (not yet run)
   * - The event-boundary drain costs up to 27 issue slots per event at one
       lane and 63 at two.
     - minor
     - The workload uses events of at least 1,000 step slots at one lane and
       1,200 at two, and states its event size.
     - ``workload``: ``FIGURE step_slot_use_pct``

3. Cases of the second reading
==============================

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - cover
   * - No unit computed the closest points at the final arc lengths, and a
       second helix evaluation would need about 24 more products than the
       lane has.
     - serious
     - The record is evaluated at the arc lengths that the converging step
       started from, which lie within the step threshold of the final ones,
       and a pair that reaches the sixth step without converging gives no
       record (specification 6.3). No extra evaluation is needed.
     - bit-exact records against the model in every run, model self-check
       of the final point against a double-precision solution
   * - Port delays set on ``clk`` at its port ignore the insertion delay, so
       input paths could pass analysis with about 300 ps that do not exist.
     - serious
     - Port budgets count from the mean clock arrival at the registers
       (``at_mean_arrival`` in both SDCs, with a reference pin after the
       tree).
     - port budget and port skew checks of the sign-off timing after the
       tree (not yet run)
   * - A core reset during a counter snapshot could let APB read a value
       that mixes old and cleared bits.
     - serious
     - The snapshot registers have no reset and change only on a new
       request, and the minimum ``rst_n`` length covers the ``pclk`` capture
       (specification 11.2).
     - ``reset_core``: ``rst_n`` in each cycle of a snapshot handshake

4. Clock tree plan
==================

The plan of the ``clk`` tree (specification section 18) was read against the
requirements alone, before the tree was built, by a reader who had not
written it. The reader checked the level delays with the kit's Liberty
tables, hand Elmore wire delays and one OpenSTA run of the trunk on
distributed RC, and attacked the budgets at SS and FF, OCV on the shared
trunk, hold after the change and the SRAM input hold. None of it rests on
routed or extracted data. The findings and what became of them are listed
below. The measured figures come from the built tree on run f3's placement
at global route, with the project's clock check on the router's estimate
(which read run f3's own tree 29 ps high on insertion).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - claim attacked
     - verdict
     - outcome
   * - level delays at the stated loads and slews
     - holds
     - Liberty agrees with the plan. The SLVT ICGx4 clock pin is 2.20 fF,
       not 2.06.
   * - insertion of 303 ps at SS
     - holds
     - Slew degradation adds about 13 ps (316 ps estimated). Measured
       308.1 ps at SS, 251.1 at TT and 221.7 at FF.
   * - trunk slew on minimum-width M5
     - breaks
     - The quarter buffer inputs read 112 ps at SS and 107 at TT on the
       estimate. No slew rule binds those pins, and register clock pins stay
       at 46.9 ps SS and 36.0 TT (limit 60 at TT). Moving the quarter buffers
       halfway cut insertion by 18 ps but raised skew by 14, so it was not
       kept. M5 stays at minimum width, because wide M5 jogs broke the
       Rect-only rule before. To be read again on extracted parasitics.
   * - taps with 12 to 20 leaf drivers
     - breaks at 20
     - Bisection by equal count gives 15 or 16 leaf drivers a tap. Worst
       tap output slew 58.2 ps at SS.
   * - 12 ps of OCV pessimism across quarters
     - breaks (low)
     - Accepted as 20 ps across quarters and 13.5 within one at SS. Setup
       after the tree stage read -15.6 ps (run f3 -30.6).
   * - FF skew of about 40 ps
     - low
     - Wire delay does not scale with the corner. Measured 35.8 ps at FF,
       38.5 at TT and 45.3 at SS. Hold repair placed 2,339 buffers (run f3
       2,845).
   * - skew sum of 68 ps
     - breaks
     - SRAM feeds loaded register branches. The SRAMs now hang on SRAM
       branch buffers of their own on the quarter nets, so no register
       branch carries an SRAM load.
   * - SRAM input hold against the register mean
     - needs change
     - The SRAM clock buffer is still sized at SS to land just before the
       register mean (0.2 to 6.7 ps before it). Hold repair at SS and FF
       pads the SRAM inputs, and no hold miss remained after the stage. The
       number of those buffers on SRAM inputs was not counted.
   * - SRAM clock buffer at the pin
     - needs change
     - The SRAM clock pins face the pin channels, where rows exist. Each
       clock buffer is placed 1 um outside the pin's edge and legalized.
   * - SRAM read setup
     - holds
     - About 600 ps remain for read logic (typical-only SRAM view).
   * - gated against free registers
     - holds for hold
     - Gate enables are checked one leaf stage early. A reset path into a
       gate copy's enable read -46.1 ps at global route.
   * - scan shift links between leaves
     - holds with repair
     - The chains stay reordered by leaf. Ordering by arrival was not done.
   * - ``pclk`` in LVT
     - breaks by a little
     - ``pclk`` register clock pins read 51.7 ps at SS and 35.4 at TT, under
       the rule. The ``pclk`` tap outputs read 76 ps at SS.
   * - buffers at group centroids
     - needs change
     - Legalization moved tree buffers by at most 17 um, and the spread is
       inside the measured skew.
   * - cell counts and the trunk width
     - holds
     - 0.160 um is in the M6 and M7 width table. SLVT is 1.48% of the cells.

5. Shared selection unit
========================

The shared schedule of the selection unit at ``LANES = 1`` (specification,
sections 8.2 and 8.3) was read before its RTL, against the result records,
the lane schedule, credits and order, the result writer, apply and the
signals between units. Every row of the schedule table was checked by hand
for operand readiness, unit window, single issue per cycle and chain
adjacency, and every value register for its read distance. Each result was
taken to be written into a register of its own at the end of cycle
``c + 2`` and read from ``c + 3``, and the candidate inputs to be written at
the end of cycle 0. Readiness, windows, single issue and adjacency hold for
every row. The faults come from registers read more than 8 cycles after
their write, from one truncation, and from rules that the text leaves open.
A spacing named below is the distance to the next candidate at which a stale
value is read. No simulation or timing run was made for this reading. Unit
bench runs are runs of ``tb/unit/selection_unit_tb.sv`` checked against the
reference model.

The findings are listed below, the serious ones first.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - cover
   * - ``Dp`` is written at the end of cycle 12 and read as the addend of
       the four window bounds in cycles 20 to 23 (issues 19 to 22, addend in
       ``c + 1``). A candidate 8 cycles later writes its own ``Dp`` at the
       end of cycle 20, so the ``LAMBDA_LOW``, ``K0S_HIGH`` and ``K0S_LOW``
       bounds take the wrong ``Dp``. Spacings 8 to 10 fail.
     - serious
     - The bound unit reads a copy of ``Dp`` written in cycle 18 and read in
       cycles 20 to 23 (specification 8.2).
     - unit bench runs ``probe1`` and ``probe2`` (random spacings of 8 to 15
       cycles, every intermediate register against the model at the cycle of
       the table) and ``interval1`` (candidates exactly 8 apart in every
       phase). No elaboration check of the table was written.
   * - ``Q`` is read by ``R2`` in cycles 5 and 6, by ``Qp . Qp`` in 7 to 9
       and by ``dot`` in 11 to 13. One register written with the input
       conversion in cycle 1 is read by ``dot`` 10 to 12 cycles later, after
       the next candidate has written it in its own cycle 1. Spacings 8 to
       11 fail.
     - serious
     - ``Qp`` is written in cycle 6, from the decay vertex of cycle 2, and
       read in cycles 7 to 13 (specification 8.2).
     - unit bench runs ``probe1``, ``probe2`` and ``interval1``
   * - ``dca_ok`` and ``radius_ok`` are held from cycle 10 and read by the
       decision in cycle 31, 22 cycles after their write. The pointing
       compare in cycle 27 reads the sign of ``dot``, written at the end of
       cycle 15. Spacings 8 to 21 (flags) and 8 to 11 (``dot``) fail.
     - serious
     - Both flags enter the record stage written in cycle 12 and move with
       it. ``dot > 0`` is copied in cycle 24 and read by the pointing compare
       in cycle 29, after ``dd^2`` moved to the bound unit (cycles 23 and
       24).
     - unit bench runs ``probe1``, ``probe2`` (flags probed at the cycles of
       the flag table) and ``interval1``
   * - The bound unit forms ``Dp 2^15 + Wt (b - mp - mn)``, so one shift by
       15 gives ``Dp + floor(Wt (b - mp - mn) / 2^15)`` where the model adds
       ``K(b)``, a truncation toward zero (specification 8.1). For a bound
       below ``mp + mn`` (``K0S_LOW = 0`` to open the low side) the product
       is negative, and with ``Dp + K > 0`` the unit's value is one less
       whenever the product is not a multiple of 2^15. ``qb`` can then be one
       less, and the low compare differs from the model for ``e1 e2`` from
       ``(q - 1)^2`` up to ``q^2``.
     - serious
     - As in release 1.0: when ``b < mp + mn`` the low 15 bits of the addend
       are set to ones, which makes the floor equal to ``Dp + K`` exactly, and
       the division by ``2^sh`` truncates toward zero as a step of its own.
       The specification now says so (8.2).
     - unit bench probe and traffic runs: settings are drawn at random,
       often 0 or an extreme, and the four ``q`` values are probed against
       the model. No directed run with masses near both bounds was written.
   * - An accumulating operation issued in cycle ``c`` takes its addend into
       the compressor in ``c + 1``, but the operation issued in ``c - 1``
       leaves the final adder only at the end of ``c + 1``. A fed-back result
       cannot give the consecutive chains of the table.
     - minor
     - None needed in the design: the accumulation is in the final adder
       stage (``c + 2``), which adds the result register written at the end
       of ``c + 1`` by the operation before. Section 8.2 now states the three
       stages. The mass addends are taken in the tree stage from the unit's
       own result (cycle 25) or from the Lambda and K0S copies.
     - every unit bench run, since each candidate uses every chain
   * - The shift ``sh`` (written at the end of cycle 20) drives the ``e()``
       shifters of both mass operands and the four ``qb`` conversions, well
       beyond one unit's multiplexer. ``e(N2 + ms(pi))`` is read in cycle
       22, the first cycle of its energy result, so the shifter and the
       operand multiplexer share that cycle. ``qb`` adds a shift with its own
       truncation, a clamp and a magnitude in front of the mass multiplexer.
     - minor
     - Not taken before the trial: the shifters stay in front of the mass
       operand registers as in release 1.0, and ``q`` is registered one cycle
       after its bound (cycles 23 to 26). The placed timing of the trial
       decides whether the extra registers are needed.
     - timing report at SS after placement: paths from the ``sh`` copies
       and the energy and bound results into the mass operand registers, and
       the unit's rows in the worst-slack table
   * - The operand selects at a 909 ps period. A select bit drives one leg of
       both operands of one unit, at most 55 bits (bound and weight, 38 plus
       17), 54 on the mass unit and 34 on momentum, with at most 8 legs a
       unit.
     - none found
     - None needed. Each unit's selects come from a register of its own
       loaded one cycle ahead (specification 8.2), so no select net has more
       than 55 loads and no operand multiplexer more than 8 legs.
     - timing report at SS after placement, and the list of cloned
       registers if a select register is cloned
   * - The last candidate of an event can come 4 cycles before its end pulse
       and reads settings up to its cycle 24 (bounds in 19 to 22,
       ``POINTING_COS2`` in 23 and 24), that is up to 20 cycles after the end
       pulse. Section 6.5 releases the bank set when the token is passed,
       section 14.3 when the trailer is written. An engine counted empty from
       the token lets a waiting apply change those settings under the
       candidate.
     - minor
     - None needed in the design: the loader frees a set only on
       ``set_release``, when the trailer is written, and the engine is empty
       only when no set is in use (sections 10.3 and 14.3), so the working
       set cannot change while a pulse of the event is in flight. No
       assertion on the working set was added.
     - ``apply``: a pending apply waiting at the end pulse, with candidates
       in the last 32 cycles of the event
   * - At its cycle 0 a trailer can have four candidates of its event still
       undecided (pulses 4, 12, 20 and 28 cycles before it), so a candidate
       count taken into the record stages then misses them. The order itself
       holds. Every output leaves 32 cycles after its pulse, and the next
       event's first candidate comes at least one step (36 cycles) after the
       end pulse.
     - minor
     - As planned: the trailer takes the event's candidate count in its own
       cycle 31, when a candidate 4 cycles ahead has been decided, and the
       count restarts there (specification 8.2).
     - unit bench: a trailer exactly 4 cycles after an accepted candidate in
       a train 8 apart. ``workload``: trailer counts against the model
   * - Section 8.3 gives no output latency for the release 1.0 schedule, and
       the 32-cycle outcome assertion is stated for ``LANES = 1``. A trailer 4
       cycles behind a candidate leaves with it or ahead of it when the
       candidate path is 4 or more cycles longer than the trailer stages.
     - minor
     - Section 8.3 states the latency at ``LANES = 2`` (33 cycles for every
       pulse), and the trailer stages belong to the schedule that the top
       selects.
     - unit bench at ``LANES = 2``: a trailer 4 cycles after a candidate in
       each arrival phase. ``workload`` at ``LANES = 2``
   * - A switch to scan in the middle of a candidate shifts arbitrary values
       through the cycle and select registers, so the design's assertions see
       two selects of one unit in a cycle and pulses with no outcome 32
       cycles later.
     - minor
     - The assertions rest from a rise of ``test_enable`` until the next
       reset. Function resumes only after a reset (specification 8.2),
       which clears the cycle registers.
     - scan shift simulation through every chain with the assertions
       compiled in. Unit bench: ``scan_en`` in each cycle of a candidate, then
       ``rst_n``, then a candidate in the first cycle after it
   * - With ``clamp(v, 22)`` a 22-bit signed range, ``X1 - X2`` and ``Qx``
       need 23 bits signed, but ``D2`` and ``R2`` run on the 21 x 21 distance
       unit.
     - minor
     - As in release 1.0: a separation beyond 17 bits enters as ``-2^16``
       and a decay coordinate beyond 21 bits as ``-2^20``, whose squares fail
       both windows for any setting. Section 8.2 now states the widths.
     - unit bench runs ``saturated1`` (z clamped on one or both tracks) and
       the random traffic runs; no run drives x and y to full scale
   * - The text counts 47 products where the table has 48. No row forms
       ``P . P``. ``Dp`` is ready only with its z term last (M2 z from cycle
       9) and ``N_1`` only with z in cycle 8 or 9. With ``P`` formed in the
       operand path, ``M1 x`` (written in cycle 3) lasts for ``dot`` only if
       its x term is in cycle 11. The Lambda flag
       cannot be held in cycle 29, because ``LAMBDA_LOW`` less Lambda is read
       in 29.
     - minor
     - Corrected in section 8.2: 48 products, ``pp = (N_1 + N_2 + 2 Dp) >>
       10`` formed in cycle 15, chains run x, y, z, and a table of the cycles
       from which each flag is held. ``P`` is registered in cycles 6, 8 and
       10.
     - unit bench probe runs, which read every register at the cycle that
       section 8.2 gives
   * - ``rst_n`` in any cycle of a candidate or a trailer.
     - none found
     - None needed. The cycle registers clear, so no record, credit, count or
       release leaves, and the credits, the result writer and the loader
       restart with the same reset (specification 8.2, 14.3). A candidate
       writes every value register before it reads it, and the first
       operation of a chain does not accumulate, so contents left from before
       the reset are never used.
     - ``reset_core``: ``rst_n`` in each of the 32 cycles after a candidate
       and after an end pulse. Unit bench: a candidate in the first cycle
       after reset
   * - Two candidates less than 8 cycles apart at ``LANES = 1``, or less
       than 4 at ``LANES = 2``.
     - none found
     - None needed. A lane writes back once an interval at a fixed residue,
       lane 1 runs 4 cycles behind lane 0 (specification 6.4, 8.2), and no
       candidate of an event follows its end pulse (6.5). At 7 cycles apart
       the distance unit would be selected twice in cycle 9 of the first
       candidate, which the unit's assertion reports.
     - unit bench: candidates exactly 8 cycles apart starting in every
       residue modulo 8 (``interval1``). Fed the interval-4 traffic of
       ``LANES = 2`` (candidates 4 apart), the ``LANES = 1`` bench stopped
       on the unit's interval assertion; that run is not kept as a target.
       ``workload``
   * - The result FIFO full with ``res_ready`` low while candidates and
       trailers still arrive.
     - none found
     - None needed. 256 credits cover 256 FIFO words, four queue registers
       and the output register. A pulse holds its credit until its record
       leaves or cycle 32 returns it, and a token waits for a free credit, so
       the lanes idle and no record is refused (specification 6.5, 9, 14.3).
       The scheduler can see three returns and one take in one cycle.
     - ``fifo_full`` and ``backpressure``
