Partition size by lane count
============================

The partition was synthesized at each ``BOTTOM_LANES`` setting with
``make lanes``, on a copy of the package in the build folder and the same
constraints, libraries (SS, RVT and LVT) and settings as the main run. All
counts are of standard cells. Buffers and tie cells are left out of the logic
count, and the SRAMs are counted apart.

.. list-table::
   :header-rows: 1

   * - lanes
     - all cells
     - logic cells
     - flip-flops
     - SRAMs
     - cell area (um2)
   * - 1
     - 16,700
     - 16,686
     - 5,851
     - 5
     - 2,799.8
   * - 2
     - 17,279
     - 17,265
     - 5,920
     - 6
     - 2,880.6
   * - 3
     - 18,141
     - 18,127
     - 5,989
     - 7
     - 2,984.3
   * - 4
     - 18,844
     - 18,830
     - 6,058
     - 8
     - 3,077.7

Each lane adds 69 flip-flops and 580 to 860 cells, 3 to 5% of the
partition. Every setting lies well under the planned 24,000 cells per
partition, and the planned two lanes come out 28% below it. The lane rule
takes the setting nearest the planned size among those that keep the
sustained rate. Two, three and four lanes all keep it (more than two buy no
rate but lose none), so ``BOTTOM_LANES`` is set to 4, which is still 21%
under the plan. The partition then holds eight SRAMs and the block 36, and
the floorplan follows. One lane was not a candidate, because it is farther
from the plan and its 200-frame sustained run has not been made.

By the synthesis estimate every setting meets 1.0 GHz at SS within a few
picoseconds. These figures rest on estimated wires and ideal clocks.

Release 2.0 changes the rule, and with it the choice. Release 1.1 at four
lanes placed 118,739 logic cells and held 36 SRAMs, above the requirements'
size of about 110,000 placed cells and 28 SRAMs. The rule now takes, among
the settings that keep the rate, the one whose block comes nearest that
size. Scaled by 1.1's 21,490 placed cells per partition for 17,392
synthesized, the 1,565 cells that two lanes save in each partition take
the block to about 118,739 - 4 x 1,565 x 21,490 / 17,392 = 111,000 placed
cells, with 28 SRAMs. Two lanes are nearest on both counts, so
``BOTTOM_LANES`` is 2 from release 2.0. The table above stays as the
record of the first synthesis, and release 1.1 at four lanes stays
buildable from its commit ``1479abc``.
