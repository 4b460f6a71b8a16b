Release 2.2: the new base
=========================

Release 2.2 is a base respin of release 2.1. The error counters of 2.1's
metal-only change are now part of the RTL, the spare flops sit behind
clock gates, and the spare clusters are placed after the clock tree. The
outline, pins, channels, grid and locked limits are those of 2.1.

The change folded
-----------------

``rtl/dealer.sv`` and ``rtl/dematch_regs.sv`` took 2.1's RTL patch as it
stood, and ``tb/palatka_tb.sv`` is 2.1's patched bench, now the locked
one. The dealer's three full flags are ordinary registers on ``clk``
with no reset, so a core reset of one edge while saturated leaves a flag
at 1 over a count of 0, as the dealer's unit bench expects. The unit
benches moved from ``eco/tb`` to ``tb/`` and run as extra benches of
both sign-off configurations, the dealer's with ``DEALER_COUNT_FLAGS``,
which turns on its checks of the flags from inside. The patched-copy flow
of 2.1 (``eco/``, the ``*-eco`` configurations) retired, and 2.1 builds
from its own commit.

Sign-off's RTL checks on the folded RTL (``--only
lock,design,bench,coverage,mutants``, not numbered) passed at both
levels: the bench with 21 runs at the top, the unit benches among them,
and the mutants at 100% of the drawn set at the top and 90% at the
partition. The draw holds no mutant of the saturation, so the
project's own mutants cover it (``make test-count-mutants``):

.. list-table::
   :header-rows: 1

   * - bad RTL
     - unit bench that must fail
     - result
   * - release 2.0's dealer (all three counters wrap)
     - dealer, and the top bench's ``saturate`` run
     - both fail
   * - ``frames_dropped``, ``beats_dropped``, ``frames_aborted`` each
       wrapping alone
     - dealer
     - each fails
   * - release 2.0's register block (``frames_bad`` wraps)
     - register block
     - fails
   * - six bad flags (``tests/cases/count_flag``)
     - dealer
     - each fails

``make count-flag-proof`` proves the folded dealer equal to the dealer
with the 16-bit compare from a core reset (about 2 s). Of its two bad
inputs, ``short_high`` is found unequal in 29 s and ``no_bit0`` ends
undecided after 128 s, which fails the proof but shows no
counterexample, as in 2.1.

Spare flops behind clock gates
------------------------------

Release 2.1's cell power missed its target because of the spares stage:
each spare flop was a sink of the core clock tree, and the tree over the
clusters was a level deeper (``runs/cell-power-2.1.rst``). Two orders of
the stages were tried on the partition, each judged at the tree stage by
the tree builder's log and then by the routed level's cell power by class
(``make power-classes`` on a ``--only power`` run, not numbered):

(a) 2.1's order (placement, spares, stitching, repair, tree), with the
    spare flops of neighbouring clusters behind one ``ICGx3`` each. The
    clusters split in halves across their longer side until a group
    holds at most ten flops within 90 um of half-perimeter, which gave
    eight groups of seven or eight flops.
(b) The tree built over the placement without spares, then the clusters
    put into free sites by the legalizer, each gate's clock pin hung on
    the leaf net nearest its group, and the spare flops stitched after.

.. list-table::
   :header-rows: 1

   * - partition, tree stage and routed
     - 2.1 base
     - (a)
     - (b)
   * - sinks of ``clk``
     - 5,548
     - 5,548
     - 5,488
   * - clock buffers, leaf buffers
     - 580, 493
     - 624, 489
     - 543, 415
   * - depth
     - 6 to 8
     - 6 to 7
     - 7
   * - latency (ps), skew (ps)
     - 319.4 to 337.7, 18.3
     - 317.3 to 332.3, 15.0
     - 302.9 to 319.0, 16.1
   * - tree wire (um)
     - 16,427
     - 16,151
     - 15,097
   * - clock tree buffers and inverters (mW)
     - 1.927
     - 1.856
     - 1.779
   * - cell power (mW)
     - 3.729
     - 3.512
     - 3.428

In (a) the tree builder looked through the gates: it still counted the
spare flops as sinks, built small trees under five of the eight gates
(45 of the 60 spare flops behind a tree buffer) and resized the gates up
to ``ICGx8DC``. The gated nets never toggle in function, so those
buffers cost only the extra load on the leaves, but the tree kept its
size. In (b) the tree never sees a spare, so it is smaller than 2.0's
would be for the same sinks, and the gates are eight sinks on its
leaves. (b) gave the lower cell power, so it is the base of 2.2, at both
levels.

The first stitching in (b) spliced each spare flop into the chain of its
nearest flop with room, which at the top gave links of up to 273 um
(40.7 um on average) and the top's repaired global routes 4,806 tracks of
overflow. The stage now stitches every chain again by the same strips as
before, with the spares in them, keeping each chain's head net and the
pin towards its ``scan_out`` buffer, so the ports and their buffers stay.
That left 529 tracks of overflow at the top (204 in 2.1), in the channel
crossing by the dealer, and the detailed router cleared it at both levels.

Cell power of the base
----------------------

``make power-classes`` on the sign-off runs 60 and 61 (layouts of
``0b9ca9b``), against release 2.1's base (runs 54 and 55, from
``runs/cell-power-2.1.rst``), mW at TT on the functional workload:

.. list-table::
   :header-rows: 1

   * - class
     - partition 2.1
     - partition 2.2
     - top 2.1
     - top 2.2
   * - clock tree buffers and inverters
     - 1.927
     - 1.779
     - 3.013
     - 3.064
   * - clock gates (the spare gates among them in 2.2)
     - 0.143
     - 0.152
     - 0.004
     - 0.011
   * - registers
     - 1.322
     - 1.294
     - 7.903
     - 7.521
   * - spare flops and their clock share
     - 0.160
     - 0.000
     - 0.184
     - 0.000
   * - hold cells
     - 0.040
     - 0.022
     - 0.207
     - 0.182
   * - other logic
     - 0.137
     - 0.213
     - 3.454
     - 4.604
   * - cells
     - **3.729**
     - **3.461**
     - **14.765**
     - **15.382**

The block draws 4 x 3.461 + 15.382 = **29.227 mW**, under the 29.30 mW
target (29.68 mW in 2.1, 28.28 mW in 2.0). The partition's tree is back
under 2.0's (1.750 mW in 2.0): the spare flops are off it, and it has
5,488 sinks, 415 leaf buffers and depth 7 against 5,548, 493 and 6 to 8.
At the top the spares' 0.184 mW went, but the other logic rose by
1.15 mW. The likeliest cause is the 100 ps slew limit of the crosstalk
fix, which makes the repair upsize and buffer the top's drivers; the
rise was not split by net, so that stays a reading, not a finding. The
margin left to the target is 0.07 mW. A slew limit on the long nets only
would give some of it back, but that trial was not run.

Sign-off and the release run
----------------------------

The first whole sign-off of the partition with the gates (run 59, layouts
of ``d04250a``) failed ``equiv``, with 55 spare flops' next states
undecided behind gates held off, and ``constrained``, with the 55 scan
inputs that follow a spare flop unconstrained: the timer read every gate
as off, because its ``ENA`` was a constant 0. With ``scan_en`` on ``ENA``
and the gates held open in the equivalence (``[[inserted]]``), both
passed. A partial run then failed ``clocks`` on the gated nets at TT
(68.9 ps against 60 ps at a clock pin), so the gates became ``ICGx5``.
On the layouts of ``0b9ca9b`` both levels gave SIGNOFF PASS (runs 60 and
61) with no pending row.

The release run is one ``make signoff`` from a clean clone of
``c5ce2ce`` with the lock beside it and an empty ``build/``::

    git clone <repository> release
    cd release && ln -s <empty folder> build
    make signoff

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis and layout of both levels to GDS
     - DEFs of both levels byte for byte those of runs 60 and 61
   * - sign-off of ``dematch`` (run 68)
     - SIGNOFF PASS, 28 checks, the lock check among them
   * - sign-off of ``palatka`` (run 69)
     - SIGNOFF PASS, 29 checks, ``levels`` on run 68 among them
   * - ``make own-checks``
     - every own check and bad input passed but two: the cell breakdown, which at ``c5ce2ce`` still read 2.1's stage order (fixed in ``ab35d66``), and the crosstalk bound, whose figures equal the main build's to the tenth of a picosecond; the command ended with status 2 after 122 minutes

::

    SIGNOFF PASS dematch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS palatka: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The same own checks ran in the main build on the same layouts (82
minutes): every check and bad input passed but the cell breakdown, which
still read 2.1's stage order (fixed in ``ab35d66``, then passing), and
the crosstalk bound, which is open (``runs/crosstalk-2.2.rst``).
