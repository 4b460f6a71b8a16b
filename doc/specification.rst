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
polarizations, I and Q). The metric of a PAM-8 point is ``c(|x|) - x * g
* y``, so with ``P = g * |y|`` every max-log LLR is the difference of two
minima and takes the form ``T + m * P``, where ``T`` is a difference of
prior terms and ``m`` a small even multiple. A slice forms ``P`` with one
8 x 8 multiplier and compares it against six bounds, one per pair of
amplitudes, to pick ``m``. It then forms each of its three LLRs with one
adder, and shifts and saturates the result to 5 bits. The bounds and
the prior differences depend only on the settings, so they are computed
once per polarization and shared by its eight slices. The shaping prior
enters only through ``c(|x|)``, so a shaped constellation needs no other
change. The bit-exact definition, including the label map, the widths
and the rounding, is in the interface reference under "Symbol and LLR
formats". The slices are pipelined for 1 ns at SS with a fixed latency.

The register block can be the length of the band away from a slice. In
the first top placements one register block fed all 16 slices in the
multiply cycle, and ``core_clk`` read -383.8 ps (run 5) and -324.8 ps
(run 6), about 430 ps of it wire and slew buffers
(``runs/palatka-grid.rst``). Each slice now registers its gain next to
its multiplier, and each half of the slices (symbols 0 and 1, symbols 2
and 3) keeps its own copy of the prior terms and the bounds. A
configuration write therefore reaches the slices one cycle later than
through a direct path, which the interface reference allows.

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
has filled, so no output beat mixes old and new data. The deinterleaver
takes ``DELAY`` into local registers beside its address counters, for
the same reason as the demapper's copies.

Dealing
~~~~~~~

The dealer counts frames at each ``fec_first`` and gives frame ``f``
to partition ``f mod 4``, always. This fixed four-slot rotation is what
keeps each partition at one frame per 256 cycles whatever the other
partitions do (finding F2). A frame is dealt only if its partition's
effective enable is 1 and the partition has a free frame store. Otherwise the
whole frame is dropped and counted. Each partition has two credits,
one per frame store, taken when a frame is dealt and returned one cycle
before the frame's ``out_last``, so a ``fec_first`` in the cycle before
``out_last`` is 1 already finds it. Each dealt frame is pushed into the
order queue, which needs 4 x 2 = 8 entries.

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
file. ``BOTTOM_LANES`` lanes (two in the configuration of record) read
the blocks out of the buffer and look each one up in an SP 256x32 table
per lane. Two middle walkers, each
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
the shipped-code notes (``doc/shipped_code.rst``), and the entry formats
are in the interface reference under "Hierarchical code".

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
type ``j`` as soon as sequence ``j`` is handed to its walker and runs
alongside the middle walks. It takes three cycles per position, because
it holds the next state in a register while it waits for the next type.
At 48 cycles a frame it has ample room in the slot.

The payload is each block's rank in block order, then the 16 middle
ranks, then the top rank, each ``width`` bits, LSB first. Its length
must equal ``PAYLOAD_BITS``. For the shipped code that is
256 x 4 + 16 x 25 + 28 = 1,452 bits, or 23 words, which is not a
multiple of 64 and so also exercises the padding of the last word.
``PAYLOAD_BITS`` is at most 1,984 bits (31 words), because the packer's
32-word store must hold a frame plus the next frame's early words. The
``+test=long_payload`` run found the store overflowing with 32-word
frames, so a larger value is refused. The packer never stores more
than a frame's word count, whatever the length of a bad frame, and the
missing amplitudes of an aborted frame are taken as label 0.

Throughput and latency
----------------------

The block sustains 4 symbols and 16 amplitudes per cycle, and
``+test=workload`` measures exactly that. A partition receives a frame
as 64 beats of four blocks and must accept its next frame 256 cycles
later. The requirement is that a frame's last word leaves the partition
within 400 cycles of its first amplitude. The table counts cycles from
the frame's first amplitude at the partition. Its steps are estimates
from the pipeline, and the two rows marked measured come from
simulation. Two lanes are the configuration of record from release 2.0,
and the four-lane column is the design up to release 1.1.

.. list-table::
   :header-rows: 1

   * - step
     - ``BOTTOM_LANES`` = 4
     - ``BOTTOM_LANES`` = 2
     - ``BOTTOM_LANES`` = 1
   * - frame arrives (64 beats)
     - 0 to 63
     - 0 to 63
     - 0 to 63
   * - first type out of a lane (port, gather, buffer and table reads)
     - about 7
     - about 7
     - about 7
   * - bottom lookups, 256 blocks
     - 7 to about 71, paced by the arrival
     - 7 to 134, two blocks a cycle
     - 7 to 262
   * - last middle walk starts
     - about 119
     - about 135
     - about 263
   * - last middle walk (16 positions of 2 cycles) ends
     - about 151
     - about 167
     - about 295
   * - top walk ends
     - about 122
     - about 140
     - about 270
   * - last middle rank and top rank packed
     - about 154
     - about 170
     - about 298
   * - last word leaves the partition
     - about 174
     - about 190
     - about 318
   * - measured, partition alone
     - 164
     - 180
     - 308
   * - measured, ``fec_*`` to ``out_*`` (``+test=workload``)
     - 167 (release 1.1)
     - 183
     -
   * - required
     - 400
     - 400
     - 400
   * - frame slot
     - 256
     - 256
     - 256

At two lanes the lanes deliver two types per cycle, so sequence ``j``'s
types are known at about cycle 15 + 8j and a sequence starts every 8
cycles. Two walkers with two sequences each finish a sequence every 32
/ 4 = 8 cycles, exactly the arrival rate. The last sequence (``j`` =
15) starts at about 135 and its walk ends at about 167. At four lanes
the types come twice as fast and the walkers set the pace. Sequence
``j = 4k + i`` starts at about 11 + 4i + 32k, so the last one starts at
about 119. The sequence store holds the lanes to at most six sequences
ahead of the walkers. Two lanes therefore cost about 16 cycles of
latency against four, not the 64 cycles by which their lookups end
later, and no rate. At one lane the bottom layer needs all 256 cycles
of the slot, and a single lost cycle per frame would overrun it. The
top walk is off the critical path at every setting, because its rank
is packed after the middle ranks.

The partition-alone figures come from a simulation of the partition at
each setting (``runs/bench-2-lanes.rst``). The testbench
(``+test=workload``) counts from the first beat on ``fec_*`` to the last
word on ``out_*``, which adds the dealer's and the merger's port
registers (3 cycles) to the partition's figure. At two lanes it
measured 183 cycles, which is the partition's 180 plus those 3 and
leaves 217 cycles to the limit. The same figure comes from the
testbench run in the partition's sign-off (run 36). At four lanes
release 1.1 measured 167 (164 + 3).

A frame holds its credit until the cycle before its ``out_last``, so
for less than the 183 cycles above at two lanes (167 at four). At full
rate a frame has therefore left before the next one for its partition
arrives at 256, and one credit is in use. At one lane two credits are
in use for about 60 cycles of each slot, so two credits per partition
suffice at every setting.

Sizing parameter
~~~~~~~~~~~~~~~~

``BOTTOM_LANES`` in ``palatka_pkg`` sets the lane count, 1 to 4,
planned 2. The rule is:

1. The first synthesis counts the partition's cells at each of the four
   settings and the counts are kept in the run record of that
   synthesis.
2. Only settings that keep the sustained rate are eligible. One lane is
   eligible only if a sustained run of at least 200 frames per
   partition loses no cycle.
3. Among the eligible settings we take the one whose block comes
   nearest the size in the requirements, about 110,000 placed logic
   cells and 28 SRAMs.

The first synthesis gave these counts (``runs/synthesis-lanes.rst``).

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - SRAMs per partition
     - SRAMs in the block, 4 + 4 x (4 + ``BOTTOM_LANES``)
   * - 1
     - 16,700
     - 5
     - 24
   * - 2
     - 17,279
     - 6
     - 28
   * - 3
     - 18,141
     - 7
     - 32
   * - 4
     - 18,844
     - 8
     - 36

A lane adds 580 to 860 cells (3 to 5% of the partition), one SP 256x32
and a packer input. Two, three and four lanes all keep the rate. One
lane was not eligible, because its 200-frame sustained run was not
made, and that run is not needed at two lanes.

We estimate a setting's placed count from release 1.1 at four lanes,
which placed 118,739 logic cells with 21,490 in each partition. The
counts in the table above all come from the first synthesis, which had
no inferred clock gates and gave 18,844 cells at four lanes, so we scale
its differences by 21,490 / 18,844 = 1.14 placed cells per synthesized
cell. Two lanes synthesize 18,844 - 17,279 = 1,565 cells fewer than
four, so the block at two lanes places about

    118,739 - 4 x 1,565 x 21,490 / 18,844 = 111,600

logic cells and holds 28 SRAMs. Three lanes give about 115,500 cells
and 32 SRAMs, and four lanes 118,739 and 36. Two lanes are nearest on
both counts, so ``BOTTOM_LANES`` is 2 from release 2.0. A partition
then holds six SRAMs with 2,702 um2 of macros: the 1R1W 64x64 buffer
file, two SP 256x32 lane tables, two SP 256x64 middle tables and the
SP 128x64 top table. With the top's four 1R1W 128x64 register files the
block holds 28. The floorplan and the floorplan check follow the
setting, and so does the register map. ``LANES`` reads 2, and the
per-lane windows of lanes 2 and 3 (0xA00 to 0xBFF) map no table, so an
access there is refused with ``err`` (interface reference, "Partition
registers").

Release 2.0's own synthesis, with the inferred clock gates, gives the
partition 15,979 cells at two lanes against 17,392 at four in release
1.1. Like for like that is 1,413 cells fewer, or about 118,739 - 4 x
1,413 x 21,490 / 17,392 = 111,760 placed cells. Either way two lanes
stay the nearest setting.

Up to release 1.1 the third step took the setting whose partition count
was nearest the planned 24,000 cells. That rule picked four lanes,
whose 18,844 cells lie 5,156 short of 24,000 against 6,721 for the
17,279 of two lanes, and the block then placed 118,739 logic cells with
36 SRAMs, above the requirements on both counts (finding L2). The
partition's synthesized count is a poor measure of the block, because
it leaves out the top with its demapper and the cells that the layout
adds. Release 1.1 at four lanes stays buildable from its commit
``1479abc``.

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
     - 5.0 ns, high for the first 2.5 ns, ``scan_clk<g>`` rising at
       ``g`` ns in shift
     - shift, capture
     - 150 / 10 ps

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V,
0 C), in every mode, with 5% on-chip variation on cells and wires and
10% on the SRAM macros. At most 35% of the cells at each level may be
SLVT. The flow uses no SLVT cells, and ``scripts/check_cells.tcl``
measures the share on each routed level (0% at both).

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
     - ``scan_clk0`` alone, ``scan_clk1`` to ``scan_clk4`` held low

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
  core reset state is synchronized into the ring domain, an access that
  a core reset overlaps at the ``ring_clk`` edges given in the
  interface reference under "Register ring" is answered with ``err``,
  and after its reset the core side serves no request until it has
  seen the request low. An access is therefore not performed twice, and
  a write answered without ``err`` was performed exactly once (finding
  E4).

At the top each unit (ring node, register block, demapper,
deinterleaver, dealer and merger) takes the core reset through one more
register of its own, which is asserted with the synchronizer and
released one cycle after it. The top's placed timing showed that one
reset net from the synchronizer could not reach every register of the
top in a cycle (-495 ps, an estimate at placement), and a stage per unit
keeps each net inside its unit. The top therefore takes its first beat
after a core reset one edge later than a bare two-register synchronizer
would allow. The exact edge is given in the interface reference under
"Resets". A partition's units take the synchronized reset directly.

Test
----

The design has full scan. All clock gates are integrated gates whose
test enable is ``scan_en``, so all flops shift. Besides the gates that
the RTL instantiates, synthesis turns the partition's register enables
of eight bits and more into such gates (from release 1.1), and the
equivalence proof takes each of them for its registers' enable. The scan ports are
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
and the chains of all five groups are balanced to nearly one length,
because the groups shift together and the longest chain sets the test
time. Each count is the smallest that keeps every chain of its level at
or under 320 flops.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - flops per chain
     - source
   * - ``dematch``
     - 5,984
     - ``DEMATCH_CHAINS`` = 19
     - 314 to 315
     - the partition's scan stitching at two lanes in release 2.2, with
       its 61 spare flops (5,983 in release 2.1, 5,923 in chains of 311
       to 312 in release 2.0, 6,061 in chains of 319 at four lanes)
   * - ``palatka``
     - 5,966
     - ``TOP_CHAINS`` = 19
     - 314
     - the top's scan stitching in release 2.2, with its 89 spare flops
       and the dealer's three full flags (5,965 in release 2.1, 5,874 in
       chains of 309 to 310 in releases 1.1 and 2.0)

The top's scan ports are therefore ``TOP_SCAN_PORTS`` = 19 + 4 x 19 = 95
bits wide, 95 ``scan_in`` and 95 ``scan_out`` pins. The chain counts do
not depend on the lane count. At two lanes, with the spare flops of
release 2.2, a partition chain holds at most 315 flops, so 19 chains have
room for 19 x 320 - 5,984 = 96 more registers before a partition needs a
twentieth chain. Pins do not set
that limit. The vertical channel's south mouth has about 219 usable M3
tracks for its 155 pins, so at one track it can take eight more chains
per partition (see "Pins").

Shift and capture protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~

With one ``scan_en`` and group edges 1 ns apart, a change of
``scan_en`` during shift would land within 0.5 ns of some group's edge,
and a capture pulse at the next period start would leave group 4's
paths 0.85 ns (1 ns less the 150 ps uncertainty), not the 5 ns that
the capture constraints assume (finding E1). During continuous shift
some scan clock is always high, because the pulses of ``scan_clk3`` and
``scan_clk4`` run into the next period, so ``scan_en`` can only move in
pause cycles, in which the clocks stay low. The capture constraints
time ``scan_en`` as an input of ``scan_clk0`` with 2.5 ns outside the
block, which leaves it 2.35 ns to reach every flop. The tester
therefore keeps three rules:

1. ``scan_en`` changes only in a pause cycle, after the last pulse of
   every scan clock has ended and at least 2.5 ns before the next
   rising edge of any scan clock.
2. The capture edge comes at least one full period after every group's
   last shift edge, and the first unload edge of every group comes at
   least one full period after the capture edge.
3. ``rst_n`` and ``ring_rst_n`` are held high (released) for the whole
   load and unload. They may move only around the capture pulse, where
   the capture constraints time them on ``scan_clk0``.

With one pause cycle on each side of the capture cycle, ``scan_en``
falls 2.5 ns into the first pause cycle, the capture edge comes 6 ns
after group 4's last shift edge, and ``scan_en`` rises 2.5 ns into the
second pause cycle, 2.5 ns ahead of the first unload edge. Note that
the first rule asks for more than a moment with no clock high. For
example, with group 4's last shift edge at 4.0 ns, ``scan_en`` falling
at 8.9 ns and the capture edge at 9.0 ns keep the other rules but leave
``scan_en`` 0.1 ns to settle, against the 2.35 ns that the constraints
give it. With the three rules the capture constraints (``scan_clk0``
alone, 5 ns) hold for all groups. The partitions' clock muxes switch with ``scan_en`` and so also switch only
while their clocks are low. The scan test protocol
(``doc/test_protocol.rst``) gives the waveforms, with the earliest and
latest time of each ``scan_en`` change.

In capture the constraints hold ``scan_clk1`` to ``scan_clk4`` low and
time every partition from ``scan_clk0`` through the top's clock muxes.
In shift the resets are constants (rule 3), and ``ring_out_*``, which
leave the block from ``u_dematch3``, are timed on ``scan_clk4``. The
other functional ports are timed on ``scan_clk0``. The paths between a
partition and the top's registers through functional pins (the dealer's
amplitudes, the words, the ring) are timed across the stagger as well,
because the kit's scan flop has no setup check that depends on ``SE``,
although in shift ``scan_en`` = 1 keeps every flop on its scan input.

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
after one load. The synchronizer flops and the top's reset stages are
outside the chains but are clocked by the scan clock in test mode. The
reset synchronizers and reset stages take a constant 1 and are cleared
only from the reset pins, which stay released through the load, so two
shift cycles flush them. The ring node's two handshake synchronizers at
each level (``u_request_sync`` and ``u_ack_sync``) take the output of a
scan flop (``request_line`` and ``ack``) instead. Their last stage
holds a loaded bit only if that flop held loaded bits two shift cycles
before the load ends, so neither flop may be among the last two of a
chain as long as the load. Scan stitching does not place them by rule.
In the partition's chains of release 2.1 they stand at positions 290
and 49 of a 315-flop chain, and at the top at positions 222 and 110 of a
313-flop chain. All other flops are in chains. A scan simulation from
an all-unknown start checks this rule on each level's routed netlist
(``make xscan-dematch xscan-palatka``), so a stitch that moved either
flop to the end of a chain would fail there. A
unit testbench (``tests/units/bypass_tb.sv``) checks that every address,
enable and data bit of each SRAM wrapper reaches the test-mode read
data.

Floorplan
---------

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The partition is sized for 56% utilization (cells, taps and macros over
the core). Before synthesis we planned with 0.12 um2 per cell, an average
for ASAP7 logic with about a fifth of flops, and with the macro sizes
from the kit's abstracts. The table shows the plan at two lanes next to
the floorplan of release 2.0, which measures the two-lane netlist after
the scan swap.

.. list-table:: Partition at two lanes
   :header-rows: 1

   * - item
     - count
     - planned (um2)
     - floorplan of release 2.0 (um2)
   * - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 1
     - 234.1
     - 234.1
   * - ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 2
     - 702.2
     - 702.2
   * - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 2
     - 1,404.5
     - 1,404.5
   * - ``fakeram7_128x64`` (16.72 x 21.6 um)
     - 1
     - 361.2
     - 361.2
   * - cells (24,000 x 0.12 um2 planned, 15,979 synthesized and scan-swapped)
     -
     - 2,880
     - 3,225.0
   * - taps (one every 12.5 um of row)
     -
     - 43
     - 46
   * - total
     -
     - 5,625
     - 5,973
   * - core
     -
     - 10,045 at 56%
     - 115.992 x 92.340 = 10,711, so 55.8%

The first synthesis at two lanes gave 17,279 cells, 28% fewer than
planned, but all of the planned cell area (2,880.6 um2), because the
synthesized cells average 0.167 um2 rather than 0.12 um2
(``runs/synthesis-lanes.rst``). Release 2.0's synthesis puts clock
gates in place of register enables and gives 15,979 cells, and the
scan swap then adds to the flops. The top was planned at 14,000 cells and is
about 25,600 after synthesis, almost all of it the demapper (16 slices,
about 21,500 cells in a first estimate before the per-half
configuration copies were added). These are measured counts. The
planned figures are not relaxed, and no logic is added or removed to
bring the counts nearer to them.

Corrected to the measured design, the planned sizes are about 16,000
cells for the partition at two bottom lanes (about 18,700 at four) and
about 26,700 for the top with its demapper (the sign-off size check,
after synthesis). The sign-off limits set the cell count as a ceiling
at twice each level's first estimate (48,000 and 28,000), because
synthesis settings alone move the count by about half, so the measured
counts lie within them.

Once routed in release 1.0 (runs 28 and 29), the block held 134,413
logic cells at four lanes: 23,405 in each partition and 40,793 at the
top, where the clock tree, repair and hold buffers added about 14,000
to the synthesized count, 7,741 of them buffers against crosstalk.
Release 1.1 (runs 32 and 33) held 118,739: 21,490 in each partition,
whose synthesis puts clock gates in place of register enables (17,392
cells after synthesis), and 32,779 at the top, with no crosstalk
buffers and fewer hold cells (``runs/area-power-1.1.rst``). Taps (3,409
in each partition and 4,520 at the top, 18,156 in all) and fill are
counted apart. That was above the "about 110,000" of the requirements,
mainly because the old lane rule took four bottom lanes in place of
two, and the block held 36 SRAMs (4 + 4 x (4 + 4)). At two lanes the
block places 114,854 logic cells (4 x 20,297 + 33,666, runs 42 and
44), against about 111,600
estimated in "Sizing parameter" (111,760 like for like), and holds 28
SRAMs (4 + 4 x (4 + 2)).

The die is four partitions in a 2 x 2 cluster with one vertical and one
horizontal channel of at most 10 um, plus a band along the west edge for
most of the top. The first outline assumed a partition of about 10,000
um2, a 35 um band and a die of 1.5:1, which gave a partition of 115 x 87
um and a die of 276 x 184 um.

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

RTL freeze is at commit ``566f74f``. The partition's floorplan stage
measures its netlist after the scan swap and sizes the core for 56%
utilization, counting a tap cell (0.054 x 0.27 um) every 12.5 um of row.
At freeze it measures

- standard cells 3,512.4 um2 (18,662 instances with the scan flops),
- macros 3,404.2 um2 (the eight SRAMs),
- taps about 54 um2 on the core,

so the core needs (3,512.4 + 3,404.2 + 54) / 0.56 = 12,450 um2. The
top is a rectangle of 1.5:1 around a west band of 50 um and two channels
of 10 um, so the partition's width follows from its height h:

    50 + 2 w + 10 = 1.5 x (2 h + 10)

With a 0.54 um margin, whole rows (an even count) and whole sites, this
gives a core of 126.144 x 98.820 um and a partition outline of
**127.224 x 99.900 um** (12,710 um2 against the goal of 12,750 um2,
55.9% at the floorplan and 60% once routed, with the clock tree and the
hold cells). Release 1.1 froze this outline (``frozen_outline`` in
``flow/dematch/settings.tcl``), so that the floorplan still derived a
size from the netlist but stopped if the netlist needed more. Its
clock-gated netlist filled 55.1% of the core at the floorplan and 58.8%
once routed.

The band is 926 sites (50.004 um) wide. It was first planned at 35 um,
but the demapper then spilled into the horizontal channel and global
routing overflowed there (``runs/palatka-route.rst``), so the partition
was derived again for the wider band. The channels are 183 sites and 36
rows, and placing each copy with its pins on the top's tracks moves it
by up to one pitch, so the die is

- 50.004 + 2 x 127.224 + 9.882 = **314.334 um** wide,
- 2 x 99.900 + 9.720 = **209.520 um** high,

which is 1.50:1 and 65,859 um2 against the goal of 66,000 um2
(0.066 mm2, and 2.11 mm2 for 32 copies). This is the outline of release
1.1 at four lanes.

Outline at two lanes
^^^^^^^^^^^^^^^^^^^^

Release 2.0 sizes the partition again by the same rule, from the
two-lane netlist after the scan swap. The floorplan stage measures

- standard cells 3,225.0 um2,
- macros 2,702.0 um2 (the six SRAMs),
- taps about 46 um2 on the core,

so the core needs (3,225.0 + 2,702.0 + 46) / 0.56 = 10,666 um2. With
the band and channels as before, 50 + 2 w + 10 = 1.5 x (2 h + 10) and
this core give h = 93.05 um and w = 117.07 um. Whole rows (342, an
even count) and whole sites (2,148) round the core up to 115.992 x
92.340 um, and the 0.54 um margin gives a partition outline of
**117.072 x 93.420 um**. That is 10,937 um2 against the goal of 11,250
um2. The netlist fills 55.8% of the core at the floorplan and 56.8%
after placement and repair (the floorplan check). The outline is frozen
at this size for release 2.0 (``frozen_outline``), because the top's
die, pins and bump feed points stand on it.

With the same band of 926 sites and channels of 183 sites and 36 rows,
the die is

- 50.004 + 2 x 117.072 + 9.882 = **294.030 um** wide,
- 2 x 93.420 + 9.720 = **196.560 um** high,

which is 1.496:1 and 57,794 um2 against the goal of 59,500 um2 (0.058
mm2, and 1.85 mm2 for 32 copies), 12% less than at four lanes. The
partition's edges are about 7% shorter than in release 1.1 (8.0% on
the north edge, 6.5% on the east edge), and its pins keep their
number, sides and segments. The west band keeps its width for the same
demapper, deinterleaver and ring node, but is 12.96 um shorter (196.56
um against 209.52 um). The die's height counts a 36-row channel
(9.720 um), but the north copies are then moved 72 nm down onto the
tracks (see "Placement"). The horizontal channel is therefore 9.648 um
high, and a strip of 72 nm lies between the north copies and the die's
north edge. It holds no row, pin or macro. We keep the die at 196.560
um so that its height stays the rule's whole rows and the bump rows stay
centred on it.

The top's own cells took 5,006 um2 once routed in release 1.1 (32,779
instances; 5,656 um2 and 40,793 in release 1.0). The two-lane die has
about 8,700 um2 of band and 4,200 um2 of channels for them (9.882 x
196.560 um of vertical channel and 2 x 117.072 x 9.648 um of
horizontal channel, against 9,350 and 4,540 um2 in release 1.1), so
the same cells fill that area to about 39%, against 36% before. These
are the areas between the macros' outlines. The rows that the layout
places there are fewer, because each macro keeps a 1 um keep-out (28
rows of the 35.7 row heights of the horizontal channel).

Placement
~~~~~~~~~

The demapper sits in the west band next to the symbol pins. The four
deinterleaver register files stand in two rows at the band's north end
under the LLR pins, spread so that no single VDD bump feeds all four,
and the 240-bit LLR bus runs north along the band, registered at both
ends. The ring node and the test control sit at the band's south end by
the ring pins.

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

Each copy is placed so that its pins lie on the top's tracks. The north
copies stand at y = 103.068 um, one M4 track below 103.116 um, the
nearest position on the M4 tracks under the 103.140 um that a 36-row
channel would give, so the horizontal channel is 9.648 um high. Their M5 pins face the channel and are 84 nm deep, and the
router reaches them by a via from an M6 track (64 nm pitch). One M4 track
higher, an M6 track lay 68 nm into each pin, and the via's M5 enclosure
reached 11 nm past the pin into the partition's obstruction. The router
left that short on two nets and did not mend it by rerouting. At 103.068
um an M6 track lies wholly inside every such pin and none reaches past
its inner end. The floorplan script finds that position from the pin
depth and the tracks.

Inside a partition the two middle tables and the two lane tables stand
on the south edge, and the buffer and the top table hang from the north
edge near the crossing corner. The macros' pins are all on their short
west face and the macros are not rotated, so each macro keeps a 6 um
placement-blocked access gap in front of that face (finding B7). Each
middle walker sits between its table and the lanes, and the packer sits
by the word pins.

Spare cells
~~~~~~~~~~~

From release 2.1 both levels carry spare cells in their base layers, so
that a late logic fix can be made by metal and via masks alone. A
cluster holds thirteen cells of the general mix, each the kit's smallest
size of its function, and two tie cells:

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - count
   * - inverter
     - ``INVx1``
     - 2
   * - buffer, for a fix that must drive a fan-out
     - ``BUFx4``
     - 1
   * - NAND2, NOR2
     - ``NAND2xp33``, ``NOR2xp33``
     - 2 each
   * - NAND4, NOR4
     - ``NAND4xp25``, ``NOR4xp25``
     - 1 each
   * - AOI22, OAI22
     - ``AOI22xp33``, ``OAI22xp33``
     - 1 each
   * - XOR2
     - ``XOR2xp5``
     - 1
   * - scan flop
     - ``SDFHx1``
     - 1
   * - tie-low, for the inputs
     - ``TIELOx1``
     - 2

From release 2.2 the spares stage runs after the clock tree, so that the
tree is built over the logic alone. It puts a cluster at the fine pitch
of 10 um over the registers of the control units, where fixes are
likeliest (the register block, the packer and the walk control in a
partition, and the dealer, merger, ring node and register block at the
top), leaving out the packer's word store and the ring node's data line,
which are storage. It then covers the rest at a 20 um pitch, first where
placed cells lie and last anywhere in the standard-cell rows, wherever a
point is more than 13 um (12 um at the top, whose port buffers stand at
the die edge) from every cluster, so that buffers and hold cells that
later stages place by the SRAM access gaps and in the channels also have
spares in reach. A cluster goes to the cell or row point nearest the
centroid of those that it serves, and the legalizer moves its cells into
the nearest free sites.

The combinational spares are ``dont_touch``, with their inputs on the
cluster's two tie cells and their outputs open. The spare flop's D is
tied low. The spare flops of neighbouring clusters share a clock gate
(``spare_gateNN``, an ``ICGx3``): the clusters are split in halves across
their longer side until a group holds at most ten flops within 90 um of
half-perimeter, and the gate stands by the group's middle cluster. Its
clock pin hangs on the nearest leaf net of the core clock tree, ``ENA``
takes ``scan_en`` and ``SE`` the middle cluster's tie-low net. The gate
ORs the two, so in function the gated net never toggles, in shift the
flops shift with their chains, and in capture they hold what the load
left, a known value. ``scan_en`` goes on ``ENA`` because the timer reads a
gate whose ``ENA`` is a constant 0 as off whatever ``SE`` holds, which
would leave the spare flops untimed in shift. A later change that needs a
spare flop opens its gate by moving ``SE`` to the output of the middle
cluster's spare inverter on the same tie-low net (``open_gate`` in
``flow/spare_eco.tcl``). The gate's delay makes a spare flop launch
later than its neighbours, and the integration notes give that lag.

After the clusters are placed, the chains are stitched again by the same
strips with the spare flops in them. Each chain keeps the net into its
first scan input and the port buffer towards its ``scan_out``, and a
spare flop never ends a chain, where its smallest cell would have to
drive the scan port's wire.

The spare counts come from this rule, on the base layouts of release
2.2. The partition's 61 clusters hold 793 spare cells (915 with their tie
cells, 2.0% of its cell area) and 8 spare gates, and the top's 89 hold
1,157 (1,335) and 20 gates, whose groups are smaller because the band
and channels are narrow strips. They are above the plan's estimate of 25
to 30 clusters in a partition and 50 at the top, because the packer's
control registers spread over about 35 squares of 10 um, and because
each of the top's strips needs its own row of clusters. In the
partition every placed logic cell lies within 13.0 um of a cluster
(95th percentile 9.3 um); the top's figures are in the README.

``make spares-dematch spares-palatka`` measures the spread on the routed
layout, from every placed logic cell to the centroid of the nearest
cluster, and fails above 15 um. It also checks the mix and the ties, and
times every spare gate's net at SS in shift: its edge at each flop's
clock pin against the 320 ps limit, the lag of its flops behind the
gate's clock pin and behind the mean register arrival at SS and FF, and
the scan links into and out of the group. The cell breakdown and the
stuck-at coverage count the spares apart.

Pins
~~~~

In ASAP7 M2, M4 and M6 are horizontal and M3, M5 and M7 vertical. The
top's pins are on M4 on the east and west edges and on M3 on the north
and south edges, one track apart (48 nm on M4, 36 nm on M3). M3 and M4
carry no supply straps at the top. Pins on M5 to M7 met the straps' ends
at the die edge and left spacing faults that the router could not clear,
and on the north and south edges the pins also keep clear of the M5 strap
pairs, where the rails' via stacks leave M3 pads at the edge. The top's
pins cannot spread along a whole edge, because horizontal top wiring
exists only in the band and the channels, so each group of pins must fit
the segment where its wires can leave.

.. list-table:: Top pins (``TOP_CHAINS`` = 19, ``DEMATCH_CHAINS`` = 19)
   :header-rows: 1

   * - edge and segment
     - ports
     - pins
     - width needed at one track
   * - west, middle 60% (118 um)
     - ``sym_*``
     - 128 + 1 = 129
     - 6.2 um on M4
   * - north, band (50 um)
     - ``llr_*``
     - 240 + 1 = 241
     - 8.7 um on M3
   * - north, vertical channel (10 um)
     - ``fec_*``
     - 34
     - 1.2 um on M3
   * - east, horizontal channel (10 um)
     - ``out_*``
     - 68
     - 3.3 um on M4
   * - south, band (50 um)
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``scan_clk0`` ..
       ``scan_clk4``, ``test_mode``, ``scan_en``, top scan ports
     - 34 + 8 + 2 x 19 = 80
     - 2.9 um on M3
   * - south, vertical channel (10 um)
     - ``clk``, ``rst_n``, ``ring_rst_n``, partition scan ports
     - 3 + 2 x 76 = 155
     - 5.6 um on M3

The top has 707 signal pins, and the floorplan check counts 709 ports
with the VDD and VSS pins. The vertical channel's south mouth is the
tight segment. Its 9.882 um hold 275 M3 tracks, of which the M5 strap
pairs (every 2.7 um at the top) keep 56 clear, so about 219 tracks
(7.9 um) remain for 155 pins at one track. The 64 spare tracks would
take eight more chains per partition. The resets enter there, by the partitions' reset pins,
because in func each must reach every partition within 1 ns of its pin.

The partition's pins follow from the orientations. We name its edges
in its own frame. The partitions touch the die's south edge and come
within 72 nm of its north edge, so in all four copies the partition's
south edge lies on a die edge or 72 nm from it,
and its west edge lies on the die's east edge in ``u_dematch2`` and
``u_dematch3``. The top could not reach a pin on either. All partition
pins are therefore on its east edge, which faces the vertical channel,
and its north edge, which faces the horizontal channel.

.. list-table:: Partition pins (own frame, as placed for ``u_dematch0``)
   :header-rows: 1

   * - edge and segment
     - ports
     - pins
     - width needed at 4 tracks
   * - north (117.07 um, M5), east 30%
     - ``clk``, ``ring_clk``, ``scan_clk``, ``deal_enable``, ``amp_*``
     - 3 + 1 + 35 = 39
     - 7.5 um
   * - east (93.42 um, M4), north 45%
     - ``word_*``, ``word_ready``
     - 68 + 1 = 69
     - 13.2 um
   * - east, south 45%
     - ``ring_*``, ``rst_n``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 34 + 4 + 2 x 19 = 76
     - 14.6 um

The partition has 184 signal pins (186 ports with VDD and VSS). The
ring and scan group is the tightest, with 14.6 um of the 40.0 um
between 2 um and 45% of the east edge, and
the other groups need less than a third of their segments. The
amplitude, word and clock pins sit at the corner that faces the channel
crossing. The ring and scan pins sit low on the east edge,
so in the R0 and MY copies (``u_dematch0`` and ``u_dematch3``) they land
near the vertical channel's south mouth, by the top's pins. In the MX
and R180 copies the same pins lie near the channel's north mouth, and
their wires run down the vertical channel as feedthroughs.

Routing layers and grid
~~~~~~~~~~~~~~~~~~~~~~~

Partitions route to M6 and the top to M7. The partition's grid has
M1/M2 rails and M5/M6 straps, with its supply pins on M6. The top adds
M7 straps, dense over the partitions, and a dense M8 mesh of both nets,
horizontal straps 1.6 um wide with VDD and VSS alternating every 2.7
um. Above it lies an array of 16 um bumps at 50 um pitch over the whole
block, with VDD and VSS in alternate columns. Each bump column has
three vertical M9 straps of its own net, 1.6 um wide and 6.4 um apart,
which run the height of the die and meet every M8 strap of that net.
The M9 straps under the bump footprints are the feed points.

The array's columns stand at x = 2 + 50 i um, so that each rail has a
column within about 50 um of every point of the west band, with VDD in
the even columns and VSS in the odd ones. Its rows are centred on the
die. On the two-lane die (294.030 x 196.560 um) that gives six columns
at 2, 52, 102, 152, 202 and 252 um and four rows at y = 23.28 + 50 j
um, 12 bumps per rail. The east-most VDD column (202 um) lies 92 um
from the east edge and the east-most VSS column (252 um) 42 um, so
``u_dematch2`` and ``u_dematch3`` draw their VDD from farther than the
band does. On the die of release 1.1 a fifth column of VDD stood at
302 um and the rows at y = 29.76 + 50 j um.

A bump centred at x = 2 um reaches from -6 to 10 um, 6 um past the
die's west edge, so only two of the west column's three M9 straps (x =
2.0 and 8.4 um) lie on the die. The third would stand at x = -4.4 um,
so the grid script starts its pattern at its VSS twin (x = 45.6 um)
instead, and the feed points of
the IR check (``scripts/bump_sources.py``) leave out straps off the
die, so each west VDD bump feeds the band through two straps. The
chip's bump lands over those two straps and its overhang lies outside
the block (integration notes). We keep the column at 2 um, because
each rail then has a column within about 50 um of every point of the
band. The array of release 1.1 had the same west column, and its IR
figures are under "IR budget".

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
partitions' netlists and parasitics (``make flat-timing``).

The partition's ring ports get 5 ns outside, as at the top, and every
port gets 2.5 ns in shift and capture. At placement, with ideal clocks
at SS and 5% OCV, the partition meets ``core_clk`` with +76 ps after the
constraint fixes. This is an estimate, and the top's current figure is
kept in ``runs/runs.rst``.

The shift and capture figures bound the partition's own side only and
are not a split of the window that a crossing path has. In capture
every group runs on ``scan_clk0``, so a crossing path has 5 ns less
150 ps and 2.5 ns on each side fits. In shift the stagger shortens the
window of a path from group ``g`` to group ``g + 1`` to 1 ns less the
150 ps uncertainty, 850 ps.

.. list-table:: Crossing paths with 850 ps in shift
   :header-rows: 1

   * - path
     - groups
   * - dealer and merger to ``u_dematch0`` (``amp_*``, ``deal_enable``,
       ``word_ready``)
     - 0 to 1
   * - ``u_dematch3`` to the merger (``word_*``)
     - 4 to 0 of the next period
   * - ring, from the top's node to ``u_dematch0`` and from each
       partition to the next
     - ``g`` to ``g + 1``

The other copies' crossings get 2 to 4 ns, but the partition is
hardened once, so its ports have to suit the copy with 850 ps. Two
kinds of path have no top register at all. The ``ring_out_*`` ports
leave the block from ``u_dematch3``, and the north partitions'
``scan_in`` and ``scan_out`` run through the vertical channel as
buffered feedthroughs. On these paths the partition's budget alone
takes the 2.35 ns that the top's constraints leave inside the block,
and nothing is left for the wire to the block's pin. The partition's
budgets therefore close none of these paths. The top's sign-off times
each of them whole in shift, through the partition's timing view, and
flat timing (``make flat-timing``) times them again with the
partitions' netlists and parasitics in func, shift and capture at SS
and FF.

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

At both levels every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF, in every mode. The load is about 55 um of wire at
0.173 fF/um plus one buffer input, which covers a partition port's run
through the crossing and a top port's run to a neighbour's first
buffer.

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
in alternate columns at 50 um, each rail has one bump per 2 x 50 x 50 =
5,000 um2, 12 bumps per rail over the two-lane die. That is twice the area
per bump of the case in the kit's notes that read 1.3%, and the die
runs near 2 W/mm2, so the top would have read about 3%. The partition's
0.6% was about three times what a block of its size drops from its
pins to its cells, so we moved 0.2% to the top. The top's share stays
the hard one. We therefore run M9 straps through every bump column
over a dense M8 mesh of both nets, make M7 dense over the partitions,
spread the deinterleaver's register files over different bumps, and
check IR on every routed level.

The table gives the measured drops, VDD then VSS. Sign-off's ir check
takes the functional workload's power from the testbench's activity,
and ``make ir-shift-dematch ir-shift-palatka`` takes the shift
workload. Both feed the top from the M9 straps under the bumps, as
built. Every figure includes the SRAMs at the figures below and rests
on their typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - level and workload
     - release 1.1, four lanes (runs 32 and 33)
     - release 2.0, two lanes
     - limit
   * - partition, functional
     - 0.184% / 0.136%
     - 0.201% / 0.191% (run 36)
     - 0.4%
   * - partition, shift
     - 0.059% / 0.055%
     - 0.056% / 0.055% (``make ir-shift-dematch``)
     - 0.4%
   * - top, functional
     - 1.45% / 1.58%
     - 1.82% / 1.57% (run 42)
     - 2.0%
   * - top, shift
     - 0.266% / 0.292%
     - 0.531% / 0.252% (``make ir-shift-palatka``)
     - 2.0%

Release 1.1 had the same west column at x = 2 um, with its rows at y =
29.76 + 50 j um. The array first started at 25 um, where the band's
north end lay 75 um from the nearest VSS column, and sign-off read
2.88% on VSS. Moved to 2 um, it read 1.89% (``runs/palatka-signoff.rst``).

SRAM power
~~~~~~~~~~

The specification gives SRAM power for IR at full access. In shift it
is a tenth of these figures. The table is for two lanes, and each
further lane adds 8.0 mW to the block at full rate.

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
- Hold is repaired once, on global routes, with a margin of 6 ps in the
  partition and 10 ps at the top (from release 1.1). Nearly all the
  partition's hold cells sit on scan links, and at 10 ps the margin, not
  the links, set their number (``runs/area-power-1.1.rst``).
- The hold-cell area is measured on each routed level
  (``scripts/check_cells.tcl``): in release 1.1 3.54% in the partition
  (2,116 cells) and 4.50% at the top (2,862 cells), from 4.44% and 4.15%
  in release 1.0.

Metal-only change of release 2.1
--------------------------------

Release 2.1 makes the four error counters saturate: ``DEAL_COUNT``'s
``frames_dropped``, ``beats_dropped`` and ``frames_aborted`` at the top,
and ``STATUS.frames_bad`` in each partition. Each holds at 0xFFFF until a
core reset, because an error counter that wraps under-reports (interface
reference, "Event counters"). ``frames_dealt`` and ``frames_done`` keep
wrapping. No cell is added, so the chains stay as they are. At the top
three spare flops, already in the chains, now hold the counters' full
flags.

The change is made by metal alone on the routed base of 2.1. The base's
RTL, bench and scripts stay as they signed off, and ``make`` rebuilds its
databases from them. ``eco/`` holds the change: a patch of the RTL, a
patch of the bench that only adds (its saturation run), a patch of the
design files that lists that run, unit benches of the dealer and of the
partition's register block, and the change's description per level.
``make eco`` applies the patches to a copy of the repository, synthesizes
the patched RTL as the reference of the change's equivalence, and runs
``flow/spare_eco.tcl`` on each level's routed base. The script rewires
spare cells only. No cell is added, moved or removed, and sign-off's
``[frozen]`` check holds the base layers, placement, clock tree, pins,
outline and ports against the base.

The kit's scan flop has only ``QN``, so "all ones" is a NOR of the
``QN`` pins, four ``NOR4`` and a ``NAND4``. That wide term then blocks
the increment at an early point of it, never at the late one: for
``frames_dropped`` the increment is ``new_frame && !deal``, and the block
joins ``new_frame`` before it meets ``deal``. The blocked net replaces the
point only at loads whose outputs reach nothing but the counter, which
the script proves by tracing. ``frames_aborted`` needs two points,
because its increment reaches the lowest bit and the carry terms by
different gates.

In a partition the wide term, "open", blocks the point directly: a
point that reads low (a ``QN``) becomes ``BUFx4(NAND2(INV(point),
open))``. The counter's increment reaches every bit there, and the
change keeps 207 ps of setup at the counter.

Each of the dealer's counters is a 16-bit ripple incrementer, so a wide
term in front of it misses timing: it is ready about 400 ps after the
clock, and the chain behind the early point takes about 480 ps at SS.
At the top a spare flop therefore registers ``high = &count[15:1]``
every core clock cycle, and the increment is blocked when ``high`` and
bit 0 are both set. The count only holds, adds one or clears at a core
reset, so after a core reset ``high && count[0]`` equals ``count ==
16'hffff`` in every cycle, and the function at the ports is that of a
compare. The join is one ``OAI22`` with one input tied low,
``!((bit0_QN | flag_QN) & point)``, from the cluster nearest the point's
loads, with an ``INV`` after it where the point reads high at an event
and before it where it reads low. The flag's spare flop keeps its clock,
scan input and scan enable, and its D takes the wide term through an
``INV``. A ``NOR4`` or ``NAND4`` farther than 8 um from its counter
drives its wire through the ``BUFx4`` of its own cluster, because the
smallest four-high stacks left 0.52 ns edges on those wires at SS, over
the 0.32 ns limit.

.. list-table::
   :header-rows: 1

   * - counter
     - early point
     - spares
   * - ``frames_bad``
     - ``QN`` of the packer's ``frame_bad`` register
     - 8
   * - ``frames_dropped``
     - ``new_frame``
     - 11, a flop and two buffers among them
   * - ``beats_dropped``
     - ``stray_beat``
     - 11, a flop and two buffers among them
   * - ``frames_aborted``
     - ``QN`` of ``frame_dealt``, and the AND of ``new_frame``,
       ``frame_dealt`` and ``frame_open``
     - 16, a flop and five buffers among them

The routed change leaves +150.2, +162.2 and +109.9 ps of setup at SS at
the three counters' D pins on the flow constraints, against -68.6 ps at
``frames_aborted`` for the best mapping that kept the wide term in the
path (``runs/eco-2.1.rst``, attempts 1 to 6).

Error counters in the RTL of release 2.2
----------------------------------------

Release 2.2 is a new base, and the saturating counters of 2.1's change
are part of its RTL (interface reference, "Event counters"). The dealer
keeps 2.1's form: a register per error counter takes ``&count[15:1]``
every core clock cycle, and the increment is blocked when that flag and
bit 0 are both set. The flag registers are on the dealer's ungated
``clk`` and have no reset, so a core reset of one edge while a counter is
saturated leaves the flag at 1 over a count of 0, and bit 0 keeps the
count open. The partition's ``frames_bad`` blocks its increment with a
compare against 0xFFFF, as the register block's timing allows. The flags
are ordinary registers that synthesis maps and scan stitches, so the
chains grow by three flops at the top.

The unit benches of the dealer and of the register block
(``tb/dealer_count_tb.sv``, ``tb/regs_count_tb.sv``) drive one event a
cycle to the bound and run in sign-off beside the level's bench. The
dealer's bench also holds each flag, in every cycle, to bits 15 to 1 of
the count a cycle earlier (define ``DEALER_COUNT_FLAGS``). ``make
count-units`` runs both benches in the two simulators, and ``make
test-count-mutants`` shows them failing on release 2.0's wrapping
counters and on six bad forms of the flag (``tests/cases/count_bound``,
``tests/cases/count_flag``).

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
       at both ends, LLR pins on M3 within the band
   * - Stagger boundary in shift
     - No chain crosses a group, and ``scan_en`` changes only in pause
       cycles, 2.5 ns ahead of the next edge. Functional paths across
       the stagger have 850 ps and are timed whole at the top and flat
   * - Capture across five groups
     - One capture clock, ``scan_clk0``, reaches all groups through
       the top's clock muxes
   * - Shift power on a functional grid
     - Shift IR checked at every level from the first full pass
   * - IR at the top's 2.0%
     - M9 straps through every bump column over a dense M8 mesh of
       both nets, dense M7, IR checked on every routed level. At two
       lanes the top's VDD drop is 1.82% (run 42), with its worst point
       in ``u_dematch2``, 92 um from the east-most VDD column, because
       the array keeps its origin on the narrower die. A VDD column
       nearer the east edge would need a bump origin other than the
       band's, which the chip's bump array decides
   * - Horizontal top wiring
     - Dealer and merger at the channel crossing, only ``out_*`` along a
       channel
   * - Scan pins at the vertical channel's south mouth
     - Pins on M3 at one track, clear of the M5 strap pairs, and scan
       clocks in the band. The mouth has about 219 usable tracks for
       its 155 pins, room for eight more chains per partition
   * - Top's cells in the west band (35 um planned, 50 um built)
     - Settings copied per half of the demapper, a reset stage per
       unit, and hold-buffer area measured after the first hold repair
   * - SRAMs as unknown sources in test
     - Test bypass in each SRAM wrapper, with the address and enables
       folded into the captured data
   * - One lane leaves no spare cycle
     - Two lanes taken by the lane rule, as the setting whose block
       comes nearest about 110,000 placed logic cells and 28 SRAMs
       among those that keep the rate. Their lookups leave half the
       slot spare. One lane would need a 200-frame sustained run
       without a lost cycle
   * - A metal-only fix of the dealer's counters
     - The spares of release 2.1 are the kit's smallest cells, one
       ``NOR4`` and one ``NAND4`` a cluster, and the dealer's 16-bit
       counters are ripple incrementers. A wide term in front of the
       increment missed setup by 48.1 ps at best (run 51), so the term
       is registered in a cluster's spare flop, which takes it off the
       increment's path. From release 2.2 the registered flag is part
       of the RTL
   * - Cell power of the block with spare cells
     - Release 2.1's base drew 29.68 mW of cell power in the block
       against the 29.30 mW target, from the spare flops' clock and a
       deeper tree over the clusters. Release 2.2 puts the spare flops
       behind clock gates and the spares after the tree, and draws
       29.23 mW (``runs/release-2.2.rst``). The margin is 0.07 mW, and
       the top's logic rose by 1.15 mW with the 100 ps slew limit, so a
       later change that adds power at the top may cross the target
   * - Timing is signed off without crosstalk
     - Sign-off has no crosstalk analysis, and the layout's own
       crosstalk repair has been off since release 1.1. From release 2.2
       ``make crosstalk`` bounds what coupling can add with switch
       factors from the nets' edges. The bound does not close: in 2.2 the
       top's setup reads -114.7 ps and its hold -163.4 ps under it,
       mostly from the clock spread on the top's long trunks
       (``runs/crosstalk-2.2.rst``). The integration notes give the
       paths for a crosstalk-aware timer