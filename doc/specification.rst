.. ============================================================================
.. specification.rst : Kalispella-V0F block specification
.. ============================================================================

==============================
Kalispella-V0F specification
==============================

1. Design
=========

Kalispella-V0F finds neutral V0 decays (K0S, Lambda and anti-Lambda) among
the fitted tracks of one detector readout sector. The online reconstruction
processor carries 36 of these engines, one per sector. The block is a flat
ASAP7 hard macro (level ``v0f``, top module ``v0f``) closed at 1.1 GHz
(909 ps) at the SS corner (0.63 V, 100 C, 5% OCV), with hold also closed at
FF. It holds about 50,000 placed cells (an estimate) and ten SRAM macros.

Tracks enter on the west edge, one per cycle. The track loader computes each
track's transverse circle and writes the track and its circle to banks of its
charge. The pair generator tests every opposite-charge combination of an
event for transverse circle separation and queues the survivors. The lane
scheduler feeds the Newton lanes, which find the 3D point of closest approach
of both helices by Gauss-Newton steps. The selection unit applies the
geometric and mass windows to every converged pair, and the result writer
drains the accepted candidates and one trailer per event on the east edge.
Settings and counters are reached over APB from the south edge.

The lane count ``LANES`` is a parameter of the top, 1 or 2. It is set once
from the placed cell count (section 13).

The RTL of release 1.0 was frozen at commit ``93ea768``. The RTL of release
1.1, with the selection unit at the lane's rate (section 8.2), is frozen at
commit ``6293196``. A later change to it needs a reason from a report, a
review or a failing test.

2. Ports
========

Every output comes from a register. The ports are listed below.

========================  =====  =====  ======  ===============================
port                      dir    width  edge    meaning
========================  =====  =====  ======  ===============================
``clk``                   in     1      south   core clock, 909 ps
``rst_n``                 in     1      south   core reset, low active
``pclk``                  in     1      south   APB clock, 10 ns
``presetn``               in     1      south   APB reset, low active
``trk_valid``             in     1      west    track word valid
``trk_ready``             out    1      west    track word accepted
``trk_data``              in     128    west    track word (section 3.2)
``trk_last``              in     1      west    last track of the event
``res_valid``             out    1      east    result record valid
``res_ready``             in     1      east    result record accepted
``res_data``              out    64     east    result record (section 3.6)
``res_last``              out    1      east    record is the event trailer
``apb_sel``               in     1      south   APB select
``apb_enable``            in     1      south   APB enable
``apb_write``             in     1      south   APB write
``apb_addr``              in     12     south   APB byte address
``apb_wdata``             in     32     south   APB write data
``apb_rdata``             out    32     south   APB read data
``apb_ready``             out    1      south   APB ready
``apb_slverr``            out    1      south   APB error
``scan_en``               in     1      south   scan shift enable
``scan_in``               in     8      south   scan chain inputs
``scan_out``              out    8      south   scan chain outputs
========================  =====  =====  ======  ===============================

A transfer on the track and result streams happens at a rising edge of
``clk`` where valid and ready are both high. The behaviour seen at the ports,
during and after reset and where requests meet, is given in the interface
specification.

3. Formats
==========

3.1 Number conventions
----------------------

Fixed-point fields are two's complement unless stated. A product of fixed-point
values truncates toward zero, written ``trunc(v / 2^k)``: the magnitude is
shifted right and the sign kept. ``v >>> k`` is an arithmetic shift right
(floor), used only where stated. ``clamp(v, n)`` limits a signed value to
``-(2^(n-1) - 1) .. 2^(n-1) - 1``. Lengths are in units of 2 um unless stated.

3.2 Track word
--------------

The track word is 128 bits. The loader stores it unchanged.

=========  ==============  =====  ========================================
bits       field           type   unit
=========  ==============  =====  ========================================
19:0       ``x``           s20    2 um
39:20      ``y``           s20    2 um
59:40      ``z``           s20    2 um
75:60      ``cos_phi``     s16    Q1.15, transverse direction
91:76      ``sin_phi``     s16    Q1.15, transverse direction
107:92     ``tan_lambda``  s16    Q4.12
123:108    ``q_over_pt``   s16    2^-12 c/GeV, sign is the charge
127:124    reserved        -      stored, never read
=========  ==============  =====  ========================================

A track with ``q_over_pt`` greater than zero is positive and one below zero is
negative. A track with ``q_over_pt`` equal to zero is dropped. The direction is
taken as given and is not normalized.

3.3 Step float
--------------

The step arithmetic uses a 24-bit coarse-exponent float, the format of the
reference coarse-exponent floating-point package (qfp) narrowed from 32 to 24
bits. A value ``a`` has a sign ``s`` (bit 23), an exponent ``e`` (bits 22:21)
and a magnitude ``m`` (bits 20:0), and stands for ::

    a = (-1)^s * m * 2^(8e - 24)

The exponent moves the point in steps of 8 bits. Every value is held on a grid
of 2^-24, and its grid integer is ::

    G(a) = (-1)^s * m * 2^(8e)

so that ``|G(a)| < 2^45``. Lengths in this format are in units of 512 um
(256 times the track LSB), curvatures in units of 1/512 um, and angles and
directions are plain numbers.

The normal form of an integer ``v`` on the grid, ``norm(v)``, is defined as
follows:

1. If ``|v| >= 2^45``, the result saturates to ``m = 2^21 - 1``, ``e = 3``.
2. Otherwise ``e`` is the smallest of 0 to 3 with ``|v| >> 8e < 2^21``, and
   ``m = |v| >> 8e``. Low bits are dropped, which truncates toward zero.
3. The sign is that of ``v``. Zero is encoded as all bits zero.

Every value that the block produces is in normal form, so that for ``e > 0`` the
magnitude is at least 2^13. The constant used in the step is
``ONE = 0x210000`` (1.0). ``NEG(a)`` inverts the
sign of a nonzero value. Magnitudes are compared as ``|G(a)|``.

The float operations are defined on grid integers:

====================  ==========================================================
operation             result
====================  ==========================================================
``MUL(a, b)``         ``norm(p(a, b))``
``DOT(a, b, c, d)``   ``norm(p(a, b) + p(c, d))``, one fused two-product step
``ADD(a, b)``         ``norm(G(a) + G(b))``
``SUB(a, b)``         ``ADD(a, NEG(b))``
``HALF(a)``           ``norm(trunc(G(a) / 2))``
====================  ==========================================================

The product term is ``p(a, b) = trunc(G(a) * G(b) / 2^24)``, with its
magnitude then limited to ``2^45 - 1``. Each product of a ``DOT`` is truncated
and limited on its own, the two are added exactly, and the sum is normalized
once. ``ADD(a, b)`` equals ``DOT(a, ONE, b, ONE)``.

Fixed-point inputs enter the float format exactly, as ``norm`` of the grid
integer below. No bits are lost for any input value.

=================================  ==================
input                              grid integer
=================================  ==================
``x``, ``y``, ``z``                ``value * 2^16``
``cos_phi``, ``sin_phi``           ``value * 2^9``
``tan_lambda``                     ``value * 2^12``
``q_over_pt``                      ``value * 2^12``
=================================  ==================

3.4 Circle word
---------------

The circle bank holds one 64-bit word for each stored track, at the same index
as its track word.

=======  ============  =====  ============================================
bits     field         type   unit
=======  ============  =====  ============================================
21:0     ``center_x``  s22    16 um
43:22    ``center_y``  s22    16 um
63:44    ``radius``    u20    16 um, all ones when saturated
=======  ============  =====  ============================================

3.5 Pair FIFO word
------------------

The pair FIFO holds 32-bit words of two kinds. A pair word names one surviving
combination, and its bits 29:16 are zero.

=======  ===================
bits     pair word
=======  ===================
31       0
30       bank set
15:8     positive index
7:0      negative index
=======  ===================

A token closes an event and carries its counts.

=======  ===================================================
bits     token
=======  ===================================================
31       1
30       bank set
29:21    positive tracks stored (0 to 256)
20:12    negative tracks stored (0 to 256)
11:6     tracks dropped for zero q/pT, saturating at 63
5:0      tracks dropped past 256 of one charge, saturating at 63
=======  ===================================================

3.6 Result records
------------------

The result stream carries 64-bit records. Candidate records of one event come
first, in an order that is free, and the event's trailer follows them with
``res_last`` high. Bit 63 tells the two kinds apart.

=======  ===================================================================
bits     candidate record (``res_last`` = 0)
=======  ===================================================================
63       0
62       anti-Lambda window passed
61       Lambda window passed
60       K0S window passed
59:52    positive track index
51:44    negative track index
43:41    steps taken (1 to 6)
40:27    vertex x from the primary vertex, ``clamp(trunc(Qx / 64), 14)``, 128 um
26:13    vertex y from the primary vertex, ``clamp(trunc(Qy / 64), 14)``, 128 um
12:0     squared distance of closest approach, ``min(D2 >> 4, 8191)``, 64 um^2
=======  ===================================================================

=======  ===================================================================
bits     trailer (``res_last`` = 1)
=======  ===================================================================
63       1
62:47    event number, counted from 0 after ``rst_n``, wraps at 2^16
46:31    candidate records of the event, saturating at 65535
30:22    positive tracks stored
21:13    negative tracks stored
12:7     tracks dropped for zero q/pT, saturating at 63
6:1      tracks dropped past 256 of one charge, saturating at 63
0        0
=======  ===================================================================

``Qx``, ``Qy`` and ``D2`` are defined in section 8.

4. Track loader
===============

The loader accepts one track word per cycle. Tracks of an event are stored in
bank set 0 or 1, and events alternate between the sets, starting with set 0
after reset. A positive track is stored at the next free index of the
positive banks of the set, and a negative one in the negative banks, from
index 0. A track whose ``q_over_pt`` is zero, and every track of one charge
past the 256th of its event, is dropped and counted. The track with
``trk_last`` ends the event, whether it is stored or dropped.

For each stored track the loader writes the unchanged word to the track bank
and the circle below to the circle bank, at the same index. With ``w`` the
magnitude of ``q_over_pt`` (1 to 32768) and ``F`` the field scale setting::

    inv      = floor(2^28 / w)
    r_full   = floor(inv * F / 2^11)
    radius   = min(r_full, 2^20 - 1)
    dx       = trunc(radius * sin_phi / 2^15)
    dy       = trunc(radius * cos_phi / 2^15)
    x16      = x >>> 3
    y16      = y >>> 3

A positive track turns counterclockwise, and its center lies to the left of
its direction: ``center_x = x16 - dx``, ``center_y = y16 + dy``. A negative
track has ``center_x = x16 + dx``, ``center_y = y16 - dy``. The radius is
saturated when ``r_full >= 2^20 - 1``. The reciprocal is an exact integer
quotient, computed by a pipelined unit that accepts one operand per cycle.
With ``pT`` in GeV and the field ``B`` in tesla, ``radius * 16 um`` equals
``pT / (0.3 B)`` when ``F = 62500 / (9.6 B)``, for example 13021 at 0.5 T.

An event is handed to the pair generator once its last track and last circle
are written. A bank set stays in use from the first track of its event until
the event's trailer is written into the result FIFO. When the next event's
set still holds an older event, the loader closes ``trk_ready`` at the edge
that takes ``trk_last`` and reopens it once that event's trailer is written.
It also holds ``trk_ready`` low between events while a settings update is
pending (section 10.3), but never inside an event.

5. Pair generator
=================

For each event, in the order the loader hands them over, the pair generator
walks every combination of a positive index ``i`` (outer, ascending) and a
negative index ``j`` (inner, ascending) and tests one combination per cycle,
unless the pair FIFO is full. With the two circle words and ``cut`` the pair
cut setting (16 um units)::

    dxc  = center_x(i) - center_x(j)
    dyc  = center_y(i) - center_y(j)
    d2   = dxc^2 + dyc^2
    sum  = radius(i) + radius(j) + cut
    dif  = |radius(i) - radius(j)| - cut

The pair survives when either radius is saturated, or when ``d2 <= sum^2`` and
either ``dif <= 0`` or ``d2 >= dif^2``. All of these are exact integers.
Survivors are pushed into the pair FIFO in walk order as pair words. After the
last combination of the event (or at once, when the event has no track of one
charge) a token with the event's counts is pushed, so every event gives a
trailer. Once the token is pushed the circle banks of the set are no longer
read.

6. Lane scheduler and Newton lanes
==================================

6.1 Pair staging
----------------

The scheduler pops the pair FIFO in order. For a pair word it reads the
positive track word (index 1 below) and the negative track word (index 2)
from the track banks of the word's set, and computes the pair constants::

    q1 = q_over_pt(1), q2 = q_over_pt(2), t1 = tan_lambda(1), t2 = tan_lambda(2)
    kappa1 = MUL(q1, CURVATURE_SCALE)
    kappa2 = MUL(q2, CURVATURE_SCALE)
    A      = ADD(ONE, MUL(t1, t1))
    C      = ADD(ONE, MUL(t2, t2))
    X      = MUL(t1, t2)

where the track fields are taken into the float format as in section 3.3.
The staged pair waits for a free context and a free result credit (section
6.5), and then starts with both arc lengths ``s1 = s2 = 0``. The scheduler
computes the constants with a multiplier of its own, a pair every 5 cycles.
It reads the next pair's track words while the pair before waits for the
multiplier, and it holds ``LANES + 1`` pairs from the start of their
constants to their admission, so the staging keeps that pace at both lane
counts and the contexts of both lanes refill quickly at the start of an
event.

6.2 Step
--------

A step evaluates both helices at their arc lengths, forms the Gauss-Newton
update and tests for convergence. For each helix, with ``c0``, ``n0``, ``t``,
``x0``, ``y0``, ``z0`` its track fields in float form, ``kappa`` its curvature
and ``s`` its arc length::

    theta = MUL(kappa, s)
    q     = MUL(theta, theta)
    h     = SUB(ONE, HALF(q))
    w     = HALF(MUL(s, theta))
    cs    = DOT(c0, h, n0, NEG(theta))
    sn    = DOT(n0, h, c0, theta)
    px    = ADD(x0, DOT(s, c0, w, NEG(n0)))
    py    = ADD(y0, DOT(s, n0, w, c0))
    pz    = ADD(z0, MUL(t, s))

``cs`` and ``sn`` are the direction after a second-order rotation by ``theta``
(cos by ``1 - theta^2/2``, sin by ``theta``), and ``px``, ``py``, ``pz`` the
point at arc length ``s`` to the same order. Then, with suffixes 1 and 2 for
the two helices::

    rx   = SUB(px1, px2)
    ry   = SUB(py1, py2)
    rz   = SUB(pz1, pz2)
    B    = ADD(DOT(cs1, cs2, sn1, sn2), X)
    d1   = ADD(DOT(cs1, rx, sn1, ry), MUL(t1, rz))
    d2   = ADD(DOT(cs2, rx, sn2, ry), MUL(t2, rz))
    det  = DOT(A, C, B, NEG(B))
    n1   = DOT(C, NEG(d1), B, d2)
    n2   = DOT(B, NEG(d1), A, d2)
    y     = SEED(det)
    step1 = MUL(n1, y)
    step2 = MUL(n2, y)
    s1'   = ADD(s1, step1)
    s2'   = ADD(s2, step2)

This is the Gauss-Newton update for the residual ``r = P1(s1) - P2(s2)``, with
the normal matrix ``[[A, -B], [-B, C]]`` and unit transverse directions, so
that the tangent's squared length is ``1 + tan_lambda^2``.

``SEED(det)`` is the reciprocal of the determinant, interpolated in a table.
With ``v = G(det)``: if ``v <= 0`` the seed is zero. Otherwise ``k`` is the
position of the leading one of ``v`` (0 to 44) and ``f`` the 20 bits below it
(``(v >> (k - 20)) & (2^20 - 1)`` for ``k >= 20``, else
``(v << (20 - k)) & (2^20 - 1)``). With ``i = f >> 13``, ``r = f & 8191`` and
the table ``Y(j) = floor(2^24 / (128 + j))`` for ``j`` from 0 to 128 ::

    y_int = (Y(i) * 2^13 - (Y(i) - Y(i + 1)) * r) >> 13
    SEED  = norm(y_int << (31 - k))     for k <= 31
    SEED  = norm(y_int >> (k - 31))     for k > 31

``y_int`` is ``2^17`` over the normalized determinant to a relative error
below ``2^-15``, so the step uses the seed directly, with no Newton-Raphson
iteration. The iteration would add two products and a sum to the critical
chain of section 6.6, which does not fit the 40-cycle rotation.

6.3 End of a pair
-----------------

The outcome of step ``k`` (1 to 6) is decided in this order:

1. If ``G(det) < G(DETERMINANT_FLOOR)``, the pair ends as singular and gives
   no record.
2. If ``|G(step1)| < |G(STEP_THRESHOLD)|`` and
   ``|G(step2)| < |G(STEP_THRESHOLD)|``, the pair has converged. It goes to the
   selection unit with ``px``, ``py``, ``pz``, ``cs`` and ``sn`` of both helices
   as evaluated in this step, the raw ``tan_lambda`` and ``q_over_pt`` of both
   tracks, both indices and ``k``.
3. If ``k = 6``, the pair ends as not converged and gives no record.
4. Otherwise the next step starts from ``s1'`` and ``s2'``.

The record of a converged pair is evaluated at the arc lengths that its last
step started from, not at ``s1'`` and ``s2'``. They differ by less than the
step threshold in each arc length, which sets the accuracy of the record, and
no further helix evaluation is made. A pair that reaches the sixth step
without converging gives no record.

6.4 Lane schedule
-----------------

A lane is a modulo-scheduled datapath with an initiation interval of 8 cycles
and five contexts, each owning one issue slot in a 40-cycle rotation. Every
step writes back exactly 36 cycles after its issue, before its context issues
again at 40. The lane's eight 21x21 multiplier arrays each issue one product,
or pair with a neighbour as a fused ``DOT`` unit, and two adders take every
``ADD`` and ``SUB``. The modulo reservation table, the fixed latency and the
operation schedule are given in section 6.6. With two lanes, lane 1 runs 4
cycles behind lane 0.

6.5 Events, credits and order
-----------------------------

Each admitted pair takes one result credit, which it returns when it ends
without a record or when its record has left the block. A token takes one
credit for the trailer. The scheduler starts no pair of the next event until
every pair of the current event has ended, and it then passes the token to
the selection unit, which sends the trailer after the event's records. The
bank set of the event is released to the loader when the trailer is written
into the result FIFO. Pairs of
one event finish in an order that depends on their step counts, so candidate
records within an event come in an order that is free.

A pair is admitted only in the slot that its lane offers (section 6.6), and
only while a credit is free, so with every credit taken the lanes idle but
never stall a step in flight. The event's end pulse follows three cycles in
which neither a candidate nor another end pulse was sent, which keeps the
pulses of section 14.3 four cycles apart also for events without pairs.

6.6 Modulo reservation table
----------------------------

Every operation of a step starts in a fixed cycle counted from the step's
issue, and the cycle modulo 8 is its residue. Each unit starts at most one
operation in a residue, so the five steps in flight never meet on a unit.
The units, their pipeline stages and their latencies are listed below. An
operation's result can be selected by the next operation from the cycle
after its last stage, which is its start plus its latency.

========  ============================================================  =======
unit      stages, one cycle each                                        latency
========  ============================================================  =======
array     select (operand multiplexer, Booth encoding, exponent sum),   4
          tree (partial products, carry-save tree), term (carry
          propagation, alignment, limit), sum (exact sum of the pair's
          two terms, normalization)
adder     select (operand multiplexer, ``HALF``, ``NEG``, alignment),   2
          sum (exact sum, normalization)
seed      leading one, table, product, interpolation, output            5
========  ============================================================  =======

The product takes four stages because the trial placement of one fused unit
at SS did not close a 21x21 product with its alignment, sum and normalization
in three cycles of 909 ps. Every unit keeps a one-hot residue register of its
own, so the operand selects, the pairing flag and the result enables of a
unit come from registers next to it and fan out to that unit alone. Arrays ``2u`` and ``2u + 1`` form fused unit ``u``,
which adds their two terms in its sum stage for a ``DOT`` and normalizes each
term alone for two ``MUL``. A value is kept in a register of the unit that
made it for 8 cycles, until the next step makes it again.

The reservation table gives the result of the operation that each unit
starts in each residue. Of the 64 product slots 40 are used, and the two
adders are busy in every residue.

=======  ==========  ========  ==========  =======  ============  =======  =========  =========
unit     0           1         2           3        4             5        6          7
=======  ==========  ========  ==========  =======  ============  =======  =========  =========
array 0  ``theta1``  ``d2_z``  ``d1_dot``  ``sn2``  ``s_theta2``  .        .          ``b_dot``
array 1  ``theta2``  ``d1_z``  ``d1_dot``  ``sn2``  .             .        .          ``b_dot``
array 2  .           .         ``n1``      ``cs1``  .             .        .          .
array 3  ``dz1``     .         ``n1``      ``cs1``  ``s_theta1``  .        .          .
array 4  ``dy1``     ``dx1``   ``d2_dot``  ``sn1``  .             ``det``  .          .
array 5  ``dy1``     ``dx1``   ``d2_dot``  ``sn1``  .             ``det``  .          ``dz2``
array 6  ``dx2``     ``dy2``   ``n2``      ``cs2``  .             ``q1``   ``step1``  .
array 7  ``dx2``     ``dy2``   ``n2``      ``cs2``  .             ``q2``   ``step2``  .
adder 0  ``ry``      ``h1``    ``s2'``     ``pz2``  ``py1``       ``pz1``  ``py2``    ``rz``
adder 1  ``d2``      ``h2``    ``s1'``     ``B``    ``px2``       ``px1``  ``d1``     ``rx``
seed     .           ``y``     .           .        .             .        .          .
=======  ==========  ========  ==========  =======  ============  =======  =========  =========

The schedule below lists every operation with its start and ready cycles, in
the order of its start. Operands are given in the order of the array ports,
so some products and sums appear swapped against section 6.2, which leaves
every result unchanged. ``s_theta`` is ``MUL(s, theta)``, ``dx``, ``dy`` and
``dz`` are the terms of ``px``, ``py`` and ``pz`` added to the track
position, ``b_dot``, ``d1_dot`` and ``d2_dot`` the ``DOT`` terms of ``B``,
``d1`` and ``d2``, ``d1_z`` and ``d2_z`` their ``MUL`` terms, and ``y`` the
seed. Track fields carry the helix number (``c01`` is ``c0`` of helix 1).

============  ==========================================  ===========  =====  =====
result        operation                                   unit         start  ready
============  ==========================================  ===========  =====  =====
``theta1``    ``MUL(s1, kappa1)``                         array 0          0      4
``theta2``    ``MUL(kappa2, s2)``                         array 1          0      4
``s_theta2``  ``MUL(theta2, s2)``                         array 0          4      8
``s_theta1``  ``MUL(s1, theta1)``                         array 3          4      8
``q1``        ``MUL(theta1, theta1)``                     array 6          5      9
``q2``        ``MUL(theta2, theta2)``                     array 7          5      9
``dz2``       ``MUL(s2, t2)``                             array 5          7     11
``dz1``       ``MUL(s1, t1)``                             array 3          8     12
``dy1``       ``DOT(s1, n01, HALF(s_theta1), c01)``       arrays 4, 5      8     12
``dx2``       ``DOT(s2, c02, HALF(s_theta2), NEG(n02))``  arrays 6, 7      8     12
``h1``        ``ADD(ONE, NEG(HALF(q1)))``                 adder 0          9     11
``h2``        ``ADD(ONE, NEG(HALF(q2)))``                 adder 1          9     11
``dx1``       ``DOT(s1, c01, HALF(s_theta1), NEG(n01))``  arrays 4, 5      9     13
``dy2``       ``DOT(HALF(s_theta2), c02, s2, n02)``       arrays 6, 7      9     13
``pz2``       ``ADD(z02, dz2)``                           adder 0         11     13
``sn2``       ``DOT(theta2, c02, n02, h2)``               arrays 0, 1     11     15
``cs1``       ``DOT(c01, h1, n01, NEG(theta1))``          arrays 2, 3     11     15
``sn1``       ``DOT(h1, n01, theta1, c01)``               arrays 4, 5     11     15
``cs2``       ``DOT(h2, c02, NEG(theta2), n02)``          arrays 6, 7     11     15
``py1``       ``ADD(y01, dy1)``                           adder 0         12     14
``px2``       ``ADD(x02, dx2)``                           adder 1         12     14
``pz1``       ``ADD(dz1, z01)``                           adder 0         13     15
``px1``       ``ADD(dx1, x01)``                           adder 1         13     15
``py2``       ``ADD(dy2, y02)``                           adder 0         14     16
``rz``        ``ADD(pz1, NEG(pz2))``                      adder 0         15     17
``rx``        ``ADD(px1, NEG(px2))``                      adder 1         15     17
``b_dot``     ``DOT(cs2, cs1, sn1, sn2)``                 arrays 0, 1     15     19
``ry``        ``ADD(py1, NEG(py2))``                      adder 0         16     18
``d2_z``      ``MUL(t2, rz)``                             array 0         17     21
``d1_z``      ``MUL(t1, rz)``                             array 1         17     21
``d1_dot``    ``DOT(rx, cs1, sn1, ry)``                   arrays 0, 1     18     22
``d2_dot``    ``DOT(rx, cs2, sn2, ry)``                   arrays 4, 5     18     22
``B``         ``ADD(X, b_dot)``                           adder 1         19     21
``det``       ``DOT(A, C, B, NEG(B))``                    arrays 4, 5     21     25
``d1``        ``ADD(d1_z, d1_dot)``                       adder 1         22     24
``d2``        ``ADD(d2_z, d2_dot)``                       adder 1         24     26
``y``         ``SEED(det)``                               seed            25     30
``n1``        ``DOT(B, d2, NEG(d1), C)``                  arrays 2, 3     26     30
``n2``        ``DOT(A, d2, NEG(d1), B)``                  arrays 6, 7     26     30
``step1``     ``MUL(n1, y)``                              array 6         30     34
``step2``     ``MUL(n2, y)``                              array 7         30     34
``s2'``       ``ADD(s2, step2)``                          adder 0         34     36
``s1'``       ``ADD(s1, step1)``                          adder 1         34     36
============  ==========================================  ===========  =====  =====

The context of a step, its track fields and the results of the step move
through the cycles listed below. The context ring has five stages, and stage
``j`` holds the context whose step is in cycles ``8j`` to ``8j + 7``, so the
context values (``s``, ``kappa``, ``A``, ``C``, ``X``) are read from the
stage that matches the cycle.

=======  ==================================================================
cycle    event
=======  ==================================================================
0        step issued from ring stage 0 (``count_step`` in cycle 1)
3        track banks read at both indices of the pair
6        track words returned, taken into float form
7        track fields ready, held to cycle 14
32       ``det`` tested against ``DETERMINANT_FLOOR``
34       ``step1`` and ``step2`` tested against ``STEP_THRESHOLD``
35       outcome decided (section 6.3)
36       write-back: outcome, candidate fields and ``s1'``, ``s2'``, and a
         credit returned for a pair that ended without a record
37       ``candidate_valid`` for a converged pair, ``count_rejected_lane``
         for a pair that ended without a record
38       the slot is offered when the pair ended or the stage was empty,
         and the scheduler admits a staged pair if a credit is free
39       ring turns: stage 4 returns to stage 0 with ``s1'``, ``s2'`` and
         one more step, or with the admitted pair at ``s1 = s2 = 0``
=======  ==================================================================

A value that is read later than 8 cycles after it is ready passes into
copies that load with it, each holding it one interval longer. The candidate
fields (``px``, ``py``, ``pz``, ``cs``, ``sn`` of both helices) have two
copies, ``t1`` and ``t2`` one, and the raw ``tan_lambda`` and ``q_over_pt`` of
the candidate record three. The lane checks its table when it is elaborated,
and an assertion fails when two operations meet on one array, adder or seed
in one residue, when an operand is selected before it is ready or after its
last copy, or when a result misses its test or the write-back. A second
assertion fails when a write-back does not come exactly 36 cycles after its
issue, and a third when a pair is admitted outside its lane's slot. These
two, like every assertion of the design that is checked while it runs, are
off from a rise of ``scan_en`` until the next reset, since scan loads the
gated registers with arbitrary values.

7. Floating-point throughput
============================

Each lane issues one step every 8 cycles, so a pair that needs ``n`` steps costs
``8n / LANES`` cycles of lane time. Two lanes can take a pair every 4
cycles, faster than the staging's pace (section 6.1), so at ``LANES = 2`` a
pair that ends after one step costs 5 cycles.

No pair of the next event starts before the last pair of an event has ended
(section 6.5), so each event boundary costs issue slots in three parts. The
other ``5 * LANES - 1`` contexts idle while the last pair ends, at most five
rotations when it takes six steps after every other pair has ended. The next
event's first step is issued 64 cycles after the last step of the event
before (the end pulse 44 cycles after that step, and the first pair's
fetch, constants and admission 20 more), and the contexts refill at the
staging's pace, which loses about 3 slots at two lanes and none at one.
The parts and the bound for each lane count are given below, with the least
event size for which the bound leaves a 95% share.

========  ==================  ===============  ========  ===============  =================
LANES     idle contexts       gap              refill    boundary, up to  events for 95%
========  ==================  ===============  ========  ===============  =================
1         20 slots            7 slots          0         27 slots         513 step slots
2         45 slots            15 slots         3 slots   63 slots         1,197 step slots
========  ==================  ===============  ========  ===============  =================

The share of issue slots that carry a step must be at least 95% over a
sustained workload whose events hold at least 1,000 step slots at
``LANES = 1`` and at least 1,200 at ``LANES = 2``.

8. Selection unit
=================

8.1 Windows
-----------

The selection unit takes one converged pair every ``8 / LANES`` cycles (its
initiation interval) and one event trailer at any time at least 4 cycles
after the pulse before it. Its arithmetic is given here; its schedule in
section 8.2. Positions and
directions are first taken to fixed point with truncation toward zero, for
each track ``i``::

    X_i = clamp(trunc(G(px_i) / 2^16), 22)      2 um
    Y_i = clamp(trunc(G(py_i) / 2^16), 22)
    Z_i = clamp(trunc(G(pz_i) / 2^16), 22)
    C_i = clamp(trunc(G(cs_i) / 2^12), 14)      Q.12
    S_i = clamp(trunc(G(sn_i) / 2^12), 14)
    T_i = tan_lambda_i                          Q4.12
    w_i = |q_over_pt_i|

Distance of closest approach, with ``DCA_CUT`` in 2 um units::

    D2 = (X1 - X2)^2 + (Y1 - Y2)^2 + (Z1 - Z2)^2
    dca_ok = D2 <= DCA_CUT^2

Decay vertex relative to the primary vertex (``VERTEX_X``, ``VERTEX_Y``,
``VERTEX_Z``, signed, 2 um units), and the transverse decay radius window
(``RADIUS_MIN`` and ``RADIUS_MAX`` in 32 um units)::

    Qx = trunc((X1 + X2) / 2) - VERTEX_X      (Qy, Qz alike)
    R2 = Qx^2 + Qy^2
    radius_ok = (16 RADIUS_MIN)^2 <= R2 <= (16 RADIUS_MAX)^2

Momenta are scaled by ``W = w1 w2`` so that no reciprocal is needed. Each
track's momentum in GeV times ``W / 2^12`` is ::

    M_i = (trunc(C_i w_j / 2^12), trunc(S_i w_j / 2^12), trunc(T_i w_j / 2^12))

with ``j`` the other track. Pointing, with ``P = M_1 + M_2``, ``Qp = trunc(Q / 16)``
(each component) and ``POINTING_COS2`` the squared cosine limit in Q0.16::

    dot = P . Qp
    pp  = (P . P) >> 10
    qq  = (Qp . Qp) >> 10
    dd  = dot >> 10
    point_ok = dot > 0 and dd^2 * 2^16 >= POINTING_COS2 * pp * qq

Invariant mass, for each hypothesis with daughter masses ``(mp, mn)`` on the
positive and negative track and window ``[LOW, HIGH]`` (squared masses in
Q2.14 GeV^2):

============  ================  ================  ===========================
hypothesis    positive track    negative track    window
============  ================  ================  ===========================
K0S           pion              pion              ``K0S_LOW``, ``K0S_HIGH``
Lambda        proton            pion              ``LAMBDA_LOW``, ``LAMBDA_HIGH``
anti-Lambda   pion              proton            ``LAMBDA_LOW``, ``LAMBDA_HIGH``
============  ================  ================  ===========================

The squared daughter masses are fixed: pion 319 and proton 14423 (Q2.14). Then ::

    N_i     = M_i . M_i
    Dp      = M_1 . M_2
    Wt      = (W * W) >> 24
    ms(m2)  = (Wt * m2) >> 14
    sh      = max(0, bitlen(max(N_1, N_2) + ms(14423)) - 26)
    e1      = (N_1 + ms(mp)) >> sh
    e2      = (N_2 + ms(mn)) >> sh
    K(b)    = trunc(Wt * (b - mp - mn) / 2^15)
    qb      = min(max(trunc((Dp + K(b)) / 2^sh), -2^26), 2^26)
    high_ok = q_high >= 0 and e1 e2 <= q_high^2
    low_ok  = q_low <= 0 or e1 e2 >= q_low^2

These follow from ``M^2 = mp + mn + 2 (E1 E2 - p1 . p2)`` with both sides
squared. ``bitlen(v)`` is the number of bits of ``v`` (zero for zero). The
shift ``sh`` is one for the whole candidate and brings the largest energy term,
that of a proton on the faster track, to 26 bits, so that the test keeps its
precision at every momentum. Every ``e`` then fits in 26 bits, and a ``qb``
outside 27 bits decides its compare alone, which the limit keeps. A hypothesis passes when ``high_ok`` and ``low_ok`` both hold. A
candidate is accepted when ``dca_ok``, ``radius_ok`` and ``point_ok`` hold and
at least one hypothesis passes, and it then gives one candidate record
(section 3.6).

8.2 Shared schedule
-------------------

At ``LANES = 1`` a lane writes back at most once every 8 cycles, at a fixed
residue of its interval counter (section 6.4), so candidates come at least 8
cycles apart. The unit then forms its 48 products on 7 shared multipliers
and the constant-coefficient energy unit, against 12 multipliers and the
energy unit at an interval of 4. The cycle of a pulse is cycle 0. Every
product is a three-stage multiply-accumulate: operands are registered at the
end of the issue cycle ``c``, the compressor tree takes the addend in
``c + 1``, and the final adder writes the result register at the end of
``c + 2``, so the result is read in cycle ``c + 3``. An accumulating
operation adds, in its own final adder stage, the result of the operation
issued one cycle before it, which was written at the end of ``c + 1``.

**Windows, not phases.** Each shared unit serves one candidate inside a
window of at most 8 consecutive issue cycles, and the windows are fixed
offsets from the candidate's own cycle 0. A later candidate comes at least 8
cycles later, so its window on any unit starts after the earlier one's ends,
whatever the spacing and the phase. No candidate waits: every one starts in
the cycle it arrives, and the unit is never busy for it. Every value register
is written once per candidate and read at most 8 cycles after its write, so
the next candidate's write comes after the last read. A value needed later
is copied: the coarse vertex ``Qp`` is written in cycle 6 and read in cycles
7 to 13, ``Dp`` is copied in cycle 18 for the bound addends of cycles 20 to
23, and ``dot > 0`` is copied in cycle 24 for the pointing compare in cycle
29. The ``dca_ok`` and ``radius_ok`` flags and the record's vertex fields join
the record stages in cycle 12.

Trailers use no multiplier. The record fields move through stages 4 cycles
apart (written in cycles 0, 4, 8, ..., 28), which pulses at least 4 apart
never overtake. Every pulse decides in cycle 31 and gives its outputs in
cycle 32, so records, trailers, credits and counts leave in the order of
their pulses. A trailer takes its event's candidate count in its own cycle
31, when every candidate of the event, the last one at least 4 cycles ahead,
has been decided.

The table gives the issue cycle of every operation and the cycle ``r`` in
which its result is read. Three-term chains run x, y, z. ``e(x)`` is
``(x >> sh)`` (section 8.1). ``pp`` is ``(N_1 + N_2 + 2 Dp) >> 10``, which
equals ``(P . P) >> 10`` exactly and is formed in cycle 15.

==========  ==========  ======  ===========================================  ======
unit        width       cycle   operation                                    r
==========  ==========  ======  ===========================================  ======
momentum    17 x 17     1       ``C1 w2`` (M1 x)                             4
momentum                2       ``C2 w1`` (M2 x)                             5
momentum                3       ``S1 w2`` (M1 y)                             6
momentum                4       ``S2 w1`` (M2 y)                             7
momentum                5       ``T1 w2`` (M1 z)                             8
momentum                6       ``T2 w1`` (M2 z)                             9
momentum                7       ``w1 w2 = W``                                10
distance    21 x 21     2 to 4  ``D2``: separations squared                  7
distance                5, 6    ``R2``: decay vertex x and y squared         9
distance                7 to 9  ``Qp . Qp``: coarse vertex squared           12
norm A      20 x 20     5       ``RADIUS_MIN^2``                             8
norm A                  6       ``RADIUS_MAX^2``                             9
norm A                  7 to 9  ``N_1``                                      12
norm A                  10 to   ``N_2``                                      15
                        12
norm B      20 x 20     6       ``DCA_CUT^2``                                9
norm B                  8 to    ``Dp = M_1 . M_2``                           13
                        10
norm B                  11 to   ``dot = P . Qp``                             16
                        13
weight      38 x 17     11, 12  ``W^2`` as high and low partial products      15
weight                  16, 17  ``pp qq`` as high and low partial products    20
energy      constant    16 to   ``N + ms(m)``: N1 proton, N2 proton,         19 to
                        19      N1 pion, N2 pion                             22
bound       38 x 17     19 to   ``Dp 2^15 + Wt (b - mp - mn)`` for            22 to
                        22      ``LAMBDA_HIGH``, ``LAMBDA_LOW``,              25
                                ``K0S_HIGH``, ``K0S_LOW``
bound                   23, 24  ``dd^2`` as high and low partial products     27
bound                   25, 26  ``POINTING_COS2 pp qq``, high and low part   29
mass        27 x 27     22      ``e(N1 + ms(p)) e(N2 + ms(pi))`` (Lambda)    25
mass                    23      ``e(N1 + ms(pi)) e(N2 + ms(pi))`` (K0S)      26
mass                    24      ``q^2`` of ``LAMBDA_HIGH`` less Lambda        27
mass                    25      anti-Lambda product less Lambda (delta)      28
mass                    26      ``q^2`` of ``LAMBDA_LOW`` less Lambda         29
mass                    27      ``q^2`` of ``K0S_HIGH`` less K0S              30
mass                    28      ``q^2`` of ``K0S_LOW`` less K0S               31
==========  ==========  ======  ===========================================  ======

The windows are: momentum 1 to 7, distance 2 to 9, norm A 5 to 12, norm B 6
to 13, weight 11 to 17, energy 16 to 19, bound 19 to 26 and mass 22 to 28.
``q`` of each limit is registered in cycles 23 to 26, one cycle after its
bound, and read by the mass unit in cycles 24 to 28. The bound's addend sets
its low 15 bits to ones when ``b < mp + mn``, so the shift by 15 truncates
``K(b)`` toward zero, and the division by ``2^sh`` truncates toward zero as a
step of its own (release 1.0 does the same).

Each unit's operand multiplexer is an AND-OR tree on one-hot selects from a
register of its own, loaded one cycle ahead from the candidate's cycle
register. No select drives more than one unit's multiplexers (at most 55
operand bits, at most 8 legs), and every path from a select through its
multiplexer into the operand register settles within one period: there is
no multicycle path. The settings squared are formed again for every
candidate, so a setting is read only while the candidate that uses it is in
flight. The working set changes only while no event is inside the engine,
and an event stays inside until its trailer is written (``set_release``,
sections 10.3 and 14.3), so the settings never change under a candidate.

The operand widths hold every value exactly. A separation beyond 17 bits
enters the distance unit as ``-2^16`` and a decay coordinate beyond 21 bits
as ``-2^20``, whose squares fail ``DCA_CUT`` and ``RADIUS_MAX`` for any
setting. ``dot`` needs 41 bits with its sign, so norm B keeps 46.

The window flags are held as below and read by the decision in cycle 31.

=====================================  ===============
flag                                   held from cycle
=====================================  ===============
``dca_ok``, ``radius_ok``              10
Lambda high                            28
anti-Lambda high                       29
Lambda and anti-Lambda low, ``point``  30
K0S high                               31
=====================================  ===============

**Checks in the design.** The unit asserts that two candidates never come
closer than the interval, that pulses are at least 4 cycles apart and never
coincide, that no shared unit is selected twice in one cycle, and that every
pulse, and only a pulse, gives its outcome (a record, or a credit for a
candidate that failed) exactly 32 cycles later unless a reset came between:
no candidate is dropped and none waits past its slot. The assertions are
off from a rise of ``scan_en`` until the next reset.

**Reset and scan.** A reset clears the cycle and select registers, so every
candidate in flight is dropped with no output, as the credits of the lane
scheduler are reset with it. A candidate writes every value register before
reading it, and the first operation of every chain does not accumulate, so
values left from before a reset are never used. A switch to scan in the
middle of a candidate shifts its registers, and the block is reset before
function resumes (section 19).

8.3 Two lanes
-------------

At ``LANES = 2`` candidates can come 4 cycles apart, and the unit keeps the
schedule of release 1.0: 12 multipliers and the energy unit, each serving one
operation in each phase of a four-cycle slot that starts on phase 0. A pulse
waits for the next phase 0, and the phase in which it arrived is added back
at the release, so every pulse gives its outputs 33 cycles after it arrives,
and order holds as at one lane. The top chooses the schedule from
``LANES``.

9. Result writer
================

Records are queued in the result FIFO (256 words) and drained on the result
stream. The FIFO is a single-port SRAM, so a write and a read cannot share a
cycle, and writes win. A register queue of four records ahead of the output
keeps the stream at one record per cycle between writes. ``res_ready`` loads
the output register directly. Because every pair holds a credit, the FIFO
never overflows and the lanes never stall on the result path.

10. Register file
=================

10.1 Access
-----------

The register file is an APB target with zero wait states in the ``pclk``
domain. Addresses are byte addresses of 32-bit registers, and bits 1:0 of
``apb_addr`` are ignored. A read of an address that is not listed returns
zero with ``apb_slverr`` high. A write to an unlisted address or to a
read-only register changes nothing and gives ``apb_slverr``.

10.2 Register map
-----------------

The registers are listed below, with their reset values.

=======  ======================  ====  ==========  ===============================
offset   name                    type  reset       content
=======  ======================  ====  ==========  ===============================
0x000    ``ID``                  RO    0x5630460L  ``L`` is ``LANES``
0x004    ``CONTROL``             RW    0           bit 0 ``APPLY``, bit 1 ``SNAPSHOT``
0x010    ``FIELD_SCALE``         RW    13021       u16, section 4
0x014    ``CURVATURE_SCALE``     RW    0x000508    step float, 1/(512 um) per c/GeV
0x018    ``PAIR_CUT``            RW    64          u16, 16 um
0x01C    ``STEP_THRESHOLD``      RW    0x040000    step float, 512 um units
0x020    ``DETERMINANT_FLOOR``   RW    0x004000    step float
0x024    ``DCA_CUT``             RW    250         u16, 2 um
0x028    ``RADIUS_MIN``          RW    16          u16, 32 um
0x02C    ``RADIUS_MAX``          RW    31250       u16, 32 um
0x030    ``POINTING_COS2``       RW    64233       u16, Q0.16
0x034    ``VERTEX_X``            RW    0           s16, 2 um
0x038    ``VERTEX_Y``            RW    0           s16, 2 um
0x03C    ``VERTEX_Z``            RW    0           s16, 2 um
0x040    ``K0S_LOW``             RW    3737        u16, Q2.14 GeV^2
0x044    ``K0S_HIGH``            RW    4389        u16, Q2.14 GeV^2
0x048    ``LAMBDA_LOW``          RW    20030       u16, Q2.14 GeV^2
0x04C    ``LAMBDA_HIGH``         RW    20761       u16, Q2.14 GeV^2
0x080    ``EVENTS``              RO    0           trailers written
0x084    ``TRACKS``              RO    0           tracks stored
0x088    ``DROPPED``             RO    0           tracks dropped
0x08C    ``PAIRS``               RO    0           pairs pushed to the pair FIFO
0x090    ``STEPS``               RO    0           steps issued, all lanes
0x094    ``CANDIDATES``          RO    0           candidate records written
0x098    ``REJECTED``            RO    0           pairs ended without a record
0x09C    ``CYCLES``              RO    0           ``clk`` cycles since the core
                                                     left reset
=======  ======================  ====  ==========  ===============================

Unused high bits of a register read as zero and are ignored on write. A
step-float setting may hold any 24-bit pattern and is used as ``G`` of its
bits. The settings are staged in the ``pclk`` domain and reach the core only through an
apply. The counters are 32 bits, wrap, and are read from the last snapshot.

10.3 Apply and snapshot
-----------------------

Writing 1 to ``APPLY`` starts an apply. The staged settings are held stable
and passed to the core through a four-phase handshake (request and
acknowledge as levels). The core copies them into a pending set within three
``clk`` cycles of seeing the synchronized request. ``APPLY`` reads 1 until the
handshake has returned to idle. The pending set becomes the working set in the
first cycle in which no event is inside the engine. An event is inside from
its first track to its trailer. Meanwhile the loader closes ``trk_ready`` once
the event that it is loading has ended, so the event being loaded when the
core copies the request finishes under the old settings and the next one
starts under the new (interface specification, section 3.3).

Writing 1 to ``SNAPSHOT`` copies every counter in one ``clk`` cycle into
snapshot registers, through a four-phase handshake of its own, and
``SNAPSHOT`` reads 1 until it has returned to idle. The counter registers then
read the copied values. While ``APPLY`` reads 1, writes to the settings and to
``APPLY`` are ignored with ``apb_slverr``, and so are writes to ``SNAPSHOT``
while it reads 1.

11. Clocks, resets and modes
============================

11.1 Clocks
-----------

The block has two clocks, asynchronous to each other. Either clock may run
at any period longer than its rated one, with any phase and ratio to the
other, and may stop while no reset is asserted.

=========  =========  ==========  ==========  ==================================
clock      port       func        shift       domain
=========  =========  ==========  ==========  ==================================
``clk``    ``clk``    909 ps      10 ns       everything but the APB side
``pclk``   ``pclk``   10 ns       10 ns       register file APB side
=========  =========  ==========  ==========  ==================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in both
modes. Crossings between the domains are the four-phase handshakes and the
data buses that they hold stable.

11.2 Resets
-----------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
passes a two-stage synchronizer, and every register uses a synchronous reset.
The ready output of a domain (``trk_ready``, ``apb_ready``) falls one cycle
before the reset reaches the rest of the logic, so no handshake completes on or
after the edge that resets it. A transfer accepted in the cycles between the
assertion of the reset pin and that edge is discarded.

============  ======================================  =============================
reset         effect                                  minimum low time
============  ======================================  =============================
``rst_n``     engine emptied: tracks, pairs and       100 ``clk`` cycles and
              records in flight are discarded,        8 ``pclk`` cycles
              ``res_valid`` low, event number and
              counters zero, working settings
              back to their reset values, a
              pending update dropped
``presetn``   APB side back to reset values,          8 ``pclk`` cycles
              staged settings included, handshakes
              in progress return to idle, the core
              keeps running with its working set
============  ======================================  =============================

After ``rst_n`` alone the settings programmed on the APB side are not in use
until the next apply. The core's snapshot registers have no reset and change
only on a new snapshot request, so a ``rst_n`` that meets a snapshot cannot mix
old and cleared bits in a value that APB reads. The APB side's copies of them
are reset by ``presetn`` and read zero until the first snapshot.

11.3 Modes
----------

============  ================  ============  ==================================
mode          SDC               case          purpose
============  ================  ============  ==================================
``func``      functional        scan_en = 0   mission mode at 1.1 GHz
``shift``     scan shift        scan_en = 1   shift every chain at 100 MHz
============  ================  ============  ==================================

12. Memories
============

The ten SRAMs are ASAP7 abstract SRAMs, each behind a wrapper and a
registered port. Address, data and enables come from the port's request
register, and read data is captured in a register next to the macro, so a read
requested in cycle ``t`` gives its data in cycle ``t + 3``. Their Liberty is
typical-only, so their timing carries a 10% derate and every figure that
rests on it is an estimate.

=============================  ====================  ==============  ===============  ==============
instances                      macro                 size (um)       written by       read by
=============================  ====================  ==============  ===============  ==============
``u_track_{pos,neg}{0,1}``     ``fakeram_256x128``   16.72 x 84.00   loader           lane scheduler
``u_circle_{pos,neg}{0,1}``    ``fakeram_256x64``    16.72 x 42.00   loader           pair generator
``u_pair_fifo``                ``fakeram7_256x32``   8.36 x 42.00    pair generator   lane scheduler
``u_result_fifo``              ``fakeram_256x64``    16.72 x 42.00   selection unit   result writer
=============================  ====================  ==============  ===============  ==============

13. Lane count
==============

``LANES`` is set to 1. The first synthesis of the full design with the flow's
Yosys script (ASAP7 LVT, SS, before the scan swap) gave the counts of
release 1.0 below. Release 1.1 shares the selection unit's multipliers at
one lane (section 8.2) and keeps release 1.0's unit at two lanes.

=========  ===========  ===========  ====================  =========================
release    ``LANES``    cells        standard-cell area    notes
=========  ===========  ===========  ====================  =========================
1.0        1            138,230      17,567 um2            first synthesis; 140,766
                                                           at the RTL freeze
1.0        2            184,739      23,116 um2            over 1.5 times the
                                                           planned 140,000 cells
1.1        1            128,582      16,167 um2            trial t12
1.1        2            188,812      23,647 um2            ``make synth-lanes2``
=========  ===========  ===========  ====================  =========================

All are far above the estimate of about 50,000 cells, and one lane is the
nearer. The planned size was corrected from the first synthesis to 140,000
cells, next to the estimate of about 50,000. Synthesis may give up to 1.5
times the planned size, buffers and ties aside. The exact integer arithmetic
of the specification sets the size: the loader's exact reciprocal and center
products take about 15,600 cells, the pair generator's squares about 10,300,
and each lane with the scheduler about 45,000. The selection unit took about
49,000 cells in release 1.0 at one candidate every 4 cycles. At one lane,
candidates come at most every 8 cycles, and release 1.1 shares its
multipliers over 8 cycles: 8 units in place of 13, and 12,184 cells fewer for
the block. The area breakdown (``doc/area_breakdown.rst``) gives every unit
by kind.

14. Unit boundaries
===================

14.1 Hierarchy
--------------

The top ``v0f`` holds the reset synchronizers, the eight bank ports
(``sram_port``), the pair FIFO (``sram_fifo``) and the units below. The lanes
sit inside the lane scheduler, and the result FIFO inside the result writer.

=====================  ====================  ==========================================
instance               module                content
=====================  ====================  ==========================================
``u_track_loader``     ``track_loader``      skid buffer, reciprocal, circle, bank writes
``u_pair_generator``   ``pair_generator``    combination walk, separation test
``u_pair_fifo``        ``sram_fifo``         pair FIFO, reads win
``u_lane_scheduler``   ``lane_scheduler``    staging, contexts, credits, ``newton_lane``
``u_selection_unit``   ``selection_unit``    windows, records, trailers
``u_result_writer``    ``result_writer``     ``u_result_fifo`` (writes win), output register
``u_register_file``    ``register_file``     APB, settings, counters, handshakes
=====================  ====================  ==========================================

14.2 Common signals
-------------------

Every unit has ``clk``, ``reset`` (the registered core reset, high active, one
cycle after the synchronizer output) and ``test_enable`` (``scan_en``, for its
clock gates). A unit with a ready output to a port also has ``reset_early``,
the synchronizer output itself. The four banks of one kind are numbered by
``{set, charge}``: 0 is positive set 0, 1 negative set 0, 2 positive set 1 and
3 negative set 1. Bank port requester ``a`` is the writer and ``b`` the
reader. A request given in cycle ``t`` returns read data in cycle ``t + 3``.
Pulses named ``count_*`` increment the counters of section 10.2 by one.

14.3 Signals between units
--------------------------

The signals between units are listed below. ``settings`` is the working set
(``v0f_pkg::settings_t``).

==============================  =======================  =======================  ==========================================
signal                          from                     to                       meaning
==============================  =======================  =======================  ==========================================
``track_write_enable[3:0]``     loader                   track bank ports (a)     write one bank
``track_write_address[7:0]``    loader                   track bank ports (a)     index
``track_write_data[127:0]``     loader                   track bank ports (a)     track word
``circle_write_enable[3:0]``    loader                   circle bank ports (a)    write one bank
``circle_write_address[7:0]``   loader                   circle bank ports (a)    index
``circle_write_data[63:0]``     loader                   circle bank ports (a)    circle word
``event_valid``                 loader                   pair generator           an event is stored, with its summary
``event_summary``               loader                   pair generator           ``event_summary_t``
``event_ready``                 pair generator           loader                   summary taken
``circle_read_enable[3:0]``     pair generator           circle bank ports (b)    read one bank
``circle_read_address_pos``     pair generator           positive circle banks    index ``i``
``circle_read_address_neg``     pair generator           negative circle banks    index ``j``
``circle_read_data[3:0]``       circle bank ports        pair generator           64 bits each
``pair_push_*``                 pair generator           pair FIFO                valid, data, ready
``pair_pop_*``                  pair FIFO                lane scheduler           valid, data, ready
``track_read_enable[3:0]``      lane scheduler           track bank ports (b)     read one bank
``track_read_address_pos``      lane scheduler           positive track banks     index 1
``track_read_address_neg``      lane scheduler           negative track banks     index 2
``track_read_data[3:0]``        track bank ports         lane scheduler           128 bits each
``candidate_valid``             lane scheduler           selection unit           a converged pair
``candidate``                   lane scheduler           selection unit           ``candidate_t``
``event_end_valid``             lane scheduler           selection unit           every pair of the event has ended
``event_end_summary``           lane scheduler           selection unit           ``event_summary_t`` of the token
``record_valid``                selection unit           result writer            one record
``record_data[63:0]``           selection unit           result writer            bit 63 marks the trailer
``set_release``                 selection unit           loader                   the trailer of a set's event is written
``set_release_index``           selection unit           loader                   that set
``credit_return_selection``     selection unit           lane scheduler           a candidate failed the windows
``credit_return_writer``        result writer            lane scheduler           a record left on the result stream
``engine_empty``                loader                   register file            no event is inside the engine
``update_pending``              register file            loader                   a pending set waits for the boundary
``settings``                    register file            all units                working set
==============================  =======================  =======================  ==========================================

The rules below hold on these signals:

* ``candidate_valid`` and ``event_end_valid`` are single-cycle pulses, never
  high in the same cycle, at least 4 cycles apart. Two ``candidate_valid``
  pulses are at least ``8 / LANES`` cycles apart. ``event_end_valid`` comes
  after the last candidate of its event.
* The selection unit takes every pulse, and the result writer takes every
  record, with no ready. The credits make room for them.
* The lane scheduler holds ``RESULT_CREDITS = 256`` credits after reset and
  takes one for each pair it admits and one for each token. It gets one back
  from its own lanes for each pair that ends without a record, and one on
  each ``credit_return_*`` pulse. The result writer holds 256 FIFO words and
  four queue registers, so a record always finds room.
* ``count_*`` pulses: ``count_track_stored``, ``count_track_dropped`` (loader),
  ``count_pair`` (pair generator), ``count_step`` and ``count_rejected_lane``
  (lane scheduler), ``count_candidate``, ``count_rejected_selection`` and
  ``count_event`` (selection unit). Two of them may meet in one cycle.

15. Floorplan
=============

15.1 Outline
------------

The block is a rectangle of 1.4:1 at 53% utilization, where utilization is
the area of standard cells (taps included, fill and decap excluded) and
macros over the core area. The outline of release 1.1 was fixed at its RTL
freeze from the shared selection unit's trial (section 15.2). It is given
below as lower-left and upper-right corners.

=======  ==================  ======================  =============
item     lower left (um)     upper right (um)        area (um2)
=======  ==================  ======================  =============
die      0.000, 0.000        274.320, 196.560        53,920.3
core     1.080, 1.080        273.240, 195.480        52,907.9
=======  ==================  ======================  =============

The core holds exactly 720 rows of 0.270 um and 5,040 sites of 0.054 um. The
die area must lie between 53,850 and 54,000 um2. Each cell counts with the
area of its LEF outline. The placed and routed design must stay within one
percentage point of the target, so its utilization lies between 52.0% and
54.0%. Release 1.0 has a die of 282.636 x 202.500 um (57,233.8 um2), sized
in the same way from its run f3.

15.2 Derivation
---------------

The outline comes from the area measured on the placed database of trial
t12 (the frozen RTL, placed on this outline at a density of 0.50), grown by
the share that release 1.0 gained from placement to its final database (run
r1: 51.8% placed, 53.21% final, so 4.04% of the standard-cell area), and
sized as in the table below.

=========================================  ==========================
item                                       value
=========================================  ==========================
standard cells with taps (trial t12)       17,951.8 um2
grown by 4.04% to the final database       18,677.1 um2
ten macros                                 9,480.2 um2
core area at 53%                           53,126.9 um2
core height at 1.4:1                       194.802 um
core height, whole row pairs (down)        194.400 um (360 pairs)
core width, 1.4 times the height           272.160 um (5,040 sites)
core area                                  52,907.9 um2
estimated final utilization in this core   53.22%
margin, core to die edge                   1.080 um on each side
die                                        274.320 x 196.560 um
=========================================  ==========================

The height is rounded to an even number of rows, and 1.4 times that height
falls on the site grid exactly (1.4 times a row pair is 14 sites).

15.3 Macro row
--------------

All ten SRAMs sit in one row along the north edge, west to east in data-flow
order. The top edge of the row is 0.024 um below the core's top edge, which
puts the macros' M4 pins on the M4 tracks. The row contains the circle group
(two columns, set 0 over set 1, the positive column placed FN and the
negative column N so that their pins face one 12 um channel), the pair FIFO
(FN, with a channel of its own), the two track pairs (positive FN, negative
N, pins facing a 12 um channel) and the result FIFO (FN, facing the free
strip east of the row, where the result writer sits). The row is 185.4 um
long and leaves an 86.8 um strip on the east side (95.1 um in release 1.0). Macro backs stand 4 um
apart.

In each circle column, set 1 stands 0.048 um below set 0. The ``rd_out[0]``
pin of the upper macro (net ``read_data[0]``) lies 0.048 um above its lower
edge, and the M4 obstruction of the lower macro counts as wide metal, which needs
0.072 um of spacing. A gap of one M4 pitch gives 0.096 um and keeps the pins
of both macros on the M4 tracks. The supply stripes at the facing edges of
the two macros (VSS of the upper, VDD of the lower) then also stand 0.096 um
apart.

A halo of 2 um surrounds each macro on the sides away from the core edge.
The pin channels carry a partial placement blockage of 50% during global
placement, and the placed channels are held under 50% cell density.

15.4 Pins and layers
--------------------

Track ports are on the west edge, result ports on the east edge, and APB,
clocks, resets and scan on the south edge, with ``clk`` and ``pclk`` near its
middle. Signals use M1 to M7, with pins on M4 to M7.

The fitter abuts the west edge, so its output pins must meet the track pins
exactly. The track pins therefore stand in bus order on M6, one every
0.128 um (two M6 tracks), from ``trk_data[0]`` at y = 92.752 um up to
``trk_data[127]`` at 109.008 um, followed by ``trk_valid``, ``trk_last`` and
``trk_ready`` (109.392 um). The floorplan allows the group the west edge from
the core's bottom (1.08 um) to the halo under the circle columns
(109.41 um). The pin placer runs before any cell is placed and puts the group
at the top of that span, next to the macro row. The track loader's 128
input registers are placed between y = 96 and 152 um in run r2, along the
macro row and toward the track SRAMs that they feed. Section 2.2 of the integration notes lists
every pin from the final database, and the fitter's pin order follows it.

The result, APB and scan buses stand in bit order in the same way, bit 0
first from the bottom of the east edge or the west end of a span on the
south edge, with the handshake after the data. Each group is placed by the
pin placer inside its span, one pin every 0.128 um on the east edge and
every 0.128 um (APB) or 0.096 um (scan) on the south edge, as listed in the
following table.

============  ======  ===========================================  =====================
group         edge    order                                        span (um)
============  ======  ===========================================  =====================
track         west    ``trk_data[0:127]``, valid, last, ready      y 92.752 to 109.392
result        east    ``res_data[0:63]``, valid, last, ready       y 86.352 to 94.800
APB           south   ``apb_addr[0:11]``, ``apb_wdata[0:31]``,     x 118.480 to 128.720
                      ``apb_rdata[0:31]``, sel, enable, write,
                      ready, slverr
scan          south   ``scan_in[0:7]``, ``scan_out[0:7]``,         x 143.196 to 144.732
                      ``scan_en``
============  ======  ===========================================  =====================

``clk`` (x = 131.196 um) and ``pclk`` (137.168 um) stand between the APB
and scan groups, and ``rst_n`` and ``presetn`` follow ``scan_en``. The
floorplan check judges the order of every group.

16. Power grid
==============

16.1 Structure
--------------

Standard-cell rails are on M1 and M2 at every row boundary. M5 straps cross
the whole core, over the macros too, where they take up the SRAMs' M4 supply
stripes with two V4 cuts at each crossing. M6 and M7 straps carry the current
between M5 and the main mesh, which is on M8 (horizontal) and M9 (vertical).
The block's supply pins are its M9 straps. The layers are listed below, with
the width of each strap, the spacing between the VDD and VSS strap of a pair,
and the pitch of the pairs.

=====  ==========  ==========  ============  ==========  ========================
layer  direction   width (um)  spacing (um)  pitch (um)  connects down to
=====  ==========  ==========  ============  ==========  ========================
M1     horizontal  0.018       rails         0.540       cell pins
M2     horizontal  0.018       rails         0.540       M1
M5     vertical    0.120       0.096         2.160       M2 rails, SRAM M4 stripes
M6     horizontal  0.288       0.096         10.000      M5
M7     vertical    0.544       0.576         10.000      M6
M8     horizontal  1.600       0.400         20.000      M7
M9     vertical    1.600       0.400         20.000      M8
=====  ==========  ==========  ============  ==========  ========================

M6 and M7 carry straps of their own, because a via stack from M5 straight to
M8 leaves narrow M6 and M7 patches that break the kit's M6 width rule and its
V7 enclosure rule. Vias from M6 to M7 use a cut pitch of 0.078 um and from M8
to M9 0.114 um, because pdngen packs those cuts tighter than the kit's
spacing rules allow.

The via stacks from the M2 rails to M5 put their M3 and M4 pads on the
routing tracks. Each M3 pad then blocks exactly three M3 tracks and leaves
the required 0.018 um to a wire on the next one. The strap spacing of
0.096 um on M5 makes the width plus spacing six M3 pitches, so the VDD and
VSS straps of a pair stand alike on the M3 tracks.

16.2 Drop budget
----------------

The static drop must stay within 3% of the 0.7 V supply on each rail
(21 mV), measured from the block's M9 pins, at the workload's power with
3.0 mW for each 256x128 macro, 2.0 mW for each 256x64 and 1.2 mW for the
256x32 added. The SRAMs draw about two thirds of the block's power on 17% of
its core area, so the worst drop is found at an SRAM, and the worst standard
cell lies beside one. The block takes 2.0% of the limit, split over the
parts of the grid as below, and leaves 1.0% for the chip, whose drop from
its bumps to the block's pins adds to the block's.

Each part's share is the fall in the drop at the worst instance when that
part is given no resistance. The shares overlap, so they do not add up to the
whole.

==========================================  =======  ===============  ===============
part                                        budget   worst SRAM       worst cell
==========================================  =======  ===============  ===============
M1 and M2 rails, V1 to V3                   0.3%     0.02%            0.25%
SRAM connection: M4 stripes and V4          0.3%     0.21%            0.06%
M5 straps and V5                            0.5%     0.48%            0.34%
M6 and M7 straps, V6 and V7                 0.6%     0.52%            0.39%
M8 and M9 mesh and V8                       0.3%     0.17%            0.11%
block                                       2.0%     0.88%            0.71%
left for the chip                           1.0%
==========================================  =======  ===============  ===============

The figures are VDD drops at ``u_pair_fifo`` and at ``sram_clkbuf_3``. They
were measured on the routed database of run f3 with its grid replaced by
this one, at run f3's power (83.7 mW, 54.1 mW of it in the SRAMs), so they
are estimates until a routed run has this grid. The sign-off check on that
database read 0.88% on VDD and 0.78% on VSS, both at ``u_pair_fifo``.

The M6 and M7 pitch sets most of the SRAM drop. Over a macro, M6 feeds the
M5 straps only where an M7 strap crosses it. At a 20 um pitch of both, the
current of each SRAM entered its M5 straps near one edge and crossed the
macro on its M4 stripes, and the drop at ``u_circle_pos0`` was 3.30% on VDD
and 3.55% on VSS in run f3. The pitches tried on run f3's database gave the
VDD drops below.

=============  =============  ===========
M6 pitch (um)  M7 pitch (um)  VDD drop
=============  =============  ===========
20             20             3.30%
20             10             1.50%
20             5              1.13%
10             10             0.88%
10             5              0.69%
=============  =============  ===========

A 10 um pitch on both layers meets the budget with margin. It takes about
7% of the M6 tracks and 17% of the M7 tracks, and signals use little of M7.

16.3 Grid at the 1.1 outline
----------------------------

The grid keeps its structure and pitches on the smaller outline. The ten
SRAMs keep their power, their place in the macro row and the straps over
them, and the logic's current falls with its area, so the plan kept the
pitches. The release run r2 reads 0.874% on VDD and 0.752% on VSS, both
worst at the supply pins of the pair FIFO SRAM, where release 1.0 read
0.885% on VDD. That drop is set by the SRAMs' current in the macro row and
is the same on both outlines.

The closure run c14 of the candidate had read 1.016% on VDD at a clock tap
buffer (``clock_clk_tap_46``, BUFx12f, 34 uW) that placement had put beside
the SRAM branch buffer (``clock_clk_sram_branch_0``, BUFx24, 36 uW) at the
west end of a row segment below the pair FIFO. The rows there start at
48.5 um, at the edge of the circle column's halo. The nearest M5 strap
inside the segment stood 0.76 um east of the tap buffer, and the one 1.40 um
west of it lies over the halo, where no rail runs. The two buffers' current
therefore reached the grid along 0.018 um wide M1 and M2 rails, and the drop
fell from 7.1 mV at the tap buffer to 3.3 mV 1 to 2 um away and 2.0 mV 5 to
10 um away (``make drop-trace`` on c14's sign-off drop map). The pair FIFO's
own pin read 6.13 mV in c14, as in r2. The rise was this local rail
segment under two clock buffers, not the outline, the strap pitch or its
offset. In r2 the tap buffer stands 22 um further west, and the branch
buffer alone reads 4.96 mV at the same rail end. No rule keeps two clock
buffers off one rail end, so a later placement can repeat the c14 case,
within the block's 2.0% share. These figures are estimates.

17. Placement
=============

Global placement spreads the cells to a target density of 0.50, the
highest share of a placement bin that cells may take. The standard cells
cover about 41% of the core outside the macros, so a target
of 0.62 (release 1.0, with no stated reason) lets the placer pack the
middle of the core and leave its south-west, south-east and north-east
corners empty, as the release 1.0 picture shows. On this outline, trial t12
placed the frozen RTL at both targets; the results are below.

==================================  ==============  ==============
figure after placement (SS)         density 0.62    density 0.50
==================================  ==============  ==============
worst setup slack                   -7.1 ps         -1.7 ps
total negative slack                -13.7 ps        -3.0 ps
standard-cell and macro area        27,347 um2      27,432 um2
legalized wire length (HPWL)        586,010 um      642,461 um
empty corners                       three           none
==================================  ==============  ==============

At 0.50 the cells fill the core evenly, timing is better, and the area is
within 0.3%. The wire length is 9.6% longer, which costs switching power in
the wires; release 1.0 routed with no overflow and under 20% of its global
routing resources, so the longer wires find room. The figures rest on the
typical-only SRAM views and are estimates.

17.1 Register cloning
---------------------

Registers are cloned from placed timing, after timing-driven global
placement and before the scan chains are stitched. A ``clk`` register is
cloned when both of the following hold at SS on placement parasitics:

* its output reaches more than 24 loads, counted through buffers and
  without scan inputs, and
* the worst setup slack at its output is below 91 ps, a tenth of the
  period.

The slack bound covers what the later stages take from the worst path.
In run f3 the worst slack fell from -1.5 ps at the end of placement to
-64.1 ps at global routing. The fanout bound keeps each copy's net to one
group of nearby loads, which the flop drives without a buffer (no copy
needed one in the first placement with cloning).

The loads of a cloned register are cut into ``ceil(n / 24)`` groups by
location. A group is cut across its longer side, in proportion to the
groups that each part needs, so the groups are of nearly equal size. The
register keeps the group nearest to it, and each other group is driven by
a copy placed at the middle of that group. A copy has the register's cell
and shares its ``D``, ``CLK`` and ``SE`` nets, and it is named after the
register with ``_clone1``, ``_clone2`` and so on. Buffers between the
register and its loads are removed, and the repair that follows buffers
the new nets where the slew or capacitance limit needs it. The copies are
scan flops, and they are stitched into the chains like every other flop.

The placement stage lists every cloned register with its fanout and worst
slack after global placement, and each copy with its fanout and its worst
slack on the legal placement. In run f4 of release 1.0, 11 of the ``clk``
registers with more than 24 loads met the slack bound after global
placement (worst slack -19.0 ps, TNS -100 ps), and they received 92 copies,
57 of them for the core's registered reset; placement ended at -1.9 ps (TNS
-5.9 ps). In the 1.1 candidate (runs c11 and c14, one placement), 11
registers met it (worst slack -18.7 ps, TNS -167 ps) and received 84 copies,
55 of them for the registered reset. In release 1.1 (run r2), 9 registers
met it (worst slack -32.6 ps, TNS -1,104 ps) and received 28 copies. The
registered reset was not among them, and placement ended at -2.1 ps (TNS
-6.0 ps). In release 1.2 (run r3), with the spare islands in the
placement, 11 registers met it (worst slack -38.4 ps, TNS -389 ps) and
received 84 copies, 55 of them for the registered reset, and placement
ended at -1.8 ps (TNS -1.8 ps). In release 1.3 (run r5e, on the placement of
run r4), 7 registers met it (worst slack -28.3 ps, TNS -942 ps) and received
20 copies, none of them for the registered reset, and placement ended at
-1.5 ps (TNS -4.6 ps). These figures rest on the typical-only SRAM views and
are estimates.

17.2 Scan enable tree
---------------------

The ``scan_en`` port drives every test enable (``SE``) of the scan flops
and clock gates through a buffer tree that the placement stage builds by
location, once the chains are stitched. The tree is in the layout from
placement on, so that the router sees its wires. Its levels are listed
below.

=========  ==============  ============================================
level      cell            loads
=========  ==============  ============================================
leaf       BUFx4f          at most 32 test enables within 30 um
                           (width plus height)
trunk      BUFx12          at most 8 buffers of the level below, within
                           80 um at the first trunk level, twice the
                           span at each level above, up to one buffer
root       BUFx12          the top trunk buffer, placed beside the
                           ``scan_en`` port
=========  ==============  ============================================

Each buffer is placed at the middle of its loads and legalized with the
rest of the placement. The leaves are named ``scan_enable_leaf_N``.
Repair checks the tree with the case analysis on ``scan_en`` lifted.

Test enables added after placement, such as those of the clock gate copies
(section 18), join the nearest leaf that has fewer than 48 loads, so a leaf
holds 16 loads of margin over its build size. The limit on slew is 320 ps.
In run f4 placement built 658 leaves for 19,036 test enables, with a worst
slew of 137.5 ps at SS on placement parasitics. Once the tree stage had
joined its 1,491 gate copies and repaired the design with ``scan_en`` free,
the worst test-enable slew was 145.0 ps, and none was over the limit.

18. Clock tree
==============

``clk`` enters at the middle of the south edge, next to ``pclk``. Insertion
delay must be at most 350 ps and skew at most 80 ps over every register
clock pin and every SRAM clock pin, at every corner. Insertion is measured
from the ``clk`` port and skew is the spread of the late arrivals. The 80 ps
limit counts that spread, with one derate on every sink, because the 5% OCV
derate between early and late paths is already taken by the setup and hold
analysis of every path, and counting it here again would charge it twice.
``report_clock_latency`` subtracts the earliest arrival at the early derate
from the latest at the late derate, so it reads about a tenth of the
insertion more (87.1 ps against 52.4 ps at SS in release 1.0). The clock
tree check gives both figures at every corner, and a chip balancing its tree
to the block uses the first. The tree
is designed for 330 ps and 70 ps at SS, so that extraction and routing
detours stay inside the limits.

Every pin of the ``clk`` and ``pclk`` networks, the inputs of the tree's own
cells and the sinks alike, must switch within 80 ps at every corner, so the
limit binds at SS. A slow edge spends its time in the flat part of the
next cell's delay table, where the 5% OCV derate and any wire or load
difference move the arrival most, so it widens the skew toward the 80 ps
limit and lengthens the insertion toward 350 ps. Both SDCs set the limit on
the clock paths (``set_max_transition -clock_path``). OpenSTA's slew report,
which sign-off's electrical check reads, leaves that limit out (with 60 ps in
the SDC it listed no clock pin on run r3, while the worst read 76.0 ps at SS;
the trial was not repeated on run r5e, whose worst clock pin reads 74.6 ps at
SS), so the clock tree check judges the worst clock transition
at each corner against 80 ps. In release 1.1 the far quarter buffer's input
read 92.8 ps at SS (run r2), with every other clock pin under 80 ps, so the
centre now drives two half buffers, each of which drives two quarter buffers.

At the 1.1 outline the tree keeps its levels and cells. Its sinks fell by
6% (17,792 flops and clock gates at synthesis, against 18,944 in release
1.0) and the core's width and height by 3%, so each tap keeps about the same
number of clone groups and each level about the same span. The design
targets of 330 ps and 70 ps at SS stand.

18.1 Structure
--------------

The tree is built by script, with a fixed number of levels, and has no
buffers of a tree builder. Every register sits exactly one cell below a tap.
Each clock gate is copied once for every group of at most 16 of its
registers spanning at most 20 um (width plus height), and every copy is
placed at the middle of its group and shares the gate's enable and test
enable. The registers without a gate are grouped in the same way, each group
behind a balance buffer whose delay matches that of a gate copy within 2 ps.

Above the gate copies and balance buffers, every load of the root net is
found by query and split into groups of equal count by halving across the
longer side. One buffer is placed at the middle of each group's pins and
drives the group. The buffers of one level are then split the same way for
the level above, up to a single centre buffer. The root buffer beside the
port drives the centre buffer over the trunk.

The levels of ``clk`` are listed in the following table, with the counts
of run f4 (gate copies and balance buffers of both clocks). The half level
came with release 1.2, and run r5e has 1,796 gate copies and 301 balance
buffers on ``clk``.

=========================  ===================  =======  ======  ====================================
level                      cell                 count    fanout  placed at
=========================  ===================  =======  ======  ====================================
root                       BUFx24 SLVT          1        1       2 um inside the core, at the port
centre                     BUFx24 SLVT          1        2       middle of all leaf drivers
half                       BUFx24 SLVT          2        2       middle of its quarters
quarter                    BUFx24 SLVT          4        4       middle of its branches
branch                     BUFx16f SLVT         16       8       middle of its taps
tap                        BUFx12f SLVT         128      15-16   middle of its leaf drivers
gate copy                  ICGx4 SLVT           1,744    1-16    middle of its registers
balance buffer             BUFx4f SLVT          245      1-16    middle of its registers
=========================  ===================  =======  ======  ====================================

Only the clock cells of ``clk`` are SLVT, about 1.5% of the logic cells,
because the same tree in LVT needs 352 ps at SS. Repair never uses SLVT.
``pclk`` has the same structure in LVT, with a BUFx16f centre and four
BUFx12f taps over its 80 leaf drivers, since it has no insertion limit.

18.2 SRAM clock branches
------------------------

Each SRAM clock pin sits at the far end of its macro, at the top of a
channel. The SRAM clock pins are taken off before the gates are copied. The
SRAMs nearest to one quarter buffer share an SRAM branch buffer (BUFx24) on
that quarter's net, so that no register branch carries an SRAM load. Each
SRAM then has a feed buffer (BUFx12f) on its pin's column halfway up and a
clock buffer beside its pin. The path has as many cells as a register's
path. The clock buffer is the size, from BUFx6f to BUFx16f, whose late
arrival at SS comes closest to the mean late arrival of the ``clk``
registers without passing it. The SRAM's input hold (50 ps in its Liberty
view) therefore never meets a clock that is late against the mean register,
and hold repair pads the inputs from earlier registers.

18.3 Insertion budget
---------------------

The budget below takes Liberty delays of the listed cells at the stated
loads and Elmore wire delays at the M5 clock RC of the tree stage
(19.3 ohm/um, 0.172 fF/um), with the 5% late derate.

==============================  ========================  ======  ======  ======
level                           load                      SS ps   TT ps   FF ps
==============================  ========================  ======  ======  ======
port and root                   trunk, 20 fF              28.0    21.2    18.6
trunk wire                      105 um, one pin           24.0    24.0    24.0
centre                          4 quarters, 66 fF         71.0    61.4    56.0
quarter                         4 branches, 38 fF         47.4    38.0    32.6
branch                          8 taps, 45 fF             39.1    29.6    24.4
tap                             16 gate copies, 52 fF     47.6    36.0    29.7
gate copy                       16 registers, 18 fF       43.8    31.0    23.5
register pin wire               20 um                     2.5     2.5     2.5
total                                                     303.4   243.7   210.3
==============================  ========================  ======  ======  ======

The budget is that of release 1.1. The half level of release 1.2 adds one
BUFx24 stage and splits the centre's 66 fF load in two, which lengthens the
mean register arrival by about 10 ps on placement parasitics at SS (297.8
against 287.9 ps at the tree stage, run r3 against r2, and 295.1 ps in
run r4). Run r5 reused the tree stage's database of run r4, so release 1.3
(run r5e) has no figure of its own here.

Slew degradation along the wires adds about 13 ps at SS. The trunk nets
are wider on M6 and M7 than the estimate assumes (section 18.5), so the
trunk and centre wire delay falls on extracted parasitics.

18.4 Skew budget
----------------

The skew aim of 70 ps at SS is shared out as follows.

=====================================================  ======
source                                                 SS ps
=====================================================  ======
gate copy and balance buffer load, 1 to 16 registers   18
gate copy against balance buffer at equal load         2
tap load, 15 or 16 leaf drivers                        2
branch and quarter wire lengths                        30
SRAM branch against the register mean                  12
total                                                  64
=====================================================  ======

18.5 Trunk routing rule
-----------------------

The root net and the nets of the centre, half and quarter buffers carry a
non-default rule with doubled spacing on M5 to M7 and a width of 0.160 um on
M6 and M7, the first wide width of the kit's width table. Widths that are
even multiples of the minimum break the kit's M6 and M7 width rules, and
wide M5 jogs are not rectangles, so M5 keeps its minimum width. All other
clock nets keep the default rule. Clock nets are routed on M4 to M7.

18.6 Timing after the tree
--------------------------

The SDC is read again with ``::clock_tree_built`` set, so that clocks are
propagated and the port budgets count from the mean arrival at the
registers, before timing repair. Hold is repaired at SS and FF with a
10 ps margin, and the scan chains are reordered so that neighbours share a
leaf.

The ECO on the routed database repairs the ``clk`` input ports (``trk_valid``,
``trk_data``, ``trk_last`` and ``res_ready``) with 10 ps more, as if their data
came 10 ps earlier. Their budgets count from one register pin that the SDC
picks at the mean clock arrival, and the pick depends on the session. The
ECO holds SS and FF and reads the SDC before its extraction, while sign-off
times FF alone on its own extraction. In run c11 the ECO counted
``trk_data[71]`` from a pin at 167.5 ps and sign-off from one at 160.8 ps, so
a hold slack of +5.9 ps in the ECO read -0.8 ps at sign-off. The data path
(34.0 ps from the port to the D pin) and the capture latency (185.1 ps) were
the same in both reports. The two extractions also agree: on the final
database of run c14, the flow's SPEF and sign-off's give the same FF hold
slack on ``trk_data[71]`` to 0.1 fs (29.667 ps). The port's driving cell and
load come from the same SDC in both. Only a repair session with FF alone
would pick sign-off's pin, and the ECO must repair setup at SS in the same
session, so the margin stays on the ``clk`` input ports and on no other path.

Before its timing repair the ECO also holds the clock paths to their
limits on the routed wires of the stage before it, at SS. The driver of a
register clock pin over 55 ps (sign-off holds those pins to 60 ps at TT),
or of an input of a tree cell or a clock gate over 75 ps (5 ps under the
SDCs' 80 ps clock-path limit), is upsized one step within its family, for
up to three rounds; a driver keeps its threshold voltage. In run r5 this
took ``clock_clk_branch_7`` from BUFx16f to BUFx24 (the input of
``clock_clk_tap_56`` read 84.0 ps before and 79.0 ps after, in the ECO's
view) and ``clock_clk_tap_47`` and ``clock_clk_tap_62`` from BUFx12f to
BUFx16f. The ECO then routes every signal net again, clock nets included,
so an arrival below an upsized driver moves once more. In run r5 the flops
under ``clock_clk_tap_57`` got their clock 7.8 ps earlier at FF than the
repair had timed, and one path that the repair had left at its 10 ps
margin (``u_track_pos0.request_write_data_q[11]`` to the write data of its
SRAM) missed hold by 0.4 ps. Release 1.3 mends it by the metal-only patch
``eco/hold_track_write_data_11.patch``, which puts a spare buffer into
that path (section 20.6).

19. Scan, clock gating and threshold voltage
============================================

Every register is scanned. Synthesis maps flops to DFFHQN cells, and an odb
script swaps every one for its SDFH scan twin before global placement,
keeping the inverted output. Eight chains are stitched by location after
global placement, the copies made by register cloning among them. The
``clk`` flops are cut into seven upright stripes of equal count and the
``pclk`` flops form chain 7. Within a chain the order
runs up and down in bands of ten rows. No chain ends on a synchronizer's
first stage, whose output would otherwise reach ``scan_out``. After the
tree, each chain keeps its flops but is reordered by clock leaf, so that
most shift links stay inside one leaf. A link between leaves can carry the
whole skew between a gated and a free branch as a hold miss in shift. Each
``scan_out`` port then gets a buffer of its own on the chain's new last flop,
and any functional loads on the old port net move to a net of their own.
Where a flop drove the port net directly, its output moves with those
loads, and if it is also the new last flop, the new buffer is fed from the
moved net. A chain whose order comes out
unchanged keeps its links and its port driver. In runs r4 and r5e the
chains hold these flops:

=======  ========  ======================
chain    clock     flops
=======  ========  ======================
0 to 5   ``clk``   2,459 each
6        ``clk``   2,460
7        ``pclk``  583
=======  ========  ======================

SDFH has only an inverted output, so a chain inverts once for each flop on
it. The flow writes the order of every chain, from ``scan_in`` to
``scan_out``, beside the database.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, on register
groups of at least 16 bits with a common enable, with the test enable on
``scan_en`` (253 gates). Logic is mapped to LVT. SLVT must stay under 25% of
cells. Hold repair may use the
kit's HB delay cells, which are otherwise barred with every other ``xp``
cell. The clock cells of ``clk`` are SLVT (section 18.1).

20. Spare cells
===============

Once the chip takes the block, its base layers (diffusion, poly, implants,
the cells and their places, fill included) are fixed, and every later change
must be made in metal alone. The block therefore carries spare cells in
islands spread over the rows. A metal-only ECO connects spares in place of
new cells and leaves the base layers as they are.

20.1 Mix
--------

Each island holds one tie-high and one tie-low cell, the logic spares of
its kind and its spare flops, as listed in the following table.

================  ==================  ================  =============
cell              use                 standard island   dense island
================  ==================  ================  =============
TIEHIx1           input tie           1                 1
TIELOx1           input tie           1                 1
NAND2x1           NAND, AND           1                 2
NOR2x1            NOR, OR             1                 2
INVx1, INVx2      inversion           1 each            2 each
AOI21x1           AND-OR-invert       1                 2
OAI21x1           OR-AND-invert       1                 2
XOR2x1            parity, compare     1                 2
AO22x1            2:1 mux             1                 2
BUFx2, BUFx4      repeaters           1 each            2 each
SDFHx1            register            2                 4
total                                 14                26
================  ==================  ================  =============

Every spare is LVT, the flavour of the logic, because an ECO cannot change
a cell's threshold voltage afterwards, and none is an ``xp`` cell, which
repair avoids (section 19). AO22 serves as a 2:1 mux with an inverter on its
select. The inputs of the NAND and AND-OR spares are tied high and all
others low, so that each island offers both constants on a tie cell nearby.
An ECO that uses a spare takes its inputs off the tie net before it
connects them.

20.2 Spare flops
----------------

The spare flops are SDFHx1 scan flops, the cell of the design's registers.
Their ``D`` input is tied low. SDFH has no reset pin, so a spare flop holds
0 from its first clock edge. The spare flops of every island are sinks of
the ``clk`` tree, which balances them with the other registers (section 18).
The tree stage reconnects the clock pin of every sink, and the database
refuses to change a dont_touch instance, so the spare flops are not
dont_touch. They are kept by the scan chains instead. One island beside the
APB side of the register file holds four spare flops on ``pclk``.

The spare flops stand in the scan chains. They are stitched by location
like every other scan flop, their ``SE`` is on the scan enable tree, and
their ``QN`` drives only the next scan input or a ``scan_out`` port. A spare
flop that an ECO puts to use is therefore testable with no change to the
chains, and the chain flush tests every spare flop before it is used.

20.3 Count and spread
---------------------

The core is cut into a grid of equal tiles of at most 30 um on a side, 10
by 7 tiles of 27.2 by 27.8 um, and an island stands at the middle of each
tile, moved into the nearest row where the middle falls on a macro. Every
point of the rows then lies within 25 um of an island. Row points that the
grid leaves farther away get a standard island of their own. The lane and
the selection unit hold most of the logic, and their registers keep their
unit's name (``u_lane_scheduler``, ``u_selection_unit``), so a tile in which
they are at least half of the registers at global placement gets the dense
mix.

The placement of release 1.3's RTL gives 64 islands (run r4, kept in run r5e):
38 dense, 25 standard and the ``pclk`` island. They hold 1,344 spares with
180.8 um2 of cell area, about 1% of the 133,208 placed cells of release 1.1.
On the unchanged outline they raise the utilization by 0.35 points, to 53.33%
in run r5e (52.98% without them), inside the band of 52 to 54% (section 15.1).

20.4 Handling
-------------

The islands are created after global placement, before the scan chains are
stitched. Each island's cells are set in rows of about 6 um around its point
and legalized with the rest of the placement, then fixed, so that no later
stage moves them. The logic spares, the tie cells and the tie nets are
dont_touch, so that sizing, buffering and removal leave them alone. They lie
on no timing path, so timing repair never sees them.

The placement stage writes the spare map beside its database. It lists
every island with its point and kind, and every spare with its instance,
cell, island, place, orientation, role and clock. A metal-only ECO writes
the map of its result, in which a line ``used INSTANCE PATCH`` follows each
spare that its patch released (section 20.6). The map of the release is
kept with the integration notes as the input of the next ECO. The own check
``spares`` holds the final database to the map (section 20.5).

20.5 Spare check
----------------

On the final database, the check ``spares`` requires that every planned
spare is present, fixed, at its place in the map, and that each island
holds exactly the mix of its kind. The inputs of every logic spare must be
on a tie cell of its island, and its output must be unloaded. Each spare
flop must be on the clock that the map names, with ``D`` on its island's
tie-low cell, and its output must reach nothing but scan inputs and scan
ports. A spare that the map marks as used is held to its place and counted
in its island's mix, but none of its inputs may remain on a tie net of its
island, and its outputs must drive a load. Every row point must lie within
25 um of an island.

20.6 Metal-only ECO
-------------------

A metal-only ECO starts from the final database of a base, built from
committed files, and takes a patch from ``eco/``. A patch holds one
edit a line, applied in order: ``release`` lifts the dont_touch of a spare
named in the spare map, ``cut`` takes a pin off a net, and ``connect`` puts
a free pin on a net, a new one if the name is new. Every line is read before
the database, and a line that cannot be parsed, a name that matches
nothing or the release of a spare that the map marks as used stops the
stage. A spare's tie net is opened only for the edits.
The stage changes connections alone. It creates, removes, moves and resizes
no cell and leaves the fill as it is.

The touched nets are routed again incrementally. Global routing reroutes
only the nets whose pins changed, and the stage compares the guides of every
other net with the base's. The detailed router, started in a new session,
would otherwise assign tracks to every net of the block, so every other
signal net is held for its run: the router sees only the held wires within
15 global routing cells of the touched nets, as obstructions, and the
wires of all held nets are restored afterwards. The stage fails if any
untouched wire changed, any cell or fill moved, any router marker remains,
or a touched wire leaves its guides by more than three global routing
cells. Antenna violations are judged only where the technology has antenna
rules. The kit's LEF has none, so the stage reports antennas as not judged,
as sign-off does. It then writes the database, DEF, netlist, the spare map
of the result and GDS, and the hand-off views of the result.

``make metal-eco-bad`` gives the stage a patch with a pin that its cell
lacks, and the good patch with a map that marks its spare as used. ``make
metal-eco-faults`` runs the good patch and plants, after the router, one
router marker, one cell moved by a site, one untouched wire left off and
one touched wire five global routing cells past its guides. The stage must
report each and write no database.

The sign-off configuration of such a run keeps the level's name and limits
and adds a ``[frozen]`` table against the base: the base layers (the same
cells in the same places, fill included), the ports, the pins and their
order, and the outline. Its goals allow no added, removed, resized or moved
cell.

A release whose base needs a patch names it in the Makefile
(``RELEASE_PATCH``), and ``make signoff`` then runs the stage on the final
database with that patch, signs off its result with the ``[frozen]`` table
and runs the own checks that read a layout on it. The stage times the
touched pins before its edits on the flow's own extraction of the routed
wires (the Vt swap after it changes no wire), and that timing is a report
alone.
