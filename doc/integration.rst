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

The block is signed off in run f5 and released as 1.0 from run r1, a
rebuild of the same database from an empty build folder (section 9). Each
figure below names the run that gave it. Timing figures rest on the typical-only SRAM views
(section 8), so they are estimates.

2. Outline and pins
===================

2.1 Outline
-----------

The outline is a rectangle, fixed at RTL freeze. Coordinates in this
document count from the lower left corner of the die.

=========================  ============================================
item                       value
=========================  ============================================
die                        282.636 x 202.500 um
core                       280.476 x 200.340 um, 1.080 um inside the die
utilization                53.2% (run f5)
SRAMs                      ten, in one row along the north edge
signal layers              M1 to M7, pins on M4 to M7
supply                     M8 mesh inside the block, M9 straps as pins
=========================  ============================================

The block uses all nine metal layers over its whole outline, so the chip
routes nothing across it.

2.2 Signal pins
---------------

The signal pins are listed below by edge and layer. The position is that of
the pin's center along its edge (y on the west and east edges, x on the
south edge), and a bus takes one row for each run of contiguous bits. The
table was written by ``scripts/pin_table.tcl`` (``make pin-table``) from the
final database of run f5 (commit ``02cd2bc``), whose pins are those of run
f3.

=====  =====  ====================  ===  ====  ==================  =============
edge   layer  port                  dir  pins  position (um)       pin (um)
=====  =====  ====================  ===  ====  ==================  =============
west   M6     ``trk_data[127:0]``   in   128   92.880 to 109.520   0.069 x 0.032
west   M6     ``trk_valid``         in   1     93.264              0.069 x 0.032
west   M6     ``trk_ready``         out  1     97.104              0.069 x 0.032
west   M6     ``trk_last``          in   1     104.656             0.069 x 0.032
east   M4     ``res_data[63:0]``    out  64    98.076 to 104.412   0.084 x 0.024
east   M4     ``res_valid``         out  1     98.172              0.084 x 0.024
east   M4     ``res_ready``         in   1     99.612              0.084 x 0.024
east   M4     ``res_last``          out  1     99.708              0.084 x 0.024
south  M5     ``apb_addr[11:0]``    in   12    71.388 to 129.852   0.024 x 0.084
south  M5     ``apb_wdata[31:10]``  in   22    71.580 to 134.844   0.024 x 0.084
south  M5     ``apb_enable``        in   1     129.948             0.024 x 0.084
south  M5     ``apb_rdata[31:0]``   out  32    130.044 to 133.020  0.024 x 0.084
south  M5     ``apb_ready``         out  1     133.116             0.024 x 0.084
south  M5     ``apb_sel``           in   1     133.212             0.024 x 0.084
south  M5     ``apb_slverr``        out  1     133.308             0.024 x 0.084
south  M5     ``apb_wdata[5:0]``    in   6     133.404 to 135.228  0.024 x 0.084
south  M5     ``clk``               in   1     135.324             0.024 x 0.084
south  M5     ``pclk``              in   1     141.276             0.024 x 0.084
south  M5     ``scan_out[7:0]``     out  8     147.324 to 148.092  0.024 x 0.084
south  M5     ``scan_en``           in   1     147.612             0.024 x 0.084
south  M5     ``rst_n``             in   1     148.188             0.024 x 0.084
south  M5     ``presetn``           in   1     148.284             0.024 x 0.084
south  M5     ``scan_in[7:0]``      in   8     148.380 to 149.052  0.024 x 0.084
south  M7     ``apb_wdata[9:6]``    in   4     134.736 to 135.248  0.032 x 0.069
south  M7     ``apb_write``         in   1     134.864             0.032 x 0.069
=====  =====  ====================  ===  ====  ==================  =============

The fitter abuts the west edge, so its track stream pins must face these
M6 pins at the same positions. ``apb_addr[1:0]`` and ``apb_wdata[31:24]``
are not read, because the registers are 32-bit words on word addresses and
none is wider than 24 bits.

3. Supply
=========

3.1 Supply pins
---------------

The supply pins are upright M9 straps over the full core height, listed
below. The table was written by the same script from the same database
(run f5).

=======  =====  ======  ==========  ==========  ==================  ==================
net      layer  straps  width (um)  pitch (um)  centers             extent
=======  =====  ======  ==========  ==========  ==================  ==================
``VDD``  M9     14      1.600       20.000      x 8.080 to 268.080  y 1.071 to 201.429
``VSS``  M9     14      1.600       20.000      x 6.080 to 266.080  y 1.071 to 201.429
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
(0.7 V). The sign-off figures are listed below (run f4).

======  ======  =======  =====  ========================================
rail    drop    mV       limit  worst point
======  ======  =======  =====  ========================================
VDD     0.89%   6.20     3%     ``u_pair_fifo``
VSS     0.78%   5.47     3%     ``u_pair_fifo``
======  ======  =======  =====  ========================================

The power behind these figures is 83.6 mW (run f4), about 120 mA on each
rail, with 3.0 mW for each 256x128 SRAM, 2.0 mW for each 256x64 and 1.2 mW
for the 256x32 added to the workload's power. Because the sources are
ideal along the whole length of each strap, the drop of the chip's bumps,
its grid and the M9 straps between the chip's feed points adds to the
block's share. The chip's share is what its limit leaves after the
block's. The specification's drop budget gives the block 2.0% and leaves
1.0% for the chip. The worst point of the block lies at the pair FIFO SRAM
in the macro row along the north edge.

4. Clocks
=========

4.1 Insertion and skew
----------------------

Insertion is measured from the clock port to every register and SRAM clock
pin, and skew is the spread of the late arrivals (specification, section
18). The mean arrival over the registers is the reference of the port
budgets (section 5), and the port spread is the farthest that a register on
a port path lies from that mean. The figures below, all in ps, come from the
project's clock tree check (insertion and skew) and from sign-off (mean and
port spread), both on the sign-off parasitics of run f4, whose wires run f5 keeps.

=====  ======  =====  =========  =====  ===========
clock  corner  mean   insertion  skew   port spread
=====  ======  =====  =========  =====  ===========
clk    SS      240.1  286.0      52.4   21.9
clk    TT      194.4  234.1      45.9   19.8
clk    FF      170.6  207.6      43.2   19.5
pclk   SS      166.8  194.2      33.6   19.3
pclk   TT      127.2  148.2      28.1   16.5
pclk   FF      105.2  123.3      25.5   14.9
=====  ======  =====  =========  =====  ===========

The same check on release run r1, whose database is that of run f5, with
r1's own sign-off parasitics gave the same figures. It also reports the
input slew of the tree's own cells, which no rule binds (the slew limit
binds the register and SRAM clock pins). The worst ``clk`` figures of r1,
in ps, by level:

===========  ====  ====  ====
level        SS    TT    FF
===========  ====  ====  ====
centre       43.9  42.2  42.6
quarter      85.4  82.4  82.6
branch       47.4  42.9  42.9
tap          88.6  82.1  81.3
===========  ====  ====  ====

The ``clk`` tree must keep its insertion within 350 ps and its skew within
80 ps at each corner, and it does at every corner. Sign-off allows
a port spread of 45.5 ps on ``clk`` and 500 ps on ``pclk``. Each clock port
drives a root buffer just inside the core, and the block is timed with a
``BUFx2_ASAP7_75t_L`` driving the port, so its figures start at the port.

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
skew, but the balance is set on the measured mean insertion of the released
block at each corner. ``pclk`` is balanced in the same way against the APB
master, where the 5 ns budgets leave far more room.

5. Port budgets
===============

Each budget counts from the mean arrival of its clock at the block's
registers (section 4.1), at each corner. An input may change until its
maximum delay after that edge, and not before the edge. An output leaves
the outside its maximum delay before the next edge and holds until that
edge. Each input is driven by a ``BUFx2_ASAP7_75t_L`` in the block's
timing. The budgets of both modes are listed below, in ps, with the load
that each output drives.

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
control output is unknown (run f5, four-state check). ``res_data`` stays
unknown until the first record and must be read only with ``res_valid``.

7. Scan
=======

Every register is on one of eight chains, and chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``. The chains shift with ``scan_en`` high,
which also opens the clock gates, at 100 MHz on both clocks. Capture runs
in the ``func`` mode with ``scan_en`` low. No chain crosses between the
clocks. The scan flops have only an inverted output, so a chain with an odd
count of flops gives its input back inverted. The chains are listed below
(run f5).

=====  ========  =====  ===========
chain  clock     flops  scan_out
=====  ========  =====  ===========
0      ``clk``   2,600  true
1      ``clk``   2,601  inverted
2      ``clk``   2,600  true
3      ``clk``   2,601  inverted
4      ``clk``   2,600  true
5      ``clk``   2,601  inverted
6      ``clk``   2,601  inverted
7      ``pclk``  579    inverted
=====  ========  =====  ===========

A full load takes 2,601 ``clk`` cycles (26.0 us at 100 MHz), and chain 7
shifts in 579 ``pclk`` cycles over the same time. The flow writes the order
of each chain, from ``scan_in`` to ``scan_out``, beside the database. Each
chain shifted a pattern through the routed netlist of run f5 in simulation.

The kit's clock gates (``ICGx*``) carry a ``when`` condition on their
``CLK`` to ``GCLK`` arcs. OpenSTA reads it as a gate that passes no edge
once ``scan_en`` holds the gate open, so with the kit's libraries as they
are, the registers behind the gates go untimed in ``shift``. Sign-off
times them, since the sign-off command reads copies of the sequential
libraries without that condition, and the hand-off read-back does the same
in a run-time copy of its own (section 10). The
chip's timing of ``shift`` must do likewise, or it misses those paths.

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

9. What is not signed off
=========================

Run f5 is signed off: the sign-off command gave ``SIGNOFF PASS`` with 28
checks passed, and every own check of the project passed on the same
database. Release run r1 rebuilt that database from an empty build folder,
and its sign-off and own checks passed again with the same figures
(README, section "Release 1.0"). Setup at SS in ``func`` holds with +5.1 ps and hold with +3.3 ps
at FF, and every port budget is met. What the sign-off does not cover, and
what the chip team must therefore keep in mind, is listed below.

===========================  =================================================
item                         state (run f5)
===========================  =================================================
SRAM timing views            typical only, so every timing figure is an
                             estimate (section 8)
DRC                          judged on 122 of the die's 609 windows, the
                             sign-off command's sample; five further draws
                             on release run r1 passed too, and windows that
                             no draw took are unjudged
SPEF of each corner          the kit has one extraction rule set, so the
                             three corners share one nominal extraction
                             (section 10)
===========================  =================================================

10. Hand-off views
==================

``make handoff`` writes the views below into ``build/handoff/`` from the
final database; none of them is kept in the repository.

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
another corner's delays breaks. On run f5's database all twelve slacks
matched sign-off's within 0.00 ps, among them setup at SS in ``func``
(+5.119 ps) and hold at FF (+3.274 ps against 3.277). ``make
handoff-readback-bad`` plants one fault in each view (a netlist without
``trk_last``, a SPEF without one net, an abstract whose M5 obstruction ends
0.5 um short of the top edge, and the SS model under the FF name) and must
see each one caught.

