============================================================
Nichel-LRE loop-restoration parameter estimator
============================================================

.. contents::
   :depth: 2

1 Overview
==========

Nichel-LRE estimates the AV1 loop-restoration parameters of one encoder pipe.
For every 64x64 luma unit and each of its two 32x32 chroma units it computes
the symmetric Wiener filter taps in both directions and, for all 16
self-guided parameter sets, the two projection coefficients and the squared
error that they leave. Source and post-CDEF samples come in on a 80-bit
valid/ready stream, and one record per unit goes out on a 64-bit valid/ready
stream.

The block is one flat level, ``lre`` (top module ``lre_top``), in ASAP7 at
1.0625 GHz (941 ps). It contains 24 SRAM macros, memory BIST, full scan and
clock gating. The register port runs on its own 100 MHz clock.

The reference model in ``model/`` implements sections 3 to 8 bit for bit. Every figure in this document that a test needs is stated once, here or
in the interface specification.

2 Notation
==========

All arithmetic is on integers. ``a >> n`` is an arithmetic shift right, so it
rounds toward minus infinity. ``div(n, d)`` is the quotient of the shared
divider (section 6.1), rounded toward zero. ``bitlen(m)`` is the number of
bits of a non-negative ``m``, with ``bitlen(0) = 0``. ``sat(v, w)`` clamps
``v`` to the ``w``-bit two's-complement range. ``clamp(v, lo, hi)`` clamps to
``[lo, hi]``.

The planes are Y (code 0), Cb (1) and Cr (2). Code 3 is illegal.

Table 2.1 gives the unit sizes.

============== ========= ========= ====================================
quantity       luma      chroma    meaning
============== ========= ========= ====================================
``N``          64        32        interior side, in samples
``L``          70        38        side with the 3-sample border
``W``          7         5         Wiener window side
``h``          3         2         ``(W - 1) / 2``, Wiener centre index
``n``          3         2         free taps of one direction
beats          1,225     361       ``L * L / 4``
positions      1,024     256       ``(N / 2) ** 2``
============== ========= ========= ====================================

3 Unit input and means
======================

3.1 Sample order
----------------

A unit arrives as ``L * L`` sample pairs in raster order over the bordered
unit, four pairs a beat. Pair ``(R, C)`` with ``R, C`` in ``0 .. L-1`` is
pair ``R * L + C`` of the unit. Within a beat, pair ``i`` occupies
``smp_data[20*i+19 : 20*i]``, with the source sample ``S`` in the upper ten
bits and the post-CDEF sample ``X`` in the lower ten. Pairs cross row
boundaries freely inside a beat.

The interior is ``R, C`` in ``3 .. L-4``. Sections 5 and 6 use interior
coordinates ``(y, x) = (R - 3, C - 3)``, so the border reaches
``y, x = -3 .. N+2``.

3.2 Means
---------

While a unit is loaded, the loader sums its interior samples::

    mean_x = (sum of interior X + N*N/2) >> log2(N*N)
    mean_s = (sum of interior S + N*N/2) >> log2(N*N)

Both means are ten-bit values. The mean-removed samples
``X - mean_x`` and ``S - mean_s`` are eleven-bit signed values.

3.3 Unit number
---------------

Every unit that the loader completes gets the next unit number, counting
from 0 after a core reset and wrapping at 2**14. Aborted units (section 8.2)
take no number.

4 Wiener statistics
===================

4.1 Sums
--------

Statistics are taken at every other row and column of the interior, at
``(R, C) = (3 + 2p, 3 + 2q)`` for ``p, q`` in ``0 .. N/2 - 1``. At each
position the window holds ``W * W`` mean-removed post-CDEF samples, indexed
``k = i * W + j`` for ``i, j`` in ``0 .. W-1``::

    x[k] = X(R - h + i, C - h + j) - mean_x
    s    = S(R, C) - mean_s

Over all positions of the unit the block forms::

    H[a][b] = sum of x[a] * x[b]      (a <= b; 1,225 luma, 325 chroma)
    M[a]    = sum of x[a] * s         (49 luma, 25 chroma)

That is 1,274 sums for luma and 350 for chroma, each held in a 32-bit
two's-complement accumulator. A product is at most 1,023 squared in
magnitude, so 1,024 positions stay below 2**30 and no sum wraps.

4.2 Lane schedule
-----------------

The correlation array has 24 lanes, ``k = 1 .. 24``, and a window ring that
holds ``x[0 .. W*W-1]``. Each cycle of a position has a schedule entry
``e``. In every entry each lane forms one product, and the product is added
into the lane's accumulator ``acc(k, e)``.

Luma, 54 entries. The pause heads are ``P = {0, 10, 20, 30, 40}``. The entries
are listed by this loop::

    for t in 0 .. 48:
        if t in P: append (pause, t)
        append (rotate, t)

In ``(rotate, t)`` lane ``k`` forms ``x[t] * x[(t + k) mod 49]``. The 49
rotation entries form every product of two different window samples exactly
once, because an unordered pair has exactly one offset in ``1 .. 24`` in one
of its two orders.

In ``(pause, g)`` lane ``k`` has the tap sample ``m = (g + k) mod 49`` and a
mode taken from this rule, applied to the pauses in order of ``g`` and to the
lanes in order of ``k``:

* ``square`` if the square of ``x[m]`` has no slot yet: the lane forms ``x[m] * x[m]``;
* else ``cross`` if ``x[m] * s`` has no slot yet: the lane forms ``x[m] * s``;
* else ``idle``: the lane forms 0.

The rule gives every one of the 49 squares and 49 cross terms exactly one
slot, and leaves 22 of the 120 pause slots idle. The pause tables are listed
in section 4.4.

Chroma, 25 entries, ``e = t = 0 .. 24``, with no pauses:

* lanes 1 to 12 form ``x[t] * x[(t + k) mod 25]``;
* lane 13 forms ``x[m] * x[m]`` with ``m = (t + 13) mod 25``;
* lane 14 forms ``x[m] * s`` with ``m = (t + 14) mod 25``;
* lanes 15 to 24 form 0.

4.3 Accumulator storage
-----------------------

``acc(k, e)`` is held in bank ``(k - 1) >> 1``, word ``e``, in bits 31:0
when ``k`` is odd and in bits 63:32 when ``k`` is even. The first position
of a unit writes its products without reading the bank, so the banks need no
clearing. Words that hold idle slots are written with zero sums in luma, and
words 25 to 63 are never touched in chroma.

The solver finds a sum as follows (``Q = W * W``, ``K = (Q - 1) / 2``, which
is 24 luma and 12 chroma).

* ``H[a][b]`` with ``a != b``: ``d = (b - a) mod Q``. If ``d <= K`` the sum is
  in lane ``d`` at the entry of ``(rotate, a)``, else in lane ``Q - d`` at
  the entry of ``(rotate, b)``.
* ``H[a][a]``: luma, the pause slot whose mode is ``square`` for ``m = a``;
  chroma, lane 13 at entry ``(a - 13) mod 25``.
* ``M[a]``: luma, the pause slot whose mode is ``cross`` for ``m = a``;
  chroma, lane 14 at entry ``(a - 14) mod 25``.

4.4 Luma pause table
--------------------

Table 4.1 lists the entry index of each pause and the mode of each lane in
it. ``S`` is square, ``C`` cross and ``-`` idle; the lane's tap sample is
``(g + k) mod 49``.

==== ===== ============================================================
g    entry lanes 1 .. 24
==== ===== ============================================================
0    0     S S S S S S S S S S S S S S S S S S S S S S S S
10   11    C C C C C C C C C C C C C C S S S S S S S S S S
20   22    - - - - C C C C C C C C C C S S S S S S S S S S
30   33    - - - - C C C C C C C C C C S S S S S C C C C C
40   44    - - - - C C C C C - - - - - C C C C C - - - - -
==== ===== ============================================================

The table is printed by ``model/lre_model.py --pause-table`` and checked
against this section by the model's self-test.

5 Wiener solver
===============

5.1 Rounds
----------

The solver finds the horizontal taps ``hz`` and the vertical taps ``vt`` of a
symmetric filter of ``W`` taps whose taps sum to 128. It starts from the
default taps and runs three rounds, each a horizontal step followed by a
vertical step::

    hz = vt = default
    for round in 1 .. 3:
        hz = step(horizontal, vt) or keep hz, flag bit 2*(round-1)
        vt = step(vertical,   hz) or keep vt, flag bit 2*(round-1)+1

A step that ends singular (section 5.4) keeps the direction's previous taps
and sets its flag bit. Table 5.1 gives the default taps and the clamping
range of each free tap.

========= ======================== ============ =========== ===========
plane     default taps             tap 0 range  tap 1 range tap 2 range
========= ======================== ============ =========== ===========
luma      3 -7 15 106 15 -7 3      -5 .. 10     -23 .. 8    -17 .. 46
chroma    -7 15 112 15 -7          (fixed at 0) -23 .. 8    -17 .. 46
========= ======================== ============ =========== ===========

The free taps of a direction are ``u[0 .. n-1]``: luma taps 0, 1 and 2,
chroma taps 1 and 2. The full taps are
``u[0], .., u[n-1], c, u[n-1], .., u[0]`` with the centre
``c = 128 - 2 * (u[0] + .. + u[n-1])``.

5.2 Contraction and folding
---------------------------

A step along one direction takes the other direction's full taps ``t``. For
the horizontal step ``Md(i, j) = M[i*W + j]`` and
``Hd(i1, j1, i2, j2) = H[i1*W + j1][i2*W + j2]``. For the vertical step the
indices swap: ``Md(i, j) = M[j*W + i]`` and
``Hd(i1, j1, i2, j2) = H[j1*W + i1][j2*W + i2]``. ``H`` is symmetric. All
sums below are exact and fit in 64-bit two's complement::

    A[j]      = sum over i      of t[i] * Md(i, j)
    B[j1][j2] = sum over i1, i2 of (t[i1] * t[i2]) * Hd(i1, j1, i2, j2)

The sets ``G_p = {p, W-1-p}`` for ``p < h`` and ``G_h = {h}`` fold the
symmetric taps::

    A'[p]    = sum over j in G_p of A[j]
    B'[p][q] = sum over j1 in G_p, j2 in G_q of B[j1][j2]

The centre is eliminated with the tap-sum constraint. For ``p, q < h`` (``h``
equals ``n``)::

    K[p][q] = B'[p][q] - 2*B'[p][h] - 2*B'[h][q] + 4*B'[h][h]
    r[p]    = 16384 * (A'[p] - 2*A'[h]) - 128 * (B'[p][h] - 2*B'[h][h])

5.3 Normalization
-----------------

``m`` is the largest magnitude among all ``K[p][q]`` and ``r[p]``, and
``sh = max(0, bitlen(m) - 23)``. Every ``K`` and ``r`` is shifted right by
``sh``, which leaves each inside 24-bit two's complement. From here on the
solver holds ``K`` and ``r`` as 32-bit values, and ``D[p]`` is the diagonal
``K[p][p]`` as normalized.

5.4 Elimination and back substitution
-------------------------------------

Gaussian elimination runs without pivoting::

    for k in 0 .. n-1:
        piv = K[k][k]
        if piv <= 0 or piv < (D[k] >> 10): the step is singular; stop
        for i in k+1 .. n-1:
            f = sat(div(K[i][k] * 16384, piv), 24)
            for j in k+1 .. n-1:
                K[i][j] = sat(K[i][j] - ((f * K[k][j]) >> 14), 32)
            r[i] = sat(r[i] - ((f * r[k]) >> 14), 32)

    for k in n-1 down to 0:
        num  = r[k] - sum over j > k of K[k][j] * u[j]
        u[k] = clamp(div(num, K[k][k]), range of free tap k)

``num`` fits in 48 bits. ``u[k]`` is clamped to the range of its tap in
table 5.1 (for chroma ``u[0]`` is tap 1), and a clamped ``u`` is used at once
by the rows above it. The near-singular test cannot trigger at ``k = 0``,
where the pivot is ``D[0]`` itself.

5.5 Flat and degenerate units
-----------------------------

A flat unit makes every sum zero, so the first pivot is zero and every step
is singular: the record carries the default taps and all six flag bits. A
pivot below ``D[k] >> 10`` marks a near-singular system (identical rows,
ramps), and the step keeps the previous taps in the same way.

6 Self-guided pipe
==================

6.1 Shared divider
------------------

``lre_div`` divides a 48-bit signed numerator by a 32-bit signed divisor and
returns the quotient rounded toward zero, saturated to 32-bit two's
complement. A zero divisor returns ``2**31 - 1`` for a non-negative numerator
and ``-2**31`` for a negative one, with its flag set, after the same latency.
The Wiener solver and the self-guided pipe share it round-robin.

6.2 Parameter sets
------------------

Each unit is filtered once for each of the 16 parameter sets of AV1's
self-guided restoration. A set has a radius-2 filter with strength ``s0`` and
a radius-1 filter with strength ``s1``; a radius given as 0 in table 6.1 is
disabled.

Table 6.1 lists the 16 parameter sets.

=== ==== ==== ===== ======  === ==== ==== ===== ======
set r0   r1   s0    s1      set r0   r1   s0    s1
=== ==== ==== ===== ======  === ==== ==== ===== ======
0   2    1    140   3236    8   2    1    30    925
1   2    1    112   2158    9   2    1    25    863
2   2    1    93    1618    10  0    1    --    2589
3   2    1    80    1438    11  0    1    --    1618
4   2    1    70    1295    12  0    1    --    1177
5   2    1    58    1177    13  0    1    --    925
6   2    1    47    1079    14  2    0    56    --
7   2    1    37    996     15  2    0    22    --
=== ==== ==== ===== ======  === ==== ==== ===== ======

6.3 Box terms
-------------

For each enabled radius ``r`` with strength ``s``, and every ``(y, x)`` with
``y, x`` in ``-1 .. N`` (one sample outside the interior, so a pass covers
``(N + 2) ** 2`` positions; radius 2 uses only the odd rows ``y = -1, 1, 3,
.. N - 1``, as in AV1's box filter process)::

    cnt = (2r + 1) ** 2                              (25 or 9)
    sum = sum of X(y+dy, x+dx)      for dy, dx in -r .. r
    sq  = sum of X(y+dy, x+dx) ** 2 for dy, dx in -r .. r
    a   = (sq + 8) >> 4
    b   = (sum + 2) >> 2
    p   = max(0, a * cnt - b * b)
    z   = (p * s + 2**19) >> 20
    A   = xtab(min(z, 255))
    B   = ((256 - A) * sum * inv + 2048) >> 12        (inv = 164 for r = 2, 455 for r = 1)

``xtab(0) = 1``, ``xtab(255) = 256``, and for ``z`` in ``1 .. 254``
``xtab(z) = (513 * z + 1) // (2 * z + 2)``, which is ``256 * z / (z + 1)``
rounded half up.

6.4 Filter and projection
-------------------------

The radius-1 filter gives ``f1``. For every interior sample ``(y, x)`` it
weights the 3x3 neighbourhood by 4 on the centre and its four edge neighbours
and by 3 on the four corners::

    aw  = sum of w * A(y+dy, x+dx)    for dy, dx in -1 .. 1
    bw  = sum of w * B(y+dy, x+dx)
    flt = (aw * X(y, x) + bw + 256) >> 9

The radius-2 filter gives ``f0``, from the odd rows alone, with weight 6
straight above, below or at the centre and 5 on the diagonals or beside it.
An even row ``y`` takes rows ``y - 1`` and ``y + 1``, and an odd row its
own::

    even y:  aw  = sum of w * A(y+dy, x+dx)    for dy in -1, 1 and dx in -1 .. 1
             flt = (aw * X(y, x) + bw + 256) >> 9
    odd y:   aw  = sum of w * A(y, x+dx)       for dx in -1 .. 1
             flt = (aw * X(y, x) + bw + 128) >> 8

with ``bw`` formed from ``B`` in the same way as ``aw`` from ``A``. The
weights sum to 32 for radius 1 and for an even row, and to 16 for an odd
row. Both filters then give::

    f   = flt - (X(y, x) << 4)             (0 for a disabled radius)
    d   = (S(y, x) - X(y, x)) << 4

Both ``f`` and ``d`` stay inside 16-bit two's complement. Over the
``N * N`` interior samples the pass accumulates six 48-bit signed sums::

    H00 = sum f0*f0    H01 = sum f0*f1    H11 = sum f1*f1
    C0  = sum f0*d     C1  = sum f1*d     Q   = sum d*d

6.5 Solution
------------

``m`` is the largest magnitude among ``H00, H01, H11, C0, C1``, and
``sh = max(0, bitlen(m) - 15)``. ``h00, h01, h11, c0, c1`` are those sums
shifted right by ``sh``.

* Sets 0 to 9: ``det = h00*h11 - h01*h01``. If ``det <= 0`` both coefficients
  are 0 and the set's flag is set. Otherwise
  ``xq0 = div((h11*c0 - h01*c1) * 128, det)`` and
  ``xq1 = div((h00*c1 - h01*c0) * 128, det)``.
* Sets 10 to 13 (radius 2 disabled): ``xq0 = 0``. If ``h11 <= 0`` then
  ``xq1 = 0`` and the flag is set, else ``xq1 = div(c1 * 128, h11)``.
* Sets 14 and 15 (radius 1 disabled): ``xq1 = 0``. If ``h00 <= 0`` then
  ``xq0 = 0`` and the flag is set, else ``xq0 = div(c0 * 128, h00)``.

Both coefficients are then clamped to ``-128 .. 127``. A disabled filter
contributes nothing, so its row of the 2x2 system is zero and the plain
determinant would be zero for every unit; sets 10 to 15 solve the
one-variable equation instead.

The squared error of the set is computed from the unshifted sums and clamped
to ``0 .. 2**32 - 1``::

    err = (16384*Q - 256*(xq0*C0 + xq1*C1)
           + xq0*xq0*H00 + 2*xq0*xq1*H01 + xq1*xq1*H11) >> 22

Before the shift the value is exactly 2**22 times the sum over the interior
of ``(S - X - (xq0*f0 + xq1*f1) / 2048) ** 2``, so ``err`` is that sum
rounded down.

7 Result record
===============

Each unit gives one record of 19 beats on ``res_data``. ``res_last`` marks
beat 18. Table 7.1 gives the fields; taps and coefficients are signed and
sign-extended to their field.

====== ========= ==================================================
beat   bits      field
====== ========= ==================================================
0      1:0       plane
0      15:2      unit number
0      21:16     Wiener singular flags, bit ``2*(round-1)`` horizontal
0      37:22     self-guided singular flags, bit ``set``
0      47:38     ``mean_x``
0      57:48     ``mean_s``
0      63:58     record marker ``6'b101101``
1      15:0      horizontal tap 0 (0 for chroma)
1      31:16     horizontal tap 1
1      47:32     horizontal tap 2
1      63:48     horizontal centre tap
2      63:0      vertical taps, as beat 1
3+k    15:0      set ``k``: ``xq0``
3+k    31:16     set ``k``: ``xq1``
3+k    63:32     set ``k``: ``err``
====== ========= ==================================================

Records leave in unit order.

8 Operation
===========

8.1 Engines and buffering
-------------------------

The unit buffer has two copies. The loader fills the free copy while the two
engines work on loaded ones. The correlation array with the Wiener solver is
one engine, the self-guided pipe the other. Each engine takes units in
arrival order and may work on a different copy from the other. A copy is
free again when both engines have finished reading it. The packer sends a
unit's record when both engines have finished that unit.

8.2 Framing
-----------

After a core reset, and after an aborted unit, the loader drops beats until
one has ``smp_first`` high. A beat with ``smp_first`` high starts a unit,
and its ``smp_plane`` gives the plane; ``smp_plane`` is not read on other
beats. The unit then takes exactly its number of beats (table 2.1).

* A beat with ``smp_first`` high before the unit is complete aborts the unit
  and starts a new one. The error count is incremented.
* A first beat with plane code 3 aborts the unit, and the loader drops beats
  until the next ``smp_first``. The error count is incremented.
* A beat without ``smp_first`` where a unit should start is dropped. The
  first such beat after a completed unit increments the error count; the
  others of the same run do not.

A beat counts at most one error. The error count saturates at 255 and is cleared by a register write
(interface specification, section 3.2).

9 Cycle budget
==============

The self-guided pipe paces the block. Table 9.1 gives the budget of one luma
unit with its two chroma units at 24 lanes.

=================================== ================= ==================
step                                luma 64x64        each chroma 32x32
=================================== ================= ==================
load, four pairs a beat             1,225 beats       361 beats
correlation, 54 or 25 a position    55,296            6,400
Wiener solve (six steps)            about 9,000       about 2,500
self-guided, 16 passes              70,848            19,136
=================================== ================= ==================

A self-guided pass covers ``(N + 2) ** 2`` positions at one a cycle plus a
fill sweep of ``N + 6`` cycles and two drain slots, so the pipe needs
109,120 cycles for the three units. The load is hidden by the second buffer copy, and the array
with the solver (about 81,000 cycles for the three units) runs beside the
pipe. The specification's limit is 120,000 cycles for the three units; the
design aims at 115,000 or less to keep margin for divider waits and output
stalls. The testbench's workload run measures it as ``FIGURE sb_cycles``.

10 Memories
===========

All 24 macros sit behind wrappers that hold the BIST muxes and a local BIST
register stage. Table 10.1 lists them.

=================== ============== ===== ================================== ===============
use                 macro          count instances                          size (um)
=================== ============== ===== ================================== ===============
unit buffer         256x128, 1RW   8     ``u_ubuf.g_mem[0..7].u_ram``       16.72 x 84.0
correlation banks   64x64, 1R1W    12    ``u_corr.g_bank[0..11].u_ram``     8.36 x 28.0
self-guided rows    128x64, 1R1W   4     ``u_sgr.g_mem[0..3].u_ram``        8.36 x 33.6
=================== ============== ===== ================================== ===============

The macros have a typical timing view only, with 218 ps from clock to read
data and 50 ps of setup and hold on every input. Their arcs take a 10% derate
in every mode, and every figure that rests on them is an estimate. The
project's simulation models follow the macros' pins. A read of a two-port
macro word on the edge that writes it returns unknown data, and the models
flag it as an error; the design never does it.

Four register arrays have index fields wider than the arrays: the Wiener
solver's ``coef_k`` (3 x 3) and ``coef_r`` (3), which hold ``K`` and ``r``,
and its ``store`` of 14 words for ``B'`` and ``A'``, and the self-guided
pipe's ``snap`` of the six sums of section 6.4. Synthesis ties the arms of
their read multiplexers past the last entry to zero, which is safe because no
read that is used reaches them. The elimination rows ``k`` and ``i`` start at
0 or ``k + 1`` and stop at ``n - 1``, so they never exceed 2. The column ``j``
reaches ``n`` in the update pass, where it selects ``r`` instead of a column
of ``K``, and stays below ``n`` while back substitution reads ``K[k][j]``.
Every store slot is at most 13, because ``B'[p][q]`` takes slots 0 to 9 and
``A'[p]`` takes slot ``10 + p`` with ``p`` at most 3. The ``snap`` index
counts 0 to 4 in the magnitude and shift passes and is one of the constants
0 to 5 in the error program.

11 Clocks, resets and modes
===========================

11.1 Clocks
-----------

``clk`` runs the datapath, BIST and the core registers. ``reg_clk`` runs the
register port and its side of the crossings. Table 11.1 gives the modes,
which differ only by case analysis.

====== =========== ======================= =========== ========= =========
mode   ``clk``     ``reg_clk``             test_mode   scan_en   bist_en
====== =========== ======================= =========== ========= =========
func   941 ps      10 ns                   0           0         0
bist   941 ps      10 ns                   0           0         1
shift  5 ns        muxed to ``clk``        1           free      0
====== =========== ======================= =========== ========= =========

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. Cells
and nets take 5% derates early and late.

In shift mode ``scan_en`` is left free, so that the capture paths between the
two register domains, which both run from ``clk`` in test mode, are timed and
repaired like the shift paths.

11.2 Crossings
--------------

Every crossing between ``clk`` and ``reg_clk`` is a two-flop synchronizer or
a four-phase handshake whose data is held stable while the other side samples
it. In func and bist mode each crossing is bounded by a maximum delay of one
``clk`` period and has no hold check; none is timed as a synchronous path.
``bist_start``, ``rst_n`` and ``reg_rst_n`` enter through synchronizers.
``bist_done`` and ``bist_fail`` are registered and change only at the end or
start of a run.

11.3 Resets
-----------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer, whose output asserts with the pin. Every other flop takes its
reset synchronously from that output, because no ASAP7 scan flop has an
asynchronous reset. ``smp_ready``, ``res_valid`` and ``reg_ack`` are gated by
the synchronizer outputs, so no port accepts a transfer in the cycle in which
its reset asserts. Each reset is also synchronized into the other domain. The
minimum reset length is 40 ns for both pins. What a reset of one domain alone
does is given in the interface specification, section 4.

12 Test
=======

12.1 Scan
---------

Every flop except the four flops of the two reset synchronizers is a scan
flop. Synthesis maps flops to ``DFFHQNx1``, and the flow swaps each for
``SDFHx1`` and stitches 16 chains by location, with lengths within 10% of
each other. Once the clock tree is built, each chain is stitched again with
the same flops so that the flops of one clock leaf follow one another. A
link between two leaves must hold the skew between them in every mode in
which ``scan_en`` is free, and the hold buffers of such links were most of
the design's hold buffers (run R6). In test mode the register domain runs from ``clk`` and the
reset synchronizers pass their pins through, so one clock shifts every chain
and no lockup latch is needed. ``SDFHx1`` has only an inverted output, so
the chains invert between some flops; the chain order view states the
polarity of each.

``scan_en`` reaches its 14,000 scan enables and clock-gate test enables
through a buffer tree that the flow builds at placement: one buffer for each
cluster of 24 enables, and one for each 8 buffers above that. Left to the
electrical repair, the net became a chain of 56 buffers, 2.6 ns long, and
missed shift setup at SS (run R4).

The test clock of the register domain is taken from the ``clk`` tree ahead
of its leaves, where the tree arrives one register-tree delay before the
core flops, so that both domains are clocked within about 30 ps of each
other in shift. No chain starts or ends on a register-domain flop, because
``scan_in`` and ``scan_out`` are timed on ``clk`` outside shift.

12.2 Clock gating
-----------------

Register groups that share an enable are clocked through ``lre_cg``, which
holds one ``ICGx1`` cell. The enable is ORed with the synchronous reset, so
reset always reaches the gated flops, and the test enable is ``scan_en``, so
every chain shifts. Synthesis runs no clock-gating pass of its own.

Before the clock tree is built, the flow splits every gate into clones, one
for each placement cluster of at most 32 flops, which share the gate's
enable and test enable. A cluster of 32 flops loads its clone with about
22.5 fF (15.7 fF of clock pins and about 40 um of M2 and M3), which
``ICGx5`` drives at TT in about 39 ps, inside the specification's 60 ps
clock-pin slew. Each clone stands at the centre of its cluster, so its clock
arrives together with the flops that launch its enable. A single gate of
3,400 flops sat at the root of its own subtree and saw its clock about
250 ps earlier than those flops (run R3).

The tree builder balances the clones' subtrees against the leaves of free
flops only coarsely, and left 143 ps of skew at SS with port registers up to
56 ps after the mean arrival (run R4). Port budgets count from the mean
arrival of all registers, and sign-off holds the registers on port paths
within 5% of the period (47 ps) of it at every corner. After the tree is
built, the flow therefore works on it in two steps.

First, a slow net of the tree, behind a clock gate or not, gets a repeater
at the centre of its loads that lie more than 15 um from its driver. A trunk
net that feeds buffers and gates is slow when its worst load sees more than
120 ps at SS. In run R5 one trunk at the west edge fed 16 leaves 30 to 47 um
from its buffer at 300 ps of slew, and those leaves came 85 ps late (runs
record, section 2.22). A net that clocks flops is slow when the mean of its
slow and fast slews, which stands for the slew at TT, is over 55 ps, 5 ps
under the specification's clock-pin limit. A leaf whose wire limits its
slew reads about the same slew at every corner, so a limit at SS alone
(85 ps, from the tree buffer's SS to TT ratio of 1.46) let two leaves of run
R7 reach 65.5 and 68.7 ps at TT (runs record, section 2.36).

Second, each branch (a clone, a leaf buffer that drives only flops, or the
flops that share a net with other tree loads) is brought to the mean
arrival at SS in up to five passes. An early branch gets delay buffers at
its input. A late one is fed from an earlier point of the free tree within
40 um, at most one new branch to a net in each pass, and the last pass only
adds delay. The clock tree stage runs both steps on the placement estimate,
and the global route stage runs them again on its own parasitics, since the
placement estimate read the long trunks faster than they were once routed.
Tree buffers that a moved feed leaves without loads are removed. Free
leaves span at most 30 um, because a leaf 65 um across reached 104.5 ps of
clock-pin slew at TT once routed (run R4).

Each macro clock pin is tapped from the free tree at the clock tree stage,
about 50 ps ahead of the flops that drive the macro's inputs (section 14).
The balancing at global route can move the tree around a tap, and in run R6
one unit buffer macro ended 20.9 ps behind its launching flops at SS, which
cost 4.1 ps of setup on its read paths. The ECO therefore gives the buffers
that clock such a macro alone the faster threshold, as long as the macro's
inputs keep 5 ps of setup and no hold slack at its pins falls below zero.

The ECO changes threshold flavours only, so the routed wires stay valid. On
extracted parasitics it takes, in order, the macro clock buffers above, the
repair's threshold swaps on data paths, SLVT on the launching and capturing
flops of a setup miss that is left, SLVT on the driver of any net with more
than 300 ps of slew at a load, and a slower flavour on the data path of a
hold miss. The global-route estimate read up to 47% less slew than the
extraction on long nets with x1 drivers (run R7), which is why slew is
judged again here. Each swap is kept only where it gains and costs no hold
or setup below zero, and the ECO stops if any net's pins change.

12.3 Memory BIST
----------------

A March C- run tests the three macro groups in parallel and reports a fail
bit per macro (interface specification, section 5). The bank compare uses the
lanes' adder registers with the product forced to zero, so the compare adds
no load to the bank read-data nets that close the accumulate loop.

A second pass with an alternating data background follows the first. With
one value on all bits of a word, a bridge between two neighbouring bit lines
of a macro always sees equal data and the run passes the macro. The second
pass repeats elements M0 to M5 with bit ``i`` of every word written and
expected as the element's value XOR ``i mod 2``. Both 0101 and 1010 words are
then written and read in both address orders, so a wired-AND or wired-OR
bridge between any two neighbouring bits is read back wrong. Coupling between
bits that are not neighbours is not covered by two backgrounds.

Table 12.1 lists the registers of the second pass. The controller has a pass
flop and a second bus data bit (``bus_data_odd``, the element's value XOR the
pass). Each wrapper registers that bit next to its data bit and drives it to
the odd bits of the macro's write data, and each compare has a second
expected bit for the odd bits. The bank compare reads the adder registers one
cycle after the bank read, so the bank read path and the accumulate loop do
not see the second pass.

============================ ===================================== =========
unit                         registers                             per unit
============================ ===================================== =========
BIST controller              ``pass``, ``bus_data_odd``            2
unit buffer wrapper (x8)     ``test_data_odd``, ``expected_odd``   2
self-guided wrapper (x4)     ``test_data_odd``, ``expected_odd``   2
bank wrapper (x12)           ``bist_odd_q``                        1
bank compare (``lre_corr``)  ``bg_odd_pipe[2:1]``                  2
============================ ===================================== =========

That is 40 flops, all on the scan chains. The first stage of
``bg_odd_pipe`` has the same input as the wrappers' ``bist_odd_q`` and
merges with one of them, as ``bg_pipe[0]`` does. The wrappers' BIST bus
flops are kept apart by the synthesis script. A run takes 5,131 ``clk``
cycles from a pin start (interface specification, section 5.2), inside the
specification's 40,000.

Release 1.2 delivered the second pass as an engineering change (ECO 1) on
the routed database of release 1.1. From release 1.3 on it is part of the
RTL, and the main flow builds the layout.

13 Floorplan
============

13.1 Outline
------------

The core is a rectangle of 1.25:1, width to height, sized so that standard
cells and macros fill 52% of it at synthesis. The macros take 15,170 um2.
The outline is set from the trial synthesis and fixed at RTL freeze (section
15 gives the figures).

13.2 Placement of units
-----------------------

Data flows from west to east. The loader sits at the west edge next to the
sample pins. The eight unit-buffer macros stand in one row across the middle
of the core, because both engines read them. The correlation banks stand in
a row in the north band over their lanes, and the self-guided pipe with its
four macros fills the south band. The Wiener solver, divider, packer,
registers and BIST controller sit at the east edge next to the result pins.

Every macro has its pins on one vertical edge on M4. Macros therefore stand
in pairs, one turned (MY), with their pin edges facing a shared channel, and
no pin edge faces a die edge or another macro's back without a channel. The
channels carry soft placement blockages so that only the logic that talks to
the pair lands there. Each bank sits within about 15 um of its lane pair's
adders.

13.3 Keep-out and pins
----------------------

The 30 x 30 um square at the southwest corner is kept for the chip's process
and thermal monitor. It carries a hard placement blockage with a halo and
routing blockages on M1 to M5, and no power strap below M6 enters it, so only
M6 and M7 cross it. Sample pins are on the west edge north of the keep-out,
result pins on the east edge, and clock, reset, register, scan and BIST pins
on the north edge. The south edge has no pins.

13.4 Power grid
---------------

M1 and M2 carry the cell rails and M5 and M6 the straps. M7 straps are the
block's supply pins, on which the chip's M8 grid lands. Each rail has an M7
strap 0.544 um wide every 2.7 um, because its current runs up to 20 um along
the strap to the nearest chip strap. At 0.544 um every 10.8 um the M7 spans
alone dropped 26 to 29 mV in the correlation band (run R1), above the 21 mV
that 3% allows. Four times that metal, as straps of 1.088 um every 5.4 um,
dropped 2.1% (run R4), but the deck allows M7 no wider than 0.64 um, so the
same metal is laid as narrower straps at half the pitch. Each macro is joined
by an M5 grid over its M4 supply pins. Signals use M1 to M7. IR drop is
judged with feed points where the chip's M8 straps cross the block's M7
straps. The M8 straps of each rail are assumed 40 um apart, with the two rails
interleaved 20 um apart (VDD at y = 20, 60, 100 um and so on, VSS at y = 40,
80, 120 um and so on), which gives 495 feed points on VDD and 500 on VSS. The
specification's limit is 3% on each rail.

14 Timing budgets
=================

Table 14.1 gives the paths that set the clock, at the slow corner (941 ps,
30 ps setup uncertainty).

================================ =============================================== ==========
path                             budget                                          margin
================================ =============================================== ==========
bank read to adder register      240 access with derate, 15 wire, 220 add, 25     about 400
                                 setup
ring head to 24 multipliers      group registers, each driving at most six lanes  one stage
                                 within about 40 um
macro inputs, hold at FF         55 ps with derate; macro clocks about 50 ps      about 9
                                 ahead of their driving flops
sample inputs                    376 ps outside, registered at the boundary       >= 400
result outputs                   470 ps outside, skid buffer flops at the port    >= 400
register port                    4.0 ns each way on a 10 ns clock                 >= 5,000
scan shift                       2.25 ns outside on a 5 ns clock                  >= 2,000
================================ =============================================== ==========

BIST is timed at 941 ps as a mode of its own. Its buses are registered in
every wrapper, so they add one mux to the macro inputs and nothing to the
read side.

Flat synthesis would merge equal registers: the ring head and centre copies
of the six lane groups, and the BIST registers of the 24 wrappers. The flow
keeps them, and a netlist check holds each head and centre copy to the
registers of its own six lanes.

15 Size and outline
===================

15.1 Cell count
---------------

Table 15.1 gives the standard cells of each unit at the trial synthesis
(slow corner, LVT, before scan and placement) against the plan's estimates.
``LANES`` is 24, the only value at which the correlation schedule works
(section 4.2), so the count is corrected rather than the array.

================================= =========== ===========
unit                              planned     synthesized
================================= =========== ===========
correlation array (``u_corr``)    22,000      44,366
self-guided pipe (``u_sgr``)      11,000      38,838
Wiener solver (``u_wiener``)      8,000       23,477
shared divider (``u_div``)        (solver)    2,430
loader and unit buffer            3,000       11,687
result packer                     1,500       2,787
register port                     1,500       899
BIST controller                   2,000       488
sequencer, resets, top            500         739
total                             about       125,671
                                  50,000
================================= =========== ===========

The plan counted gates of a wide library. In ASAP7 every flop has an
inverting output (``DFFHQNx1``), which adds about 13,500 inverters, and the
adders are mapped to fast lookahead structures for the 941 ps clock. The
count stays below the specification's ceiling of 1.5 times 100,000 logic
cells that the sign-off's size check applies.

15.2 Outline
------------

The standard cells take 14,765 um2 at synthesis and the macros 15,168 um2.
At 52% and 1.25:1 the core is 268.326 x 214.650 um (57,596 um2) and the die
271.026 x 216.810 um, with the core 1.35 um inside the die at the west and
east edges and 1.08 um at the north and south edges.
After placement with scan flops, port buffers and repair the cells fill 55%
of the core.

The outline above is fixed from RTL freeze on (section 15.3). The flow
settings name the core width and height, so a later netlist keeps it. The
synthesis that maps register arrays word by word (run P5) takes 14,932 um2
of standard cells, 1.1% more, which puts the utilization at synthesis at
52.26%.

15.3 RTL freeze
---------------

The RTL of release 1.3 is frozen at commit c37c24d, the last commit that
changed ``rtl/``. Layout runs R1 to R8 used the RTL of commit 4a88c33, and runs
R9 to R11 use that of c37c24d, which adds the second BIST background and the three
mends of the interface and self-guided pipe. An RTL change needs a reason
from a report, a review or a failing test, and gets the same design review as
the plan.
