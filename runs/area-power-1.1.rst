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
power 34.93 mW. The sum of the cell groups that sign-off reports (clock,
sequential and combinational) is the same 15.39 mW at the top.

"Synthesized logic" holds the cells of the floorplan's database: the
synthesized netlist with its flops swapped for scan flops. Its power at the
top is mostly the demapper's 4,086 free-running pipeline flops (5.8 mW),
which no clock gate can stop without a change of the RTL.
