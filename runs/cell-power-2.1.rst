Cell power of release 2.1's base by class
=========================================

The block's cell power is four partitions and one top, each level's
sign-off power less its macros: 4 x ``dematch`` + ``palatka``. The
specification allows at most 29.30 mW. Release 2.0 drew 28.28 mW and the
base of 2.1 draws 29.68 mW, and the rise is in the partition, whose cell
power went from 3.38 to 3.73 mW. ``make power-classes``
(``scripts/power_classes.py``) splits each level's cell power by the kind
of cell, so that we can see where it went.

.. list-table::
   :header-rows: 1

   * - layouts
     - commit
     - power from
   * - release 2.0, rebuilt in a clone with 8 threads
     - ``c5f8291``
     - partial power runs of 2.0 in the clone (``--only power``, not
       numbered): ``dematch``, then ``palatka`` with the partition's run
       beside it
   * - base of release 2.1 (``55ea63f`` rebuilds it byte for byte)
     - ``73e905d``
     - ``make signoff-base`` in the main build: runs 54 (``dematch``)
       and 55 (``palatka``), both SIGNOFF PASS

The rebuilt 2.0 matches its release record: 20,297 placed logic cells and
2,673 hold cells in the partition, and 18.661 and 101.938 mW of sign-off
power at the two levels, as in 2.0's ``runs/signoff.csv``. The partial run
of the top leaves out the partitions (it counts each ``dematch`` by its
Liberty view, at 0 mW, and reports 27.294 mW), so the script adds the
partition's own 18.661 mW to each copy. The top's cell power does not
depend on it.

How the power is split
----------------------

The power check writes ``power/instances.tsv``, one row for every leaf
instance with its internal, switching and leakage power in watts, at TT on
the functional workload. A net's switching power sits in the row of the
cell that drives it. A spare flop, whose clock pin toggles every cycle,
therefore has 1.22 uW of internal power and no switching, and the tree
buffer that drives its clock net carries the switching of that pin and its
wire. The script reads the routed DEF that sign-off read, the kit's LEF and
TT Liberty, the extracted TT parasitics and the table, and puts each cell
in one class:

.. list-table::
   :header-rows: 1

   * - class
     - cells
   * - clock tree buffers and inverters
     - cells other than registers and clock gates that drive a clock net:
       the tree's buffers, the SRAM clock buffers and the clock muxes at the
       roots
   * - clock gates
     - cells that Liberty marks as integrated clock gates
   * - registers
     - flops and latches by Liberty, without the spare flops
   * - spare flops and their clock share
     - the ``spareNN_flop`` cells, and the part of every tree cell's power
       that their clock load accounts for
   * - other spares
     - the other ``spareNN_`` cells and their tie cells
   * - hold cells
     - the ``holdN`` buffers of hold repair
   * - other logic
     - everything else: synthesized logic, port and repair buffers,
       synthesis's tie cells (fill and taps draw nothing)

The spare flops' share is found by capacitance. Each tree cell's power is
shared among the loads of the net that it drives, each weighted by its pin
capacitance from Liberty and an equal part of the net's extracted wire.
A load that is itself a tree cell passes on its own spare share, so a leaf
buffer that clocks only spare flops goes to them whole. Shared by load
count instead, the partition's figure is 0.110 mW in place of 0.087 mW, and
the top's 0.075 mW in place of 0.074 mW.

The classes add up to sign-off's cell power (the script fails otherwise).
Folded into sign-off's own clock, sequential and combinational groups, they
agree within 0.004 mW. The difference is the scan clock's tree and the
bypass gates held off in function, which sign-off counts as combinational
because no functional clock reaches their outputs.

Partition
---------

``dematch``, mW and percent of the level's cell power:

.. list-table::
   :header-rows: 1

   * - class
     - 2.0
     - 2.1 base
     - change
   * - clock tree buffers and inverters
     - 1.750 (51.8%)
     - 1.927 (51.7%)
     - +0.177
   * - clock gates
     - 0.147 (4.3%)
     - 0.143 (3.8%)
     - -0.003
   * - registers
     - 1.309 (38.7%)
     - 1.322 (35.4%)
     - +0.013
   * - spare flops and their clock share
     - 0
     - 0.160 (4.3%)
     - +0.160
   * - other spares
     - 0
     - 0.000 (0.0%)
     - 0.000
   * - hold cells
     - 0.038 (1.1%)
     - 0.040 (1.1%)
     - +0.002
   * - other logic
     - 0.136 (4.0%)
     - 0.137 (3.7%)
     - +0.001
   * - cells
     - **3.379**
     - **3.729**
     - **+0.350**
   * - SRAMs
     - 15.282
     - 15.282
     - 0
   * - level (sign-off power)
     - 18.661
     - 19.011
     - +0.350

Top
---

``palatka``, mW and percent of the level's cell power:

.. list-table::
   :header-rows: 1

   * - class
     - 2.0
     - 2.1 base
     - change
   * - clock tree buffers and inverters
     - 3.060 (20.7%)
     - 3.013 (20.4%)
     - -0.047
   * - clock gates
     - 0.003 (0.0%)
     - 0.004 (0.0%)
     - +0.000
   * - registers
     - 7.958 (53.9%)
     - 7.903 (53.5%)
     - -0.056
   * - spare flops and their clock share
     - 0
     - 0.184 (1.2%)
     - +0.184
   * - other spares
     - 0
     - 0.000 (0.0%)
     - 0.000
   * - hold cells
     - 0.224 (1.5%)
     - 0.207 (1.4%)
     - -0.017
   * - other logic
     - 3.516 (23.8%)
     - 3.454 (23.4%)
     - -0.062
   * - cells
     - **14.762**
     - **14.765**
     - **+0.003**
   * - SRAMs
     - 12.532
     - 12.533
     - +0.001
   * - partitions (4 x ``dematch``)
     - 74.644
     - 76.043
     - +1.399
   * - level (sign-off power)
     - 101.938
     - 103.341
     - +1.403

Block
-----

.. list-table::
   :header-rows: 1

   * - class, 4 x partition + top
     - 2.0
     - 2.1 base
     - change
   * - clock tree buffers and inverters
     - 10.061
     - 10.722
     - +0.661
   * - clock gates
     - 0.590
     - 0.577
     - -0.013
   * - registers
     - 13.193
     - 13.189
     - -0.004
   * - spare flops and their clock share
     - 0
     - 0.825
     - +0.825
   * - other spares
     - 0
     - 0.000
     - 0.000
   * - hold cells
     - 0.375
     - 0.365
     - -0.009
   * - other logic
     - 4.060
     - 4.001
     - -0.058
   * - cell power of the block
     - **28.28** (4 x 3.379 + 14.762)
     - **29.68** (4 x 3.729 + 14.765)
     - **+1.40**, against at most 29.30

Why the partition rose
----------------------

Of the partition's 0.350 mW, the spare flops and their clock share take
0.160 mW. Of that, 0.073 mW is their own: 60 SDFHx1 at 1.22 uW each, the
internal energy of a clock pin that toggles every cycle while D is tied
low and the output never moves. The other 0.087 mW is their part of the
tree. The combinational spares draw only leakage (well under 0.001 mW).
Registers, gates, hold cells and the rest moved by 0.013 mW or less.

That leaves 0.177 mW in the tree beyond the flops' share. The tree was
built anew over a placement that the clusters had changed, and it came out
deeper. Its internal power rose by 0.172 mW and its switching by 0.092 mW,
while the toggling clock nets carry only 3% more capacitance (6,637 fF
against 6,460 fF: 31 fF of spare clock pins, 76 fF of larger buffer inputs
and 76 fF of wire). From the tree builder's log of ``clk``::

    2.0:  5488 sinks, 602 buffers, depth 6,     latency 268.2 - 282.3 ps, wire 15819 um
    2.1:  5548 sinks, 580 buffers, depth 6 - 8, latency 319.4 - 337.7 ps, wire 16427 um

Four trial layouts of the partition alone, in clones outside the
repository with 8 threads, separate the causes:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - 2.0 with the tree builder's 100 um bound (``512bd33``)
     - the same DEF as 2.0, byte for byte
   * - 2.1's base without the 100 um bound
     - the same DEF as 2.1's base, byte for byte
   * - 2.1's base with no flop in the spare mix
     - 3.658 mW of cell power (partial power run): tree 2.025 mW, 653
       buffers, depth 8 - 10
   * - 2.1's base with the spares stage left out
     - 2.0's tree (602 buffers, depth 6) and 3.379 mW of cell power, as in
       2.0; the DEF differs from 2.0's only in fill and a few wires

The 100 um bound therefore plays no part in the partition, and 2.1's other
flow changes (the slew margin, the ECO rounds) cost nothing there: the
whole rise comes with the spares stage. With clusters in place, with or
without their flops, the tree came out deeper. Taking the flops out saved
only 0.071 mW, about their own clock power, because the tree built over
that placement drew slightly more. We read the rise as two parts: the
spare flops' clock load (0.16 mW a partition by share) and a deeper tree
over the placement that the clusters disturbed (0.18 mW). Two layouts with
clusters are too few to say how much of the second part the clusters force
and how much is chance in the tree builder.

At the top the spare flops take 0.184 mW (0.110 mW their own, 0.074 mW of
the tree), and the other classes came out 0.18 mW lower, so the top's cell
power stayed at 14.76 mW. We did not split the top's decrease by cause.

A fix for a later base
----------------------

Put the spare flops of about ten neighbouring clusters behind one clock
gate (ICGx1) whose enable is tied low from a cluster's tie cell and whose
test enable is ``scan_en``, so that the chains still shift through them.
In function the gated net never toggles. A change that uses a spare flop
turns its group's gate on by metal, with the output of the cluster's spare
inverter on the tie-low net, and the group's other flops then draw again
(about 0.03 mW for ten).

A gate for every cluster does not pay. Its clock pin is 2.19 fF against the
flop's 0.48 fF, and the extra 1.71 fF costs 0.84 uW at the tree buffer (at
0.7 V and 1 GHz), while the held gate's clock pin still draws about 0.3 uW
by its Liberty tables, against the 1.22 uW that the flop saves.

Estimate (not measured): with six gates in a partition and nine at the
top, each costing about 5 uW of tree share and held-gate power, the block
would save between 0.23 and 0.66 mW, and draw 29.02 to 29.45 mW:

.. list-table::
   :header-rows: 1

   * - bound
     - partition
     - top
     - block
   * - upper: the flops' own power and tree share, less the gates
     - 0.160 - 0.030 = 0.13 mW
     - 0.184 - 0.045 = 0.14 mW
     - 0.66 mW, 29.02 mW left
   * - lower: what the trial without flops saved in the partition, and
       the flops' own power at the top, less the gates
     - 0.071 - 0.030 = 0.04 mW
     - 0.110 - 0.045 = 0.07 mW
     - 0.23 mW, 29.45 mW left

Only the upper end meets 29.30 mW, so the gates should be tried on a
partition's layout before a base is built on them. The deeper tree is the
larger part of the rise (0.7 mW over the four partitions), and the gates
may not bring it back, so that trial should also report the tree's depth
and latency. If the tree stays deep, a second trial could build the tree
before the clusters are placed, which gave 2.0's tree in the trial without
spares, at the cost of stitching and clocking the spare flops after it.

What was not checked
--------------------

The SRAM and partition figures rest on typical-only views, so every figure
here is an estimate, as in the sign-off runs. The 2.0 runs are partial
power runs only. The trials cover the partition alone and are not signed
off. The spare flops' scan inputs load a functional flop's output each;
by the same weighting that is 0.0002 mW in the partition and 0.004 mW at
the top, and it stays with the registers.
