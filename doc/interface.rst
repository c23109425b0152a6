======================================
Wroxham-NPE interface specification
======================================

This document gives everything that is seen at the ports and registers of
Wroxham-NPE, at the top and at the tile, with enough timing to verify the block
from it. The design behind it, the arithmetic of the updates and the word
formats are in the *Wroxham-NPE specification*. Cycle numbers count ``clk``
cycles unless a ring cycle is named. Inputs are sampled at the rising edge of
their clock, and a transfer "in cycle ``t``" is one that is sampled at the end
of cycle ``t``.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 22 7 9 12 50

   * - Port
     - Dir
     - Bits
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - south-east corner
     - Main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - south
     - Main reset, active low, asynchronous to both clocks
   * - ``det_smp_valid``
     - in
     - 1
     - west
     - A sample pair is offered in this cycle
   * - ``det_smp_first``
     - in
     - 1
     - west
     - The pair is the first of a stream
   * - ``det_smp_stream``
     - in
     - 3
     - west
     - Stream number, read only with ``det_smp_first``
   * - ``det_smp_data``
     - in
     - 20
     - west
     - Two signed 10-bit samples, ``[9:0]`` the first (low) sample, ``[19:10]`` the second
   * - ``det_dec_valid``
     - in
     - 1
     - west
     - A decision pair is offered in this cycle
   * - ``det_dec_first``
     - in
     - 1
     - west
     - The decision pair is the first of a stream
   * - ``det_dec_stream``
     - in
     - 3
     - west
     - Stream number, read only with ``det_dec_first``
   * - ``det_dec_bits``
     - in
     - 2
     - west
     - Decided bits, ``[0]`` for the low sample of the pair
   * - ``det_head_valid``
     - in
     - 1
     - west
     - Head switch, given with the first sample pair of the new head
   * - ``det_head_id``
     - in
     - 4
     - west
     - New head, read with ``det_head_valid``
   * - ``det_head_busy``
     - out
     - 1
     - west
     - A head switch is pending, or the block is in reset
   * - ``det_tap_valid``
     - out
     - 2
     - west
     - One bit per lane. Lane 0 carries tiles 0 to 3 (patterns 0 to 15), lane 1 tiles 4 to 7 (patterns 16 to 31).
   * - ``det_tap_pattern``
     - out
     - 10
     - west
     - 5-bit pattern of lane ``l`` at ``[5l +: 5]``, 0 while the lane's valid is 0
   * - ``det_tap_coef``
     - out
     - 48
     - west
     - Taps of lane ``l`` at ``[24l +: 24]``, tap ``j`` at ``[12j +: 12]`` in the lane (``2 * ORDER * 12`` bits)
   * - ``ring_clk``
     - in
     - 1
     - south
     - Ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - Ring reset, active low, asynchronous to both clocks
   * - ``ring_in_data``
     - in
     - 8
     - south
     - Ring byte from the previous stage
   * - ``ring_in_frame``
     - in
     - 1
     - south
     - High with byte 0 of a frame
   * - ``ring_out_data``
     - out
     - 8
     - south
     - Ring byte to the next stage
   * - ``ring_out_frame``
     - out
     - 1
     - south
     - High with byte 0 of a frame
   * - ``scan_mode``
     - in
     - 1
     - south
     - 1 in test, static
   * - ``scan_en``
     - in
     - 1
     - south
     - 1 selects scan shift
   * - ``scan_in``
     - in
     - 52
     - south
     - Chain inputs, ``SCAN_CHAINS`` bits
   * - ``scan_out``
     - out
     - 52
     - south
     - Chain outputs, ``SCAN_CHAINS`` bits

The ``det_`` inputs have 400 ps of input delay and the ``det_`` outputs 450 ps
of output delay, both counted from the mean clock arrival at the registers of
the block. The ring ports have half the ring period, 10 ns, each. There is no
back-pressure on any port, so the detector and the next ring stage must take
every output in the cycle in which it is offered. When ``det_tap_valid[l]`` is
0, every field of lane ``l`` reads 0 from cycle ``q + 3`` of a main reset on
(see Tap outputs).

Main reset at the pins
======================

Let ``q`` be the first cycle in which ``rst_n`` is low and ``r`` the first cycle
in which it is high again. The reset synchronizer takes two cycles, so the logic
is in reset from ``q + 2`` to ``r + 1``. The ``det_`` inputs are ignored in the
two cycles after the pin rises, which gives the following timing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycles
     - Behaviour
   * - ``q`` to ``r + 1``
     - A ``det_`` transfer has no effect and is not counted (one in ``q`` or
       ``q + 1`` is taken and then cleared by the reset)
   * - ``q`` to ``q + 1``
     - The outputs still show operation from before the reset
   * - ``q + 2``
     - ``det_head_busy`` is 1. An update due on ``det_tap`` in this cycle still
       leaves, and an idle lane still reads its value from before the reset.
   * - ``q + 3`` to ``r + 1``
     - ``det_head_busy`` is 1, ``det_tap_valid`` is 0 and every tap field reads 0
   * - From ``r + 2``
     - A ``det_`` transfer is accepted, so an access in the first cycle after
       the reset, as the logic sees it, counts; the tiles issue in cycles
       ``r + 2 + 4m``, and ``det_head_busy`` shows the head-switch state,
       which is 0 after a reset

An update whose taps would leave on ``det_tap`` in cycle ``q + 3`` or later is
lost. ``rst_n`` must stay low for at least 4 ``clk`` cycles and at least 3
``ring_clk`` cycles, and both clocks must run during it.

Sample and decision streams
===========================

Samples
-------

A sample pair is offered with ``det_smp_valid``. After ``rst_n`` the block
ignores pairs, without parking or counting them, until a marked pair
(``det_smp_first``) arrives. From then on every pair is parked. A marked pair
with stream number ``S`` enters ``S`` in the stream table with its pair index,
replacing an earlier entry of ``S``. The detector must not reuse a stream
number within 480 cycles. Up to 1,024 pairs can be parked, and the decision of
a cycle is handled before its pair. A pair that still finds 1,024 parked is
parked in place of the oldest parked pair, which is discarded and counted in
SMP_DROPPED. The discarded pair leaves as if taken: its stream-table entry is
cleared, and a head mark on it starts the switch. A marked pair therefore always
enters the stream table, and a stream that starts while the parking is full
realigns the feeder at its marked decision.

Samples are numbered from 0 at the low sample of the marked pair, and the noise
history restarts there. A pair can carry ``det_head_valid`` (see Head switch).

Decisions
---------

Decisions arrive in the order of the samples, one pair of bits in a cycle with
``det_dec_valid``. The lag of a pair is the number of cycles from its samples to
its decisions and must lie between 1 and 480. The feeder is either aligned or
unaligned, and it is unaligned after ``rst_n``.

* A marked decision (``det_dec_first``) with stream number ``S`` looks up ``S``
  in the stream table. If the entry is there, the feeder discards the parked
  pairs before that pair without counting them, clears the entry, becomes
  aligned and takes the pair. If there is no entry, the decision is dropped and
  counted in DEC_DROPPED and the feeder becomes unaligned.
* An unmarked decision takes the oldest parked pair if the feeder is aligned and
  a pair is parked. Otherwise it is dropped and counted in DEC_DROPPED, and the
  feeder becomes unaligned.
* A stream-table entry is cleared when the feeder takes or discards its pair
  without a marked decision.

In a cycle with both a decision and a sample pair, the decision is handled
first, so it can never take the pair offered in the same cycle.

Every decision pair that takes a pair gives the noise of both samples, and for
every sample with a number of 4 or more it forms a vector, while adaptation is
enabled (CONTROL bit 0 active). Lane 0 carries the vector of the low sample.
The vector reaches the tile that owns its pattern six cycles plus the tile's
column after the decision (tile ``i`` is in column ``i mod 4``). While
adaptation is disabled, no vector forms and none is counted, but the noise
history goes on.

Example
-------

A stream with number 3 starts in cycle 1,000 and runs at a lag of 200 cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Event
   * - 1,000
     - ``det_smp_first`` with ``det_smp_stream = 3``. The pair is parked and entered for stream 3.
   * - 1,001 to 1,199
     - Further pairs are parked
   * - 1,200
     - ``det_dec_first`` with ``det_dec_stream = 3`` takes the marked pair. Samples 0 and 1 form no vector.
   * - 1,201
     - The decisions of samples 2 and 3 form no vector either
   * - 1,202
     - The decisions of samples 4 and 5 form the first two vectors, which reach column ``c`` in cycle 1,208 + ``c``

Head switch
===========

``det_head_valid`` with ``det_head_id`` is taken only in a cycle with
``det_smp_valid`` whose pair is parked, and only while no switch is pending.
That pair carries the head mark. ``det_head_busy`` is 1 from the next cycle
until the switch ends. In any other cycle ``det_head_valid`` is ignored and not
counted. ``det_head_busy`` is 1 from the reset until ``r + 1``, and
``det_head_valid`` is taken from ``r + 2``, since no switch is pending.

The switch starts in the cycle ``t_s`` in which the feeder takes the marked pair
or discards it, in a jump or at a full parking. From the marked pair on, every vector that would form
is dropped and counted in VEC_DROPPED. In cycle ``t_s + 192`` the staged
configuration becomes active and the current head changes, and each tile saves
its four factors under the old head and loads those of the new head. A head that
has not been saved since ``rst_n`` loads the initial factor with the active
INIT_DIAG. While adaptation is disabled, each pattern takes the delta active in
the cycle of its own load, so an INIT_DIAG that lands between ``t_s + 192`` and
``t_e`` may reach only some patterns of the head. A switch to the current head saves and reloads it, which leaves its
factors unchanged. The switch ends in cycle ``t_e = t_s + 208``, in which
``det_head_busy`` is 0 and from which decisions form vectors again.

A switch waits for its marked pair. If the feeder never reaches the pair, for
example while it is unaligned, ``det_head_busy`` stays 1 until a jump passes the
pair, the pair becomes the oldest of a full parking and is discarded, or
``rst_n`` cancels the switch.

Tap outputs
===========

Each update leaves once, as a one-cycle pulse of ``det_tap_valid[l]`` with the
5-bit pattern on ``det_tap_pattern[5l +: 5]`` and its two taps on
``det_tap_coef[24l +: 24]``. Tap ``w_j`` is signed with 10 fraction bits. A lane
carries at most one update per cycle, and a tile at most one every four cycles.

Lane ``l``'s ``det_tap_pattern[5l +: 5]`` and ``det_tap_coef[24l +: 24]`` read
0 in every cycle in which ``det_tap_valid[l]`` is 0, from cycle ``q + 3`` of a
main reset on, the reset cycles included. Bit 4 of lane 1's pattern
(``det_tap_pattern[9]``) therefore equals ``det_tap_valid[1]``, and bit 4 of
lane 0's stays 0. The bus toggles only when it carries an update, and the
detector may check the idle value. After scan test the idle value holds again
from cycle ``q + 3`` of the next main reset.

Each tile owns one slot in four on its lane, set by its column. With ``r`` the
first cycle in which ``rst_n`` is high after a main reset, an update of a tile in
column ``c`` leaves only in cycles ``r + 3 + c + 4m``, which is one cycle plus
the column after an issue cycle of the tiles. The four tiles of a lane therefore
never compete for a cycle.

The updates of one pattern leave in issue order, which is the order of their
samples. The order across patterns depends on the tiles' issue cycles and their
slots on the tap bus, and it is free. The latency from a decision to its taps
depends on the queue and is not fixed. The bench matches every update with the
next expected update of the same pattern.

Configuration ring
==================

Frame
-----

A frame is four bytes in consecutive ring cycles, with ``ring_in_frame`` high
during byte 0.

==========  ===========================================================
Byte        Content
==========  ===========================================================
0           Hop count
1           ``{write, address[6:0]}``, write = 1, read = 0
2           Data ``[7:0]``
3           Data ``[15:8]``
==========  ===========================================================

Every byte on ``ring_in_data`` leaves on ``ring_out_data`` one ring cycle later,
and ``ring_out_frame`` is ``ring_in_frame`` one ring cycle later. Byte 0 leaves
decremented by one (modulo 256). Bytes outside a frame pass unchanged. The node
that receives hop count 0 executes the frame.

* A write takes effect at the ring edge that samples byte 3. The register holds
  the new value from the next ring cycle.
* A read replaces bytes 2 and 3 with the register value. Both bytes come from
  the value in the cycle in which byte 2 is on ``ring_in_data``, so a read is
  one 16-bit snapshot.

A frame whose byte 1, 2 or 3 is replaced by a new frame marker is cut short and
discarded, and its bytes still pass. A read cut at byte 3 has already replaced
byte 2. Frames may follow each other without a gap.

The SoC chains its two instances, so a frame with hop count 0 addresses the
first instance and one with hop count 1 the second. The master sees its frame
again two ring cycles later with the hop count lowered by two.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - CONTROL
     - RW
     - 0x0000
     - ``[0]`` enable adaptation
   * - 0x01
     - FORGET_K
     - RW
     - 0x0006
     - ``[3:0]`` k. A write takes data bits ``[3:0]`` and clamps them to 2 to 10.
   * - 0x02
     - INIT_DIAG
     - RW
     - 0x0040
     - ``[15:0]`` initial diagonal, unsigned with 6 fraction bits
   * - 0x03 to 0x05
     - TARGET0 to TARGET2
     - RW
     - 0x0000
     - ``[9:0]`` target taps ``g0`` to ``g2``, signed, in sample LSBs
   * - 0x08
     - STATUS
     - RO
     - 0x0000
     - ``[0]`` head switch pending, ``[7:4]`` current head
   * - 0x09
     - VEC_DROPPED
     - RO
     - 0x0000
     - Vectors dropped at full queues and at head switches, 16-bit saturating
   * - 0x0A
     - DEC_DROPPED
     - RO
     - 0x0000
     - Decisions dropped, 16-bit saturating
   * - 0x0B
     - SMP_DROPPED
     - RO
     - 0x0000
     - Sample pairs dropped, 16-bit saturating
   * - 0x0C
     - UPDATES_LO
     - RO
     - 0x0000
     - Updates sent on ``det_tap``, bits ``[15:0]`` of a 32-bit count that wraps
   * - 0x0D
     - UPDATES_HI
     - RO
     - 0x0000
     - Bits ``[31:16]`` of the same count
   * - 0x0F
     - ID
     - RO
     - 0x4E02
     - ``[15:8]`` 0x4E, ``[7:0]`` ``ORDER``
   * - Other
     -
     -
     -
     - Reads 0, writes are ignored

Bits above a field read 0 and are ignored on a write. Writes to read-only
registers are ignored. The RW registers are read back from the ring domain.

The counters are cleared by ``rst_n``. The read-only registers show the most
recent status snapshot of the main domain, which is at most seven ring cycles
and four ``clk`` cycles (about 145 ns) old at the start of the ring cycle in
which byte 2 is on ``ring_in_data``.
``ring_rst_n`` sets them to 0 until the next snapshot arrives, and during
``rst_n`` they keep the last snapshot from before the reset. UPDATES_LO and
UPDATES_HI are read in two frames and can come from different snapshots, so
while traffic runs the count is read as HI, LO and HI again.

Configuration timing
--------------------

The configuration registers reach the main domain as one bundle, as the staged
configuration, within three ring cycles (60 ns) of the byte 3 that wrote them,
or within six ring cycles (120 ns) when they wait for a transfer in flight. A
transfer starts only for a ring write and for the resend after ``rst_n``, so a
write that comes at least 120 ns after the previous write and after that resend
finds none in flight. The active configuration then changes as follows.

* The enable follows the staged enable in the next cycle.
* ``k``, ``delta`` and the targets copy from the staged values in every cycle in
  which the active enable is 0, and at the load point ``t_s + 192`` of a head
  switch.
* A vector takes ``k`` in its issue cycle.
* A new target or enable applies to decisions from the cycle of the change on.
  The noise of a sample is formed a few cycles after its decision, and it forms
  a vector only if the active enable is 1 then. The vector is processed only if
  the enable is still 1 when it reaches its tile, up to nine cycles after the
  decision. So decisions in the 16 cycles before a change may use either
  setting, and the bench avoids them.
* ``delta`` is used when a head that has not been saved is loaded.

Programming sequence
--------------------

After power-up, software holds both resets for their minimum length with both
clocks running, then writes FORGET_K, INIT_DIAG and TARGET0 to TARGET2, and
writes CONTROL last with the enable set. Written in another order, the datapath
settings that follow an enabled CONTROL would wait for a head switch.

To change a datapath setting during traffic, software either writes it and lets
the next head switch apply it, with the frame ending at least 120 ns before the
load point, or it disables adaptation, waits at least 192 cycles for queued
vectors to issue, writes the settings and enables adaptation again.

After ``rst_n`` alone the ring registers keep their values and are sent to the
main domain again, and are staged within six ring cycles (120 ns) of ``r``, so
no software action is needed. After ``ring_rst_n`` alone
the main domain keeps its configuration, but the first write sends the whole
bundle with the reset values of every register not yet written, including
enable 0. Software therefore writes every configuration register again, CONTROL
last.

Ring reset at the pins
----------------------

Let ``q`` be the first ring cycle in which ``ring_rst_n`` is low and ``r`` the
first in which it is high again. The ring node is in reset from ``q + 2`` to
``r + 1`` and ignores ``ring_in`` in that time. ``ring_out_frame`` and
``ring_out_data`` are 0 from ``q + 3`` to ``r + 2``. A byte or frame marker on
``ring_in`` in cycle ``q + 1`` or earlier, or in ``r + 2`` or later, leaves in
the next cycle. A frame in progress when the
reset begins is discarded, and its later bytes pass as bytes outside a frame.
``ring_rst_n`` must stay low for at least 3 ``ring_clk`` cycles.

Tile ports
==========

Every tile port is registered inside the tile.

.. list-table::
   :header-rows: 1
   :widths: 24 7 12 57

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk``
     - in
     - 1
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - Main reset from the top's reset synchronizer, active low, synchronous
   * - ``vec_valid``
     - in
     - 2
     - Lane ``l`` carries a vector for this tile
   * - ``vec_pattern``
     - in
     - 4
     - Local pattern of lane ``l`` at ``[2l +: 2]``
   * - ``vec_noise``
     - in
     - 72
     - Column ``j`` of lane ``l`` at ``[(l*NCOL + j)*12 +: 12]``, with ``x_0 = e_(n-1)``, ``x_1 = e_(n-2)``, ``x_2 = e_n``
   * - ``tap_valid``
     - out
     - 1
     - One pulse per update
   * - ``tap_pattern``
     - out
     - 2
     - Local pattern of the update
   * - ``tap_coef``
     - out
     - 24
     - Tap ``j`` at ``[12j +: 12]``
   * - ``ctx_save``
     - in
     - 1
     - Read out the factor of ``ctx_pattern``
   * - ``ctx_load``
     - in
     - 1
     - Replace the factor of ``ctx_pattern`` with ``ctx_rdata``
   * - ``ctx_pattern``
     - in
     - 2
     - Local pattern of a context operation
   * - ``ctx_rdata``
     - in
     - 144
     - Factor to load, in the factor-word format
   * - ``ctx_wdata``
     - out
     - 144
     - Factor read out, in the factor-word format
   * - ``cfg_forget_k``
     - in
     - 4
     - Active ``k``, already clamped
   * - ``cfg_init_diag``
     - in
     - 16
     - Active ``delta``
   * - ``cfg_enable``
     - in
     - 1
     - Active enable
   * - ``stat_idle``
     - out
     - 1
     - Nothing queued or in flight
   * - ``stat_drop``
     - out
     - 2
     - Vectors dropped in the previous cycle, 0 to 2
   * - ``scan_en``
     - in
     - 1
     - Scan shift
   * - ``scan_in``
     - in
     - 6
     - Chain inputs, ``TILE_CHAINS`` bits
   * - ``scan_out``
     - out
     - 6
     - Chain outputs, ``TILE_CHAINS`` bits

Vectors and taps
----------------

A vector on ``vec_*`` in cycle ``a`` is registered in cycle ``a + 1``, where the
drop decision is made, and it can issue from cycle ``a + 2``. Issue cycles are
``P + 4m`` (``m`` at least 1), where ``P`` is the first cycle in which ``rst_n``
is high at the tile's port. In an issue cycle the oldest queued
vector whose local pattern last issued at least 16 cycles earlier, or not since
reset, issues first, and its entry is free for the arrivals of that cycle. The
arrivals are then queued in order, lane 0 first, into the four entries, and an
arrival that finds no free entry is dropped. While ``cfg_enable`` is 0, arrivals
are ignored and not counted.

An issued vector takes ``k`` from ``cfg_forget_k`` as registered in its issue
cycle. Its update reads row 0 in the issue cycle and writes row 2 back 50
cycles later. Its taps leave on ``tap_*`` at a fixed latency from the issue
cycle: 43 cycles, so ``tap_valid`` rises in cycle ``t + 43`` for a vector issued
in cycle ``t``. ``tap_pattern`` and ``tap_coef`` carry an update only in a
cycle with ``tap_valid``; in other cycles they hold what the pipeline last
loaded, which after a reset is not specified, and the top does not forward them.

Context port
------------

A context operation is allowed only while ``stat_idle`` is 1 and no vector
arrives. ``ctx_save`` with ``ctx_pattern = p`` in cycle ``t`` puts the factor of
``p`` on ``ctx_wdata`` in cycle ``t + 2``. ``ctx_load`` with ``ctx_pattern = p``
and ``ctx_rdata`` in cycle ``t`` replaces the factor of ``p`` at the end of
cycle ``t + 1``.

Configuration and status
------------------------

The ``cfg_`` inputs change only at the load point of a head switch, while the
tiles are idle, or while ``cfg_enable`` is 0. ``stat_idle`` is 1 when the queue
is empty and no row operation, back-substitution or tap output is pending, as
registered one cycle late. A vector in the tile's input register also counts,
one that ``cfg_enable`` ignores included, so a vector on ``vec_*`` in cycle ``a``
clears ``stat_idle`` in cycle ``a + 2``. ``stat_drop`` gives the drops of the
previous cycle. During reset ``stat_idle`` is 1 and ``stat_drop`` is 0.

``rst_n`` must stay low for at least three cycles, which the top's minimum at
its own pin gives. During reset the queue is empty, nothing is in flight, and
every pattern is loaded with ``cfg_init_diag`` times the identity, taking
``cfg_init_diag`` as it is in the last cycle in which ``rst_n`` is low.

Scan
====

``scan_mode`` is 1 throughout test and 0 in functional operation, where
``scan_en`` is also 0. With ``scan_en`` at 1 every chain shifts by one bit per
clock edge, at up to 100 MHz on both clocks, and every scan port has half the
shift period. In ``scan_mode`` the synchronized resets are inactive. The
``SCAN_CHAINS = 8 * TILE_CHAINS + TOP_CHAINS + RING_CHAINS`` chains are ordered
on ``scan_in`` and ``scan_out`` as follows, with ``TILE_CHAINS = 6``,
``TOP_CHAINS = 3`` and ``RING_CHAINS = 1`` (52 chains), set from the first
synthesis count.

=======================================  ==============================  ============
Bits                                     Chains                          Clock
=======================================  ==============================  ============
``[6i +: 6]`` for tile ``i`` (0 to 7)    Chains of tile ``u_tile<i>``    ``clk``
``[48 +: 3]``                            Top main-domain chains          ``clk``
``[51]``                                 Ring-domain chain               ``ring_clk``
=======================================  ==============================  ============

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both lanes into one tile, two or more entries free
     - Both are queued, lane 0 first
   * - Both lanes into one tile, one entry free
     - Lane 0 is queued, lane 1 is dropped and counted
   * - One or two vectors into a full queue
     - Each is dropped and counted. In an issue cycle the issuing entry is freed first.
   * - Both lanes with one local pattern in one cycle
     - Both are queued in lane order and issue at least 16 cycles apart, in that order
   * - A queued vector whose pattern is not free
     - It waits, and a younger vector of a free pattern issues before it
   * - A feeder read and write on one bank in one cycle
     - The read goes first and the write takes the next free cycle of the bank. Nothing is seen at the ports.
   * - A decision for a pair still in the packing register or a pending write
     - The pair is forwarded from there, so every lag from 1 to 480 works
   * - A decision with no parked pair (lag 0, or before any pair)
     - Dropped and counted in DEC_DROPPED, and the feeder becomes unaligned
   * - A marked decision with no stream-table entry for its stream
     - Dropped and counted in DEC_DROPPED, and the feeder becomes unaligned. Unmarked decisions are then dropped and counted until a marked decision finds its entry.
   * - A decision and a marked pair of its stream in one cycle
     - The decision is handled first and cannot take that pair
   * - Two marked pairs with one stream number
     - The later pair replaces the entry of the earlier one
   * - A sample pair with 1,024 pairs parked and no decision taking a pair in its cycle
     - The pair is parked, and the oldest parked pair is discarded and counted in SMP_DROPPED. The decisions that follow pair with later samples until the next marked decision.
   * - A sample pair with 1,024 pairs parked and a decision taking a pair in its cycle
     - The decision is handled first, so the pair is parked in the place that it frees and nothing is counted
   * - ``det_head_valid`` while ``det_head_busy`` is 1 for a pending switch
     - Ignored and not counted
   * - ``det_head_valid`` without a parked pair in its cycle
     - Ignored and not counted
   * - Decisions between ``t_s`` and ``t_e``
     - The pairs are taken and the noise history goes on, but their vectors are dropped and counted in VEC_DROPPED
   * - A head switch to the current head
     - The factors are saved and reloaded unchanged, and the head counts as saved
   * - A ring write while a transfer is in flight
     - The ring register changes at once. The whole bundle is sent again after the acknowledge, so values in between may never reach the main domain.
   * - A configuration write during traffic
     - It is staged. The enable applies at once, the other settings at the next load point or while adaptation is disabled.
   * - A ring read of a counter that changes
     - Returns the last snapshot, one 16-bit value per frame
   * - A new frame marker before byte 3
     - The cut frame is discarded and not executed, and its bytes pass
   * - ``ring_rst_n`` in mid-frame
     - The frame is discarded, and its later bytes pass as bytes outside a frame
   * - ``rst_n`` in mid-frame
     - The frame completes in the ring domain. A write reaches the main domain with the full bundle sent after ``rst_n``.
   * - ``rst_n`` during a configuration transfer
     - The main side captures nothing and acknowledges. The ring side sends the whole configuration again after the reset.
   * - ``ring_rst_n`` during a configuration or status transfer
     - Neither side captures. The main domain keeps its configuration, and the next status snapshot refreshes the ring copy.
   * - ``rst_n`` during a head switch
     - The switch is cancelled. The SRAMs keep their contents, but the saved-head bitmap is cleared and head 0 holds the initial factor.
   * - ``rst_n`` with updates in flight
     - An update whose taps would leave in cycle ``q + 3`` or later is lost
   * - ``ctx_save`` and ``ctx_load`` at one tile in one cycle, or a context operation while ``stat_idle`` is 0
     - Outside the tile contract. The top never does it, and an assertion checks this.
