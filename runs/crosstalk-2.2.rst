Crosstalk bound on release 2.2
==============================

``make crosstalk`` (method in ``runs/crosstalk-2.1.rst``) ran on the 2.2
layouts before any fix for the bound and then after each attempt. Each
measurement takes sign-off's exported netlist and SPEFs from a
``--only slack`` run of the same layouts (runs 64 to 67 of
``runs/runs.rst`` for the four attempts), since those runs leave the
parasitics and netlist that the bound reads. The flat
sessions do not run yet (the top's and the partitions' late and early
SPEFs cannot be read into one session), so every figure here is per
level. The bound is an estimate on a ramp model of switch factors. It
takes every neighbour at its worst time, ignores timing windows and says
nothing of glitches on quiet nets, so it is not a crosstalk sign-off. The
SRAMs have typical views only, so paths through them are estimates too.

The partition's SS SPEF holds 259,238 coupling capacitors. 34% of their
sides (2,655 fF) take the factors 3 and -1, because a neighbour is
faster than 0.8 of the victim's edge, and the rest 2 and 0. 7,566 of
20,669 nets have a significant faster neighbour.

Before any fix
--------------

The base of 2.2 as it first signed off its slack (commit ``931b2ed``,
sign-off slack +85.0/+8.2 ps at the partition and +42.8/+3.4 ps at the
top in func) reads, under the bound (worst slack in ps, with sign-off's
own figure at factor 1 in brackets):

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup at SS
     - hold at SS
     - hold at FF
     - slew misses at SS
     - clock spread added to setup
   * - ``dematch`` func
     - +3.3 (85.0)
     - -12.1 (28.5)
     - -33.1 (8.2)
     - 10
     - ``core_clk`` 55.3
   * - ``dematch`` shift, capture
     - met
     - -35.2
     - -33.1
     - 10
     - ``scan_clk`` 76.8
   * - ``palatka`` func
     - -141.2 (42.8)
     - -63.6 (28.4)
     - -71.9 (3.4)
     - 152
     - ``core_clk`` 138.9
   * - ``palatka`` shift
     - -242.1 (82.5)
     - -264.9 (9.8)
     - -194.8 (-3.7)
     - 152
     - ``scan_clk0`` 258.7
   * - ``palatka`` capture
     - -210.6 (119.9)
     - -265.3 (9.8)
     - -192.4 (-4.0)
     - 152
     - ``scan_clk0`` 258.7

The partition meets setup under the bound and misses hold by up to
33 ps, at SRAM write-data inputs (``u_regs.table_wdata`` into the walk
tables' ``wd_in``) whose wires are 36% to 40% coupling at edges of 96
to 136 ps beside faster neighbours. The top misses much more, for three
reasons:

- The clock spread. Coupling on the tree moves a sink's arrival by up to
  about 70 ps each way on ``core_clk`` and 130 ps on ``scan_clk0``, whose
  root net (``clknet_0_scan_clk0``) has a 287 ps edge at SS over a long
  trunk. Added to the setup uncertainty, that alone costs 139 and 259 ps.
- Slow data edges on heavily coupled wire: the worst func path
  (``u_top_regs.prior_x[51]`` to ``cfg_rdata[51]``, register read-back)
  passes ``_07955_`` (125 ps edge, 71% coupling, +78.8 ps) and
  ``net3908`` (133 ps, 63%, +72.1 ps). 152 nets cross the 320 ps slew
  limit under the late bound.
- Hold at the ports and scan inputs: a chain's first link (``scan_in[9]``
  to ``spare86_flop/SI``) reads -265 ps, of which the slow scan clock
  root gives +54 ps of late capture and a 142 ps data net with 77%
  coupling gives -39 ps.

The fix of each class, as ``runs/crosstalk-2.1.rst`` proposed: a spacing
rule on the clock nets, a tighter slew limit on signal nets where a slow
edge meets much coupled wire, and a hold repair with the bound's
parasitics.

Attempt 1: clock rule of twice the width and spacing, signal slews to 100 ps
----------------------------------------------------------------------------

The global-route stage gave every clock net a rule of twice the width and
spacing (``create_ndr``, ``assign_ndr -all_clocks``), and the repair from
global routing on took signal edges to at most 100 ps in place of the
library's 320 ps (``signal_slew_limit``). A first try put the 100 ps into
the flow SDC, which synthesis reads too: the partition's netlist then
needed 117.288 um of width against the frozen 117.072 um, so the limit
is now set in the layout stages only.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup at SS
     - hold at SS
     - hold at FF
     - slew misses at SS
     - clock spread
   * - ``dematch`` func
     - -18.2 (46.8)
     - +3.8 (24.9)
     - -13.6 (7.8)
     - 0
     - ``core_clk`` 52.3
   * - ``dematch`` shift, capture
     - met
     - -62.3
     - -35.5
     - 0
     - ``scan_clk`` 75.6
   * - ``palatka`` func
     - -281.9 (39.7)
     - -158.1 (29.4)
     - -97.9 (7.8)
     - 6
     - ``core_clk`` 253.2
   * - ``palatka`` shift
     - -289.2 (94.9)
     - -269.2 (12.8)
     - -168.6 (7.8)
     - 6
     - ``scan_clk0`` 348.0
   * - ``palatka`` capture
     - -320.4 (69.9)
     - -266.6 (12.8)
     - -172.6 (7.8)
     - 6
     - ``scan_clk0`` 348.0

The slew limit did what it was for: the misses fell from 10 to 0 at the
partition and from 152 to 6 at the top, and the partition's func hold at
SS went from -12.1 to +3.8 ps. The clock rule did not. At the top the
wide clock wires took the tracks that the channel crossing lacked (the
repaired global routes had 3,215 tracks of overflow against 529), the
detours lengthened the trunks, and the clock spread almost doubled, to
253 ps on ``core_clk`` and 348 ps on ``scan_clk0``. Sign-off's own setup
fell to +46.8 ps at the partition and +39.2 ps at the top.

Attempts 2 and 3: the slew limit with and without a spacing rule
-----------------------------------------------------------------

To tell the two fixes of attempt 1 apart, two layouts ran side by side
with the 100 ps slew limit and no width rule: attempt 2 with the clock
nets at twice the spacing in the partition only, and attempt 3 with no
clock rule at all.

.. list-table::
   :header-rows: 1

   * - level, worst over the modes
     - before any fix
     - attempt 1
     - attempt 2 (partition)
     - attempt 3
   * - ``dematch`` setup at SS
     - +3.3
     - -18.2
     - -13.1
     - -13.0
   * - ``dematch`` hold at SS / FF
     - -35.2 / -33.1
     - -62.3 / -35.5
     - -48.0 / -30.9
     - -44.1 / -31.1
   * - ``dematch`` slew misses, clock spread (``core_clk``, ``scan_clk``)
     - 10; 55.3, 76.8
     - 0; 52.3, 75.6
     - 0; 48.5, 68.0
     - 0; 52.9, 92.2
   * - ``palatka`` setup at SS (func, shift, capture)
     - -141.2, -242.1, -210.6
     - -281.9, -289.2, -320.4
     - (top failed, below)
     - -105.2, -200.9, -122.4
   * - ``palatka`` hold at SS / FF
     - -265.3 / -194.8
     - -269.2 / -172.6
     -
     - -117.3 / -60.2
   * - ``palatka`` slew misses, clock spread (``core_clk``, ``scan_clk0``)
     - 152; 138.9, 258.7
     - 6; 253.2, 348.0
     -
     - 7; 132.6, 209.5
   * - sign-off's own setup / hold (``dematch``, ``palatka``)
     - +85.0 / +8.2, +42.8 / +3.4
     - +46.8 / +7.5, +39.2 / +7.8
     - +55.5 / +7.6, -
     - +60.6 / +6.3, +64.6 / +4.5

The spacing rule bought the partition little (4 ps of ``core_clk``
spread and 24 ps of ``scan_clk``) and cost its setup nothing more, but
the top built over those partition views missed setup by 268 ps at its
global routes and its ECO stage left 8 router faults, so the rule is off
at both levels. Attempt 3 is the base of 2.2: the slew limit alone cut the
top's slew misses from 152 to 7, its hold under the bound from -265 to
-117 ps and its worst setup from -242 to -201 ps, and left the partition's
setup 13 ps short under the bound (the repair's sizing moved its factor-1
setup from +85.0 to +60.6 ps).

What is left, and the fixes not tried
-------------------------------------

The bound still fails at both levels. Its largest share at the top is
the clock spread, which no clock rule brought down here; repeaters on the
long trunks (``clknet_0_scan_clk0`` has a 287 ps edge at SS over a single
wire) are the next thing to try. A hold repair on the routed database
with the bound's early parasitics, the long buses on alternate tracks
and a spacing rule on the long signal nets were not tried in this
release. The flat sessions stop, because the top's and the partitions'
late and early SPEFs cannot yet be read into one session, so the bound
is per level only.

Attempt 4: a hold repair under the bound's early parasitics
-----------------------------------------------------------

A stage between the ECO stage and fill extracted the routed database,
took each net's edge at SS and wrote the bound's SPEFs with the scripts of
``make crosstalk``, read the early one for hold at both corners and ran
the hold repair with the level's margin, then routed the changed nets
again. The repair itself worked on its own terms: it found -2.9 ps in
the partition and -58.3 ps at the top under the bound on the flow's
constraints, changed 1,148 and 2,689 nets, and routed them clean.

.. list-table::
   :header-rows: 1

   * - worst over the modes
     - attempt 3
     - attempt 4
   * - ``dematch`` hold at SS / FF
     - -44.1 / -31.1
     - -22.8 / -20.7
   * - ``dematch`` setup at SS, slew misses
     - -13.0, 0
     - -13.2, 9
   * - ``palatka`` hold at SS / FF
     - -117.3 / -60.2
     - -183.1 / -99.2
   * - ``palatka`` setup at SS (func, shift, capture)
     - -105.2, -200.9, -122.4
     - -413.0, -231.9, -289.6
   * - ``palatka`` slew misses under the bound
     - 7
     - 124
   * - sign-off ``electrical`` at the top
     - pass
     - fail: 10 pins over 320 ps at SS (0.566 ns at ``load_slew3467/A``)

The partition's hold under the bound halved, but at the top the repair's
delay cells (``HB1xp67``) stood on long, slow nets: their input edges
broke sign-off's slew limit and made the bound worse everywhere. A
repair of slews after the hold repair is the next step, not run. The
stage is not part of 2.2's flow.

On the signed-off base
----------------------

The base of 2.2 as it signed off (runs 60 and 61, attempt 3's flow with
the spare gates as ``ICGx5``) reads under the bound, from ``make
crosstalk`` in the own checks:

.. list-table::
   :header-rows: 1

   * - level, worst over the modes
     - setup at SS
     - hold at SS / FF
     - slew misses
     - clock spread
   * - ``dematch``
     - -25.8 (func; +46.0 at factor 1)
     - -49.4 / -29.4
     - 0
     - ``core_clk`` 51.4, ``scan_clk`` 64.8
   * - ``palatka``
     - -114.7 (shift), -109.8 (func), -100.7 (capture)
     - -163.4 / -123.3
     - 2
     - ``core_clk`` 148.2, ``scan_clk0`` 213.0

The partition's worst setup path (``u_packer.phase[4]`` to
``u_packer.length[25]``) gains only about 10 ps of coupling on its data
nets; the rest of its 71.8 ps loss is the clock spread kept in the setup
uncertainty. The top's worst hold is a chain's first link,
``scan_in[9]`` to ``spare71_flop/SI``, where ``net3656`` (120 ps edge,
80% coupling) loses 40.3 ps and the capture clock's root gains 21.3 ps.
The flat sessions stop as before.
