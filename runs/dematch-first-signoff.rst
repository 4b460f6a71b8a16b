First routed partition and its sign-off
=======================================

The partition was taken from its placed database (4 lanes, 19 chains) through
the new stages: clock tree with setup and hold repair, global route with a
second repair, detailed route on M2 to M6, filler cells, and the final DEF,
netlist and GDS. The GDS is the routed DEF with the kit's cell layouts merged
in by KLayout, with the platform's layer map. The SRAM fakes have no layout
and stay empty cells. Every stage ran on 6 threads.

.. image:: dematch-route.png

Stages
------

Slacks are the flow's own, with the flow SDC at SS (setup) and FF (hold).
The clock tree and global route stages read estimated wires and the final
stage reads extracted ones.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - other figures
     - tool time (s)
   * - cts
     - +84.8
     - +9.0
     - ``core_clk`` tree latency 280 to 297 ps, 2,274 hold buffers
     - 23
   * - global_route
     - +75.2
     - +10.1
     - no overflow, 22.4% of the derated tracks used, 606 more hold buffers
     - 11
   * - route
     - 
     - 
     - 0 violations after the 5th iteration
     - 8
   * - final
     - +80.8
     - +9.3
     - 7,460 um2 design area, 60% utilization
     - 2

Global route was judged before the detailed route. With the platform's
adjustment of 0.25 on every layer it left no overflow, and the tightest gcell
was at 84% of what detailed routing can fill, so we kept that value. Hold
buffers take 5.7% of the cell area (225 of 3,950 um2), under the 8% target.

Fixes before the whole run
--------------------------

A first pass of the timing checks on the routed layout failed on two items::

    fail port_buffers: 27 ports meet logic with no buffer or pad between: amp_abort, amp_first, amp_valid, deal_enable, ring_in_data[0] and 22 more
    fail hold/shift/FF: -0.002555 ns (at least 0), ring_in_data[4] to u_ring_node.data_line[0][4]$_SDFF_PP0_/D; 11 of 12615 endpoints miss

Both came from unbuffered ports. The flow SDC times ``ring_in_*`` only on
``ring_clk``, so the repair never saw its hold against ``scan_clk``, which
the shift and capture SDCs ask for. We now buffer every port before the tree
is built. The buffer's delay covers the 3 ps, and setup lost 16 ps on the
word outputs.

The next pass failed on clock slew at TT::

    fail slew/func/TT: 71.513 ps (at most 60), u_packer.accumulator[29]$_SDFFE_PP0P_/CLK; 28 of 5674 pins over

The SRAM clock pins are taken off the tree before it is built and joined to
the register tree afterwards. Both clock pins of ``u_amp_buf.u_buffer.u_ram``
had been hung on the nearest leaf net, which also drove 28 flops. Each pin
loads 25 fF, so that leaf carried 67 fF. Every SRAM clock pin now gets a
buffer of its own, a copy of the nearest leaf buffer driven from the same
parent net, so it is clocked at the leaf's latency without loading it. The
clock check then passed.

Sign-off
--------

``signoff run signoff/dematch.toml --out build/signoff/dematch-full`` took
18 minutes::

    SIGNOFF FAIL dematch (not signed off): 22 passed; failed: gatesim, structure, crossings, ir, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: ... cell_area_um2=3953.4 wire_length_um=1.5662e+05 power_mw=48.588 period_ns=1 setup_slack_ns=0.083897 hold_slack_ns=0.009022 timed_endpoints=43401

.. list-table::
   :header-rows: 1

   * - check
     - result
     - worst item
   * - lock, design, bench, coverage, size, equiv, rtl
     - pass
     - 
   * - placement, grid, macros, routing
     - pass
     - 
   * - drc, lvs
     - pass
     - 15,583 markers in 14 rules that stock blocks also break, not judged
   * - slack, clocks, electrical, corners, parasitics, sdc, constrained, exceptions
     - pass
     - setup +83.9 ps, hold +9.0 ps
   * - power
     - pass
     - 48.6 mW
   * - ir
     - fail
     - VDD 0.462%, VSS 0.615% (at most 0.4)
   * - crossings
     - fail
     - ``u_ring_node.tail_mark[4]`` (``ring_clk``) to ``scan_out[4]`` (``core_clk``)
   * - structure
     - fail
     - two pending rows with nothing under them
   * - gatesim
     - fail
     - 0 of 20, ``merge.sv:80`` grant check in the first cycle
   * - record
     - error
     - no dematch row in ``runs/signoff.csv``
   * - mutants
     - open
     - 83.3% (25 of 30, at least 85)

The worst drops of both rails sat on the new SRAM clock buffers::

    fail drop/VDD: 0.46157 % (at most 0.4), 3.23 mV at sram_clock_buffer_4 (5.022, 42.39)
    fail drop/VSS: 0.61529 % (at most 0.4), 4.31 mV at sram_clock_buffer_6 (100.116, 94.5)

Each had been placed at its SRAM's clock pin, at the end of a short row
against the macro, where the rails reach a strap only after several microns
of M1 and M2. Away from these buffers the worst drop is 0.408% (VDD) at the
supply pins of ``u_amp_buf.u_buffer.u_ram``, whose 2.5 mW flows through its
macro grid, so the grid over that register file needs more metal as well.
We then placed the buffers beside the leaf buffer that they copy (run 13
in the table of runs) and ran the layout, timing, power and IR checks
again. Timing, clocks and routing still passed, but the drop got worse::

    fail drop/VDD: 0.73214 % (at most 0.4), 5.12 mV at sram_clock_buffer_6 (111.51, 93.15)
    fail drop/VSS: 0.65714 % (at most 0.4), 4.6 mV at sram_clock_buffer_6 (111.51, 93.42)

There the two buffers of the register file stood in one row with their
leaf buffer, three strong clock cells in 1.5 um. The flow went back to
placing each buffer at its pin, as in the whole run. Both results point at
the same fix, which has not been tried: a smaller buffer for each SRAM pin
(its 25 fF needs no BUFx12), kept off rows that end at a macro and away from
other clock buffers, and more metal in the grid over the register file.

.. list-table::
   :header-rows: 1

   * - SRAM clock buffers
     - VDD drop
     - VSS drop
     - setup (ps)
     - hold (ps)
   * - at the pin (run 12)
     - 0.462%
     - 0.615%
     - +83.9
     - +9.0
   * - beside the leaf buffer (run 13)
     - 0.732%
     - 0.657%
     - +91.4
     - +8.8

The crossing is a scan-stitch fault. Chain 4 ends on a ``ring_clk``
register, and its ``scan_out`` is timed on ``core_clk`` in ``func``. The
stitch should end every chain on a ``core_clk`` register.

The netlist simulations fail in the first cycle from random starts, on the
synthesized netlist as on the final one. The top's grant assertion in
``merge.sv`` fires before reset, on the random word outputs of a partition.
Two tests (``ring_access`` and ``errors``) also fail on the synthesized
netlist from every start. None of this depends on the layout.

The pending rows for the scan ports' structure and for ``rst_n`` had
nothing left under them and were removed. The new misses stand in
``signoff/pending``.

Runs 12 and 13 used the synthesized netlist of the RTL of the day
(``build/dematch/synth/dematch.v`` with SHA-256 ``fa47ee1c``). The RTL
moved on in ``bottom_lane.sv`` while the record was written, and the flow
rebuilt on the new netlist (run 14) reached GDS with no router violation
and no overflow, at +53.5 ps setup and +9.3 ps hold by its own final
timing. Run 14 has not been through the sign-off command.

What was not checked
--------------------

The SRAMs have typical views only, so every path through them, their power
and the IR drop are estimates. The DRC deck ran on 36 of the die's 140
windows. The flow repairs hold with the flow SDC alone, so the shift and
capture modes are covered only by that SDC's scan constraints and by the
sign-off run.
