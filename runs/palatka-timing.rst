Top-level timing at placement
=============================

After the constraint fixes the top read -494.7 ps at SS on ``core_clk``
(run 7), and the partition +76.1 ps. The worst paths at the top came in
three kinds, each a net that one register drove across the 200 um band
in the same cycle as logic.

.. list-table::
   :header-rows: 1

   * - run
     - worst path
     - slack (ps)
     - cause
     - fix for the next run
   * - 7
     - ``u_test_ctrl.u_core_reset_sync.stage_reg[1]`` to ``u_top_regs.cfg_rdata[25]``
     - -494.7
     - one synchronous reset net for every register of the top
     - a reset stage per unit, asserted with the synchronizer and released
       a cycle later
   * - 8
     - ``u_demap.over_mask[0][12]`` to ``u_demap.g_slice[1].u_slice.llr[4]``
     - -114.6
     - the shift decode of each half drives every LLR of eight slices
     - one decode for every four slices
   * - 9
     - ``u_demap.shift_fine[1][0]`` to ``u_demap.g_slice[6].u_slice.llr[10]``
     - -201.8
     - the quarter's decode register still sat 500 ps of wire away from its
       slices
     - the decode inside every slice
   * - 10
     - ``u_demap.g_slice[4].u_slice.value_0_4[19]`` to ``u_demap.g_slice[4].u_slice.llr[1]``
     - -85.2
     - the demapper's output registers were pulled towards the register
       files at the far end of the band (400 ps of wire after 605 ps of
       logic)
     - the LLR bus registered again at the deinterleaver's input
   * - 11
     - ``u_demap.g_slice[11].u_slice.gain_local[1]`` to ``product_2[14]``
     - -49.1
     - the slice's own multiply, and the dealer's counters
     - left for the clock tree and repair

Run 11 is within 5% of the period (-50 ps), with estimated wires, ideal
clocks, 5% OCV, 10% on the SRAMs and the 30 ps uncertainty. Each fix
added registers, so the top went from 15 to 19 scan chains (5,890 flops,
chains of 309 to 310) and from about 25,600 to 26,719 cells after
synthesis. Hold at FF reads -12.9 ps at the port registers, which have
zero input delay and an ideal clock, before any hold repair.

A rebuild from a clean clone at six threads (run 15) read -62.6 ps on
two paths inside one slice (``gain_local`` to ``product_2``, the
multiply, and ``select_0_3`` to ``value_0_4``), so run 11's -49.1 ps
rested on placement luck. The repair stage now sizes for setup at SS
before the detailed placement. From a clean clone at eight threads the
partition then places at +80.5 ps (run 16) and the top at +56.4 ps
(run 17), and the top's IR estimate reads 1.11% on VDD and 1.85% on VSS
at 99.3 mW.

Not checked at this stage: hold repair, the clock tree, routing, the
shift and capture modes at the top, and the shift-mode paths between
groups through ports that several groups share.
