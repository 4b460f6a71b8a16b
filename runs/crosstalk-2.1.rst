Crosstalk bound on release 2.1
==============================

Sign-off times the block with every coupling capacitor grounded at its
own value, so a neighbour that switches the other way is not in any
margin. ``make crosstalk`` (``tests/crosstalk.mk``,
``scripts/crosstalk.tcl``, ``scripts/crosstalk.py``) estimates what
coupling can add or take away. It grounds each coupling capacitor on
each side with a switch factor chosen from the two nets' edges, writes a
late and an early SPEF, and times them as sign-off does. This record
gives the cost on release 2.1's changed layouts, before any fix. It is an
estimate on a ramp model and not a crosstalk sign-off.

How the bound is built
----------------------

A first session per level, at SS with sign-off's SPEF as it is, reads the
flow SDC (every mode's clocks at once, ``test_mode`` and ``scan_en``
free) and writes each net's edge: its slowest load slew, late, over rise
and fall. Both nets of a pair are measured the same way.

The rewrite then takes every coupling capacitor from the victim's side of
the SPEF and grounds it at the victim's node with these factors:

.. list-table::
   :header-rows: 1

   * - neighbour
     - late
     - early
   * - no significant faster neighbour
     - 2
     - 0
   * - a faster neighbour, where the faster ones are significant
     - 3
     - -1
   * - either net never switches (no edge)
     - 1
     - 1

A neighbour is faster when its edge is below 0.8 of the victim's. With
linear ramps, a neighbour whose whole swing fits before the victim's
midpoint injects its full charge, which gives an effective factor of
1 + t_v / t_n for a neighbour edge t_n between half the victim's edge
t_v and t_v, and 3 below half. Rounding that to 3 below 0.8 and to 2 above
it overstates the factor for t_n under 0.8 t_v and understates it by at
most 0.25 of the pair's capacitance between 0.8 and 1. A threshold of 1
put bus bits with equal drivers against each other: the ``amp_data``
inputs of the partition, all at 15.5 to 16.1 ps, came out at factor 3 on
each other from a picosecond of difference. The faster neighbours are
significant when together they hold at least 1% of the victim's load
(wire and pins). Below that, the stage delay moves by less than 1%, about
3 ps at the 320 ps slew limit.

The timer takes negative capacitance, so the early -1 is written as
negative grounded capacitance. In a separate session on the partition,
the driver of ``net915`` (``rebuffer915``) had a fast cell delay of
75.3 ps at factor 1, 47.4 ps with the net's coupling at 0, and 36.7 ps
with -1 on its faster neighbours, and the wire delay fell from 10.5 to
2.7 to 0 ps. Where -1 would take more than the net's whole load, the
rewrite scales it so that the load is 0, and the driver's delay stops at
its no-load value. That happened on 11 nets of the partition and 216 of
the top.

Each timing session reads sign-off's SPEF and the constraints first, so
the port delays count from the same mean clock arrivals as sign-off. It
then reads the late SPEF with ``-max`` and the early with ``-min`` and
times hold, slew and capacitance with the full reconvergence credit. For
setup at SS it reads a second pair in which the clock nets stay at
factor 1. The credit then covers only the static part, and each clock's
coupling spread goes into its setup uncertainty instead. The spread is
the largest late rise of any clock pin of that clock from factor 1 to
the bound, plus the largest early fall. It bounds what coupling can add
to a launch edge and take from a capture edge of one clock, which the
credit would otherwise cancel on the common part of the tree. Last, the
session reads sign-off's SPEF again, times the factor-1 figures and
traces each failing path at factor 1, so that the summary gives the delay
that each net's coupling adds on it.

The runs
--------

2.1's parasitics came from two partial sign-off runs in the 2.1 clone,
one after the other, not numbered::

    signoff run signoff/dematch-eco.toml --only slack -j 4 --out .../signoff/dematch-eco
    signoff run signoff/palatka-eco.toml --only slack -j 4 --out .../signoff/palatka-eco

Both passed slack (setup 85.2 and 43.3 ps, hold 6.9 and 9.0 ps) in 2.6
and 3.5 minutes, and left the exported netlists and the SS and FF SPEFs.
ASAP7 has one extraction, so the SS and FF files are the same. The bound
ran at commit ``0462a47`` with two sessions side by side and 4 threads
each::

    make -j2 crosstalk CROSSTALK_OUT=build/crosstalk-2.1 \
        CROSSTALK_SIGNOFF_dematch=.../signoff/dematch-eco \
        CROSSTALK_SIGNOFF_palatka=.../signoff/palatka-eco \
        CROSSTALK_PARTITION_VIEWS=.../eco/dematch/views

It took 8 minutes 53 seconds. The edge sessions took 26 s (partition) and
47 s (top), a rewrite about 6 s, a partition session 26 to 37 s, a top
session 46 to 69 s and a flat session 66 to 71 s up to its failure. At
factor 1 every session gives sign-off's figures: 85.2 and 43.3 ps of
setup in func at SS, 6.9 and 9.0 ps of hold at FF.

Switch factors
--------------

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - coupling capacitors
     - sides at 2 and 0
     - sides at 3 and -1
     - victims with a significant faster neighbour
   * - ``dematch``
     - 20,738
     - 259,193
     - 344,064 (5,956 fF)
     - 174,322 (2,548 fF)
     - 7,472
   * - ``palatka``
     - 35,459
     - 434,207
     - 603,423 (18,454 fF)
     - 264,991 (6,389 fF)
     - 12,996

Setup spread by clock
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - clock
     - spread (ps)
     - setup uncertainty (ps)
   * - ``dematch``
     - func
     - ``core_clk``
     - 68.9
     - 30 to 98.9
   * - ``dematch``
     - func
     - ``ring_clk``
     - 22.0
     - 300 to 322.0
   * - ``dematch``
     - shift, capture
     - ``scan_clk``
     - 70.9
     - 150 to 220.9
   * - ``palatka``
     - func
     - ``core_clk``
     - 138.7
     - 30 to 168.7
   * - ``palatka``
     - func
     - ``ring_clk``
     - 78.1
     - 300 to 378.1
   * - ``palatka``
     - shift, capture
     - ``scan_clk0``
     - 150.0
     - 150 to 300.0
   * - ``palatka``
     - shift
     - ``scan_clk1`` to ``scan_clk4``
     - 46.9, 54.7, 69.1, 57.0
     - 150 to 196.9 ... 219.1

The late rise and the early fall are nearly equal in each (``core_clk``
of the top: +70.4 and -68.3 ps).

Results
-------

Worst slack in ps under the bound and at factor 1 (sign-off's
parasitics), with the endpoints that fail and the slew and capacitance
violations under the bound. Setup is timed at SS only, as sign-off
reads it.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup
     - factor 1
     - hold
     - factor 1
     - slew
     - cap
   * - ``dematch``
     - func
     - SS
     - -25.1 (1)
     - 85.2
     - -17.5 (7)
     - 27.2
     - 2
     - 0
   * - ``dematch``
     - func
     - FF
     -
     -
     - -28.0 (519)
     - 6.9
     - 0
     - 0
   * - ``dematch``
     - shift
     - SS
     - 1425.7
     - 1545.0
     - -51.7 (25)
     - 27.2
     - 2
     - 0
   * - ``dematch``
     - shift
     - FF
     -
     -
     - -28.0 (565)
     - 6.9
     - 0
     - 0
   * - ``dematch``
     - capture
     - SS
     - 1083.3
     - 1238.4
     - -51.7 (29)
     - 27.2
     - 2
     - 0
   * - ``dematch``
     - capture
     - FF
     -
     -
     - -28.0 (579)
     - 6.9
     - 0
     - 0
   * - ``palatka``
     - func
     - SS
     - -213.1 (651)
     - 43.3
     - -99.9 (162)
     - 31.0
     - 156
     - 0
   * - ``palatka``
     - func
     - FF
     -
     -
     - -66.1 (239)
     - 9.0
     - 1
     - 0
   * - ``palatka``
     - shift
     - SS
     - -112.6 (4)
     - 128.7
     - -135.4 (307)
     - 18.5
     - 156
     - 0
   * - ``palatka``
     - shift
     - FF
     -
     -
     - -89.1 (414)
     - 9.0
     - 1
     - 0
   * - ``palatka``
     - capture
     - SS
     - 145.9
     - 444.5
     - -135.6 (592)
     - 18.5
     - 156
     - 0
   * - ``palatka``
     - capture
     - FF
     -
     -
     - -89.6 (892)
     - 9.0
     - 1
     - 0

Every session fails. The partition misses setup by 25.1 ps, the top by
213.1 ps, and hold fails in every mode at both corners. The figures rest
on the typical-only SRAM views where a path touches an SRAM, and are
estimates there too.

The flat sessions did not time. This OpenSTA keeps a late or early SPEF
under its file's name, and reading the partition's file with ``-path``
after the top's leaves the top's nets bare, so each flat session stops at
the annotation check (``FAIL bound: no parasitics on the net of clk`` and
96,937 more nets). A ``-name`` on the reads keeps them together but the timer
then uses none of them, and ``-increment`` does not help either. A single
SPEF for the flat top, with each partition's nets under its instance
path, timed the same worst slacks as the ``-path`` reads at factor 1 in a
trial, but left 614 drivers at the partition ports partly annotated, so
it is not in the flow yet.

Failing paths and their nets
----------------------------

``build/crosstalk-2.1/summary.txt`` lists, for up to ten failing paths a
check and session, the nets whose coupling moves the path most against
its slack, with the delay that each adds (stage delay under the bound
less at factor 1), its edge, coupling share, factors and largest
neighbours (net, fF, edge in ps). The delay of a stage includes the
effect of the edge that it receives, so a small net behind a slowed one
shows a change too. Some lines::

    dematch-func-ss: setup path 1 u_regs.frames_bad[8]$_SDFFE_PP0P_/QN -> u_regs.frames_bad[7]$_SDFFE_PP0P_/D:
        -25.1 ps under the bound, 219.2 ps at factor 1
      eco_frames_bad_ones2 (data) +106.2 ps: edge 217.2 ps, coupling 57% of 3.3 fF, factor 3/-1,
        neighbours _09459_:0.623:66.46 _09461_:0.587:65.84 ...
    palatka-func-ss: setup path 1 u_regs_reset.rst_n_out$_DFF_PN0_/QN -> u_top_regs.cfg_rdata[15]$_DFFE_PP_/D:
        -213.1 ps under the bound, 158.5 ps at factor 1
      _07763_ (data) +69.0 ps: edge 143.9 ps, coupling 61% of 8.9 fF, factor 3/-1, ...
      _07764_ (data) +55.0 ps: edge 117.8 ps, coupling 58% of 7.3 fF, factor 3/-1, ...
    palatka-shift-ss: hold path 1 ring_in_data[13] -> u_ring_node.data_line[0][13]$_SDFF_PP0_/D:
        -135.4 ps under the bound, 98.0 ps at factor 1
      net3818 (data) -60.2 ps: edge 96.7 ps, coupling 74% of 11.0 fF, factor 3/-1,
        neighbours ring_rst_n:4.102:59.2 net4827:1.525:75.24 ...
      net2676 (data) -39.3 ps: edge 130.6 ps, coupling 83% of 33.8 fF, factor 3/-1,
        neighbours net2679:7.919:120.3 net2691:6.302:141.79 net2692:4.641:163.08 ...
    dematch-func-ss: hold path 1 u_regs.table_wdata[26]$_DFFE_PP_/QN -> g_lane[1].u_lane.u_table.u_ram/wd_in[26]:
        -17.5 ps under the bound, 87.1 ps at factor 1
      net147 (data) -53.2 ps: edge 162.8 ps, coupling 51% of 20.6 fF, factor 3/-1, ...

Diagnosis and fixes
-------------------

*Clock spread at the top.* The top's ``core_clk`` tree moves by up to
70 ps each way under the bound, and ``scan_clk0`` by 76 ps. The setup
spread of 138.7 ps in func and 150 ps in shift is most of the top's loss
(the worst func path loses 138.7 ps to the spread and about 233 ps in
its data path), and the clock roots (``clknet_0_clk``, 21% coupling,
neighbours on ``scan_clk0``'s leaves) show up on the hold paths too. The
fix is a non-default rule of double spacing on the top's clock nets,
and then a new spread figure.

*Slow edges on heavily coupled wire.* Most data-path culprits have edges
of 100 to 220 ps with 40 to 80% of their load in coupling and a faster
neighbour, so they take factor 3. The partition's only setup failure is
the 2.1 change's own net ``eco_frames_bad_ones2`` (217 ps edge, +106 ps),
driven by the spare ``spare12_nor4``. The top's are the paths from the
reset register into ``u_top_regs``'s read data (``_07763_``, ``_07764_``). A
stronger driver or a repeater on each sharpens the edge and takes the
net from factor 3 to 2, which helps twice. The 156 slew violations at the
top under the late bound are the same class (worst ``load_slew3775/A``
at 551.6 ps), as are the two in the partition on
``spare31_nand4``.

*Long buses side by side.* The top's input and ring buses
(``net2676``, 83% coupling, to ``net2679``, ``net2691`` and ``net2692``,
and ``net4289`` beside ``net4290``) couple to each other along their
whole run. Alternate tracks or double spacing on the long buses cut the
capacitance that the factors multiply.

*Hold with the early bound.* Hold fails wherever a short path meets one
such net: port inputs (``fec_first``, ``ring_in_*``, ``scan_in*``) and
register file and SRAM write data in the partition (``net147``,
``net1649``). The port paths also take the capture clock's late bound,
while their input delays keep sign-off's reference. The fix is a hold
repair in the routed ECO stage with the bound's early parasitics, after
the spacing and driver fixes have taken what they can.

What the estimate leaves out
----------------------------

The factors come from a ramp model with two levels and one edge per net,
the slowest load slew at SS, where a real edge changes along the wire.
Every neighbour is taken at its worst time, so no timing window or logic
relation is used, and neighbours that cannot switch together count as if
they could. Coupling between the top's wires and the partitions' inside
is not in either level's extraction. The partition's edges and factors
come from its own session with the SDC's port drivers, not from the top.
Nothing is said about glitches on quiet nets. The bound is not a
crosstalk-aware timer and this is not a crosstalk sign-off.

Not run or not checked: the flat sessions (above); the TT corner; the
2.2 layouts, which the defaults (``build/signoff/dematch``,
``build/signoff/palatka``) will read once built; a second setup figure
with the spread per pair of launch and capture branches, which would be
less pessimistic than the largest late rise plus the largest early fall.
``make test-crosstalk`` was seen to fail as it should on a SPEF without
coupling capacitors, an unfinished edge table, a missing SPEF, a session
summary without a verdict and a session without its bound parasitics.
