Release 2.2: the spare flops' clock gates
=========================================

In release 2.2 the spare flops of neighbouring clusters share one clock
gate (``spare_gateMM``, an ``ICGx3``). Its CLK hangs on the nearest leaf of
the core clock tree, its ENA on the host cluster's tie-low net
(``spareNN_low0``) and its SE on ``scan_en``, and its output net
(``spare_gateMM_clk``) clocks the group's flops. The gated nets switch in
shift only. A later change that takes a spare flop opens the gate by metal,
with the host cluster's ``spareNN_inv0`` (whose input is on
``spareNN_low0``) driving ENA. This record covers the spares check on the
gated nets and one trial of that change on the partition.

.. list-table::
   :header-rows: 1

   * - what
     - commit
     - runs
   * - spares check with the gated nets
     - ``ef52c17``
     - ``make spares-dematch spares-palatka test-spares``
   * - gate opened by the change stage, trial on the partition
     - ``81eea36``
     - ``make eco-open-gate test-eco-open-gate``

Both ran on the routed 2.2 layouts of ``d04250a`` (the flow's
``final.v`` and ``final.spef`` of each level, since no sign-off run of 2.2
exists yet). The flow writes one SPEF, which the SS and FF corners both
read. Every figure rests on the typical-only SRAM views, and at the top on
the partition's Liberty view, so each is an estimate.

On the base of 2.2
------------------

The figures below this section come from the first layouts of the gates
(``d04250a``: ``ICGx3``, the tie on ``ENA``). Two changes followed from
them and from sign-off. The timer reads a gate whose ``ENA`` is a
constant 0 as off whatever ``SE`` holds, so ``scan_en`` moved to ``ENA``
and the tie to ``SE`` (``38fe9bf``); a change now opens a gate by moving
``ENA`` to the spare inverter's output, which the timer sees as on
(``0f29237``). And sign-off's clock check holds a register's clock pin to
60 ps at TT, where an ``ICGx3`` left 68.9 ps, so the gates are ``ICGx5``
(``0b9ca9b``). On the layouts of ``0b9ca9b`` (sign-off runs 60 and 61,
whose exported netlists and SPEFs the check reads), ``make spares-dematch
spares-palatka`` gives:

.. list-table::
   :header-rows: 1

   * - level
     - gates, spare flops
     - worst edge at SS in shift
     - lag behind the gate's clock pin, SS / FF
     - lag behind the mean register arrival at SS
     - worst hold of a scan link through a group
   * - ``dematch``
     - 8, 61
     - 71.4 ps
     - 50.9 to 65.9 / 25.3 to 33.1 ps
     - +52.3 to +98.2 ps
     - +15.9 ps
   * - ``palatka``
     - 20, 89
     - 72.8 ps
     - 41.4 to 68.4 / 20.4 to 34.2 ps
     - +40.9 to +77.5 ps
     - +11.1 ps

``make eco-open-gate`` on the partition of ``0b9ca9b`` takes
``spare28_flop`` behind ``spare_gate07`` with its D on ``_04553_`` and
opens the gate through ``spare40_inv0``. Timed in func with the gate-arc
Liberty copies, the flop's clock arrives 66.1 ps after the gate's clock
pin at SS (+69.9 ps on the mean register arrival of 281.9 ps) and 32.6 ps
at FF; its setup is +892.6 ps and its hold -47.0 ps at SS and -22.9 ps at
FF, because its source register sits 0.3 um away on an earlier leaf. A
real change must pad that hold (a spare buffer on D) or take a source
farther up the tree. With the kit's own views the flop has no clock edge,
and ``make test-eco-open-gate`` fails as it should.

A timer quirk found on the way
------------------------------

The timer reads a clock gate as closed whenever its ENA is 0, whatever SE
holds. In shift it therefore takes every spare gate's output as a constant
0, and the flops behind it launch and capture nothing. On the partition the
timer lists 61 unconstrained endpoints in shift, the scan inputs of the
flops that follow a spare flop in a chain, and the spare flops' own scan
inputs have no timed path either. Sign-off's shift timing and the
flat timing read the layouts the same way, so their shift reports leave
these scan links out. The check holds ENA at 1 on every gate that SE opens,
which is what the gate's latch sees (ENA or SE), and then times the gated
nets and the links as they switch on silicon. Sign-off itself is not
changed here.

Spare gates in shift
--------------------

``scripts/check_spare_gates.tcl`` runs after the cluster check in
``spares-<level>``. For every gate it gives the worst edge at SS among its
flops' clock pins against the limit that the timer applies (the kit's
320 ps, since no constraint sets one), the lag of the group's latest flop
behind the gate's CLK pin and behind the mean clock arrival of the
ungated registers at SS and FF, and the worst setup and hold of the scan
links into and out of the group. It fails on an edge over the limit, a
gate that reaches none or only some of its flops, a spare flop clocked off
the gates, and an untimed or failing link.

On the partition the 8 gates drive 61 flops. The edges lie between 57.9
and 109.6 ps (``spare_gate07`` at ``spare28_flop``), far under the limit.
The gate's own delay makes the groups launch 53.2 to 76.3 ps after the
gate's CLK at SS and 25.6 to 36.1 ps at FF, and 53.9 to 106.7 ps after the
mean register arrival at SS (283.6 ps), because each gate also hangs on a
leaf that is itself late. The scan links hold with 20.7 ps at least.

::

    gate spare_gate00 (ENA on spare52_low0) 7 flops on spare_gate00_clk: edge 89.9 ps at spare50_flop (limit 320); ss lag 73.0 ps, +106.7 ps on the mean; ff lag 34.9 ps, +54.1 ps on the mean; 14 scan links, setup 2053.7 ps, hold 26.6 ps
    gate spare_gate07 (ENA on spare40_low0) 8 flops on spare_gate07_clk: edge 109.6 ps at spare28_flop (limit 320); ss lag 76.3 ps, +80.1 ps on the mean; ff lag 36.1 ps, +34.5 ps on the mean; 16 scan links, setup 4581.9 ps, hold 29.5 ps
    check_spare_gates: dematch passed

At the top the 23 gates drive 92 flops, 2 to 6 a gate. The edges lie
between 26.6 and 80.8 ps, the lag behind the gate's CLK between 37.6 and
62.7 ps at SS and 18.4 and 30.4 ps at FF, and the lag on the mean register
arrival (715.2 ps at SS on ``scan_clk0``) between 36.0 and 67.0 ps. The
scan links hold with 21.8 ps at least.

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - flops
     - worst edge at SS (ps)
     - lag after the gate's CLK, SS / FF (ps)
     - lag on the mean arrival, SS / FF (ps)
     - worst link hold (ps)
   * - ``dematch``
     - 8
     - 61
     - 109.6
     - 53.2 to 76.3 / 25.6 to 36.1
     - 53.9 to 106.7 / 27.5 to 54.1
     - 20.7
   * - ``palatka``
     - 23
     - 92
     - 80.8
     - 37.6 to 62.7 / 18.4 to 30.4
     - 36.0 to 67.0 / 9.3 to 34.1
     - 21.8

``make test-spares`` runs the check on the partition's netlist edited by
``tests/cases/spare_gates/bad.sed`` (``spare49_flop`` moved to the
``scan_clk`` port net, ``spare_gate01`` cut from its leaf) with a 50 ps
limit from ``bad.sdc``. It failed as it should, with the three faults of
``expected.txt`` among 80.

Opening a gate for a change
---------------------------

``flow/spare_eco.tcl`` gains ``open_gate``, and ``take_flop`` now opens
the flop's gate and checks that the gated clock reaches the flop from a
driven leaf. ``make eco-open-gate`` runs the stage on
``build/dematch/final.odb`` with ``tests/cases/eco_open_gate/change.tcl``,
which takes the spare flop nearest ``u_packer.word_index[8]`` with its D on
that register's QN. The stage routed and extracted the change in its
session in a few seconds and wrote only a netlist and SPEF to
``build/eco-open-gate``. The listing of ``build/dematch`` was the same
before and after.

::

    spare_eco gate: spare_gate07 opened by spare40_inv0 on spare40_low0
    spare_eco flop: spare28_flop behind spare_gate07 on clknet_leaf_112__06254_, D on _04553_
    spare_eco: 2 spares used, 4 nets rerouted

The timing session (``scripts/spare_flop_timing.tcl``, func, SS and FF)
reads the gate-arc copies. With the kit's own libraries the same session
finds no clock edge at the flop, which ``make test-eco-open-gate`` keeps
as its failing case.

.. list-table::
   :header-rows: 1

   * - libraries
     - corner
     - clock at ``spare28_flop/CLK`` (ps)
     - after the gate's CLK (ps)
     - lag on the mean arrival (ps)
     - setup (ps)
     - hold (ps)
   * - kit
     - SS, FF
     - none
     - none
     - none
     - untimed
     - untimed
   * - gate-arc copies
     - SS
     - 361.5
     - 76.8
     - +80.1 (mean 281.3)
     - 905.8
     - -64.9
   * - gate-arc copies
     - FF
     - 184.7
     - 36.3
     - +34.4 (mean 150.3)
     - not timed at FF
     - -29.5

The flop is timed, and the trial passes. Its hold misses, though. The data
comes from a register 0.3 um away (76.1 ps of clock to QN and 0.4 ps of
wire at SS), while the spare flop's clock comes 81.0 ps later through
``spare_gate07``. A real change that takes a gated flop next to its source
needs hold delay on D (a spare buffer, for example) or a source farther up
the tree. The stage's own worst hold after routing was the same -64.9 ps.

Not checked
-----------

The check ran on the flow's netlists and single SPEF, not on sign-off's
exported pair, and the flat timing was not run again. Sign-off's shift
timing still leaves the spare flops' scan links untimed, as described
above. The 2.1 counter steps of the change stage (``saturate``,
``saturate_registered``) were not run, because 2.2 has no counter change
to make.
