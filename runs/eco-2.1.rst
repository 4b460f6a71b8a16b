Release 2.1: spare cells and a metal-only change
================================================

Release 2.1 puts spare cells into the base layers of both levels, signs
that base off, and then makes one functional change by metal and vias
alone on the base's routed databases: the four error counters saturate
(specification, "Metal-only change of release 2.1"; interface reference,
"Event counters"). This record covers the base, the change cell by cell,
the masks that it alters, timing and IR before and after, the six
attempts at the top's counters, the own checks on the base and on the
change, and the runs.

.. list-table::
   :header-rows: 1

   * - what
     - commit
     - runs
   * - base of 2.1: spare clusters, RTL of 2.0
     - ``73e905d``
     - 47 (``dematch``), 48 (``palatka``), both SIGNOFF PASS
   * - the change: ``eco/``, ``flow/spare_eco.tcl``, ``signoff/*-eco.toml``
     - ``18f3d75``; the top's far spares buffered in ``bbce32d``
     - 49 (``dematch-eco``, SIGNOFF PASS); 50 (``palatka-eco`` of
       ``18f3d75``, setup and slew failed) and 51 (``palatka-eco`` of
       ``bbce32d``, setup failed)
   * - first release run: ``make signoff`` from a clean clone of ``76ca78c``
     - ``76ca78c``
     - 52 (``dematch-eco``, SIGNOFF PASS) and 53 (``palatka-eco``,
       SIGNOFF OPEN on setup)
   * - the top's counters through a registered flag (sixth mapping)
     - ``213022c``
     - 56 (``palatka-eco`` in the main build, every check passed but
       ``levels``), section "Sixth mapping"
   * - own checks on the base's layouts
     - ``73e905d``, rebuilt byte for byte at ``55ea63f``
     - 54 (``dematch``) and 55 (``palatka``), both SIGNOFF PASS,
       section "Own checks on the base"
   * - release run: ``make signoff`` from a clean clone
     - ``51878d7``
     - 57 (``dematch-eco``) and 58 (``palatka-eco``), both SIGNOFF
       PASS, section "Release run"

Every timing, power and IR figure rests on the typical-only SRAM views,
and at the top on the partition's Liberty view, so each is an estimate.

The base
--------

The spares stage (``flow/spares.tcl``) runs after global placement and
before the chains are stitched. The clusters, their mix and the spread
rule are in the specification ("Spare cells"). On the routed base, ``make
spares-dematch spares-palatka`` measured:

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells (with tie cells)
     - largest and 95th-percentile distance from a placed logic cell to
       its nearest cluster
   * - ``dematch``
     - 60
     - 780 (900)
     - 13.48 um and 8.96 um
   * - ``palatka``
     - 91
     - 1,183 (1,365)
     - 13.46 um and 8.96 um

The spare flops lie in the chains: 19 chains of 314 to 315 flops in a
partition and 19 of 313 to 314 at the top, against at most 320. No chain
ends on a spare flop. The outline, pins, channels, grid and bump columns
(x = 2 + 50 i um, finding S1) are those of 2.0.

Closing the top with the spares took three flow fixes, in the base's
commit and in ``512bd33`` before it: the flow SDC gives ``ring_rst_n`` the functional late delay on
``ring_clk``, so that hold cells on that wire stay within the partitions'
reset setup arc, which had missed func setup by 40 ps; slew is repaired to
300 ps with a 20% margin at global route and in the ECO stage, which runs
up to three rounds; and the tree builder keeps its cells at most 100 um
apart, so that no long clock wire is left unbuffered.

The base signed off at both levels with no pending row (runs 47 and 48,
commit ``73e905d``): SIGNOFF PASS for ``dematch`` with setup +85.3 ps,
hold +6.9 ps and 19.01 mW, and for ``palatka`` with setup +43.3 ps, hold
+9.0 ps and 103.34 mW (``runs/signoff.csv`` of commit ``8958072``).

The change
----------

``make eco`` copies the repository into ``build/eco/tree``, applies
``eco/rtl.patch``, ``eco/bench.patch`` and ``eco/designs.patch`` there,
adds the unit benches, synthesizes the patched RTL (the reference of the
equivalence check and ``files.synth`` of the change's sign-off), and runs
``flow/spare_eco.tcl`` on each level's routed base with the level's
description (``eco/dematch.tcl``, ``eco/palatka.tcl``). The script:

1. reads the base's routed database and its extracted wires, and times
   the counters' D pins at SS ("base");
2. estimates the change on the base's placement ("estimated");
3. picks spares nearest each counter's centre, forms "open" (not all
   ones) from the counter's ``QN`` pins with four ``NOR4`` and a
   ``NAND4``, and blocks each early point of the increment with it, at
   the loads that the script proves reach nothing but the counter (at
   the top, the wide gate goes into a spare flop instead, section
   "Sixth mapping");
4. times the mapped change on global routes ("mapped"), routes the
   changed nets incrementally, extracts and times again ("routed").

Spares used, with their distance from the counter's centre, in the
partition and in the top's fourth mapping (run 51). The top's change is
now the sixth mapping (section "Sixth mapping"):

.. list-table::
   :header-rows: 1

   * - level and counter
     - early point
     - spares (distance in um)
   * - ``dematch``, ``frames_bad``
     - ``u_packer.frame_bad`` ``QN`` (low at an event)
     - ``spare31_nor4`` (2.6), ``spare05_nor4`` (7.1), ``spare12_nor4``
       (10.5), ``spare04_nor4`` (10.7), ``spare31_nand4`` (2.4),
       ``spare31_inv1`` (2.1), ``spare31_nand2_0`` (2.0), ``spare31_buf``
       (2.0): 8 of the partition's 780
   * - ``palatka``, ``frames_dropped``
     - ``new_frame`` (``_29166_/Y``, high), ahead of ``deal``
     - ``spare09_nor4`` (3.0), ``spare08_nor4`` (3.7), ``spare10_nor4``
       (7.7), ``spare06_nor4`` (8.0), ``spare09_nand4`` (3.3),
       ``spare09_nand2_1`` (3.9), ``spare09_inv1`` (4.7): 7
   * - ``palatka``, ``beats_dropped``
     - ``stray_beat`` (``_29171_/Y``, high)
     - ``spare11_nor4`` (7.3), ``spare07_nor4`` (7.4), ``spare02_nor4``
       (16.0) with ``spare02_buf`` (17.5), ``spare20_nor4`` (17.0) with
       ``spare20_buf`` (18.5), ``spare08_nand4`` (3.3),
       ``spare08_nand2_0`` (2.5), ``spare08_inv0`` (1.5): 9
   * - ``palatka``, ``frames_aborted``
     - ``frame_dealt`` ``QN`` (low) and ``_29476_/Y`` (high)
     - ``spare00_nor4`` (20.9) with ``spare00_buf`` (19.4),
       ``spare01_nor4`` (21.3) with ``spare01_buf`` (19.8),
       ``spare16_nor4`` (24.4) with ``spare16_buf`` (23.2),
       ``spare03_nor4`` (24.7) with ``spare03_buf`` (23.2),
       ``spare11_nand4`` (9.6) with ``spare11_buf`` (10.7),
       ``spare08_inv1`` (0.4), ``spare08_nand2_1`` (0.8), ``spare08_buf``
       (0.3), ``spare09_nand2_0`` (3.8), ``spare09_inv0`` (3.8): 15, and
       31 of the top's 1,183 in all

Each cluster has one ``NOR4``, and each counter needs four, so the later
counters at the top take theirs from clusters 16 to 25 um away. There,
a ``NOR4`` or ``NAND4`` farther than 8 um from its counter drives its
wire through its own cluster's ``BUFx4`` (``buffer_reach`` in
``eco/palatka.tcl``).

Sign-off's ``frozen`` check against the base found no cell added, removed,
resized or moved, and no change of clock tree, pins, outline or ports, at
both levels, and no change of M8, M9, V7 and V8 at the top. It counts 33
nets rerouted in a partition (run 49) and 121 at the top (run 51).
``equiv`` proves each changed netlist equal to the synthesis of the
patched RTL, with no undecided point (5,989 and 5,969 register next
states).

Masks
-----

``make eco-layers`` compares the shapes of every net, special net and via
between the base's and the change's routed DEF
(``scripts/changed_layers.py``). The router moves neighbours of the
rerouted nets too, so the shapes change on more nets than the change
touches.

.. list-table::
   :header-rows: 1

   * - level
     - changed
     - unchanged
     - nets with changed shapes
   * - ``dematch``
     - M1 to M6, V1 to V5
     - none: the partition has no shapes on M7 to M9 and V6 to V8
     - 33
   * - ``palatka``
     - M1 to M7, V1 to V6
     - M8, M9, V7, V8
     - 137 (M3), 13 (M7) for the sixth mapping; 117 (M2), 20 (M7) for
       the fourth

The die's GDS holds four copies of the partition, so the block's change
takes 13 new masks, M1 to M7 and V1 to V6, and keeps M8, M9, V7 and V8 and
every base layer. ``[frozen]`` at the top lists M8, M9, V7 and V8 under
``layers`` (finding S5); a partition lists none.

Timing and IR before and after
------------------------------

Slack at the counters' D pins at SS, on the flow SDC, as
``flow/spare_eco.tcl`` reports it for the partition's change and the
top's sixth mapping (``213022c``):

.. list-table::
   :header-rows: 1

   * - counter
     - base
     - estimated
     - mapped
     - routed
   * - ``frames_bad`` (``dematch``)
     - +256.7 ps
     - +242.4 ps
     - +215.6 ps
     - +206.7 ps
   * - ``frames_dropped``
     - +180.5 ps
     - +150.8 ps
     - +147.3 ps
     - +150.2 ps
   * - ``beats_dropped``
     - +250.9 ps
     - +239.6 ps
     - +157.3 ps
     - +162.2 ps
   * - ``frames_aborted``
     - +257.5 ps
     - +241.0 ps
     - +97.6 ps
     - +109.9 ps

Sign-off, base against change (every mode and corner; IR in the
functional workload at TT):

.. list-table::
   :header-rows: 1

   * - figure
     - ``dematch`` base (47, 54)
     - ``dematch`` change (49, 57)
     - ``palatka`` base (48, 55)
     - ``palatka`` change (56, 58)
   * - setup WNS
     - +85.3 ps
     - +85.2 ps
     - +43.3 ps
     - +43.3 ps (the base's worst path, in the demapper; +109.9 ps at
       the dealer's counters on the flow SDC)
   * - hold WNS
     - +6.9 ps
     - +6.9 ps
     - +9.0 ps
     - +9.0 ps
   * - power, functional workload at TT
     - 19.01 mW
     - 19.01 mW
     - 103.34 mW
     - 103.34 mW
   * - static IR, VDD / VSS
     - 0.197% / 0.233%
     - 0.197% / 0.233%
     - 1.855% / 1.471%
     - 1.856% / 1.471%
   * - wire length
     - 131,227 um
     - 131,420 um
     - 286,249 um
     - 287,424 um
   * - nets rerouted (``frozen``)
     -
     - 33
     -
     - 144
   * - cells after synthesis
     - 15,979
     - 15,815
     - 26,485
     - 26,504
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20

The synthesis counts differ because the change's sign-off judges the
synthesis of the patched RTL (``files.synth``), which synthesis maps
afresh; the layout's cells are the base's. The change adds no cell, so
the power barely moves; the spares' inputs were tied before and carry
the counters' bits now. Run 56, of the top's change in the main build,
passed every check but ``levels``, which read the partition's run 49:
that run predates the dealer's patch, which is among the RTL files of
every level. The release run signs the partition off again first, and
run 58 passes ``levels``.

Why the top's counters miss
---------------------------

Before the far gates were buffered (run 50, change of ``18f3d75``), the
worst routed path at SS read, on the flow SDC::

    u_dealer.frames_aborted[1]/CLK              516.9
    u_dealer.frames_aborted[1]/QN    155.2      672.1   fanout 7, slew 142 ps
    spare00_nor4/Y  NOR4xp25         282.6      957.5   8.7 fF, slew 531 ps
    spare11_nand4/Y NAND4xp25        211.3     1173.3   slew 260 ps
    spare08_nand2_1/Y NAND2xp33       88.6     1263.1
    spare08_buf/Y   BUFx4             71.8     1335.0
    14 stages of the ripple incrementer        1809.6   at frames_aborted[15]/D
    required                                   1455.0   slack -354.6

and sign-off found -311.0 ps and six pins over the slew limit (0.517 ns
at ``spare11_nand4``, against 0.32 ns). With the far gates buffered (run
51, change of ``bbce32d``)::

    u_dealer.frames_aborted[13]/CLK             517.2
    u_dealer.frames_aborted[13]/QN   177.0      694.3   fanout 5, 13.8 fF
    spare03_nor4/Y  NOR4xp25          61.8      759.7
    spare03_buf/Y   BUFx4             71.1      830.9   7.8 fF
    spare11_nand4/Y NAND4xp25         34.2      870.3
    spare11_buf/Y   BUFx4             50.5      920.8
    spare08_nand2_1/Y NAND2xp33       26.4      949.0
    spare08_buf/Y   BUFx4             54.9     1004.0
    14 stages of the ripple incrementer        1518.4   at frames_aborted[15]/D
    required                                   1449.8   slack -68.6

"Open" is now ready about 400 ps after the counter's clock pin, and the
dealer's counters are 16-bit ripple incrementers (``OR2``, ``OR3``,
``NAND2`` and ``NOR2`` stages), so the increment's early point starts a
chain of about 480 ps. The counter's registers lie up to 19 um from its
centre, so even a register's ``QN`` drives a long wire to its ``NOR4``.
The partition's ``frames_bad`` keeps +206.7 ps because its counter is
behind an enable whose increment reaches every bit directly.

Five mappings were tried, each on the routed base, and each timed
before routing:

.. list-table::
   :header-rows: 1

   * - attempt
     - mapping
     - slack at SS, flow SDC (``frames_dropped``, ``beats_dropped``,
       ``frames_aborted``)
   * - 1
     - spares nearest the counter's centre; the blocked point as
       ``NAND2`` and ``INV``
     - -89 / -445 / -702 ps mapped, on the first base
   * - 2
     - spares nearest each gate's own sources (the counter bits of each
       ``NOR4``), to shorten the wires into the stacks
     - -518 / -1,018 / -1,020 ps mapped, on the first base
   * - 3
     - spares nearest the counter's centre, and a ``BUFx4`` to drive the
       blocked net where the ``NAND2`` had to drive the loads' wire
       (``18f3d75``)
     - +45.5 / -92.8 / -349.2 ps mapped, +3.3 / -118.2 / -354.6 ps
       routed; sign-off -311.0 ps and six pins over the slew limit
       (run 50)
   * - 4
     - as 3, and every ``NOR4`` or ``NAND4`` farther than 8 um from its
       counter drives its wire through its cluster's ``BUFx4``
       (``bbce32d``)
     - +43.6 / -32.3 / -74.1 ps mapped, +20.7 / -47.5 / -68.6 ps
       routed; sign-off -48.1 ps, slew met (run 51)
   * - 5
     - as 4, and each ``NOR4`` takes the four counter registers nearest
       it instead of four bits in order, the farthest ``NOR4`` first
     - +19.0 / -35.6 / -87.7 ps mapped, -4.0 / -52.2 / -63.2 ps routed:
       no better at the worst counter and worse at the others, so not
       kept
   * - 6
     - a spare flop registers bits 15 to 1, and one ``OAI22`` by the
       loads joins the flag and bit 0 (``213022c``, section "Sixth
       mapping")
     - +147.3 / +157.3 / +97.6 ps mapped, +150.2 / +162.2 / +109.9 ps
       routed; sign-off +43.3 ps over the top, the base's own worst path
       (runs 56 and 58)

Attempt 4 was routed in full (run 51), so that the function,
equivalence, frozen layers and masks could be signed off, and it missed
setup by 48.1 ps. The conclusion that was drawn from it, that a
metal-only fix of a long counter needs a faster carry in the RTL or
stronger four-input spares by the counters, was wrong. Every cluster
also holds a spare scan flop on the ungated core clock, already in a
chain, so the wide gate can be registered and taken off the increment's
path with no spare added and the base unchanged. That is attempt 6.

Sixth mapping
-------------

For each of the dealer's three error counters a spare flop registers
``high = &count[15:1]`` every core clock cycle, and the increment is
blocked when ``high`` and bit 0 are both set. The count only holds, adds
one or clears at a core reset, so after a core reset ``high && count[0]``
equals ``count == 16'hffff`` in every cycle. A count of all ones was
0xFFFE or 0xFFFF a cycle earlier, both with bits 15 to 1 set, and an odd
count below 0xFFFF was itself or at most 0xFFFC a cycle earlier. In the
first cycle after a reset from saturation the flag still reads 1, but
the count is 0, so bit 0 keeps the increment open. ``eco/rtl.patch``
states the three flag registers in the dealer (``frames_dropped_high``,
``beats_dropped_high``, ``frames_aborted_high``, on the dealer's
ungated ``clk``, with no reset), so that ``equiv`` pairs each with its
spare flop. The flop holds the register's value: its D comes from the
``NAND4`` through an ``INV``. The partition's ``frames_bad`` keeps its
mapping, and its changed DEF is byte for byte that of run 49.

The script's own step takes a spare flop: it moves only D off the
cluster's tie net and stops with an error if ``CLK``, ``SI`` or ``SE``
leave their nets. The join is one ``OAI22`` with one input tied low,
``!((bit0_QN | flag_QN) & event)``, taken from the cluster nearest the
loads of each early point. A point that reads high at an event gets an
``INV`` after it, and one that reads low (``frame_dealt`` ``QN``) an
``INV`` before it. The wide gate is as in attempt 4, four ``NOR4`` on
the ``QN`` pins and a ``NAND4``, far ones buffered through their
cluster's ``BUFx4``, but it now has nearly a whole cycle into the flag
flop. The ``NOR4`` gates are handed out a group of bits at a time over
the three counters, the lowest bits first, so that the registers that
start the longest carry paths carry the least extra wire.

.. list-table::
   :header-rows: 1

   * - counter
     - early point
     - spares (distance from the counter's centre in um)
   * - ``frames_dropped``
     - ``new_frame`` (``_29166_/Y``, high)
     - ``spare09_flop`` (1.7); join ``spare03_oai22`` (4.9),
       ``spare03_inv0`` (3.2); ``spare09_nor4`` (3.0), ``spare10_nor4``
       (7.7), ``spare01_nor4`` (16.9) with ``spare01_buf`` (15.4),
       ``spare00_nor4`` (17.7) with ``spare00_buf`` (16.3),
       ``spare09_nand4`` (3.3), ``spare09_inv1`` (3.8): 11
   * - ``beats_dropped``
     - ``stray_beat`` (``_29171_/Y``, high)
     - ``spare07_flop`` (5.5); join ``spare06_oai22`` (1.3),
       ``spare06_inv1`` (1.2); ``spare08_nor4`` (3.6), ``spare07_nor4``
       (7.4), ``spare02_nor4`` (16.0) with ``spare02_buf`` (17.5),
       ``spare16_nor4`` (25.8) with ``spare16_buf`` (24.6),
       ``spare08_nand4`` (3.3), ``spare07_inv1`` (3.7): 11
   * - ``frames_aborted``
     - ``frame_dealt`` ``QN`` (low) and ``_29476_/Y`` (high)
     - ``spare08_flop`` (3.5); joins ``spare00_oai22`` (8.4) after
       ``spare00_inv0`` (2.5), and ``spare05_oai22`` (13.1) with
       ``spare03_inv1`` (4.9); ``spare11_nor4`` (9.2) with
       ``spare11_buf`` (10.7), ``spare06_nor4`` (11.5) with
       ``spare06_buf`` (10.0), ``spare20_nor4`` (19.0) with
       ``spare20_buf`` (20.5), ``spare03_nor4`` (24.7) with
       ``spare03_buf`` (23.2), ``spare11_nand4`` (9.6) with
       ``spare07_buf`` (10.9), ``spare08_inv1`` (4.0): 16, and 38 of
       the top's 1,183 in all

Before routing we estimated the path from bit 0 by the stage delays of
attempt 4: ``QN`` about 160 to 180 ps after the clock, one ``OAI22``
and an ``INV``, then the chain of about 480 ps, leaving about +90 to
+140 ps. The script timed the mapped change on the base's placement at
+147.3 / +157.3 / +97.6 ps, and after routing and extraction at
+150.2 / +162.2 / +109.9 ps. The worst routed path at SS, on the flow
SDC, now starts at bit 0::

    u_dealer.frames_aborted[0]/CLK              518.1
    u_dealer.frames_aborted[0]/QN    176.6      694.7   fanout 7, 13.8 fF
    spare00_oai22/Y OAI22xp33        113.0      807.7   2.6 fF
    14 stages of the ripple incrementer        1333.6   at frames_aborted[15]/D
    required                                   1443.5   slack +109.9

against -68.6 ps for attempt 4 at the same endpoint. The flag flops'
own paths have +422.4 ps at worst (``spare08_flop``, through two
``BUFx4``). The join adds 48.7 + 32.0 ps at ``frames_dropped``, whose
``new_frame`` arrives later than bit 0.

``make eco-layers`` finds the same masks as attempt 4: M1 to M7 and V1
to V6 changed at the top, M8, M9, V7 and V8 unchanged (shapes changed on
137 nets on M3 and 13 on M7). Sign-off's ``frozen`` check passes with
the same table, and ``equiv`` pairs each flag register with its spare
flop with no undecided point.

Release run
-----------

Release 2.1's run is one ``make signoff`` from a clean clone of
``51878d7`` with the locked files beside it, in an empty build folder::

    git clone <repository> release
    cd release && ln -s <empty folder> build
    make signoff

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - synthesis and layout of both levels' base to GDS
     - 5
     - DEF, GDS and netlists byte for byte those of the main build (the
       base of runs 47 to 58)
   * - the change (``make eco``): patched copy, synthesis of the patched
       RTL, ``flow/spare_eco.tcl`` at both levels, views, GDS
     - 3
     - DEF, GDS and netlists byte for byte those of the main build of
       ``213022c`` (the partition's those of run 49)
   * - sign-off of ``dematch-eco`` (run 57)
     - 15
     - SIGNOFF PASS, 29 checks, the lock check among them
   * - sign-off of ``palatka-eco`` (run 58)
     - 30
     - SIGNOFF PASS, 30 checks, ``levels`` on run 57 among them
   * - ``make eco-checks``
     - 62
     - the change's benches, flag mutants, flag proof and masks, and every
       own check and bad input, the long-net listing included (section
       "Own checks on the changed layouts")

::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS dematch-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS palatka-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The two runs wrote the figures that ``runs/signoff.csv`` now holds for
``palatka-eco`` (setup +43.3 ps, 26,504 cells after synthesis, 287,424 um
of wire) and left the partition's rows as they were. The whole command took
114 minutes and ended with status 0.

The first release run, of ``76ca78c`` with the fourth mapping (runs 52
and 53), gave SIGNOFF PASS for ``dematch-eco`` and SIGNOFF OPEN for
``palatka-eco`` (setup -48.1 ps at SS in func, on the pending row), and
its own checks passed but flat timing on the same paths, so the command
ended with an error after 143 minutes.

Own checks on the base
----------------------

The base's layers are what a chip would take first, so ``make
signoff-base`` ran once on the base's layouts, rebuilt byte for byte from
the committed files (DEF, GDS and netlists of both levels equal to those
of runs 47 and 48): the sign-off command on each level (runs 54 and 55,
SIGNOFF PASS at both) and then every own check with its bad input. The
make ended with status 0 after 124 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result on the base's layouts (runs 54 and 55)
   * - ``units``, ``bench-random-start``
     - passed; 16 of 16 random starts of the testbench
   * - ``checks-dematch``, ``checks-palatka``
     - SLVT 0%, hold cells 4.11% (2,353) and 3.65% (2,450), floorplan,
       channels and the block's 28 SRAMs passed
   * - ``spares-dematch``, ``spares-palatka``
     - 60 and 91 clusters, the mix and ties of every cluster, 0 spares
       used, largest distance 13.48 and 13.46 um
   * - ``scan``
     - 95 chains (29,897 flops) shift through; from an all-unknown
       start, 0 unknown bits after one load at both levels; staggered
       capture 0 of 239,176 bits differ over eight loads
   * - ``scan-sdf``
     - 0 of 59,794 bits differ with the routed delays at SS and at FF,
       no timing-check violation
   * - ``ir-shift-palatka``
     - ``dematch`` 0.058% / 0.054%, ``palatka`` 0.538% / 0.246%
   * - functional IR in sign-off
     - ``dematch`` 0.233% at worst, ``palatka`` 1.855% / 1.471% (run 55)
   * - ``flat-timing``
     - all six sessions pass: func setup +43.3 ps at SS and hold +6.9 ps
       at FF, shift +137.1 ps, capture +455.9 ps at SS
   * - ``clocked-registers``, ``reset-release``
     - passed at both levels
   * - ``fault-dematch``, ``fault-palatka``
     - 91.92% (88.77% with the bypass unknown) and 92.54% (91.34%),
       spares apart; the spares' own faults 600 of 5,760 and 910 of
       8,736 detected
   * - ``breakdown``
     - 117,405 placed logic cells in the block with the spares, 112,440
       without; cell power of the block 29.68 mW (4 x 3.73 + 14.77)
   * - ``handoff``, ``test-handoff-check``
     - 46 views match the manifest; every tampered input fails
   * - ``long-nets``
     - 95 signal nets over 100 um (11,052 um), at least 108.0 ps of
       slew margin at SS
   * - bad inputs (``test-*``)
     - every one fails as it should

The cell power split by class of the base (``make power-classes``, not
in the own checks when this ran) is in ``runs/cell-power-2.1.rst``.

Own checks on the changed layouts
---------------------------------

``make eco-checks`` runs every own check in the patched copy, on the
changed layouts and their sign-off runs, with each check's bad input.
These are the results of the release run of ``51878d7`` on runs 57 and
58.

.. list-table::
   :header-rows: 1

   * - check
     - result on the changed layouts
   * - ``eco-units``, ``test-eco-bench``
     - the unit benches of the dealer and the register block pass in
       both simulators on the patched RTL; both, and the patched bench's
       ``+test=saturate``, fail on the 2.0 RTL as they must
   * - ``test-eco-mutants``
     - the dealer's unit bench fails on each of the six flag mutants
       (``no_bit0``, ``short_high``, ``gated_no_bit0``, ``sticky_high``,
       ``wide_high``, ``set_on_reset``)
   * - ``eco-flag-proof``, ``test-eco-flag-proof``
     - the registered dealer is proved equal to the dealer with the
       16-bit compare from a one-edge core reset; ``short_high`` is found
       unequal and ``no_bit0`` ends undecided (it differs only after
       65,534 aborted frames), which fails the proof without a
       counterexample
   * - ``eco-layers``
     - M1 to M6 and V1 to V5 changed in a partition, M1 to M7 and V1 to
       V6 at the top; M8, M9, V7 and V8 unchanged
   * - ``units``, ``bench-random-start``
     - passed; 16 of 16 random starts of the testbench
   * - ``checks-dematch``, ``checks-palatka``
     - SLVT 0%, hold cells 4.11% (2,353) and 3.65% (2,450), floorplan,
       channels and the block's 28 SRAMs passed
   * - ``spares-dematch``, ``spares-palatka``
     - 60 and 91 clusters, the mix and ties of every cluster, 8 and 38
       spares used (three spare flops at the top), largest distance 13.48
       and 13.46 um
   * - ``scan``
     - 95 chains (29,897 flops) shift through; from an all-unknown
       start, 0 unknown bits after one load at both levels; staggered
       capture 0 of 239,176 bits differ over eight loads
   * - ``scan-sdf``
     - 0 of 59,794 bits differ with the routed delays at SS and at FF,
       no timing-check violation
   * - ``ir-shift-palatka``
     - ``dematch`` 0.058% / 0.054%, ``palatka`` 0.538% / 0.246%
   * - ``flat-timing``
     - all six sessions pass: func setup +43.3 ps at SS and hold +6.9 ps
       at FF, shift +136.7 ps, capture +456.2 ps at SS
   * - ``clocked-registers``, ``reset-release``
     - passed at both levels
   * - ``fault-dematch``, ``fault-palatka``
     - 91.90% (88.75% with the bypass unknown) and 92.49% (91.30%),
       spares apart; the spares' own faults 600 of 5,696 and 880 of
       8,438 detected; used spares, the flag flops among them, graded as
       logic
   * - ``breakdown``, ``power-classes``
     - 117,405 placed logic cells in the block with the spares, 112,440
       without; cell power of the block **29.68 mW** against at most
       29.30 mW (4 x 3.73 + 14.77), by class as on the base
   * - ``handoff``, ``test-handoff-check``
     - 46 views match the manifest; every tampered input fails
   * - ``long-nets``
     - 95 signal nets over 100 um (11,052 um), the slowest edge 212.0 ps
       at SS against 320 ps
   * - bad inputs (``test-*``)
     - every one fails as it should

The cell power of the block is a miss of the base: the change adds no
cell, and the sign-off power of runs 57 and 58 equals that of the base's
runs 54 and 55 (19.01 and 103.34 mW). ``runs/cell-power-2.1.rst`` splits
it by class against 2.0 and gives the cause and a fix for a later base.

Pictures
--------

The changed layouts of runs 57 and 58, drawn by ``make eco``
(``flow/picture.tcl``). The spares' rewiring is too
small to see at this scale.

.. image:: dematch-route-2.1.png

.. image:: palatka-route-2.1.png
