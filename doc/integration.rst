Palatka-PSD integration notes
=============================

A Palatka-PSD block serves four of the DSP's 128 symbol lanes, so the
chip places 32 copies, copy ``n`` taking lanes ``4n`` to ``4n + 3``.
Each copy is a hard macro with signal pins on all four edges, power
straps up to M9, a 1.0 GHz core clock, a 100 MHz register ring
and five shift clocks for test. These notes say what the chip must
provide and how to bring a copy up. The ports and registers are defined
in the interface reference (``doc/interface.rst``), and the sizes and
budgets are derived in the specification.

Placement and power
-------------------

The block's outline in release 2.0, with two bottom lanes, is 294.030 x
196.560 um, derived in the specification (section "Outline at two
lanes"). Each partition inside it is 117.072 x 93.420 um. Release 1.1,
with four lanes, measured 314.334 x 209.520 um. The chip should take
the outline from the hand-off LEF. The edges face the block's
neighbours in the data flow.

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - ports
   * - west
     - carrier recovery
     - ``sym_*``
   * - north
     - FEC decoder, both directions
     - ``llr_*``, ``fec_*``
   * - east
     - client framer
     - ``out_*``
   * - south
     - ring controller and tester
     - ``ring_*``, resets, clocks, scan and test controls

All four edges carry signal pins, so copies do not abut. The pins of an
edge are grouped in short segments, and the chip's routing must reach
each segment from outside the block. With the present outline the
segments are these:

- ``sym_*`` on the middle 60% of the west edge, 39.3 to 157.2 um from
  the south,
- ``llr_*`` within the west 50 um of the north edge, and ``fec_*``
  between 167.1 and 177.0 um from the west,
- ``out_*`` on the east edge, 93.4 to 103.1 um from the south,
- on the south edge, the ring, ``ring_clk``, all five scan clocks, the
  test controls and the top's scan ports within the west 50 um, and
  ``clk``, both resets and the partitions' scan ports between 167.1 and
  177.0 um from the west.

The pins keep their number and edge from release 1.1. The south edge
carries 235 pins on M3, of which 155 sit in the 10 um segment of the
vertical channel. The block uses M1 to M7 for signals and M8 and M9
for its power straps over its whole area, so no chip wiring may cross
it.

The block is fed from a bump array over its whole area. The bumps are
16 um wide at 50 um pitch from (2, 23.28) um, with VDD in the even
columns (x = 2, 102, 202 um) and VSS in the odd ones (x = 52, 152, 252
um), and three M9 straps, 1.6 um wide and 6.4 um apart, run under every bump. The west column's bumps reach 6 um past the block's west edge (x = -6 to 10 um), and only two of their straps (x = 2.0 and 8.4 um) lie inside the block, so the chip's bump array must allow for that overhang west of the block. The array sits 2 um from
the west edge so that each rail has a column within 52 um of every
point of the west band, the block's densest part
(``runs/palatka-signoff.rst``). The four bump rows (y = 23.28, 73.28,
123.28 and 173.28 um) stand 23.28 um from the north and south edges.
The east-most VDD column lies 92 um and the east-most VSS column 42 um
from the east edge. The chip's bump array must land on the block's
straps with the same VDD and VSS phase, so copies must be placed at
offsets that are multiples of 100 um east to west and of 50 um north to
south. With the two-lane outline a pitch of 400 x 250 um, for example,
leaves channels of 106.0 um and 53.4 um between copies. A pitch of 300
um would leave only 6.0 um between copies for the wiring to the west
and east pins. The block's IR budget (3% at 1.25 times the workload power)
runs from the bump to the cell, and any drop ahead of the bumps belongs
to the chip.

At two lanes the SRAMs take 70 mW at full access: 14.5 mW in each
partition and 3.0 mW in each deinterleaver file. In the functional
workload at TT a copy draws 103.34 mW in all (sign-off run 58 of release
2.1; 101.94 mW in release 2.0, 119.99 mW at four lanes in release 1.1).
Its static IR drop from bump to cell in that workload is at most 1.856%
on VDD and 1.471% on VSS from bump to partition pin (run 58), plus at
most 0.23% inside a partition (run 57),
against the 2.4% that the budget leaves at the measured power. These figures rest on typical-only SRAM views, so they
are estimates. In shift the SRAMs take a tenth of their figure, but all
flops toggle at 200 MHz, so shift power must be checked separately
against the chip's test supply.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
     - used in
     - note
   * - ``clk``
     - 1.0 GHz
     - DSP core clock
     - func
     - the constraints' 30 ps setup uncertainty must cover the
       clock's jitter
   * - ``ring_clk``
     - 100 MHz
     - ring controller
     - func
     - asynchronous to ``clk``, may come from any source. ``clk`` must
       run at least 1.25 times as fast as ``ring_clk`` (10 times at the
       nominal clocks). With a slower ``clk`` an answer can carry the
       data of an earlier access.
   * - ``scan_clk0`` .. ``scan_clk4``
     - 200 MHz
     - tester
     - shift, capture
     - hold low in functional use

All data interfaces are synchronous to ``clk`` at the block's pins. The
block assumes that the chip uses at most the following part of the
cycle outside it, measured from the clock edge at the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the block
   * - ``sym_*`` in
     - 400 ps
   * - ``fec_*`` in, ``llr_*`` out
     - 450 ps each way
   * - ``out_*`` out
     - 550 ps
   * - ``ring_*`` in and out (``ring_clk``)
     - 5 ns
   * - every port in shift and capture
     - 2.5 ns

With these budgets the worst setup slack of the routed block at SS is
+43.3 ps in func, +128.7 ps in shift and +442.9 ps in capture, with
release 2.1's change (sign-off runs 56 and 58; release 2.0's worst over
every mode was +40.8 ps, in shift).

No interface has backpressure. The FEC decoder must take an LLR beat
in each cycle where ``llr_valid`` is 1, and the framer a word in each
cycle where ``out_valid`` is 1. At full rate a copy sends 23 words per
64 cycles, so ``out_*`` is about 36% busy.

Port drivers and loads
----------------------

The block is timed with every input driven by a ``BUFx4_ASAP7_75t_R``
and every output driving 10 fF, in every mode. The load is about 55 um
of wire at 0.173 fF/um plus one buffer input, so the chip should buffer
or register each port within about 55 um of its pin. A chip-side driver
weaker than this, or a load above it, invalidates the port budgets
above.

Crosstalk
---------

Sign-off times the block without crosstalk analysis, and the layout's
own crosstalk repair has been off since release 1.1. That repair served an
edge-rate target of the router's own, which no Liberty or SDC limit
sets, and in release 1.0 it had put 7,741 buffers on short nets of the
band. The block's timing margins therefore include no coupling delay
or noise. The nets most exposed are the top's long ones, which run
along the band and the channels beside many others.

From release 2.2 the project estimates what coupling can do with a
bound (``make crosstalk``, ``runs/crosstalk-2.2.rst``). Each coupling
capacitor is grounded on each side with a switch factor from the two
nets' edges at SS (late 3 and early -1 where a significant neighbour
switches faster than 0.8 of the victim's edge, else 2 and 0), and the
late and early SPEFs are timed as sign-off times the block. Setup keeps
the clock nets at factor 1 and adds each clock's late-minus-early
spread to its uncertainty. The bound is a ramp model: it takes every
neighbour at its worst time, ignores timing windows and says nothing of
glitches on quiet nets, so it is an estimate and not a crosstalk
sign-off. It does not close on 2.2. On the signed-off layouts (runs 60
and 61), with signal edges repaired to 100 ps, it reads (ps, worst over
the modes):

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at SS
     - hold at FF
     - slew misses
     - clock spread on setup
   * - ``dematch``
     - -25.8 (func)
     - -49.4 (shift, capture)
     - -29.4
     - 0
     - 51.4 (``core_clk``), 64.8 (``scan_clk``)
   * - ``palatka``
     - -114.7 (shift), -109.8 (func)
     - -163.4 (capture)
     - -123.3
     - 2
     - 148.2 (``core_clk``), 213.0 (``scan_clk0``)

The top's losses come mostly from the coupling on its long clock trunks
(the spread) and from data nets of about 100 to 150 ps edge that are 60%
to 80% coupling. A chip that places the block beside fast aggressors
should time the top's register read-back (``u_top_regs`` to
``cfg_rdata``), the merger's ``word_ready`` and the scan inputs' first
links with its own crosstalk-aware timer. The flat sessions of the bound
do not run yet.

The slew repair of 2.2 split most of the top's long nets: its layout
(run 61) has 14 signal nets longer than 100 um with 1,812 um of wire and
12 clock nets with 1,704 um, against 95 and 7 in 2.1. Their coupling is a
median 77% of the signal nets' wire capacitance and 21% of the clock
nets'. The slowest edge at SS is 154.0 ps on a signal net (``net5569``)
and 91.5 ps on a clock net (``clknet_0_scan_clk0``), against the 320 ps
limit (``make long-nets LONG_NET_SLEWS=1``).

The changed top of release 2.1 (the layout of sign-off runs 51 and 53)
has 95 signal nets longer than 100 um of wire, with 11,052 um between
them (M2 15%, M3 6%, M4 26%, M5 12%, M6 29%, M7 12%), and 7 clock nets
with 906 um. Their slowest edge at SS is 212.0 ps, on ``net3775``,
against the 320 ps limit, and every one keeps at least 108 ps of
margin. No x1 cell drives one. Five x2 cells do, and four of them
(``net5761``, ``net4324``, ``net4325``, ``net4326``) have edges above
150 ps; those are the first to check in a crosstalk-aware timer
(``make long-nets LONG_NET_SLEWS=1``). The figures below are those of
release 2.0.

The routed top of release 2.0 (commit ``c9d4f7b``, the layout of sign-off
runs 42 and 46) has 167 signal nets longer than 100 um of wire, with
19,921 um between them, and 15 clock nets with 2,051 um, 92% of it on
M6 and M7. The signal nets use every routing layer of the top:

.. list-table::
   :header-rows: 1

   * - layer
     - wire (um)
     - share
   * - M2
     - 2,804
     - 14%
   * - M3
     - 1,493
     - 8%
   * - M4
     - 4,199
     - 21%
   * - M5
     - 2,734
     - 14%
   * - M6
     - 5,533
     - 28%
   * - M7
     - 3,158
     - 16%
   * - all
     - 19,921
     - 100%

We took their load slews from sign-off run 42 at SS, in a timing session
of our own on exactly that run's database, libraries, SPEF and effective
SDC of the functional mode, which gives the run's own worst slew of the
whole top on the same pin. The slowest edge on a long net is 280.3 ps,
on ``net3211``, against the Liberty limit of 320 ps. That net is 317 um
long with one load and a BUFx24 driver, and 187 um of it run on M7. It
is the only long net above 200 ps, and the next slowest is
``ring_in_valid`` at 180.7 ps.

.. list-table::
   :header-rows: 1

   * - worst load slew at SS
     - long signal nets
   * - above 50 ps
     - 167
   * - above 80 ps
     - 161
   * - above 100 ps
     - 149
   * - above 150 ps
     - 29
   * - above 200 ps
     - 1

No long net is driven by an x1 cell. Seven are driven by x2 cells, and
six of those have edges from 151 to 178 ps. The clock nets' edges are
at most 87.7 ps.

Coupling makes up most of these nets' capacitance. In the SS parasitics
it is a median 69% of a long net's wire capacitance, and more than half
on 154 of the 167. Sign-off counts it as capacitance to ground, so a
neighbour switching the other way can slow an edge well beyond the
figures above. An integrator who times the chip with a crosstalk-aware
timer should check these nets first, with the routed parasitics of the
hand-off. ``make long-nets LONG_NET_SLEWS=1`` lists each one with its
wire per layer, driver, fanout, slowest load, slew, limit and coupling
capacitance.

We did not add a length or slew guard to the layout. No long net has a
weak driver, and every one keeps at least 39.7 ps of slew margin. A
trial with a 100 um wire-length bound in the top's repair left 113 long
nets and a 330 um single-load net with a BUFx24 driver, because those
nets run around the partitions, where the placement's estimate sees a
straight line (``runs/release-2.0.rst``).

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain.
Both are active low and may be asserted at any time, apart or together
and in any order. Each level asserts them asynchronously and releases
them through two-flop synchronizers inside, and the top's units take
the core reset through one more stage each, so the chip needs no reset
synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - what the chip does afterwards
   * - ``rst_n`` alone
     - Clears the datapath and the core-domain registers, so
       ``ENABLE`` is 0 and frames are dropped. Tables survive.
     - Reprogram the registers (steps 4 to 6 below), not the tables
   * - ``ring_rst_n`` alone
     - Clears the ring nodes and any packet in them. The core domain
       runs on.
     - Repeat any access that got no answer

From the first rising edge of ``clk`` at which ``rst_n`` is low, no
data input is taken and no output is valid, and a frame then leaving
``out_*`` ends without ``out_last``. The first beat taken after a core
reset is the one sampled at the fourth rising edge of ``clk`` after
``rst_n`` rises. The ring accesses that a core reset refuses are given
in the interface reference under "Register ring". From the first
rising edge of ``ring_clk`` at which ``ring_rst_n`` is low,
``ring_in_valid`` is ignored and ``ring_out_valid`` is 0. In test
mode the synchronizers pass both resets straight through. The tester
holds them high during shift and may drive them in capture.

Register ring
-------------

The ring runs from ``ring_in_*`` through the top's node (hop 0) and the
partitions ``u_dematch0`` to ``u_dematch3`` (hops 1 to 4) to
``ring_out_*``. A packet is 7 beats of 16 bits, followed by at least
one idle cycle. Its first beat carries ``write``, ``bcast`` and a
``hop`` count, which each node that passes a request other than a
broadcast on decrements. The node that sees hop 0 performs the access
and sets ``resp`` and ``done``, and ``err`` if it refused. Each node
delays each beat by 16 ``ring_clk`` cycles, so a packet leaves
``ring_out_*`` 5 x 16 = 80 cycles (800 ns) after it entered. A packet
that comes back with ``done`` 0 reached no node that would perform it.
The field layout is in the interface reference under "Register ring".

As an example, writing 1,452 to ``PAYLOAD_BITS`` of ``u_dematch2``
(hop 3, address 0x001) is the packet below. The top's node,
``u_dematch0`` and ``u_dematch1`` each pass it on with the hop one
less, ``u_dematch2`` performs it, and it comes back with beat 0 at
0xC000 and beat 6 at 0x0002.

.. list-table::
   :header-rows: 1

   * - beat
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - request
     - 0x4C00
     - 0x0001
     - 0x05AC
     - 0x0000
     - 0x0000
     - 0x0000
     - 0x0000

The hop field has three bits, so one ring reaches at most eight nodes.
The rings of several copies therefore cannot be chained and addressed
by hop, and each copy needs a separate ring from the controller.

A write with ``bcast`` 1 and hop 0 is performed by all four partitions
and passed on by the top. If any partition refuses it, the packet
comes back with ``err``. A broadcast read is refused.

A refused access changes nothing and must be repeated. The one
exception is a refused write that a core reset overlapped, which may or
may not have taken place. Writes are idempotent, so repeating is always
safe. A node refuses an access to a table while its partition is not
idle, an access that a core reset overlaps at the edges given in the
interface reference, and an access to an unmapped address, a write to a
read-only register or a write of ``DELAY`` with a zero field. We send
one packet at a time and wait for its answer, which also tells us at
once whether to repeat it. Loading all tables that way takes 640
packets of about 88 ring cycles, about 0.56 ms.

Bring-up
~~~~~~~~

After both resets the partitions are idle, because ``ENABLE`` is 0, and
the tables hold whatever they held before. The order is:

1. Read ``ID`` at hops 0 to 4 (0x5053_4430 at the top, 0x5053_4431 in
   each partition) to check the ring, and ``LANES`` in one partition
   (2 in this release).
2. Load the bottom table (0x100 to 0x1FF), the middle table (0x200 to
   0x2FF) and the top table (0x300 to 0x37F) by broadcast while the
   partitions are idle. Repeat any packet answered with ``err``.
3. If required, read the tables back in each partition through the
   per-copy windows (0x800 and 0x900 for the two lanes, 0xC00 and
   0xD00 for the walkers) and at 0x300.
4. Write ``PAYLOAD_BITS`` in each partition, at most 1,984. The reset
   value, 1,452, suits the shipped code.
5. Write ``DEMAP_CFG``, ``PRIOR_X``, ``PRIOR_Y`` and ``DELAY`` at hop 0.
   A ``DELAY`` write restarts the deinterleaver's fill, so it belongs
   before the symbol stream is used.
6. Write ``ENABLE`` to 0xF.

To change a partition's tables in service, clear its ``ENABLE`` bit,
read its ``STATUS`` until ``idle`` is 1, write its tables at its hop,
and set the bit again. Note that frames keep their fixed slots, so
while partition ``k`` is disabled every fourth frame is dropped and
counted in ``frames_dropped``.

Test
----

Test uses ``test_mode`` = 1 throughout, with ``scan_en`` = 1 in shift
and 0 in capture. There are five shift groups, each with a clock.
Group 0 is the top on ``scan_clk0`` and group ``k + 1`` is
``u_dematch<k>`` on ``scan_clk<k+1>``. The low ``TOP_CHAINS`` bits of
``scan_in`` and ``scan_out`` are group 0's chains, and each following
slice of ``DEMATCH_CHAINS`` bits belongs to the next partition. With
19 top chains and 19 per partition, ``scan_in`` and ``scan_out`` are 95
bits wide. No chain crosses a group. From release 2.1 the partitions'
chains hold 314 to 315 flops and the top's 314, the spare flops
among them (section "Spare cells and metal-only changes"), and a load
takes as many shift cycles as the longest chain holds flops. The chain
definitions in the hand-off give each chain's ports, length and flop
order. ``clk`` and ``ring_clk`` are not used in test
and should be held low.

The tester keeps three rules. ``scan_en`` changes only in a pause cycle, while all scan clocks are low and at least 2.5 ns before the next rising edge of any scan clock, the capture edge comes at least one full period after every group's last shift edge and a full period before the first unload edge, and ``rst_n`` and ``ring_rst_n`` stay high for
the whole load and unload. In capture the top clocks all groups
from ``scan_clk0``, so ``scan_clk1`` to ``scan_clk4`` stay low. The
waveforms below keep the three rules with one pause cycle on each side of
the capture cycle. Times are from the start of each 5 ns tester cycle.

.. list-table::
   :header-rows: 1

   * - tester cycle
     - ``scan_en``
     - ``scan_clk0``
     - ``scan_clk<g>``, g = 1 to 4
     - inputs and outputs
   * - shift (load or unload)
     - 1
     - high 0 to 2.5 ns
     - high ``g`` to ``g`` + 2.5 ns, group 4 until 1.5 ns of the next
       cycle
     - group ``g``'s scan inputs change between ``g`` and ``g`` +
       2.5 ns, its scan outputs are strobed after ``g`` + 2.5 ns and
       before its next rising edge
   * - pause
     - falls at 2.5 ns
     - low
     - low once group 4's pulse ends at 1.5 ns
     - held
   * - capture
     - 0
     - high 0 to 2.5 ns
     - low
     - inputs change between 0 and 2.5 ns, outputs strobed between
       2.5 and 5 ns
   * - pause
     - rises at 2.5 ns
     - low
     - low
     - held

In this sequence the capture edge comes 6 ns after group 4's last
shift edge, and ``scan_en`` changes 2.5 ns ahead of the next clock
edge, which is the budget that the capture constraints give it. A
pattern adds two pause cycles to the load, so its cost is small. The
design is built so that no scan output is unknown after one load, and
no bit should need masking.

Spare cells and metal-only changes
----------------------------------

From release 2.1 both levels carry spare cells in their base layers, so
that a late logic fix can be made in metal and vias alone, with every
placed logic cell within about 13.5 um of a cluster (the figures of
each release are in its README). A cluster holds two ``INVx1``, a
``BUFx4``, two ``NAND2xp33``, two ``NOR2xp33``, a ``NAND4xp25``, a
``NOR4xp25``, an ``AOI22xp33``, an ``OAI22xp33``, an ``XOR2xp5``, a scan
flop ``SDFHx1`` and two tie-low cells. The cells are named
``spare<n>_<function>`` and are ``dont_touch``; an unused combinational
spare has its inputs tied low and its output open.

From release 2.2 the spare flops of neighbouring clusters share a clock
gate ``spare_gate<m>`` (an ``ICGx3``) whose clock pin hangs on a leaf of
the core clock tree, whose ``ENA`` takes ``scan_en`` and whose ``SE``
takes a tie-low of the group's middle cluster. In function the gated net
never toggles, in shift the flops shift with their chains, and in
capture they keep what the load left. They lie in the scan chains like
any other flop, with their D tied low, and the chain definitions in the
hand-off list them in order. The stuck-at coverage counts their faults
apart.

A change that needs a spare flop opens its group's gate by metal: the
gate's ``SE`` moves from the tie-low net to the output of the middle
cluster's spare inverter ``spare<n>_inv0``, whose input is on that net
(``open_gate`` in ``flow/spare_eco.tcl``). The gate's delay then makes
the flop launch and capture later than the registers around it. On the
2.2 layouts measured by the spares check (``runs/spare-gates-2.2.rst``)
the gated clock pins lag the gate's clock pin by 53 to 77 ps at SS (26
to 37 ps at FF) in the partition and 38 to 63 ps at SS at the top, and
lag the mean register clock arrival by up to 107 ps at SS. In the trial
change the opened flop took its D from a register 0.3 um away and missed
hold by 64.9 ps at SS, so a change must budget that lag: a hold delay
on the flop's D (a spare buffer) or a source farther up the tree.

Release 2.1's change (the error counters saturate) is part of the RTL
from release 2.2, so no spare is used in 2.2's base.

The error counters (``DEAL_COUNT`` and the partitions' ``frames_bad``)
are valid after a core reset. At the top each counter stops at all ones
through a flag register that holds bits 15 to 1 of the count a cycle
earlier and has no reset. After a scan load and a switch to the
functional mode without a core reset, a counter loaded as 0xFFFF with
its flag at 0 can wrap once. Every core register needs the core reset
after a scan load anyway, so the chip's test program must apply it
before the counters are read.

Hand-off views
--------------

The Makefile builds all views from a clean checkout. Views that rest
on the SRAMs' typical-only timing views carry a 10% derate on the
macros and are estimates for the paths through them.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - variants
     - note
   * - GDS
     - top with the partitions merged, and the partition
     -
     - metal and pins on the kit's layers
   * - LEF
     - top, and the partition
     -
     - outline, pins, and blockages on the layers it uses
   * - Liberty
     - top, and the partition
     - SS 0.63 V 100 C and FF 0.77 V 0 C
     - timing model of the routed level
   * - netlist
     - top and partition
     -
     - scan-inserted, with the partitions as instances at the top
   * - SPEF
     - top and partition
     - maximum RC for SS, minimum RC for FF
     - from the routed layout
   * - SDC
     - top and partition
     - func, shift, capture
     - the constraints the block was signed off with
   * - scan chain definitions
     - top and partition
     - one file per level
     - each chain's group, ``scan_in`` and ``scan_out`` bit, length
       and flop order
