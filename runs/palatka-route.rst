Top level to GDS (runs 20 to 24 and 26)
=========================================

These runs took ``palatka`` from its placed trial netlist through the clock
tree, global and detailed routing, fill and the GDS merge, on the routed
partition's views. Each was judged at global route first, and detailed
routing started only once global routing had no overflow to speak of. All
runs used eight threads and the committed flow of the day. Timing is the
flow's own unless a mode is named, and then it is the top with the
partition views and the flow's extracted wires, one mode per session, over
SS and FF.

Partition views
---------------

The views used to come from the placed partition, with ideal clocks. The
top's tree could then not allow for the partition's own clock latency.
They are now written from the routed partition, with its extracted wires
and propagated clocks, one corner per session and without the port
drivers. The Liberty gives the partition's clock pin a
``max_clock_tree_path`` of 292 to 314 ps at SS, which the top's tree
builder balances against: the top's registers sit about 260 ps later than
the partitions' clock pins.

The first detailed route stopped with no access point on 446 partition
pins (DRT-0073). The LEF blocked every used layer over the whole block,
pins included. The LEF now keeps the real shapes within 1 um of the edge
and merges them further in, which left 288 pins without access. Those
were pins off the top's tracks: the copies were placed at exact
positions, and the mirrored copies' M6 pins could not be aligned at all
(MPL-0005). The partition now has pins on one layer per direction (M4 and
M5), and the copies are placed on the top's tracks.

Congestion
----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route overflow (total, worst edge)
     - note
   * - 20
     - first route, 35 um band
     - 52,798, 5
     - 736 nets across the north vertical channel, 3,300 hold buffers
   * - 21
     - delay cells for hold
     - 49,114, 6
     - 1,088 nets for 778 tracks out of the band
   * - 22
     - band 50 um
     - 10,639, 5
     - 500 nets for 375 tracks at the horizontal channel's mouth
   * - 23
     - soft blockage over the channel's west part
     - 74, 3
     - rows 55% full

The top's cells, about 5,000 um2, did not fit a 35 um band (about 4,600
um2 of rows beside the register files), and the placer spread the
demapper into the horizontal channel. Every net between the two parts
then had to leave the band through the channel's 10 um, which holds about
375 horizontal tracks on M2, M4 and M6. A region that held the
demapper's named cells in the band closed the band to every other cell
(GPL-0301), so the band was widened and the west part of the channel got
a soft blockage instead.

Hold repair
-----------

The top's hold repair first used only buffers, since the flow bans every
``*xp*`` cell. It added 3,300 of them (run 20), most on the 76 partition
scan inputs, which the SDC times from the ideal edge while the
partitions' flops see it 460 to 580 ps later. With the kit's delay cells
allowed in hold repair only (``repair_hold`` in ``flow/procs.tcl``) it
added 1,548, and the routed top now has 3,059 hold cells, 4.0% of its
cell area.

Router faults
-------------

.. list-table::
   :header-rows: 1

   * - change
     - faults left
     - main kinds
   * - pins on tracks
     - 3,378
     - V6 cut spacing on the supply (1,896), M4 at the register files' pins (1,163)
   * - register files between M5 tracks
     - 2,101
     - V6 cut spacing on the supply
   * - M8 straps 1.6 um
     - 2,001
     - V6 cut spacing on the supply
   * - partition grid with a halo
     - 86
     - pins at the die edge against strap ends
   * - top pins on M3 and M4
     - 22
     - M3 pins on the rails' via stacks
   * - pins clear of the M5 strap pairs
     - 4
     - one register file pin
   * - resets by the partitions
     - 0 to 1
     - one M4 spacing fault at a partition corner in some runs

- The register files' pins are 24 nm wide at the macro edge, 48 nm from
  the supply bars. With an M5 track over a pin the router dropped a via
  on it whose M4 patch reached the bars. The files' west edges now sit
  half a pitch between M5 tracks.
- Where a partition's M6 supply pin lay under the core grid's M6 strap,
  both grids put a via array on the same crossing with M7, 8 nm apart.
  The partition grid now has a halo, and the core grid stops short of the
  partitions.
- Pins on M5 and M7 met the straps' ends at the die edge. The top's pins
  are now on M3 and M4, which have no straps, one track apart.

Constraints
-----------

The first routed top met func but read -3.1 ns in shift. Its flow SDC
aligned the scan clocks, and its shift SDC timed ``rst_n`` and
``ring_rst_n`` on ``scan_clk0`` into partitions that shift up to 4 ns
later. The shift SDC now holds both resets released, as rule 3 of the
protocol in the specification says, and times ``ring_out_*`` on
``scan_clk4``. The flow SDC staggers the scan clocks as shift does, and
cuts the relations between a partition's group clock and ``scan_clk0``
through the scan ports, the resets, ``scan_en`` and ``test_mode``, which
no mode has. With the clocks aligned, hold repair had padded the credit
return from the partitions with about 500 ps of delay cells, which then
broke setup across the stagger.

After these changes, on the routed top with the partition views (run 26,
commit ``801b850``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - hold WNS (ps)
   * - func
     - +46.7
     - +9.5
   * - shift
     - +175.2
     - +7.0
   * - capture
     - +352.0
     - +7.0

The partitions' own paths are not in these figures, since the views
leave them out. Flat timing across the hierarchy is the project's own
check (``make flat-timing``).

What was not checked here
-------------------------

The top's SRAMs and the partition views are typical-only or abstract, so
these figures are estimates. The die's aspect is 1.57:1, not 1.5:1,
because the partition outline was derived for the 35 um band.
