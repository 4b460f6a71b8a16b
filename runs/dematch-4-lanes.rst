Partition at four lanes
=======================

The package moved to four bottom lanes and 19 chains, so the partition
holds eight SRAMs: two middle tables and four lane tables on the south
edge, each behind a 6 um access gap on its west pin face, and the buffer
and top table from the north edge near the crossing corner. The die grew
from the netlist's area to 131.0 x 97.7 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after the scan swap, area
     - 3,538 um2
   * - SRAMs
     - 3,404 um2
   * - utilization
     - 57.0%
   * - scan flops, plain synchronizer stages
     - 6,048, 10
   * - chains
     - 19 of 318 to 319 flops
   * - setup at SS, ``core_clk``
     - +27.5 ps (``u_packer.group_width[3]``)
   * - worst ``core_clk`` hold at FF
     - -8.4 ps (``amp_data`` port registers)
   * - overflow after global placement
     - 0.100
   * - cell power at TT, default activity
     - 2.50 mW, plus 18.5 mW of SRAMs at their figures

Hold is not repaired at this stage. The port registers miss by 8 ps with
zero input delay and an ideal clock, which the clock tree will change.

The flow SDC leaves ``test_mode`` free, so the timer infers a clock gating
check on each clock mux (``u_core_clock_mux.u_clock_and_or`` and
``u_ring_clock_mux.u_clock_and_or``) with ``test_mode`` against the falling
edge of ``scan_clk``. That check reads -2,434 ps of hold at FF. The select
is static in every mode, so the check needs an exception in the flow SDC
rather than any layout work.

With 19 chains each holds up to 319 flops, one under the limit, so a few
more registers in the partition need a twentieth chain.

Early sign-off
--------------

``signoff run signoff/dematch.toml --early build/dematch/repair.def`` passed
lock, the tap rule (20,367 of 20,367 cells) and sdc, and failed two
checks. ``constrained`` found six scan outputs without an output delay in
``func`` (``scan_out[4]``, ``[12]``, ``[14]``, ``[15]``, ``[17]`` and one
more), which the ``func`` SDC bounds only by ``set_max_delay``.
``exceptions`` failed only because a pending row about unmatched scan-port
bounds has nothing under it once the chains are stitched.
