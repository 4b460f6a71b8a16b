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
comes from. They are those of release 1.1, the layouts signed off in runs
32 and 33 at commit ``1479abc`` (and again in the release runs 34 and
35), and they are refreshed in that table alone when the layout changes.
Release 1.0's figures (runs 28 and 29 at ``9ac787c``) stand beside them in
the README.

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
     - the scan stitching (``flow/scan_stitch.tcl``)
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
centres are at x = 2 + 50i um and y = 25 + 50j um, and VDD is on the
columns with even i. A copy placed at (X, Y) therefore needs a chip VDD
column at X + 2 um and a bump row at Y + 25 um. Since the same phase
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
same GDS (23.22 mW in run 32), so the top's IR covers the whole block.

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
fault-dematch`` and ``make fault-palatka`` (``tests/fault/README.rst``),
with 16,384 random loads and one capture pulse each, the SRAM outputs
unknown, and a fault counted only where the good and the faulty value
are both known and differ. At the top the partitions are loaded and
unloaded through their own chains, with no fault inside them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dematch``
     - ``palatka``
   * - stuck-at faults, uncollapsed
     - 181,944
     - 266,222
   * - fault coverage, SRAM bypass as built
     - 92.02%
     - 92.08%
   * - fault coverage, bypass read data unknown
     - 88.43%
     - 90.86%
   * - test coverage, untestable classes left out
     - 98.39%
     - 97.76%

These are the figures of release 1.1 (the layouts of runs 32 and 33). The
undetected faults by class, with the reason for each, are in
``runs/palatka-closure.rst`` for release 1.0; release 1.1's classes were
not written out again. Its coverage is 0.2 to 0.5 points lower than
1.0's; the faults behind the difference were not examined.

Figures
-------

Runs 32 and 33 are the sign-off runs of the partition and the top in
``runs/runs.rst``, both SIGNOFF PASS on commit ``1479abc`` (record in
``runs/area-power-1.1.rst``). The shift figures come from ``make
ir-shift-palatka`` on the same layouts. Figures
marked "estimate" rest on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dematch``
     - ``palatka``
     - limit
     - source
   * - outline (um)
     - 127.224 x 99.900
     - 314.334 x 209.520
     - 12,750 and 66,000 um2
     - runs 32, 33
   * - placement pitch in the chip (um)
     -
     - 400 x 250, channels 85.7 and 40.5
     - multiples of 100 x 50
     - from the outline
   * - footprint of 32 copies, 8 x 4 (mm)
     -
     - 3.11 x 0.96
     -
     - from the pitch
   * - setup WNS at SS, func / shift / capture (ps)
     - +89.8 / +1,580.2 / +1,233.5
     - +52.0 / +71.7 / +569.4
     - 0
     - runs 32, 33 (estimate)
   * - hold WNS at FF, every mode (ps)
     - +5.1
     - +9.2
     - 0
     - runs 32, 33 (estimate)
   * - flat timing of the top with its partitions, worst setup / hold (ps)
     -
     - +52.0 / +7.9
     - 0
     - ``make flat-timing`` on runs 32, 33 (estimate)
   * - mean ``core_clk`` arrival at the port registers, SS / TT / FF (ps)
     -
     - 440.5 / 323.8 / 256.0
     -
     - run 33
   * - functional power at TT (mW)
     - 23.22
     - 119.99 with the four partitions, 3.84 W for 32 copies
     -
     - runs 32, 33 (estimate)
   * - shift power (mW)
     - 8.23
     - 43.2 with the four partitions, 1.38 W for 32 copies
     -
     - ``make ir-shift-palatka`` (estimate)
   * - functional IR, VDD / VSS
     - 0.184% / 0.136%
     - 1.45% / 1.58%
     - 0.4% and 2.0%
     - runs 32, 33 (estimate)
   * - shift IR, VDD / VSS
     - 0.059% / 0.055%
     - 0.266% / 0.292%
     - 0.4% and 2.0%
     - ``make ir-shift-palatka`` (estimate)

Known limits
------------

- The SRAMs have typical timing and power views only. Every Liberty view
  in the hand-off, and every timing, power and IR figure, is therefore an
  estimate for the paths and currents through them. The timing carries a
  10% derate on the macros instead.
- Both levels sign off with no pending row. The capture SDC has no cut at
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
  loads without delays, and over two loads with the routed delays at SS
  and FF. Flat timing of the top with its partitions (``make
  flat-timing``) is the check across the partition boundary.
