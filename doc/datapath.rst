Carrier datapath
================

This is the bit-exact definition of one carrier, from the sample pairs that its elastic buffer accepts to
the symbols on ``sym_data``. The reference model in ``model/`` implements exactly these equations, and the
RTL must give the same symbols for the same accepted pairs. Where a rule below leaves the hardware free
(how a stage is split into gates, where a register is duplicated), only the values at the named registers
and the step at which they change are binding.

Steps
-----

The carrier datapath behind the elastic buffer advances in *steps*. A step is a ``clk`` cycle in which the
read side of the elastic buffer hands one sample pair to the datapath. In every other cycle no register of
the datapath changes (the register block ``str_carrier_regs`` and the write side of the buffer are not part
of the datapath and keep running). A gap in ``smp_valid``, an empty buffer or the ``hold`` control therefore
only delays symbols and never changes them.

The accepted pairs are numbered ``j = 0, 1, 2, ...`` from the time the datapath leaves reset, and step ``j``
consumes pair ``j``. Pair ``j`` holds samples ``x[2j]`` (``smp_data[23:0]``) and ``x[2j+1]``
(``smp_data[47:24]``). Each sample is complex, 12-bit signed I in the lower and 12-bit signed Q in the upper
half. Samples with a negative index read as zero.

In the equations, ``>>>`` is an arithmetic shift right (a floor division by a power of two), ``sat_n``
clamps to the range of an ``n``-bit signed word, and a register written "at step t" holds the new value
from step ``t + 1`` on. A register that the equations do not change at a step keeps its value.

Stage table
-----------

The table gives the step at which each registered result is written, relative to the NCO step ``j`` of the
strobe that it belongs to. Stages in between may be split as the RTL likes, but the totals are binding
because they set both loop latencies.

============================  =====================  ========  =============================
stage                         register written       at step   unit
============================  =====================  ========  =============================
NCO                           strobe flags, residue  j         ``str_nco``
mu multiply (2 stages)        mu                     j+2       ``str_nco``
Farrow (4 stages)             T/2 sample             j+6       ``str_farrow`` (two copies)
align                         symbol pair            j+7       ``str_align``
equalizer (3 stages)          ``y_on``, ``y_mid``    j+10      ``str_equalizer``
Gardner detector (2 stages)   ``e_ted``              j+12      ``str_ted``
return register               ``e_ret``              j+13      ``str_loop_filter`` input
loop filter                   ``V``                  j+14      ``str_loop_filter``
NCO uses ``V``                ``A``                  j+15      ``str_nco``
slicer (2 stages)             ``d``                  j+12      ``str_slicer``
error                         ``ER``                 j+13      ``str_lms``
============================  =====================  ========  =============================

The timing loop is therefore 15 steps from an NCO step to the first NCO step that sees its error. The LMS
loop is counted from a tap write at step ``t``: the equalizer reads the new tap at ``t+1`` and writes
``y_on`` at ``t+3``, the slicer writes ``d`` at ``t+5``, the error register is written at ``t+6``, the
updater multiplies at ``t+7`` or ``t+8`` (the slot of the tap's parity) and writes the tap at ``t+8`` or
``t+9``. The worst case is 9 steps.

NCO
---

Registers: accumulator ``A`` (32-bit unsigned, reset 0). Settings: ``M_nom`` (32-bit), ``R`` (20-bit
unsigned, 16 fractional bits), from the shadow copies.

At step ``j``, with ``V`` the loop filter register (32-bit signed)::

    M   = (M_nom - V) mod 2^32
    s0  = A + M          w0 = (s0 >= 2^32)    a1 = s0 mod 2^32
    s1  = a1 + M         w1 = (s1 >= 2^32)
    A  <= s1 mod 2^32

``w0`` marks a strobe in the interval from ``x[2j]`` to ``x[2j+1]``, and ``w1`` one in the interval from
``x[2j+1]`` to ``x[2j+2]``. The accumulator value before the wrap is ``A`` for the first interval and ``a1``
for the second, and the residues are ``rho0 = 2^32 - A`` and ``rho1 = 2^32 - a1`` (32 bits, since a wrap
needs a non-zero value before it).

The fractional interval of each strobe is::

    mu = min(65535, (floor(rho / 2^16) * R) >> 16)      (16 bits, value mu / 2^16)

``mu`` is computed for both intervals at every step. It is only used where the interval has a strobe.
``R`` is ``floor(2^48 / M_nom)``, so ``mu`` approximates ``rho / M``, the exact position of the strobe in the
interval. It saturates just below 1 where ``M`` exceeds ``M_nom``.

Farrow interpolators
--------------------

Copy 0 serves the first interval of a step and copy 1 the second. For a strobe in the interval from
``x[m]`` to ``x[m+1]`` (``m = 2j`` for copy 0, ``m = 2j+1`` for copy 1) the interpolator takes
``xm1 = x[m-1]``, ``x0 = x[m]``, ``x1 = x[m+1]``, ``x2 = x[m+2]`` and ``u = mu >> 4`` (12 bits) and forms,
separately for I and Q::

    s2 =  xm1 - x0 - x1 + x2
    s1 = -xm1 - x0 + 3*x1 - x2
    a  = (s2 * u) >>> 12
    c  = ((a + s1) * u) >>> 12
    r  = sat_12(x0 + ((c + 1) >>> 1))

This is the piecewise-parabolic interpolator with alpha = 0.5 in Farrow form. A copy whose interval has no
strobe gives no sample. The two copies' samples at one step are in time order, copy 0 first.

Align
-----

The T/2 samples ``q(0), q(1), ...`` are grouped in pairs, and symbol ``k`` is the pair with midpoint
``q(2k)`` and on-time sample ``q(2k+1)``. The first T/2 sample after reset is a midpoint.

Register ``pend`` (one T/2 sample and a valid flag, reset empty). At each step the list ``L`` is ``pend``
(if valid) followed by the step's new samples in time order. If ``L`` holds two or more samples the stage
issues a symbol with ``mid = L[0]`` and ``on = L[1]`` and keeps ``L[2]`` (if present) in ``pend``. Otherwise
it issues nothing and keeps ``L[0]`` (if present). At most one symbol is issued per step.

Equalizer
---------

``N`` is ``EQ_TAPS`` (8). The regressor is the delay line ``D[0..N]`` of T/2 samples (12-bit complex,
reset 0). At the first equalizer step of symbol ``k``::

    D'[0] = on,  D'[1] = mid,  D'[i] = D[i-2] for 2 <= i <= N,      D <= D'
    y_on(k)  = round(sum_{i=0}^{N-1} T_i * D'[i])
    y_mid(k) = round(sum_{i=0}^{N-1} T_i * D'[i+1])

where ``T_i`` is tap ``i`` as it stands at that step (16-bit complex, 14 fractional bits), the products
are complex (``re = Tr*Dr - Ti*Di``, ``im = Tr*Di + Ti*Dr``), and ``round(s) = sat_16((s + 2^10) >>> 11)``
separately for I and Q. Both outputs have 14 fractional bits. The snapshot ``D'[0..N-1]`` travels with
``y_on(k)`` to the LMS updater.

The output symbol on ``sym_data`` is ``y_on(k)``, I in bits 15:0 and Q in bits 31:16, for every symbol from
``k = 0`` on.

Slicer
------

The slicer gives a decision ``d(k)`` (16-bit complex) for ``y_on(k)``. The modulation ``mod`` selects the
rings, with radii ``R1``, ``R2``, ``R3`` (16-bit unsigned, 14 fractional bits) and thresholds ``TH12``,
``TH23`` (16-bit unsigned). ``R1``, ``R2`` and ``R3`` must be below 0x8000 (2.0), because the decision
``d`` is 16 bits::

    ar = |yr|,  ai = |yi|                (17 bits, unsigned)
    P  = min(65535, (yr^2 + yi^2) >> 16)
    K(c) = (Rad * c) >> 15

================  =====================  ==============================================
``mod``           ring (by ``P``)        point set of the ring
================  =====================  ==============================================
0 QPSK            1                      A
1 8PSK            1                      B
2 16APSK          1 if P < TH12, else 2  ring 1 A, ring 2 C
3 32APSK          1 if P < TH12,         ring 1 A, ring 2 C, ring 3 D
                  2 if P < TH23, else 3
4 to 7            none                   ``d = 0``, and no adaptation
================  =====================  ==============================================

``Rad`` is the ring's radius. The first-quadrant magnitudes ``(dr, di)`` of each point set are chosen by the
first condition that holds, with ``lt(a, b, T)`` meaning ``(a << 16) < b * T``:

======  ============================================================================
set     rule
======  ============================================================================
A       ``(K(c45), K(c45))``
B       ``lt(ai, ar, T22)``: ``(Rad, 0)``; ``lt(ar, ai, T22)``: ``(0, Rad)``; else
        ``(K(c45), K(c45))``
C       ``lt(ai, ar, T30)``: ``(K(c15), K(s15))``; ``lt(ar, ai, T30)``:
        ``(K(s15), K(c15))``; else ``(K(c45), K(c45))``
D       ``lt(ai, ar, T11)``: ``(Rad, 0)``; ``lt(ai, ar, T34)``: ``(K(c22), K(s22))``;
        ``lt(ar, ai, T11)``: ``(0, Rad)``; ``lt(ar, ai, T34)``: ``(K(s22), K(c22))``;
        else ``(K(c45), K(c45))``
======  ============================================================================

The decision is ``d = (yr < 0 ? -dr : dr, yi < 0 ? -di : di)``. The constants are tangents of the decision
boundaries in 16 fractional bits and point coordinates in 15:

=========  =======  ==========================
constant   value    meaning
=========  =======  ==========================
T22        27146    tan 22.5 degrees
T30        37837    tan 30 degrees
T11        13036    tan 11.25 degrees
T34        43790    tan 33.75 degrees
c45        23170    cos 45 degrees
c15        31651    cos 15 degrees
s15        8481     sin 15 degrees
c22        30274    cos 22.5 degrees
s22        12540    sin 22.5 degrees
=========  =======  ==========================

Point set A is the four points at 45 degrees plus multiples of 90, B the eight points at multiples of 45,
C the twelve at 15 plus multiples of 30, and D the sixteen at multiples of 22.5, as the inner, middle and
outer rings of the DVB-S2 constellations.

LMS updater
-----------

Each tap has a 24-bit accumulator ``acc_i`` (22 fractional bits), and ``T_i = acc_i[23:8]``. Both tap copies
in the equalizer are written from the accumulate stage, so they always equal ``acc_i[23:8]``. When the
datapath leaves reset, ``acc_i = TAP_INIT_i << 8``.

Error stage. One step after ``d(k)`` is written, the error register ``ER`` is loaded with
``e = sat_16(d - y_on)`` (I and Q), the snapshot ``D'[0..N-1]`` of symbol ``k`` and both parity flags set,
if adaptation is active for symbol ``k``: ``adapt_en`` is set, ``mod`` is 0 to 3, and ``k >= HOLDOFF``.
Symbols are counted from 0 after the datapath leaves reset.

Updater. A phase bit ``phi`` (reset 0) toggles at every step. ``U = ceil(N/2)`` multipliers serve taps
``2u + phi``. At a step whose phase is ``phi``, if ``ER``'s flag for ``phi`` is set, the multiply register
``MR`` is written with ``parity = phi`` and, for every tap ``i = 2u + phi < N``::

    p_i = e * conj(D'_i)     re = er*sr + ei*si,  im = ei*sr - er*si

and the flag is cleared, unless ``ER`` is loaded with a new error at the same step, which sets both flags.
Otherwise ``MR`` is marked empty. At the next step, if ``MR`` is not empty, every tap of its parity is
updated::

    acc_i <= sat_24(acc_i + (p_i >>> (3 + lms_shift)))

With an odd ``N`` the last multiplier idles in every other slot.

Gardner detector
----------------

Register ``yp`` (the previous ``y_on``, reset 0). For each symbol::

    e_ted = sat_24((ym_r * (yp_r - y_r) + ym_i * (yp_i - y_i)) >>> 10)
    yp   <= y_on(k)

with ``y = y_on(k)`` and ``ym = y_mid(k)``. This is Re{ y_mid* (y_on(k-1) - y_on(k)) }. It is negative
when the strobes are late. The return register ``e_ret`` copies ``e_ted`` and its valid one step later.

Tap centroid
------------

A counter ``q`` (reset 0) runs through ``0 .. N-1``, one tap per step. Registers ``CX`` (index and power,
reset 0), ``S`` and ``C`` (32-bit signed, reset 0). At each step, with ``tr = acc_q[23:12]`` and
``ti`` likewise (12-bit signed)::

    CX <= (q, tr^2 + ti^2)          q <= (q + 1) mod N
    t   = w(CX.q) * CX.p
    S  <= (CX.q == 0) ? t : S + t
    C  <= S + t                      only when CX.q == N-1

The weight ``w(q)`` depends on the revision:

========  ========================  ==================================================
revision  ``w(q)``                  reference tap
========  ========================  ==================================================
A0, B0    ``2*q - (N-1)``           ``(N-1)/2``, the middle of the span
C0        ``2*(q - floor(N/2))``    ``floor(N/2)``, which ``TAP_INIT`` loads with 1.0
========  ========================  ==================================================

The frozen RTL and the model in ``model/`` implement A0 and B0. Revision C0 is built from the same sources
with the patch in ``eco/``, which changes the weight in the RTL and in the model.

``C`` is the energy-weighted tap position against the reference tap, doubled, without the division by the
total energy. It is positive when the energy has moved towards older samples (taps above the reference),
which is what the equalizer does when the strobes are late. It is renewed every ``N`` steps. In C0 it is 0
for the reset taps.

C0's weight is even and lies between ``-2*floor(N/2)`` at tap 0 and ``2*(N - 1 - floor(N/2))`` at tap
``N - 1``, that is -8 and +6 at 8 taps and -4 and +2 at 4 taps, so it fits the signed width
``clog2(N) + 2`` at every ``N`` from 4 to 8. With ``tr`` and ``ti`` at most 2^11 in magnitude, ``CX.p`` is
at most 2^23, a term at most 2^26 and ``C`` at most 20 x 2^23 (below 2^28) in magnitude, so ``S`` and
``C`` never wrap.

For an odd ``N`` the two weights are equal. For an even ``N`` the A0 and B0 weight is larger by one at
every tap, so their ``C`` exceeds C0's by the total tap energy ``E`` (the sum of ``CX.p`` over one
renewal) and reads 2^20 for the reset taps. Through the loop filter this offsets ``eps`` by
``-(E >>> kc_shift)``, which settles the strobes early by an amount that grows as ``kc_shift`` falls. The
model note gives the figures in its section on lock results.

Loop filter
-----------

Registers ``I`` (integrator) and ``V`` (32-bit signed, reset 0), and ``C_d``, a copy of ``C`` written at
every step, so that at step ``t`` it holds what ``C`` held at step ``t - 1`` (reset 0). At a step where
``e_ret`` is valid and ``loop_en`` is set::

    eps = sat_24(e_ret - (centroid_en ? (C_d >>> kc_shift) : 0))
    I  <= sat_32(I + ((eps * 2^16) >>> ki_shift))
    V  <= sat_32(((eps * 2^16) >>> kp_shift) + sat_32(I + ((eps * 2^16) >>> ki_shift)))

The centroid term enters one step late so that its shifted forms can be registered ahead of the filter's
adder. ``C`` changes only every ``N`` steps, and the timing loop keeps its 15 steps.

With ``loop_en`` clear, ``I`` and ``V`` stay at 0 and the NCO runs at ``M_nom``. Late strobes give a negative
``eps``, so ``V`` falls and ``M`` rises, and the strobes move earlier.

Elastic buffer
--------------

A pair on ``smp_valid`` is accepted when the datapath is out of reset and fewer than 128 accepted pairs are
waiting (accepted and not yet consumed by a step). A pair that finds 128 waiting is dropped and sets the
sticky ``overflow`` flag. Pairs are consumed in the order accepted. While ``hold`` is set no step is taken
and the buffer fills. The read side must sustain one step in every cycle while pairs arrive in every cycle.

The read side fetches one pair a cycle from the memories into a window of four places, counting the pair
in flight. After RTL freeze we removed its fetch of two pairs in one cycle, together with the read address
increment and the second arrival path that only it used, because that fetch can't occur. A write adds at
most one pair a cycle to those waiting in the memories, and a second one can only build up in a cycle in
which the window has no free place. From reset the window and the pair in flight therefore never hold more
than four pairs, and they hold at least three whenever two or more pairs wait in the memories, which leaves
room for one fetch. The unit test checks both rules in every cycle, and they are proved for any inputs by
induction with ``sby -f -d build/str_elastic_formal tests/unit/str_elastic/str_elastic_formal.sby``.

The tail of a stream stays in the pipeline until more pairs arrive. The expected symbols of a test case are
therefore those whose on-time strobe came from an NCO step at least 24 steps before the last pair.
