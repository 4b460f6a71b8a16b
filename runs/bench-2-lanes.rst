Testbench at two bottom lanes
=============================

Release 2.0 sets ``BOTTOM_LANES`` in ``palatka_pkg`` to 2, and no other
line of the RTL changes. Each partition then holds six SRAMs (the 64x64
buffer, two 256x32 lane tables, two 256x64 and one 128x64 count table),
28 in the block, and the ring map reads ``LANES`` = 2. The testbench
reads ``LANES`` and serves any lane count as it is, so it ran unchanged.
These runs repeat the RTL-level checks at the new setting, on the RTL of
commit ``90752fe``. No netlist or layout file was read.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - the eleven testbench runs in the four-state simulator
     - ``make bench-sim UNITS_BUILD=build/h-bench2/units SIM_THREADS=1``
     - 11 of 11 pass
   * - the testbench in Verilator from 16 random starts
     - ``make bench-random-start UNITS_BUILD=build/h-bench2/units UNITS_THREADS=1``
     - 16 of 16 pass, each with the workload's figures below
   * - its bad input, without the power-on sequence
     - ``make test-bench-random-start UNITS_BUILD=build/h-bench2/units UNITS_THREADS=1``
     - seed 8 fails on ``grant_check`` as it must, 15 pass
   * - SRAM bypass unit check and four-state reset checks
     - ``make units UNITS_BUILD=build/h-bench2/units UNITS_THREADS=1 SIM_THREADS=1``
     - pass (bypass 2,692 checks in each simulator, ``xcheck-dematch``
       11,883, ``xcheck-palatka`` 23,716, none failed)
   * - sign-off's design, bench, coverage and mutant checks of the
       partition
     - ``signoff run signoff/dematch.toml --only design,bench,coverage,mutants -j 3 --out build/h-bench2/dematch``
     - 4 of 4 pass, 9.4 minutes
   * - the same for the top
     - ``signoff run signoff/palatka.toml --only design,bench,coverage,mutants -j 3 --out build/h-bench2/palatka``
     - 4 of 4 pass, 11.6 minutes
   * - the partition alone, one frame
     - the command of ``make xcheck-dematch`` with a latency wrapper as
       the top (below)
     - 180 cycles

Throughput and latency
----------------------

``+test=workload`` printed the same lines in the four-state simulator, in
sign-off's Verilator run and from every random start::

    workload: LLR latency 8 cycles
    FIGURE symbols_per_cycle 4.000
    FIGURE amplitudes_per_cycle 16.000
    FIGURE frame_latency_cycles 183
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - four lanes (release 1.1)
     - two lanes
     - required
   * - symbols per cycle
     - 4.0
     - 4.0
     - 4
   * - amplitudes per cycle
     - 16.0
     - 16.0
     - 16
   * - frame latency, ``fec_*`` to ``out_*`` (cycles)
     - 167
     - 183
     - at most 400
   * - frame latency, partition alone (cycles)
     - 164
     - 180
     -
   * - ``LANES`` as the partition answers it
     - 4
     - 2
     -

The sustained rate holds at two lanes, and a frame takes 16 cycles
longer than at four, as the specification's pipeline estimate says.
The 183 cycles are the partition's 180 plus the dealer's and the
merger's port registers (3 cycles), and leave 217 cycles to the limit.
A frame still leaves its partition before the next one for it arrives at
256 cycles, so one credit is in use at full rate. The four-lane column
was repeated on a copy of the package with ``BOTTOM_LANES`` = 4 in the
build folder, which gave 167 and 164 again.

Partition alone
~~~~~~~~~~~~~~~

The repository holds no script for the specification's "measured,
partition alone" figures, so we rebuilt the measurement. The partition's
four-state reset check (``tests/xcheck/xcheck_dematch_tb.sv``) loads the
tables through the macro models and sends one frame of the shipped
cases. A wrapper module instantiates that testbench and counts core clock
edges from the edge that takes the frame's first amplitude beat to the
edge that takes its last word with ``word_ready`` high. It also prints
each ring answer, so the ``LANES`` read of that testbench shows. On
copies of the package it gave the specification's figures at the other
settings, so the method matches the one behind them.

.. list-table::
   :header-rows: 1

   * - ``BOTTOM_LANES``
     - frame latency (cycles)
     - ``LANES`` read
     - specification
   * - 1 (copy)
     - 308
     - 1
     - 308
   * - 2 (the RTL)
     - 180
     - 2
     - 180
   * - 4 (copy)
     - 164
     - 4
     - 164

With its limit lowered to 170 cycles the wrapper failed as it should::

    FIGURE partition_frame_latency_cycles 180
    LATENCY FAIL 180 cycles, limit 170

The wrapper and the package copies stayed in the build folder and are
not part of the repository.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - release 1.1
     - two lanes
     - bar
   * - ``dematch``
     - lines
     - above 90% (not recorded)
     - 99.62% (791 of 794)
     - 90%
   * - ``dematch``
     - branches
     - above 90% (not recorded)
     - 99.20% (374 of 377)
     - 90%
   * - ``dematch``
     - mutants, all modules
     - 27 of 30
     - 27 of 30 (2 proved equivalent, 1 set aside)
     - 85%
   * - ``dematch``
     - mutants, control logic
     - 18 of 20
     - 18 of 20
     - 70%
   * - ``palatka``
     - lines
     - 99.74% (1,154 of 1,157)
     - 99.74% (1,154 of 1,157)
     - 90%
   * - ``palatka``
     - branches
     - 99.38% (482 of 485)
     - 99.38% (482 of 485)
     - 90%
   * - ``palatka``
     - mutants, all modules
     - 30 of 30
     - 30 of 30
     - 85%
   * - ``palatka``
     - mutants, control logic
     - 20 of 20
     - 20 of 20
     - 70%

The top's release 1.1 coverage comes from its last four-lane sign-off
report. The partition's figures were not kept. At both levels the same
three points stay uncovered as before: lines 184 to 186 of
``ring_node.sv``, the ``WAIT`` arm of line 213 of ``packer.sv`` (a frame
of one group) and the ``else`` of line 226. The sign-off report reads::

    dematch  90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
             90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    palatka  100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
             100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The draw follows the RTL as elaborated, so no mutant lies in lanes 2 and
3. At the top, the four-lane draw had one mutant proved equivalent in
each group, both in ``seq_store.sv``. The two-lane draw has none, and
every mutant drawn was caught.

Survivors
~~~~~~~~~

The partition's five survivors are the five of release 1.1, with lane 1
in place of lane 3 and cursor 0 in place of cursor 1. The numbers are
those of ``mutants.csv``.

.. list-table::
   :header-rows: 1

   * - mutant
     - line
     - change
     - release 1.1
     - reason
   * - 8, all
     - ``table_ram_128x64.sv:41``
     - bit 53 of the top table's bypass stuck at 0
     - 8
     - The top walk reads bits 31 to 0, 36 to 32, 44 to 40 and 63 of
       an entry, so bit 53 reaches only the data of a ring read. In test
       mode, the only mode in which the bypass is read, the ring node
       refuses every access. Only a scan unload in test mode would show
       it, which needs a change of the locked testbench.
   * - 14, all
     - ``table_ram_256x32.sv:40``
     - bit 29 of lane 1's bypass stuck at 0
     - 6 (lane 3, bit 22)
     - A lookup reads bits 31 and 13 to 0 of an entry. The reason is that
       of mutant 8, and so is the test it would need.
   * - 28, all
     - ``mid_walk.sv:175``
     - bit 1 of the index in walker 0's slot 1 stuck at 1
     - 29
     - Equivalent. The walker and slot are bits 1 to 0 of the dispatch
       count and the index is bits 3 to 0, so this slot holds only
       sequences 2, 6, 10 and 14, whose bit 1 is already 1. The lane
       count does not enter the dispatch.
   * - 100, control
     - ``packer.sv:212``
     - cursor 0 loads ``PAYLOAD_BITS`` in every idle cycle
     - 99 (cursor 1)
     - Equivalent. The cursor leaves idle only with that same load, and
       the value is read only when the frame is flushed.
   * - 102, control
     - ``buffer_rf_64x64.sv:22``
     - the buffer macro's read enable left on in test mode
     - 102
     - The wrapper does not select the macro's data in test mode, so the
       extra reads reach no output.

Mutants 8 and 14 stay because the test that would catch them needs a
change of the locked testbench. The other three are equivalent or reach
no output. The check's proofs did not settle mutants 28 and 100 within
their time.

Gate-level runs
---------------

These were made later, on the two-lane layouts, and are recorded in
``runs/release-2.0.rst``. Sign-off's gate-level check (``gatesim``)
passed 22 of 22 items at both levels (runs 36 and 42). The project's
netlist checks passed on the routed netlists: scan shift, unknowns and
staggered capture (``make scan``, ``make scan-sdf``), and the release edge
of every reset synchronizer and stage in both simulators (``make
reset-release``, after the Verilator model of the set-reset flop was
given its LVT flavour).

What was not run
----------------

- A refused access to lane 3. The testbench refuses a read and a write
  of the first lane past ``LANES``, which is lane 2 here, and sends
  nothing to lane 3.

Noticed
-------

The Verilator log of the SRAM bypass check prints ``BENCH PASS`` and then
``BENCH FAIL`` with an assertion failure, because Verilator carries on
with the statements after ``$finish`` in the same process. The run exits
with 0 and the target reads ``BENCH PASS`` and the exit status, so it
passes. An earlier four-lane log shows the same lines, so the lane count
does not cause it.
