Sign-off of both levels (runs 25 and 26)
========================================

The partition was signed off on its layout with delay cells for hold,
pins on one layer per direction and the SRAM Liberty copies without the
placeholder clock-pin energy. The top was then signed off on that
partition's GDS and views. Both layouts are those of commit ``ec32204``
(the partition's GDS is bit for bit the same as at ``b1aabe4``).

Commands::

    signoff run signoff/dematch.toml --record --out build/signoff/dematch
    signoff run signoff/palatka.toml -j 4 --record --out build/signoff/palatka

Partition (run 25)
------------------

::

    SIGNOFF PASS dematch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... synth_cells=18654 cell_area_um2=3937.4 power_mw=24.323 setup_slack_ns=0.080837 hold_slack_ns=0.006919

.. list-table::
   :header-rows: 1

   * - check
     - run 19
     - run 25
   * - setup WNS, every mode and corner (ps)
     - +93.9
     - +80.8 (func, SS, inside a middle walker)
   * - hold WNS (ps)
     - +8.9
     - +6.9 (FF, rank store to walker)
   * - IR drop, VDD and VSS
     - 0.261%, 0.261%
     - 0.184%, 0.206%
   * - power (mW, workload at TT)
     - 48.5
     - 24.3
   * - hold cells, share of cell area
     - 5.7% (run 12)
     - 4.8% (3,122 cells, 188.5 um2)

Power halved because the SRAM views no longer carry 1.345 pJ per clock
edge. Each SRAM now shows its specified figure plus the view's own 0.13
mW of leakage, which the copies keep (finding B2). The hold cells are
mostly the kit's delay cells (2,601 of ``HB1xp67``), which hold repair may
now use.

Top (run 26)
------------

::

    SIGNOFF FAIL palatka (not signed off): 27 passed; failed: levels; open: exceptions; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=26719 die_area_um2=65595 cell_area_um2=5722 power_mw=28.044 setup_slack_ns=0.055544 hold_slack_ns=0.009367

The run took 66 minutes at four jobs, most of it DRC on 139 windows.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, setup at SS (ps)
     - func +55.5, shift +197.8, capture +369.0
   * - slack, hold (ps)
     - +29.9, +21.3, +21.3 at SS and +9.4 in every mode at FF
   * - clocks
     - port skew 18.7 ps on ``core_clk`` (limit 50), clock slew 31.1 ps at TT (limit 60)
   * - ir, VDD and VSS
     - 1.01% and 1.89% (limit 2.0%), the worst at the register files' clock buffers
   * - power (workload, TT)
     - 28.0 mW for the top's own cells and register files
   * - size
     - 26,698 cells besides buffers and ties (bar 42,000, planned 28,000)
   * - drc, lvs, routing
     - pass; 143,747 markers lie in 16 rules that stock blocks break too
   * - crossings, gatesim, mutants, coverage, bench
     - pass
   * - exceptions
     - open: the capture hold cut at the scan clock mux selects, a row of the command's own in ``signoff/pending``
   * - levels
     - fail: the partition's GDS had been merged again after its run 25

The levels failure came from the GDS itself: the partition's layout had
not changed, but its GDS had been merged again for a change in the merge
script, and KLayout wrote new timestamps. The merge now writes none, so a
rebuild gives the same file. The partition was then signed off again on
that GDS, and the top's levels check run alone against it:

::

    SIGNOFF PASS dematch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  levels       1 of 1 items passed, 14 s

With levels passing, every check of the top passes but ``exceptions``,
which is open on the command's own row. A second whole run of the top on
the new GDS (``--out build/signoff/palatka-final``) was stopped during
DRC, on window 33 of 139, to land this work. By then 24 checks had
passed (lock to gatesim, with lvs, routing, slack, clocks and ir among
them) and ``exceptions`` was open; drc, mutants and levels had not
finished. It is not a verdict, so the top's last whole verdict stays the
FAIL above.


The first whole run of the top (on commit ``801b850``'s layout, stopped
during DRC once the rest had been seen) failed three checks, each mended
before this run:

- crossings: the partitions' reset and scan input pins are macro pins,
  which a reset or synchronizer entry cannot cover, and the ring node's
  reset now comes from its own reset stage. Entries of their own were
  added, with the reason.
- lvs: the GDS merge found no LEF for the partition, since LEF paths count
  from the DEF's folder, so the three mirrored copies were placed by
  their origin instead of their outline.
- ir: 2.88% on VSS against 2.0%, at the band's north end, 75 um from the
  nearest VSS bump column. The bump array now starts 2 um from the west
  edge, so both rails have a column within 52 um of every point of the
  band: 1.01% on VDD and 1.89% on VSS.

The capture SDC's hold cut at the scan clock mux selects is still judged
to match no path (``exceptions:paths``), as in the early runs, and stays
in ``signoff/pending`` as a row of the command's own.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - scan shift, every chain (``make scan``)
     - 19 chains of 319 pass
     - 95 chains of 309 to 319 pass, staggered clocks
   * - scan-out unknowns after one load
     - 0
     - 0
   * - staggered capture against aligned
     - 
     - 0 of 30,118 bits differ (zero-delay)
   * - SLVT share
     - 0%
     - 0%
   * - hold cells
     - 4.8%
     - 3.6% (2,791 cells, 206.3 um2)
   * - channels, clearances, utilization
     - 59.7% routed, macros 1.0 um clear
     - channels 9.852 and 9.720 um
   * - shift-workload IR, VDD and VSS
     - 0.059%, 0.050% (limit 0.4%)
     - 0.367%, 0.342% (limit 2.0%)

Flat timing of the top with its four routed partitions, from the sign-off
runs' netlists and SPEF (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - func
     - +55.5
     - +29.9
     - +6.9
   * - shift
     - +200.2
     - +21.8
     - +6.9
   * - capture
     - +383.7
     - +21.8
     - +6.9

The worst hold at FF lies inside a partition, as in the partition's own
sign-off. No path across a partition's edge is worse than that.

What was not checked
--------------------

Every SRAM has a typical view only, and the top sees the partition
through its Liberty view, so the timing, power and IR figures of the top
are estimates. The scan capture comparison runs without delays. The
shift IR is vectorless, with every flop toggling at half the shift rate.
