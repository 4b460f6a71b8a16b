Second sign-off of the partition
================================

The first whole sign-off (`dematch-first-signoff`_) left three real misses:
a scan chain that ended on a ring register, the static IR drop of both rails,
and the netlist simulations. This run closes all three. The layout was built
with ``make final-dematch`` on 8 threads, from a netlist synthesized from the
RTL of the day, and reached GDS with no router violation and no global
route overflow.

.. _dematch-first-signoff: dematch-first-signoff.rst

Scan chain ends
---------------

The stitch cut the placed flops into strips and ran each chain north and
back south, so a chain ended on whatever flop lay nearest the scan ports.
Chain 4 ended on ``u_ring_node.tail_mark[4]``, a ``ring_clk`` register,
while ``scan_out`` is timed on ``core_clk`` in func::

    func	u_ring_node.tail_mark[4]	ring_clk	scan_out[4]	core_clk	UNLISTED

The stitch now asks the timer for the ``ring_clk`` registers and, where a
chain's order ends on one, moves the last core register of the chain to
its end. The chains keep their strips and lengths (19 chains of 319 flops,
``check_floorplan`` passes), and a chain made of ring registers alone stops
the stage. Synchronizer stages are never scan flops, so no chain can start
on one. On this netlist's placement no chain happened to end on a ring
register, so the move was tried on a scratch copy that also barred five of
the chain ends. That copy moved three ends and left none on a barred flop.

IR drop
-------

Both worst points sat on the SRAM clock buffers, each a copy of a BUFx8
leaf buffer placed at the end of a short row against its macro. The rows
between the macros are 4 to 5 um long, and with one M5 strap of each net
every 5.4 um the rail ran up to 4.5 um from its strap to the buffer. The
solver's currents show the rest of the drop in the single via stack that
feeds each such rail from M5. The two buffers of the register file also
shared one VSS rail. Away from the buffers the worst point was the register
file's supply pins, whose current reached M6 through the two M5 straps
nearest its middle.

We made three changes, all in the grid and the clock tree stage:

- M5 straps of the partition grid at 2.7 um, half the M6 pitch, so every
  row end lies within one short rail run of a strap.
- M5 straps over the SRAMs at 0.48 um instead of 0.96 um.
- A BUFx4f for each SRAM clock pin instead of a copy of the leaf buffer,
  placed 1.35 um into the rows past the macro's halo, with the second
  buffer of a macro two rows below the first.

A check of the IR drop alone (run 18, ``--only ir``) after the first two
changes and the smaller buffer, still at the row end, gave::

    pass drop/VDD: 0.28386 % (at most 0.4), 1.99 mV at sram_clock_buffer_6 (100.494, 94.23)
    fail drop/VSS: 0.46914 % (at most 0.4), 3.28 mV at sram_clock_buffer_6 (100.494, 94.5)

The buffers were then moved off the row end (run 19), and the whole run
gave::

    pass drop/VDD: 0.26114 % (at most 0.4), 1.83 mV at u_amp_buf.u_buffer.u_ram (106.014, 82.56)
    pass drop/VSS: 0.26114 % (at most 0.4), 1.83 mV at u_amp_buf.u_buffer.u_ram (106.014, 82.56)

The denser M5 grid covers about 12% of the layer. Global route used 23.8%
of the derated tracks (M5 22.5%).

Netlist simulations
-------------------

The testbench now releases both resets at 0.1 ns, before the first clock
edge, so registers with an asynchronous clear see a falling edge from
every random start. Both netlists were synthesized and laid out again
from the current RTL, and the netlist simulations pass every test from
every start (seed1, seed2, seed3 and all ones), on the synthesized netlist
as on the final one.

Results
-------

``signoff run signoff/dematch.toml --record --out build/signoff/dematch-full``
took 13 minutes. Its first pass failed only on the pending rows of the
three misses and of the record, under which nothing failed any more. We
removed those rows and ran it once more on the same layout::

    SIGNOFF PASS dematch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=3961.1 wire_length_um=1.5637e+05 power_mw=48.522 period_ns=1 setup_slack_ns=0.09394 hold_slack_ns=0.008851 timed_endpoints=43522

.. list-table::
   :header-rows: 1

   * - check
     - first sign-off
     - this run
   * - crossings
     - 1 unlisted (``tail_mark[4]`` to ``scan_out[4]``)
     - 0 unlisted
   * - ir, VDD
     - 0.462%, 3.23 mV at ``sram_clock_buffer_4``
     - 0.261%, 1.83 mV at ``u_amp_buf.u_buffer.u_ram``
   * - ir, VSS
     - 0.615%, 4.31 mV at ``sram_clock_buffer_6``
     - 0.261%, 1.83 mV at ``u_amp_buf.u_buffer.u_ram``
   * - gatesim
     - 0 of 20 items
     - 22 of 22 items
   * - setup, hold (ps)
     - +83.9, +9.0
     - +93.9, +8.9
   * - power (mW)
     - 48.6
     - 48.5
   * - cell area (um2)
     - 3,953
     - 3,961

What was not checked
--------------------

The SRAMs still have typical views only, so paths through them, their
power and the IR drop are estimates, and the register file's pins now
set the worst drop of both rails. The DRC deck ran on 36 of the die's
140 windows. The top was not rebuilt on the new partition grid, so the
top's grid and IR were not checked against it.
