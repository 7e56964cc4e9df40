.. ============================================================================
.. integration.rst : what the chip needs to place the block
.. ============================================================================

================================
Kalispella-V0F integration notes
================================

1. Design
=========

Kalispella-V0F is the neutral V0 decay finder of one detector readout
sector. It is a flat ASAP7 hard macro (level ``v0f``) built for a 909 ps
``clk`` at the SS corner (0.63 V, 100 C, 5% OCV), with hold also timed at
FF. The processor carries 36 copies of one layout. Tracks come from the
fitter, which abuts the west edge, and records go to the event builder
across a channel on the east edge. APB, both clocks, both resets and the
scan ports are on the south edge.

These notes describe release 1.3, run r5e, which is not signed off (section
9). Its layout is that of run r5, built from commit ``13663ff``, with the
metal-only patch of commit ``c705e49`` (section 12). It has the function, the
ports and the outline of release 1.1. Its RTL carries two mends over
release 1.2: the run-time assertions rest from a rise of ``scan_en`` until the
next reset, and the pair staging keeps one pair every 5 cycles at two lanes.
Its base layers hold spare cells for metal-only ECOs (section 11), its result,
APB and scan buses stand in bit order like its track pins (section 2.2), and
its clock network switches within 80 ps at every corner (section 4). Run r4
(commit ``b025109``) built every stage from an empty build folder. Run r5 took
its databases of stages 1 to 7, whose inputs are the same by content, and ran
the ECO stage and the threshold-voltage swap again. Each figure below names
the run that gave it. Releases 1.2 (run r3), 1.1 (run r2) and 1.0 (runs f5 and
r1) keep their figures in their run records, and they appear here only where
the text compares. The timing, clock, power and drop figures rest on the
typical-only SRAM views (section 8), so they are estimates.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is a rectangle, fixed at RTL freeze (specification, section
15.1). Coordinates in this document count from the lower left corner of the
die. The outline and its use are listed below.

=========================  ============================================
item                       value
=========================  ============================================
die                        274.320 x 196.560 um, 53,920.3 um2
core                       272.160 x 194.400 um from (1.080, 1.080)
utilization                53.3% with the spare cells, 53.0% without (run r5e)
SRAMs                      ten, in one row along the north edge
signal layers              M1 to M7, pins on M5 to M7
supply                     M8 mesh inside the block, M9 straps as pins
=========================  ============================================

Run r5e measured this die and core, which are release 1.1's. The die of
release 1.0 was 282.636 x 202.500 um (57,233.8 um2), so a chip floorplan made
for it must be redone, and every pin has moved (section 2.2). The block uses
all nine metal layers over its whole outline, so the chip routes nothing
across it.

2.2 Signal pins
---------------

The signal pins are listed below by edge and layer. The position is that of
the pin's center along its edge (y on the west and east edges, x on the
south edge), and a bus takes one row for each run of contiguous bits. The
bit order tells whether the bits rise with the position, fall with it or
follow no order. The table was written by ``scripts/pin_table.tcl`` (``make
pin-table``) from the final database of run r5e (commit ``c705e49``). The
pins are placed with the floorplan, and no later stage moves them.

=====  =====  ===================  ===  ====  ==================  =============  =============
edge   layer  port                 dir  pins  position (um)       bit order      pin (um)
=====  =====  ===================  ===  ====  ==================  =============  =============
west   M6     ``trk_data[127:0]``  in   128   92.752 to 109.008   low bit first  0.069 x 0.032
west   M6     ``trk_valid``        in   1     109.136             single         0.069 x 0.032
west   M6     ``trk_last``         in   1     109.264             single         0.069 x 0.032
west   M6     ``trk_ready``        out  1     109.392             single         0.069 x 0.032
east   M6     ``res_data[63:0]``   out  64    86.352 to 94.416    low bit first  0.069 x 0.032
east   M6     ``res_valid``        out  1     94.544              single         0.069 x 0.032
east   M6     ``res_last``         out  1     94.672              single         0.069 x 0.032
east   M6     ``res_ready``        in   1     94.800              single         0.069 x 0.032
south  M5     ``clk``              in   1     131.196             single         0.024 x 0.084
south  M5     ``scan_in[7:0]``     in   8     143.196 to 143.868  low bit first  0.024 x 0.084
south  M5     ``scan_out[7:0]``    out  8     143.964 to 144.636  low bit first  0.024 x 0.084
south  M5     ``scan_en``          in   1     144.732             single         0.024 x 0.084
south  M5     ``rst_n``            in   1     144.828             single         0.024 x 0.084
south  M5     ``presetn``          in   1     144.924             single         0.024 x 0.084
south  M7     ``apb_addr[11:0]``   in   12    118.480 to 119.888  low bit first  0.032 x 0.069
south  M7     ``apb_wdata[31:0]``  in   32    120.016 to 123.984  low bit first  0.032 x 0.069
south  M7     ``apb_rdata[31:0]``  out  32    124.112 to 128.080  low bit first  0.032 x 0.069
south  M7     ``apb_sel``          in   1     128.208             single         0.032 x 0.069
south  M7     ``apb_enable``       in   1     128.336             single         0.032 x 0.069
south  M7     ``apb_write``        in   1     128.464             single         0.032 x 0.069
south  M7     ``apb_ready``        out  1     128.592             single         0.032 x 0.069
south  M7     ``apb_slverr``       out  1     128.720             single         0.032 x 0.069
south  M7     ``pclk``             in   1     137.168             single         0.032 x 0.069
=====  =====  ===================  ===  ====  ==================  =============  =============

Every bus stands in bit order, bit 0 lowest on the west and east edges and
westmost on the south edge, with its handshake after the data
(specification, section 15.4). The fitter abuts the west edge, so its track
stream pins must face these M6 pins at the same positions and in the same
order. The track pins stand one every 0.128 um (two M6 tracks), from
``trk_data[0]`` at 92.752 um up to ``trk_data[127]`` at 109.008 um, with
``trk_valid``, ``trk_last`` and ``trk_ready`` above them, next to the macro
row. The result pins follow on the east edge from ``res_data[0]`` at
86.352 um, and the APB pins on the south edge from ``apb_addr[0]`` at
118.480 um, west of ``clk``. In release 1.1 the result, APB and scan buses
followed the pin placer's order, and the APB pins spread from 67.2 to
131.2 um. ``apb_addr[1:0]`` and ``apb_wdata[31:24]`` are not read, because the
registers are 32-bit words on word addresses and none is wider than 24 bits.

3. Supply
=========

3.1 Supply pins
---------------

The supply pins are upright M9 straps over the full core height, listed
below. The table was written by the same script from the same database
(run r5e).

=======  =====  ======  ==========  ==========  ==================  ==================
net      layer  straps  width (um)  pitch (um)  centers             extent
=======  =====  ======  ==========  ==========  ==================  ==================
``VDD``  M9     14      1.600       20.000      x 8.080 to 268.080  y 1.071 to 195.489
``VSS``  M9     14      1.600       20.000      x 6.080 to 266.080  y 1.071 to 195.489
=======  =====  ======  ==========  ==========  ==================  ==================

3.2 Grid at the chip
--------------------

Inside the block the M9 straps sit on a horizontal M8 mesh of the same width
and pitch, which feeds the M5 straps through dedicated M6 and M7 straps and
the M1 and M2 rails below (specification, section 16). The M8 mesh ends
inside the outline and has no pins, so the chip meets the block on M9 alone.
The chip must hold each of the 28 straps at its supply, either by carrying
its own M9 straps on the same x positions across the north and south edges
or from bumps placed on them. The chip's M8 stays outside the outline. In a
mirrored copy the strap positions mirror with the outline, and VDD and VSS
change sides within each pair.

3.3 Static drop
---------------

The block's share of the static drop is the drop inside the block with ideal
sources along all 28 M9 straps, at the power of the testbench workload at TT
(0.7 V). The sign-off figures of run r5e are listed below. They rest on
the fixed SRAM powers and the typical-only SRAM views, so they are
estimates (section 8).

======  ======  =======  =====  ========================================
rail    drop    mV       limit  worst point
======  ======  =======  =====  ========================================
VDD     0.88%   6.13     3%     ``u_pair_fifo`` (54.70, 174.62)
VSS     0.75%   5.28     3%     ``u_pair_fifo`` (54.70, 174.24)
======  ======  =======  =====  ========================================

The power behind these figures is 83.2 mW (run r5e, against 83.6 mW in
release 1.2), about 119 mA on each rail, with 3.0 mW for each 256x128
SRAM, 2.0 mW for each 256x64 and 1.2 mW for the 256x32 added to the
workload's power. Because the sources are ideal along the whole length of
each strap, the drop of the chip's bumps, its grid and the M9 straps between
the chip's feed points adds to the block's share. The chip's share is what
its limit leaves after the block's. The specification's drop budget gives
the block 2.0% and leaves 1.0% for the chip. The worst point of both
rails is the pair FIFO SRAM, in the macro row along the north edge, as in
release 1.0 (0.89% on VDD). In the candidate's run c14 a ``clk`` tap buffer
placed at a rail end beside that SRAM's branch buffer read 1.02%
(specification, section 16.3).

4. Clocks
=========

4.1 Insertion and skew
----------------------

Insertion is measured from the clock port to every register and SRAM clock
pin. The skew that the 80 ps limit counts is the spread of the late
arrivals, with one derate on every sink (specification, section 18),
because the 5% OCV derate between early and late paths is already in the
setup and hold analysis of every path. ``report_clock_latency`` subtracts
the earliest arrival at the early derate from the latest at the late
derate, so its figure, given below as the skew with derates, reads about a
tenth of the insertion more. A chip that balances its tree to the block
uses the first figure.

The mean arrival over the registers is the reference of the port budgets
(section 5), and the port spread is the farthest that a register on a port
path lies from that mean. The figures below, all in ps, come from the
project's clock tree check (insertion and both skews) and from sign-off
(mean and port spread), both on the sign-off parasitics of run r5e. The
SRAM clock pins are sinks of the tree, so every figure is an estimate
(section 8).

=====  ======  =====  =========  =====  ============  ===========
clock  corner  mean   insertion  skew   skew with     port spread
                                        derates
=====  ======  =====  =========  =====  ============  ===========
clk    SS      258.3  302.4      46.8   84.6          14.8
clk    TT      208.1  246.1      42.0   70.8          12.1
clk    FF      182.0  217.9      40.6   65.1          10.6
pclk   SS      140.5  161.7      25.7   48.4          15.8
pclk   TT      104.1  119.8      19.4   35.5          11.7
pclk   FF      83.9   96.6       15.9   28.4          9.5
=====  ======  =====  =========  =====  ============  ===========

The ``clk`` tree must keep its insertion within 350 ps and its skew within
80 ps at each corner, and in run r5e it does at every corner. Sign-off
allows a port spread of 45.5 ps on ``clk`` and 500 ps on ``pclk``. Each
clock port drives a root buffer just inside the core, and the block is
timed with a ``BUFx2_ASAP7_75t_L`` driving the port, so its figures start
at the port.

Every pin of the ``clk`` and ``pclk`` networks, tree cells and sinks alike,
must switch within 80 ps at every corner (specification, section 18). The
clock tree check judges the worst one, and sign-off's slew check leaves the
SDCs' clock-path limit out, so a chip that times the block must judge it
the same way. The worst input slews of run r5e, in ps, by level of the
``clk`` tree, and the worst clock transition of each clock:

=======================  ====  ====  ====
level                    SS    TT    FF
=======================  ====  ====  ====
centre                   46.4  44.8  45.3
half                     49.9  46.9  46.8
quarter                  29.5  26.1  25.8
branch                   51.7  49.0  49.2
tap                      74.6  70.4  70.7
worst ``clk`` pin        74.6  70.4  70.7
worst ``pclk`` pin       51.2  39.7  34.9
=======================  ====  ====  ====

The worst ``clk`` pin is the input of the tap buffer
``clock_clk_tap_56`` at every corner. At SS it reads 74.6 ps, under the
80 ps limit, and the clock tree check passes at every corner. In run r4 it
read 81.2 ps at SS, and the ECO stage of run r5 upsized the branch buffer
that drives its net, ``clock_clk_branch_7``, from BUFx16f to BUFx24
(specification, section 18.6).

4.2 Balance with the fitter and the event builder
-------------------------------------------------

The chip balances all 36 engines against the fitter and event-builder trees
on one budget. Its tree brings ``clk`` to the ports of all engines at one
time, and each engine then adds its mean insertion at the corner, so its
registers see the edge that much later. The fitter's registers that drive
the track inputs or take ``trk_ready``, and the event builder's registers on
the result stream, must see the same edge at that later time, at each
corner. Their trees must therefore add the block's mean insertion on top of
the chip's delay to the engine ports, and match it at SS and at FF alike.
The block's insertion moves from corner to corner with its buffers and
wires, and a match at one corner alone leaves the difference at the other
as skew against the 360 ps and 450 ps budgets and against the hold windows,
whose minimum delay is zero. All 36 engines are one layout, so one figure
per corner serves all copies. The port spread lies inside the block's
timing and takes nothing from the chip.

The chip can plan its trees on the limits of 350 ps insertion and 80 ps
skew, but the balance is set on the measured mean insertion of the block at
each corner. The figures of section 4.1 are those of release 1.3 (run r5e).
``pclk`` is balanced in the same way against the APB master, where the 5 ns
budgets leave far more room.

5. Port budgets
===============

Each budget counts from the mean arrival of its clock at the block's
registers (section 4.1), at each corner. An input may change until its
maximum delay after that edge, and not before the edge. An output leaves
the outside its maximum delay before the next edge and holds until that
edge. Each input is driven by a ``BUFx2_ASAP7_75t_L`` in the block's
timing. The budgets of both modes are listed below, in ps, with the load
that each output drives. They are those of release 1.0.

==================================================  =====  =====  =====  ===  =========
ports                                               mode   clock  max    min  load (fF)
==================================================  =====  =====  =====  ===  =========
``trk_valid``, ``trk_data``, ``trk_last`` (in)      both   clk    360    0    -
``trk_ready`` (out)                                 both   clk    360    0    3
``res_ready`` (in)                                  both   clk    450    0    -
``res_valid``, ``res_data``, ``res_last`` (out)     both   clk    450    0    10
``apb_*`` inputs                                    both   pclk   5,000  0    -
``apb_rdata``, ``apb_ready``, ``apb_slverr`` (out)  both   pclk   5,000  0    10
``scan_in[6:0]``, ``scan_out[6:0]``                 func   clk    450    0    10
``scan_in[6:0]``, ``scan_out[6:0]``                 shift  clk    5,000  0    10
``scan_in[7]``, ``scan_out[7]``                     both   pclk   5,000  0    10
==================================================  =====  =====  =====  ===  =========

The ``clk`` period is 909 ps in ``func`` and 10 ns in ``shift``, and
``pclk`` runs at 10 ns in both. Setup uncertainty is 27 ps and hold
uncertainty 8 ps. ``scan_en`` selects the mode and is held at 0 in ``func``
and at 1 in ``shift``. The resets have no budget (section 6).

In the block's own constraints the reference of each budget is a register
clock pin at the mean latency. That pin gives its late arrival to every
maximum delay and its early arrival to every minimum delay, at inputs and
outputs alike. The standalone constraints of the hand-off (section 10) write
both arrivals as numbers for their corner and use them the same way, so
that they time the ports as sign-off did.

6. Resets
=========

Both reset pins are asynchronous and pass two-stage synchronizers in the
block, and the registers behind them are reset synchronously. Both clocks
must therefore run for the whole minimum length of a reset. The lengths and
release times are listed below (specification, section 11.2, and interface
specification, section 4).

============  ======  ==========================  ===================================
reset         domain  minimum low time            after the rise
============  ======  ==========================  ===================================
``rst_n``     clk     100 ``clk`` cycles and      core out of reset within 3 ``clk``
                      8 ``pclk`` cycles           cycles, ``trk_ready`` high within
                                                  8 more
``presetn``   pclk    8 ``pclk`` cycles           ``apb_ready`` high within 4
                                                  ``pclk`` cycles
============  ======  ==========================  ===================================

The resets may be asserted and released in either order and at any time,
and may overlap, so the chip needs no reset sequence. A ``presetn`` alone
leaves the core running with its working settings, and a ``rst_n`` alone
leaves the APB side running, with its staged settings in use only after the
next apply. A transfer in progress when a reset is asserted is discarded,
as the interface specification (section 4) describes. After both resets no
control output is unknown (four-state check of the RTL, run r5). ``res_data``
stays unknown until the first record and must be read only with ``res_valid``.

7. Scan
=======

Every register is on one of eight chains, and chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. The chains shift with ``scan_en`` high,
which also opens the clock gates, at 100 MHz on both clocks. Capture runs
in the ``func`` mode with ``scan_en`` low. No chain crosses between the
clocks. The scan flops have only an inverted output, so a chain with an odd
count of flops gives its input back inverted. The chains hold the 206 spare
flops too (section 11). They are listed below (run r5e).

=====  ========  =====  ===========
chain  clock     flops  scan_out
=====  ========  =====  ===========
0      ``clk``   2,459  inverted
1      ``clk``   2,459  inverted
2      ``clk``   2,459  inverted
3      ``clk``   2,459  inverted
4      ``clk``   2,459  inverted
5      ``clk``   2,459  inverted
6      ``clk``   2,460  true
7      ``pclk``  583    inverted
=====  ========  =====  ===========

A full load takes 2,460 ``clk`` cycles (24.6 us at 100 MHz), and chain 7
shifts in 583 ``pclk`` cycles over the same time. The flow writes the order
of each chain, from ``scan_in`` to ``scan_out``, beside the database. Each
chain shifted a pattern through the final netlist of run r5e in
simulation.

The kit's clock gates (``ICGx*``) carry a ``when`` condition on their
``CLK`` to ``GCLK`` arcs. OpenSTA reads it as a gate that passes no edge
once ``scan_en`` holds the gate open, so with the kit's libraries as they
are, the registers behind the gates go untimed in ``shift``. Sign-off
times them, since the sign-off command reads copies of the sequential
libraries without that condition, and the hand-off read-back does the same
in a run-time copy of its own (section 10). The chip's timing of ``shift``
must do likewise, or it misses those paths.

8. SRAM timing views
====================

The ten SRAMs are the kit's abstract SRAMs (``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_256x32``). Their Liberty has a single
typical view, which is used at all three corners with a 10% derate on their
arcs, early and late. All timing figures of the block rest on it, among them
the slack, the clock figures of section 4 (the SRAM clock pins are sinks of
the tree) and the reference of the port budgets, so each is an estimate.
Their power is that of the view plus the fixed figures of section 3.3, so
the power and the static drop are estimates too. No figure here has been
checked against a slow or a fast SRAM view.

9. Sign-off and what it leaves out
==================================

Release 1.3 is not signed off. Its sign-off, ``make metal-eco-signoff`` on
run r5e with ``signoff/v0f_eco.toml`` and its ``[frozen]`` table against
run r5's base, gives ``SIGNOFF OPEN v0f (not signed off): 29 passed; open:
rtl``, the one open item being a ``tool:`` row. The ``rtl`` check fails as
on run r4. It finds 1,260 of 17,701
registers whose next states differ from the RTL and traces every difference to
registers without a partner, 6 of the RTL in the pair FIFO and the pair
generator and 26 of the final netlist, among them the copies made by register
cloning (specification, section 17.1). The check cannot partner the placement
stage's clone of ``u_pair_fifo.queue_head_q[0]``, and it passes on a scratch
copy of the final database in which that clone is merged back into its
original. It also passes on the synthesized netlist (run r4's floorplan
database, which run r5 keeps), and ``equiv`` passes the final netlist against
the synthesized one, so the final netlist matches the RTL by those two proofs.
The own checks on the same database pass: the clock tree, scan chain, scan
shift, SLVT share and utilization checks, and ``spares`` with the spare map
that the ECO stage writes (section 11). The release bars
(``--release``) were not run on run r5e. Release 1.2 passed them in run r3
(``SIGNOFF PASS v0f: 29 passed``). Setup at SS in ``func`` holds with +5.1 ps
and hold with +2.3 ps at FF, and every port budget is met (estimates on the
typical-only SRAM views). What the sign-off does not cover, and what the chip
team must therefore keep in mind, is listed below.

===========================  =================================================
item                         state (run r5e)
===========================  =================================================
SRAM timing views            typical only, so every timing figure is an
                             estimate (section 8)
DRC                          judged on 112 of the die's 560 windows a draw;
                             the sign-off's draw passed, the five
                             more draws were run on r3 alone, and
                             windows that no draw took are unjudged
SPEF of each corner          the kit has one extraction rule set, so the
                             three corners share one nominal extraction
                             (section 10)
clock transition             the SDCs' 80 ps clock-path limit is left out by
                             the slew report that sign-off reads; the
                             project's clock tree check judges it (74.6 ps
                             at SS, section 4.1)
hold margin                  +2.3 ps at FF, with five paths under 5 ps (two
                             SRAM write data bits among them); flat timing
                             of the chip can read internal hold a few
                             picoseconds worse than the block's own timing
===========================  =================================================

10. Hand-off views
==================

``make handoff`` writes the views below into ``build/handoff/`` from the
release's layout, the final database with the release's metal-only patch
(section 12), and ``make metal-eco`` writes them for its own database into
``build/eco/NAME/handoff/``. None of them is kept in the repository. The
views of release 1.3 are those of run r5e, in
``build/eco/hold_track_write_data_11/handoff/``.

===============================  ==================================================
view                             content
===============================  ==================================================
``v0f.gds``, ``v0f.v``           layout and final netlist
``v0f.lef``                      abstract: signal pins on their layers, the M9
                                 supply pins, and M1 to M9 blocked over the whole
                                 outline
``lib/v0f_CORNER.lib``           timing model of SS, TT and FF, each written in an
                                 OpenROAD session of its own corner, from the
                                 ``func`` constraints without a driving cell
``spef/v0f_CORNER.spef``         parasitics of the routed database; the kit has one
                                 rule set, so the nominal extraction stands for max
                                 RC at SS, for min RC at FF and for TT
``sdc/v0f_MODE_CORNER.sdc``      constraints of ``func`` and ``shift`` at each
                                 corner, standalone: the reference arrivals of the
                                 port budgets are numbers (section 5), and nothing
                                 is sourced
``notes.txt``                    the list of views and the reference arrivals
===============================  ==================================================

``make handoff-readback`` reads the views back. OpenROAD reads the abstract
with the kit's LEFs and links the netlist: both supply pins, M1 to M9
blocked over the outline, and the same 300 signal pins with the same
directions as the netlist's ports. OpenSTA then times the netlist with the
SPEF and the standalone constraints, one session for each mode and corner,
with the sequential libraries read without the clock gates' ``when``
condition (section 7): every loaded net must carry parasitics, and the
setup and hold slack of each mode and corner must lie within 2 ps of the
sign-off run's (``HANDOFF_SIGNOFF`` names its report). Last, each timing
model must read as cell ``v0f``, and the clock-to-output delay of every
output must be shortest at FF and longest at SS, which a model that took
another corner's delays breaks. ``make handoff-readback-bad`` plants one
fault in each view (a netlist without ``trk_last``, a SPEF without one net,
an abstract whose M5 obstruction ends 0.5 um short of the top edge, and the
SS model under the FF name) and must see each one caught.

The views of run r5e were read back with their own sign-off report as
``HANDOFF_SIGNOFF``, and every part passed. All twelve slacks matched
sign-off's within 0.00 ps, among them setup at SS in ``func`` (+5.124 ps
against +5.124 ps) and hold at FF (+2.349 ps against +2.349 ps). ``make
handoff-readback-bad`` was not run on run r5e. On run r3's views it caught
each of the four faults.

11. Spare cells
===============

The base layers hold 1,344 spare cells in 64 islands for metal-only ECOs
(specification, section 20). Each island has one TIEHIx1 and one TIELOx1
cell, on which the inputs of its logic spares are tied, and spare flops.
The logic spares are LVT NAND2x1, NOR2x1, INVx1, INVx2, AOI21x1, OAI21x1,
XOR2x1, AO22x1, BUFx2 and BUFx4, one of each in a standard island and two in
a dense one, whose outputs are open. The spare flops are SDFHx1 with ``D``
tied low, two in a standard island and four in a dense one, on the ``clk``
tree. One island beside the register file holds four spare flops on
``pclk``. The spare flops stand in the scan chains like any other register.
The islands of run r5e are listed below by kind.

==========  =======  =================  =============
kind        islands  cells an island    spare flops
==========  =======  =================  =============
standard    25       14                 2
dense       38       26                 4
``pclk``    1        6                  4
==========  =======  =================  =============

Every row point lies within 24.2 um of an island, and the spares take
180.8 um2. ``doc/spare_map.txt`` is the spare map of release 1.3, written
by the metal-only ECO stage of run r5e from the placement stage's map
(``flow/spares.tcl``). Its ``island`` lines give each island's point and
kind, and its ``spare`` lines each spare's instance, cell, island, place,
orientation, role (``logic``, ``flop``, ``tie_high`` or ``tie_low``) and
clock. A ``used`` line follows each spare that a patch took and names the
patch. In release 1.3 that is ``spare_i50_BUFx2_0``, taken by
``eco/hold_track_write_data_11.patch`` (section 12). The places do not
change after placement, and the own check ``spares`` holds the final
database to the map. It passes on run r5e with this map, and on run r5's
base with the placement stage's.

An ECO that uses a spare lifts its dont_touch, takes its inputs off the tie
net (which is dont_touch too) and connects them and its output by metal
alone, as the ECO stage does (section 12). The next ECO starts from the map
that the stage writes, and the stage refuses a patch that releases a spare
marked as used.

12. Metal-only ECO
==================

Once the chip takes the block, a functional change is made in metal alone
with the spare cells (specification, section 20.6). The change is written
as a patch in ``eco/``, one edit a line:

=============================  ==================================================
edit                           effect
=============================  ==================================================
``release INSTANCE``           lifts the dont_touch of a spare of the spare map
``cut NET INSTANCE/PIN``       takes the pin off the net
``connect INSTANCE/PIN NET``   puts a free pin on the net, a new net if the name
                               is new
=============================  ==================================================

``make metal-eco ECO_PATCH=eco/NAME.patch`` applies the patch to the final
database, routes the touched nets again with every other wire held, and
writes the database, GDS, spare map and hand-off views into
``build/eco/NAME/``. ``make
metal-eco-signoff`` runs sign-off with ``signoff/v0f_eco.toml``, which keeps
the level's name and limits and holds the base layers, ports, pins, pin
order and outline to the base database. The chip then takes the new metal
layers and views, with the base layers as they were.

A release whose base needs a patch names it as ``RELEASE_PATCH`` in the
Makefile. ``make signoff`` then builds the flow to GDS, applies that patch
with the same stage, signs off the result with ``signoff/v0f_eco.toml``
into ``build/signoff/v0f/`` and runs the own checks on it, so the verdict
of ``make signoff`` is that of the layout the chip takes. For release 1.3
the patch is ``eco/hold_track_write_data_11.patch``.

The stage was tried once on release 1.2's database (run r3) with
``eco/trial_spare_buffer.patch``, which puts ``spare_i44_BUFx2_0`` on one
noncritical net and leaves the function as it is. It rerouted 3 nets,
changed no other wire, moved no cell and left no router marker. The trial
is not a release (run record of release 1.2, section 6).

Its sign-off with ``signoff/v0f_eco.toml`` gave ``SIGNOFF PASS v0f: 30
passed``, with the ``frozen`` check's figures at 0 cells added, removed,
resized and moved, and 3 nets rerouted. The worst slack stayed that of the
base, run r3 (+5.188 ps of setup at SS, +3.618 ps of hold at FF).

Release 1.3 is made this way. Its layout is the base of run r5 (commit
``13663ff``) with one patch, ``eco/hold_track_write_data_11.patch`` (commit
``c705e49``), and the result is run r5e. The base misses hold at FF by
0.4 ps at ``wd_in[11]`` of the ``u_track_pos0`` SRAM, on the path from
``u_track_pos0.request_write_data_q[11]`` through one inverter
(specification, section 18.6). The patch releases the BUFx2 of island i50
(``spare_i50_BUFx2_0``), takes its input off the island's tie-low net and
puts it ahead of that inverter (specification, section 20.6). The stage
rerouted 3 nets, changed no other wire, moved no cell and left no router
marker. The kit has no antenna rules, so antennas were not judged. In its
own timing the path went from -0.4 ps to +20.6 ps of hold at FF, and from
+662.6 ps to +614.7 ps of setup at SS. The sign-off of run r5e gives
``SIGNOFF OPEN v0f (not signed off): 29 passed; open: rtl`` (section 9),
with the ``frozen`` check's figures at
0 cells added, removed, resized and moved, and 3 nets rerouted. Its worst
slack is +5.124 ps of setup at SS, that of the base, and +2.349 ps of hold
at FF, where the base read -0.444 ps.
