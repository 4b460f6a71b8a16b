Partition scan chains against the flop count
============================================

Run 1 placed the partition at two lanes with the package's twelve chains.
The scan swap turned 5,910 of its 5,920 flops into scan flops (the ten
synchronizer stages stay plain), and scan stitching then stopped::

  scan_stitch: 5910 flops do not fit 12 chains of 320

Twelve chains hold at most 3,840 flops, so the chain count, not the
stitching, was wrong. The fewest chains that hold the flops at 320 each
is 19. Run 2 used a copy of the package with 20 chains and went through:

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
   * - die
     - 121.6 x 91.3 um
   * - utilization (cells, taps, macros over the core)
     - 57.1%
   * - chains
     - 20 of 295 to 296 flops
   * - setup at SS, ``core_clk``
     - -25.2 ps, TNS -58.5 ps
   * - overflow after global placement
     - 0.099

The worst path is the middle walker's rank accumulate, a ripple of about
thirty majority cells from ``g_walker[1].u_walk.rank[0]`` to
``g_walker[1].u_walk.rank[31]``. It is within the trial's -50 ps and was
left to the RTL. The package has since been set to 19 partition chains.
