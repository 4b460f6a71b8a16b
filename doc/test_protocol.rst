Palatka-PSD scan test protocol
==============================

Palatka-PSD has full scan. Every register is a scan flop in a chain,
apart from the flops of the synchronizers and the top's per-unit reset
stages (16 at the top and 10 in each partition), and every chain starts
and ends at the block's own pins. The block is tested as five shift groups. Group 0 is the top
(``palatka``) and group ``k + 1`` is the partition ``u_dematch<k>``. Each
group has its own shift clock, and the groups' rising edges are 1 ns
apart, so at most a fifth of the flops switch on any one edge. A pattern
is loaded with the staggered clocks, captured with one pulse on
``scan_clk0`` that reaches all five groups, and unloaded with the
staggered clocks again while the next pattern is loaded.

This note gives the tester the waveforms and rules that the timing
constraints assume (``constraints/palatka/shift.sdc`` and
``capture.sdc``). A pattern that breaks them can pass on one die and fail
on the next, because the paths that it exercises were never timed.

Test pins
---------

.. list-table::
   :header-rows: 1

   * - pin
     - in test
     - notes
   * - ``test_mode``
     - 1 for the whole test
     - Set before the first load. Each level's clock muxes then clock
       every register from the level's scan clock, and the reset
       synchronizers pass the reset pins straight through.
   * - ``scan_en``
     - 1 in shift, 0 in capture
     - Moves only in a pause cycle, while every scan clock is low and
       at least 2.5 ns before the next rising edge (see below).
   * - ``scan_clk0`` .. ``scan_clk4``
     - 5 ns period, high for 2.5 ns
     - ``scan_clk<g>`` rises ``g`` ns after the start of the tester cycle.
   * - ``scan_in``, ``scan_out``
     - 95 bits each
     - The low 19 bits belong to group 0, and each following slice of 19
       bits to ``u_dematch0`` to ``u_dematch3`` in turn.
   * - ``rst_n``, ``ring_rst_n``
     - 1 (released) for the whole load and unload
     - They may change only around the capture pulse, where the capture
       constraints time them on ``scan_clk0``.
   * - ``clk``, ``ring_clk``
     - 0
     - Not used in test.
   * - functional inputs
     - any value
     - Timed on ``scan_clk0`` in shift and capture, with 2.5 ns outside
       the block. Our simulation holds them at 0.

Shift
-----

In shift every flop takes its scan input on the rising edge of its
group's clock. The top's registers run on ``scan_clk0``. With ``scan_en``
at 1 the top's scan clock muxes (``u_test_ctrl.u_scan_clock_mux0`` to
``3``) connect ``scan_clk<k+1>`` to the ``scan_clk`` pin of
``u_dematch<k>``, and inside the partition a second mux connects that pin
to the partition's core and ring clocks.

Times in the table are from the start of each 5 ns tester cycle.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - high
     - scan inputs change
     - scan outputs strobed
   * - 0 (top)
     - ``scan_clk0``
     - 0 to 2.5 ns
     - between 0 and 2.5 ns
     - after 2.5 ns, before the next rising edge
   * - ``g`` = 1 to 4 (``u_dematch<g-1>``)
     - ``scan_clk<g>``
     - ``g`` to ``g`` + 2.5 ns
     - between ``g`` and ``g`` + 2.5 ns
     - after ``g`` + 2.5 ns, before the next rising edge

Our simulation drives each group's scan inputs 1 ns after its rising edge
and strobes its outputs 3 ns after it. Note that the pulses of
``scan_clk3`` and ``scan_clk4`` run into the next tester cycle (to 0.5 and
1.5 ns), so during continuous shift some scan clock is always high.

The first bit of a load is applied in the cycle before the first shift
edge, in the same window as every other bit (our simulation applies it
in the capture cycle of the pattern before, or in a pause cycle ahead of
the first load). Applied together with the first edge, it races the
clock. In our simulation with routed delays the partitions' chains then
took the previous bit.

Capture
-------

For capture ``scan_en`` falls, the top's four scan clock muxes switch to
``scan_clk0``, and one pulse on ``scan_clk0`` clocks all five groups
through the clock trees. The tester therefore does not have to align five
pins to within the 10 ps hold uncertainty, because the skew between the
groups is set inside the block, where the capture constraints time it.
``scan_clk1`` to ``scan_clk4`` stay low from their last load pulse until
the first unload edge.

The capture edge must come at least one full period after group 4's last
shift edge, and the first unload edge of every group at least one full
period after the capture edge. With one pause cycle on each side of the
capture cycle the capture edge comes 6 ns after group 4's last shift
edge and 10 ns before the first unload edge.

The waveforms below show the end of a load, the capture and the start of
the unload, at 0.5 ns a character. The last two rows are the clock pins
of the first and last partition, behind the top's muxes.

.. code-block:: text

   tester cycle        |shift    |shift    |pause    |capture  |pause    |shift
   time (ns)           -5        0         5         10        15        20
   scan_clk0           ‾‾‾‾‾_____‾‾‾‾‾_______________‾‾‾‾‾_______________‾‾‾‾‾_____
   scan_clk1           __‾‾‾‾‾_____‾‾‾‾‾___________________________________‾‾‾‾‾___
   scan_clk2           ____‾‾‾‾‾_____‾‾‾‾‾___________________________________‾‾‾‾‾_
   scan_clk3           ‾_____‾‾‾‾‾_____‾‾‾‾‾___________________________________‾‾‾‾
   scan_clk4           ‾‾‾_____‾‾‾‾‾_____‾‾‾‾‾___________________________________‾‾
   scan_en             ‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾____________________‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾
   u_dematch0/scan_clk __‾‾‾‾‾_____‾‾‾‾‾_____________‾‾‾‾‾_________________‾‾‾‾‾___
   u_dematch3/scan_clk ‾‾‾_____‾‾‾‾‾_____‾‾‾‾‾_______‾‾‾‾‾_______________________‾‾

A pattern therefore takes one shift cycle per flop of the longest chain,
plus the two pause cycles and the capture cycle. With a partition's
315-flop chain as the longest (release 2.1, with the spare flops), that
is 318 tester cycles or 1.590 us.

The scan_en window
------------------

Each scan clock mux is one AO22 gate with an inverter on its select, and
it has no glitch guard. If ``scan_en`` moves while either of its clocks is
high, the partition's clock pin sees a pulse that is cut short or one
that should not be there. The timing constraints rely on this rule. A
timer that infers a clock gating check at these muxes would assume that
``scan_en`` may change right after a rising edge while the clock is still
high, so the hold side of that check is cut from ``scan_en`` through the
muxes' select inverters.

``scan_en`` is also timed as an input of ``scan_clk0`` with 2.5 ns of the
5 ns period outside the block, so it must be stable 2.5 ns before the
next rising edge of ``scan_clk0``.

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - earliest
     - latest
     - our simulation
   * - falls (load to capture)
     - 1.5 ns into the pause cycle, when group 4's last pulse ends
     - 2.5 ns into the pause cycle
     - 2.5 ns into the pause cycle
   * - rises (capture to unload)
     - 2.5 ns into the capture cycle, when the capture pulse ends
     - 2.5 ns into the pause cycle
     - 2.5 ns into the pause cycle

As an example, a tester that drops ``scan_en`` at the start of the pause
cycle would do so while ``scan_clk3`` and ``scan_clk4`` are still high.
The clock pins of ``u_dematch2`` and ``u_dematch3`` would then fall at
once, with their pulses 2.0 and 1.0 ns long instead of 2.5 ns.

Chains
------

No chain crosses a shift group, so the stagger lies between chains and
not inside one, and no lockup latch is needed. The layouts of release
2.0, with two bottom lanes, have these chains.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - logic
     - chains
     - flops per chain
     - flops
     - ``scan_in`` and ``scan_out`` bits
   * - 0
     - ``scan_clk0``
     - top
     - 19
     - 314 (19 chains)
     - 5,966
     - 0 to 18
   * - 1
     - ``scan_clk1``
     - ``u_dematch0``
     - 19
     - 314 (1 chain) and 315 (18 chains)
     - 5,984
     - 19 to 37
   * - 2
     - ``scan_clk2``
     - ``u_dematch1``
     - 19
     - 314 (1 chain) and 315 (18 chains)
     - 5,984
     - 38 to 56
   * - 3
     - ``scan_clk3``
     - ``u_dematch2``
     - 19
     - 314 (1 chain) and 315 (18 chains)
     - 5,984
     - 57 to 75
   * - 4
     - ``scan_clk4``
     - ``u_dematch3``
     - 19
     - 314 (1 chain) and 315 (18 chains)
     - 5,984
     - 76 to 94
   * - all
     -
     -
     - 95
     -
     -
     - 0 to 94

The full definitions are written by scan stitching into
``build/palatka/chains.txt`` for group 0 and ``build/dematch/chains.txt``
for the partition, which serves all four partition groups. They belong to
the layout that wrote them, and the counts above change when the layout
is rebuilt, so the tester must take them from the same layout as the
netlist. Each chain starts with a line that names its ports and its
length, followed by its flops from ``scan_in`` to ``scan_out``:

.. code-block:: text

   # level palatka, 19 chains, SI from the previous QN
   chain scan_in[0] scan_out[0] 314
     u_demap.g_slice\[8\].u_slice.magnitude_1\[4\]$_DFF_P_
     ...

A chain's ``scan_in`` and ``scan_out`` bits need not have the same
index. At the top, for example, ``scan_in[11]`` feeds the chain that ends
at ``scan_out[12]`` (release 2.1; the file of each layout gives its own pairs). In the partition's file the ports are the
partition's own, and bit ``i`` of ``u_dematch<k>`` is bit 19 + 19 x ``k``
+ ``i`` of the top's ports.

Each flop's scan input takes the previous flop's QN, so a bit is inverted
at every flop it passes. The stream at ``scan_out`` is the stream at
``scan_in`` delayed by the chain's length, and inverted when the length is
odd. In release 2.2 the partitions' 315-flop chains therefore invert,
and the 314-flop chains, every one of the top's among them, do not.

The spare flops lie in the chains like any other flop. From release 2.2
the dealer's three full flags (``frames_dropped_high``,
``beats_dropped_high`` and ``frames_aborted_high``) are ordinary
registers of the RTL, stitched and graded like every functional flop.
They have no reset, so after a scan load the core reset must be applied
before the error counters are read, because a loaded counter and its
flag need not agree: a counter loaded as 0xFFFF with its flag at 0 wraps
once.

Checks in simulation
--------------------

The scan testbench (``tests/scan/``) runs the routed netlists with the
waveforms above and checks the protocol as it goes:

- ``scan_en`` changes only while ``scan_clk0`` to ``scan_clk4`` are all
  low.
- At each partition's ``scan_clk`` pin no high or low pulse is shorter
  than half the shift period (2.5 ns), through load, capture and unload.
  Runs with routed delays allow 50 ps, because the clock trees pass
  rising and falling edges with slightly different delays.
- The capture pulse comes at least one period after every group's last
  shift edge, and ``scan_clk1`` to ``scan_clk4`` do not pulse while
  ``scan_en`` is low.

The capture check loads the same pattern once with the staggered clocks
and once with all five clocks aligned, and the two unloads must be equal
and free of unknown bits. The runs with routed delays annotate the whole
block from one SDF file of the corner, and a timing check violation
fails them. The results below are from the routed netlists of release
1.1 at four lanes, with 30,118 scan flops in all. The same runs check
the layouts of release 2.0.

.. list-table::
   :header-rows: 1

   * - run
     - delays
     - loads
     - bits compared
     - bits differing
     - shortest pulse at a partition pin
     - time
   * - ``make capture-palatka``
     - none
     - 1
     - 30,118
     - 0
     - 2.500 ns
     - 20 s
   * - ``make capture-palatka-loads``
     - none
     - 8
     - 240,944
     - 0
     - 2.500 ns
     - 391 s
   * - ``make capture-palatka-sdf-ss``
     - SS, max
     - 2
     - 60,236
     - 0
     - high 2.511 ns, low 2.483 ns
     - 415 s
   * - ``make capture-palatka-sdf-ff``
     - FF, min
     - 2
     - 60,236
     - 0
     - high 2.503 ns, low 2.493 ns
     - 407 s

No run had a timing check violation or an unknown bit. Writing each SDF
file takes about a minute and a half more.
