Palatka-PSD design review
=========================

The plan was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its
budgets. Each finding below gives the failing case, its severity, the
fix that is now part of the design and the test or run that covers it.
A serious finding would have broken the function or missed a target,
and a minor one left a figure or a rule wrong. Testbench runs are named
by their plusarg and assertions by their label in the RTL.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The word port had no last flag and only the partition knew the
       payload length. At two lanes the top rank follows a gap of about
       30 cycles that looks like a frame's end, and with a registered
       ready a partition sends one or two words after ready drops. Frames
       then leave out of order or the output stalls.
     - serious
     - ``word_last`` and ``out_last``. The packer sends nothing after
       ``word_last`` until the next rising edge of ``word_ready``, has a
       two-word skid, and stores one frame plus the next frame's early
       words.
     - ``+test=workload`` with ``PAYLOAD_BITS`` at 1,452 (not a multiple
       of 64), word by word against the model, and ``+test=gaps
       +seed=1``. Assertions ``grant_check`` in the merger and the
       packer's grant and store checks.
   * - N2
     - The latency table left out the 7 cycles to the first type and
       the 32 cycles of the last middle walk, and was optimistic by 15
       to 20 cycles.
     - minor
     - Table derived again, with each middle walk starting once its
       sequence's types are known. The partition alone measures 164
       cycles at four lanes, 180 at two and 308 at one, against 400.
     - ``frame_latency_cycles`` of ``+test=workload`` (167 cycles from
       ``fec_*`` to ``out_*`` at four lanes), held to 400 by the
       testbench and by sign-off's goals check
   * - N3
     - The four partition ring nodes were identical. A write to one
       partition's register was taken by all four, and a read answered
       with ``u_dematch3``'s value.
     - minor
     - Addressing by hop count, decremented by each node, and a
       broadcast flag for table loads.
     - ``+test=ring_access``
   * - N4
     - A lane moves the partition's cell count by only a few percent.
       One lane leaves no spare cycle in the slot, and three or four
       lanes add macros beyond the planned 28 SRAMs.
     - minor
     - The count at each setting is recorded, and the setting nearest
       24,000 cells is taken among those that keep the rate. One lane
       only after a 200-frame sustained run without a lost cycle. SRAM
       count and floorplan follow the setting. Four lanes were taken
       (18,844 cells, 36 SRAMs). Release 2.0 changes the rule (L2).
     - ``runs/synthesis-lanes.rst``, ``+test=workload`` at four lanes,
       macro count in ``scripts/check_floorplan.tcl``. The 200-frame run
       at one lane is not built, and it is not needed at four lanes.
   * - E1
     - With one ``scan_en`` and group edges 1 ns apart, any change of
       ``scan_en`` lands within 0.5 ns of some group's edge. A capture
       pulse at the next period start leaves group 4's paths 0.85 ns,
       not the 5 ns that the capture constraints assume.
     - serious
     - ``scan_en`` changes only in a window with no clock pulse, and the
       capture pulse comes at least one full period after group 4's last
       shift edge. ``scan_en`` is timed in capture and held at 1 in
       shift.
     - The capture constraints and sign-off's timing in capture on the
       routed top. ``make capture-palatka``: gate-level load, capture
       and unload of the routed top with the staggered waveforms and
       the protocol, compared with the same run on aligned clocks
       (zero-delay, 30,118 bits equal); a scan_en change inside a clock
       pulse fails it (``make test-scan-bad``).
   * - E2
     - After a core reset the enables clear but frames keep coming. With
       frame ``n`` dealt to partition ``n mod 4`` and strict frame order,
       the merger waits for good for a frame that a disabled partition
       never sends, and ``amp_buf`` overflows. A misplaced ``fec_first``
       or a bad frame did the same.
     - serious
     - Every dealt frame is recorded in the order queue that the merger
       follows, and returns exactly the programmed word count, padded and
       flagged when bad. Frames for a disabled partition are dropped and
       counted (F2). Enable changes land on frame boundaries.
     - ``+test=core_reset``, ``+test=errors``,
       ``+test=single_partition``. Assertions ``overflow_check`` in
       ``amp_buf`` and the dealer's queue checks.
   * - E3
     - Clearing enable did not free the table port. A table write 40
       cycles later meets the middle walkers, which read their
       single-port tables each cycle until the frame ends, so the
       write is lost or the frame is ranked from a half-written table.
     - serious
     - Enable 0 stops dealing at a frame boundary, the partition drains
       and becomes idle (F3), and table accesses are refused with
       ``err`` until then.
     - ``+test=idle_table`` (enable cleared in mid-frame, a table write
       refused and then accepted). Assertions ``port_check`` in
       ``bottom_lane``, ``mid_walk`` and ``top_walk``.
   * - E4
     - The two ends of the ring node's handshake are reset apart. A short
       core reset after a write clears the acknowledge, and the request,
       still high, is performed again after the reset. If the ring side
       sees the reset, it answers ``err`` for a write that took place.
     - serious
     - The core reset state is synchronized into the ring domain, the
       core side serves nothing after its reset until it has seen the
       request low, and an access that a core reset overlaps at the
       ``ring_clk`` edges given in the interface reference under
       "Register ring" is answered with ``err`` and must be repeated.
     - ``+test=reset_access`` (core resets of 3, 15 and 100 ns across
       ring writes at the top and in a partition)
   * - E5
     - ``DELAY`` reset to 0 put read and write on one address in all four
       register files while symbols kept flowing, and nothing refused a
       written 0.
     - serious
     - ``DELAY`` resets to a legal value, a written 0 is refused with
       ``err``, and ``llr_valid`` stays low after a reset or a delay
       change until the longest branch has filled.
     - ``+test=core_reset`` with assertion ``address_check`` in the
       deinterleaver, ``+test=ring_access`` (fields of 0 refused),
       ``+test=deinterleave`` (delays 1 and 127, changes in mid-traffic
       and a refused change)
   * - E6
     - ASAP7 has no scan flop with a reset. Registers with an
       asynchronous reset drop out of the chains, and a non-scan counter
       stays unknown through any load.
     - minor
     - Synchronous resets everywhere. Only the reset synchronizers are
       outside the chains, and shifting flushes them.
     - ``tests/xcheck/`` (four-state reset check of each level).
       ``make xscan-dematch xscan-palatka``: one load from an
       all-unknown start, a capture and the unload leave no unknown bit
       on any chain of the routed netlists.
   * - B1
     - With VDD and VSS alternating at 50 um, each rail has one bump per
       5,000 um2, twice the area of the kit note's 1.3% case, and the die
       runs near 2 W/mm2. The top's share of 1.8% would read about 3%,
       and the partition's 0.6% was three times what a block drops.
     - serious
     - Split 2.0% top and 0.4% partition (2.4% at measured power, 3% at
       1.25 times). M9 straps at bump width through every bump column
       over a dense M8 mesh of both nets, dense M7 over the partitions, deinterleaver register files spread over
       different bumps.
     - Sign-off's ir check at each level with the bump footprints as
       feed points, and the shift-workload IR (``make ir-shift-dematch
       ir-shift-palatka``). Figures in ``runs/palatka-signoff.rst``.
   * - B2
     - The kit's SRAM views carry 1.345 pJ per clock edge, 2.8 mW per
       single-port macro and 5.5 mW per register file at 1 GHz, above
       four of the five specified figures. Macro power only adds to it.
     - serious
     - Power and IR runs read run-time copies of the views with the
       clock-pin energy removed, and add the specified figures as macro
       power, a tenth in shift.
     - Sign-off's power check on the partition shows each SRAM at its
       figure plus 0.13 mW of the views' leakage, which the copies keep
       (``make sram-views``, ``scripts/sram_views.py``).
   * - B3
     - Over a partition the top has only M7, which is vertical. The four
       word ports (268 wires) would run 110 um along the 10 um
       horizontal channel and fill it.
     - serious
     - Dealer and merger at the channel crossing. Only ``out_*`` runs
       east, registered again by the east pins. The partitions' scan pins
       sit at the vertical channel's south mouth.
     - ``scripts/check_floorplan.tcl`` (pin sides). Global and detailed
       route of the top on the partition views (``runs/palatka-route.rst``):
       the channels overflowed until the band was widened to 50 um.
   * - B4
     - The four register files at the top have about 76 timed inputs
       each, which need about 50 ps of hold at every corner. That is
       about 1,500 buffers, 10.5% of the top's cell area with shift hold
       added, and each partition sits near 7.6%.
     - serious
     - SRAM clock pins taken off the macro tree and hung on the register
       tree after it is built, delay cells allowed for hold, chains
       ordered by placement, hold-buffer area measured after the first
       hold repair.
     - ``make cells-dematch cells-palatka`` (``scripts/check_cells.tcl``):
       hold cells 4.8% of cell area in the partition and 4.0% at the
       top, routed.
   * - B5
     - As N4. At one lane a bubble at each frame switch overruns the
       slot, and other settings change the SRAM count.
     - serious
     - As N4.
     - ``scripts/check_floorplan.tcl`` (macro count per level, four
       SRAMs and one per lane in each partition). The 200-frame run at
       one lane is not needed at two or four lanes.
   * - B6
     - Rows in a 10 um channel are under the 14 um that the tap rule
       needs beside a macro, so about half the top's rows would have no
       taps.
     - minor
     - Taps placed in the channel rows by script.
     - Sign-off's early run on the top's placed layout (tap rule passed,
       run 5, ``runs/palatka-grid.rst``)
   * - B7
     - Macro pins are on each macro's short west face and macros are
       not rotated. Macros along a south edge need access gaps, and the
       buffer and top table cannot be both on an outer edge and by the
       amplitude and word pins.
     - minor
     - Tables on the outer edges with placement-blocked access gaps, the
       buffer and top table nearer the crossing corner.
     - ``scripts/check_floorplan.tcl`` (macro orientation and count,
       access gaps), which fails on
       ``tests/cases/check_floorplan/bad.def``

Further cases
-------------

These five cases were found later by reading the plan, and their fixes
are part of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A ``fec_first`` before beat 63 cut a frame short. Its partition
       waited for beats that did not come, so the frame did not end and the
       merger, which follows the order queue, held all later frames.
     - serious
     - The dealer raises ``amp_abort``. The partition ends the frame,
       pads it to its full word count, flags it with ``word_error`` and
       keeps its place in the order queue. The frame counts in
       ``frames_aborted``.
     - ``+test=errors``
   * - F2
     - With some partitions disabled, dealing over the enabled ones
       only gave a single enabled partition a frame every 64 cycles at
       full rate, four times what it can dematch, and its two-frame
       buffer overran.
     - serious
     - Fixed four-slot rotation. A frame whose slot is disabled or has
       no free frame store is dropped and counted in
       ``frames_dropped``.
     - ``+test=single_partition`` (one partition enabled at full rate),
       ``+test=errors``
   * - F3
     - The partition could not tell disabled from briefly empty. Between
       two frames it is empty for about 90 cycles at four lanes, so an
       idle bit based on emptiness let a table write in just before the
       next frame arrived.
     - serious
     - The dealer drives a ``deal_enable`` input with its effective
       enable. The partition is idle when ``deal_enable`` is low and it
       holds no frame.
     - ``+test=idle_table``
   * - F4
     - Capture relied on the tester aligning five clock pins to within
       the 10 ps hold uncertainty, because functional paths cross
       between the top and the partitions in capture.
     - serious
     - In capture each group's clock comes from ``scan_clk0`` through
       clock muxes in the top, switched by ``scan_en`` only while no
       clock pulses. The capture constraints hold ``scan_clk1`` to
       ``scan_clk4`` low.
     - Sign-off's timing in capture at both levels (runs 28 and 29),
       flat timing across the levels (``make flat-timing``), and the
       gate-level capture of E1, zero-delay over eight loads and with
       the routed delays at SS and FF (``make capture-palatka-loads``,
       ``capture-palatka-sdf-ss``, ``capture-palatka-sdf-ff``).
   * - F5
     - The SRAM bypass captured only the write data, so the address and
       enable logic drove only macro pins and no test observed it.
     - minor
     - Address and enable bits XORed into the bypass capture, both ports'
       for a 1R1W file.
     - ``tests/units/bypass_tb.sv`` (every address, enable and data bit
       of each SRAM wrapper reaches the test-mode read data)

Closure review
--------------

The routed design and its checks were reviewed again once both levels
had been signed off once. These findings came out of that review and of
the runs that followed it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A gate-level Verilator run with the kit's cell models released
       the partition's reset one edge early, so its words came a cycle
       early, while the project's simulator matched the RTL. Synthesis
       warns of a race in ``rtl/reset_sync.sv``.
     - minor
     - None in the design. Verilator turns the kit's ``DFFASRHQN`` table
       into blocking writes, so a synchronizer's second stage takes the
       first stage's new value on the same edge. Netlist runs in
       Verilator read an own model of that flop first.
     - ``make reset-race`` (the smallest case in both simulators),
       ``reset-release-*`` and ``test-reset-bad``
   * - C2
     - From a random start the top's reset stages, which are cleared by
       a synchronizer's output, could see no falling edge and keep a
       random value up to the first clock edge. The merger's grant check
       then fired at that edge (the partition's gate-level run from seed
       1, run 27, and 4 of 16 RTL starts).
     - minor
     - The testbench holds ``test_mode`` high over the resets' fall, so
       the reset muxes pass the port's edge to every derived clear. In
       silicon these clears are levels.
     - ``make bench-random-start`` and ``test-bench-random-start``;
       sign-off ``gatesim`` (run 28)
   * - C3
     - The flat check held open the clock gates whose ``ENA`` or ``SE``
       is tied to 1, because OpenSTA passes no rising edge through them,
       so it could not show that their registers are timed.
     - minor
     - ``make clocked-registers`` compares the registers clocked in each
       sign-off timing session with the netlist, per mode. The flat
       check reads library copies without the gate's fall-arc condition.
     - ``make test-clocked-registers``; ``make test-flat-timing``
       (``stopped_gate``)
   * - C4
     - A pending row said that the locked cell count misstated the
       requirements. It is a ceiling at twice each level's estimate, on
       purpose, and the size check passes.
     - minor
     - The row is dropped. The specification gives the planned sizes
       corrected to the measured design and the placed counts.
     - sign-off ``size`` (runs 28 and 29)
   * - C5
     - The flow SDC, which sets every mode at once, differs from the
       sign-off SDCs, and nothing said why no mode loses a check by it.
     - minor
     - ``doc/constraints.rst`` lists each relation that it cuts or adds,
       and the mode that times it.
     - sign-off ``slack``, ``constrained`` and ``exceptions`` at both
       levels (runs 28 and 29)
   * - C6
     - The capture SDC's hold cut at the scan clock muxes matched no
       path in sign-off, because OpenSTA infers no gating check on their
       ``AO22`` cells, and a pending row blamed the sign-off command.
     - minor
     - The cut is gone from ``capture.sdc``. The flow SDC keeps it for
       the router's timer, with the ``scan_en`` window assertion of the
       scan testbench as its proof.
     - sign-off ``exceptions`` (run 29);
       ``make scan-bad-palatka-scan_en_in_pulse``
   * - C7
     - The top's sign-off IR had given the partitions no power, because
       it takes a block's power from the block's own run on the same
       GDS and none had judged that GDS. With their power counted, VSS
       read 2.31% against the top's 2.0% on the new outline.
     - serious
     - The top's run follows the partition's run on the same GDS
       (``make signoff``). Bump rows centred on the die and M5 at 2.7 um
       at the top bring VSS to about 1.6%.
     - sign-off ``ir`` and ``levels`` (run 29)
   * - C8
     - The scan testbench drove the first bit of each load at the same
       instant as the first shift edge, which the zero-delay runs could
       not show. With the routed delays, 29 captured bits differed.
     - minor
     - The first bit leads the first shift edge by a cycle.
     - ``make capture-palatka-sdf-ss`` and ``capture-palatka-sdf-ff``


Release 1.1 findings
--------------------

These came out of the trials and runs of release 1.1
(``runs/area-power-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The clock gates that synthesis infers for register enables came
       with their test enable tied low, so in shift a gated register
       was clocked only while its functional enable was 1. Sign-off's
       function, equivalence and gate-level checks hold ``scan_en`` at
       0 and passed; every chain of the partition was broken.
     - serious
     - A step after synthesis wires those test enables to ``scan_en``,
       as the RTL's own gates have it, and fails on a gate whose test
       enable no tie-low cell drives.
     - ``make scan-dematch`` (19 chains shift through, run 32's layout);
       ``make test-clock-gate-test-enable``
   * - D2
     - The partition's outline was derived from its netlist at every
       build, so a smaller netlist shrank the partition, and the top's
       die, pins and bump feed points with it.
     - serious
     - The outline is frozen at its RTL-freeze size; the floorplan stops
       if a netlist would need more.
     - sign-off ``goals`` (runs 32 and 33); the floorplan log of the
       partition
   * - D3
     - The partition's flow SDC timed the ring ports only against the
       ring clock, so hold repair never saw their shift and capture
       check, and release 1.0 met it by 1.8 ps.
     - minor
     - The flow SDC times every data port on ``scan_clk`` as well.
     - sign-off ``slack`` (run 32: +5.1 ps at the worst ring input)
   * - D4
     - The top's pin regions and floorplan check took a partition's scan
       input for a top chain once the repair had put an inverter pair on
       it.
     - minor
     - Both follow inverters as well as buffers.
     - ``make checks-palatka`` on run 33's layout


Release 2.0 findings
--------------------

The change to two bottom lanes was reviewed against the requirements in
the same way, by recomputing its figures (macros, the outline at 56%,
pins, the west band, bumps and IR, the hold share, chains, the rate and
the ring map), and two minor faults were found (L1 and L2). One fresh
review of the changed specification followed, with only the
requirements and the specification, and found R1 to R10. Each was then
checked against the design as built, and the fix column says whether
the design or only the specification's text was at fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The two-lane frame latency was put at 167 + 64 = 231 cycles from
       ``fec_*`` to ``out_*``. At four lanes the walks, not the lanes,
       set the pace. At two lanes sequence ``j`` is complete at about
       15 + 8j, the last walk starts at about 135 and ends at about
       167, and the dealer's and merger's registers add 3, so the
       latency is about 183 cycles.
     - minor
     - The specification states about 183 cycles.
     - The sustained workload at two lanes (``+test=workload``), which
       measures the latency against at most 400: 183 cycles in sign-off run 36
   * - L2
     - The lane rule took the setting whose partition count after
       synthesis was nearest 24,000 cells, which picks four lanes
       (18,844 cells, 5,156 short of 24,000) over two (17,279 cells,
       6,721 short), against the two lanes of release 2.0.
     - minor
     - Among the settings that keep the rate, the one whose block comes
       nearest about 110,000 placed logic cells and 28 SRAMs is taken.
       The lane record and the risk row follow.
     - The block's placed logic-cell count and the floorplan check's
       macro count at two lanes
   * - R1
     - The protocol's rules let ``scan_en`` move at any moment with no
       clock high, and during shift some clock is always high. With
       group 4's last shift edge at 4.0 ns, ``scan_en`` falling at 8.9
       ns and capture at 9.0 ns keep the rules but leave ``scan_en``
       0.1 ns of the 2.35 ns that the capture constraints give it.
       Nothing bounded the first unload edge after capture, the clock
       table gave no waveform, and the text said two rules for three.
     - serious
     - A fault of the specification's text. The constraints, the test
       protocol's ``scan_en`` window and the scan testbench already keep
       ``scan_en`` 2.5 ns ahead of the next edge, in pause cycles. The
       specification now says so in rule 1, bounds the first unload
       edge in rule 2, gives the clocks' waveform and counts three
       rules. The test protocol also bounds the first unload edge.
     - Sign-off's timing in capture on the routed top, which times
       ``scan_en`` with 2.5 ns outside (runs 33 and 35; the two-lane
       top's run not complete). ``make capture-palatka``, with
       ``scan_en`` 2.5 ns before the capture edge, and
       ``scan-bad-palatka-scan_en_in_pulse`` (release 1.1 layouts, not
       yet run on 2.0). The scan testbench does not itself check that
       ``scan_en`` moves 2.5 ns ahead of the next edge.
   * - R2
     - A 16 um bump centred at x = 2 um spans -6 to 10 um, so the west
       VDD column is clipped by the die's edge, and the only IR figure
       in the specification came from an early run on another array.
     - minor, lowered from serious
     - No change of the array, whose west column keeps both rails
       within about 50 um of the band. The grid script starts the third
       strap's pattern at its VSS twin and the feed points leave out
       off-die straps, so sign-off's IR feeds each west VDD bump through
       its two straps on the die, as built. Release 1.1
       had the same west column and met the top's 2.0% with 1.45% and
       1.58%. The specification now states the clip and gives the
       measured IR of both releases.
     - Sign-off's ir check: runs 32 and 33 (release 1.1), run 36 for
       the partition at two lanes (0.201% and 0.191% against 0.4%), and
       run 42 for the two-lane top (1.82% and 1.57% against 2.0%).
       ``make ir-shift-dematch ir-shift-palatka`` on the 2.0 layouts:
       0.056% / 0.055% and 0.531% / 0.252%.
   * - R3
     - In shift the dealer's group 0 reaches ``u_dematch0``'s group 1,
       and ``u_dematch3``'s words reach the merger, in 1 ns less 150 ps.
       The partition's shift constraints give every port 2.5 ns outside,
       and the ring out of ``u_dematch3`` and the scan feedthroughs to
       the north partitions get 2.5 ns at both levels, so the two sides'
       budgets add to more than the window.
     - minor
     - A fault of the budgets, which close none of these paths. No
       change in release 2.0, because the top's sign-off times every
       crossing path whole in shift through the partition's timing
       view, and flat timing times them again. The specification now
       derives the 850 ps windows and says where they are closed.
       Tighter partition budgets in shift need a new partition layout.
     - Sign-off's timing in shift of the top, with the partition's
       timing view (run 42: shift setup +40.8 ps at SS). ``make
       flat-timing`` (func, shift and capture at SS and FF) on the 2.0
       layouts: worst setup +50.2 ps in shift, on ``u_dematch3``'s
       ``word_valid`` into the merger, and hold +8.3 ps.
   * - R4
     - The pin table adds up to 129 + 241 + 34 + 68 + 80 + 155 = 707,
       and the text said 709.
     - minor
     - A fault of the text. The top has 707 signal pins, and the
       floorplan check's 709 ports include VDD and VSS (the partition's
       184 and 186 likewise). The specification now says both.
     - ``make checks-palatka`` on the layout of ``c193add`` (709 ports
       on their edges and layers, 155 of them in the south mouth)
   * - R5
     - At one M3 track the south mouth takes far more than one further
       chain per partition, and a risk row still gave pins on M5 and M7
       at two tracks with at most 20 chains, against the Pins section.
     - minor
     - A fault of the text. With the M5 strap pairs every 2.7 um kept
       clear, the mouth has about 219 usable tracks for 155 pins, room
       for eight more chains per partition. The chain section, the Pins
       section and the risk rows now agree (the LLR row also said two
       tracks).
     - The floorplan check on the layout of ``c193add``. No layout with
       more than 19 chains per level was built.
   * - R6
     - "M8/M9 straps through every bump" would join VDD to VSS, because
       the rails alternate by column and M8 runs east to west.
     - minor
     - A fault of the text. M8 is a dense mesh of both nets, and only
       the M9 straps run through a bump column, three per column, each
       of that column's net. The specification and row B1 now say so.
     - Sign-off's grid, lvs and ir checks of the top (runs 33 and 35;
       the two-lane top's run not complete)
   * - R7
     - "Two shift cycles flush" the synchronizers only if the scan flop
       that feeds one holds loaded bits two cycles before the load ends.
       A flop among the last two of a chain as long as the load would
       leave an unknown for the capture.
     - minor
     - A fault of the text, with no such case in the design. Only the
       ring node's request and acknowledge synchronizers take a scan
       flop. In release 2.0 their flops stand at positions 287 and 52
       of a 312-flop chain in the partition and 223 and 99 of 309 at
       the top. The specification now states the condition. Stitching
       does not enforce it, but the unknowns check would fail on such a
       layout.
     - ``make scan`` on the 2.0 layouts (0 unknown bits after one load
       on all 95 chains), chain files of both levels
   * - R8
     - The north copies stand at y = 103.068 um, so their outer edge is
       at 196.488 um, not at the die's 196.560 um. The channel is 9.648
       um, yet the channel area used 9.72 um.
     - minor
     - A fault of the text. The die keeps its whole-row height of
       196.560 um and the bump rows stay centred on it. The
       specification now describes the 72 nm strip, gives the channel
       area as 4,200 um2 and the partitions' edges as they lie.
     - ``make checks-palatka`` on the layout of ``c193add`` (channels
       9.648 to 9.864 um)
   * - R9
     - The placed-count estimate took 1,565 cells from the first,
       ungated synthesis and the ratio 1.24 from release 1.1's gated
       netlist. Like for like, 17,392 - 15,979 = 1,413 and the block
       places about 111,760.
     - minor
     - A fault of the text. The estimate now uses the first synthesis
       throughout (1.14 placed cells per cell, about 111,600 at two
       lanes and 115,500 at three) and gives the like-for-like 111,760.
       Two lanes stay nearest either way.
     - Sign-off ``size`` (15,979 cells, run 36) and the placed counts
       of the routed layouts of ``c193add``: 113,976 logic cells
       (4 x 20,297 + 32,788)
   * - R10
     - The 183-cycle latency appeared in the table as measured, while
       the text derived it as 180 + 3.
     - minor
     - A fault of the text. It was measured, and the text now says so
       and shows that it equals the partition's 180 plus 3.
     - ``+test=workload`` at two lanes (``runs/bench-2-lanes.rst``) and
       ``bench_frame_latency_cycles`` of sign-off run 36, both 183

Release 2.1 findings
--------------------

The plan of release 2.1 (spare cells in the base layers, then a
metal-only change that makes the error counters saturate) was reviewed
against the requirements and the design in the same way, by working
through the dealer's and the register block's counters, the bump
array's history, the scan flop, the dealer's worst paths, the frame
slot and the sign-off command's frozen and equivalence checks. The
review found five serious faults and two minor ones, all fixed in the
plan before work started. Row S8 came out of the change itself.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Centring the bump columns (x = 22 + 50 i um) puts the west band's
       nearest VSS column 72 um from its north end, where the array that
       started at 25 um read 2.88% on VSS against the top's 2.0%.
     - serious
     - The columns keep x = 2 + 50 i um, and the sources of
       ``signoff/palatka-setup.toml`` are those of 2.0.
     - Sign-off ``ir`` of the top's base and change (runs 48 and 51)
   * - S2
     - With three NOR-type gates a cluster on a 20 um pitch, only about
       two clusters lie within 15 um of the channel crossing, against
       about ten NOR-type gates a counter with two-input spares.
     - serious
     - The mix gains a NAND4, a NOR4, an AOI22, an OAI22 and a BUFx4,
       and the clusters are at 10 um over the control units' registers.
     - ``make spares-palatka`` (91 clusters, 13.5 um at most from every
       logic cell) and the record's spares used (31 at the top, at most
       24.7 um from their counter's centre)
   * - S3
     - ``deal`` arrives late through the credit and enable logic, so a
       blocking gate on ``new_frame && !deal`` after ``deal`` puts an
       x1 spare on a late path that metal cannot repair.
     - serious
     - Open joins ``new_frame`` before it meets ``deal``. The base's SS
       slack at the counters' D pins is read before mapping, and the
       mapped change is timed before routing.
     - ``flow/spare_eco.tcl``'s base, estimated, mapped and routed
       figures; row S8
   * - S4
     - ``frames_aborted`` and ``frames_bad`` need 2 to 8 million cycles
       of the bench to reach 0xFFFF, so their saturation mutants would
       survive.
     - serious
     - Unit benches of the dealer and of the register block drive one
       event a cycle, and the ECO's sign-off runs them as extra benches.
     - ``make eco-units``; the ECO's ``coverage`` and ``mutants``
       (runs 49 and 51), and the own mutant probe of ``runs/eco-2.1.rst``
       (16 of 16 caught)
   * - S5
     - The rails and straps share M1, M2, M5 and M6 with signal wiring,
       and every rewired spare pin needs new V1 and M2 shapes, so
       freezing whole grid layers fails on the first rewire.
     - serious
     - ``[frozen]`` keeps base layers, placement, clock tree, pins,
       outline and ports, and lists under ``layers`` only what the
       change leaves as it was: M8, M9, V7 and V8 at the top, nothing in
       a partition.
     - Sign-off ``frozen`` (runs 49 and 51),
       ``scripts/changed_layers.py``
   * - S6
     - A saturated counter reads 0xFFFF until a core reset, which also
       clears the configuration and drops frames in flight.
     - minor
     - The interface reference states that a saturated error counter
       reads "at least 65,535" until a core reset.
     - ``+test=saturate``: the counters hold past the bound and clear on
       reset
   * - S7
     - A spare flop left unclocked holds an unknown through a shift load
       and fails the constraint check.
     - minor
     - Each spare flop's clock pin joins the core clock net behind the
       test multiplexer before the tree is built.
     - ``make scan`` (0 unknowns after one load), sign-off
       ``constrained`` and ``clocks``
   * - S8
     - The dealer's counters are 16-bit ripple incrementers. Open enters
       ahead of a 15-stage carry chain, and the smallest NOR4 and NAND4
       take about 400 ps from the clock edge at SS to form it, against
       180 to 258 ps of base slack at the counters' D pins.
     - serious
     - The wide gate is registered in a spare flop of the base (each
       cluster has one, on the ungated core clock and already in a
       chain), and the increment sees only the flag and bit 0 through
       one ``OAI22``. The first reading of this row, that a metal-only
       fix needed a faster carry in the RTL or stronger spares, was
       wrong: five mappings kept the wide gate in the path, and the
       best missed by 48.1 ps in sign-off (run 51).
     - ``runs/eco-2.1.rst`` (attempts 1 to 6), sign-off ``slack`` and
       ``electrical`` of the top's change (runs 51, 56 and 58)

The completion of release 2.1, which registers the wide gate (row S8),
was reviewed in the same way against the requirements, the plan and the
record of the five mappings. The invariant carries itself from cycle to
cycle, since a count can only hold, add one or clear, and the clock gate
only removes edges at which the count would change. The patched RTL
holds the flag registers, so ``equiv`` compares next states alone and
pairs each with its spare flop. The review found no serious fault and
four minor ones.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The slack estimate assumed a one-gate join. The path now starts
       at the counter's bit 0, whose ``QN`` switches 160 to 180 ps after
       the clock and carries the incrementer's largest fan-out.
     - minor
     - The estimate is stated from bit 0 (about +90 to +140 ps), and
       the script times the mapped change before routing.
     - ``flow/spare_eco.tcl`` "mapped" and "routed" lines (+97.6 and
       +109.9 ps at ``frames_aborted``), sign-off ``slack`` of the
       top's change (runs 56 and 58)
   * - T2
     - A unit bench that holds the reset for several cycles never sees
       the flag at 1 with the count at 0, because the flag reloads from
       the cleared count during the reset.
     - minor
     - The dealer's unit bench pulses the reset for exactly one edge
       while saturated and sends an event right after it. The reset
       also clears the dealer's input register, so no event reaches
       the counter in the one cycle where the flag is stale, and the
       bench adds white-box checks that ``high && count[0]`` equals a
       compare with all ones after a reset and that each flag holds
       bits 15 to 1 of the count a cycle earlier.
     - ``make eco-units``, ``make test-eco-mutants`` (six flag mutants
       caught, bit 0 dropped from the join among them)
   * - T3
     - The script's spare picker takes a spare only when every input is
       tied and rewires every input, which for a flop would take
       ``CLK``, ``SI`` and ``SE`` off the clock tree and the chain.
     - minor
     - A step of its own moves only the flop's D off its tie net and
       stops if ``CLK``, ``SI`` or ``SE`` leave their nets.
     - sign-off ``frozen`` (clock tree and placement kept), ``make
       scan`` on the changed layout
   * - T4
     - After a scan load and a switch to the functional mode without a
       core reset, a counter loaded as 0xFFFF with its flag at 0 wraps
       once, which the combinational form would not do.
     - minor
     - Every core register needs the core reset after a scan load. The
       integration notes say that the counters are valid after a core
       reset.
     - stated in ``doc/integration.rst``

Release 2.2 findings
--------------------

The plan of release 2.2 (2.1's change folded into the RTL, the spare
flops behind clock gates, and a bound on the delay that coupling can add)
was reviewed in the same way, by working through a gated net's load and
edge, the ECO stage's flop step on a gated flop, the switch factors of a
slow victim beside a sharp neighbour, the common clock path of a setup
check, and the dealer's unit bench on a reset flag. The review found four
serious faults and one minor one, all fixed in the plan before work
started.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - One ``ICGx1`` cannot drive ten spare flops over 105 to 180 um of
       wire within the 320 ps edge limit at SS, and the gate's delay
       makes a spare flop launch about 170 to 260 ps late.
     - serious
     - ``ICGx3`` gates, groups split by wire span (at most ten flops
       within 90 um of half-perimeter), every gated net's edge and each
       group's lag measured, and the lag given in the integration notes.
     - ``make spares-dematch spares-palatka``
       (``scripts/check_spare_gates.tcl``, ``runs/spare-gates-2.2.rst``),
       sign-off ``electrical`` in shift
   * - U2
     - The kept ECO stage would take a spare flop on a gated net whose
       gate is held off, and time nothing.
     - serious
     - ``open_gate`` in ``flow/spare_eco.tcl`` moves the gate's tied pin
       to the cluster's spare inverter, ``take_flop`` checks that the
       gated clock reaches the flop, and the flop is timed with the
       gate-arc Liberty copies.
     - ``make eco-open-gate`` and ``test-eco-open-gate`` on the 2.2
       partition (``runs/spare-gates-2.2.rst``)
   * - U3
     - Switch factors of 2 and 0 are not bounds where a sharp neighbour
       switches against a slow victim: effective factors near 2.9 and -1.
     - serious
     - Factors per coupled pair from the two edges, 3 and -1 where a
       significant neighbour is faster, in rewritten late and early
       SPEFs. The documents call the result an estimate.
     - ``make crosstalk`` on 2.1's and 2.2's layouts
       (``runs/crosstalk-2.1.rst``, ``runs/crosstalk-2.2.rst``)
   * - U4
     - With late and early parasitics in one session, the clock
       reconvergence credit cancels the coupling on the common clock
       path of a setup check.
     - serious
     - The setup pass keeps the clock nets at factor 1 and adds each
       clock's measured late-minus-early spread to its setup
       uncertainty; hold keeps the full credit.
     - the spread per clock in both crosstalk records
   * - U5
     - A flag register with the core reset would fail the dealer's unit
       bench, which needs the flag at 1 over a count of 0 after a
       one-edge reset.
     - minor
     - The folded flags keep 2.1's form, with no reset.
     - ``tb/dealer_count_tb.sv`` in sign-off (extra bench) and ``make
       count-units``, ``make test-count-mutants``
