Palatka-PSD interface
=====================

This page says what is seen at the ports and in the registers of both
levels, the top ``palatka`` and the partition ``dematch``. It is the
reference for the RTL, the reference model and the testbench. Numbers
are decimal unless written with ``0x``. Bit 0 is the least significant.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - 
     - south
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``scan_clk0`` .. ``scan_clk4``
     - in
     - 1 each
     - 
     - south
     - shift clocks of groups 0 (top) to 4 (``u_dematch3``)
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan
     - south
     - 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TOP_SCAN_PORTS``
     - scan
     - south
     - one bit per chain
   * - ``sym_valid``, ``sym_data``
     - in
     - 1, 128
     - ``clk``
     - west
     - four dual-polarization symbols per beat
   * - ``llr_valid``, ``llr_data``
     - out
     - 1, 240
     - ``clk``
     - north
     - 48 five-bit LLRs per beat, deinterleaved
   * - ``fec_valid``, ``fec_first``, ``fec_data``
     - in
     - 1, 1, 32
     - ``clk``
     - north
     - 16 decoded amplitudes per beat
   * - ``out_valid``, ``out_first``, ``out_last``, ``out_error``, ``out_data``
     - out
     - 1, 1, 1, 1, 64
     - ``clk``
     - east
     - recovered data words in frame order
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - south
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - south
     - register ring output

No interface has backpressure. Every data input and output is
registered at the port. ``TOP_SCAN_PORTS`` is the sum of the chains of
all five shift groups and is set in ``palatka_pkg``. The top's own
``TOP_CHAINS`` chains take the low bits of ``scan_in`` and ``scan_out``,
then come ``u_dematch0`` to ``u_dematch3`` with ``DEMATCH_CHAINS`` bits
each.

Symbol and LLR formats
----------------------

A beat of ``sym_data`` holds 16 dimensions. Dimension ``d = (s*2 + p)*2
+ q`` is symbol ``s`` (0 to 3), polarization ``p`` (X = 0, Y = 1) and
component ``q`` (I = 0, Q = 1), in ``sym_data[8*d +: 8]`` as a signed
two's-complement sample ``y``.

Each dimension is a PAM-8 point ``x`` in {-7, -5, -3, -1, 1, 3, 5, 7}
with three label bits. Bit 0 is the sign (1 for ``x < 0``). Bits 1 and
2 label the amplitude ``|x|`` in Gray code:

.. list-table::
   :header-rows: 1

   * - ``|x|``
     - 1
     - 3
     - 5
     - 7
   * - amplitude index
     - 0
     - 1
     - 2
     - 3
   * - label (bit 1, bit 2)
     - 0, 0
     - 0, 1
     - 1, 1
     - 1, 0

The metric of a point is ``m(x) = c(|x|) - x * (g * y)``, with ``g`` the
polarization's 8-bit unsigned noise scale and ``c`` its 16-bit unsigned
prior term for that amplitude (registers ``DEMAP_CFG``, ``PRIOR_X``,
``PRIOR_Y``). ``g * y`` is exact (16 bits signed), ``x * g * y`` is
exact (19 bits signed) and ``m`` is exact (20 bits signed). The max-log
LLR of label bit ``k`` is

``L(k) = min{ m(x) : bit k of x is 1 } - min{ m(x) : bit k of x is 0 }``

which is positive when a 0 is more likely. The output is
``sat5(L(k) >>> LLR_SHIFT)``: an arithmetic right shift (rounding
towards minus infinity), then saturation to the five-bit signed range
-16 to 15.

LLR ``i = 3*d + k`` of a beat is in ``llr_data[5*i +: 5]``. Symbol
``s`` therefore owns the 60 bits ``llr_data[60*s +: 60]``.

Deinterleaver
-------------

Branch ``k`` carries symbol ``k``'s 60 LLR bits through its own
128-entry register file and delays them by ``D(k)`` beats, 1 to 127
(register ``DELAY``). Only beats with ``sym_valid`` count. Let beat
``n`` be the ``n``-th valid beat since the last core reset or the last
accepted write of ``DELAY``, counting from 0. The LLR beat that leaves
for input beat ``n`` carries, in branch ``k``, the LLRs of input beat
``n - D(k)``. ``llr_valid`` is 1 for that beat only when ``n >=
max(D(k))``, so no output beat mixes data from before a change. The
latency from ``sym_valid`` to the LLR beat it releases is fixed.

Write and read use one address only when ``D(k) = 0``. A write of
``DELAY`` with any field 0 is refused with the error flag and changes
nothing, and the reset value is legal, so the addresses never meet.

Amplitude frames
----------------

``fec_data[2*i +: 2]`` is the Gray label (as in the table above) of
amplitude ``16*b + i`` of the frame, label bit 1 in ``fec_data[2*i]``
and label bit 2 in ``fec_data[2*i + 1]``, for beat ``b`` (0 to 63) and ``i``
(0 to 15). A frame is 64 beats, 1,024 amplitudes. ``fec_first`` marks
beat 0. ``fec_first`` counts only in a beat with ``fec_valid``. Gaps
between beats are allowed. Block ``k`` (0 to 255) is amplitudes ``4k``
to ``4k+3``, and its 8-bit address is their labels with amplitude
``4k`` in bits 1:0, so beat ``b`` carries blocks ``4b`` to ``4b+3`` as
``fec_data[8*j +: 8]``.

Dealing rule
~~~~~~~~~~~~

The dealer keeps a frame counter ``f`` that advances by one at every
``fec_first``. ``f`` is 0 after a core reset, so the first frame goes to
``u_dematch0``. Frame ``f`` belongs to partition ``f mod 4``, always. It
is dealt to that partition only if its effective enable is 1 and the
partition holds fewer than two frames that have not left ``out_*``
(one credit per frame store, returned one cycle before the frame's
``out_last``, so a ``fec_first`` in the cycle before ``out_last`` is 1
already finds it).
Otherwise the whole frame is dropped and counted in ``frames_dropped``.
A dealt frame is pushed into the order queue at its ``fec_first``.

- A ``fec_first`` before beat 63 of the current frame ends that frame
  early. The dealer raises ``amp_abort`` to its partition, which ends
  the frame, returns its full word count with ``out_error`` on the last
  word, and keeps its place in the order queue. It counts in
  ``frames_aborted``. The missing amplitudes of an aborted frame are
  taken as label 0.
- A beat with ``fec_valid`` and no frame open (a missing ``fec_first``,
  or beats after beat 63) is dropped and counted in ``beats_dropped``.
- The effective enable of partition ``k`` follows ``ENABLE[k]`` only
  while no frame is being dealt to ``k``. It is the partition's
  ``deal_enable`` input.

Merging rule
~~~~~~~~~~~~

The merger pops the order queue and grants the named partition with
``word_ready`` until that partition's ``word_last``. Words leave on
``out_*`` in the order the frames entered the dealer. ``out_first``
marks a frame's first word and ``out_last`` its last. ``out_error`` is
1 on the last word of a frame that could not be dematched and 0 on
every other word.

Hierarchical code
-----------------

The code has three layers. Tables hold it, so the hardware serves any
code of this shape. The shipped code is built by the reference model
and described in the specification.

Bottom layer
~~~~~~~~~~~~

Each block's address reads the bottom table (256 entries of 32 bits).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - ``rank`` of the block within its type
   * - 11:8
     - ``width``, the rank's bit count, 0 to 8
   * - 13:12
     - ``type``, 0 to 3
   * - 31
     - ``valid``; 0 marks a block the code never sends

A block is invalid if its entry has ``valid`` 0, a ``width`` above 8,
or a ``rank`` of ``2^width`` or more.

Middle layer
~~~~~~~~~~~~

Sequence ``j`` (0 to 15) is blocks ``16j`` to ``16j+15`` with types
``t(0)`` .. ``t(15)``. Its class ``c`` is the number of positions with
type 3, and more than three makes the sequence invalid. The walk starts
in state ``s(0) = c``. At each position ``i`` from 0 to 15 it reads
entry ``e = MID[4*s(i) + t(i)]`` of the middle table (256 entries of 64
bits), adds ``e.count`` to the rank (modulo 2^32) and moves to ``s(i+1)
= e.next_state``. Any entry with ``valid`` 0 makes the sequence
invalid. The rank's width is the ``width`` field of the entry read at
position 0, and a rank of ``2^width`` or more is invalid. The
sequence's middle type, its symbol in the top layer, is ``c``, or its
two low bits when the sequence has more than three type-3 blocks. A
walk goes on to position 15 after an invalid entry.

Top layer
~~~~~~~~~

The 16 middle types ``m(0)`` .. ``m(15)`` are walked the same way
through the top table (128 entries of 64 bits), from ``s(0) = 0``, with
entry ``TOP[4*s(i) + m(i)]``.

.. list-table:: Middle and top table entry
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``count``
   * - 37:32
     - ``next_state`` (the top table uses 4:0 of it)
   * - 44:40
     - ``width`` of the rank, read at position 0
   * - 63
     - ``valid``

Payload
~~~~~~~

A frame's payload is a bit string: each block's rank in block order,
``width`` bits LSB first, then the 16 middle ranks, then the top rank.
Its length must equal ``PAYLOAD_BITS``. Bit ``n`` goes to bit ``n mod
64`` of word ``n / 64``, and the unused bits of the last word are 0.
Every dealt frame returns ``ceil(PAYLOAD_BITS / 64)`` words, and one
word when ``PAYLOAD_BITS`` is 0. A frame is
bad if any block, sequence or rank is invalid, if its length differs
from ``PAYLOAD_BITS``, or if it was aborted. A bad frame returns the
same word count with ``out_error`` on its last word, and the contents
of its words are not defined.

Register ring
-------------

The ring runs from ``ring_in_*`` through the top's node (hop 0) and
``u_dematch0`` to ``u_dematch3`` (hops 1 to 4) to ``ring_out_*``. Each
node delays every beat by exactly 16 ``ring_clk`` cycles.

A packet is exactly 7 beats with ``ring_in_valid`` high, followed by at
least one idle cycle. Anything else is passed on unchanged and not
performed.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - 15
     - ``resp``: 0 in a request, set by the node that performs it
   * - 0
     - 14
     - ``write``
   * - 0
     - 13
     - ``bcast``: a write to every partition
   * - 0
     - 12:10
     - ``hop``: nodes to pass before the target
   * - 1
     - 11:0
     - ``address``: target 11:8, index 7:0
   * - 2 .. 5
     - 15:0
     - data bits 15:0, 31:16, 47:32, 63:48
   * - 6
     - 0
     - ``err``
   * - 6
     - 1
     - ``done``

Other bits are 0 in a request and passed on unchanged. A node with
``resp`` 0, ``bcast`` 0 and ``hop`` 0 performs the packet, sets
``resp`` and ``done``, replaces the data beats with the read data of a
read, and sets ``err`` if it refused. A node with ``hop`` above 0,
``resp`` 0 and ``bcast`` 0 passes the packet on with ``hop`` one less.
Each partition node performs a ``bcast`` write, whatever its ``hop``
and ``resp``, and sets ``resp``, ``done`` and, when it refuses,
``err``. The top's node passes it on unchanged. A ``bcast`` packet
keeps its ``hop``. A ``bcast`` read is refused.

A node refuses, with ``err``, an access

- while its core domain is in reset at any of the ``ring_clk`` edges 8
  to 19 after the node took the packet's beat 0, counting a core reset
  until the second ``ring_clk`` edge after the node's own core reset is
  released, which is at the second rising edge of ``clk`` after
  ``rst_n`` rises in a partition and at the third at the top. Edge 8
  follows the idle beat, and at edge 19 the answer passes the node's
  answer stage, three cycles before it leaves the node. A core reset
  outside these edges is not reported.
- to a table while its partition is not idle.
- to an unmapped address, a write to a read-only register, a write of
  ``DELAY`` with a field of 0, or a write of ``PAYLOAD_BITS`` above
  1,984.
- while the node's previous access has not finished its handshake,
  which cannot happen with packets at least 8 cycles apart and both
  clocks at their nominal periods. ``clk`` must run at least 1.25
  times as fast as ``ring_clk`` (10 times at the nominal clocks). With
  a slower ``clk`` an answer can carry the data of an earlier access.

A refused access changes nothing, except that a write across a core
reset may have taken place. A refused access must be repeated.

A write of ``DEMAP_CFG``, ``PRIOR_X`` or ``PRIOR_Y`` applies to every
beat that enters the demapper from the fourth ``clk`` cycle after the
register takes the write. A beat that enters earlier may carry any
LLR values. The write's answer leaves the ring node many cycles later,
so a beat sent after the answer always gets the new values.

Core-side access
~~~~~~~~~~~~~~~~

Inside a level the ring node hands each access to the core domain by a
four-phase request and acknowledge, with the address and data held
stable across it. After a core reset the core side takes no request
until it has seen the request low, so an access is never performed
twice.

A write ignores bits outside a register's fields and a read returns 0
there, so ``PAYLOAD_BITS`` compares only bits 11:0 with 1,984. A table
entry keeps every bit of its width (32 in the bottom table, 64 in the
others), and the dematcher reads only its fields.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5053_4430
     - 
   * - 0x001
     - ``ENABLE``
     - RW
     - 0
     - 3:0 enable of ``u_dematch0`` to ``u_dematch3``
   * - 0x002
     - ``DEMAP_CFG``
     - RW
     - 0x0020_2006
     - 3:0 ``LLR_SHIFT``, 15:8 ``G_X``, 23:16 ``G_Y``
   * - 0x003
     - ``PRIOR_X``
     - RW
     - 0
     - ``c(1)`` 15:0, ``c(3)`` 31:16, ``c(5)`` 47:32, ``c(7)`` 63:48
   * - 0x004
     - ``PRIOR_Y``
     - RW
     - 0
     - as ``PRIOR_X``
   * - 0x005
     - ``DELAY``
     - RW
     - 0x6141_2101
     - ``D(0)`` 6:0, ``D(1)`` 14:8, ``D(2)`` 22:16, ``D(3)`` 30:24
   * - 0x006
     - ``DEAL_COUNT``
     - RO
     - 0
     - ``frames_dealt`` 15:0 (wraps), ``frames_dropped`` 31:16,
       ``beats_dropped`` 47:32, ``frames_aborted`` 63:48 (these three
       saturate), see `Event counters`_
   * - 0x007
     - ``DEAL_STATUS``
     - RO
     - 0
     - 3:0 effective enables

Partition registers (hops 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5053_4431
     - 
   * - 0x001
     - ``PAYLOAD_BITS``
     - RW
     - 1452
     - 11:0, at most 1,984 (31 words); a larger value is refused
   * - 0x002
     - ``STATUS``
     - RO
     - 1
     - 0 ``idle``, 31:16 ``frames_done`` (wraps), 47:32 ``frames_bad``
       (saturates), see `Event counters`_
   * - 0x003
     - ``LANES``
     - RO
     - ``BOTTOM_LANES``, 2
     - 2:0, the number of bottom lanes
   * - 0x100 + i
     - bottom table
     - RW
     - kept
     - entry ``i`` of every lane's table (reads lane 0)
   * - 0x200 + i
     - middle table
     - RW
     - kept
     - entry ``i`` of both walkers' tables (reads walker 0)
   * - 0x300 + i
     - top table
     - RW
     - kept
     - entry ``i``, 0 to 127
   * - 0x800 + 0x100*l + i
     - bottom table of lane ``l``
     - RW
     - kept
     - one copy, for ``l`` below ``LANES``
   * - 0xC00 + 0x100*w + i
     - middle table of walker ``w``
     - RW
     - kept
     - one copy

Each frame uses one value of ``PAYLOAD_BITS`` throughout: the old or
the new one for a frame under way at the write, and the new one for
every frame whose ``fec_first`` comes after the write's answer.

The configuration of record has two bottom lanes, so ``LANES`` reads 2
and the windows of lanes 2 and 3 (0xA00 to 0xBFF) are unmapped. An
access there is refused with ``err`` whether or not the partition is
idle, and a write at 0x100 + i writes the tables of lanes 0 and 1.

Table contents survive a core reset. A table access is performed only
while the partition is idle: ``deal_enable`` is 0 and no frame is held
anywhere in the partition.

Event counters
~~~~~~~~~~~~~~

``DEAL_COUNT`` at the top and ``STATUS`` in each partition hold six
16-bit event counters. Each counts by one per event, and only a core
reset clears them.

.. list-table::
   :header-rows: 1

   * - counter
     - register
     - counts
     - at 65,535
   * - ``frames_dealt``
     - ``DEAL_COUNT``
     - frames dealt to a partition
     - wraps to 0
   * - ``frames_dropped``
     - ``DEAL_COUNT``
     - frames dropped whole
     - holds
   * - ``beats_dropped``
     - ``DEAL_COUNT``
     - beats with no frame open
     - holds
   * - ``frames_aborted``
     - ``DEAL_COUNT``
     - dealt frames ended early
     - holds
   * - ``frames_done``
     - ``STATUS``
     - frames whose last word the partition has sent
     - wraps to 0
   * - ``frames_bad``
     - ``STATUS``
     - those of them sent with ``word_error`` (``out_error`` at the top)
     - holds

``frames_dealt`` and ``frames_done`` count progress. They wrap modulo
65,536, so the difference of two reads, taken modulo 65,536, is the
number of frames between them as long as software reads at least once
per 65,536 frames. At full rate the top deals a frame every 64 cycles,
so ``frames_dealt`` wraps every 4.2 ms and ``frames_done`` of one
partition every 16.8 ms.

The other four are error counters, and they saturate.
Once one of them reaches 65,535 (0xFFFF) it stays there until a core
reset, and the reading then means "at least 65,535 errors since the
last core reset". We made them saturate because an error counter that
wraps under-reports. Software that reads less often than once per
65,536 errors would see few errors after many, and one-beat frames
with every enable off drop a frame each cycle, which would wrap
``frames_dropped`` within 66 us. For example, after 70,000 dropped
frames ``frames_dropped`` reads 65,535, where a wrapping counter reads
4,464. The difference of two reads still gives the
errors between them while the later read is below 65,535. Once a
counter has saturated the difference means nothing, and only a core
reset starts it again, which also clears the configuration and drops
the frames in flight.

The error counters saturate from release 2.1's metal-only change on. Release
2.0 and the base layout of release 2.1, which adds only spare cells, wrap
all six counters. From release 2.2 the saturation is part of the RTL.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1 each
     - as at the top
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - the group's shift clock and the test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``DEMATCH_CHAINS``
     - one bit per chain
   * - ``deal_enable``
     - in
     - 1
     - the dealer's effective enable
   * - ``amp_valid``, ``amp_first``, ``amp_abort``, ``amp_data``
     - in
     - 1, 1, 1, 32
     - a frame's beats, and its early end
   * - ``word_valid``, ``word_first``, ``word_last``, ``word_error``, ``word_data``
     - out
     - 1, 1, 1, 1, 64
     - the frame's words
   * - ``word_ready``
     - in
     - 1
     - the merger's grant
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, out
     - 1, 16 each way
     - the ring, through this partition's node

Every data port is registered in the partition. An ``amp_first`` while
a frame is still open ends that frame as aborted. ``amp_abort`` or a
beat with no frame open, and a beat that comes with ``amp_abort``, are
ignored. The dealer never causes these cases. A grant is a rising
edge of ``word_ready``. The partition then sends one frame's words,
one per cycle while ``word_ready`` is high and a word is ready, and
after ``word_last`` sends nothing more until the next rising edge. The
merger lowers ``word_ready`` for at least one cycle after each
``word_last``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
   * - ``rst_n`` alone
     - every core-domain register of both levels: the demapper,
       deinterleaver, dealer, merger, order queue and credits, every
       partition's buffer, walkers and packer, and the core-domain
       registers above, to their reset values
     - SRAM contents, the ring nodes
   * - ``ring_rst_n`` alone
     - the ring nodes of both levels, with any packet inside them
     - everything in the core domain

Each level synchronizes both resets itself, through two registers, so a
reset is asserted at once and released at the second rising clock edge
after its pin rises. At the top each unit takes the core reset through
one more register. From the first rising edge of ``clk`` at which
``rst_n`` is low, no data input is taken and no output is valid, and a
frame then leaving ``out_*`` ends without ``out_last``. The first beat
taken after a core reset is the one sampled at the fourth rising edge
of ``clk`` after ``rst_n`` rises, and ``sym_valid`` and ``fec_valid``
at the first three edges are ignored. The ring accesses that a core
reset refuses are given under `Register ring`_. From the first rising
edge of ``ring_clk`` at which ``ring_rst_n`` is low, ``ring_in_valid``
is ignored and ``ring_out_valid`` is 0. The first ring beat taken is
the one at the third rising edge of ``ring_clk`` after ``ring_rst_n``
rises.

Scan
----

In ``shift`` and ``capture`` (``test_mode`` 1) every register of a
level is clocked by its group's shift clock. ``scan_en`` is 1 in shift.
In capture the top feeds all four partitions' ``scan_clk`` from
``scan_clk0``, so one pulse reaches every group from one pin. The
tester changes ``scan_en`` only in a window with no clock pulse, and
gives the capture pulse at least one full period after group 4's last
shift edge. Each SRAM wrapper's bypass register captures the write data
XORed with the address and enables, so that the logic around every
memory is observable in test.
