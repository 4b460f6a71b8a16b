Palatka-PSD timing constraints
==============================

Each level (``palatka`` and the partition ``dematch``) has four SDC files in
``constraints/<level>/``. The three sign-off modes each have their own file:
``func.sdc`` for the functional clocks, ``shift.sdc`` for the staggered scan
load and unload, and ``capture.sdc`` for the single capture pulse. A fourth
file, ``flow.sdc``, holds every mode at once and is read by synthesis,
placement, the clock tree and repair, so that one layout is built for all
three modes. Times are in ps and loads in fF in every file.

Sign-off reads only the mode files. It times each mode on its own SDC, at
SS and FF, so nothing in ``flow.sdc`` can remove a sign-off check. What a
cut in ``flow.sdc`` can do is leave a path unrepaired that a mode then
checks and fails. For every relation that the flow SDC cuts we therefore
show below that no mode has it, or that the mode times it the same way.

Modes
-----

The modes differ in their clocks and in the test inputs that case analysis
holds. The tester's side of shift and capture is the protocol in the
specification (section "Shift and capture protocol").

.. list-table::
   :header-rows: 1

   * - mode
     - clocks, top
     - clocks, partition
     - held by case analysis, top
     - held by case analysis, partition
   * - func
     - ``core_clk`` (1000), ``ring_clk`` (10000)
     - ``core_clk``, ``ring_clk``
     - ``test_mode``, ``scan_en``, ``scan_clk0`` to ``scan_clk4`` at 0
     - ``test_mode``, ``scan_en`` at 0
   * - shift
     - ``scan_clk0`` to ``scan_clk4`` (5000), each rising 1000 after the
       one before
     - ``scan_clk`` (5000)
     - ``test_mode``, ``scan_en``, ``rst_n``, ``ring_rst_n`` at 1, and
       ``clk``, ``ring_clk`` at 0
     - ``test_mode``, ``scan_en`` at 1
   * - capture
     - ``scan_clk0`` (5000)
     - ``scan_clk`` (5000)
     - ``test_mode`` at 1, and ``scan_clk1`` to ``scan_clk4``, ``clk``,
       ``ring_clk`` at 0
     - ``test_mode`` at 1

At the top, each partition's ``scan_clk`` comes from a scan clock mux in
``u_test_ctrl``, which passes ``scan_clk<k+1>`` while ``scan_en`` is 1
(shift) and ``scan_clk0`` while it is 0 (capture).

The flow SDC against the modes
------------------------------

The flow SDC creates every clock of the three modes and leaves
``test_mode`` and ``scan_en`` free. Repair then sees the functional paths,
the shift paths across the stagger and the registers behind clock gates
in one session. The rest of the file narrows that superset. Each relation
that it cuts or adds is listed here, first for the top.

.. list-table::
   :header-rows: 1

   * - relation in ``palatka/flow.sdc``
     - cut or added
     - why no mode loses a check
   * - ``core_clk`` and ``ring_clk`` logically exclusive with ``scan_clk0``
       to ``scan_clk4``
     - cut
     - No mode has clocks of both families. func holds the scan clocks at
       0, and shift and capture hold ``clk`` and ``ring_clk`` at 0.
   * - inferred gating checks off at ``u_core_clock_mux`` and
       ``u_ring_clock_mux``
     - cut
     - ``test_mode`` selects these muxes and is a constant in every mode,
       so no mode has a gating check there.
   * - inferred gating check off at pin ``A2`` of each scan clock mux
       (``scan_en`` against ``scan_clk<k+1>``)
     - cut
     - shift holds ``scan_en`` at 1, and func and capture hold
       ``scan_clk1`` to ``scan_clk4`` at 0, so in no mode do both inputs
       of that gate move.
   * - hold from ``scan_en`` through the scan clock mux selects
     - cut
     - func and shift hold ``scan_en`` constant. Only capture has the
       relation, and there OpenSTA infers no gating check at the ``AO22``
       muxes, so sign-off has none to lose (see below).
   * - ``scan_clk1`` to ``scan_clk4`` against ``scan_clk0`` through the
       scan ports, both ways
     - cut
     - shift times each chain on its own group clock, and capture holds
       ``scan_clk1`` to ``scan_clk4`` at 0. No mode has the relation.
   * - ``rst_n``, ``ring_rst_n``, ``scan_en``, ``test_mode`` to
       ``scan_clk1`` to ``scan_clk4``
     - cut
     - shift holds all four inputs constant, capture holds those clocks
       at 0, and func has no scan clock.
   * - scan ports on their group clock and again on ``scan_clk0``
     - added
     - The first is shift's timing, the second capture's. func bounds
       ``scan_in`` and ``scan_out`` by 2500 with no hold instead. Here
       those paths get about the same 2500 under the scan clocks, so
       repair meets func's bound as well.
   * - ``test_mode``, ``scan_en``, ``rst_n``, ``ring_rst_n`` as inputs on
       ``scan_clk0`` at 2500
     - added
     - capture times ``scan_en`` and the resets the same way.
       ``test_mode`` is a constant in every mode, so this check has no
       counterpart in sign-off.
   * - resets to their synchronizers and the partitions' reset pins within
       1000 of the pin, hold kept
     - same bound, hold added
     - func bounds the resets by the same 1000 and cuts hold. In func the
       resets reach only those pins, so the bound covers the same paths.
       The resets' late input delay counts from the ideal edge of
       ``scan_clk0`` (their early delay from the mean register), so that
       the bound leaves the wire exactly the 1000 of func. Until release
       2.0 the bound added a mean arrival that differed from the
       reference register's by 1.3 ns, and sign-off found the north
       partitions' ``rst_n`` 83 ps late where the layout had seen
       margin (``runs/release-2.0.rst``).
   * - ``ring_clk`` and ``core_clk`` bounded by 1000 both ways, hold cut
     - same
     - Copied from ``func.sdc``.

The partition's flow SDC follows the same pattern with one scan clock.

.. list-table::
   :header-rows: 1

   * - relation in ``dematch/flow.sdc``
     - cut or added
     - why no mode loses a check
   * - ``core_clk`` and ``ring_clk`` logically exclusive with ``scan_clk``
     - cut
     - func creates no ``scan_clk``, and shift and capture create only
       ``scan_clk``.
   * - inferred gating checks off at ``u_core_clock_mux`` and
       ``u_ring_clock_mux``
     - cut
     - ``test_mode`` is a constant in every mode.
   * - ``scan_in``, ``scan_en``, ``test_mode`` and the resets as inputs on
       ``scan_clk`` at 2500, ``scan_out`` at 2500
     - added
     - This is the timing of shift and capture. func bounds ``scan_in`` by
       2500 with no hold, which repair meets through the scan clock.
   * - ``scan_out`` also on ``core_clk`` at 400
     - added
     - This is func's timing of ``scan_out``.
   * - the amplitude, word and ring ports also on ``scan_clk`` at 2500,
       hold at 0
     - added
     - This is the timing of shift and capture. Without it, hold repair
       never saw the ring inputs against the scan clock, and release 1.0's
       partition met hold there by 1.8 ps only
       (``runs/area-power-1.1.rst``).
   * - resets to their synchronizers within 1000 of the pin, hold kept
     - same bound, hold added
     - func bounds the resets by the same 1000 and cuts hold.
   * - ``ring_clk`` and ``core_clk`` bounded by 1000 both ways, hold cut
     - same
     - Copied from ``func.sdc``.

Exceptions in the sign-off SDCs
-------------------------------

Every exception in a mode file has its reason written above it. The table
gives the reason in short and what shows it to be true.

.. list-table::
   :header-rows: 1

   * - exception (files)
     - reason
     - proof
   * - case analysis on the test inputs (all mode files)
     - The chip ties ``test_mode``, ``scan_en`` and the scan clocks low
       outside test. In shift and capture the tester holds the values of
       the table above, and the resets stay released through the load and
       unload.
     - The interface reference gives ``test_mode`` as static and 1 only
       in test, and the top testbench ties the test inputs low. The scan
       testbench (``tests/scan/scan_tb.sv``) drives the shift and capture
       protocol with exactly these values and flushes every chain
       (``make scan``, ``make capture-palatka``).
   * - ``rst_n`` and ``ring_rst_n`` bounded by 1000 from the pin, no hold
       (``func.sdc``, both levels)
     - The resets are asynchronous and reach only the clear pins of their
       synchronizers, which release two clocks later, so removal is not
       timed.
     - The sign-off crossing check finds the two-flop synchronizer of each
       pin (the ``reset`` crossings in ``signoff/<level>.toml``). The
       testbench asserts each reset alone in mid-traffic
       (``+test=core_reset``, ``ring_reset``, ``reset_access``).
   * - ``ring_clk`` to ``core_clk`` and back bounded by 1000, no hold
       (``func.sdc``, both levels)
     - Every such path belongs to the ring node's four-phase handshake or
       to the words that it holds stable while the request is up.
     - The sign-off crossing check accepts the synchronizers and the
       qualified words (the ring node crossings in the same files). The
       testbench reads and writes over the ring (``+test=ring_access``).
   * - ``scan_in`` (and ``scan_out`` at the top) bounded by 2500, no hold
       (``func.sdc``, both levels)
     - ``scan_en`` is 0, so no scan flop takes its scan input and the scan
       ports carry nothing.
     - It follows from the case analysis on ``scan_en``. The top's
       crossing entry for ``scan_in`` says the same for the partitions'
       pins.

The capture SDC held one more cut until the top's last layout: hold from
``scan_en`` through ``u_test_ctrl.u_scan_clock_mux*.u_select_inv/Y``.
It is gone, because it matched no path there. The scan clock mux is an
``AO22`` cell, and OpenSTA infers gating checks only on cells whose
function is a plain AND or OR of the clock and the enable, so sign-off has
no gating check at these muxes, setup or hold. The router's timer does
infer the check, and the flow SDC keeps the cut for it (the table above).
On the routed top it gives a gating hold of -2083 to -2044 ps at FF on the
four muxes without the cut, and the cut removes exactly those four checks
and no other hold from ``scan_en``. The cut is a false path inside
``scan_clk0``, and its proof is the ``scan_en`` window assertion of the
scan testbench (``tests/scan/scan_tb.sv``), which fails when ``scan_en``
changes with a scan clock high (``make scan-bad-palatka-scan_en_in_pulse``).
With the cut gone, sign-off's exceptions check passes on the top.

Registers behind clock gates
----------------------------

In shift every clock gate has ``scan_en`` on its ``SE`` pin, and in
capture the SRAM bypass gates have ``test_mode`` on ``ENA``. OpenSTA then
passes only the falling edge through an ASAP7 clock gate, because the
gate's conditional fall arc disables its unconditional arc. Sign-off
times these registers all the same. ``make clocked-registers`` compares
the register clock pins in sign-off's timing sessions with each level's
netlist, mode by mode. The figures below come from the last sign-off run
of each level, and are the same at SS, FF and TT.

.. list-table::
   :header-rows: 1

   * - level
     - registers behind gates
     - clocked in shift and capture
     - clocked in func
     - closed in func by case analysis
   * - ``dematch``
     - 3,515 behind 69 gates
     - 3,515
     - 3,131
     - 384 (bypass registers)
   * - ``palatka``
     - 484 behind 6 gates
     - 484
     - 244
     - 240 (bypass registers)

The bypass registers' gates take ``test_mode`` and ``scan_en``, which func
holds at 0, so they pass no clock there. The flat check
(``scripts/flat_timing.tcl``) reads copies of the sequential libraries
without the gate's fall-arc condition. Open gates then pass both edges,
and the gates that case analysis closes stay closed.
