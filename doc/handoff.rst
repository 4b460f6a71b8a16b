Palatka-PSD hand-off
====================

The chip receives Palatka-PSD as one hard macro, ``palatka``, and places
it 32 times, one copy per four of the DSP's 128 symbol lanes. Each copy
holds the top's own logic (demapper, deinterleaver, dealer, merger, ring
node and test control) and four copies of the hardened partition
``dematch``, which are merged into the top's GDS. We hand over both levels.
The chip needs only the top's views to place and time a copy, and the
partition's views are there so that the top can be timed flat, checked or
rebuilt. What is seen at the ports and registers is defined in the
interface reference (``doc/interface.rst``), and bring-up, the register
ring and the resets are described in the integration notes
(``doc/integration.rst``).

Every figure on this page is in the table under "Figures", with the run it
comes from. They are those of release 2.2's layouts (commit
``0b9ca9b``), judged in sign-off runs 60 and 61 and again in the release
run of a clean clone (``runs/release-2.2.rst``). Release 2.1's figures
(runs 57 and 58) are kept in its commit ``aae8d34``.
They are refreshed in that table alone when the layout changes. Release
2.0's figures (runs 36 and 42) are kept in ``runs/release-2.0.rst``. Release 1.1's
figures (runs 32 and 33 at ``1479abc``) are kept in
``runs/release-1.1.rst``.

Building the hand-off
---------------------

``make handoff`` writes the views of both levels into
``build/handoff/views`` (``HANDOFF_BUILD`` moves the folder) and ends with
``make handoff-check``. It depends on the layout targets, so a layout that
is out of date is remade first. ``make handoff-as-built`` ships the
layouts as they stand in ``build/`` without remaking them, for example
when the hand-off goes out from the best routed database. To ship a saved
copy, point ``HANDOFF_LAYOUT`` at a folder that holds ``<level>/final.*``,
``<level>/chains.txt`` and ``dematch/views/``, and ``HANDOFF_SIGNOFF`` and
``HANDOFF_IR`` at the matching sign-off runs and shift IR runs.

The hand-off takes its power and IR reports from the sign-off runs
(``build/signoff/<level>``, written by ``make signoff``) and from the
shift IR runs (``build/ir/<level>``, written by ``make ir-shift-dematch``
and ``make ir-shift-palatka``). A missing report stops it. It also stops
when a sign-off run judged another layout than the one shipped (the run
records the hash of the DEF it read), or when a shift IR report is older
than the database it should describe, because the shift run keeps no hash
of its input.

The manifest, ``manifest.tsv``, lists every view with its size and
sha256, the make target and script that made it, the flow stage or check
that it comes from, and its source. Its last column names the sign-off
runs that read the view byte for byte, and ``-`` means that no sign-off
run judged that exact file. ``make handoff-check`` fails on a view that is
missing, changed or not listed, and on a manifest line that it cannot
read. ``make test-handoff-check`` shows it failing on a small tampered
hand-off in ``tests/cases/handoff/`` and on a copy of the real hand-off
with one constraint file edited, and shows the report step refusing a
sign-off report of another layout, without an IR check, and a shift IR
report with a line that does not parse.

Views
-----

Each level has its own folder, ``dematch/`` and ``palatka/``, with the
files below. ``<level>`` is ``dematch`` or ``palatka``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - made by
     - checked by
   * - ``<level>.gds``
     - the routed layout with the kit's cells merged, and at the top the
       partition's GDS under each ``u_dematch<k>``
     - ``make final-<level>`` (``flow/gds.py``)
     - sign-off ``drc``, ``lvs``, ``routing`` and ``levels``
   * - ``<level>.lef``
     - outline, signal pins, supply pins and merged obstructions, with
       pin shapes kept within 1 um of the edge
     - partition: ``make abstract`` (``flow/abstract.tcl``); top:
       ``make handoff`` (``scripts/handoff_views.tcl``)
     - partition: the top's layout and its sign-off run read it; top:
       written for the hand-off and read by nothing else
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model at one corner, from the routed database with
       propagated clocks, the flow's SPEF and the flow SDC without port
       drivers
     - as the LEF, one corner per session
     - partition: the top's sign-off timing reads it; top: nothing
   * - ``<level>.v``
     - the final netlist, scan-inserted, with the partitions as
       instances of ``dematch`` at the top
     - ``make final-<level>`` (``flow/final.tcl``)
     - ``make scan`` (shift through every chain, unknowns after one
       load, staggered capture)
   * - ``<level>.spef``
     - parasitics of the routed layout, one RC corner
     - ``make final-<level>`` (``flow/final.tcl``)
     - sign-off extracts its own from the same DEF with the same rules
       and does not read this file
   * - ``<level>_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the constraints of each mode, as committed
     - ``constraints/<level>/``
     - sign-off ``sdc``, ``constrained``, ``exceptions`` and ``slack``
       read these same files
   * - ``<level>_chains.txt``
     - each chain's ``scan_in`` and ``scan_out`` bit, length and flop
       order
     - the spares stage, which stitches the chains again with the spare
       flops (``flow/spares.tcl``)
     - ``make scan``
   * - ``reports/func_*``
     - workload power per instance, static IR per rail and the voltage
       maps
     - ``make signoff``
     - sign-off ``power`` and ``ir``
   * - ``reports/shift_*``
     - shift power, static IR per rail and the voltage maps
     - ``make ir-shift-<level>`` (``flow/ir_shift.tcl``)
     - its own pass or fail per rail, seen failing in
       ``make test-ir-shift``
   * - ``reports/power_ir.txt``
     - power and IR of both workloads on one page, with the DEF hash of
       the sign-off run
     - ``scripts/handoff_manifest.py``
     - the report step described above

The kit's extraction rules for ASAP7 (``rcx_patterns.rules`` of the
installed platform) hold a single density model, so there is one RC
corner. We therefore ship one SPEF per level, and it serves SS, TT and
FF alike. The sign-off runs show the same thing: their wire capacitance
is equal at the slow and the fast corner. A chip flow that expects a
maximum-RC file for SS and a minimum-RC file for FF should read this one
for both.

The top's LEF allows no mirroring, because a mirrored copy would move its
bump straps off the chip's VDD and VSS columns. The partition's LEF
allows X and Y mirroring, which the top uses for three of its four copies.

Placing the block
-----------------

A copy is a rectangle with signal pins on all four edges, so copies do
not abut. The edges face the block's neighbours in the data flow.

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - ports
   * - west
     - carrier recovery
     - ``sym_*``
   * - north
     - FEC decoder, both directions
     - ``llr_*``, ``fec_*``
   * - east
     - client framer
     - ``out_*``
   * - south
     - ring controller and tester
     - ``ring_*``, clocks, resets, scan and test controls

Pins are on M3 on the north and south edges and on M4 on the east and
west edges, grouped in short segments that the integration notes list.
The block uses M1 to M7 for signals and M8 and M9 for power over its
whole area, so no chip wiring may cross it.

The block is fed by the chip's bump array, 16 um bumps at 50 um pitch with
VDD and VSS in alternate columns. In the block's own frame the bump
centres are at x = 2 + 50i um and y = 23.28 + 50j um, and VDD is on the
columns with even i. A copy placed at (X, Y) therefore needs a chip VDD
column at X + 2 um and a bump row at Y + 23.28 um. Since the same phase
repeats every 100 um east to west and every 50 um north to south, copies
can only be stepped by multiples of those. The smallest pitch that holds
the outline is the next multiple above each side. The pitch, the
channels it leaves and the footprint of 32 copies in eight columns and
four rows are in the figures table. Four columns and eight rows also
work, with the channels the same.

A copy placed off this grid would meet bumps of the wrong net over its
straps, and its IR figures would not hold. The block's IR budget runs from
the bump to the cell, and any drop ahead of the bumps belongs to the chip.

Supply grid
-----------

The partition has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6 across its whole width. M5 runs at half the M6 pitch, because
the rows between the macros are short, and denser still over the SRAMs,
which draw most of the current. The top adds M7 straps, dense over the
partitions, an M8 mesh of both nets at 5.4 um, and three M9 straps under
every bump column. The top's LEF gives VDD and VSS as those M9 straps,
with M8 ends at the east and west edges. The 3% IR limit at 1.25 times
the measured power is 2.4% at the measured power, which the specification
shares out as 2.0% for the top (bump to partition pin) and 0.4% for the
partition (pin to cell).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
     - setup and hold uncertainty
   * - ``core_clk``
     - ``clk``
     - 1.0 ns
     - func
     - 30 and 10 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - func
     - 300 and 10 ps
   * - ``scan_clk0`` .. ``scan_clk4``
     - same names
     - 5.0 ns, group ``g`` rising at ``g`` ns in shift
     - shift, capture
     - 150 and 10 ps

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``ring_clk``, scan clocks low
   * - ``shift``
     - 1
     - 1
     - the five scan clocks, staggered
   * - ``capture``
     - 1
     - 0
     - one pulse on ``scan_clk0``, ``scan_clk1`` to ``scan_clk4`` low

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C)
in every mode, with 5% on-chip variation and 10% on the SRAMs.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - clock
   * - ``sym_*`` in
     - 400 ps
     - ``clk``
   * - ``fec_*`` in, ``llr_*`` out
     - 450 ps each way
     - ``clk``
   * - ``out_*`` out
     - 550 ps
     - ``clk``
   * - ``ring_*`` in and out
     - 5 ns
     - ``ring_clk``
   * - every port in shift and capture
     - 2.5 ns
     - ``scan_clk0``, and ``scan_clk4`` for ``ring_out_*`` in shift

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
as driving 10 fF. The budgets count from the mean clock arrival at the
block's port registers, not from the clock pin. The chip's clock tree
should therefore reach the block's clock pin earlier than the chip's own
registers by the block's insertion delay. The Liberty view carries that
delay, and the figures table gives it for reference.
The SDCs set these delays through a procedure of the sign-off command
(``source /opt/signoff/sdc.tcl`` and ``at_mean_arrival``). A chip flow
without it should replace those lines with ``-clock`` and
``-reference_pin`` on a port register's clock pin.

Power and IR
------------

We measure power and IR at both workloads of the specification. The
functional workload is the testbench's sustained full-rate run
(``+test=workload``) at TT, with the SRAMs at their specified power at full
access. The shift workload has every flop toggling at half the 200 MHz
shift rate with all clock gates open, and the SRAMs at a tenth of their
figures. In shift the top's partitions draw the partition's measured
shift power. In the functional workload the top's sign-off run counts
each partition with the power of the partition's own sign-off run on the
same GDS (19.01 mW in run 49), so the top's IR covers the whole block.

Every power and IR figure rests on the SRAMs' typical-only views, so it is
an estimate. The figures are in the table below, and each level's
``reports/power_ir.txt`` gives those of the shipped layout.

Test
----

The shift groups, the chain ports, the tester's waveforms and the rules
for ``scan_en`` and the resets are described in the
`test protocol <test_protocol.rst>`_. The chain files in the hand-off give
each chain's ports, length and flop order.

Coverage
~~~~~~~~

The stuck-at coverage of the routed netlists is measured by ``make
fault-dematch`` and ``make fault-palatka`` (``tests/fault/README.rst``).
Each applies 16,384 random loads with one capture pulse each, and then a
chain test of the scan path. The SRAM outputs are unknown, and a fault is
counted only where the good and the faulty value are both known and
differ. At the top the partitions are loaded and unloaded through their
own chains, with no fault inside them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dematch``
     - ``palatka``
   * - stuck-at faults, uncollapsed, spare cells apart
     - 167,974 (and 5,696 on spares)
     - 263,880 (and 8,438 on spares)
   * - fault coverage, SRAM bypass as built
     - 91.90%
     - 92.49%
   * - fault coverage, bypass read data unknown
     - 88.75%
     - 91.30%
   * - test coverage, untestable classes left out
     - 98.39%
     - 97.71%
   * - spare cells' own faults detected
     - 600 of 5,696
     - 880 of 8,438

These are the figures of release 2.1, on the changed layouts of runs 57
and 58. The spare cells' faults are graded apart: most lie on tied inputs
and open outputs, which no pattern can reach, and the spares that the
change uses count as logic.
Each run's report (``build/fault/<level>/report.txt``) now lists the
undetected faults by class and by module. Most of them are untestable by
structure (11,138 of the partition's 13,609 and 14,204 of the top's
19,829, spares apart), and the largest class is that of redundant pins on complex
cells. The largest groups by module are these.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - undetected, bypass as built
     - of them untestable
     - undetected, bypass unknown
   * - ``dematch``
     - ``u_packer``
     - 6,443
     - 5,280
     - 6,443
   * - ``dematch``
     - cells added by the layout
     - 1,108
     - 1,078
     - 1,142
   * - ``dematch``
     - ``u_regs`` (ring registers)
     - 1,442
     - 1,123
     - 3,315
   * - ``dematch``
     - ``u_seq_store``
     - 1,020
     - 1,020
     - 1,020
   * - ``palatka``
     - ``u_demap.g_slice[*]`` (16 slices)
     - 11,935
     - 8,852
     - 11,935
   * - ``palatka``
     - cells added by the layout
     - 1,849
     - 1,652
     - 1,869
   * - ``palatka``
     - ``u_top_regs``
     - 1,823
     - 172
     - 1,823
   * - ``palatka``
     - ``u_deint``
     - 1,758
     - 1,667
     - 4,878

In the partition, the enable logic of the 157 clock gates that synthesis
inferred holds 209 undetected faults. Every one of them is in a cell that
also feeds data, and none is on an enable pin. The top has no inferred
clock gates. The classes are defined at the end of each report, and
``runs/palatka-closure.rst`` gives the reasons behind them for release
1.0.

Figures
-------

Release 2.2's views come from the layouts of ``0b9ca9b``, judged by runs
60 (partition) and 61 (top), both SIGNOFF PASS, in ``runs/runs.rst``
(record in ``runs/release-2.2.rst``). ``make own-checks`` builds the
hand-off with its manifest. The shift figures come from ``make
ir-shift-palatka`` on the same layouts. Figures marked "estimate" rest on
the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dematch``
     - ``palatka``
     - limit
     - source
   * - outline (um)
     - 117.072 x 93.420 (10,937 um2)
     - 294.030 x 196.560 (57,794 um2)
     - 11,250 and 59,500 um2
     - runs 60, 61
   * - placement pitch in the chip (um)
     -
     - 300 x 200, channels 6.0 and 3.4
     - multiples of 100 x 50
     - from the outline
   * - footprint of 32 copies, 8 x 4 (mm)
     -
     - 2.39 x 0.80
     -
     - from the pitch
   * - setup WNS at SS, func / shift / capture (ps)
     - +46.0 / +1,446.9 / +671.4
     - +81.8 / +141.7 / +149.9
     - 0
     - runs 60, 61 (estimate)
   * - hold WNS at FF, every mode (ps)
     - +7.1
     - +9.7
     - 0
     - runs 60, 61 (estimate)
   * - flat timing of the top with its partitions, worst setup / hold (ps)
     -
     - +43.3 / +6.9
     - 0
     - ``make flat-timing`` on runs 57, 58 (estimate)
   * - mean ``core_clk`` arrival at the port registers, SS / TT / FF (ps)
     -
     - 520.6 / 374.0 / 290.2
     -
     - run 61
   * - functional power at TT (mW)
     - 18.74
     - 102.89 with the four partitions, 3.29 W for 32 copies
     -
     - runs 60, 61 (estimate)
   * - shift power (mW)
     - 7.32
     - 39.6 with the four partitions, 1.27 W for 32 copies
     -
     - ``make ir-shift-palatka`` (estimate)
   * - functional IR, VDD / VSS
     - 0.334% / 0.191%
     - 1.829% / 1.546%
     - 0.4% and 2.0%
     - runs 60, 61 (estimate)
   * - shift IR, VDD / VSS
     - 0.058% / 0.054%
     - 0.538% / 0.246%
     - 0.4% and 2.0%
     - ``make ir-shift-palatka`` (estimate)

Known limits
------------

- The SRAMs have typical timing and power views only. Every Liberty view
  in the hand-off, and every timing, power and IR figure, is therefore an
  estimate for the paths and currents through them. The timing carries a
  10% derate on the macros instead.
- Both levels of release 2.2 sign off with no pending row. The
  capture SDC has no cut at
  the scan clock muxes, where OpenSTA infers no gating check, and the
  flow SDC's cut there rests on the tester rule that ``scan_en`` moves
  only while every scan clock is low, which the scan testbench asserts
  (``doc/constraints.rst``).
- The timing-model writer leaves out exceptions given with ``-through`` or
  ``-to``, so a Liberty view can be tighter than the SDC. For example the
  resets appear with setup and hold arcs against the clocks, although the
  SDC only bounds them with a maximum delay to the synchronizers.
- The top's LEF and Liberty views are not read by any sign-off check.
  They come from the same database as the top's GDS and netlist.
- The manifest's last column shows which views a sign-off run read byte
  for byte. A view marked ``-`` there, such as a GDS merged again after
  its run, was judged only through the DEF that it was merged from.
- The shift IR is vectorless.
- The staggered capture was compared with an aligned capture over eight
  loads without delays (239,176 bits), and over two loads with the routed
  delays (59,794 bits at SS and again at FF). No bit differed. Flat timing
  of the top with its partitions (``make flat-timing``) is the check
  across the partition boundary.
- Timing is signed off without crosstalk analysis, so no slack on this
  page includes coupling delay or noise. The project's crosstalk bound
  (``make crosstalk``) does not close on 2.2 (integration notes,
  "Crosstalk"). The top's long nets, which are
  the most exposed, are listed in the Crosstalk section of the
  integration notes (``doc/integration.rst``).
