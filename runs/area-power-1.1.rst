Area and power recovery: release 1.0 against 1.1
================================================

``make breakdown`` (``scripts/cell_breakdown.py``) reads every stage's
database of each routed level and puts each cell in a class by the stage
that first holds it and the name that the stage gave it. Power per class
is the sign-off run's per-instance power (functional workload, TT), and the
cell power of a level is its sign-off power less its macro power. Placed
logic cells leave out taps, end caps, fill and macros. The SRAM figures are
the specification's and rest on typical-only views, so every power figure
here is an estimate.

Release 1.0
-----------

Layout of commit ``9ac787c`` (rebuilt byte for byte at ``d0e5566`` and
``cf9418e``), power from sign-off runs 28 and 29.

``dematch``: 23,405 placed logic cells, cell power 4.88 mW.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - power (mW)
   * - synthesized logic
     - 19,354
     - 3,575.8
     - 2.825
   * - clock-tree buffers and gates
     - 681
     - 146.3
     - 2.005
   * - port buffers
     - 178
     - 12.8
     - 0.014
   * - placement repair
     - 220
     - 21.4
     - 0.004
   * - global-route repair
     - 3
     - 0.2
     - 0.000
   * - hold cells
     - 2,898
     - 174.6
     - 0.035
   * - ECO
     - 0
     - 0.0
     - 0.000
   * - ties and taps
     - 3,480
     - 102.5
     - 0.000

``palatka``: 40,793 placed logic cells, cell power 15.40 mW.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
     - power (mW)
   * - synthesized logic
     - 28,371
     - 4,633.1
     - 10.370
   * - clock-tree buffers and gates
     - 270
     - 72.1
     - 3.051
   * - port buffers
     - 654
     - 52.9
     - 0.132
   * - placement repair
     - 360
     - 35.9
     - 0.020
   * - global-route repair
     - 7,607
     - 613.8
     - 1.559
   * - hold cells
     - 3,229
     - 234.7
     - 0.263
   * - ECO
     - 0
     - 0.0
     - 0.000
   * - ties and taps
     - 4,822
     - 145.0
     - 0.000

Block (the top and four partitions): 134,413 placed logic cells, cell
power 34.93 mW. By sign-off's power groups the partition's cells draw
2.00 mW of clock, 2.68 mW of sequential and 0.20 mW of combinational
power, the top's 3.05, 7.43 and 4.91 mW, and the block's 11.05, 18.15 and
5.71 mW.

"Synthesized logic" holds the cells of the floorplan's database: the
synthesized netlist with its flops swapped for scan flops. Its power at the
top is mostly the demapper's 4,086 free-running pipeline flops (6.1 mW),
which no clock gate can stop without a change of the RTL.

Causes
------

Each class was read from the 1.0 databases and logs, by nets and paths.

The top's global-route buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global-route stage's ``repair_design`` found one slew miss and 229
long wires, and 8,522 nets "into or over blocks that need sharper edges";
it put 7,741 buffers on 7,412 nets. The 7,767 buffers of this class in the
routed database split 7,043 nets of the netlist:

- 386 of them reach a partition's pin and 60 more pass over a partition;
  the other 6,597 stay in the band or a channel. The median net is
  16.5 um long, the 90th percentile 63.7 um and the longest 299 um.
  Every one uses M2 and M3, 6,063 M4, 3,370 M5, 1,684 M6 and 796 M7.
- Their drivers are the demapper's flops and adders and small gates:
  SDFHx1 2,465, FAx1 888, BUFx2 820, INVx1 765, SDFHx2 598, BUFx3 375,
  partition outputs 303.
- What was mended was the edge rate, against the router's own crosstalk
  target of 71 ps, which it applies to every net of a top that holds
  hardened blocks (its messages are quoted in ``tools/README.rst``). No Liberty or SDC limit asked for it:
  the slew, capacitance and fanout misses were one slew and 229 lengths.

So the cause is not the wire estimate round the partitions, the pins, the
place of the dealer and merger by the crossing, the demapper's spread in
the band or M7 over the partitions: it is weak drivers in the band held to
a noise target that sign-off does not set. Sign-off times without
crosstalk. The fix turns the repair's cures against crosstalk off, in
the layout tool's own settings (``tools/layout_settings.tcl``); the
Liberty and SDC limits are still repaired. On the 1.0 netlists alone (trial A) it
left 84 buffers in 77 nets at global routing, took the top from 40,793 to
33,271 placed logic cells, and its cell power from 15.40 to 14.59 mW. The
flops now drive their own wires (their switching rose from 0.41 to
0.91 mW), and the buffers' 1.56 mW is gone.

The partition's hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 2,898 hold cells came 2,012 at the clock-tree stage and 843 at global
routing. By the pin that each chain of hold cells ends at, 2,178 of 2,501
chains end at a scan flop's SI (the shift path), 69 at a D pin, and about
60 at SRAM address, data and write pins. With every hold cell taken out
of the global-route database and the links timed again at FF on
estimated wires, of the 6,061 SI pins 104 miss hold, 260 are under 2 ps,
450 under 4, 740 under 6, 1,184 under 8 and 1,708 under 10 ps. A link is
a QN wired to its neighbour's SI, which meets the SI hold and the 10 ps
hold uncertainty by a few picoseconds. So the repair's own margin of
10 ps decides the count: some 1,600 cells pad links that already meet
hold. Chain order and the balance of the tree between neighbours decide
only the 104 true misses, between flops on different leaf buffers.

At the top 1,261 paths held 3,229 hold cells, 2.6 a path: the clock-tree
stage padded them on estimated wires and global routing padded them
again.

The partition's +1.8 ps hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path runs from ``ring_in_data[1]`` through its port buffer and one
AND2 to the ring node's first stage: 44 ps of data at FF in shift and
capture. The input delay counts from the mean register arrival of
scan_clk (140 ps), but the ring node's registers sit behind the ring clock
mux, whose scan_clk branch the tree balanced with four buffers, and are
clocked at 166 ps. The flow SDC timed the ring ports only against
ring_clk, so hold repair never saw their shift and capture check. The fix
is at that cause and cheap: the flow SDC times every data port against
scan_clk as well, as ``shift.sdc`` and ``capture.sdc`` do. Repair then
pads these ports like every other path.

Power
~~~~~

At TT in the functional workload the block's 34.93 mW of cell power is
17.8 mW of flop internal power (7.0 at the top, 2.7 in each partition),
10.9 mW of clock trees (2.9 at the top, 2.0 in each partition) and the
rest in logic and buffers. In the partition 2,216 of the 6,061 flops are
registers with an enable that synthesis built as a multiplexer before a
flop clocked every cycle: they drew 2.19 mW of the partition's 2.69 mW of
flop power, about 1 uW a flop, against 0.06 uW for the flops behind the
RTL's own clock gates. Most of the ungated clock tree (218 buffers,
1.80 mW of the partition's 2.0 mW) feeds them. At the top 5,237 of 5,874
flops have neither an enable nor a reset, 4,086 of them the demapper's free-running
pipeline, which no gate can stop without a change of the RTL.

Fixes and trials
----------------

Every trial ran the flow to the routed database; power is sign-off's
(``--only power``) on that database, and "cells" are placed logic cells.

.. list-table::
   :header-rows: 1

   * - trial
     - change against 1.0
     - result
     - kept
   * - A
     - noise cures off
     - top 33,271 cells, 14.59 mW (from 40,793 and 15.40)
     - yes
   * - B
     - A's partition, with every data port on scan_clk in the flow SDC
     - partition flow hold at the ECO 8.2 ps (from 5.9); 2,825 hold cells
     - yes
   * - C
     - A and B, with the tree's bound on sink slew raised from 50 to 80 ps
     - partition 4.76 mW (from 4.88), 3,127 hold cells; the leaves still
       aimed at 37.5 ps, as the tree builder reported, so the tree did
       not change: the 0.13 mW is placement noise
     - no
   * - D
     - A and B, hold repaired only on global routes
     - top 2,728 hold cells (from 3,301 in A); partition 2,914 (no gain)
     - yes
   * - E
     - D with margin 6 ps in the partition, pins 2 um off the corner, and
       the layout tool's placement for clock power, which draws registers
       together
     - partition 1,564 hold cells, sign-off hold +3.7 ps; but partition
       4.95 mW and top 15.12 mW, worse than without it
     - margin and pins yes, clock-power placement no
   * - F
     - E without clock-power placement, the tree's leaves aimed at 60 ps
     - 408 clock buffers in the partition (from 584) but clock power
       unchanged (2.00 mW), and 2,298 hold cells at margin 6: the tree's
       power is its wires and sink pins, not its buffers
     - no
   * - G
     - A, B, D, margin 6 and pins, with clock gates in place of the
       partition's register enables (synthesis, sets of eight bits and
       more: 163 gates for 1,184 bits)
     - partition 3.49 mW (flops 1.34 mW, from 2.69), 22,047 cells, sign-off
       setup +66.4 ps and hold +8.0 ps, every check passing but ``record``;
       top 15.39 mW, with 680 flops sized up to SDFHx4 by the repair
     - yes
   * - H
     - G, with SDFHx3 and SDFHx4 barred from the top's repair
     - top 14.60 mW, 33,163 cells, no SDFHx4
     - yes

Three faults came to light on the way and were mended before the runs of
record:

- The clock-gated netlist shrank the partition's derived outline to
  126.252 x 99.360 um, and the die with it. The outline is now frozen at
  its RTL-freeze size, 127.224 x 99.900 um, on which the top's die, pins
  and bump feed points stand; at it the gated netlist fills 55.1% of the
  core at the floorplan.
- The synthesis-inferred clock gates came with their test enable tied
  low. Sign-off's function, equivalence and gate-level checks hold
  ``scan_en`` at 0 and passed; the own scan check (``make scan-dematch``)
  found every chain broken, all 6,061 flops unknown after 654 shifts. A
  step after synthesis (``tools/clock_gate_test_enable.py``) now wires
  those pins to ``scan_en``, and the 19 chains shift through.
- At the top the repair put inverter pairs on five partition scan inputs,
  which the pin regions and the floorplan check took for the top's own
  chains. Both now follow inverters as well as buffers.

Release 1.1
-----------

Layouts of commit ``1479abc`` (runs 32 and 33, both SIGNOFF PASS),
power from those runs. The hold cells that the ECO stage adds on
extracted wires count as hold cells; the ECO added no other cell.

``dematch``: 21,490 placed logic cells, cell power 3.68 mW.

.. list-table::
   :header-rows: 1

   * - class
     - cells (1.0)
     - area (um2)
     - power (mW)
   * - synthesized logic
     - 17,949 (19,354)
     - 3,447.3
     - 1.481
   * - clock-tree buffers and gates
     - 966 (681)
     - 212.0
     - 2.139
   * - port buffers
     - 179 (178)
     - 13.1
     - 0.016
   * - placement repair
     - 202 (220)
     - 20.6
     - 0.004
   * - global-route repair
     - 0 (3)
     - 0.0
     - 0.000
   * - hold cells
     - 2,116 (2,898)
     - 135.5
     - 0.041
   * - ECO
     - 0 (0)
     - 0.0
     - 0.000
   * - ties and taps
     - 3,487 (3,480)
     - 102.8
     - 0.000

``palatka``: 32,779 placed logic cells, cell power 14.58 mW.

.. list-table::
   :header-rows: 1

   * - class
     - cells (1.0)
     - area (um2)
     - power (mW)
   * - synthesized logic
     - 28,044 (28,371)
     - 4,590.8
     - 11.230
   * - clock-tree buffers and gates
     - 318 (270)
     - 73.9
     - 2.992
   * - port buffers
     - 684 (654)
     - 48.6
     - 0.126
   * - placement repair
     - 561 (360)
     - 51.1
     - 0.036
   * - global-route repair
     - 9 (7,607)
     - 3.1
     - 0.001
   * - hold cells
     - 2,862 (3,229)
     - 225.0
     - 0.191
   * - ECO
     - 0 (0)
     - 0.0
     - 0.000
   * - ties and taps
     - 4,821 (4,822)
     - 145.0
     - 0.000

Block: 118,739 placed logic cells (134,413 in 1.0) and 29.30 mW of cell
power (34.93 mW). By sign-off's power groups the partition draws 2.14 mW
of clock, 1.36 mW of sequential and 0.18 mW of combinational power, the
top 2.99, 7.92 and 3.67 mW, and the block 11.55, 13.34 and 4.40 mW
(18.15 mW of sequential power in 1.0). These group lines come from the
breakdown script of the commit after ``1479abc``, run on the same
layouts and sign-off runs; the release run's own breakdown printed the
classes and totals alone. The partition's clock-tree class holds the 163 gates
that synthesis added and their subtrees; its flops now draw 1.36 mW of
sequential power against 2.68 mW in 1.0.

Against the targets of 1.1
--------------------------

.. list-table::
   :header-rows: 1

   * - target
     - 1.0
     - 1.1
     - met
   * - placed logic cells of the block, at most 125,000
     - 134,413
     - 118,739
     - yes
   * - cell power of the block at TT, at most 33.0 mW
     - 34.93
     - 29.30
     - yes
   * - setup at least +17 ps, each level
     - +79.4 / +17.2
     - +89.8 / +52.0
     - yes
   * - hold at least +1.8 ps, each level
     - +1.8 / +7.3
     - +5.1 / +9.2
     - yes
   * - SIGNOFF PASS at both levels on one commit, no pending row
     - runs 28, 29 at ``9ac787c``
     - runs 32, 33 at ``1479abc``
     - yes

The other targets of 1.0, checked on the 1.1 layout, are in the README's
table. The partition's worst hold is still a ring input (``ring_in_data[15]``
in shift and capture at FF, +5.1 ps), now padded by the repair.
