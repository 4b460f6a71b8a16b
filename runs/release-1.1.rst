Release 1.1
===========

Release 1.1 stands on one ``make signoff`` from a clean clone of commit
``1479abc``, with the locked files beside it, run as one
command in an empty build folder::

    git clone <repository> release
    cd release && ln -s <empty folder> build
    make signoff

It built both levels from RTL to GDS, ran the sign-off command on the
partition and then on the top (``-j 8``), and then every own check with
its bad input, the hand-off and the cell breakdown.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - synthesis and layout of both levels to GDS
     - 5
     - DEF, GDS and netlists byte for byte those of runs 32 and 33
   * - sign-off of ``dematch`` (run 34)
     - 18
     - SIGNOFF PASS, 28 checks, the lock check among them
   * - sign-off of ``palatka`` (run 35)
     - 33
     - SIGNOFF PASS, 29 checks, the lock check among them, levels against
       run 34
   * - own checks, bad inputs, hand-off and breakdown
     - 69
     - every check passed and every bad input failed as it should

::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS dematch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS palatka: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The whole command took 125 minutes. Release 1.0's run had no
locked files beside its checkout, and its lock check was not applicable;
here the lock check compared the limits and the testbench with the
locked copies and passed at both levels. Every figure that the two runs
wrote to ``runs/signoff.csv`` equals that of runs 32 and 33, so the file
did not change.

Own checks
----------

Each check's figures equal those of the same checks on the layouts of
runs 32 and 33 (``runs/area-power-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``units``, ``bench-random-start``
     - passed; 16 of 16 random starts of the testbench
   * - ``checks-dematch``, ``checks-palatka``
     - SLVT 0%, hold cells 3.54% and 4.50%, channels 9.696 to 9.864 um,
       19 x 319 and 19 x 309 to 310 flops a chain
   * - ``scan``
     - 95 chains shift through, 0 unknown bits after one load, 0 of
       30,118 and of 240,944 (eight loads) captured bits differ
   * - ``scan-sdf``
     - 0 of 60,236 bits differ at SS and at FF, no timing-check violation
   * - ``ir-shift-palatka``
     - 0.059% / 0.055% and 0.266% / 0.292%
   * - ``flat-timing``, ``clocked-registers``
     - six sessions pass, worst setup +52.0 ps and hold +7.9 ps; every
       register behind a clock gate clocked in shift and capture (4,698
       of the partition's 6,079 registers stand behind 232 gates)
   * - ``fault-dematch``, ``fault-palatka``
     - 92.02% (88.43% with the bypass unknown) and 92.08% (90.86%)
   * - ``reset-release``
     - every synchronizer and reset stage releases on its edge, RTL and
       netlists, in both simulators
   * - ``test-checks``, ``test-scan-bad``, ``test-ir-shift``,
       ``test-flat-timing``, ``test-clocked-registers``, ``test-fault``,
       ``test-bench-random-start``, ``test-reset-bad``, ``test-breakdown``,
       ``test-clock-gate-test-enable``, ``test-handoff-check``
     - each check failed on its bad input
   * - ``handoff``
     - 46 views, the manifest matches
   * - ``breakdown``
     - 118,739 placed logic cells and 29.30 mW of cell power in the block

Pictures
--------

The routed layouts of runs 34 and 35, drawn by ``make final-dematch`` and
``make final-palatka`` (``flow/picture.tcl``):

.. image:: dematch-route-1.1.png

.. image:: palatka-route-1.1.png
