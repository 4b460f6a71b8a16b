Release 1.0
===========

Release 1.0 stands on one ``make signoff`` from a clean checkout of
commit ``d0e5566``, run as one command in an empty build folder::

    git clone <repository> release
    cd release && ln -s <empty folder> build
    make signoff

It built both levels from RTL to GDS, ran the sign-off command on the
partition and then on the top (``-j 8``), and then every own check with
its bad input and the hand-off.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
     - result
   * - synthesis and layout of both levels to GDS
     - 6
     - DEF, GDS and netlists byte for byte those of runs 28 and 29
   * - sign-off of ``dematch`` (run 30)
     - 18
     - SIGNOFF PASS, 27 checks
   * - sign-off of ``palatka`` (run 31)
     - 36
     - SIGNOFF PASS, 28 checks, levels against run 30
   * - own checks, bad inputs and hand-off
     - 75
     - every check passed and every bad input failed as it should

::

    SIGNOFF PASS dematch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS palatka: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The whole command took 135 minutes. The clean checkout stood where no locked limits lay beside it, so the
lock check was not applicable in these two runs. With the lock put
beside the same checkout afterwards, ``signoff run --only lock`` passed
at both levels. The limits in ``signoff/`` are those that runs 28 and 29
and CI compared with the lock. Every figure that the two runs wrote to
``runs/signoff.csv`` equals that of runs 28 and 29.

Own checks
----------

Each check's figures equal those recorded for runs 28 and 29 in
``runs/palatka-closure.rst``.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``units``, ``bench-random-start``
     - passed; 16 of 16 random starts of the testbench
   * - ``checks-dematch``, ``checks-palatka``
     - SLVT 0%, hold cells 4.44% and 4.15%, channels within 10 um,
       19 x 319 and 19 x 309 to 310 flops a chain
   * - ``scan``
     - 95 chains shift through, 0 unknown bits after one load, 0 of
       30,118 and of 240,944 (eight loads) captured bits differ
   * - ``scan-sdf``
     - 0 of 60,236 bits differ at SS and at FF, no timing-check violation
   * - ``ir-shift-palatka``
     - 0.067% / 0.064% and 0.259% / 0.303%
   * - ``flat-timing``, ``clocked-registers``
     - six sessions pass, worst setup +40.3 ps and hold +6.1 ps; every
       register behind a clock gate clocked in shift and capture
   * - ``fault-dematch``, ``fault-palatka``
     - 92.22% (88.89% with the bypass unknown) and 92.39% (91.30%)
   * - ``reset-release``
     - every synchronizer and reset stage releases on its edge, RTL and
       netlists, in both simulators
   * - ``test-checks``, ``test-scan-bad``, ``test-ir-shift``,
       ``test-flat-timing``, ``test-clocked-registers``, ``test-fault``,
       ``test-bench-random-start``, ``test-reset-bad``,
       ``test-handoff-check``
     - each check failed on its bad input
   * - ``handoff``
     - 46 views, the manifest matches
