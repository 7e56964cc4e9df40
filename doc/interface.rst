.. ============================================================================
.. interface.rst : behaviour at the ports and registers
.. ============================================================================

======================================
Kalispella-V0F interface specification
======================================

1. Track input
==============

1.1 Transfers
-------------

The fitter sends one track word per cycle on ``trk_data``, with ``trk_last``
high on the last track of an event. A transfer happens at a rising edge of
``clk`` where ``trk_valid`` and ``trk_ready`` are both high, and
``trk_data`` and ``trk_last`` are sampled at that edge. The source may raise
or drop ``trk_valid`` at any time. ``trk_ready`` comes from a register and
does not depend on ``trk_valid`` in the same cycle.

An event is every track from the one after the previous ``trk_last`` up to and
including the next ``trk_last``, so an event holds at least one transfer. The
field layout of the track word is given in the specification (section 3.2).

1.2 When ``trk_ready`` is low
-----------------------------

``trk_ready`` is high unless one of the conditions below holds. While it is
high the block takes one track per cycle without limit on the event length.

==================================================  ================================================
condition                                           ``trk_ready``
==================================================  ================================================
``rst_n`` synchronized low, and the cycles after     low, from the first edge after the synchronizer
its release until the engine is ready                 reports the reset
the next event's bank set still holds an event      low from the edge that takes ``trk_last`` until
whose trailer is not written                         that trailer is written into the result FIFO
an apply is pending and the last track of the       low until the new settings are in use
event in progress has been taken
==================================================  ================================================

A pending apply never closes ``trk_ready`` between the first and the last
track of an event. Which cycle the block reopens ``trk_ready`` in after a
condition ends is free, within 8 cycles.

1.3 Stored and dropped tracks
-----------------------------

Each event's tracks are stored by charge, at indices 0 to 255 in arrival order
within each charge. A track with ``q_over_pt`` equal to zero, and a track past
the 256th of its charge in its event, is accepted at the port and dropped. Its
``trk_last`` still ends the event. The trailer of the event counts both kinds
of drop.

2. Result output
================

2.1 Transfers
-------------

A record is transferred at a rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high, the block holds it
and keeps ``res_data`` and ``res_last`` unchanged until the transfer, except
across a ``rst_n`` reset. ``res_ready`` may follow any pattern (single-cycle
pulses and gaps included), and every record is transferred exactly once. The
block can give one record per cycle, with at most one idle cycle for each
record written into the result FIFO, because the FIFO's single port takes
the write instead of a read.

2.2 Order
---------

Events give their records in the order in which their tracks arrived. Each
event gives its candidate records and then exactly one trailer, the only
record with ``res_last`` high and with bit 63 set. The order of the candidate
records within an event is free. An event with no accepted candidate gives its
trailer alone. The record formats are those of the specification (section
3.6).

2.3 Stalls
----------

When the result stream is stalled, records wait in the result FIFO (256
records) and its queue. The lanes admit a pair only when room is held for its
record, so no record is lost: once the room is used up, pairs wait in the pair
FIFO, the pair generator and then the loader stop, and ``trk_ready`` falls.
The block resumes without loss when ``res_ready`` rises again.

3. APB
======

3.1 Transfers
-------------

The APB target has zero wait states. An access has a setup phase
(``apb_sel`` high, ``apb_enable`` low) followed by an access phase
(``apb_sel`` and ``apb_enable`` high), and ends at the rising edge of
``pclk`` in the access phase where ``apb_ready`` is high. ``apb_ready`` is
high in every cycle except during ``presetn`` reset. ``apb_addr``,
``apb_write`` and ``apb_wdata`` are held stable over both phases.

======================  ==================================================
item                    behaviour
======================  ==================================================
read data               ``apb_rdata`` holds the addressed register's value
                        throughout the access phase
write                   takes effect at the end of the access phase, so an
                        access whose setup phase follows at once reads the
                        new value
``apb_slverr``          valid in the access phase, low outside it while
                        ``apb_ready`` is high
back-to-back accesses   a setup phase may follow an access phase at once
======================  ==================================================

3.2 Errors and busy rules
-------------------------

The cases below end with ``apb_slverr`` high and change nothing.

* A read of an unlisted address (it returns zero).
* A write to an unlisted address or to a read-only register.
* A write to a setting or to ``CONTROL`` with ``APPLY`` set while ``APPLY``
  reads 1.
* A write to ``CONTROL`` with ``SNAPSHOT`` set while ``SNAPSHOT`` reads 1.

A write to ``CONTROL`` with both bits set starts both an apply and a snapshot
when neither is busy. A write of zero to ``CONTROL`` does nothing and gives no
error.

3.3 Apply
---------

After a write of ``APPLY``, ``APPLY`` reads 1 until the core holds a copy of
the staged settings and the handshake has returned to idle (five ``pclk``
cycles at the rated clocks, seven at most). The core copies an apply at the
third ``clk`` edge after the write's access phase ends (the fourth when a
synchronizer stage resolves late). The copy becomes the working set in the
first ``clk`` cycle in which no event is inside the engine, and every event
whose first track is taken after that cycle uses it. An event is inside the
engine from its first track to the write of its trailer into the result
FIFO. An event whose ``trk_last`` is taken after the core's copy finishes
under the old settings, and the next one starts under the new. Several
applies before the boundary leave the last copy in use.

3.4 Snapshot
------------

After a write of ``SNAPSHOT``, every counter is copied in one ``clk`` cycle,
and ``SNAPSHOT`` reads 1 until the copy is readable and the handshake has
returned to idle (five ``pclk`` cycles at the rated clocks, seven at most).
Counter reads always give the last completed snapshot, all
of whose values come from one ``clk`` cycle. Before the first snapshot they
read zero. A counter counts each event of its kind (section 10.2 of the
specification) a fixed number of ``clk`` cycles after it happens. The events
are a track taken (``TRACKS``, ``DROPPED``), a pair word pushed (``PAIRS``), a
step issued (``STEPS``) and an outcome decided (``CANDIDATES``, ``REJECTED``,
``EVENTS``).

4. Resets
=========

4.1 Core reset
--------------

``rst_n`` is asynchronous at the pin and is synchronized to ``clk`` in two
stages. The synchronized reset closes ``trk_ready`` at once and reaches the
rest of the core logic one cycle later. A track accepted at or before the edge
where ``trk_ready`` falls, and every track, pair and record of an event not
yet ended at the port, is discarded. ``res_valid`` is low from the cycle after
the reset reaches the logic until the reset ends.

``rst_n`` must stay low for at least 100 ``clk`` cycles and 8 ``pclk``
cycles. After it rises the core leaves reset within 3 ``clk`` cycles, and
``trk_ready`` rises within 8 more. A track offered in the first cycle in which
``trk_ready`` is high is taken and processed normally. Event numbers restart
at 0, the counters restart at 0 (read after the next snapshot), the working
settings return to their reset values and a pending update is dropped, so the
settings staged on the APB side take effect only after the next apply. An apply or
snapshot in progress on the APB side completes normally. An apply whose
handshake meets ``rst_n`` either takes effect after the reset or is dropped,
and which of the two is free. The snapshot then
returns either the whole copy taken before the reset or a whole copy of the
values counted after it, never a mix of the two.

4.2 APB reset
-------------

``presetn`` is asynchronous at the pin and is synchronized to ``pclk`` in two
stages. ``apb_ready`` falls at the first ``pclk`` edge after the
synchronizer reports the reset, one cycle before the reset reaches the
register file, so no access completes on or after the edge that resets it. An
access in progress then is not completed. The master may hold the access,
which is then served as a new access once ``apb_ready`` is high, or drop it
and issue it again. ``apb_slverr`` is free while ``apb_ready`` is low.
``presetn``
must stay low for at least 8 ``pclk`` cycles. After it rises, ``apb_ready``
is high within 4 ``pclk`` cycles and an access whose setup phase comes in the
first cycle with ``apb_ready`` high completes normally. The staged settings,
``CONTROL`` and the snapshot copies on the APB side return to their reset
values. The core keeps its working set and goes on processing events. A
handshake in progress returns to idle without a request being seen twice and
without a false one.

4.3 Both resets
---------------

The resets may be asserted and released in either order and at any time,
also overlapping. The rules of 4.1 and 4.2 then hold for each side.

5. Memories and arbitration
===========================

The pair FIFO and the result FIFO are single-port SRAMs. In the pair FIFO a
read wins over a write in the same cycle, and in the result FIFO a write wins.
Neither choice is visible at the ports beyond the timing of ``trk_ready`` and
``res_valid``. The track and circle banks are used by one writer and one
reader, on different bank sets, so their requests never meet.
