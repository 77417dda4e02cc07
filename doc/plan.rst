isabela-cpr specification
=========================

isabela-cpr recovers the carrier phase of the DP-16QAM stream between the MIMO equalizer and the derotator of an 800G
coherent receiver. Every cycle of ``clk_dsp`` (1.0625 GHz, 941 ps) it takes one frame of 128 symbol periods, X and Y
polarizations, 8-bit I and Q, and after a fixed latency of 20 cycles it hands 32 block phases to the derotator. It is
built on ASAP7 as sixteen copies of one hardened tile, ``cpr_tile``, and a top level, ``isabela_cpr``, that holds the
control and wires the tiles into a ring.

The estimator is the angle-based fourth-power (Viterbi and Viterbi) scheme of *Analysis of Phase Recovery Algorithms for
DP-QPSK Optical Receivers* (section III-A and III-D), extended to 16QAM by class partitioning: only inner- and
outer-ring symbols, whose angles sit at odd multiples of 45 degrees, enter the estimate. Block sums are filtered with a
symmetric Wiener (ML) window whose weights software chooses by SNR class, and the quarter-turn ambiguity is removed with
the phase unwrapping rule of the same paper (equation 12). The SNR comes from the second and fourth moments, as in
section III-C, taken over the inner and middle rings of 16QAM and with their kurtosis in place of that of QPSK.

Ports, registers and the timing seen at every port are in *isabela-cpr interface*. This document fixes the arithmetic,
the ring, the control and the physical plan. Every format, truncation and iteration count below is normative, and the
reference model in ``model/`` follows it bit for bit.

Conventions
-----------

- Cycle ``n`` is the clock period that follows rising edge ``n`` of ``clk_dsp``. A register loaded at edge ``n`` holds
  its value during cycle ``n``.
- Every tile and the control keep a 16-bit frame counter ``T`` that is 0 in the first cycle after the tiles leave reset
  and increments by one every cycle, valid or not. All copies of ``T`` are equal in every cycle.
- Frame ``F`` is the frame that is on ``eq_data`` (and on the tiles' ``sym_data``) in the cycle in which ``T = F``.
  "Stage k" of frame ``F`` is cycle ``F + k``. Frame numbers are taken modulo 2^16.
- ``>>>`` is an arithmetic (floor) shift, ``>>`` a logical shift of a non-negative value. ``|x|`` is the absolute value
  as an unsigned number one bit wider than ``x``.
- ``B`` is the parameter ``BLOCK_SYMBOLS``, 4 (built) or 8. The value 8 is kept for the size comparison of the first
  synthesis; the port widths and the model are those of ``B = 4``. A tile has ``NB = 8 / B`` blocks. The window spans
  ``H = 16 / B`` blocks on each side. Block ``b`` of logical tile ``i`` is block ``k = NB * i + b`` of the frame.

Numbering of tiles
------------------

Physical slot ``p`` (0 to 15, counted from the west) holds logical tile ``L(p) = p / 2`` for even ``p`` and
``L(p) = 15 - (p - 1) / 2`` for odd ``p``, which gives the order 0, 15, 1, 14 ... 7, 8. Logical tile ``i`` takes
symbols ``8i`` to ``8i + 7`` of every frame. Its predecessor is logical tile ``i - 1`` of the same frame, or tile 15 of
frame ``F - 1`` for ``i = 0``. Its successor is tile ``i + 1``, or tile 0 of frame ``F + 1`` for ``i = 15``. Frames
``F - 1`` and ``F + 1`` are the frames of the neighbouring cycles, whether valid or not.

Arithmetic
----------

Sample angle
~~~~~~~~~~~~

Each of the 16 samples of a tile (8 symbols, X and Y) is a pair ``(I, Q)`` of signed 8-bit numbers. A vectoring CORDIC
with an octant fold gives its angle ``theta`` in units of 2^-12 turn and its scaled magnitude ``m``:

1. ``x0 = |I|``, ``y0 = |Q|``, ``swap = (y0 > x0)``, ``(u, v) = swap ? (y0, x0) : (x0, y0)``, ``z = 0``.
2. For ``i = 0`` to 6, with both right-hand sides using the values before the step:
   if ``v >= 0``: ``u = u + (v >>> i)``, ``v = v - (u >>> i)``, ``z = z + a[i]``;
   else: ``u = u - (v >>> i)``, ``v = v + (u >>> i)``, ``z = z - a[i]``.
   ``a = {512, 302, 160, 81, 41, 20, 10}``, which is ``round(4096 * atan(2^-i) / (2 pi))``.
3. ``t1 = swap ? 1024 - z : z``. Then ``theta = t1`` for ``I >= 0, Q >= 0``; ``2048 - t1`` for ``I < 0, Q >= 0``;
   ``2048 + t1`` for ``I < 0, Q < 0``; ``4096 - t1`` for ``I >= 0, Q < 0``; all modulo 4096.
4. ``m = u`` after the last step (unsigned, at most 10 bits).

The fourth-power angle is ``psi = ((theta + 2) >> 2) mod 256`` in units of 2^-8 turn, which is four times the sample
angle, rounded.

Ring select
~~~~~~~~~~~

A sample is kept when ``m < 123`` (inner ring) or ``m >= 198`` (outer ring), and masked otherwise (middle ring). The
CORDIC gives ``m`` of 77, 169 and 226 for the noiseless points (32, 32), (96, 32) and (96, 96), and the thresholds are
the midpoints.

Unit vector
~~~~~~~~~~~

The table ``S[n] = round(63 * sin(2 pi n / 256))`` for ``n = 0`` to 64 holds::

    0  2  3  5  6  8  9 11 12 14 15 17 18 20 21 23 24 26 27 28 30 31 32 34 35 36 38 39 40 41 42 43
   45 46 47 48 49 50 51 52 52 53 54 55 56 56 57 58 58 59 59 60 60 61 61 61 62 62 62 63 63 63 63 63
   63

``sin(psi)`` is ``S[n]``, ``S[64 - n]``, ``-S[n]`` or ``-S[64 - n]`` for quadrant ``psi[7:6]`` = 0, 1, 2 or 3, with
``n = psi[5:0]``. ``cos(psi) = sin((psi + 64) mod 256)``. A kept sample contributes ``(c, s) = (cos psi, sin psi)``,
a masked one ``(0, 0)``. Both are signed 7-bit.

Block sums
~~~~~~~~~~

Block ``b`` of a tile sums ``c`` and ``s`` over its ``B`` symbols and both polarizations: ``V = (VI, VQ)``, signed
10-bit at ``B = 4`` (at most 504 in magnitude) and 11-bit at ``B = 8``. In a frame that is not accepted (see Control) a
tile sets all its block sums to zero.

Window
~~~~~~

The active class row holds a window length ``len`` (3 bits) and five unsigned 6-bit weights ``w0`` to ``w4``. At
``B = 4`` tap ``j`` (block distance ``j``, 0 to 4) has weight ``wt[j] = (j <= len) ? w[j] : 0``. At ``B = 8`` tap
``j`` (0 to 2) has ``wt[j] = (2j <= len) ? w[2j] : 0``, so a weight always belongs to the same distance in symbols. For
block ``k`` of frame ``F``::

    W = wt[0] * V[k] + sum over j = 1..H of wt[j] * (V[k - j] + V[k + j])
    WI = W.I >>> 5,  WQ = W.Q >>> 5      (signed 15-bit)

Blocks with ``k - j < 0`` are the last blocks of frame ``F - 1``, and blocks past the last one are the first blocks of
frame ``F + 1``. The pair sums come first, so a symmetric window needs ``H + 1`` products.

Block estimate
~~~~~~~~~~~~~~

A second vectoring CORDIC turns ``(WI, WQ)`` into an angle ``A`` in units of 2^-12 turn. It is the sample CORDIC with
``x0 = |WI|``, ``y0 = |WQ|``, twelve steps (``i = 0`` to 11) and ``z`` in units of 2^-16 turn with
``a = {8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5}``; step 3 uses 16384 and 32768 and 65536 in place of
1024, 2048 and 4096, and ``A = ((theta + 8) >> 4) mod 4096``. A zero window gives the angle that the steps produce.

The inner- and outer-ring points lie at odd multiples of 45 degrees, so their fourth power sits at half a turn. The raw
estimate of block ``k`` is ``r[k] = A - 2048``, a signed 12-bit number in units of 2^-14 turn (the phase is
``(A / 4096 - 1/2) / 4`` turn, so one bit of ``A`` is a quarter bit of the phase).

Quarter-turn unwrap
~~~~~~~~~~~~~~~~~~~

Equation 12 of the reference paper, with M = 4, compares each raw estimate with the one before::

    diff = r[k-1] - r[k]
    d[k] = +1 if diff >= 2048,  -1 if diff < -2048,  else 0

For block 0 of a frame, ``r[k-1]`` is the raw estimate of the last block of the most recent accepted frame before it
(0 after reset). The quarter count of block ``k`` of frame ``F`` is ``q[k] = (Q(F) + d[0] + ... + d[k]) mod 4``, and
the frame carry is ``Q(F + 1) = (Q(F) + d[0] + ... + d[31]) mod 4`` for an accepted frame and ``Q(F + 1) = Q(F)``
otherwise, with ``Q = 0`` after reset. The phase handed to the derotator is::

    P[k] = (((r[k] + 2) >>> 2) + 1024 * q[k]) mod 4096      (12-bit turn fraction)

Each tile sums its own increments into ``D = (d[NB i] + ... + d[NB i + NB - 1]) mod 4`` (2 bits), which is 0 in a frame
that is not accepted. The phases of such a frame, which the derotator ignores, are formed the same way, so they count
``Q(F)``, the zero ``D`` of the other tiles and the tile's own increments.

Statistics
~~~~~~~~~~

Each tile accumulates three sums over the accepted frames of a statistics interval:

- ``S2``, 32 bits: ``p2`` of the held sample, once per accepted frame.
- ``S4``, 40 bits: ``p4 = (p2 * p2) >> 7`` of the held sample, once per accepted frame.
- ``SI``, 40 bits: ``delta^2`` for every block of the tile, where ``delta = r[k] - r[k-1] + 4096 * d[k]`` is the
  increment between consecutive unwrapped estimates (at most 2048 in magnitude; ``r[k-1]`` as for the unwrap).

None of them can overflow in an interval of 2^16 frames.

The statistics sample of frame ``F`` is symbol 0 of the tile, polarization X when bit 0 of ``F`` is 0 and Y otherwise,
with ``p2 = I^2 + Q^2``. When ``F`` is accepted and ``p2 < 14336`` (7 * 2^11), the sample becomes the held sample, and
``S2`` and ``S4`` of frame ``F`` take it. Otherwise the held sample stays as it was, and after reset it is 0
(``p2 = p4 = 0``).

The bound lies between the middle ring (magnitude 101.2) and the outer ring (135.8), and below 127^2, so a held sample
never has a component that saturated at 8 bits. The outer points leave the axes as the carrier phase turns them, and
their saturated components would change the fourth moment with the phase. Repeating the held sample in place of one
that is left out keeps one term per accepted frame, so ``NV`` still counts the terms. In a stream of independent
symbols the held sample has the distribution of a sample inside the bound.

SNR and class
~~~~~~~~~~~~~

The reference paper estimates signal energy and noise from the moments of a constant-modulus signal (section III-C,
equations 20 and 21). For a constellation of kurtosis ``kappa = E|s|^4 / (E|s|^2)^2`` in complex Gaussian noise,
``E|r|^2 = S + N`` and ``E|r|^4 = kappa S^2 + 4 S N + 2 N^2``, so ``S^2 = (2 M2^2 - M4) / (2 - kappa)`` and
``N = M2 - S``. The paper's QPSK case is ``kappa = 1``. The held samples come from the inner and middle rings of
16QAM, twelve points with ``kappa = 1.2645``, so the estimate ``R = S / N`` is the SNR of those samples.

At the end of interval ``n``, of length 2^e frames, the control holds the totals over all tiles ``TS2`` (36 bits),
``TS4`` (44 bits) and ``TSI`` (44 bits), and the number ``NV`` of accepted frames. It forms::

    A = TS2 >> (e + 4)       F = NV >> (e - 10)       C = TS4 >> (e + 4)
    G = 16 * A * A - C * F   (signed)

so that ``M2 = 1024 A / F`` and ``M4 = 2^17 C / F`` and ``2 M2^2 - M4 = 2^17 G / F^2``. ``R >= t / 16`` is then
``32 G (16 + t)^2 >= 188 t^2 A^2``, where 188/256 stands for ``2 - kappa = 0.7355``. It is rounded down, so a clean
signal gives a noise estimate at or below zero. The automatic class is decided in this order, with no division:

1. ``NV = 0``: the class is left as it was.
2. ``A = 0`` (no signal) or ``G < 0`` (no real square root): class 0.
3. ``32 G >= 188 A^2`` (noise estimate at or below zero): class 7.
4. Otherwise the number of thresholds ``t0`` to ``t6`` (unsigned 8.4, on the scale of ``16 R``) for which
   ``32 G (16 + u)^2 >= 188 u^2 A^2``, where ``u`` is the threshold moved by the hysteresis below. The thresholds need
   not be in order.

Normalizing by the count of accepted frames keeps the estimate right when the equalizer leaves cycles empty. At
128 GBd one cycle in 17 carries no data, and dividing by 2^e alone would scale ``M2`` and ``M4`` unequally.

``R`` does not depend on the carrier phase, but it is not ``Es / N0``. At high SNR it is ``Es / N0`` times 11/15, the
mean energy of the twelve points (7,509) over that of all sixteen (10,240). At low SNR the bound cuts off the noise, so
``R`` falls more slowly than ``Es / N0``, and with noise alone ``16 R`` stays below 323, the value for samples spread
evenly over the disc inside the bound (``kappa = 4/3``). The thresholds are therefore given on the scale of ``16 R``.
For DP-16QAM in complex Gaussian noise, from the distribution of the rounded samples and with the bound and the
constant above, ``16 R`` is:

=============== ===== ===== ===== ===== ===== ===== ===== ===== =====
``Es / N0`` dB  8     10    12    14    16    18    20    22    24
``16 R``        276.7 322.8 381.4 471.7 619.0 865.0 1291  2055  3437
=============== ===== ===== ===== ===== ===== ===== ===== ===== =====

Hysteresis (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~

Near a threshold the estimate of a short interval spreads enough to move the class up and down from one interval to
the next, and every change reloads the window in all sixteen tiles. A band of ``h`` sixty-fourths of each threshold
(``CTRL.hyst``, 0 to 15) keeps the class until the estimate has clearly passed it. Each threshold ``tj`` has one bit of
state ``pj``, set when it passed at the last automatic decision, and is tested in step 4 at::

    uj = tj - floor(tj * h / 64)                   if pj = 1
    uj = min(tj + floor(tj * h / 64), 4095)        if pj = 0

The class is still the number of thresholds that pass, and each one is moved by its own bit, so the thresholds still
need not be in order. Below 14 dB ``16 R`` rises only about 8% per dB, so a band spans more dB there than near the top.
With the default thresholds and the expected ``16 R`` of the table below, ``h`` of 10 or less keeps the class within one
of that of the true ``Es / N0`` whatever the last class was, and ``h = 15`` can hold a class two away. A threshold of 0
stays at 0, and one of 4095 that has not passed stays at 4095. With ``h = 0`` every ``uj`` equals ``tj``, and every
output is that of release 1.0.

The decision writes the bits as follows, and they take effect in cycle ``Bn + 512`` with the automatic class:

===================================== ===================================== ======================================
case                                  automatic class                       bits ``p0`` to ``p6``
===================================== ===================================== ======================================
1. ``NV = 0``                         unchanged                             unchanged
2. no signal, or ``G < 0``            0                                     all 0
3. noise at or below zero             7                                     all 1
4. otherwise                          number of thresholds passed           ``pj`` = 1 where ``tj`` passed at ``uj``
===================================== ===================================== ======================================

An interval with ``F = 0`` (fewer than 2^(e - 10) accepted frames) decides its class as above and as in release 1.0
(``G = 16 A^2``, so class 0 where ``A = 0`` and class 7 otherwise), but leaves the bits unchanged. Such an interval
says little about the SNR, and setting every bit would hold the top class against a later, lower estimate for as long
as it stays inside the band. The bits are not readable: with ``h = 0`` every register reads as in release 1.0.

- The decision of interval ``n`` reads ``h``, the thresholds and the bits as they stand in cycle ``Bn + 100``. A new
  ``h`` reaches the ``clk_dsp`` side through the configuration crossing, as every other field does, and a change of
  ``h`` or of a threshold leaves the bits as they are. The next decision tests the new values with them, so a
  threshold that is moved keeps the side on which the estimate last lay. Software that wants a moved threshold tested
  without a band writes ``h = 0`` for one interval (``INTCNT`` advances) and then the new ``h``.
- In manual mode the automatic decision goes on at every interval and writes the bits and the automatic class
  (``STATUS``), so a return to automatic mode starts from the state of the last decision.
- ``rst_dsp_n`` clears the bits with the automatic class. ``presetn`` alone leaves them, and ``h`` returns to 0 with
  the rest of the configuration (Reset of one domain alone).

Pipeline
--------

The stages of frame ``F`` in a tile are fixed where they show at a port and free inside.

===== =========================================================== =====================
stage function                                                    seen at
===== =========================================================== =====================
0     ``sym_data`` at the pins
1     input register
2-4   sample CORDIC, ring select
5     unit vectors
6     block sums, own payload launched                            ``eb_t1_out``, ``wb_t1_out``
7     neighbour payloads captured, forwarded part launched        ``eb_t1_out``, ``wb_t1_out``
8     forwarded payloads captured
9     window inputs complete (frame wrap taps)
10-11 window
12-14 block CORDIC, raw estimates, ``r_last`` launched            ``eb_t1_out``, ``wb_t1_out``
15-16 predecessor's ``r_last`` captured, local unwrap, ``D``      ``dq_eb_out``, ``dq_wb_out``
17-18 increment buses, all 16 ``D`` complete
19    ring unwrap
20    ``phase_data`` register                                     ``phase_data``
===== =========================================================== =====================

The latency from ``eq_data`` to ``dr_phase`` is 20 cycles for every tile, class and window length, inside the limit of
28. The 8 spare cycles are kept for timing closure.

The RTL of release 1.0 is frozen at commit 431a749. A later change needs a reason from a report, a review or a failing
test. Release 1.1 adds the hysteresis of the automatic class as a functional ECO of the top level: its RTL, model and
bench changes are patches applied to a copy, so the frozen sources still build release 1.0. Release 1.2 lowers the
tile's power with a patch of the tile's RTL applied after them (Power in release 1.2); every port keeps its value
in every cycle, and the stages of the table above stay where they show at a port. Release 1.3 applies one more patch
to the RTL, model and bench of release 1.2: the held statistics sample and its thresholds (Statistics, SNR and class)
and ``dr_valid`` cleared in reset (Reset sequence and acceptance). Releases 1.0 to 1.2 keep their own behaviour there.

The ring
--------

Window tracks
~~~~~~~~~~~~~

Every tile boundary carries two eastbound tracks (``eb_t0``, ``eb_t1``) and two westbound tracks (``wb_t0``,
``wb_t1``) of 92 bits. A tile launches its own payload eastward on ``eb_t1_out`` and westward on ``wb_t1_out``. It feeds
``eb_t1_in`` through to ``eb_t0_out`` and ``wb_t1_in`` through to ``wb_t0_out`` as buffered wire, and it taps
``eb_t0_in`` and ``wb_t0_in``. A tile therefore hears the payloads of the tiles two slots away on each side. With the
loop-backs at the ends of the row (``isabela-cpr interface``, Top-level wiring) these are exactly its logical
predecessor and successor: an even slot hears its predecessor on the eastbound tap and its successor on the westbound
one, and an odd slot the reverse.

A payload holds, in cycle ``c``: the tile's own block sums of frame ``c - 6``; the block sums that the tile heard on its
tap of the same direction in cycle ``c - 1`` (the forwarded part, so that tiles two logical steps away are heard too);
and ``r_last``, the raw estimate of the tile's last block of frame ``c - 14``. The bit layout is in the interface
document.

Frame wrap
~~~~~~~~~~

A tile keeps its taps in short delay lines and picks, by its slot, the entries that belong to the frame it filters. For
frame ``F`` the predecessor side must supply the predecessor's and the pre-predecessor's blocks, and the successor side
the successor's and the one after. For logical tile 0 these come from tiles 15 and 14 of frame ``F - 1``, for tile 1 the
pre-predecessor is tile 15 of ``F - 1``, for tile 15 the successors are tiles 0 and 1 of ``F + 1``, and for tile 14 the
second successor is tile 0 of ``F + 1``. Tile 15 hears tile 1 of ``F + 1`` in cycle ``F + 9``, which sets the window
stage for every tile.

Increment buses
~~~~~~~~~~~~~~~

``dq_eb`` and ``dq_wb`` have 15 slots of 2 bits each (slot ``j`` at bits ``2j+1:2j``). A tile drives its ``D`` of frame
``F`` onto slot 0 of both outputs in cycle ``F + 16`` and passes input slot ``j`` to output slot ``j + 1`` for ``j`` = 0
to 13. Slot 7 is registered on the way (output slot 8 is input slot 7 of the cycle before), all other slots are buffered
wire, and input slot 14 is dropped. A ``D`` therefore crosses at most eight tiles in one cycle. A tile in slot ``p``
finds the ``D`` of physical slot ``p - 1 - j`` on eastbound input slot ``j`` and that of slot ``p + 1 + j`` on
westbound input slot ``j``, in cycle ``F + 16`` for ``j <= 7`` and ``F + 17`` for ``j >= 8``. Slots that reach past the
end of the row carry the ties of the top level and are ignored by slot.

Each tile adds the ``D`` of all logical tiles before its own and its own increments to the frame carry ``Q(F)``. Every
tile keeps an identical ``Q`` accumulator. They leave reset in the same cycle and add the same 16 values, so they stay
equal without a broadcast.

Valid bus
~~~~~~~~~

The control drives the acceptance bit of frame ``F`` onto all 16 slots of ``vb`` in cycle ``F + 1``. A tile passes
input slot ``j`` to output slot ``j + 1`` for ``j`` = 0 to 14, registers slot 7 as the increment buses do, and drives
output slot 0 low. A tile reads input slot 15, which reaches slots 0 to 7 in cycle ``F + 1`` and slots 8 to 15 in cycle
``F + 2``; tiles in slots 0 to 7 delay it by one cycle so that every tile knows the acceptance of frame ``F`` in cycle
``F + 2``.

Reset and time base
~~~~~~~~~~~~~~~~~~~

- The slot chain (``pos_in``, ``pos_out = pos_in + 1`` registered) has no reset. The control drives 0 into slot 0, and
  every tile knows its slot within 16 cycles of clocking.
- The reset chain (``rst_in_n``, ``rst_out_n``) is registered once per tile. The control drives it low while its own
  domain is in reset and for 32 cycles after, and high from cycle ``R``. Slot ``p`` sees ``rst_in_n`` high from cycle
  ``R + p``. It holds its own logic in reset for ``16 - p`` more cycles, with the hold counter outside that reset, so
  that every tile leaves reset in cycle ``R + 16``, where ``T = 0``.
- In reset, every control register of a tile is cleared: ``T``, the acceptance pipeline, ``Q``, the held last raw
  estimate, the held statistics sample, the statistics sums and chain, the pending announcements and the active row (all
  zero). Datapath registers have no reset. Every tile output is defined from cycle ``T = 24`` on.

Announcements
~~~~~~~~~~~~~

The control sends two kinds of announcement east on ``bc``, registered once in every tile: a class row with the frame
from which it applies, and a statistics latch frame. An announcement on the control's ``bc`` output in cycle ``Ta``
names frame ``Ta + 32``, and tile ``p`` holds it in its ``bc`` register in cycle ``Ta + p + 1``.

- A class row received for frame ``F`` applies to the windows of frame ``F`` and later, so that every tile switches on
  the same symbol. A later class row replaces one that has not applied yet, which the control never sends.
- A latch received for frame ``F`` closes the tile's statistics before frame ``F``: the sums of the accepted frames
  since the previous latch go to the statistics chain, and frame ``F`` starts the next interval.

Statistics chain
~~~~~~~~~~~~~~~~

Each tile has a five-word segment of a westbound word-serial chain. Every cycle the words move one place west:
``st_out`` is word 0, word ``j`` takes word ``j + 1`` and word 4 takes ``st_in``. For a latch at frame ``F`` every tile
loads its segment, in place of a shift, so that ``st_out`` shows word 0 in cycle ``F + 20``. The words are ``S2``,
``S4[31:0]``, ``S4[39:32]``, ``SI[31:0]`` and ``SI[39:32]``, zero-extended. The control sees slot ``s``'s word ``w`` on
slot 0's ``st_out`` in cycle ``F + 20 + 5s + w``, and has all 80 words after cycle ``F + 99``.

Control
-------

Clock domains and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control has a ``pclk`` side (APB registers) and a ``clk_dsp`` side. ``rst_dsp_n`` and ``presetn`` assert
asynchronously and are released through two-stage reset synchronizers in their own clocks; the internal reset of a side
is asserted while its synchronizer output is low. A side's registers take their reset values at the first rising edge of
its clock after its reset is asserted. ``apb_pready`` and ``dr_valid`` fall at once. Every other crossing goes through
the two-flop synchronizer ``cpr_sync``, whose stages are cleared by the reset of their destination domain, and multi-bit
values cross as held data qualified by a synchronized toggle.

Configuration, ``pclk`` to ``clk_dsp``. Each rule acts at a rising edge of its clock and reads the values from before
it.

- The APB side keeps a flag ``dirty``, which is 1 after reset, is set by every completed write to ``CTRL``, ``THRESH``
  or ``ROW_L``, and is set while the synchronized ``need_cfg`` from the ``clk_dsp`` side is 1.
- When ``dirty`` is 1 and ``cfg_req`` equals the synchronized ``cfg_ack``, the APB side copies every configuration
  register into ``cfg_held``, inverts ``cfg_req`` and clears ``dirty`` (a write completing at the same edge sets it
  again).
- The ``clk_dsp`` side synchronizes ``cfg_req`` through two flops. When the second flop differs from ``cfg_ack``, it
  copies ``cfg_held`` into its own configuration, sets ``cfg_ack`` to the second flop, sets ``configured`` and clears
  ``need_cfg``. ``need_cfg`` is 1, ``configured`` 0 and the copy holds the defaults after a reset of ``clk_dsp``.

Status, ``clk_dsp`` to ``pclk``. The ``clk_dsp`` side copies its live status into ``sts_held`` and inverts ``sts_req``
whenever ``sts_req`` equals the synchronized ``sts_ack`` and either the two differ or a configuration copy has been
made since the last status copy. The resend after a configuration copy refreshes the APB status registers after a
reset of ``presetn`` alone, which sends the configuration again. The APB side synchronizes ``sts_req``
through two flops and copies ``sts_held`` into its status registers when the second flop differs from ``sts_ack``,
setting ``sts_ack`` to it. A status change therefore reaches the APB registers within about 1 us. The ``ready`` bit
crosses on its own two-flop synchronizer, so that a reset of ``clk_dsp`` shows within two ``pclk`` cycles.

Reset sequence and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- When its reset is released, the ``clk_dsp`` side drives the reset chain low for 32 more cycles and then high (cycle
  ``R``). Its own ``T`` is 0 in cycle ``R + 16``, with the tiles'. ``T = 0`` falls in the cycle after the 50th rising
  edge of ``clk_dsp`` that follows the rise of ``rst_dsp_n`` (the 51st where the rise meets an edge).
- The side is ``ready`` once the tiles are out of reset and ``configured`` is set.
- A frame is accepted when ``eq_valid`` is 1 in its cycle, the side is ready, ``enable`` (its own copy) is 1, and a
  class row announced since the last reset or the last rise of ``enable`` has reached its frame. Frames before that
  frame are ignored, so the first accepted frame is filtered with the restored row. After a reset it starts from
  ``Q = 0``, and after a rise of ``enable`` ``Q`` and the held raw estimate carry over from the last accepted frame.
- ``dr_valid`` in cycle ``F + 20`` is the acceptance of frame ``F``. It is 0 while the internal reset of the ``clk_dsp``
  side is asserted, so it falls as soon as ``rst_dsp_n`` is asserted, without waiting for an edge of ``clk_dsp``. The
  fall is asynchronous to the derotator's clock, as the assertion of the reset is.

Class announcements
~~~~~~~~~~~~~~~~~~~

The wanted class is the automatic class when ``auto`` is 1, else the manual class. In every cycle ``c - 1`` in which
the side is ready and enabled, the control launches a class announcement in cycle ``c`` (wanted class row, frame
``c + 32``) when all of the following hold:

- no class row has been announced since the last reset or rise of ``enable``, or the wanted class or its current row
  differs from the last one announced;
- cycle ``c`` is more than 16 cycles after the frame of the last class announcement (one announcement outstanding at a
  time, and every tile has applied it to its window before the next one reaches the row);
- no latch is launched in cycle ``c`` (a latch goes first, and the class row follows a cycle later).

This stores the wanted class instead of queueing requests, so the newest request always takes effect, a row written
while its class is pending or active is announced once the pending switch has passed, and an automatic and a manual
change can never cancel each other. The active class (``STATUS``) is the class of the last announcement whose frame has
been reached.

Statistics intervals
~~~~~~~~~~~~~~~~~~~~

Interval boundaries fall on frames ``B1 = 2^e0`` and ``B(n+1) = Bn + 2^en``, where ``e0`` is the exponent in the
``clk_dsp`` copy in cycle ``T = 0`` and ``en`` the one in cycle ``Bn``. A new exponent therefore applies from the
interval that starts after the current one ends. The latch for ``Bn`` is launched in cycle ``Bn - 32``. Interval ``n``
covers frames ``B(n-1)`` to ``Bn - 1`` (``B0 = 0``), and ``NV`` counts its accepted frames. The control adds the 80
chain words and, from the totals, the thresholds, ``h`` and the bits of cycle ``Bn + 100`` (Hysteresis), computes
the automatic class with a
sequential datapath. The result, the totals and ``NV`` take effect in cycle ``Bn + 512`` in the live status and, in
automatic mode, in the wanted class.

Registers and defaults
~~~~~~~~~~~~~~~~~~~~~~

The register map is in the interface document. After reset ``enable`` and ``auto`` are 1, the manual class is 0 and the
exponent is 12. The thresholds are the values of ``16 R`` at ``Es / N0`` of 10 to 22 dB in 2 dB steps (SNR and class),
except ``t0``, which is set above 323 so that noise alone stays in class 0. The class rows widen the window as the SNR
falls:

===== === ============================ ===================
class len weights w0 to w4             threshold (``Es / N0``, 8.4)
===== === ============================ ===================
0     4   63 63 63 63 63               t0 10 dB, 330
1     4   63 60 56 50 44               t1 12 dB, 381
2     4   63 56 48 40 32               t2 14 dB, 472
3     4   63 52 40 30 22               t3 16 dB, 619
4     3   63 46 32 20 0                t4 18 dB, 865
5     3   63 40 24 12 0                t5 20 dB, 1291
6     2   63 32 14 0 0                 t6 22 dB, 2055
7     1   63 20 0 0 0
===== === ============================ ===================

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_dsp_n`` alone: the tiles and the ``clk_dsp`` side restart as above. ``dr_valid`` falls as soon as ``rst_dsp_n``
  is asserted. ``eq_data`` is ignored until the first accepted frame, ``dr_valid`` stays low until 20 cycles after it,
  and the statistics start a fresh interval. The APB registers keep their values; the ``clk_dsp`` side asks for them
  again (``need_cfg``) and announces the wanted row before it accepts a frame. Reads of the statistics registers while
  ``ready`` is 0 end with ``apb_pslverr``.
- ``presetn`` alone: every register of the APB side, ``cfg_req`` and ``cfg_held`` included, takes its reset value, so
  the ``clk_dsp`` side may already copy the defaults during the APB reset, and the APB side sends them once more when it
  leaves reset (``dirty`` is 1 after reset). The datapath keeps running and switches to the default row through an
  ordinary announcement. ``apb_pready`` is low while the APB side is in reset, so no access completes then.

Physical plan
-------------

The tiles sit in one row in folded order, all R0, with channels of at most 10 um that hold only clock buffers, and the
control at the west end. Signals use M1 to M5 in the tile and M1 to M7 at the top, and M8 and M9 carry power. The
figures below come from the first synthesis of the full design (``BLOCK_SYMBOLS = 4``).

Size
~~~~

The first synthesis gave 25,183 cells for a tile (3,351 registers, 3,324 um2) and about 8,400 for the control, so the
block holds 16 x 25,183 + 8,400 = 411,300 cells before scan, clock tree and repair, against the 427,000 planned.
At ``BLOCK_SYMBOLS = 8`` a tile needs one block CORDIC instead of two and three taps instead of five, about 4,300
fewer cells by the syntheses of those modules, which takes the block further below the plan, so we keep ``B = 4``.

Tile floorplan
~~~~~~~~~~~~~~

- The core is sized from the synthesized cell area of 3,350 um2 at 54% utilization and about 1:3: 843 sites of
  0.054 um by 506 rows of 0.27 um, 45.522 x 136.62 um. The die adds 1.08 um on every side: 47.682 x 138.78 um.
  After scan, the tree and repair, the routed tile holds 3,937 um2 of cells, 63.9% of the core.
- The east and west edges carry 541 pins each and the clock, on every third M4 track (0.144 um), in a band centred on
  the edge, with ``clk_dsp`` at mid-height on the west edge. A signal that crosses the tile has its pins at the same
  height on both edges.
- ``sym_data`` takes every third M5 track on the north edge and ``phase_data`` the same on the south edge, between the
  M5 supply straps (0.12 um wide, 2.88 um pitch), which are the tile's supply pins.
- Scan swaps every flop for a scan flop, in 8 chains of about 420.
- The tile tree reaches the flops in 114 to 146 ps at SS (mean 128 ps) with 10 ps of skew, against 250 ps and
  40 ps.

Tile constraints
~~~~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the tile's registers, and the setup uncertainty is taken once
on each tile-to-tile path, so a tile's budget comes out of 941 - 28 = 913 ps and the port delay is the rest.

============================================= =========== ============ ===========
port group                                    budget (SS) delay (max)  delay (min)
============================================= =========== ============ ===========
inputs to registers (tracks, chains, scan)    260 ps      653 ps       -37 ps
registered outputs                            150 ps      763 ps       -32 ps
``dq_*_in``, ``vb_in`` (capture)              215 ps      698 ps       -37 ps
``dq_*_out``, ``vb_out`` (launch)             120 ps      793 ps       -32 ps
slot bus feedthrough                          60 ps       port to port -77 ps
window track feedthrough                      60 ps       port to port 45 ps
``sym_data``                                              475 ps       -37 ps
``phase_data``                                            450 ps       -62 ps
============================================= =========== ============ ===========

- Hold across a channel needs at least 85 ps at FF (review finding R9). A tile takes 40 ps of clock-to-pin at the
  launching end and 45 ps of pin-to-register at the capturing end, and the channels take no hold buffers. Cells are
  about 2.1 times slower at SS late than at FF early, so 45 ps of input hold at FF, plus the flop's own clock offset,
  costs about 140 ps of the input's setup budget at SS. A 150 ps input budget could not hold both, so inputs get
  260 ps and the slot buses 215 ps.
- A registered tile-to-tile path then takes 150 + 260 = 410 ps of the 913 ps.
- A value on a slot bus crosses at most eight tiles in a cycle: 120 + 7 x 60 + 215 = 755 ps, which leaves the unshared
  clock paths (5% of about 550 ps at each end) and the 30 ps spread between tile clock pins inside 913 ps. One input
  and one output buffer across the tile's 47.8 um take about 52 ps, so 60 ps is the feedthrough budget.
- A register-to-pin path at SS takes 62 ps of clock to QN, 30 ps for the inverter that the QN-only scan flop needs and
  37 ps for the port buffer, which is why registered outputs get 150 ps. The nine registers that launch the slot
  buses sit beside their pins and drive them through a fixed inverter and delay cell, which holds both their 120 ps
  and their 40 ps of hold.
- ``phase_data`` must not change before the derotator's clock, which arrives 595 ps after the block's pin while a tile
  flop can be clocked from about 480 ps (review finding S2). The tile gives it at least 70 ps from its mean clock
  arrival to the pin.
- Inputs are driven by BUFx4_ASAP7_75t_L. An output to the next tile drives 10 um of M4 and that tile's input buffer,
  taken as 4 fF; ``phase_data`` drives 10 fF.

Top floorplan
~~~~~~~~~~~~~

- The slot pitch is the tile width plus the channel, rounded down to the common grid of the 0.054 um site and the
  0.048 um M5 pitch (0.432 um): 57.456 um, which leaves channels of 9.774 um. Slot 0 starts at x = 34.128 um, so the
  control region is about 24.4 um wide. The die is 963.63 x 147.42 um.
- Tile y positions lie on a 2.16 um grid (the common multiple of the 0.27 um row and the 0.048 um M4 pitch), so every
  tile pin lies on a top-level M4 track and faces its partner straight across the channel.
- Rows exist in the control region, the channels, the tie rows at the east end and two bands above and below the
  tiles. The bands hold the buffer behind every ``eq_data`` and ``dr_phase`` port and the hold cells of ``dr_*``.
  Placement blockages cover the channels, where only the clock script places buffers; the final stage fills every
  row so that each n-well reaches a tap.
- ``eq_data`` and ``dr_phase`` pins sit at the x of the tile pins they join.

Clock
~~~~~

- Top tree from the ``clk_dsp`` pin in the channel between slots 7 and 8: a balanced spine on M6/M7 over the row,
  buffers only in channels, one leaf buffer per tile next to its clock pin and a branch to the control that matches
  the tiles' insertion from their Liberty views. Budget at SS: pin to tile clock pin at most 300 ps (245 to 285 ps
  routed), spread between tile pins at most 30 ps (6.5 ps).
- Tile tree: at most 250 ps from the tile pin to any flop at SS, skew at most 40 ps.
- Block totals by flat timing: insertion at most 595 ps at SS and skew within ``clk_dsp`` at most 100 ps.

Power
~~~~~

The tile has M1/M2 rails and M5 straps, which are its supply pins, and keeps its static drop under 0.5%. The top has
M3 straps over its rows, an M6/M7 mesh onto the tile straps and an M8/M9 mesh fed at modelled bumps, and keeps its own
drop under 2.5%, so the two add up to the 3% of the requirements.

The top's mesh is sized by the tiles' current. A tile takes about 25 mA at TT (17.8 mW in its own sign-off, 19.6 mW
at the top bench's workload), so each rail carries about 0.4 A. The sign-off's drop analysis draws a hardened block's
current at the middle of its height, where it must pass through the M6 strap and M5 cuts of that row and the M7
straps above them. With M6 straps of 0.288 um, M7 of 0.544 um at a 10.8 um pitch and M8 and M9 of 1.6 um the top
dropped 5.3%. The mesh therefore uses M6 straps of 0.416 um at a 5.4 um pitch, M7 straps of 0.544 um at 2.7 um, and
M8 and M9 straps of 2.0 um (the widest those layers take) at 10.8 um and 43.2 um, one M9 pair for each bump column.
Wider straps break the rule deck: no M7 wire may be over 0.64 um across, and the stacked vias from the M3 rail
straps take M4 pads as tall as the M6 strap, which may be at most 0.48 um.

Power in release 1.2
~~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps release 1.1's function, ports, outline and pins, and lowers the power at the sustained workload.
A register costs about 1.35 uW at TT for its clock pin alone whatever its data, so the changes stop the clock of
registers whose next value is not needed or equals the one they hold (``runs/power_1_2.rst``):

- A sample with ``max(|I|, |Q|) >= 75`` or ``|I| + |Q| >= 107``, and ``2 max(|I|, |Q|) + min(|I|, |Q|) <= 239``, lies
  between radii 75 and 117.5, where the ring select masks every sample at every angle (all 65,536 samples are run
  through the RTL against the model by ``make lp-sample-sweep``). Such a sample holds the CORDIC's registers of
  steps 2 to 6, and its keep flag is forced low. At 20 dB this takes about 87% of the middle ring.
- The angle register loads only for a kept sample of an accepted frame, and steps 5 and 6 only for accepted frames.
- A unit vector loads only for a kept sample of an accepted frame. The block sum adds a vector only where its keep
  flag, registered with the vector, is set, so a masked sample costs no load of zero.
- The inner words of the statistics chain, the near half of the captured increment buses and the slot masks load
  only when their next value differs from the one they hold. Registers that capture a port or drive one keep the
  ungated clock, because a comparison on the clock gate's enable does not fit their port budgets.

The tile keeps release 1.0's core of 843 sites by 506 rows, so its outline, pins and abstract are those of release
1.0. Its flow adds four steps. Paths between the tile's own registers are repaired to 15 ps of hold, because flat
timing reads paths between two clock gates about 7 ps worse than the tile's own view. The slot bus feedthroughs get
a BUFx6f and a BUFx4f, which keep their 60 ps pin to pin. On the extracted wires, an endpoint under 10 ps of setup
takes smaller delay cells in front of it while its hold keeps the 8 ps margin, and every SLVT cell whose paths keep
20 ps of setup goes back to LVT, apart from hold and delay cells, which slow least from FF to SS in SLVT. The last
step is needed because the flow reads the tile's output paths about 20 ps worse than sign-off, so its repairs swap
far more cells to SLVT than the timing needs.

Clock in release 1.2
~~~~~~~~~~~~~~~~~~~~

The clock plan and its budgets are those of release 1.0. Each half of the row has its own root buffer in channel 8, so
that neither level-1 buffer shares its driver with the other. At SS the east half's tile pins then arrive about 8 ps
before the west half's (3 ps in release 1.0), and the phases at the east end, the block's worst setup paths, gain that.
The top's clock tree check reads a spread of 12.2 ps over the tile pins, within the 30 ps budget. A common delay at the
clock entry, which would bring the block's registers nearer the derotator's 595 ps and shorten the phases' hold cells,
was tried and is not used (``runs/power_1_2.rst``): with the tiles' registers at about 550 ps, the block skew that the
top's clock tree check reads rose to 113.6 ps against 100 ps, since that check takes early and late derates along the
whole path from the pin.

The top's control is placed inside the control region, west of channel 0. Without the region, timing-driven
placement with the new tile's views drew a cone of the announcement logic to the free rows at the east end of the
row.

Release 1.3 at 888 ps
~~~~~~~~~~~~~~~~~~~~~

Release 1.3 is a speed grade for a 144 GBd derivative: release 1.2's function, power changes, ports, pins, outline
and latency of 20 cycles, with ``clk_dsp`` at 888 ps (1.126 GHz), and with the held statistics sample and the
``dr_valid`` of Reset sequence and acceptance. The block takes 128 symbols a cycle, 144.1 GBd. The
``eq_*`` input delay of 330 ps and the ``dr_*`` output delay of 375 ps stay as they are, because they are the
neighbours' own clock-to-output and wire delays and do not shrink with our period. Release 1.2's layouts timed at 888
ps (``runs/speed_1_3.rst``) miss by 43 ps inside the tile, by 48 ps in flat timing of the tiles' logic and by 51 ps on
the phases to ``dr_*``, while every path across a channel keeps over 100 ps. The tile's misses lie in its arithmetic
(block and sample CORDIC, window pre-adders, sample power and statistics sums), which synthesis and repair at 888 ps
close within the SLVT share, so release 1.3 moves no register of release 1.2's patched RTL. The phases' miss comes
from their hold cells to the derotator's clock, which the clock entry below removes.

Tile constraints in release 1.3
"""""""""""""""""""""""""""""""

A tile's budgets now come out of 888 - 28 = 860 ps. Every share of the table in Tile constraints keeps its value in
ps, so every maximum delay is 53 ps smaller, and the minimum delays, which set the hold across a channel, stay:

============================================= =========== ============ ===========
port group                                    budget (SS) delay (max)  delay (min)
============================================= =========== ============ ===========
inputs to registers (tracks, chains, scan)    260 ps      600 ps       -37 ps
registered outputs                            150 ps      710 ps       -32 ps
``dq_*_in``, ``vb_in`` (capture)              215 ps      645 ps       -37 ps
``dq_*_out``, ``vb_out`` (launch)             120 ps      740 ps       -32 ps
slot bus feedthrough                          60 ps       port to port -77 ps
window track feedthrough                      60 ps       port to port 45 ps
``sym_data``                                              475 ps       -37 ps
``phase_data``                                            450 ps       -62 ps
============================================= =========== ============ ===========

- A registered path from tile to tile takes 150 + 260 = 410 ps of the 860 ps. The rest covers the skew between the
  two registers (at most 100 ps, below) with over 300 ps to spare, so these budgets do not bind the block.
- A value on a slot bus crosses at most eight tiles in a cycle: 120 + 7 x 60 + 215 = 755 ps, which leaves 105 ps for
  the skew between its launching and capturing registers. At the skew budget of 100 ps below, 5 ps are left;
  release 1.2's layouts, whose pair skew is about 70 ps and whose tiles keep a few ps inside each share, give these
  paths over 100 ps at 888 ps in flat timing. The slot bus is the only path that the budgets bring near the period,
  and flat timing checks it.
- Hold across a channel does not depend on the period: 40 ps of clock-to-pin and 45 ps of pin-to-register at FF,
  as in release 1.0.
- ``sym_data`` keeps 475 ps and ``phase_data`` 450 ps. With the later clock of the block (below), the time from the
  equalizer's registers at 595 ps to the earliest tile register shrinks, so 475 ps is more than the top needs.
  ``phase_data`` keeps its 70 ps of hold after the tile's mean clock arrival.

The tile's flow reads the output budgets as sign-off does. The place-and-route tool times the reference register
of an output delay as a capturing register, at its early arrival for setup and its late one for hold, with a credit
for the clock path that it shares with the launching register; sign-off counts from the register's late arrival for
setup and its early one for hold, with no credit. On one layout the flow read the outputs about 18 ps worse at SS
and 11 ps worse at FF, so its repairs swapped cells to SLVT that the timing did not need. From the clock tree on,
each such output delay is set again against the clock edge less the arrival that sign-off counts from
(``flow/common/port_reference.tcl``), and the two then agree within 1 ps on every port group. The recovery of SLVT
cells with 20 ps to spare stays, for power.

Clock in release 1.3
""""""""""""""""""""

Skew within ``clk_dsp`` is taken pair by pair: for every two registers of the block, the latest arrival at one less
the earliest arrival at the other, less the late less early arrival at the last pin that their two clock paths
share. This is the skew that timing with clock reconvergence pessimism removal sees. Flat timing and the top's own
clock tree check both give this figure and hold it to 100 ps, and both report the skew along the whole path from
the clock pin, without that credit, as a second number. The 100 ps are shared out at SS:

================================================================= =========
part                                                              budget
================================================================= =========
spread between the tile clock pins (late less late)               20 ps
skew inside a tile, the tile's own tree                           40 ps
derate on the unshared clock paths (5% early and late, up to      40 ps
400 ps below the point where two registers' paths divide)
total                                                             100 ps
================================================================= =========

Release 1.2 measured a spread of 12.2 ps and a tile skew of about 25 ps, and the top tree divides in channel 8 about
75 ps after the pin, so the unshared paths are at most about 350 ps on each side.

The block's insertion moves up to the neighbours' 595 ps with a common delay at the clock entry: a chain of BUFx4
cells in channel 8, between the entry buffer and the two roots. Every register of the block shares it, so it adds
nothing to the pair skew, and at FF it delays every launch of a phase by about 0.65 of its SS delay, which the
phases' hold to the derotator's clock no longer needs to fill with hold cells. The insertion budgets at SS, late
arrival, derates included:

=========================================================== =============== ===============
part                                                        release 1.2     release 1.3
=========================================================== =============== ===============
clock pin to tile clock pins (top tree)                     300 ps          440 ps
tile clock pin to its latest register (tile tree)           250 ps          150 ps
latest register of the block                                595 ps          590 ps
=========================================================== =============== ===============

The tile's own tree reaches its latest register in about 136 ps by its view, and the top tree in about 286 ps
without the chain. The flow sizes the chain from the tile's view: it adds cells behind the entry buffer until the
latest register of the block would pass 575 ps by the placement estimate, which leaves 20 ps of the 595 ps cap to the
routed wires. The top's own clock tree check holds the top tree to 440 ps and the spread to 20 ps in release 1.3.

The phases' hold at the derotator keeps its constraint (595, 462 and 388 ps at SS, TT and FF, counted from the
block's mean register arrival), and the top's repair adds hold cells to a phase only where the later clock leaves a
miss. The ``eq_*`` inputs are timed for hold against the equalizer's clock in the same way: the minimum input delay
is the equalizer's latency at the corner less the block's mean register arrival. The port limit of the
specification caps it at 0, which is the stricter value while the block's registers are clocked before the
equalizer's, so the equalizer's clock binds only where the block's is later.
