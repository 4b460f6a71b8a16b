Top floorplan, power grid and IR estimate
=========================================

The top is built from the placed partition's outline: a 35 um band in the
west, then the four copies around one crossing of a 10 um vertical and a
10 um horizontal channel (648 sites, 185 sites and 37 rows). At four lanes
the die is 306.9 x 205.5 um. The copies are placed R0, MX, R180 and MY so
that their amplitude, word and clock pins face the crossing, and the four
deinterleaver files stand in two rows at the band's north end.

The partitions touch the die's south and north edges, so a pin on a
partition's south edge could not be reached from the top. The partition's
ring and scan pins were therefore put low on its east edge, which faces
the vertical channel, near its south mouth in the R0 and MY copies.

IR drop
-------

The estimate feeds each net at its bumps (16 um, 50 um pitch, VDD in even
columns and VSS in odd ones, from 25 um), at TT and 0.7 V, with default
activity for the top's cells. Each partition draws its own cell power
(2.5 mW) and its SRAM figures (18.5 mW), and each deinterleaver file
3.0 mW. The limit for the top is 2.0% at this power.

The first grid (run 4) had M7 at 5.4 um, M8 and M9 only under the bump
rows and columns, one net each, and the SRAMs hung on the 5.4 um M5 core
straps::

  Net              : VDD
  Worstcase IR drop: 5.88e-02 V
  Percentage drop  : 8.41 %

The worst points were the deinterleaver files (0.641 V), which a single
M5 strap or two crossed, and the partitions, whose current ran up to 66 um
along M7 to an M8 strap of their net every 100 um. Run 5 gave each SRAM
its own M5 straps at 0.96 um up to M6, and made M8 a mesh of both nets at
5.4 um, so that every M7 strap meets M8 within a few microns. Run 6 widened
the M8 straps from 1.6 to 2.0 um.

.. list-table::
   :header-rows: 1

   * - run
     - M8
     - VDD drop
     - VSS drop
   * - 4
     - under bump rows only
     - 8.41%
     - 9.43%
   * - 5
     - 1.6 um at 5.4 um, both nets
     - 1.21%
     - 2.26%
   * - 6
     - 2.0 um at 5.4 um, both nets
     - 1.02%
     - 1.94%

VSS stays the worse rail because the band is narrower than the bump
pitch: the nearest VSS column is at x = 75 um, 50 to 65 um east of the
deinterleaver files, while a VDD column runs through the band. The 1.94%
holds only at the default activity and is not yet checked against the
sustained workload.

Timing
------

Run 5 reads -383.8 ps at SS on ``core_clk``, from
``u_top_regs.gain_x[2]`` to ``u_demap.g_slice[8].u_slice.product_2[14]``.
About 430 ps of it is wire and five slew buffers from the register block
to a slice higher up the band. Run 6 placed the same netlist over the new
grid and reads -324.8 ps, with ``u_demap.g_slice[15].u_slice.value_1_4[17]``
and the same ``product_2[14]`` among the worst endpoints. Run 4 had the same kind of path from
``u_top_regs.prior_y[33]`` to ``u_demap.g_slice[7].u_slice.u_min_index_3[0]``
(-546.7 ps). The demapper's gain and prior settings fan out from one
register block to sixteen slices along a 200 um band in the same cycle as
the multiply, so they need a local register per slice in the RTL.

The scan-clock groups read up to -3.2 ns because the flow SDC defines the
five staggered scan clocks together and times the partitions' ``scan_en``,
``test_mode`` and feedthrough ``scan_in``/``scan_out`` across groups. This
belongs to the constraints and was not worked on here.

Constraint checks
-----------------

The report stage fails on unconstrained endpoints, and the top has 70:
the partitions' ``rst_n`` and ``ring_rst_n`` pins, some of their
``scan_in`` pins, and the feedthrough outputs ``scan_out[60]`` to
``scan_out[90]``. The partition's timing view has no check on its reset
pins, because its SDC bounds them with ``set_max_delay`` and no input
delay, and the feedthrough scan paths end in scan clocks that the top's
muxes select. Both are for the constraints, not the layout.

``signoff run signoff/palatka.toml --early build/palatka/repair.def`` (run
5, before the partition views were written where the configuration looks
for them) passed lock, the tap rule (29,512 of 29,512 cells), exceptions,
constrained and sdc, with SIGNOFF PARTIAL.
