Palatka-PSD specification
=========================

Palatka-PSD is the probabilistic-shaping receive layer of a coherent
optical DSP. Each core cycle it takes four dual-polarization symbols
from carrier recovery and turns them into 48 five-bit max-log LLRs for
PCS-64QAM, which leave through a convolutional deinterleaver to the FEC
decoder. In the other direction it takes 16 decoded amplitudes per
cycle from the FEC decoder, deals them frame by frame to four dematch
partitions, and sends the recovered data to the client framer as
64-bit words in frame order. The DSP carries 32 copies, one per four of
its 128 symbol lanes, so area and power are paid 32 times.

The design has two levels in ASAP7 at 1.0 GHz. The top, ``palatka``,
holds the demapper, the deinterleaver, the frame dealer, the output
merger, a register-ring node and the test control. The partition,
``dematch``, is hardened once and placed four times as ``u_dematch0``
to ``u_dematch3``. What is seen at the ports and registers of both
levels is defined in the interface reference (``doc/interface.rst``).
This document explains how the design meets it and derives the sizes,
budgets and margins that the flow and the checks use.

Data flow
---------

Demapper
~~~~~~~~

The demapper has 16 slices, one per dimension (4 symbols, 2
polarizations, I and Q). A slice forms ``g * y`` with one 8 x 8
multiplier, builds the metrics of the eight PAM-8 points from it with
shifts and adds (the points are 1, 3, 5 and 7 times the product), and
takes three minimum trees to get the three max-log LLRs. The shaping
prior enters as the per-amplitude term ``c(|x|)``, so a shaped
constellation needs no other change. The result is shifted and
saturated to 5 bits. The bit-exact definition, including the label
map, the widths and the rounding, is in the interface reference under
"Symbol and LLR formats". The slices are pipelined for 1 ns at SS with
a fixed latency, and a configuration write takes effect on the next
beat.

Deinterleaver
~~~~~~~~~~~~~

Branch ``k`` carries symbol ``k``'s 60 LLR bits through one
1R1W 128x64 register file and delays them by ``D(k)`` valid beats. We
write at ``wp`` and read at ``wp - D(k)`` modulo 128, so delays of 1 to
127 fit the 128 entries. A delay of 0 would put the read and the write
on one address in one cycle, where the register file returns the old
word. A write of 0 is refused and the reset value (``D`` = 1, 33, 65,
97) is legal, so that case cannot arise (finding E5). ``llr_valid``
stays low after a reset or a delay change until the longest branch
has filled, so no output beat mixes old and new data.

Dealing
~~~~~~~

The dealer counts frames at each ``fec_first`` and gives frame ``f``
to partition ``f mod 4``, always. This fixed four-slot rotation is what
keeps each partition at one frame per 256 cycles whatever the other
partitions do (finding F2). A frame is dealt only if its partition's
effective enable is 1 and the partition has a free frame store. Otherwise the
whole frame is dropped and counted. Each partition has two credits,
one per frame store, taken when a frame is dealt and returned at that
frame's ``out_last``. Each dealt frame is pushed into the order
queue, which needs 4 x 2 = 8 entries.

The effective enable follows ``ENABLE[k]`` only while no frame is being
dealt to partition ``k``, so an enable change always lands on a frame
boundary. The partition sees it as its ``deal_enable`` input and uses
it to decide when it is idle (finding F3). A ``fec_first`` that arrives
before beat 63 ends the open frame early. The dealer then raises
``amp_abort``, and the partition ends the frame, pads it to its full
word count, flags it with ``word_error`` and keeps its place in the
order queue (finding F1). The counting rules are in the interface
reference under "Dealing rule".

Merging
~~~~~~~

The merger pops the order queue and grants the named partition with
``word_ready`` until that partition's ``word_last``, then lowers
``word_ready`` for at least one cycle. Because ``word_ready`` is
registered at the partition's port, the packer sees it a cycle late,
and a two-word skid between the packer and the port covers the
difference. The partition
sends nothing after ``word_last`` until the next rising edge of
``word_ready``, so the merger always finds the end of a frame
(finding N1). A dealt frame returns the programmed word count whether
it is good or bad, so a bad or aborted frame cannot stall the frames
behind it (finding E2).

Dematch partition
~~~~~~~~~~~~~~~~~

A partition registers all its ports. ``amp_buf`` gathers two beats
into a 64-bit row and holds two frames of 32 rows in one 1R1W 64x64 register
file. ``BOTTOM_LANES`` lanes read the blocks out of the buffer and look
each one up in an SP 256x32 table per lane. Two middle walkers, each
with an SP 256x64 table, rank the 16 middle sequences. A top walker
with an SP 128x64 table ranks the sequence of middle types. The packer
assembles the payload into words. The partition is idle when
``deal_enable`` is low and it holds no frame anywhere, and only then
does a ring access reach its tables (findings E3 and F3).

Hierarchical code
-----------------

A frame is 1,024 amplitudes. It is cut into 256 blocks of four, the
blocks into 16 middle sequences of 16 blocks, and the 16 middle
sequences form one top sequence. Each layer replaces a group of
symbols by its type and its rank within the type, and the payload is
the concatenation of the ranks. The tables hold the code, so the
hardware serves any code of this shape. The code we ship is defined in
the section on the shipped code, and the entry formats are in the
interface reference under "Hierarchical code".

The bottom layer is a plain lookup. A block's four 2-bit labels form
an 8-bit address, and the table returns its type (0 to 3), its rank
and the rank's width.

The middle and top layers rank by composition counting. The rank of a
sequence is the number of valid sequences that start in the same state
and come before it in lexicographic order. We count them position by
position. At each position we add the number of valid completions that
share the prefix and have a smaller symbol there. That number depends
only on the symbol and on a small state that the code defines (in the
shipped code, the position and the number of type-3 blocks still to
come), so it is stored in a table indexed by ``{state, symbol}``, whose
entry also gives the next state. A walk is then 16 steps of reading an
entry, adding its count and moving to its next state. Each step takes
two cycles. The first is the table read, and the second the 32-bit
accumulate, which also forms the next address from the entry's
``next_state`` and the next symbol. The adder sits alone in its cycle.

A middle sequence's class (its number of type-3 blocks, at most three)
sets the walk's start state. So a middle walk starts only once all 16
types of its sequence are known. Each walker runs two sequences
interleaved, so it reads its table each cycle, and sequence ``j``
goes to walker ``j mod 2``. The class is also the sequence's middle
type, which the top walk needs. The top walk therefore takes middle
type ``j`` as soon as sequence ``j``'s types are known and runs
alongside the middle walks.

The payload is each block's rank in block order, then the 16 middle
ranks, then the top rank, each ``width`` bits, LSB first. Its length
must equal ``PAYLOAD_BITS``. For the shipped code that is
256 x 4 + 16 x 25 + 28 = 1,452 bits, or 23 words, which is not a
multiple of 64 and so also exercises the padding of the last word.

Throughput and latency
----------------------

The block sustains 4 symbols and 16 amplitudes per cycle. A partition
receives a frame as 64 beats of four blocks and must accept its next
frame 256 cycles later. The requirement is that a
frame's last word leaves the partition within 400 cycles of its first
amplitude. The table counts cycles from the frame's first amplitude at
the partition.

.. list-table::
   :header-rows: 1

   * - step
     - ``BOTTOM_LANES`` = 2
     - ``BOTTOM_LANES`` = 1
   * - frame arrives (64 beats)
     - 0 to 63
     - 0 to 63
   * - first type out of a lane (port, gather, buffer and table reads)
     - about 7
     - about 7
   * - bottom lookups, 256 blocks
     - 7 to 134
     - 7 to 262
   * - last sequence's 16 types known
     - about 135
     - about 263
   * - last middle walk (16 positions of 2 cycles) ends
     - about 167
     - about 295
   * - top walk, taking each class as it becomes known, ends
     - about 140
     - about 270
   * - last middle rank and top rank packed
     - about 170
     - about 298
   * - last word leaves the partition
     - about 190
     - about 318
   * - required
     - 400
     - 400
   * - frame slot
     - 256
     - 256

At two lanes the lanes deliver two types per cycle, so sequence ``j``'s
types are known at about cycle 15 + 8j and a sequence starts every 8
cycles. Two walkers with two sequences each finish a sequence every 32
/ 4 = 8 cycles, exactly the arrival rate. A third or fourth lane would
deliver types faster than the walkers can take them, so it buys no
rate. At one lane the bottom layer needs all 256 cycles of the slot,
and a single lost cycle per frame would overrun it. Both settings meet
400 cycles, with about 210 and 82 cycles to spare. The top walk is off
the critical path at both settings, because its rank is packed after
the middle ranks.

The testbench measures the latency from the first beat on ``fec_*`` to
the last word on ``out_*``, which adds the dealer's and the merger's
port registers (a few cycles) to this table.

At full rate a frame holds its credit until its ``out_last``, about 190
or 318 cycles. The next frame for the same partition comes at 256, so
at one lane two credits are in use for about 60 cycles of each slot,
and two credits per partition suffice at both settings.

Sizing parameter
~~~~~~~~~~~~~~~~

``BOTTOM_LANES`` in ``palatka_pkg`` sets the lane count, 1 to 4,
planned 2. A lane adds a few hundred cells, one SP 256x32 and a packer
input, so it moves the partition's cell count by only 1.5 to 2%. The
rule is:

1. The first synthesis counts the partition's cells at each of the four
   settings and the counts are kept in the run record of that
   synthesis.
2. Only settings that keep the sustained rate are eligible. One lane is
   eligible only if a sustained run of at least 200 frames per
   partition loses no cycle.
3. Among the eligible settings we take the one whose count is nearest
   24,000 cells.

The SRAM count is 4 + 4 x (4 + ``BOTTOM_LANES``), so 24, 28, 32 or 36,
and the floorplan and the floorplan check follow the setting. The rest
of this document assumes two lanes (28 SRAMs).

SRAM cycle budget
~~~~~~~~~~~~~~~~~

The macros have only a typical timing view, so the figures below carry
a 10% derate and are estimates until a view for the slow corner exists.

.. list-table::
   :header-rows: 1

   * - path
     - macro part
     - rest of the 970 ps (1,000 ps less 30 ps uncertainty)
   * - macro read data to entry register
     - 220 ps clock to output + 10% = 242 ps
     - about 700 ps after the register's setup, so the read data need
       no logic before the register
   * - entry register to next table address
     - 50 ps setup + 10% = 55 ps
     - about 915 ps for the register's clock to output (about 90 ps),
       the address mux and the wire

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
     - setup / hold uncertainty
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - func
     - 30 / 10 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - func
     - 300 / 10 ps
   * - ``scan_clk0`` .. ``scan_clk4`` (top), ``scan_clk`` (partition)
     - same names
     - 5.0 ns
     - shift, capture
     - 150 / 10 ps

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V,
0 C), in every mode, with 5% on-chip variation on cells and wires and
10% on the SRAM macros. At most 35% of the cells at each level may be
SLVT.

There are three modes, named the same in the constraints, in sign-off
and here.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks defined
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``ring_clk``
   * - ``shift``
     - 1
     - 1 (case analysis)
     - scan clocks, group ``g`` rising at ``g`` ns
   * - ``capture``
     - 1
     - timed, free
     - scan clocks, all rising together

Shift has five groups. Group 0 is the top and group ``k + 1`` is
``u_dematch<k>``. Each group has a clock pin, and the groups'
edges are 1 ns apart in the 5 ns period, so at most a fifth of the
flops switch on any one edge. Inside each level a clock mux behind the
``clock_mux`` wrapper replaces the core and ring clocks by the level's
scan clock when ``test_mode`` is 1. The top also selects each
partition's ``scan_clk``, which is ``scan_clk<k+1>`` while ``scan_en``
is 1 and ``scan_clk0`` while it is 0. In capture one pulse on ``scan_clk0``
therefore reaches all groups through the clock trees, and the tester
does not have to align five pins to within the 10 ps hold uncertainty
(finding F4). The capture constraints hold ``scan_clk1`` to
``scan_clk4`` low.

Each clock domain has an active-low reset, ``rst_n`` and
``ring_rst_n``, synchronized inside each level with asynchronous
assertion and a release through two flops. In test mode the
synchronizers pass the reset pins straight through, so the tester
controls them. All other registers have synchronous resets, because no
ASAP7 scan flop has a reset pin (finding E6). Only the synchronizers'
flops are outside the scan chains. What each reset clears and keeps is
in the interface reference under "Resets". The rules that matter for
the design are these:

- A core reset clears the datapath and the core-domain registers of
  both levels, including ``ENABLE``, so every partition stops taking
  frames. The tables survive.
- A ring reset clears only the ring nodes and any packet in them.
- The ring node's request and acknowledge are reset separately. The
  core reset state is synchronized into the ring domain, an access
  that a core reset overlaps is answered with ``err``, and after its
  reset the core side serves no request until it has seen the request
  low. An access is therefore not performed twice, and a write
  answered without ``err`` was performed exactly once (finding E4).

Test
----

The design has full scan. All clock gates are integrated gates whose
test enable is ``scan_en``, so all flops shift. The scan ports are
``scan_in`` and ``scan_out``, ``TOP_SCAN_PORTS`` = ``TOP_CHAINS`` + 4 x
``DEMATCH_CHAINS`` bits wide at the top. The low ``TOP_CHAINS`` bits
belong to group 0, and each following slice of ``DEMATCH_CHAINS`` bits
to ``u_dematch0`` to ``u_dematch3`` in turn.

Chains
~~~~~~

No chain crosses a shift group. Each group's chains start and end at
the group's top-level pins, and a partition's chains pass through the top
as buffered feedthroughs. The stagger therefore does not lie inside a
chain and no lockup latch is needed. A chain holds at most 320 flops,
and the chains of all five groups are balanced to one length, because
the groups shift together and the longest chain sets the test time.
The first setting is ``TOP_CHAINS`` = ``DEMATCH_CHAINS`` = 12, which
holds up to 12 x 320 = 3,840 flops per group. After the first
synthesis each count is re-set to the smallest number that keeps all
chains at or under 320 flops at a common length.

Shift and capture protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~

With one ``scan_en`` and group edges 1 ns apart, a change of
``scan_en`` during shift would land within 0.5 ns of some group's edge,
and a capture pulse at the next period start would leave group 4's
paths 0.85 ns (1 ns less the 150 ps uncertainty), not the 5 ns that
the capture constraints assume (finding E1). The tester therefore
keeps two rules:

1. ``scan_en`` changes only in a window where no scan clock is high.
2. The capture pulse comes at least one full period after group 4's
   last shift edge.

With these rules the capture constraints (all clocks aligned, 5 ns)
hold for all groups, and ``scan_en`` is timed in capture. The
partitions' clock muxes switch with ``scan_en`` and so also switch
only while their clocks are low. The tester waveforms that satisfy
both rules are given in the integration notes.

SRAM bypass and unknown values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros have no scan model, and an embedded memory whose output is
unknown in test is a main source of unknowns in the test response
(X-Masking in Response Compaction, section 1). We have no response
compactor, since each chain ends at a pin, but each unknown captured
bit still has to be masked at the tester, and masking costs coverage
(X-Masking in Response Compaction, section 3). The coverage lost grows with the fan-out
of the unknown source (A Prediction Method of Test Coverage Loss under
Multi-Input with Unknown, sections 1 and 2), and a table's read data
fan out into the whole walker.

Each SRAM wrapper therefore has a test bypass. With ``test_mode`` 1 its
read data come from a bypass register instead of the macro. The
register captures the write data XORed with the address and enable
bits, so that every address, write-enable and chip-enable bit reaches
some captured bit. For a 1R1W file both ports' addresses and enables
are folded in. Without the fold, the logic that only drives the
macro's address and enable pins would be observed by no test at all
(finding F5). Logic that no test observes and that switches rarely in
functional use is the hardest to check (Identifying Inactive Nets in
Function Mode of Circuits, section 1). The bypass register's clock gate
opens only when ``test_mode`` is 1, so in functional use it costs no
power. The macros' arrays are covered only by functional tests, and
the plan contains no memory self-test.

The second rule for unknowns is that no scan output may be unknown
after one load. The synchronizer flops are outside the chains
but are clocked by the scan clock in test mode, and their inputs come
from scan flops or from the reset pins, so two shift cycles flush
them. All other flops are in chains. A scan shift simulation from an
all-unknown start checks this rule.

Floorplan
---------

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The partition is sized for 56% utilization (cells, taps and macros over
the core). Before synthesis we plan with 0.12 um2 per cell, an average
for ASAP7 logic with about a fifth of flops, and with the macro sizes
from the kit's abstracts.

.. list-table:: Partition at two lanes
   :header-rows: 1

   * - item
     - count
     - area (um2)
   * - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 1
     - 234
   * - ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 2
     - 702
   * - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 2
     - 1,404
   * - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 1
     - 361
   * - cells, 24,000 x 0.12 um2
     -
     - 2,880
   * - total
     -
     - 5,582
   * - core at 56% (5,582 / 0.56)
     -
     - 9,968

The die is four partitions in a 2 x 2 cluster with one vertical and one
horizontal channel of 10 um, plus a 35 um band along the west edge for
most of the top. For a partition of ``a`` x ``b`` the die is
(2a + 45) x (2b + 10). A partition of about 10,000 um2 and a die
aspect of 1.5:1 give ``b`` = 87 um and ``a`` = 115 um, so the die is
275 x 184 um, which we round to 276 x 184 um (50,784 um2, about
0.051 mm2, and 1.63 mm2 for 32 copies).

.. list-table:: First outline
   :header-rows: 1

   * - item
     - size (um)
     - area (um2)
   * - partition
     - 115 x 87
     - 10,005 (56% is 5,603)
   * - die
     - 276 x 184
     - 50,784
   * - west band
     - 35 x 184
     - 6,440
   * - channels (10 x 184 vertical, 10 x 230 horizontal)
     -
     - 4,140
   * - top content: 14,000 cells x 0.12 um2 and four ``fakeregfile_128x64`` (8.36 x 33.6 um)
     -
     - 1,680 + 1,124 = 2,804

The top's content fills 44% of the band, or 27% of the band and the
channels together, so the top has room for the LLR bus and for hold
buffers. This outline is a first estimate. At RTL freeze it is derived
again from the measured cell area of the synthesized partition at 56%,
and the die follows from the same formula.

Placement
~~~~~~~~~

The demapper sits in the west band next to the symbol pins. The four
deinterleaver register files stand at the band's north end under the
LLR pins, spread so that no single VDD bump feeds all four, and the
240-bit LLR bus runs north along the band, registered at both ends. The
ring node and the test control sit at the band's south end by the ring
pins.

``u_dematch0`` is south-west (R0), ``u_dematch1`` north-west (MX),
``u_dematch2`` north-east (R180) and ``u_dematch3`` south-east (MY).
With these orientations the corner of each copy that holds its
amplitude, word and clock pins faces the channel crossing, where the
dealer and the merger sit. Over a partition the top has only M7, which
is vertical, so all horizontal top wiring must use the channels.
``fec_*`` comes down the vertical channel from the north pins, and only
``out_*`` runs east along the horizontal channel, registered again by
the east pins (finding B3). The core clock enters at the vertical
channel's south mouth and runs up the channel to the crossing and west
to the band. Channel rows are too short for the kit's tap rule, so taps
are placed there by script (finding B6).

Inside a partition the lane and middle tables stand along the outer
edges, and the buffer and the top table nearer the crossing corner. The
macros' pins are all on their short west face and the macros are not
rotated, so each macro keeps a placement-blocked access gap in front of
that face (finding B7). Each middle walker sits between its table and
the lanes, and the packer sits by the word pins.

Pins
~~~~

In ASAP7 M4 and M6 are horizontal and M5 and M7 vertical, so pins on
M4 and M6 lie on east and west edges and pins on M5 and M7 on north and
south edges. The track pitches are 48 nm on M4 and M5 and 64 nm on M6
and M7. We plan pins four tracks apart (0.192 um on M4 and M5) and go
down to two tracks (0.096 um) where an edge segment is short. The
top's pins cannot spread along a whole edge, because horizontal top
wiring exists only in the band and the channels, so each group of pins
must fit the segment where its wires can leave.

.. list-table:: Top pins (``TOP_CHAINS`` = ``DEMATCH_CHAINS`` = 12)
   :header-rows: 1

   * - edge and segment
     - ports
     - pins
     - width needed
     - fits
   * - west, band (184 um)
     - ``sym_*``
     - 128 + 1 = 129
     - 24.8 um at 4 M4 tracks
     - yes
   * - north, band (35 um)
     - ``llr_*``
     - 240 + 1 = 241
     - 46.3 um at 4 tracks, 23.1 um at 2 M5 tracks
     - at 2 tracks only
   * - north, vertical channel (10 um)
     - ``fec_*``
     - 34
     - 6.5 um at 4 M5 tracks
     - yes
   * - east, horizontal channel (10 um)
     - ``out_*``
     - 68
     - 13.1 um at 4 tracks, 6.5 um at 2 M4 tracks
     - at 2 tracks only
   * - south, band (35 um)
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``rst_n``,
       ``test_mode``, ``scan_en``, ``scan_clk0``, top scan ports
     - 34 + 6 + 24 = 64
     - 12.3 um at 4 M5 tracks
     - yes
   * - south, vertical channel (10 um)
     - ``clk``, ``scan_clk1`` .. ``scan_clk4``, partition scan ports
     - 1 + 4 + 96 = 101
     - 9.7 um at 2 M5 tracks, or 51 on M5 and 50 on M7 at 2 tracks
       (6.4 um)
     - on M5 and M7

The top has 637 pins. Two segments are tight. The LLR pins need two
tracks on M5 to stay within the band, because pins that spread over
``u_dematch1`` could not reach the band. The vertical channel's south
mouth takes the partitions' scan ports and needs M5 and M7. With about
9 um usable there, it holds 93 pins on M5 and 70 on M7 at two tracks,
so up to 19 chains per partition. A larger chain count would move the
partitions' scan ports into the band.

The partition's pins follow from the orientations. We name its edges
in its own frame. Its south edge lies on the die edge in all four
copies, and its west edge does in ``u_dematch2`` and ``u_dematch3``,
so the top could not reach pins there. All partition pins are
therefore on its east edge, which faces the vertical channel, and its
north edge, which faces the horizontal channel.

.. list-table:: Partition pins (own frame, as placed for ``u_dematch0``)
   :header-rows: 1

   * - edge and segment
     - ports
     - pins
     - width needed at 4 tracks
   * - east (87 um, M4 and M6), north end
     - ``word_*``, ``word_ready``, ``clk``, ``rst_n``
     - 68 + 1 + 2 = 71
     - 13.6 um
   * - east, south end
     - ``scan_in``, ``scan_out``, ``scan_clk``, ``scan_en``,
       ``test_mode``
     - 24 + 3 = 27
     - 5.2 um
   * - north (115 um, M5), east end
     - ``amp_*``, ``deal_enable``
     - 35 + 1 = 36
     - 6.9 um
   * - north
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - 34 + 2 = 36
     - 6.9 um

The partition has 170 pins and uses less than a quarter of either
edge. The scan pins at the south end of the east edge land at the
vertical channel's south mouth for ``u_dematch0`` and ``u_dematch3``,
and at the crossing for the two north copies, whose chains run down
the channel as feedthroughs.

Routing layers and grid
~~~~~~~~~~~~~~~~~~~~~~~

Partitions route to M6 and the top to M7. The partition's grid has
M1/M2 rails and M5/M6 straps, with its supply pins on M6. The top adds
M7 straps, dense over the partitions, and M8/M9 straps at bump width
through every bump of an array over the whole block at 50 um pitch,
with VDD and VSS alternating. The bump footprints are the feed points.

Timing across the level boundary
--------------------------------

The partition is timed alone, so its ports need budgets. Each signal
that crosses the boundary runs from a register on one side to a
register on the other. The partition registers its ports next to their
pins, and the dealer and merger sit at the channel crossing, so the
wire between the two registers is a short run through the crossing. A
crossing path gets one period less the setup uncertainty, 1,000 - 30 =
970 ps.

We split it 400 ps on the top's side and 570 ps on the partition's
side, in both directions. The partition's constraints therefore carry
an input delay of 400 ps on ``amp_*``, ``deal_enable`` and
``word_ready`` and an output delay of 400 ps on ``word_*``, relative to
its ``clk`` pin. The partition gets the larger share because its side
includes its clock insertion delay, which the top does not see
until it reads the partition's timing view.

.. list-table:: Estimated need at SS (kit Liberty, RVT, mid-table)
   :header-rows: 1

   * - part
     - top's side
     - partition's side
   * - clock to output of a DFFHQNx1
     - about 90 ps
     - about 90 ps
   * - wire and buffers (up to about 30 um of channel and pin wire, BUFx4 stages of 40 to 50 ps)
     - about 100 ps
     - about 50 ps
   * - skew of the top's tree against the partition's clock pin
     - about 50 ps
     -
   * - partition clock insertion delay (outputs only)
     -
     - about 200 ps
   * - total of about
     - 240 ps of 400
     - 340 ps of 570

Both sides keep more than 150 ps. The minimum input delay at the
partition is 0, which is pessimistic by the partition's insertion
delay, and costs a few hold buffers on its 37 registered inputs. These
buffers are counted in the hold-buffer check. The sum over the
boundary is checked by flat timing of the routed top with the
partitions' parasitics.

The top's ports have the specification's budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - note
   * - ``sym_*`` in
     - 400 ps
     - carrier recovery, west
   * - ``fec_*`` in, ``llr_*`` out
     - 450 ps each way
     - FEC decoder, adjacent, north
   * - ``out_*`` out
     - 550 ps
     - client framer across the die, east
   * - ``ring_*`` in and out
     - 5 ns
     - south
   * - every port in shift and capture
     - 2.5 ns
     - south for the scan ports

Power and IR drop
-----------------

IR budget
~~~~~~~~~

The specification limits static IR drop to 3% per rail at 1.25 times
the power of each of two workloads, the sustained full-rate stream and
shift with random loads. Static drop is linear in current, so that is
3% / 1.25 = 2.4% at the measured power. The drops of the two levels
add, so the limit is shared out.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share of the 2.4%
   * - top
     - bump to partition supply pin
     - 2.0%
   * - partition
     - supply pin to cell
     - 0.4%

An earlier split of 1.8% and 0.6% failed (finding B1). With VDD and VSS
alternating at 50 um, each rail has one bump per 2 x 50 x 50 =
5,000 um2, about 10 bumps per rail over the die. That is twice the area
per bump of the case in the kit's notes that read 1.3%, and the die
runs near 2 W/mm2, so the top would have read about 3%. The partition's
0.6% was about three times what a block of its size drops from its
pins to its cells, so we moved 0.2% to the top. The top's share stays the hard one. We therefore run
M8/M9 straps at bump width through every bump, make M7 dense over the
partitions, spread the deinterleaver's register files over different
bumps, and check IR on the first floorplan.

SRAM power
~~~~~~~~~~

The specification gives SRAM power for IR at full access. In shift it
is a tenth of these figures.

.. list-table::
   :header-rows: 1

   * - macro
     - per macro (mW)
     - per partition
     - top
     - block, full rate (mW)
     - block, shift (mW)
   * - SP 256x64 (``fakeram_256x64``)
     - 3.0
     - 2
     -
     - 24.0
     - 2.4
   * - 1R1W 128x64 (``fakeregfile_128x64``)
     - 3.0
     -
     - 4
     - 12.0
     - 1.2
   * - 1R1W 64x64 (``fakeregfile_64x64``)
     - 2.5
     - 1
     -
     - 10.0
     - 1.0
   * - SP 256x32 (``fakeram7_256x32``)
     - 2.0
     - 2
     -
     - 16.0
     - 1.6
   * - SP 128x64 (``fakeram7_128x64``)
     - 2.0
     - 1
     -
     - 8.0
     - 0.8
   * - total
     -
     - 14.5 mW
     - 12.0 mW
     - 70.0
     - 7.0

The kit's SRAM timing views carry 1.345 pJ of placeholder energy on
each clock edge, which at 1 GHz is about 2.8 mW per single-port macro
and 5.5 mW per register file, above four of the five figures
(finding B2). The power and IR runs therefore read copies of those
views with the clock-pin energy removed, made at run time, and add the
figures above as macro power. The shift workload is random chain loads
at 200 MHz with all clock gates open. Any power figure that
includes the SRAMs rests on their typical-only views and is an
estimate.

Hold buffers
------------

The SRAM inputs need about 50 ps of hold at every corner, and the
shift chains add short paths. The four register files at the top have
about 76 timed inputs each, and buffering them all would take about
1,500 buffers, about 10.5% of the top's cell area with shift hold
included, against the specification's 8% (finding B4). We keep under
8% at each level as follows:

- The SRAM clock pins are taken off the tree builder's macro tree and
  hung on the register tree after it is built, at the latency of the
  registers that drive them.
- Delay cells are allowed for hold repair.
- Chains are ordered by placement, so consecutive flops of a chain sit
  on nearby clock branches and the skew that the shift paths must
  cover stays small.
- The hold-buffer area is measured at each level after the first hold
  repair.

Risks
-----

.. list-table::
   :header-rows: 1

   * - risk
     - plan
   * - Serial rank walks
     - Two interleaved sequences per walker, the table read and the
       accumulate in separate cycles, and the adder alone in its cycle
   * - Table buses and rank adders in a partition at 56%
     - Tables on the outer edges with access gaps, walkers beside their
       tables, the packer by the word pins
   * - 240-bit LLR bus
     - Demapper and deinterleaver in the same band, the bus registered
       at both ends, LLR pins at two tracks within the band
   * - Stagger boundary in shift
     - No chain crosses a group, and ``scan_en`` changes only while no
       clock is high
   * - Capture across five groups
     - One capture clock, ``scan_clk0``, reaches all groups through
       the top's clock muxes
   * - Shift power on a functional grid
     - Shift IR checked at every level from the first full pass
   * - IR at the top's 2.0%
     - Bump-width M8/M9 straps, dense M7, IR checked on the first
       floorplan
   * - Horizontal top wiring
     - Dealer and merger at the channel crossing, only ``out_*`` along a
       channel
   * - Scan pins at the vertical channel's south mouth
     - Pins on M5 and M7 at two tracks, at most 19 chains per
       partition
   * - SRAMs as unknown sources in test
     - Test bypass in each SRAM wrapper, with the address and enables
       folded into the captured data
   * - One lane leaves no spare cycle
     - One lane taken only after a 200-frame sustained run without a
       lost cycle
