Bismite-SFA specification
=========================

Bismite-SFA (level and top module ``sfa``) analyzes one 20 MHz LTE uplink carrier.
It captures the frequency-domain resource elements of each subframe, finds the
PUSCH allocations from the energy of their demodulation reference symbols,
identifies each allocation's base sequence and cyclic shift blindly, equalizes
and inverts its data symbols, classifies the modulation and measures the error
vector magnitude.  One 64-bit record per allocation leaves on a valid/ready
interface.  The core runs on ``clk`` at 1.06 GHz (943 ps).  Control and status
use APB on ``pclk`` (port ``apb_pclk``), 100 MHz and asynchronous to ``clk``.

Ports, registers and the record format are given in the interface description
(doc/interface.rst).  This document gives the function, the arithmetic that the
reference model and the RTL share, the microarchitecture, the floorplan and the
clocking.

Frame
-----

A subframe has 14 symbols of 1,200 subcarriers (normal cyclic prefix, 100
resource blocks of 12 subcarriers).  Elements arrive symbol by symbol, each
symbol from subcarrier 0 to 1,199, one element per beat with ``re_valid``
high.  Element ``c`` of a subframe (0 to 16,799) is subcarrier ``c mod 1200``
of symbol ``c / 1200``.  Symbols 3 and 10 carry the reference signals (slot 0
and slot 1).  Symbols 0, 1, 2, 4, 5, 6 carry slot 0's data and 7, 8, 9, 11,
12, 13 slot 1's.  Extended cyclic prefix and SRS symbols are not supported.

Arithmetic conventions
----------------------

All values are two's complement integers.  The following operators are used
throughout, and the model implements them literally.

.. list-table::
   :header-rows: 1

   * - operator
     - definition
   * - ``rnd(v, s)``
     - ``v`` for ``s = 0``, else ``floor((v + 2**(s-1)) / 2**s)`` (round half up)
   * - ``shf(v, s)``
     - ``rnd(v, s)`` for ``s >= 0``, else ``v * 2**(-s)``
   * - ``sat(v, b)``
     - ``v`` clamped to ``[-2**(b-1), 2**(b-1) - 1]``
   * - ``rint(x)``
     - ``floor(x + 0.5)`` of a real number
   * - complex product
     - ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``, exact, then rounded per component

A phasor ``P(a)`` for an angle index ``a`` (1,024 steps per turn) is
``rint(16384 cos(2 pi a / 1024)) + j rint(16384 sin(2 pi a / 1024))``.  It is
one table shared by the sequence generator and the channel estimator.

Allocation sizes
----------------

An allocation has ``m`` resource blocks, ``M = 12 m`` subcarriers, and ``m`` is
one of the 34 valid sizes ``2^a 3^b 5^c`` up to 100.  The size index ``z`` (0 to
33) numbers them in increasing order.  ``N_ZC`` is the largest prime below
``M`` (for ``M >= 36``).  ``M = N1 N2 N3`` with ``N1 = 2^a``, ``N2 = 3^b``,
``N3 = 5^c``.

.. list-table::
   :header-rows: 1

   * - z
     - m
     - M
     - N_ZC
     - N1, N2, N3
   * - 0
     - 1
     - 12
     - (table)
     - 4, 3, 1
   * - 1
     - 2
     - 24
     - (table)
     - 8, 3, 1
   * - 2
     - 3
     - 36
     - 31
     - 4, 9, 1
   * - 3
     - 4
     - 48
     - 47
     - 16, 3, 1
   * - 4
     - 5
     - 60
     - 59
     - 4, 3, 5
   * - 5
     - 6
     - 72
     - 71
     - 8, 9, 1
   * - 6
     - 8
     - 96
     - 89
     - 32, 3, 1
   * - 7
     - 9
     - 108
     - 107
     - 4, 27, 1
   * - 8
     - 10
     - 120
     - 113
     - 8, 3, 5
   * - 9
     - 12
     - 144
     - 139
     - 16, 9, 1
   * - 10
     - 15
     - 180
     - 179
     - 4, 9, 5
   * - 11
     - 16
     - 192
     - 191
     - 64, 3, 1
   * - 12
     - 18
     - 216
     - 211
     - 8, 27, 1
   * - 13
     - 20
     - 240
     - 239
     - 16, 3, 5
   * - 14
     - 24
     - 288
     - 283
     - 32, 9, 1
   * - 15
     - 25
     - 300
     - 293
     - 4, 3, 25
   * - 16
     - 27
     - 324
     - 317
     - 4, 81, 1
   * - 17
     - 30
     - 360
     - 359
     - 8, 9, 5
   * - 18
     - 32
     - 384
     - 383
     - 128, 3, 1
   * - 19
     - 36
     - 432
     - 431
     - 16, 27, 1
   * - 20
     - 40
     - 480
     - 479
     - 32, 3, 5
   * - 21
     - 45
     - 540
     - 523
     - 4, 27, 5
   * - 22
     - 48
     - 576
     - 571
     - 64, 9, 1
   * - 23
     - 50
     - 600
     - 599
     - 8, 3, 25
   * - 24
     - 54
     - 648
     - 647
     - 8, 81, 1
   * - 25
     - 60
     - 720
     - 719
     - 16, 9, 5
   * - 26
     - 64
     - 768
     - 761
     - 256, 3, 1
   * - 27
     - 72
     - 864
     - 863
     - 32, 27, 1
   * - 28
     - 75
     - 900
     - 887
     - 4, 9, 25
   * - 29
     - 80
     - 960
     - 953
     - 64, 3, 5
   * - 30
     - 81
     - 972
     - 971
     - 4, 243, 1
   * - 31
     - 90
     - 1080
     - 1069
     - 8, 27, 5
   * - 32
     - 96
     - 1152
     - 1151
     - 128, 9, 1
   * - 33
     - 100
     - 1200
     - 1193
     - 16, 3, 25

Capture and subframe buffers
----------------------------

Capture packs the 12 elements of one resource block of one symbol into a
240-bit word.  Element position ``p = subcarrier mod 12`` occupies bits
``20p+9:20p`` (I) and ``20p+19:20p+10`` (Q).  The word address is
``symbol * 100 + block`` (0 to 1,399), the bank is ``address / 256`` and the row
``address mod 256``.  Bits 255:240 of the macro word are written as zero.
Each of the two buffers (A = 0, B = 1) is six 256x256 banks and is in one of
four states: free, filling, full or processing.

Beats are handled as follows while the core is enabled.

* A beat with ``re_subframe_start`` starts a subframe at element 0 (it implies
  ``re_symbol_start``).  If a subframe is being filled and is short, one frame
  error is counted and the same buffer is reused at once.  Otherwise the free
  buffer with the lower index is taken.  With none free, one overrun is
  counted and beats are ignored until the next start.
* A beat without ``re_subframe_start`` while filling is element ``c``.  Its
  ``re_symbol_start`` must be high exactly when ``c mod 1200 = 0``.  A mismatch
  counts one frame error, frees the buffer and ignores beats until the next
  start.
* Element 16,799 completes the subframe: the buffer becomes full.  Beats that
  arrive after it and before the next start are ignored, and the first of them
  counts one frame error.  The completed subframe is still processed.
* Beats with no subframe in progress are ignored.

While the core is disabled (``CTRL.ENABLE`` low), beats are ignored, a
subframe that is being filled is dropped (its buffer is freed) and full
buffers that processing has not taken are freed.  A subframe in processing is
finished.  Processing takes the full buffer that was filled first, and frees it
when the subframe's last record has been written to the report FIFO.

Processing settings
-------------------

The detection threshold, the share threshold, the split budget, the PUCCH
width, the joint mode and the pilot shift are latched together when processing
takes a full buffer, and are held until that subframe is finished.  A new
value written over APB therefore takes effect at the first subframe taken
after it has reached the core.

Allocation detection
--------------------

For slot ``s`` (symbol ``3`` for slot 0, ``10`` for slot 1) and block ``b``
the block energy is ``E_s(b) = sum over the 12 elements of (I^2 + Q^2)``
(23 bits).  Block ``b`` is on in slot ``s`` when ``E_s(b) > DET_THRESHOLD``
and ``P <= b < 100 - P``, where ``P`` is ``CTRL.PUCCH_BLOCKS``.

A block is two-slot when it is on in both slots, and single-slot (slot 0 only
or slot 1 only) when it is on in one.  A class run is a maximal sequence of
consecutive blocks of the same class.  A class run is cut at level steps.  With
``e_s(b, n) = I^2 + Q^2`` of element ``n`` of block ``b``, the boundary jump
``J_s(b) = |e_s(b, 0) - e_s(b-1, 11)|`` and the roughness
``R_s(b) = sum over n = 0 .. 10 of |e_s(b, n+1) - e_s(b, n)|``, a new segment
begins at block ``b`` when, for a slot that the class uses, all three of the
following hold:

* ``max(E_s(b), E_s(b-1)) > 2 min(E_s(b), E_s(b-1))``
* ``48 J_s(b) > E_s(b) + E_s(b-1)``
* ``22 J_s(b) > 5 (R_s(b) + R_s(b-1))``

The second condition asks for a jump at the boundary itself of more than half
the mean element energy of the two blocks, and the third for a jump of more
than five times the mean difference between neighbouring elements inside
them.  A reference signal has constant modulus, so inside one allocation the
two elements either side of a boundary differ only by the channel's slope
over one subcarrier and by the noise, while the energy of whole blocks can
differ by far more than a factor of 2 where a frequency-selective channel
fades.  Where the channel fades, the noise on those two elements alone can
meet the second condition, but it moves the other neighbouring elements of
the two blocks as much, and the third condition then fails.  Each segment is
one run, whatever its length, and the runs are handled in increasing order
of their first block.

Users at the workload's levels (110 to 130 rms beside 60 to 68 rms, flat
channel, 27 to 40 dB) show a block ratio of at least 2.63, a boundary jump of
at least 1.75 times ``E_s(b) + E_s(b-1)`` and of at least 13.7 times the mean
neighbour difference where they meet, so each comes out as its own run.
Inside one user on a flat channel no step is found at 10 dB or more.

At lower ratios the third condition trades the users kept whole on the
three-tap channel of the Classification section against the boundaries found
between users at those two levels, which lie about 6 dB apart.  The model
test of the allocation rules (``tests/model/test_allocation_rule.py``, seed 1)
gives the following.  A user is kept whole when the detector gives it one run
of its own, counted over the users with every block above ``DET_THRESHOLD``
(0x4000, one user a subframe at 60 to 130 rms, 500 users of 6 blocks and
600 of 25 blocks a point).  Boundaries are counted between alternating users
of 6 blocks at the workload's levels (``DET_THRESHOLD`` 0x2000, 300
boundaries a point).  The test requires 95% of users of 6 and of 25 blocks
to be kept whole at 20 dB.

.. list-table::
   :header-rows: 1

   * - ratio (dB)
     - 6 blocks kept whole
     - 25 blocks kept whole
     - boundaries found, flat
     - boundaries found, three-tap
   * - 15
     - 99.1%
     - 96.8%
     - 47.3%
     - 39.7%
   * - 20
     - 99.4%
     - 96.1%
     - 96.0%
     - 53.3%
   * - 25
     - 100%
     - 97.8%
     - 100%
     - 58.0%

At 60 dB the three-tap channel keeps every user of 6 and 25 blocks whole, and
70% of the boundaries between one-block users and 60% between users of 6
blocks at the workload's levels are found there.  Where no boundary is found
the two users form one run, which the split search can separate only where
the weaker user's part takes the prefix's share below ``SHARE_THRESHOLD``.

A block whose energy is not above ``DET_THRESHOLD`` in a slot is off there,
so it ends its class run and has no record.  An allocation with such a block
is reported in pieces on either side of it, each searched with the base
sequences of its own length, and these records are unconfirmed or carry a
wrong cyclic shift.  On the three-tap channel the weakest block of an
allocation of 6 blocks or more lies up to 10 dB below the allocation's mean
block energy, so an allocation keeps every block only where its mean block
energy lies more than about 10 dB above ``DET_THRESHOLD``.

Base sequences
--------------

For group ``u`` (0 to 29) and sequence ``v`` the base sequence ``r(n)``,
``n = 0 .. M-1``, is a phasor from ``P``.

* ``M = 12`` and ``M = 24``: ``r(n) = P(128 phi(n) mod 1024)`` with ``phi`` from
  the tables of 3GPP TS 36.211, section 5.5.1.2 (Tables 5.5.1.2-1 and
  5.5.1.2-2), ``v = 0`` only.
* ``M >= 36``: ``q_bar = N_ZC (u+1) / 31``,
  ``q = floor(q_bar + 1/2) + v (-1)^floor(2 q_bar)``, computed in integers as
  ``q = floor((2 N_ZC (u+1) + 31) / 62) + v (1 - 2 (floor(2 N_ZC (u+1) / 31) mod 2))``.
  With ``k = n mod N_ZC`` and ``p(k) = q k (k+1) / 2 mod N_ZC``,
  ``r(n) = P((1024 - ((p(k) R + 2048) >> 12)) mod 1024)`` where
  ``R = rint(2^22 / N_ZC)``.  ``v = 1`` is allowed only for ``m >= 6``.

The generator forms ``p`` incrementally (``p(k+1) = p(k) + q (k+1) mod N_ZC``)
and delivers one phasor a cycle.

Hypothesis search
-----------------

A hypothesis is ``h = 2u + v``.  Slot ``s`` of an allocation at first block
``b0`` is searched over ``u = 0 .. 29`` and ``v = 0`` (``m < 6``) or ``v = 0, 1``
(``m >= 6``), in increasing ``h``.  Each hypothesis is one pilot pass.

Pilot pass.  With ``y(n)`` the element of the slot's reference symbol at
subcarrier ``12 b0 + n``, the IDFT input is
``x(n) = sat(rnd(y(n) conj(r(n)), PILOT_SHIFT), 16)`` per component
(``PILOT_SHIFT`` from ``CTRL``, reset value 10).

IDFT.  ``X = IDFT(x)`` as defined below.  The delay-domain energy of sample
``k`` is ``e(k) = X_I(k)^2 + X_Q(k)^2`` (32 bits unsigned).

Metric.  Sample ``k`` belongs to window ``w = k / m`` (0 to 11).  The metric
``G(h, w)`` (32 bits, index ``12 h + w``, 720 metrics) is the sum of ``e(k)``
over its window, modulo 2^32 (the sum wraps).  The first sample of a window
writes ``e(k)`` in place of the sum, except in slot 1 in joint mode
(``CTRL.JOINT``), where every sample adds to the value that slot 0 left.

Peak search.  After the last pass of a slot (or, in joint mode, after slot 1
only) the metrics of the slot's hypotheses are scanned in increasing ``h`` and
``w``.  The best ``(h*, w*)`` is the first strict maximum.  ``T`` is the sum of
the twelve metrics of ``h*`` (36 bits).  The slot's result is ``u* = h* / 2``,
``v* = h* mod 2``, the cyclic shift ``cs* = (12 - w*) mod 12`` and the peak share
``min(255, floor(256 G(h*, w*) / T))`` (0 when ``T = 0``).  In joint mode both
slots take the joint result.

The IDFT is used rather than the forward transform so that the delay of the
channel moves the peak to later samples of the window that starts at the
shift's position.  Users must not arrive before the front end's FFT timing,
since an early user's peak falls into the previous shift's window and its
record takes a wrong cyclic shift.  The front end therefore places its FFT
window ahead of the earliest user, though by as little as its timing allows,
because a late user's peak spreads too and lowers the share of small
allocations.

Confirmation and the split search
---------------------------------

A search of ``k`` blocks is confirmed when its peak share (the lower of the
two slots, or the joint one) is at least ``SHARE_THRESHOLD``.  A two-slot run
of ``n`` blocks at block ``b`` is reported from its left edge, one record at a
time, until no block is left:

.. code-block:: text

   run(b, n):
     while n > 0
       k0 = the largest valid size not above n
       R = search(b, k0)
       if R is confirmed: report(b, k0, R); b = b + k0; n = n - k0; continue
       for each valid size k < k0, largest first, while cost(k) fits the budget left:
         Rk = search(b, k)
         if Rk is confirmed: report(b, k, Rk); b = b + k; n = n - k; continue with while
       report(b, k0, R) with the unconfirmed flag; b = b + k0; n = n - k0

The split budget is counted in units of 1,024 ``clk`` cycles.  At take the
budget left is loaded with ``SPLIT_BUDGET``.  Before each prefix search of
``k`` blocks, its listed cost ``cost(k)`` (table below) is compared with the
budget left.  If the cost fits, it is subtracted and the search starts.  If
it does not fit, the split search of the run ends there and the full-length
result is reported with the unconfirmed flag, as when no prefix is confirmed.
Smaller prefixes are not tried after one that does not fit.  The budget left
carries over to the later runs of the same subframe.  A single-slot run is
searched in its own slot only, in pieces of the largest valid size from its
left edge (7 blocks become 6 + 1).  Its pieces are never split and report the
unconfirmed flag when their share is below the threshold.  Every record of a
two-slot run is equalized and classified, confirmed or not.

``cost(k)`` bounds the cycles from the setup of a search of ``k`` blocks to
the end of its last peak search, both slots included, at ``LANES = 1``, in
normal and in joint mode.  It is the longer of the two modes' measured
search, rounded up to whole units, plus one unit.  The search time does not
depend on the data or on the first block, and a search at two or three lanes
is shorter than at one lane at every size.  The extra unit also covers the
cycle that decides on the prefix and the cycle that checks its result.

.. list-table::
   :header-rows: 1

   * - ``k``
     - ``cost(k)``
     - ``k``
     - ``cost(k)``
     - ``k``
     - ``cost(k)``
   * - 1
     - 4
     - 16
     - 46
     - 48
     - 146
   * - 2
     - 6
     - 18
     - 62
     - 50
     - 155
   * - 3
     - 7
     - 20
     - 57
     - 54
     - 193
   * - 4
     - 8
     - 24
     - 80
     - 60
     - 180
   * - 5
     - 9
     - 25
     - 69
     - 64
     - 187
   * - 6
     - 22
     - 27
     - 87
     - 72
     - 415
   * - 8
     - 27
     - 30
     - 98
     - 75
     - 359
   * - 9
     - 29
     - 32
     - 102
     - 80
     - 378
   * - 10
     - 32
     - 36
     - 113
     - 81
     - 456
   * - 12
     - 37
     - 40
     - 127
     - 90
     - 510
   * - 15
     - 44
     - 45
     - 139
     - 96
     - 539

The base sequences of one group nest across lengths: for ``M >= 36`` the root
``q`` is close to ``N_ZC (u + 1) / 31``, so the first samples of every length
are nearly the same chirp.  A prefix of ``k`` blocks that holds the whole first
user of ``m`` blocks and part of an equal-level neighbour therefore shows a
share of about ``256 m / k``, and a prefix no longer than the user shows the
user's own share.  Trying the longest prefix first, the first one confirmed
is the user itself when ``SHARE_THRESHOLD`` lies above ``256 (1 - 1/81)``
(252.8, the closest pair of valid sizes, 80 and 81) and below the share of a
single user.  The search goes on from the block after each record, so the
users that follow are found the same way, whether or not the rest is a valid
size.  In the model test of the allocation rules every ordered pair of valid
sizes from 1 to 12 blocks at one level without noise, and runs of three or
four users such as 3 + 3 + 4 and 3 + 4 + 4 + 3, come out as confirmed
records of their own users, with ``SPLIT_BUDGET`` 0xFFFF and at most 17
prefix searches in a subframe.  The reset value 0xFD suits flat
channels at 25 dB or more, where a single user's share is 254 or 255.  A
lower threshold trades the split of equal-level neighbours for tolerance of
delay spread.

Prefix searches therefore take at most ``SPLIT_BUDGET * 1024`` cycles in a
subframe, whatever their sizes.  Separating long equal-level users costs far
more than the reset budget.  Four users of 24 blocks need 6,285 units, the
first of them 3,794.  At the reset budget (256 units), no prefix of 72
blocks or more can start, so such runs are reported unconfirmed.  A budget
of 0 allows no prefix search.

In joint mode, single-slot runs are searched in their own slot with metrics
written afresh, as in the normal mode, and their records carry ``JOINT = 0``.
Joint mode assumes that both slots use the same cyclic shift.

Channel estimate and equalization
---------------------------------

For slot ``s`` with result ``(u_s, v_s, cs_s)``:

1. Least squares: ``l(n) = sat(rnd(y(n) conj(r(n)), 10), 16)``, then
   ``h(n) = rnd(l(n) C12((12 - (cs_s n mod 12)) mod 12), 14)`` per component,
   where ``C12(t) = rint(16384 cos(2 pi t / 12)) + j rint(16384 sin(2 pi t / 12))``.
2. Smoothing: ``g(n) = rnd(h(n-1) + 2 h(n) + h(n+1), 2)`` with
   ``h(-1) = h(0)`` and ``h(M) = h(M-1)``.
3. Coefficient: ``d = g_I^2 + g_Q^2``; ``f = floor(2^46 / d)`` (``f = 0`` when
   ``d = 0``); ``a = conj(g) f``.
4. Storage: subcarriers ``5j .. 5j+4`` share word ``j`` of the estimate
   memory.  Their exponent ``t`` is the least ``t >= 0`` for which every
   component of ``rnd(a, t)`` lies in ``[-2048, 2047]``; the word holds the
   five mantissas ``rnd(a, t)`` (12-bit I in bits ``24i+11:24i``, 12-bit Q in
   ``24i+23:24i+12``), ``t`` in bits 125:120 and zero elsewhere.  Positions
   beyond ``M - 1`` hold zero.

Frequency correction.  Slot 0's coefficients are written first.  Slot 1's
smoothed estimate ``g1`` is then streamed once against them:
``C = sum over n of shf(g1(n) c0(n), 34 - t0(n))`` per component (48 bits),
where ``c0`` and ``t0`` are the stored mantissa and exponent.  The angle index
``A`` of ``C`` (1,024 steps per turn) is computed as given under Correlation
angle and reduced modulo half a turn, ``A_s = ((A + 256) mod 512) - 256``, so
that the pilots' orthogonal cover code ``[1 -1]`` reads as no offset.  When
``C = 0``, ``A_s = 0``.  A data symbol ``l`` of slot ``s`` with reference
symbol ``p_s`` (3 or 10) is rotated by
``t_l = floor((2 A_s (l - p_s) + 7) / 14)`` steps back.

Correlation angle.  ``A`` is found by a CORDIC in vectoring mode, in integers
only.  ``x`` and ``y`` are 40-bit two's complement values after step 2, and
``z`` is an angle in units of ``2^-40`` turn, kept modulo ``2^40``.

1. Normalization: ``x = C_I`` and ``y = C_Q``.  For ``k`` = 32, 16, 8, 4, 2
   and 1 in turn, ``x`` and ``y`` are replaced by ``x 2^k`` and ``y 2^k`` when
   both of these lie in ``[-2^46, 2^46 - 1]``.  A correlation with a
   component of 47 or 48 bits is therefore not scaled.
2. Truncation: ``x = floor(x / 2^10)`` and ``y = floor(y / 2^10)``.  When
   ``C_I < 0``, ``x`` and ``y`` are then negated and ``z = 2^39`` (half a
   turn), otherwise ``z = 0``.
3. Rotation: for ``i`` = 0 to 35, with ``dx = floor(y / 2^i)`` and
   ``dy = floor(x / 2^i)`` taken from the values before the step, when
   ``y >= 0`` the step sets ``x = x + dx``, ``y = y - dy`` and
   ``z = z + T(i)``, and otherwise ``x = x - dx``, ``y = y + dy`` and
   ``z = z - T(i)``.
4. Rounding: ``A = rnd(z, 30) mod 1024``.

The step angles are ``T(i) = rint(2^40 atan(2^-i) / (2 pi))``, 40-bit
constants from ``T(0) = 2^37`` down to ``T(35) = 5``.  None of them lies
within 0.01 of a rounding tie, so double precision gives every one exactly.
After step 2 the vector is shorter than ``2^37.5``, and the CORDIC gain of
about 1.647 keeps it below ``2^39``, so no step overflows.  ``A`` equals
``rint(1024 atan2(C_Q, C_I) / (2 pi)) mod 1024`` except for angles within
about ``10^-10`` turn of a rounding boundary, where only the steps above
give the result.

Equalization.  For data symbol ``l`` of slot ``s``, with the slot's stored
coefficients:
``x(n) = sat(shf(y(n) c(n), 30 - t(n)), 16)``, then
``x'(n) = sat(rnd(x(n) P((1024 - t_l) mod 1024), 14), 16)``.  The IDFT of
``x'`` gives the data symbols.

Order of work for a two-slot record: estimate slot 0, correlate slot 1,
equalize and invert slot 0's six data symbols, estimate slot 1 (overwriting
the memory), equalize and invert slot 1's six data symbols.

Classification
--------------

For the IDFT output ``D(k)`` of all twelve data symbols (``N = 12 M``
samples) and each order ``Q`` (QPSK, 16-, 64- and 256-QAM, with ``K = 2, 4, 8,
16`` levels per axis and ``sigma_Q = sqrt(2 (K^2 - 1) / 3)``):

* ``A_M = sqrt(M) 2^(12 - S_M)`` is the nominal amplitude, where ``S_M`` is the
  IDFT's total shift.  ``W_M = rint(512 A_M)`` and
  ``DELTA_{M,Q} = rint(512 A_M / sigma_Q)`` are table constants.
* Per axis, ``X = 512 D``, the level is
  ``i = #{ j in 1 .. K-1 : X >= (2j - K) DELTA }``, the error is
  ``X - (2i - K + 1) DELTA``.
* ``E_Q`` is the sum of the squared errors of both axes of all samples.

Noise spread evenly over a decision cell of width ``2 DELTA`` leaves an
error of ``DELTA^2 / 3`` per axis, so the record's reference error is
``U_Q = 2 N DELTA^2 / 3 = 96 m DELTA^2`` and its normalized error is
``r_Q = E_Q / U_Q``.  The order is decided as follows:

1. QPSK when ``r_QPSK < g``;
2. otherwise the highest of 16-, 64- and 256-QAM whose ``r_Q < f_Q``;
3. otherwise QPSK.

.. list-table::
   :header-rows: 1

   * - order
     - fraction
     - ``c_Q = 96 x fraction``
   * - QPSK
     - ``g = 8/16``
     - 48
   * - 16-QAM
     - ``f = 15/16``
     - 90
   * - 64-QAM
     - ``f = 13/16``
     - 78
   * - 256-QAM
     - ``f = 12/16``
     - 72

The comparison is exact in integers: ``r_Q`` is below its fraction when
``E_Q < T_{M,Q} = c_Q m DELTA_{M,Q}^2`` (at most 44 bits).  The classifier
needs no table for ``T_{M,Q}``.  ``E_Q`` is formed from a sum of squares, a
sum of level-weighted magnitudes times ``DELTA`` and a level sum times
``DELTA^2``, which holds the term ``2 N = 288 m``.  Taking ``c_Q m`` from that
term, so that it becomes ``(288 - c_Q) m`` (240, 198, 210 or 216 times ``m``,
15 bits), gives ``E_Q - T_{M,Q}`` with the same serial multiplications, and
its sign is the comparison.  ``E_Q`` of the decided order is then formed once
more with ``288 m`` for the EVM.  Even with ``D`` at full scale ``E_Q`` is
below ``2^57`` at one block and below ``2^63`` at 100 blocks, and ``T_{M,Q}``
is below ``2^44``.  The classifier therefore forms ``E_Q`` and
``E_Q - T_{M,Q}`` exactly in 64-bit two's complement, and bit 63 is the sign.

The fractions follow from the normalized error of a record at the ratios at
which each order is used.  With a signal-to-noise ratio ``rho`` per resource
element, the record's own order gives ``r_Q`` of about
``(K^2 - 1) (1 + 3/8) / rho``, where 3/8 is the noise that the smoothed
estimate adds (its filter passes 6/16 of one element's noise).  This is 0.65
for 16-QAM at 15 dB, 0.55 for 64-QAM at 22 dB and 0.35 for 256-QAM at 30 dB.
A denser grid whose cells the noise fills gives ``r_Q`` near 1.  A grid of
another order leaves an error even without noise, as follows (symbols equally
likely, ``r_Q`` of the grid's order):

.. list-table::
   :header-rows: 1

   * - signal
     - QPSK grid
     - 16-QAM grid
     - 64-QAM grid
     - 256-QAM grid
   * - QPSK
     - 0
     - 1.751
     - 0.523
     - 0.145
   * - 16-QAM
     - 0.633
     - 0
     - 2.444
     - 1.750
   * - 64-QAM
     - 0.763
     - 0.723
     - 0
     - 2.724
   * - 256-QAM
     - 0.794
     - 0.896
     - 0.743
     - 0

Least error alone would favour the densest grid whenever the noise fills its
cells.  The QPSK levels ``+-1/sqrt(2)`` lie 0.22 ``DELTA`` from a 256-QAM
level and 0.42 ``DELTA`` from a 64-QAM level, so a clean QPSK record fits both
denser grids well.  Step 1 settles these records, and ``g`` lies below the
QPSK misfit of every denser order (0.633 without noise, where the estimate's
gain error can lower it to 0.567 at the least over the trials below and to
0.558 for 16-QAM at 22 dB in the design review's trials).  In the review's
trials the 99th percentile of ``r_QPSK`` for QPSK records is 0.75 at 10 dB,
0.54 at 11 dB and 0.40 at 12 dB.  About 20% of QPSK records at 10 dB
therefore pass step 1 and reach step 3, which still decides QPSK.  Without
noise 16- and 64-QAM misfit every denser grid by 1.75 or more, so only QPSK
needs the first step.  Each ``f_Q`` lies above the 99th percentile of ``r_Q``
for its own order at the lowest ratio (0.856, 0.684 and 0.480 at 15, 22 and
30 dB).  It also lies below the 1st percentile of ``r_Q`` for records of a
lower order that step 1 leaves and whose noise fills the grid's cells.  These
are 0.974 for the 16-QAM grid (QPSK at 9 dB) and 0.926 for the 64-QAM grid
(16-QAM at 15 dB).  For the 256-QAM grid the review's trials put the lowest
1st percentile at 16-QAM at 18 dB (0.874), not at 64-QAM at 22 dB, and no
16-QAM record there fell below 0.81.  The separate fractions leave at least 0.036 on each side.
One fraction for all three orders would have to lie between 0.856 and 0.874,
where no sixteenth lies.

The measured error is ``EVM = min(255, floor(4096 E_Q / (N W_M^2)))`` with
``E_Q`` of the decided order, the mean error power as a fraction of 1/4096 of
the unit power.

The model test of the classification rule (``tests/model/test_classify_rule.py``,
seed 1) runs one-block records through the reference model's estimate,
equalization, IDFT and classifier.  Each record has a random base sequence,
cyclic shift, amplitude (60 to 130 rms per element), phase and data, and
white noise at the stated ratio on every element, pilots included.  On a flat
channel (2,000 records a point) every point must reach 99%.  The three-tap channel (taps at 0, 1 and 2 us,
0, -3 and -6 dB, random phases, unit mean power over the block, 1,000 records
a point) is reported and not required.

.. list-table::
   :header-rows: 1

   * - order
     - ratio (dB)
     - flat, % correct
     - three-tap, % correct
   * - QPSK
     - 3 to 39, every 3 dB
     - 100 at every point
     - 100, but 99.80 at 9 dB
   * - 16-QAM
     - 15, 18 .. 39
     - 99.85, then 100
     - 76.0, 89.4, 94.5, 96.8, 98.4, 99.8, 99.7, 99.9, 99.9
   * - 64-QAM
     - 22, 25 .. 40
     - 100 at every point
     - 78.4, 88.2, 93.5, 96.5, 98.3, 99.0, 99.3
   * - 256-QAM
     - 30, 33, 36, 39
     - 100 at every point
     - 80.7, 88.7, 91.3, 92.1

The misses on the three-tap channel come from the zero-forcing equalizer,
which divides by the estimated channel and so raises the noise where the
channel fades.  Over the allocation this noise gain has a median of 0.4 dB
for one block and 6.3 dB for 6 blocks or more, with a 90th percentile of
12 dB, so wider allocations fare far worse than the one-block table above.
The design review's trials on the same channel, with the allocation and its
base sequences given (500 records a point, 300 at 60 dB and at 25 blocks),
gave the following, with nearly every miss reported as QPSK with EVM 255.
At 60 dB, 98 to 100% are decided correctly, so the rule itself is not the
cause.

.. list-table::
   :header-rows: 1

   * - order
     - ratio (dB)
     - 6 blocks, % correct
     - 25 blocks, % correct
   * - QPSK
     - 9
     - 100
     - not run
   * - 16-QAM
     - 15
     - 0
     - 0
   * - 16-QAM
     - 39
     - 100
     - not run
   * - 16-QAM
     - 60
     - 99.7
     - 100
   * - 64-QAM
     - 22
     - 0
     - not run
   * - 64-QAM
     - 40
     - 98.0
     - not run
   * - 256-QAM
     - 30
     - 0.8
     - not run
   * - 256-QAM
     - 39
     - 90.2
     - not run
   * - 256-QAM
     - 60
     - 98.3
     - 99.0

This is a known limitation of the design and is not corrected.  A minimum
mean-square error equalizer would bound the noise gain, but it changes the
architecture.

End to end, from the pilots to the records, the model test of the
allocation rules (``tests/model/test_allocation_rule.py``, seed 1) places one
user a subframe on the same channel at 60 to 130 rms, with base sequences
and cyclic shifts of its own in each slot and a random order, under
``DET_THRESHOLD`` 0x4000, ``SHARE_THRESHOLD`` 0xFD and ``SPLIT_BUDGET``
0x100.  A user is decided correctly when it comes out as one confirmed
record with its own start, size, base sequences, cyclic shifts and order.
Users with a block below ``DET_THRESHOLD`` are counted apart (see
Allocation detection).  The test requires 95% at 6 and at 25 blocks and
60 dB.

.. list-table::
   :header-rows: 1

   * - blocks
     - ratio (dB)
     - users with every block above the threshold
     - decided correctly
   * - 6
     - 60
     - 657 of 1,000
     - 99.8%
   * - 25
     - 60
     - 263 of 600
     - 100%
   * - 6
     - 40
     - 335 of 500
     - 98.8%
   * - 6
     - 30
     - 305 of 500
     - 72.8%

These sizes are favourable.  For most others the delay spread takes the
peak share below 0xFD (to 203 at 3 blocks), and the record is reported
unconfirmed.  Of 200 users a size at 60 dB, 100% are decided correctly at 6,
16 and 25 blocks, 76 to 80% at 5, 12 and 24 blocks, and 0 to 64% at 1, 2, 3,
4, 8, 9, 10, 15, 18 and 20 blocks.  A lower ``SHARE_THRESHOLD`` trades this
against the split of equal-level neighbours (see Confirmation and the split
search).

Level window.  The rule holds over a window of input levels.  In the review's
trials every point reached 99% from 15 to 300 rms.  At 8 to 12 rms 256-QAM
at 30 dB was 39.6% correct, and at 350 to 400 rms, where the input clips,
33.6%.  A block of 12 elements of rms magnitude ``a`` has ``E = 12 a^2``, so
at its reset value (0x0001_0000) ``DET_THRESHOLD`` detects blocks of about 74
rms and more, and 0x2000 those of about 26 rms and more.

Degraded records.  A record whose noise is too high for its own order is not
reported as the next lower order.  Because 13/16 lies only 0.07 above the
0.743 misfit of 256-QAM on the 64-QAM grid, a degraded 256- or 64-QAM record
falls to QPSK or 16-QAM.  In the review's trials (flat channel, one block)
256-QAM at 26 dB was reported as QPSK in 23% of records and as 16-QAM in
21.5%, and 64-QAM at 19 dB as QPSK in 39%.  With a frequency offset of
450 Hz, 256-QAM at 40 dB was reported as QPSK or 16-QAM, mostly with EVM
255, in 18% of one-block and 41% of six-block records.  The record has no field that
marks such a case.

EVM resolution.  The EVM has almost no resolution in the range where 256-QAM
is used.  Its median in the review's trials was 0 at 39 and 40 dB, 1 at 35 to
38 dB and 5 at 30 dB.

The IDFT
--------

``X = IDFT(x)`` of ``M`` points is computed in fixed point by a prime-factor
map between ``N1``, ``N2`` and ``N3`` and a decimation-in-frequency transform
inside each factor.  The result approximates
``sum over n of x(n) exp(+j 2 pi n k / M)`` divided by ``2^S_M``.

Index maps.  ``B[n1][n2][n3] = x((n1 M/N1 + n2 M/N2 + n3 M/N3) mod M)``.  The
transforms run along ``n1`` (all ``n2, n3``), then along ``n2``, then along
``n3``.  The result is read as
``X((k1 (M/N1) t1 + k2 (M/N2) t2 + k3 (M/N3) t3) mod M) = B[k1][k2][k3]``, where
``t_i`` is the inverse of ``M/N_i`` modulo ``N_i`` (1 when ``N_i = 1``).

Radix lists.  ``N1 = 4^e`` uses ``[4] * e``, ``N1 = 2 * 4^e`` uses
``[4] * e + [2]``, ``N2 = 3^b`` uses ``[3] * b`` and ``N3 = 5^c`` uses ``[5] * c``.
Stage shifts are 1 for radix 2 and 2 for radix 3, 4 and 5; ``S_M`` is their
sum.

Stages.  A transform of length ``N`` with radices ``r_1 .. r_S`` works in place
on a vector ``v``.  With ``span = N`` at the start, stage ``s`` has radix ``r``,
``L = span / r`` and ``G = span``.  For every group ``g`` and ``j = 0 .. L-1``,
its inputs are ``x_m = v[gG + j + mL]`` (``m = 0 .. r-1``), and

* ``y_q = sat(rnd(sum over m of x_m c_r(m q mod r), 14 + shift_r), 16)`` per
  component, with ``c_r(i) = rint(16384 cos(2 pi i / r)) + j rint(16384 sin(2 pi i / r))``;
* ``v[gG + j + qL] = y_q`` when ``j q mod G = 0``, else
  ``sat(rnd(y_q W, 14), 16)`` with ``W = W_G^(jq)``.

Then ``span = L``.  Frequency ``k = d_1 + r_1 (d_2 + r_2 (d_3 + ...))`` ends at
position ``d_1 N / r_1 + d_2 N / (r_1 r_2) + ... + d_S``.

Twiddles.  ``W_G^e`` is taken from the twiddle table, which software loads
over APB.  Word ``w`` holds ``rint(16384 cos(2 pi k / N))`` in bits 15:0 and
``rint(16384 sin(2 pi k / N))`` in bits 31:16 for ``N = 256, k = w`` (words 0
to 64), ``N = 243, k = w - 65`` (words 65 to 186) and ``N = 25, k = w - 187``
(words 187 to 199).  Words 200 to 255 are unused.  The table of a factor has
length ``T = 256``, 243 or 25 (for powers of two, three and five), whatever the
factor's own size, and ``W_G^e`` has the exponent ``E = e T / G`` in units of
``T``.

* Powers of two: ``E`` in quadrant ``E / 64`` with ``k = E mod 64`` and the
  word's ``(c, s)``: quadrant 0 gives ``(c, s)``, 1 gives ``(-s, c)``, 2 gives
  ``(-c, -s)``, 3 gives ``(s, -c)``.
* 243 and 25: ``E <= (T - 1) / 2`` gives the word of ``k = E``, otherwise the
  word of ``k = T - E`` gives ``(c, -s)``.

Scaling.  A coherent input of amplitude ``a`` gives a peak of
``M a / 2^S_M``, from 0.24 ``a`` (``M = 972``) to 1.17 ``a`` (``M = 1200``).  No
intermediate stage grows a coherent input by more than 1.56, so pilot inputs
up to 11,600 do not saturate.

Records
-------

A record is written for every run reported by the split search, in order, and
the last record of a subframe carries the last flag.  A subframe with no run
gives one record with ``NBLOCKS = 0`` and the last flag, in which every other
field is zero but ``SUBFRAME``.  ``SUBFRAME`` is the number of subframes
processed before this one since the core's reset, modulo 16.  Single-slot records
carry the searched slot's result, and zero modulation and EVM.  Processing
stalls, and drops nothing, while the eight-entry report FIFO is full.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain.  Each is
synchronized, assertion and release, by two flops in its own domain before it
reaches any register or clock gate, and by two more into the other domain.
Both must be held low for at least 40 ns (four ``pclk`` cycles), which covers
the synchronizers of both domains, the clock gates' latency and one full
handshake of the slower clock.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Buffers freed, report FIFO emptied, counters cleared, processing stopped, the core's copy of the settings returned to reset values (disabled).  ``rpt_valid`` falls within three ``clk`` cycles of ``rst_n`` falling (a record accepted before then is complete).  APB registers keep their values and ``STATUS.CORE_RESET`` is set.  After release the APB side sends every setting again, so the core resumes with the programmed settings.  Until the core has them it is disabled, so beats are ignored for up to 55 ns after ``rst_n`` rises (44 ns when no synchronizer resolves late).
   * - ``apb_presetn`` alone
     - APB registers return to their reset values (disabled).  The core's copy of the settings returns to reset values at the third ``clk`` edge after ``apb_presetn`` falls (the fourth when the synchronizer resolves late), so the core stops taking subframes and finishes the one in processing.  Beats sampled before that edge are still handled, and processing can still take a full buffer at it.  Core counters are kept.  After release the reset values are sent again.
   * - both
     - Everything above.  The twiddle table's contents are kept by both resets.

Either reset clears both halves of every clock-domain handshake.  While the
core is in reset (``STATUS.CORE_RESET``), an APB access to a core-side register
or to the twiddle table completes at once with ``apb_pslverr`` and no effect.
APB-side registers work as usual.

Clock gates
-----------

Every clock gate is an ``sfa_clock_gate``.  Its enable is the function's
enable OR every reset that clears a register behind it OR ``scan_en``, so
registers behind a closed gate still see the edges that reset them and every
scan chain shifts through it.  A group cleared by either reset, such as the
core's copy of the settings, has a gate held open by both.  Synthesis inserts
no gates of its own, because they would have no test enable and no name that
the equivalence proof and the ECO can follow.

Each macro clock pin has its own gate, which is open exactly in the cycles in
which that port is accessed: a RAM's gate follows its chip enable, and a
register file has one gate on its read clock (read enable) and one on its
write clock (write enable).  A macro gate has no reset term, since no
register behind it is reset.  The macro gate cell is ``ICGx8DC`` in SLVT,
whose delay and transition into a macro clock pin (26 ps and 33 ps at SS)
match the strong buffer that fed the pin before gating.  Register gates use
``ICGx4`` in SLVT.

A gate's enable comes from a register, or from registered state decoded one
cycle ahead, and never from the metric loop's adders or the subframe
buffers' read combine.  Each enable path is timed as a clock-gating check.

Register gates
``````````````

Registers that load together sit behind one gate, which synthesis keeps
as written and to which it adds none.  Each enable is a shallow decode of
registers, open in every cycle in which a register behind the gate can
change, and each register keeps its own load condition.  A gate is also open
while any reset that clears one of its registers is asserted.  The duty is
the share of cycles of the workload in which the gate is open
(``make activity``).  Flops are counted in the RTL.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - flops
     - enable
     - reset term
     - duty (%)
   * - ``u_chest.u_front_gate``
     - commands, buffer fetch, element queue, data rotation, output and skid registers
     - 572
     - command offered, pass in front, stage 9, output or skid valid
     - core
     - 77.3
   * - ``u_chest.u_pipeline_gate``
     - stages 1 to 9 of the estimate's front pipeline
     - 947
     - skid register empty, and command offered, pass in front, a stage valid or a sequence value offered
     - core
     - 31.6
   * - ``u_chest.u_estimate_gate``
     - smoothing, reciprocal, scaling, packing
     - 1,160
     - back command busy
     - core
     - 26.2
   * - ``u_chest.u_correlate_gate``
     - correlation, CORDIC
     - 671
     - correlation busy, back clear
     - core
     - 7.1
   * - ``u_seqgen.u_setup_gate``
     - request and setup registers
     - 248
     - start, setup stage
     - core
     - 5.3
   * - ``u_seqgen.u_stream_gate``
     - stream counters, phasor pipeline
     - 249
     - start, setup stage, stream active, pipeline valid, lookup request
     - core
     - 61.8
   * - ``u_idft.u_load_gate``
     - loader
     - 203
     - point offered, loader active, ``x_ready`` low
     - core
     - 56.1
   * - ``u_idft.u_dispatch_gate``
     - dispatcher
     - 204
     - transform start, dispatcher active, group, done or set valid
     - core
     - 47.0
   * - ``u_idft.u_twiddle.u_set_gate``
     - twiddle set pipeline
     - 263
     - as ``u_dispatch_gate``
     - core
     - 47.0
   * - ``u_idft.u_drain_gate``
     - drain
     - 219
     - drain start, drain active, output valid
     - core
     - 36.6
   * - ``u_metric.u_energy_gate``
     - input, energy and read stages
     - 270
     - IDFT output valid, a stage valid
     - core
     - 34.2
   * - ``u_metric.u_search_gate``
     - peak search, share division, results
     - 370
     - search start, search not idle, search done
     - core
     - 4.9
   * - ``u_control.u_settings_gate``
     - core copy of the settings, settings held for the subframe
     - 113
     - settings handshake, take
     - core and APB
     - 0.001
   * - ``u_control.u_record_gate``
     - run, result and record registers, counters
     - 411
     - sequencer in a short state, search or classifier done
     - core
     - 0.67
   * - ``u_report.u_report_gate``
     - report FIFO and output register
     - 522
     - record offered, output valid, entries stored
     - core
     - 0.02
   * - ``u_capture.u_beat_gate``
     - packed word, write address, error counters
     - 283
     - beat valid (pin register)
     - core
     - 3.7
   * - ``g_buffer[0].u_buffer.u_read_gate``
     - combine register of buffer A
     - 240
     - read flag of buffer A
     - core
     - 11.6
   * - ``g_buffer[1].u_buffer.u_read_gate``
     - combine register of buffer B
     - 240
     - read flag of buffer B
     - core
     - 21.1
   * - ``u_read_data_gate``
     - buffer read data register
     - 240
     - either read flag, a cycle later
     - core
     - 32.8
   * - ``u_detect_gate``
     - allocation detector
     - 874
     - ``det_active``
     - core
     - 0.58
   * - ``u_classify_gate``
     - classifier
     - 1,121
     - ``class_active``
     - core
     - 20.1
   * - ``u_idft.u_lane_gate``
     - butterfly lane
     - 2,966
     - a group in the lane
     - core
     - 39.7

Microarchitecture
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - capture
     - ``sfa_capture``
     - beat rules, packing, buffer states, overrun and frame-error counts
   * - subframe buffers
     - ``sfa_subframe_buffer`` x2
     - six 256x256 banks each, read latency two cycles (macro, then the combine register at the channel mouth)
   * - allocation detector
     - ``sfa_alloc_detect``
     - 200 reads, block energies, on and step flags, run walker
   * - job control
     - ``sfa_control``
     - subframe sequencing, split search, budgets, record assembly, the core's copy of the settings, status snapshot
   * - sequence generator
     - ``sfa_seqgen``
     - base sequence phasors, one a cycle
   * - channel estimate
     - ``sfa_chest``
     - pilot loading, estimate, coefficients, frequency correction, equalization; estimate memory
   * - IDFT engine
     - ``sfa_idft``, ``sfa_idft_lane`` x LANES, ``sfa_idft_perm``
     - the transform in place in six working banks, with the twiddle table
   * - metric
     - ``sfa_metric``
     - energy, one-cycle read-modify-write of the four metric banks, peak search
   * - classifier
     - ``sfa_classify``
     - slicers, error energies, decision, EVM
   * - report
     - ``sfa_report``
     - eight-entry FIFO, ``rpt_*`` ports
   * - APB registers
     - ``sfa_apb``
     - registers, status, twiddle writes, on ``pclk``
   * - crossings
     - ``sfa_sync``, ``sfa_cdc_handshake``, ``sfa_reset_sync``
     - two-flop synchronizer, request/acknowledge handshake, reset synchronizer
   * - wrappers
     - ``sfa_clock_gate``, ``sfa_sram_256x256``, ``sfa_rf_128x64``, ``sfa_sram_256x128``, ``sfa_sram_256x32``
     - the only modules that name library cells and macros

Passes stream through the chain chest, IDFT, then metric (pilot passes) or
classifier (data passes), one element a cycle at each end, with a 16-bit tag
that travels with the pass.  The IDFT accepts the load of the next pass while
it transforms and drains the current one, as far as the working banks allow.

Clock domains and crossings
---------------------------

Three ``sfa_cdc_handshake`` instances cross between the clocks: the settings
(``pclk`` to ``clk``, sent after every write and after either reset), the
twiddle writes (``pclk`` to ``clk``, acknowledged with an accept or reject
bit; the core accepts only while it is disabled and idle), and the status
snapshot (``clk`` to ``pclk``, sent continuously).  Each holds its data stable
from request to acknowledge, and each request and acknowledge crosses through
an ``sfa_sync``.

Cycle model
-----------

A pass streams ``M`` points into the IDFT at one a cycle, transforms them and
drains ``M`` points at one a cycle.  Up to 768 points two passes share the
working banks, so the load of one pass runs during the transform and drain of
the one before it.  Larger passes run one at a time.

``LAST_CYCLES`` counts the cycles from taking a subframe to freeing it.  The
split budget testbench (``make -C tests/unit/budget figures``, runs/021) gives
the following at one lane, with the first allocation at block 0.  Allocations are two-slot and confirmed unless the
table says otherwise.

.. list-table::
   :header-rows: 1

   * - subframe
     - ``LAST_CYCLES``
   * - no allocation
     - 712
   * - one allocation of 1 block
     - 4,957
   * - one allocation of 6 blocks
     - 30,501
   * - one allocation of 64 blocks
     - 275,510
   * - one allocation of 96 blocks
     - 701,084
   * - one allocation of 100 blocks
     - 621,113
   * - 100 one-block allocations (the workload's first subframe)
     - 435,112
   * - 25, 20, 15, 16 and 24 blocks (the workload's second subframe)
     - 429,836
   * - a 96-block and four one-block allocations
     - 718,464
   * - one 100-block allocation that no sequence matches, split budget at its reset value
     - 621,096

The detector walks the blocks before the first run while processing waits
for it, so each block before the first allocation adds one cycle.  A further
single-slot run adds 1,191 cycles at 1 block (30 pilot passes and a peak
search) and 10,595 at 6 blocks (60 pilot passes and a peak search), in either
slot.

The worst mix of confirmed allocations is a 96-block allocation with four
one-block allocations, which takes 718,464 cycles against the 1,060,000
cycles that a subframe allows.  The bench's workload figure, 848,152 cycles,
is the span from the last beat of the workload's second subframe to its last
record, and includes the wait behind the first subframe.

Split searches come on top of these figures and take at most the split
budget, ``SPLIT_BUDGET * 1024`` cycles a subframe.  At the reset budget a
subframe therefore takes at most 718,464 + 262,144 = 980,608 cycles, within
the 1,060,000 that a subframe allows.  The unmatched 100-block allocation in
the table starts no prefix search at the reset budget, because its first
prefix of 96 blocks costs 539 units and the budget is 256.  Its record is
reported unconfirmed after the full-length search, and the subframe takes
about as long as a confirmed 100-block allocation.

Size and lanes
--------------

The first full-size synthesis counted 80,468 cells at one lane, 99,283 at two
and 119,999 at three.  A lane (radix-2 to radix-5 butterfly with three split
complex multipliers and its pipeline) is about 19,000 cells, twice the first
estimate, and the rest of the design about 61,000.  ``LANES`` is 1, the value
nearest the first estimate of 50,000 placed cells, and one lane meets the
cycle budget.  The planned size is therefore corrected to about 94,000 placed
cells, the one-lane figure once the tree, scan and repair buffers are placed
(94,184 in run 008 and 95,657 in run 009), and the locked cell limit of
190,000 is twice that.

Netlist freeze
--------------

The base revision is frozen at commit 3686320: its RTL, the flow's scripts
and settings, the clock trunk and the outline.  Run 009 built the frozen
routed database from that commit, twice with the same final DEF and netlist,
and the whole sign-off passed on it.  The ECO revision starts from this
database and changes none of these.

Floorplan
---------

The outline was set from the synthesized area at a starting utilization of
53% (cells, taps and macros over the core) and an aspect of 1.3, and was
frozen at RTL freeze: the die is 354.24 x 273.78 um (96,984 um2) and the core
349.92 x 269.46 um (aspect 1.299).  The floorplan script takes these as fixed
dimensions, so that no later RTL change can move the outline, and the
floorplan check holds the same figures.  Every other dimension is derived
from the core in the floorplan script:

.. list-table::
   :header-rows: 1

   * - region
     - size and place
   * - buffer A
     - north row, six 33.25 x 84 um macros in three facing pairs (R180 and MX), pin edges facing across a channel, pins at the band end
   * - buffer B
     - south row, the same pairs mirrored (MY and R0)
   * - pin channels
     - one per pair, ``26 + (W - 6 x 33.25 - 78 - 35) / 3`` um clamped to 24 to 28 um (28 um here), each with a soft blockage that keeps it for the read buses and registers at its mouth
   * - logic band
     - between the rows less 2 um halos (about 97 um tall); capture and the clock root at the west end, the IDFT's three pairs of working banks at mid-height, the metric banks around the accumulator at the east end of the band
   * - east strip
     - what the rows leave, at most 40 um; the channel-estimate macro, the twiddle table, classifier, report FIFO and output registers, APB logic at its north end
   * - west margin
     - width beyond the strip's 40 um; capture logic and the element input registers

Macros are never turned by 90 degrees, since their pins are on M4, which runs
horizontally.  Each macro keeps a 2 um halo for the grid's via stacks.  Pins:
``clk``, ``rst_n`` and ``re_*`` on the west edge (``clk`` at the band's
middle), ``rpt_*`` on the east edge, ``apb_*`` on the north edge toward the
east, ``scan_*`` on the south edge.

Power grid
----------

Signals use M1 to M7, and the grid uses M8 and M9 only.  The M1 and M2
rails reach M9 straps (0.8 um wide, every 8 um for each net) through via
stacks, and the M9 straps are the block's supply pins.  M8 straps (1.6 um,
11.2 um pitch) run over the 256x256 RAMs and the channel-estimate macro only,
where the macros' M4 supply pins join them; over the cell rows they would
block the rails' stacks.  The register files and the twiddle table are only
8.36 um wide and meet one M9 strap of each net.  M8 straps over them would
block the stacks from two thirds of their thin M4 supply bars, and the
current of those bars would run to the few bars left, so these macros have
no M8.  Every bar then gets a stack where the M9 strap of its net crosses
it.  Cut pitches of 0.114 um keep the V6 and V8 spacing rules, and stacks
keep two cuts a row, since a full row leaves M7 pads wider than the deck's
640 nm.  The grid is judged at the workload's power with 5 mW for each
256x256 RAM, 2 mW for each register file and 1.5 mW for each other macro.

Scan
----

Every flop is swapped for a scan flop after the floorplan, except the eight
flops of the four reset synchronizers and the first stage of each data
synchronizer, which stay plain flops outside the chains.  The base revision
has six such first stages, in the request and acknowledge synchronizers of
the settings, twiddle and status handshakes.  The scan flops are stitched by
placement after global placement into eight chains: seven on ``clk`` (about
1,920 flops each) and one on ``pclk`` (330 flops).  The spare flops are scan
flops from the start and join the chains of their clock beside these (see
Spare cells).  ASAP7's scan flop has only an inverted output, so a chain
inverts at each such stage, and the chain file records the inversion of
every stage.  No chain ends on a synchronizer's first stage.  ``scan_en``
reaches every scan flop and the clock gates' test enable through a buffer
tree.

The synchronizer that the ECO revision adds has both stages on chain 7,
neither at its end (see ECO revision).  The ECO stage edits the routed
database, where the scan stage does not run again, and makes each of its
three new flops a scan flop on a chain of its clock.  In the metal-only
revision both stages of the clear's synchronizer are spare flops and keep
their places in the chains on ``clk``.

Once the clock tree is built, the chains on ``clk`` are stitched again in
the order of the tree, so that a link joins two flops of one leaf wherever
it can and leaves its branch only where a subtree ends.  A link between two
branches sees the skew between them, and run 009's worst hold path was such
a link, with the capture clock 50 ps after the launch at FF.  Chain 7 keeps
the placement order.

The restitch also sets where each chain ends.  The old last flop's output
may reach the scan output through cells that repeat it to the port alone:
buffers, inverters and the clock inverters (``CKINVDC``) that repair uses on
scan links.  Where repair split that output into an inverter tree, these
cells can invert an odd number of times.  Each chain therefore ends at the
farthest of them from which the port is reached through an even number of
inverters, and the repeaters before that point, which then feed only the
cut link, are removed.  Repair after the clock stage adds only buffers or
pairs of inverters to a scan link, so every scan output shows its chain's
last flop as the chain file states, and the database that routing writes
is the final one.  The head of each chain is checked at the clock stage to
reach its first flop through an even number of inverters.

Clocking
--------

``clk`` enters at the west edge at the band's middle height, and its trunk
is placed by script.  A root buffer beside the port drives a feed along the
band's middle, through one repeater at 0.65 of the way, to the point halfway
between the outer columns.  The middle net beyond the repeater ends in four
buffer inputs and the feed before it in one, so the repeater stands nearer
the split; at 0.55 the middle's far pins reached 102.6 ps edges at FF on the
sign-off's extraction of the first layout of the allocation mend, where the
router had narrowed the wide rule through the crowded split.  There one driver takes the trunk west and one
takes it east, to a column buffer at each of the three pin channels and one
in the east strip, and two further drivers take the register gates, one
for each side.  Each register gate stands at the centre of its registers'
extent, so that its tree starts there: left beside its enable, the
detector's gate stood at the east end of 1,022 registers that run 237 um
along the band, and that branch ended 36 ps after every other.  Each
gate's balance buffers are spread along its way from the split, on the
nearest row along the same leg where the way crosses a macro or a channel
without rows, since the legalizer moved such buffers up to 25 um aside.
Each column buffer branches up to a tap just inside the channel's north
mouth, down to one just inside its south mouth, and to one in the band
beside it, which makes twelve taps.  The root, repeater and trunk drivers
are BUFx24 and the column buffers BUFx16f, all SLVT.

Every free register moves to its nearest tap that has room, at most 1.2
times the mean count of all registers, those behind gates included, because
a tap of over about 900 registers needs one more level of tree.  Counted
over the free registers alone, which are about 1,400 with the register
gates, the room was 144 and far registers went to far taps.  The 22 register
gates hang on the gate drivers at the split, because below a column the
detector's and the IDFT lanes' branches of 900 to 2,600 registers ended 80
ps after the free taps.  On the trunk halves themselves, each half drove
290 to 360 um of wire to 11 to 15 pins, and its far pins had edges of 160
to 195 ps at the sign-off's extraction, the wire's RC, the same at every
corner.  The tree builder then
grows a tree below each tap and gate alone, with SLVT buffers and a skew
bound of 30 ps.  Those trees end at different times, since they differ in
size and spread, so ``BUFx3`` buffers of about 16 ps at SS go in front of
each tap or gate whose latest register is early until all end within 15 ps
of the latest.  They serve as delay alone, and ``BUFx3`` keeps the delay and
the scaling from SS to FF of ``BUFx4f`` at four fifths of its internal
energy.  A tap left
without registers takes none.  The estimates before routing price the
trunk's long nets badly, so on the global routes each tap and gate is
balanced once more, at SS and FF, by buffers added in front of an early
branch and taken from a late one.  The aim is fixed at the first pass,
0.5 ps before the mean of all registers at SS and in proportion at FF.
Left to follow the mean from pass to pass, it fell as late branches gave
back buffers.  The routing of the trunk's wide nets alone moves the means
at the sign-off by about 3 ps from one layout to another.  The trunk
reaches all taps through the same cells and nearly the same wire, so that
the balance holds at every corner.  A trunk with a repeater before each
column, balanced at SS by buffers in front of the western taps, came out
nearly 50 ps apart at FF (run 008), since wire and cells scale differently.

The feed, trunk and branch nets keep to M6 and M7 by a net rule, at a width
of 0.16 um with 0.072 um spacing.  Double width is not in those layers'
width tables, and the router keeps a rule that asks for it at the least
width.  The other clock nets that reach no register use M4 to M7, and the
leaf nets M2 to M7.  The trunk cells are fixed, and they and their nets are
kept out of later repair.

The 34 macro clock gates are taken off the tree before it is built, so
that they do not form a macro tree of their own, and keep their strong
cell.  Each macro's gates (two for a register file, side by side on one
feed net, beside the pin) are then fed from their column buffer through a
chain of ``BUFx2`` buffers of their own, sized one macro after another
with only the gates already placed on the feed, as many as keep the gates'
output at or before a target: the macro's earliest pin in release 1.0 less 30 ps, the
drift from this stage to the final layout.  Every macro pin so arrives no
later than in release 1.0, and the macros stay a little ahead of the
registers around them, since fed beside their leaf they ended 40 ps after
the registers and hold into the register files' inputs missed by 45 ps.
Fed above their nearest leaf, as in release 1.0, the macros came up to 54
ps later than release 1.0, because the taps that the register gates left
with few registers are padded late.  ``pclk`` is a small tree of its own
from the north edge, with the three levels nearest its port on the trunk's
wide rule.

The front end and the report processor are matched to release 1.0's mean
clock arrival at the registers.  A tree that is faster gets buffers between
the port and the root, each of the size that brings the mean arrival of
each clock nearest its aim at SS and FF, before the macro feeds are built.
The aims are the stage's estimates on placement, so they are release 1.0's
sign-off means less the gain of this trunk from the clock-tree stage to the
sign-off's extraction: 289.9 and 194.5 ps for ``clk`` at SS and FF, and
release 1.0's own stage figures, 89.4 and 51.8 ps, for ``pclk``.  The
trunk with its gates at the centre of their registers gains 32.3 and
35.8 ps there (runs/021), where release 1.0's gained 40.8 and 44.3 ps.  A
root buffer moves the mean by more than the window at SS, so the last few
picoseconds come from the aim of the balance on the global routes.

The budget for insertion delay is 350 ps at the slow corner, matched to the
front end and the report processor, with 300 ps as the aim.  On the
sign-off's parasitics, without the on-chip variation derates, the release
1.1 tree reaches every register within 340.2 ps at SS (342.5 ps in release
1.0), with a clock-pin slew of at most 37.7 ps at TT against the 60 ps
limit (runs/014).  The trunk spends about 140 ps reaching the column
buffers, so the aim is missed by about 40 ps.  The tree builder's own tree
from the port comes about 40 ps earlier, but then misses release 1.0's mean
arrival, which the port budgets of the block's users count from, and needs
four times the hold buffers (runs/012), so the trunk stays.
After the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the mean clock arrival, and timing
repair runs on the propagated clocks.

The constraints limit the transition at every pin of both clock trees to
100 ps, in both modes (``set_max_transition -clock_path``), and the tree is
built to meet the limit at SS.  The clock figures (``make clock-figures``)
read the transition at every pin of each tree, buffers, gates and clock pins
alike, and fail on any pin over the limit at any corner and mode, naming
the pin.

Power
-----

Power is taken at the workload's activity at TT, from the sign-off's power
run, and split into classes by ``scripts/power_classes`` from its table of
instances.  The macros' stated power (5 mW for each 256x256 RAM, 2 mW for
each register file and 1.5 mW for each other macro) is fixed.  The macro
views add the energy of each clock edge at each clock pin, whether or not
the macro is enabled, so the macros' share of any saving is an estimate.
Clock cells are found by following the clock nets from the ports.

.. list-table:: Release 1.0 (run 009)
   :header-rows: 1

   * - class
     - power
   * - macros, stated
     - 83.0 mW
   * - macro views (97.0 mW of it clock-pin energy)
     - 100.2 mW
   * - registers (13,718)
     - 13.7 mW
   * - clock network (670 cells)
     - 7.2 mW
   * - other logic
     - 4.4 mW
   * - hold buffers (2,755)
     - 0.15 mW
   * - total
     - 208.6 mW

Release 1.1 gates every macro clock pin and the register groups that are
idle most of the time, as the clock gate rules above describe.  The
standard cells (registers, clock network, other logic and hold buffers) must
come to at most 19 mW, and the total to at most 150 mW.  Over the workload
the macro ports are accessed in the following shares of cycles, which
``make gate-activity`` measures together with the share of every other gate.

.. list-table::
   :header-rows: 1

   * - macro port
     - cycles accessed
   * - subframe buffer banks
     - 0.1 to 7.2%
   * - channel-estimate memory, twiddle table
     - 0.9%, 1.4%
   * - IDFT working banks, read and write
     - 15.9%
   * - metric banks, read and write
     - 3.5 to 10.4%

With the gates, release 1.1's base revision draws 110.6 mW: the macro
views 11.7 mW and the standard cells 15.9 mW (registers 7.0, clock network
4.8, other logic 4.1 and hold buffers 0.02 mW, runs/014).

The last repair at global route sizes all cells for slack and takes many to
SLVT on paths that already met, which raised the share from 9.7% to 16.9%
in run 009.  Cells with slack then go back to LVT, or to RVT where the
slack is ample, keeping 20 ps of setup at SS and the hold at FF, and a swap
that leaves a path under that floor or an edge over the slew limit is taken
back.  The flavours share one footprint, so placement and global routes
stand.  Since release 1.2, once detailed routing is done, LVT cells (those
left by synthesis and repair and those just taken back from SLVT) go on to
RVT where their slack is at least 80 ps and then 40 ps, timed on the global
routes: an RVT cell draws about a tenth less internal power than its LVT
twin at TT.  On the routed database no wire moves, so the clock arrivals
stay those that the tree was matched on; taken at global route, the same
swaps changed the routes and moved the mean ``clk`` arrival at SS by 0.8 ps,
over the 5 ps window (runs/018).  The metric loop's cells keep their
flavour throughout, for the ECO revision's clamp, and after routing so do
the cells that feed the APB registers, where metal-only changes land
beside the ``pclk`` spare groups.  The base's standard cells then draw
16.49 mW against 16.53 mW without the routed rounds (runs/018).

Spare cells
-----------

The base revision holds a reserve of spare cells, so that a change after
tapeout can be made in the metal layers alone (see Metal-only revision).
The spares stand in groups, and every group holds the same 13 cells, all
RVT for their low leakage.  ``NN`` is the group's number.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - instances
   * - ``TIELOx1``
     - 1
     - ``spare_NN_tie``
   * - ``INVx2``
     - 2
     - ``spare_NN_inv``, ``spare_NN_inv_1``
   * - ``NAND2x1``
     - 1
     - ``spare_NN_nand2``
   * - ``NOR2x1``
     - 1
     - ``spare_NN_nor2``
   * - ``AOI21x1``
     - 1
     - ``spare_NN_aoi21``
   * - ``OAI21x1``
     - 1
     - ``spare_NN_oai21``
   * - ``AO21x1``
     - 1
     - ``spare_NN_ao21``
   * - ``OA21x2``
     - 1
     - ``spare_NN_oa21``
   * - ``XOR2x1``
     - 1
     - ``spare_NN_xor2``
   * - ``BUFx4f``
     - 1
     - ``spare_NN_buf``
   * - ``SDFHx1``
     - 2
     - ``spare_NN_flop_0``, ``spare_NN_flop_1``

The tie cell drives the group's own net ``spare_NN_low``, which holds every
gate input and the D input of both flops.  Gate outputs are left open.  The
output of each flop drives only the next flop's scan input, so equivalence,
four-state simulation and scan shift see the spares as dead logic and as
chain length.

Grid.  The groups are created after global placement, ahead of the scan
stitch.  A group's gates and tie cell stand side by side in one row and
its two flops in the row below, centred on the group's point.  The points
lie on a square grid of 28 um pitch that starts half a pitch inside the
core, and a group is placed at every point where its footprint, with 1 um
to spare, lies inside the core and clear of the macros and their 2 um
halos.  The channels, the east strip and the west margin are narrower than
the pitch, so the grid alone leaves some sites out of reach.  The flow
samples the standard-cell area every 1 um and adds groups one at a time.
Each is placed within half a pitch of the sample farthest from any group,
at the point that brings the most samples into reach, until every sample
is in reach.  The stage stops with an error where no group fits.  On the
release 1.2 base the grid places 58 groups and 27 more are added for
reach: 85 groups, 1,105 cells or 1.18% of the placed cells, with every
site within 29.1 um of a group's centre (runs/016).

Every standard-cell site must lie within 30 um (Manhattan) of the centre of
a group.  The flow places the groups for 28.5 um, because it samples the
area only every 1 um.  The spare cells go on legal sites in the rows' own
orientation, clear of the tap cells, and are placed FIRM, so that no later
legalization moves them off the grid.  In a first build, left movable, one
group moved 14 um in legalization and 26 sites ended over 30 um from a
group.

Spare flops.  Flop 0 of every group is clocked by ``clk``.  Flop 1 is
clocked by ``clk`` as well, except in the six groups nearest the centre of
the APB registers, where it is clocked by ``pclk``.  Each flop is connected
to the net of its clock port when it is created, so the clock tree takes it
as a free register.  The trunk moves a spare flop on ``clk`` to its
nearest tap like any free register, and the tree builder hangs every spare
flop on an ungated leaf of its clock, balanced with the registers.  The
scan enable is ``scan_en``.  Placement stitches the spare flops into the
chains of their clock, and the chains on ``clk`` are stitched again in the
order of the tree with them.  Because a spare flop sits in its chain with
only D tied off, a flop that a change takes keeps its scan connection, and
only its D and QN are rewired.

Repair.  The spares are not marked dont_touch.  A dont_touch cell refuses
every pin change, so it would stop the tree builder, the chain restitch,
the functional ECO's chain insertion and the metal-only change at the first
spare.  Repair is kept off the spares by other means.  Their gates have
tied inputs and open outputs and lie on no timing path, so sizing and
buffering do not reach them.  Placement holds each group's tie net, since
electrical repair gives every pin on a long tie net a tie cell of its own:
in a first build it added 1,376 tie cells to the groups.  Threshold recovery swaps only SLVT and
LVT cells that are not FIRM, and the spares are RVT and FIRM.  The report of every stage fails if a spare's
master has changed.  Hold repair treats the scan links of the spare flops
like those of any chain, since shift-mode hold at FF must be met on them
as well.

ECO revision.  The ECO revision is built again on this base by the same
patches.  It neither uses nor moves a spare, and its chain insertion passes
over a link whose next flop is a spare, so every spare flop keeps the scan
input it was built with.

Check.  The floorplan check (``scripts/check_floorplan.py``) holds the
placed design to the grid, in CI after global placement and among the
sign-off's own checks.  It fails on any of the following:

* a group whose content differs from the table above
* spare cells outside 0.8% to 1.3% of the placed standard cells, fill,
  decap and tap cells left out
* a row site, sampled every 0.5 um, out of reach of the centre of every
  group's outline
* fewer than six spare flops on ``pclk`` (chain 7), or one whose group
  lies more than 60 um (Manhattan) from the centre of the APB registers
  (the other flops of chain 7)

Its bad case (``make check-spares-bad``) leaves out the group nearest the
least covered site of the globally placed design, and must fail on reach.

ECO revision
------------

Two revisions of the block ship.  The base revision is the design described
above, whose metric sums wrap.  The ECO revision is the same routed design
with one functional change, made after netlist freeze: the metric sums clamp
at full scale, and a sticky flag records that a clamp has happened.  The flag
is read as ``STATUS.SATURATED`` (bit 3).  The base revision reserves that bit
and reads it as 0.

Clamp.  Each update of a metric adds ``e(k)`` to the stored or forwarded
metric, and the carry out of that 32-bit add clamps the result: when it is
set, the metric is written as ``2^32 - 1``.  Because ``e(k)`` is never
negative, this gives ``G(h, w) = min(S, 2^32 - 1)``, where ``S`` is the exact
sum over the window.  In joint mode slot 1 adds to the clamped value of slot
0, which gives the minimum of the two slots' exact total and ``2^32 - 1``.
The first sample of a window still writes ``e(k)``, which cannot clamp.  The
peak search, ``T`` and the share take the clamped metrics without change, and
a tie of several clamped metrics goes to the first, as for any tie.

The carry is formed from the top bits of the two operands and of the sum
(both top bits set, or one set and the sum's top bit clear), so the base
revision's adders stay as they are.  It is selected with the bank's sum and
ORed into all 32 written bits after the select, and the select's output is
kept through synthesis, so that the ECO finds the base revision's net there.

Flag.  The flag (``u_metric.saturated``, in the ``clk`` domain) is set by every
update whose sum exceeds ``2^32 - 1``, in any pilot pass, slot or prefix
search.  A sum of exactly ``2^32 - 1``, or an ``e(k)`` of 0 added to a clamped
metric, does not set it.  Once set, it stays set through later subframes,
disabling the core and settings writes, until the core reset.  Two ``pclk``
flops of an ``sfa_sync`` (``u_saturated_sync``) carry it into the APB domain,
and ``STATUS.SATURATED`` reads the second of them, masked while
``STATUS.CORE_RESET`` is set.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - cleared by
     - scan chain
   * - ``u_metric.saturated``
     - ``clk``
     - the core reset, synchronized in the core domain
     - one of chains 0 to 6
   * - ``u_saturated_sync`` (both stages)
     - ``pclk``
     - the core reset, synchronized in the APB domain
     - chain 7, ending on neither stage

Resets.  Only the core reset clears the flag, because the flag describes the
core's metrics since its reset, as the core counters do.  The synchronizer is
reset by the core reset's copy in the APB domain and not by the APB reset.
Software sees the following.

.. list-table::
   :header-rows: 1

   * - reset
     - ``STATUS.SATURATED``
   * - ``rst_n`` alone
     - 0 while ``STATUS.CORE_RESET`` reads 1, and 0 after release until the next clamp
   * - ``apb_presetn`` alone
     - kept: a flag that was set reads 1 from the first transfer after release
   * - both
     - 0, as for ``rst_n``

Latency.  The flag is set by the ``clk`` edge that writes the clamped metric.
The first synchronizer stage samples it at the next ``pclk`` edge, or at the
one after when that sample resolves late, and the second stage takes it one
``pclk`` cycle later.  The second stage is therefore set at the second or
third ``pclk`` edge after the flag, within 30 ns.  A read returns the second
stage as it stands before the ``pclk`` edge that ends its setup phase, so a
read whose setup phase ends more than 30 ns after the clamping write returns 1.
The peak search that follows the last pilot pass takes at least 180 ``clk``
cycles (170 ns), so a read started after a record has been accepted sees every
clamp of that record's searches.  A flag cleared by a core reset reads 0 from
the ``pclk`` cycle in which ``STATUS.CORE_RESET`` first reads 1.

Size.  The ECO copies 316 cells from the patched netlist, three of them
flops: the OR of the carry into each bank's written bits, the enable select
of the 128 forwarded-sum flops, which now take the clamped sum, the carry of
each of the five adds and the flag's set logic.  The 191 gates that fed the
old selects are removed, and repair buffers and sizes the new cells alone.
Run 010 gives the figures.

Metal-only revision
-------------------

The third revision, ``sfa_metal``, changes the ECO revision in the metal
layers alone and takes the cells it needs from the spare groups.
``STATUS.SATURATED`` becomes write-one-to-clear, and the revision field of
``ID`` (bits 7:0) reads 0x02.  The register, its read latency and the
outcome of each reset are given in the interface description (section
Registers).

Clear.  A write to ``STATUS`` with bit 3 set raises a request flop in the
``pclk`` domain for one ``pclk`` cycle.  A two-flop ``sfa_sync`` carries
the request into the ``clk`` domain, where it stays high for 10 or 11
``clk`` cycles.  A third ``clk`` flop holds the synchronized request's last
value, and the flag is cleared only in the cycle in which the request
rises, which is exactly one ``clk`` cycle.  A clamp in that cycle keeps the
flag set (set wins), and a clamp in any later cycle sets it again.  A clear
held over the whole pulse would lose a clamp inside it (finding SC1 of the
design review).  The flag reaches ``STATUS.SATURATED`` through the
existing synchronizer.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - cleared by
     - built from
   * - ``u_apb.clear_request``
     - ``pclk``
     - the APB reset
     - a spare flop on ``pclk``
   * - ``u_clear_sync`` (both stages)
     - ``clk``
     - the core reset, synchronized in the core domain
     - two spare flops on ``clk``
   * - ``u_metric.clear_seen``
     - ``clk``
     - the core reset, synchronized in the core domain
     - a spare flop on ``clk``

Mapping.  The twice-patched RTL (the ECO patch, then the metal patch) is
synthesized onto the cell types of the spare groups alone: the ten gate
types, the tie cells and ``DFFHQNx1``, all RVT.  Its changed cones are
found as for the functional ECO, by comparing this netlist with the ECO
revision's final netlist by simulation response.  Only the registers of
the APB unit, the metric unit and the flag's synchronizer may take a new
input, because a synthesis onto ten cell types builds the other units anew
and some of their registers then differ on states that no run reaches.  A
quarter of the patterns hold the address at 0 and the select high, since a
read of ``ID`` is too rare under random values to show the new revision
field, and four more draws count through every address, select, enable and
direction of the bus with the registers random.

Resubstitution.  An endpoint whose new function differs from the old in a
small part need not take its whole new cone: the metal stage's cone
finder (``--resubstitute``) looks, within six cells of the endpoint, for
one input pin of a base cell whose output reaches that endpoint alone, and
for a net of the patched netlist (or that net combined with the pin's old
net in one spare OA21 or AO21, an inverter in front if needed) that gives
the endpoint its new function when the pin takes it.  The candidate with
the fewest new cells wins if it needs fewer than the whole cone.  It must
hold on every pattern of the first draw, of five further random draws and
of the four counting draws, keep every register and port behind the
endpoint that the new function has, and be proven by reduced ordered
binary decision diagrams over the registers, macros and ports of both
cones; a refuted candidate goes, and one whose diagrams exceed 500,000
nodes stands on the draws, with the cone finder's run on the final netlist
and the equivalence checks to decide.  So the flag keeps its AO32 and the
ECO revision's late path from the metric add's carry, and only its hold
term takes the clear (three new gates); ``prdata`` bits 0 and 1 each take
one pin, one of them through a spare OA21.

The metal stage then
maps each patched cell onto a free spare of the ECO revision's routed
database.  A spare is free while its data inputs are still on its group's
tie net and, for a gate, while its output is open.  Registers are mapped
first, since a group holds only two flops.  Each takes the nearest free
spare flop on the ungated tree of its own clock, and a register behind a
clock gate is refused, because no spare flop is gated.  Each gate then
takes the nearest free spare of its own type, those with the most
connections to the base first.  Distance is measured from the mean place
of the cells and ports that the patched cell connects to, and of the
spares that its neighbours in the patch have already taken.

Connections.  The spares' inputs come off the tie net and take their
patched nets.  An input tied to 0 stays on the tie net, and one tied to 1
is refused, since the groups hold tie-low cells only.  A spare flop drives
its patched net from its own output net, which keeps its scan load and
takes the register's name with ``_n``, by which the crossings check knows
it: the output is ``QN``, the state inverted, and a net named as the
register itself was read as the register with its polarity reversed
(runs/017).  The
changed endpoints of the ECO revision take their new nets, and a net left
without loads is removed, while its driver stays in place with its output
open.  No cell is sized or buffered.

Layers.  Only M1 to M7 and V1 to V6 may change.  Every cell of the ECO
revision, fill included, keeps its master, place and orientation, and no
cell is added.  Three checks hold this:

* the metal stage itself, which compares every cell with the ECO revision's
  and fails on any change
* ``make metal-layers``, which compares the two final DEFs layer by layer
  and cell by cell, and whose bad case (``make metal-layers-bad``) moves an
  M8 strap with its via and a cell
* the sign-off's frozen check, which keeps the base layers, ports, pins,
  pin order, outline and clock tree against the ECO revision's final
  database and holds M8, M9, V7 and V8

Routing.  Only the nets whose pins changed are routed again, incrementally.
These are the new nets, the nets of the ECO revision that gained or lost a
pin, and the tie nets whose inputs were taken.  The chain file is the ECO
revision's.

Figures.  The metal stage records the spares used by type and the number
of nets routed again, and ``make metal-layers`` the layers that changed.
``make metal-paths`` gives the worst setup slack at SS and the worst hold
slack at FF of the paths through the spares used, in the functional and
shift modes.  The revision is signed off under the same limits as the
others, with equivalence to the twice-patched RTL (the sign-off's equiv
group against a synthesis of it on the full cell set, ``make
metal-eq-synth``, since the synthesis onto the spare types rebuilds the
arithmetic beyond what the proof decides), the bench with the clear's
cases, and the new synchronizer among the declared crossings.

The mapping chooses spares by distance alone.  Without resubstitution the
flag's new input path ran from the late carry of the metric add through
four spare gates of x1 drive in groups up to 55 um apart, and missed setup
by 167.5 ps at SS (runs/016); with it, the paths through spares have
+405.3 ps at SS in the function mode and +109.1 ps in the shift mode
(runs/017).  The diagrams of the flag's cone, which reads the metric
banks' 256 output bits through the add, exceed their budget, so its
rewired pin is proven by the equivalence checks alone.
