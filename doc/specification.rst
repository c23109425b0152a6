==========================
Wroxham-NPE specification
==========================

Wroxham-NPE adapts the data-dependent noise predictors of a disk read channel.
The detector sends equalized samples and, up to 480 cycles later, the bits that
it decided for them. The block parks the samples, forms the noise of each sample
against a programmable target once its bits arrive, and runs one
QR-decomposition recursive least-squares (QR-RLS) update for the pattern of the
five newest decided bits. Every update ends with a back-substitution that
returns new predictor taps for that pattern to the detector. The SoC holds two
instances, one per actuator.

The block is hardened on ASAP7 at 1.0 GHz in two levels. The tile holds the
factors of four patterns and the datapath that updates them, and it is placed
eight times. The top holds the feeder, the dispatcher, the tap bus, the ten
SRAMs, the head-switch control and the configuration ring.

The targets come from the *Wroxham-NPE requirements*. The ports, their timing
and the registers are specified in the *Wroxham-NPE interface specification*.
This document gives the design behind them, its arithmetic, and the physical and
clock plan.

Names
=====

The locked sign-off limits use these names, so they are fixed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Levels and modules
     - ``npe_top`` (top), ``npe_tile`` (tile, instances ``u_tile0`` to ``u_tile7``)
   * - Clocks
     - ``clk`` (main, 1.0 ns), ``ring_clk`` (ring, 20 ns, asynchronous to ``clk``), both 10 ns in scan shift
   * - Modes
     - ``func`` and ``shift``
   * - Resets
     - ``rst_n`` (main domain) and ``ring_rst_n`` (ring domain), both active low
   * - Sizing parameter
     - ``npe_pkg::ORDER = 2``, never overridden at an instance
   * - Derived sizes
     - ``NCOL = ORDER + 1 = 3`` columns, ``NENT = NCOL * (NCOL + 1) / 2 = 6`` factor entries, a factor word of 144 bits
   * - Row operation
     - ``npe_pkg::ROW_CYCLES = 16`` (W), stride 17, update latency 50 cycles
   * - Top units
     - ``u_feeder``, ``u_dispatch``, ``u_tapbus``, ``u_ctx``, ``u_ring``
   * - SRAMs
     - ``u_feed_ram0``, ``u_feed_ram1`` (wrapper ``npe_sram_256x64``), ``u_ctx_ram0`` to ``u_ctx_ram7`` (wrapper ``npe_sram_64x256``), macro ``u_macro`` inside each wrapper

Data flow
=========

Samples arrive in pairs, two signed 10-bit values per cycle, and their decided
bits arrive later in the same order, two bits per cycle. We follow one pair
through the block.

1. The feeder parks the pair in one of two 256x64 SRAMs, which alternate by
   word and hold two pairs a word, 1,024 pairs in all.
2. When the decisions of the pair arrive, the feeder reads the pair back and
   forms the noise of each sample, the sample minus the target response to the
   decided bits, saturated to 12 bits.
3. For each sample it builds a vector of the three newest noise values and tags
   it with the pattern of the five newest decided bits. A pair gives two
   vectors, one on each lane of the dispatcher.
4. The dispatcher is a pipelined broadcast bus along the central channel, with
   one station per tile column. Tile ``pattern[4:2]`` owns the vector and
   takes it with its local pattern ``pattern[1:0]``.
5. The tile queues the vector, issues it when its pattern is free, and updates
   the factor of that pattern in three row operations. A back-substitution then
   solves the new factor for two taps.
6. The taps return on the tap bus, which has one lane for each row of tiles,
   and leave the block on the ``det_tap`` outputs with the full 5-bit pattern.

For example, with a lag of 100 cycles, a pair parked in cycle 1,000 is read when
its decisions arrive in cycle 1,100, and its two vectors reach the tile in
column ``c`` in cycle 1,106 + ``c``.

Each tile accepts one vector every four cycles, so the eight tiles sustain two
updates per cycle when the patterns spread evenly over the tiles. A vector for a
tile whose queue is full is dropped and counted.

Eight 64x256 SRAMs, one beside each tile, hold the saved factors of 16 heads. On
a head switch every tile writes out its four factors and loads those of the new
head. Configuration arrives over an 8-bit register ring on its own clock.

Number formats
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Sample ``y``
     - Signed 10-bit integer
   * - Decided bit ``b``
     - 0 or 1, used as the symbol ``a = 2b - 1`` (+1 or -1)
   * - Target taps ``g0``, ``g1``, ``g2``
     - Signed 10-bit integers in sample LSBs (registers TARGET0 to TARGET2)
   * - Noise ``e``
     - Signed 12-bit integer
   * - Factor entry ``R``
     - Signed 24-bit, 6 fraction bits (sign, 17 integer bits, 6 fraction bits). A diagonal entry is never negative.
   * - Row input ``x``
     - Signed 24-bit in the format of ``R``. Row 0 takes ``x_j = e << 6``.
   * - Rotation ``c``, ``s``
     - Signed 14-bit, 13 fraction bits. ``c`` lies in 0 to 8191, ``s`` in -8192 to 8191.
   * - Reciprocal
     - Unsigned 16-bit mantissa ``inv`` and 5-bit exponent ``p``, with ``1/R_ii`` close to ``inv * 2^-(15+p)``
   * - Taps ``w``
     - Signed 12-bit, 10 fraction bits (range -2 to just under +2)
   * - Forgetting exponent ``k``
     - 2 to 10, ``lambda = 1 - 2^-k``
   * - Initial diagonal ``delta``
     - Unsigned 16-bit in the format of ``R`` (register INIT_DIAG, reset value 64, which is 1.0)
   * - Factor word
     - 144 bits, upper triangle row by row, entry ``e`` at bits ``[24e +: 24]`` in the order (0,0), (0,1), (0,2), (1,1), (1,2), (2,2)

Rounding and saturation
-----------------------

Every store rounds half up and saturates. The model follows the rules below bit
for bit. All arithmetic is on integers, ``>>`` is an arithmetic shift and floor
division rounds toward minus infinity.

.. code-block:: text

   RHU(v, n)     = (v + 2^(n-1)) >> n  for n >= 1, and v for n = 0
   sat12, sat14, sat24 clamp to the signed range of that width
   DIV(num, den) = floor((2*num + den) / (2*den))  for den > 0
   SQRT(d)       = (isqrt(4*d) + 1) >> 1, where isqrt is the floor square root

``DIV`` and ``SQRT`` are the quotient and the square root rounded half up.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Store
     - Rounding
     - Saturation
   * - Noise ``e``
     - Exact
     - ``sat12``
   * - Scaled old entry ``b_j``
     - ``RHU(R_ij * B_k, 17)``
     - None needed, since ``B_k < 2^17``
   * - New entry ``R'_ij``
     - ``RHU(c*b_j + s*x_j, 13)``
     - ``sat24``
   * - Passed input ``x'_j``
     - ``RHU(c*x_j - s*b_j, 13)``
     - ``sat24``
   * - ``c``
     - ``DIV``
     - Limited to 8191
   * - ``s``
     - ``DIV``
     - Clamped to -8192 to 8191
   * - ``inv``
     - ``DIV``
     - None needed (see Word widths)
   * - Back-substitution products
     - ``RHU(R'_ij * w_j, 10)``
     - None, the sum is exact
   * - Tap ``w_i``
     - ``RHU(num_i * inv_i, 5 + p_i)``
     - ``sat12``

Noise and vectors
=================

Samples are numbered within a stream. Sample 0 is the low half of the first pair
of the stream, and the history restarts there. The noise of sample ``n`` is

.. code-block:: text

   e_n = sat12(y_n - (g0*a_n + g1*a_(n-1) + g2*a_(n-2)))

A vector forms only for ``n >= 4``, when five decided bits are known. Its
pattern is ``{b_(n-4), ..., b_n}`` with bit 0 the newest bit ``b_n``. Its
columns are the regressors ``x_0 = e_(n-1)`` and ``x_1 = e_(n-2)`` and the
desired value ``x_2 = e_n``. With ``ORDER = 2`` the oldest noise value that a
vector uses is ``e_2``, which needs ``a_0`` to ``a_2``, so no vector depends on
a symbol from before the stream. The noise of samples 0 and 1 is never used.

Lane 0 carries the vector of the low sample of a pair and lane 1 that of the
high sample, so within a cycle lane 0 is the older.

The tile
========

A tile owns four patterns and holds one factor for each. The factor is the 3x3
upper-triangular matrix ``R`` of the forgetting-weighted data matrix of that
pattern, with the regressors in columns 0 and 1 and the desired noise in
column 2.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Vector queue
     - Four entries, written by both lanes, oldest ready entry issues
   * - Scheduler
     - One issue slot every four cycles, the row schedule, the same-pattern interlock
   * - Register file
     - 4 patterns x 6 entries x 24 bits (576 flops), one row read port, one row write port, a write-to-read bypass and a whole-factor context port
   * - Boundary unit
     - One for the tile. It forms ``c``, ``s``, the new diagonal and its reciprocal.
   * - Rotation units
     - Two, one for each off-diagonal column position (``ORDER`` in general). Each rotates an (entry, input) pair by (``c``, ``s``).
   * - Staging buffer
     - Holds the finished row 0 of each update and its reciprocal until row 1 is written back
   * - Back-substitution unit
     - Solves for the two taps of each update

Row operation
-------------

Row ``i`` (0 to 2) of a vector updates columns ``i`` to 2 of the stored row. It
takes the stored entries ``R_ij``, the inputs ``x_j`` (from the vector for row
0, from the row above otherwise) and the ``k`` of the vector. The boundary unit
works on the diagonal ``a = R_ii`` and the input ``x = x_i``.

1. ``m = a | abs(x)`` as a 24-bit unsigned value, with ``abs(-2^23) = 2^23``.
   If ``m`` is 0, the results are ``c = 8191``, ``s = 0``, ``inv = 0`` and
   ``p = 0``, and the unit goes to step 6. Otherwise ``p`` is the index of the
   highest set bit of ``m`` (0 to 23).
2. Both values are normalized to 16 bits. For ``p >= 15``, ``ah = a >> (p-15)``
   and ``xh = x >> (p-15)``. Otherwise ``ah = a << (15-p)`` and
   ``xh = x << (15-p)``.
3. ``T = ah*ah`` and ``dh = T - (T >> k) + xh*xh``, which applies lambda exactly
   to the square. In parallel, ``ab = RHU(ah * B_k, 17)``.
4. ``rh = SQRT(dh)``, an 18-bit value.
5. ``c = min(8191, DIV(ab * 2^13, rh))``,
   ``s = clamp(DIV(xh * 2^13, rh), -8192, 8191)`` and ``inv = DIV(2^30, rh)``.
6. For every column ``j >= i``, the diagonal included, the old entry is scaled
   by ``b_j = RHU(R_ij * B_k, 17)`` and the new entry is
   ``R'_ij = sat24(RHU(c*b_j + s*x_j, 13))``. For ``j > i`` the input passed to
   row ``i+1`` is ``x'_j = sat24(RHU(c*x_j - s*b_j, 13))``.

The new diagonal is never negative, because ``c`` and ``b_i`` are not negative
and ``s`` has the sign of ``x_i`` or is 0. The stored factor is ``R'`` with no
further scaling.

In the RTL the boundary unit normalizes in stage 1, forms the squares and
``ab`` in stage 2 and ``dh`` in stage 3. A restoring square root takes stages 4
to 8, restoring dividers give ``c`` and ``s`` in stages 9 to 13 and ``inv`` by
stage 14, and the rotation units finish in stages 14 and 15. The old entries are
scaled by ``B_k`` in parallel, off the critical path. The row is written back 16
cycles after its read.

Forgetting factor
-----------------

The forgetting factor is ``lambda = 1 - 2^-k`` for ``k`` from 2 to 10. The
FORGET_K register clamps every written value to that range. The boundary unit
applies lambda to the squared diagonal by a shift (step 3). Every stored entry
is scaled by ``beta_k = sqrt(lambda)``, held as ``B_k = round(beta_k * 2^17)``:

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
k      2       3       4       5       6       7       8       9       10
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
B_k    113512  122607  126910  129008  130044  130559  130816  130944  131008
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======

A vector takes ``k`` in its issue cycle and keeps it for all three rows, so one
update never mixes two settings. Why ``k`` stops at 10 is derived under Word
widths.

Initial factor and zero diagonal
--------------------------------

The initial factor is ``delta`` times the identity, with ``delta`` from
INIT_DIAG placed on the diagonal and zeros elsewhere. After ``rst_n`` every
pattern of the current head holds the initial factor with ``delta = 64`` (1.0),
because the main domain's configuration is itself at its reset values during
``rst_n``. A configured INIT_DIAG applies to heads that are loaded later and
have not been saved since ``rst_n``.

A diagonal is zero only when INIT_DIAG is 0 and its row has seen no nonzero
input since. When a row finds ``a = 0`` and ``x = 0``, step 1 gives ``c =
8191``, ``s = 0`` and ``inv = 0``. The row entries are then only scaled, and the
back-substitution gives ``w_i = 0`` for that row instead of dividing by zero.

Back-substitution
-----------------

The back-substitution runs after row 1 has been written back. It uses the new
rows 0 and 1 and their ``inv`` and ``p``. For ``i`` from 1 down to 0:

.. code-block:: text

   num_i = R'_(i,2) - sum over j = i+1 .. 1 of RHU(R'_ij * w_j, 10)     (exact)
   w_i   = 0                                  if inv_i = 0
   w_i   = sat12(RHU(num_i * inv_i, 5 + p_i)) otherwise

The shift follows from the formats. ``R`` has 6 fraction bits, the taps have 10
and the reciprocal is ``inv * 2^-(15+p)``, so the product carries
``6 - 15 - p + 10 = -(5 + p)`` bits too many. Tap ``w_j`` is sent at
``tap_coef[12j +: 12]``. The detector predicts
``e_n`` as ``(w_0 * e_(n-1) + w_1 * e_(n-2)) * 2^-10``.

Row 2 holds the residual energy of the desired column. It is updated and kept,
but the taps do not need it.

Row schedule and sizing
-----------------------

An update is three row operations. Row ``i`` of a vector issued in cycle ``t``
reads its row in cycle ``t + 17i`` and writes it back in cycle ``t + 17i + 16``.
The rotated inputs go on to row ``i + 1``.

The rule behind these numbers is a row operation of W cycles, a multiple of the
four-cycle slot, and a stride of W + 1, which is odd. Since ``17i mod 4 = i``,
row ``i`` reads and writes back in phase ``i`` of the slot, so in any cycle at
most one row operation starts and at most one ends. One read port, one write
port and one boundary unit therefore serve the whole tile at one vector every
four cycles, and phase 3 stays free.

The row operation sets W. Its square root and three divisions work a few result
bits per stage, and with normalization, the squares, the rotation and the
write-back it needs 13 to 15 stages between the read and the write-back (15 in
the RTL above). The smallest multiple of four that covers this is W = 16, so the
stride is 17. The update latency, from the first read to the last write-back,
is then

.. code-block:: text

   ORDER * 17 + 16 = 2 * 17 + 16 = 50 cycles   (limit 56, margin 6)
   with ORDER = 3:    3 * 17 + 16 = 67 cycles   (over the limit)

The requirements planned three taps and accept two to three at the same
throughput. With W = 16, three taps cannot meet the 56-cycle limit, so
``ORDER = 2``. This is the outcome of finding B3 of the design review. The RTL
stays generic in ``ORDER`` where that is natural. The first synthesis gives a
row operation of 15 stages between the read and the write-back; placed at SS
its worst stage has +7.0 ps of slack (run 04 in the runs table).

Same-pattern interlock and bypass
---------------------------------

A vector may issue only if its local pattern last issued at least 16 cycles
(four slots) earlier, or has not issued since ``rst_n``. At exactly 16 cycles,
the read of row ``i`` of the new vector, in cycle ``t + 16 + 17i``, falls in the
cycle in which the earlier vector writes row ``i`` back. The register file's
write-to-read bypass hands the new row to the operand registers in that cycle,
which is the one-cycle bypass that the requirements ask for. Updates of one
pattern therefore always run in sample order.

Queue, issue and drop rule
--------------------------

The tile registers its ports, its synchronized reset ``rst_n`` included. A
vector on ``vec_*`` in cycle ``a`` is registered in cycle ``a + 1``, where the
drop decision is made, and enters the queue at the end of that cycle. It can
issue from cycle ``a + 2``.

The tile's logic leaves reset one cycle after its ``rst_n`` pin is released,
through the reset register. A phase counter is 1 during that reset and in the
first cycle after it, and then counts modulo 4. Issue cycles are those of phase
0, which are ``P + 4m`` (``m`` at least 1) when ``P`` is the first cycle in which
the tile's ``rst_n`` pin is high. At the top every tile issues in cycles
``r + 2 + 4m`` (``m`` at least 1), where ``r`` is the first cycle in which
``rst_n`` is high at the top's pin (see Resets). In the one cycle in which the
top is out of reset and the tile is not, the tile's valid and control inputs
(``vec_valid``, ``ctx_save``, ``ctx_load``) are still at their reset values,
since the top drives them from registers that its own reset clears.

In an issue cycle the oldest queued vector whose pattern is free issues, and its
entry is free for arrivals in the same cycle. Then the arrivals are taken in
order, lane 0 first. An arrival that finds the four entries full is dropped and
counted. So when both lanes target one tile and one entry is free, lane 0 takes
it and lane 1 is dropped. While ``cfg_enable`` is 0, arriving vectors are
ignored and not counted.

``stat_drop`` reports the drops of the previous cycle (0 to 2), because both
lanes can be dropped at one tile in one cycle.

A queue model of these rules sustains 2.0 updates per cycle with no drop when
the decided bits follow an order-5 de Bruijn sequence, with a peak occupancy of
four entries. There every pattern recurs exactly every 16 cycles and every tile
gets one vector every four cycles. On uniformly random bits the same queue model
gives about 1.38 updates per cycle, and the drops are expected and counted. The
workload run of the bench measures the first figure on the RTL, and the runs
table gives its result.

Staging buffer and taps
-----------------------

A following vector of the same pattern rewrites row 0 in cycle ``t + 32``,
before row 1 of the update issued in ``t`` is written back in ``t + 33``. The
staging buffer therefore captures row 0 of each update (rows 0 to
``ORDER - 2`` in general), with its ``inv`` and ``p``, as it is written back.
The back-substitution takes it together with row 1 when row 1 is written back.
A row 0 waits 17 cycles and a new update can issue every four cycles, so the
buffer needs ``17 * (ORDER - 1) / 4 + 1 = 5`` entries (integer division). The
boundary unit already forms the reciprocal
for ``c`` and ``s``, so the back-substitution needs only multiplies and adds.

The tile sends one ``tap_valid`` pulse per update with ``tap_pattern`` and
``tap_coef``, at a fixed latency from the issue cycle. The RTL fixes this
latency at 43 cycles. The bench does not depend on it.

Context port and reset
----------------------

The context port moves whole factors between the register file and the context
SRAM. It is used only while ``stat_idle`` is 1 and no vector arrives. Its timing
is in the interface specification.

``rst_n`` empties the queue and every pipeline, sets the phase to 1 and loads
every pattern with ``delta`` times the identity, using ``cfg_init_diag`` as it
is during reset.

Word widths
===========

The coefficient-width study in *Tradeoffs in Modified Discrete Cosine Transform
Implementations* (Yang, Shi and Wong, 4th International Conference on ASIC,
2001) separates two kinds of width. In its section II ("Bitwidth") the input
width follows the dynamic range of the input and leaves little choice, while the
coefficient width is the one to optimize. Its section III ("Synthesis") shows
the error falling steeply as coefficient bits are added up to a knee and then
levelling off while area and delay keep growing, and it finds that a form with
more arithmetic operations needs more bits for the same accuracy. Its section II
("Recursive MDCT") adds that round-off accumulates in every iteration of a
recursion, so a recursive form needs more bits than a direct one. The factor
update is such a recursion, with a memory of about ``2^k`` updates, so we size
the words below for the longest memory, ``k = 10``.

Input widths
------------

The samples are 10 bits wide, as the detector gives them. The noise is a sample
minus up to three 10-bit taps, so its magnitude stays below
``512 + 3 * 512 = 2048`` and 12 bits hold it after saturation.

Factor entries
--------------

With forgetting, the squared diagonal sums about ``1/(1 - lambda) = 2^k``
squared inputs, so an entry grows to about ``2^(k/2)`` times the noise. For
full-scale noise at ``k = 10`` that is ``2047 * 32 = 65,504``. Off-diagonal
entries and the passed inputs are bounded by the same figure, since the rotation
keeps the length of each (entry, input) pair. The 17 integer bits of ``R`` reach
131,071, so at ``k = 10`` a full-scale factor uses half the range and keeps one
bit of headroom. At ``k = 12`` it would use all of it.

The 6 fraction bits set the round-off. Each store adds at most half an LSB of
``R``, and the recursion weights each error by ``beta`` per later update. Random
errors then add up in power over about ``2^k`` updates, to about
``2^(k/2) * 2^-6 / sqrt(12)`` in noise units. The entries grow by the same
``2^(k/2)``, so the relative error stays near ``0.0045 / sigma``, where
``sigma`` is the noise RMS in sample LSBs, whatever ``k`` is. A constant error
is worse, because it adds up in amplitude over about ``1/(1 - beta) = 2^(k+1)``
updates. Truncation, with a mean error of half an LSB, would bias an entry by
about ``2^k`` LSBs, which is 16 noise LSBs at ``k = 10``. This is why every
store rounds half up, whose mean error is negligible.

Rotation coefficients
---------------------

``c`` and ``s`` have 13 fraction bits, so one LSB of ``c`` is ``2^-13``. The
forgetting is applied to the old entries through ``B_k``, so ``c`` only
carries the weight of the new sample against the stored diagonal,
``c = 1 / sqrt(1 + x^2 / (lambda * a^2))``. For a small ``x`` this gives
``1 - c = x^2 / (2 * lambda * a^2)``. In steady state ``a^2`` is about
``2^k`` times the mean of ``x^2``, so ``1 - c`` averages about ``2^-(k+1)``.
That is four LSBs of ``c`` at ``k = 10``, one LSB at ``k = 12`` and a quarter
LSB at ``k = 14``. For every sample smaller than the average it is smaller
still.

Once ``1 - c`` falls below one LSB, ``c`` rounds to its largest code and no
longer says anything about the sample. The rounding error of ``c``, up to half
an LSB on every update, is then as large as the change that the sample should
make, so the rotation no longer keeps the length of the row, the factor drifts
and the taps move away from the least-squares solution. At ``k = 10`` the
typical ``1 - c`` still spans four LSBs and the rounding error is an eighth of
it. So 14-bit ``c`` and ``s`` limit
``k`` to 10, each step of ``k`` beyond that would cost one more coefficient
bit, and the register clamps ``k`` to 10. The normalization to 16 bits in step 2
keeps ``c`` and ``s`` accurate to one LSB whatever the size of ``R``, so this
limit does not depend on the signal level. The review of the plan showed the
taps of an order-3 example collapsing beyond this limit (finding R5).

Taps and reciprocal
-------------------

The taps have 10 fraction bits and a range of -2 to just under 2, which covers
the predictors of a read channel. The normalized ``rh`` lies between about
28,378 (``k = 2``, one input at ``2^15``) and 92,682 (both at ``2^16``), so
``inv`` lies between 11,585 and 37,837 and fits 16 bits. Its relative rounding
error is at most ``0.5 / 11,585``, which moves a tap of magnitude 2 by less than
a tenth of its LSB.

Test of the widths
------------------

The forget run and the model's tests check these widths at ``k = 2`` and
``k = 10``. Over ``2^(k+2)`` updates of a pattern, full-scale noise (every input
at -2048 or 2047) saturates no entry. With an order-2 autoregressive noise
(coefficients 0.5 and -0.3), every tap over the second half of the run stays
within 6 LSBs (6/1024) of floating-point QR-RLS on the same noise, with each tap
held to the tap range before it is used. The model's
tests, as run at their first commit, gave a largest difference of about 0.6 LSB
at ``k = 2`` and 3.7 LSBs at ``k = 10``.

The top
=======

Feeder
------

The feeder counts parked pairs with a pair index ``P`` on a ring of 1,024 pairs.
Pair ``P`` goes to word ``P >> 1``, bank ``(P >> 1) & 1`` and address
``P >> 2``. Each pair stores its 20 sample bits, a stream-first flag, a head
mark and a head id. In the 64-bit word the pair in slot ``h = P & 1`` takes bits
``[32h +: 26]``, with the samples in ``[19:0]``, the stream-first flag in bit
20, the head mark in bit 21 and the head id in ``[25:22]``. The other bits are
written 0.

The 1,024 pairs hold more than twice the 480 pairs that the largest lag can
leave outstanding. A word is written once, when its second pair arrives, because
the macro has no write mask. At full rate each bank therefore sees one write and
at most one read every four cycles, yet a read and a write can still meet on one
bank in one cycle at any lag. The read goes first, and each bank has a one-word
pending write that takes the next free cycle of that bank. A read whose word is
still in the packing register or in a pending write is forwarded from there, so
every lag from 1 to 480 cycles works. The wrapper asserts that no bank sees two
requests in one cycle.

When a decision pair arrives, the feeder takes the matching pair, forms the two
noise values and builds the two vectors. A vector reaches the tile in column
``c`` six cycles plus ``c`` after its decision (``F = 6``).

Because a main reset loses the parked pairs while the detector still owes their
decisions, pairing by order alone would misalign the streams for good (findings
R1 and case 1 of the second review). Every stream therefore starts with a marked
pair and a marked decision, both carrying a 3-bit stream number. The feeder
keeps a table of the parked pair of each stream's marker and pairs a marked
decision only with the marker of the same stream. A decision that finds no
matching pair is dropped and counted, and the feeder then waits for the next
marked decision. The exact rules are in the interface specification.

A pair that finds 1,024 pairs parked, after the decision of its cycle has been
handled, takes the place of the oldest parked pair, which is discarded and
counted as a dropped sample. The discarded pair passes as a taken one would, so
its stream-table entry is retired and a head mark on it starts the switch. Were
the new pair dropped instead, a parking full of pairs whose decisions the
detector gave up would also drop the next stream's marked pair, and no decision
could then take or discard a pair until ``rst_n``. Keeping the newest pairs
means a new stream's marked pair always parks, and its marked decision finds it
whenever the lag is under 1,024 pairs.

Dispatcher and tap bus
----------------------

The dispatcher carries both lanes past the four tile columns, one pipeline
station per column, and each station raises the valid of the tile that owns the
pattern. A vector thus reaches column ``c`` one cycle after column ``c - 1``.

The tap bus runs back along the same channel with two lanes, lane 0 for the
bottom row (tiles 0 to 3) and lane 1 for the top row (tiles 4 to 7). Each tile
owns one slot in four on its lane. A tile emits at most one update every four
cycles, so one holding register per tile is enough and no update waits for more
than three cycles or is lost. The top adds the tile index to the local pattern
and drives ``det_tap_valid``, ``det_tap_pattern`` and ``det_tap_coef``.

A lane is quiet while it carries nothing: every field of lane ``l`` reads 0 in
every cycle in which ``det_tap_valid[l]`` is 0, from cycle ``q + 3`` of a main
reset on, the reset cycles included. The bus to the detector then toggles only
when it carries an update, and the detector can check the idle value. The zeros
are made at the D side of the lane's last station (column 0). That bank loads
in the cycle after an update as well, and it loads zeros when no update
arrives, and bit 4 of the lane's pattern is the lane index and the lane's
valid. The bank is cleared in reset, so its fields are 0 from ``q + 3`` to
``r + 2``, and an update that reaches the bank in cycle ``q + 1`` still leaves
in ``q + 2``. Outside reset, a lane whose valid is 0 had either no update in the
cycle before, and then kept the zeros that it held, or an update, and then
loaded zeros.

We make the zeros at the D side and not after the registers, so the outputs
keep their paths from the registers and the ``det_`` output budget of 450 ps
is spent as before. A gate after the registers would add its delay to every
output path and would glitch when a new update follows an idle cycle. The cost
is one more clock edge on the bank after each update. Scan shift is unaffected,
since the bank's clock gate passes every edge while ``scan_en`` is 1 and the
added gate acts only on the functional D input. A capture cycle clocks the bank
only when its enable is up, so after a scan test a lane can show fields that
are not 0 with its valid at 0, until its next update. The idle value is defined
from a main reset on, and the block needs one after scan test in any case.

Head switch
-----------

The detector announces a head switch with the first sample pair of the new head
(``det_head_valid`` with that pair). The switch is defined by that sample
position, so every vector trains only the head that its sample came from
(second-review case 2). The pair carries the head mark and the new head id into
the SRAM, and ``det_head_busy`` rises.

The switch starts in the cycle ``t_s`` in which the feeder reaches or passes the
marked pair. From that pair on, vectors that would form are dropped and counted
until the switch ends. The controller then waits a fixed 192 cycles for the
block to drain. We derive the bound as follows. The last vector formed before
``t_s`` reaches the tile in column 3 by ``t_s + 9`` and its queue by
``t_s + 10``. In the worst case the queue holds four vectors of one pattern, and
the interlock issues the last of them at most 64 cycles later, by about
``t_s + 74``. Its last row is written back 50 cycles after issue, and its taps
leave the tile at the tap latency and the top after at most three cycles of slot
wait and the bus stations. The drain therefore ends by ``t_s + 192`` for any tap
latency up to about 110 cycles. An assertion checks that every ``stat_idle`` is
1 at ``t_s + 192``. A drain that waits for the registered ``stat_idle`` alone
could miss a vector still on the dispatcher (finding R2).

At ``t_s + 192`` the staged configuration becomes active and each tile writes
its four factors to the address ``{old head, pattern[1:0]}`` of its context SRAM
and loads those of ``{new head, pattern[1:0]}``. Saves come before loads, so a
switch to the current head leaves its factors as they were. A head that has not
been saved since ``rst_n`` loads the initial factor with the active ``delta``.
Four writes and four reads take eight cycles of the single-port bank, and with
the read latency and the port registers the sequence fits in 16 cycles. The
switch ends at ``t_e = t_s + 208``, and decisions from ``t_e`` on form vectors
again.

The context SRAM word holds the factor in bits ``[143:0]``, and bits
``[255:144]`` are written 0. A saved-head bitmap, cleared by ``rst_n``, records
which heads have been saved.

Configuration, status and the crossings
---------------------------------------

The configuration ring is a daisy chain of 8-bit stages through the two
instances. A frame has four bytes, and its first byte is a hop count that each
node decrements, so the two identical instances need no strap. The frame format
and the register map are in the interface specification.

The ring node and its registers run on ``ring_clk``. The six configuration
registers (51 bits) cross into the main domain as one bundle by a toggle
handshake. The ring side holds the data and toggles a request. The main side
captures the bundle once its two-flop synchronizer shows the toggle, and it
returns the toggle as the acknowledge, which the ring side synchronizes in
turn. A ring write that
lands while a transfer is in flight is sent again, with the whole bundle, after
the acknowledge, so the main side always ends with the latest values. The main
side holds the received copy as the staged configuration.

The active configuration drives the datapath. Its enable follows the staged
enable in the next cycle. ``k``, ``delta`` and the targets copy from the staged
values in every cycle in which the active enable is 0, and at the load point
``t_s + 192`` of a head switch. A configuration write during traffic therefore
takes effect only at a defined point in the stream (finding R6).

Status (the counters, the busy flag and the current head) crosses back by a
free-running toggle handshake. The main side takes a snapshot, toggles, waits
for the acknowledge and repeats. The status receiver passes the toggle through
three flops before it captures, so a snapshot lands up to four ring cycles after
its toggle, and one round trip takes four ring cycles and up to three main
cycles (about 83 ns). A read returns the last snapshot that landed, whose age is
at most one round trip plus the landing of the next snapshot, as the register
map of the interface specification gives it.

Both crossings are qualified, since the data is held stable from before the
toggle until the acknowledge. Each side also synchronizes the reset state of the
other side. A receiver does not capture during its own reset, during the other
side's reset, and for two of its cycles after either. In that time it loads its
last-seen toggle from the synchronized toggle, so its acknowledge follows the
sender. Senders start no transfer in that time. Without the receiver's own reset
in this rule, a main reset after an odd number of ring writes would replay the
last write (second-review case 3). Without the other side's reset in it, a ring
reset would push its reset values into the running tiles (finding R4).

The reset state that a side exports is the output of its own reset
synchronizer, and its toggle returns to 0 only at the next edge. The reset
therefore reaches the other side's synchronizer no later than any toggle change
that it causes, so the receiver's window is open before the change can arrive.
The two cycles after the reset cover the one-cycle uncertainty between the two
synchronizers.

After ``rst_n`` ends, the ring side sends its whole configuration again, so the
main domain returns to the values of the ring registers. The bundle carries the
enable and the datapath settings together, and both become active in one cycle.
After ``ring_rst_n`` alone the ring registers take their reset values and
nothing is sent, so the main domain keeps its configuration and keeps running.

Counters
--------

The main domain counts vectors dropped at the tiles (the sum of every
``stat_drop``) and at head switches, decisions dropped, sample pairs dropped and
updates sent. The three drop counters are 16 bits and saturate. The update
counter is 32 bits and wraps. All are cleared by ``rst_n`` and read over the
ring.

Resets
======

All logic uses synchronous reset, because the ASAP7 scan flops have no
asynchronous reset. Each reset pin passes a two-flop reset synchronizer
(``npe_reset_sync``), so the logic enters reset two cycles after the pin falls
and leaves it two cycles after the pin rises. Only its first stage samples the
pin, and the second takes only the first. The tiles take the synchronized
main reset through one more register at their port, as every tile port is
registered on both sides, so their logic enters and leaves reset one cycle
later (see Queue, issue and drop rule). The main domain ignores the
``det_`` inputs in the two cycles after the pin rises, so a detector transfer
counts from the first cycle in which the logic is out of reset. In ``scan_mode`` the synchronized resets
are held inactive. The synchronized reset is ORed into the enable of every
clock gate, so a gated flop sees its reset (finding R7). Both clocks must run
during either reset.

What each reset does alone
--------------------------

``rst_n`` alone clears the main domain. Nothing stays parked, the stream table
is empty and the feeder is unaligned. The dispatcher, the tap bus and every tile
are empty, every tile holds the initial factor with ``delta = 64``, the current
head is 0, the saved-head bitmap is clear and a pending head switch is
cancelled. The counters are 0, and the staged and active configuration hold
their reset values (enable 0). The SRAMs keep their contents, but the reset
indices and the bitmap make them unreachable. The ring domain keeps its
registers and keeps passing frames. When the main domain leaves reset, the ring
side sends its configuration again.

``ring_rst_n`` alone clears the ring domain. The registers take their reset
values, a frame in progress is discarded and the ring copy of the status reads 0
until the next snapshot arrives. Nothing is sent to the main domain, which keeps
its configuration and its traffic. To restore the ring registers, software
writes them all again (see the programming sequence in the interface
specification).

Both resets together do both of the above.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - ``clk`` cycles
     - ``ring_clk`` cycles
   * - ``rst_n``
     - At least 4
     - At least 3 (60 ns, so 60 ``clk`` cycles in practice)
   * - ``ring_rst_n``
     - At least 2, always met by the ring figure
     - At least 3

We derive them as follows. A reset synchronizer can miss the first clock edge
after the pin falls, so a pulse of ``N`` cycles gives at least ``N - 1`` cycles
of reset inside.

In the main domain everything clears in one edge except the factors of the
tiles. In the first cycle of reset the top's configuration takes its reset
values, and in the second the tile's port registers pass the reset value of
INIT_DIAG to the factor registers, which load it while the tile's registered
reset is still asserted. That needs two cycles of reset inside, hence three at
the pin, and we ask for four to keep one cycle in hand.

The ring side samples the main reset with its own two-flop synchronizer. It
needs one settled sample to hold its status receiver in realignment and to send
the configuration again after the reset. A pulse of two ring periods gives one
settled sample after a possibly metastable first one, and we ask for three for
the same cycle in hand.

``ring_rst_n`` clears the ring node, the registers and the handshake flops in
one edge, so the same reasoning gives three ring cycles. The main side samples
it with two ``clk`` flops and needs one settled sample. Three ring cycles are 60
main cycles, far more than the two that it needs.

No port accepts a transfer while the logic behind it is in reset. During
``rst_n`` the ``det_`` inputs are ignored, ``det_head_busy`` is 1 once the
logic is in reset and ``det_tap_valid`` is 0 from the cycle after. During ``ring_rst_n``, ``ring_in`` is ignored and
``ring_out_frame`` is 0. The cycle-exact timing at the pins is in the interface
specification.

Clocks, scan and clock gating
=============================

``clk`` clocks everything but the ring node and its registers, which run on
``ring_clk``. The two clocks are asynchronous and meet only in the two qualified
crossings and the reset-state synchronizers. Every synchronizer sits behind the
wrapper ``npe_sync_2ff``, whose first stage is not scanned, and each reset pin
enters at the first stage of ``npe_reset_sync``, which is not scanned either.

Scan is muxed-D full scan on every flop except the synchronizer first stages.
No chain mixes the two clock domains or ends on a synchronizer first stage.
Each tile has ``TILE_CHAINS`` chains of its own, which run straight to top
ports, and the top has ``TOP_CHAINS`` main-domain chains and ``RING_CHAINS``
ring-domain chains. A chain holds at most about 1,200 flops. The package
constants are set from the first synthesis count and are now 6, 3 and 1 (52
chains). The first synthesis gave 6,557 flops in the tile, so six chains of
about 1,100, and 2,089 at the top (run 01 in the runs table). ``scan_mode`` is static in test and ``scan_en`` selects shift,
at 100 MHz on both clocks.

Clock gates are ICG cells (``ICGx2_ASAP7_75t_R``) behind the wrapper
``npe_clock_gate``, with the functional enable ORed with the synchronized reset
and the test enable on ``scan_en``. They gate the register file by pattern and
row, the staging buffer, the pipeline stages by their valid bits and the
configuration registers.

Floorplan
=========

Tile
----

The tile outline comes from its cell area at the starting utilization of 52%,
which leaves room for the wiring of the register file. From the estimate of
about 24,000 cells at about 0.12 um2 each, the cell area is about 2,880 um2 and
the core about 5,540 um2, a square of about 75 um. The floorplan script sets
the core on whole rows (0.27 um) and sites (0.054 um) inside a margin of four
rows, and counts every flop at the area of its scan flop. The outline is derived
again from the first synthesis and frozen at RTL freeze. The first synthesis
gave 5,188 um2 of cell area at synthesis and, with the scan flops in, a core
of 105.6 x 105.8 um at 52.8% (run 04 in the runs table), not the 75 um of the
estimate.

The outlines are frozen with the RTL (see RTL freeze). The tile's comes from
the synthesis of the frozen RTL (5,275.6 um2 of cells, 6,898 flops) at the
starting utilization of 52%: a die of 107.622 x 107.730 um around a core of
105.462 x 105.570 um. The top's die is 540.000 x 337.500 um (1.60:1), with the
tiles at a pitch of 119.616 um in x and 119.712 um in y.

The vector, tap, clock, reset, configuration, status and scan pins are on the
edge that faces the central channel, with the clock pin at the middle of that
edge. The context pins are on the opposite edge, next to the SRAM of the tile.
For ``ORDER = 2`` the channel edge takes 142 pins and the context edge 292.
With M5 pins at a 48 nm pitch a 75 um edge has about 1,560 tracks, so the
context edge keeps more than five tracks per pin.

Inside the tile the register file sits in the middle, with the boundary and
rotation units around it, the queue and the back-substitution unit near the
channel edge and the context port near the SRAM edge. The tile routes on M1 to
M6. Its power grid has rails on M1 and M2 and straps on M5 and M6, which are its
power pins.

Top
---

The top is a rectangle of about 1.6:1. The detector pins and the feeder take a
strip along the west edge. East of it the eight tiles stand in two rows of four
with plain channels of at most 12 um between them. Tiles 0 to 3 form the bottom
row and tiles 4 to 7 the top row, column 0 in the west. The central channel
between the rows carries the dispatcher, the tap bus, their stations and the
clock trunk.

The eight context SRAMs stand in a row north of the top tiles and a row south of
the bottom tiles, each in the column of its own tile. The two feeder SRAMs stand
in the west strip, north and south of the line of the central channel, so the
buses leave the feeder between them.

Bottom-row tiles are placed unmirrored with the channel edge north, and top-row
tiles are mirrored about the x axis, so both rows face the channel. The SRAM
pins are M4 shapes on one vertical edge of the macro (west when unrotated), and
M4 runs east-west. All ten macros are therefore placed unrotated or mirrored
about the y axis, with their pin edge towards the logic that drives them, which
is the context interface in the same column or the feeder logic.

We derive the outline as follows. Four tiles of about 75 um and three channels
of 12 um make 336 um, and the west strip with the feeder SRAMs (16.7 um wide)
and their logic takes about 84 um, so the top is about 420 um wide. Two rows of
tiles, the 12 um central channel and two SRAM rows of 46.8 um make about 256 um,
and with the margins at the edges the top is about 265 um high, 1.58:1. The
central channel offers about 437 horizontal tracks (250 on M4 and 187 on M6 in
12 um) for about 190 nets (84 dispatcher bits, 60 tap-bus bits, 21
configuration bits, 24 status bits and the reset).

The detector pins are on the west edge, the ring, reset and scan pins on the
south edge and the clock pin at the south-east corner, next to the read-channel
PLL of the SoC. Top signals route up to M7 and cross the tiles only on M7. M8
and M9 carry power.

Clock plan
==========

``clk`` enters at the south-east corner. Its trunk is built by hand, outside
the tree builder, and runs north to the central channel and west along it. Each
tile clock pin sits at the middle of the channel edge of the tile and hangs on
the trunk. The top's own registers and the ten SRAM clock pins get a tree of
their own from the tree builder, rooted at the pin. ``ring_clk`` drives a small
tree for the ring node near the south edge.

The port's net carries the root of the register tree and one BUFx12f, placed
beside it west of the south-east context SRAM, 34 um from the pin. The SDC
drives every input with a BUFx2, and in release 1.1 the first trunk buffer
stood 52 um north of the pin and saw its clock 51 ps after it. From the
BUFx12f a BUFx24 in the gap between the SRAM row and tile 3 takes the clock to
a BUFx24 in the channel at x = 502.5 um, and three more follow west along the
channel at x = 392, 282 and 172 um. Reaches of about 110 um cost the least per
um on this wire, about 47 ps each at SS after extraction. The trunk nets keep
the narrowest M6 and M7 wire at double spacing. The router does not keep a
rule that widens the wire: it writes every segment of such a net at the
default width and marks it ``TAPER`` in the DEF.

Each tile column takes the channel buffer just east of its pins, 18 to 47 um
away. A tile pin is padded with LVT buffers in the channel until it sees the
clock at its target, the registers' mean arrival less the tile's own mean
insertion delay. Where the farthest tile comes later than that, buffers at the
root of the register tree hold the registers back. A trial layout, built and
routed without it, gives a trim of routed against estimated arrival at each
tile pin, and the tree stage balances on the estimate plus the trim.

The tile's tree is built by the tree builder from the tile's clock pin, with
SLVT buffers of four sizes and SLVT clock gates. With two sizes its registers
spread over 18.7 ps, with four over 10.9 ps, at the same latency.

After routing, the top is balanced on flat timing of both levels at SS and FF,
on OpenROAD's extraction as the sign-off command extracts. The flops are
grouped by the clock net that drives them, and each tile is one group. For
every trunk buffer, tile pad, register tree buffer and clock gate of the top,
the timer tries the other threshold flavours of the same footprint, so that no
wire moves, and records how far each group's latest late and earliest early
arrival move. The swaps that give the least skew at the worse corner, single
ones first and then pairs, go into the routed database, and hold is then mended
on the routed layout. The same tables taken on the final layout must give the
skew that the balance foretold within 2 ps, and a second pass on them may gain
no more than 2 ps (``make clock-balance-repeat``).

Insertion and skew
------------------

The requirements limit the insertion delay to 600 ps and the skew to 100 ps at
every flop across both levels. Release 1.2 aims at 90 ps at SS and at FF, to
leave room for later changes to the top. The skew is measured on flat timing of
both levels with the 5% derate, from the latest late arrival to the earliest
early one, with no credit for a common path. The early arrival of a flop is
about 0.853 of its late one at SS and 0.863 at FF, because the early clock also
has faster edges. The skew is therefore the spread of the late arrivals plus
about 0.147 of the earliest late arrival at SS (0.137 at FF).

Release 1.1 (run 22) shows where the latency went, and release 1.2 (run 27)
what the new structure gave, at SS on the sign-off command's parasitics. The
skew is split at the flop with the earliest early arrival: the spread is the
latest late arrival less that flop's late arrival, and the derate is that
flop's late less its early arrival.

==============================================  ===========  ===========  ===========
Segment (ps, SS, late arrivals)                 Release 1.1  Budget       Release 1.2
                                                (run 22)     of 1.2       (run 27)
==============================================  ===========  ===========  ===========
Clock pin to the first trunk buffer             51           30           38
Trunk to the far tiles' pins (column 0)         230          245          260
Tile tree, root buffer to flops                 191 to 209   195 to 206   188 to 199
Tiles' flops                                    471 to 502   480 to 490   489 to 506
Top registers                                   473 to 502   480 to 490   481 to 507
Spread                                          30.2         20           21.3
Derate                                          69.3         69           65.0
Skew                                            99.4         89           86.3
==============================================  ===========  ===========  ===========

The far tiles set the latency. Their trunk is a chain of six buffers, and at
SS a BUFx24 and 110 um of wire take about 47 ps, so about 580 um of trunk cost
about 245 ps. The tile's tree takes about 200 ps in five
buffer levels of 30 to 40 ps; a tree of large drivers with the builder's trees
below it, tried at the clock tree stage, left the gated branches unbalanced. So
the insertion stays near 480 ps, and the derate takes about 69 ps of the 90.
What is left is spread. The tile's own tree spreads over 11 ps, and the eight
tiles and the top's register groups must land within about 9 ps of it. In run
22 the top's registers alone spread over 28 ps, which the balance could not
touch, since it swapped only pads and root cells. At FF the latencies are about
0.7 of those at SS, the derate takes about 44 ps, and the far tiles come about
20 ps after the near ones, since the trunk's wire shrinks less than the pads
from SS to FF, so about 75 ps is expected there.

The tree stage cannot land the groups that closely. In the first trial of this
plan (run 23) the register tree spread over 15 ps at the tree stage and the
pads left the tile pins up to 10 ps off their targets, so that the skew before
the balance was 98.4 ps at SS. The 90 ps aim rests on the balance after
routing, which is why it may now swap every clock cell of the top and why its
result is measured again on the final layout.

In run 27 the balance took the skew from 98.4 to 86.3 ps at SS, with the far
column's two trunk buffers and five register tree buffers made slower and one
gated root made faster, so that the early groups wait for the latest. Flat
timing gives 86.3 ps at SS and 78.8 ps at FF in the functional mode (85.8 and
73.6 ps in shift), with 507.3 and 346.8 ps of insertion. The insertion is not
the 400 ps that 90 ps of skew would need with a plain margin: on this floorplan
the clock pin is 580 um of trunk from the far tiles, the router keeps that
trunk on the narrowest wire, and the tile's tree did not come below 188 ps.

Release 2.0 balances the tile as well. The spares move every cell of the tile
and add their flops to its tree, and the tree builder answered with a tree
whose earliest branches came about 5 ps sooner than release 1.2's, which
widened the tile's own spread (the latest late less the earliest early arrival
of the tile alone, derates included) from 45.2 to 49.7 ps at SS and left the
top's balance at 90.9 ps (the first trial of run 32). The tile's routed database now goes through the same
kind of balance before fill: its tables give each group of registers behind one
leaf buffer or clock gate, and what each threshold swap of a tree buffer or
clock gate would change. The swaps slow the earliest branches (a cell made
LVT or RVT keeps its footprint and pins, so no wire moves) as long as no group
passes the latest late arrival at either corner, and hold ends that they break
are mended on the routed layout. In run 36, as in run 34, it took the tile's own spread from 47.9 to 46.7 ps at SS (33.3 ps at FF) with four swaps, two tree buffers and two clock gates made slower, and the top's balance then took the skew of its tables from 102.9 to 83.4 ps with 23 swaps, which flat timing on the sign-off command's parasitics measures again (83.3 ps at SS and 83.5 ps at FF).

SRAM clock pins
---------------

The ten SRAM clock pins sit on early taps, about 50 to 70 ps ahead of the mean
arrival at the flops (finding B1). The tree builder is given a lead of 105 ps at
SS and 75 ps at FF; leads of 90 and 60 ps left the top's hold buffers at 9.8% of
its cell area once the trunk no longer held the registers back. The SRAM inputs need 50 ps of hold at every
corner. Of their 2,260 input pins, 896 upper data bits of the context SRAMs are
tied to 0, which leaves 1,364 driven pins. With the clock pins balanced to the
flops, each would need about three BUFx2 at FF, about 4,100 cells or 300 um2,
against the 8% hold-buffer budget of about 144 um2 of the top's own cell area.
The offset costs the SRAM write setup the same 50 to 70 ps out of more than
800 ps of slack, and it helps the read path. The SRAM clock pins are not flops
and stay outside the skew budget. The balance after routing leaves out every
swap that would make an SRAM clock pin later at SS or FF, so that it never eats
into the lead.

Detector port reference
-----------------------

The ``det_`` input and output delays (400 ps and 450 ps) count from the mean
clock arrival at the registers of the block (second-review case 5). Measured
from the ``clk`` pin instead, a tap output would have to be valid by 1000 - 450
- 30 = 520 ps, while 450 ps of insertion with the 5% late derate already takes
about 472 ps, which leaves about 48 ps for clock-to-output, buffer and wire.
With the mean arrival as reference, the output path has the full 520 ps from its
own register. In return the detector must be clocked so that its registers see
the clock at that same mean arrival. By plan that is about 450 ps after the edge
reaches the ``clk`` pin, and the integration notes give the figure of the final
layout. The registers on the ``det_`` paths are placed near the west edge and
kept close to the mean arrival.

RTL freeze
==========

The RTL is frozen at commit 1482cdd, which mends the reset synchronizers, the
full parking and the assertions in scan shift (design review F1 to F3). Its
reason is the bench cases rst_edges, parking_full and scan_shift, which fail on
the RTL before it. The freezes before it were at commit e5b2f12, which took the
quiet tap lanes into the RTL, and at commit f9c17bd, which registered the
tile's reset at its port (flat timing had found ``rst_n`` entering tile logic
unregistered), and the outlines above are frozen with it. From here an RTL
change needs a reason from a report, a review or a failing test, and the runs
table names it.

Power and IR drop
=================

Static IR drop is limited to 3% per rail. The drops of the two levels add, so
the limit is shared out as 1.0% in the tile, from its M5 and M6 power pins to
its cells, and 2.0% at the top, from its M8 and M9 mesh to its own cells, the
SRAMs and every tile pin.

The top analysis loads each tile at its M5 and M6 pins with the power of that
tile in the sustained workload, and the check fails if that load is missing
(second-review case 4). Without it the mesh would carry only the SRAMs and the
15,000 top cells, while the tiles hold most of the block's cells, and the tile's
own check assumes a good supply at its pins. The SRAM macros count 4 mW for each
64x256 and 3 mW for each 256x64, 38 mW in all. Both are estimates from the
requirements, since the macros have only a typical view.

Each level's power comes from the steady part of its own workload run, the
window that its testbench prints: the tile's, at one update every four cycles,
gives 16.42 mW for each tile, and the top's, at two updates per cycle, gives
203.8 mW for the whole block, of which 6.2 mW are the top's own cells. The IR
analysis then gives 0.35% in the tile and 1.78% at the top (run 36 of the runs
table; release 1.3 had 16.20 mW, 201.7 mW, 0.31% and 1.75%). The spare flops,
clocked in every cycle, take about 1.4 mW of the 2.0 mW rise by the timer's
estimate at TT (163 uW in each tile and 130 uW at the top, leakage 0.08 and
0.10 uW).

Spare cells
===========

From release 2.0 on, both levels carry spare cells, so that a later change of a
few gates can be made in metal alone: every cell, fill included, keeps its
place, and only the wires and vias above the cells change. Release 1.3's change
needed 60 new cells placed in free sites (28 AND gates and a buffer in each
lane's band, an OR gate and a port buffer), which a metal-only change could not
have made. The spares are laid out in groups. A group beside a control unit
serves the changes that such units most often take (a term added to an enable,
a decode, a counter's wrap, a register of state), and groups spread over the
rest of each core serve a fix anywhere in the data path.

Cells of a group
----------------

Every spare is a cell that the flow also uses for the design, in the regular
threshold flavour. The library has no 2:1 mux, so an AO22 with one of the
group's inverters stands in for one.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Cell
     - Unit group
     - Spread group
     - Use
   * - ``SDFHx1`` (the design's scan flop)
     - 4
     - 2
     - A register of state, a pipeline stage or a retimed output
   * - ``BUFx12f``
     - 1
     - 0
     - A wide fan-out, such as a new enable to a whole bank
   * - ``AO22x1``
     - 2
     - 1
     - A 2:1 mux with an inverter, or an and-or term
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - 1 each
     - A gate of three inputs, or a qualified enable
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - 2 each
     - Two-input logic, an inverter with one input tied
   * - ``AND2x2``, ``OR2x2``
     - 2 each
     - 1 each
     - A term added to a condition, as ECO 1 needed
   * - ``INVx2``
     - 4
     - 2
     - Polarity, or a mux's select
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 1 each
     - The group's own constants, which a change can also use

A unit group has 25 spares and 2 tie cells (3.64 um2), a spread group 13 spares
and 2 tie cells (1.82 um2). A change of up to ten gates next to a control unit
then fits in its unit group, and a larger one takes the spread groups nearby as
well.

The detector interface is the part of the block that is most likely to change
with the detector, and a change there can touch every field of an output lane,
as release 1.3's did (28 AND gates, a buffer and an OR gate for each lane). Each
tap lane's band therefore also has a bus group beside its last station, with 28
``AND2x2``, 2 ``OR2x2``, 2 ``NAND2x1``, 2 ``INVx2``, a ``BUFx12f`` and its tie
cells (3.37 um2).

At the top, the open rows of the south and north strips and of the feeder's
strip hold field groups: a spread group without its flops (11 gates and 2 tie
cells, 1.09 um2). A flop there would need a leaf of the clock tree of its own,
far from the top's registers, which widened the register tree's spread in the
first routed top with spares (Insertion and skew).

Where the groups stand
----------------------

Each group is anchored at a point of the core and its cells are placed on the
free sites nearest the anchor, clear of taps and macros, in two rows where the
rows are wide enough and in more where they are not, within 3 um of the anchor
across the rows and 12 um along them. The anchors of the unit groups lie
at the middle of their unit's registers in the placement of release 1.3. The
spread groups stand on a grid, each at the middle of its cell, wherever the
rows leave room.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Level
     - Unit groups (anchor in um)
     - Spread groups
   * - Tile
     - scheduler and vector queue (46, 54) and (49, 101), context interface
       (45, 5), back-substitution (11, 57)
     - 36, a grid of 6 by 6 over the core at a pitch of 17.6 um
   * - Top
     - tap bus last stations, west (82, 168), feeder control (36, 168),
       dispatcher (290, 168), context control (245, 168), counters
       (215, 168), ring registers (185, 150), and a bus group in each tap
       lane's band (100, 165.5) and (100, 171.5)
     - 18 spread groups: 10 along the central channel east of the tap bus's
       last stations at 42.8 um, and one over each context SRAM in the gap to
       its tile, beside the context port's registers. 20 field groups: 9 in
       each of the south and north strips at 45 um (3 points of each strip
       fall on SRAMs and are left out) and 2 in the feeder's strip, away from
       its registers

Every flop of the design has a group within 15 um of it in the tile and within
60 um at the top, measured from the flop's origin to the group's middle. The
tile's groups are close, since its core is wire-bound and a change there must
not need long wires. The top's logic lies in narrow channels between the tiles,
so its groups follow the channels. The farthest flops of the top are a few of
the context port's registers that the placer puts in the channels between two
tile columns, about 55 um from the nearest group. Field groups halfway along
those three channels brought every flop within 33 um, but in that layout the
top's clock balance stopped at 92.3 ps, above the 90 ps aim (run 32), so they
were taken out again.

The plan of each level (``flow/npe_tile/spare_groups.txt`` and
``flow/npe_top/spare_groups.txt``) gives the anchors and grids, and
``flow/spare_plan.py`` turns it into the list of planned sites that the flow
and the check read (``spare_sites.txt`` beside it, committed with its
generator).

How many
--------

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Level
     - Groups
     - Cells
     - Area
     - Share of the level's own cells
   * - Tile
     - 40 (4 unit, 36 spread)
     - 648
     - 80.2 um2
     - 1.27% of 6,329.5 um2 (at least 1%)
   * - Top
     - 46 (6 unit, 2 bus, 18 spread, 20 field)
     - 766
     - 83.1 um2
     - 4.41% of 1,882.2 um2 (at least 2%)

The shares count against the standard cells of the routed level, spares, taps
and fill aside. The tile's outline stays release 1.3's, so its starting
utilization rises from 53.0% to 53.7% with the spares at global
placement (runs 34 and 36; 56.9% and 57.6% on the routed tile). The check below prints the count of every kind per group
and per region.

How the flow builds them
------------------------

A flow stage after the scan swap and before global placement creates the
spares from the planned sites under names that say what they are
(``spare_<group>_<kind><index>``), places them at their sites and fixes them,
so that the placer and every later stage work around them. Each group's
``TIEHIx1`` ties the inputs of its NAND and AND gates and its ``TIELOx1`` every
other input, and no tie net leaves its group. Outputs stay open. The gates and
ties are marked so that sizing, buffering and repair leave them alone, and the
scan stitch skips the spare flops.

The spare flops sit on the clock tree and off the scan chains:

* A metal-only change must leave the clock tree as it is. A spare flop whose
  clock pin is already a leaf of the tree needs only its data and output
  rewired, so using one adds no sink and moves no clock wire. The tree builder
  balances the spare flops with the rest, which is why they are not marked like
  the gates: a marked flop would stop the tree builder from connecting it. The
  groups beside the ring registers take ``ring_clk``, every other group
  ``clk``.
* A metal-only change must also leave the chains as they are. A spare flop on
  a chain would drive the next flop's scan input, so its output would not be
  free, and using it would put functional loads on a chain net. Off the
  chains, a spare flop that a change uses is not scanned, which the change's
  record lists.
* The data, scan-enable and scan inputs are tied low, so a spare flop loads 0
  at its first clock edge and drives nothing. The equivalence and
  register-transfer checks see no output or register that depends on it, the
  scan flush runs through the chains alone, and the four-state reset run reads
  the RTL, which has no spares.

The spare flops add sinks to the clock trees: 88 in the tile, beside its 6,898
registers, and 60 at the top (56 on ``clk`` and 4 on ``ring_clk``).

Check
-----

``flow/check_spares.py`` reads a level's DEF and its planned sites, and fails
unless every planned spare stands at its site in its orientation, fixed and of
its planned cell, every input but a flop's clock is on its own group's tie
net, every flop's clock is on a clock net, no output of a spare has a load,
and no cell named as a spare is missing from the plan. It reports the count of
each kind per group and per region, the share of the level's area, and the
largest distance from a flop of the design to the middle of a group, which
must not pass the bounds above. ``make spares`` runs it on both routed levels
in ``make signoff``, and CI runs it on the tile at global placement. A copy of
the tile with one spare moved by a site, and one whose spare inverter drives a
flop's data net, must fail (``make spares-bad``).

Verification
============

The Python model implements this specification bit for bit, including the
queues, the drops, the interlock and the head switches, and writes the expected
files of every bench run. Two testbenches are written from the specifications
alone. The top-level testbench tests the tile where it stands, through the
top's ports. Each of its cases is a stimulus with the model's expected files,
and a run takes one case or several back to back, each after both resets and
its own programming. The twelve runs are workload, random, bypass, lags,
scan_shift then head, ring, rst_edges then rst_main, rst_ring, rst_both (from a
random state), forget, drops, and parking_full then streams. The tile's own
testbench (``npe_tile_tb``) judges the hardened tile at its own ports in every
cycle where the interface specification defines an output, the context word
and the status outputs included. Its runs are workload (one vector every four
cycles, which gives the tile's power), queue, bypass, enable, context, forget
and reset (from a random start). The design review lists which run covers each
finding.

Two checks come from the mutation runs of release 2.0. In the head run, ahead
of each head switch's load point, the bench writes ``FORGET_K`` to another
value and then back, with the write's byte 3 61.5 ns before the copy edge, and
the switch must take the value written last. One stretched low phase of
``ring_clk`` places byte 3, in a different ring cycle modulo 3 at successive
switches, so that a write which the ring side delays behind a transfer of its
own is seen. The generator marks each load point in the stimulus. The tile's
context run also loads four factors at full range, up to 2^23 - 1 in magnitude,
and saves them after one vector each, so that the rotation's saturation at 24
bits acts in both directions; at the top the entries stay below 2^22 (Word
widths).

Three cases check the block at the edges of its operation. The rst_edges case
resets the main domain with both lanes busy and again while quiet, and the ring
domain twice, and checks the outputs in cycles ``q + 1`` to ``q + 3``: the
updates due in ``q + 2`` must leave with their taps, ``det_head_busy`` must rise
in ``q + 2`` and not before, and a ring byte or frame marker sampled in
``q + 1`` must leave in ``q + 2``. The parking_full case gives up a stream until
1,024 pairs are parked, then starts new streams whose marked decisions must
realign the feeder, with head marks passed both by a jump and by the discard of
the oldest pair, and checks every tap and counter against the model. The
scan_shift case shifts for 400 cycles at 100 MHz with random inputs after
traffic, then resets, programs and runs a checked workload with a head switch.
Every case also checks ``det_head_busy`` in cycles ``q`` and ``q + 1`` of each
main reset, and a run passes only if the simulator exits with 0, which a failed
assertion of the design prevents. Each new case runs first in its run, so that
on the RTL before the repairs its own checks fail before any other.

Assertions must check that the update latency is 50 cycles, that a
same-pattern vector issued exactly 16 cycles after the last one reads its rows
through the bypass, that no feeder bank sees two requests in one cycle and that
every ``stat_idle`` is 1 at the load point of a head switch. They are off from
the first cycle of scan shift until the next functional reset has acted, since
the shifted state means nothing.
A four-state simulation checks that no control output is unknown after each
reset at its minimum length from an unknown start. The same run also checks the
idle value: every field of a tap lane whose valid is not 1 is a known 0 from
cycle ``q + 3`` of the reset on, the reset cycles included, which the bench's
own check cannot see in the reset that starts each run. A run of the tap bus
behind the main reset synchronizer drives random updates and random resets of
1 to 6 cycles at the synchronizer's pin and checks the same value in every
cycle from ``q + 3`` of the first reset on. Every update at a lane's last
station in ``q + 1`` must leave in ``q + 2``. The run counts the resets that
find an update arriving at a last station in ``q + 2``, the case that the last
station's own clear decides, and fails if fewer than 50 of them occur or fewer
than 50 updates are due in ``q + 2``. Its scoreboard follows
every update to its tile's lane: each must leave once, in order, with its
fields and column, within ten cycles, unless a reset takes it first.

Differences from the architecture plan
======================================

The design differs from the *Wroxham-NPE architecture plan* in the points
below. Each follows from the review of the plan or from the sizing decision.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Plan
     - This specification
     - Reason
   * - Predictor order and schedule (The tile)
     - ``ORDER = 3``, W = 12, stride 13, 51 cycles
     - ``ORDER = 2``, W = 16, stride 17, 50 cycles
     - The row operation needs 13 to 15 stages (B3). Three taps would take 67 cycles.
   * - Rotation units (The tile)
     - Three
     - Two, one per off-diagonal column
     - Follows from ``ORDER = 2``
   * - Queue figures (The tile)
     - Peak occupancy 3, about 1.6 updates per cycle on random bits
     - Peak occupancy 4, about 1.38 on random bits
     - A queue model of the rules with W = 16
   * - Stream pairing (Data flow)
     - First-pair markers only, decisions ignored until a marked one
     - Markers with 3-bit stream numbers. Every unpaired decision is counted.
     - Second-review case 1
   * - Head switch (Memories)
     - Busy while the block drains, vectors formed while busy dropped
     - Defined by sample position, fixed drain of 192 cycles, switch of 208
     - Second-review case 2 and finding R2. A fixed time also makes the model exact.
   * - Handshake realignment (Clocks, resets and test)
     - During the other side's reset and two cycles after
     - Also during the receiver's own reset
     - Second-review case 3
   * - Skew split (Floorplan)
     - 40 ps top, 35 ps tile, 25 ps for derate and drift
     - Derate about 0.147 of the latency at SS (69 ps), 20 ps of spread, against a 90 ps aim; 300 ps top and 150 ps tile latency not reached (about 300 and 200 ps)
     - Second-review case 6, finding B2 and findings D3 and D4 (Insertion and skew)
   * - ``det_`` reference (Budgets)
     - Not stated
     - Mean clock arrival at the registers, with the detector clocked to match
     - Second-review case 5
   * - Tile load in the top IR analysis (Budgets)
     - Not stated
     - Workload power of each tile at its M5 and M6 pins
     - Second-review case 4
   * - Reset minimum lengths (Clocks, resets and test)
     - Left to the specification
     - ``rst_n`` 4 ``clk`` and 3 ``ring_clk`` cycles, ``ring_rst_n`` 3 ``ring_clk`` cycles
     - Derived under Resets
   * - Detector inputs in reset (Clocks, resets and test)
     - Not stated
     - Ignored until the reset synchronizer releases the logic, two cycles after the pin rises
     - No transfer is taken by logic that is still in reset
