Closure on the 1.5:1 outline
============================

The partition was derived again for the 50 um band, which made the top a
rectangle of 1.5:1, and both levels were laid out and signed off again on
one commit. This record covers the outline, the ECO stage, the top's IR
drop, a testbench fault that the partition's gate-level runs showed, and
the capture SDC's hold cut.

Outline
-------

With the band at 50 um in the partition's floorplan stage, the same 56%
of cells, macros and taps over the core gives a partition of 127.224 x
99.900 um (12,710 um2, goal at most 12,750) and a die of 314.334 x
209.520 um (65,859 um2, goal at most 66,000), which is 1.50:1. The
derivation is in the specification, "Outline at RTL freeze". The macro
rows and access gaps, the pin regions and the top's pin placement follow
the outline by script, and both levels routed with no change to them.

.. list-table::
   :header-rows: 1

   * - figure
     - runs 25 and 26
     - this layout
   * - partition outline
     - 130.734 x 97.200 um
     - 127.224 x 99.900 um
   * - die
     - 321.354 x 204.120 um, 1.57:1
     - 314.334 x 209.520 um, 1.50:1
   * - channels
     - 9.852 and 9.720 um
     - 9.696 to 9.864 um
   * - partition utilization, routed
     - 59.7%
     - 59.7%
   * - top cells, routed
     - 41,914
     - 40,793

ECO stage
---------

``flow/eco.tcl`` runs between routing and fill. It tears up and routes
again every net that the router's last report names, extracts the routed
wires, and repairs setup, hold, slew and capacitance misses on them, with
incremental global routing and a detailed route of the nets whose pins a
repair changed or moved. It fails if the router still reports a fault
afterwards, and with nothing to mend it passes the database through
unchanged.

On the partition nothing was left to mend. On the top the extracted
wires read a hold miss of -0.6 ps that the global-route estimate had not
shown, and the stage mended it in 59 nets (hold +4.1 ps after). The top's
second and third layouts, with the same inputs at 8 threads, gave the
same figures at every stage.

IR drop at the top
------------------

The top's last whole sign-off (run 26) read 1.89% on VSS against the
top's 2.0%. That run, and the first runs on the new outline, gave the
partitions no power: the sign-off takes a block's power from the block's
own run on the same GDS, and there was none. The figures below were
therefore read with the sign-off's own solver step, run by hand on each
candidate layout with every partition drawing the 24.3 mW of its own
run. The worst VSS point moved with each change.

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS
     - worst VSS point
   * - new outline, bump rows from 25 um, M5 at 5.4 um
     - 1.53%
     - 2.31%
     - ``load_slew12810`` (4.75, 207.36)
   * - same, rows from 29.76 um
     - 1.51%
     - 2.18%
     -
   * - same, rows from 34.76 um
     - 1.55%
     - 2.12%
     -
   * - M5 at 2.7 um, rows from 25 um (global route)
     - 1.53%
     - 1.76%
     - ``sram_clock_buffer_1`` (3.46, 207.36)
   * - M5 at 2.7 um, rows from 29.76 um (routed)
     - 1.51%
     - 1.63%
     - ``sram_clock_buffer_0`` (3.46, 207.36)

Two causes added up in the band's north-west corner. The die grew 5.4 um
taller with the new outline, and with rows from 25 um the last bump row
lay 35 um short of the north edge, where the register files draw 12.5 mW.
And the cells in the access gap west of the first register file column
hung up to 5 um of M1 and M2 rail from an M5 strap, which added 5 mV at
single rows. The bump rows now stand 29.76 um from both edges, and M5
runs at 2.7 um at the top as in the partition. Global routing overflowed
less with the denser M5 (2 tracks against 4 at the end of global
routing).

Testbench start
---------------

The partition's first sign-off on the new outline (run 27) passed 27
checks and failed ``gatesim``: from the random start of seed 1, the
merger's grant check fired at the first clock edge in every run. The same
testbench on the RTL in Verilator failed from 4 of 16 random starts, so
the layout was not at fault. The top's reset stages are cleared by the
synchronizer's output, which a random start can leave low from time zero,
so they saw no falling edge and kept a random value up to the first clock
edge, while a partition's ``word_valid`` started at 1. The testbench now
holds ``test_mode`` high over the resets' fall, so that the reset muxes
pass the port's edge through the synchronizers. ``make
bench-random-start`` runs 16 random starts (all pass), and ``make
test-bench-random-start`` shows one of them failing without that
sequence.

Capture hold cut
----------------

The sign-off's exceptions check had judged the capture SDC's hold cut at
the scan clock muxes to match no path, and that was correct: OpenSTA infers
no gating check on the ``AO22`` muxes. The cut is removed from
``capture.sdc``, and the check passed on the top (547 s, ``--only
exceptions``). The flow SDC keeps it for the router's timer, and
``doc/constraints.rst`` gives the reason and the proof.

Sign-off
--------

Both levels were signed off on commit ``9ac787c``, the partition first,
with ``-j 8``::

    signoff run signoff/dematch.toml -j 8 --record --out build/signoff/dematch
    signoff run signoff/palatka.toml -j 8 --record --out build/signoff/palatka

::

    SIGNOFF PASS dematch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS palatka: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
            die_area_um2 65859 (at most 66000)
    PASS  ir           2 of 2 items passed
            drop/VDD 1.5211 % (at most 2), 10.6 mV at u_dematch3 (250.716, 50.037)
            drop/VSS 1.6914 % (at most 2), 11.8 mV at sram_clock_buffer_0 (3.456, 207.36)
            note: each dematch counts with the 24.42 mW of its own run

The partition's run took 22 minutes and the top's 34, of which DRC took
most (135 of the die's 672 windows). The partition's first run on the new
outline (run 27) is recorded as FAIL on ``gatesim`` alone, described
above.

.. list-table::
   :header-rows: 1

   * - class
     - before (runs 25 and 26)
     - after (runs 28 and 29)
   * - setup, worst over every mode and corner
     - +80.8 ps, +55.5 ps
     - +79.4 ps (``g_walker[0].u_walk.rank[32]`` to ``rank[47]``),
       +17.2 ps (``ring_rst_n`` to ``u_dematch2/ring_rst_n``, the reset
       bound in func)
   * - hold at FF
     - +6.9 ps, +9.4 ps
     - +1.8 ps (``ring_in_data[1]`` to the ring node's first stage, in
       shift and capture), +7.3 ps (``u_top_regs.prior_y[2]`` to a
       slice's scan input)
   * - slew, capacitance, fanout, clocks
     - pass
     - pass
   * - functional IR, VDD / VSS
     - 0.184% / 0.206%, 1.01% / 1.89% without the partitions
     - 0.184% / 0.151%, 1.52% / 1.69% with them
   * - router faults
     - 0, 0 to 1 at a partition corner
     - 0, 0 (no ECO repair needed for faults)
   * - DRC and LVS
     - pass
     - pass
   * - crossings
     - pass
     - pass
   * - exceptions
     - open on a pending row at the top
     - pass, no pending row
   * - mutants, all and control
     - 27 of 30, 17 of 20; 28 of 30, 18 of 20
     - 27 of 30, 18 of 20; 30 of 30, 20 of 20
   * - power
     - 24.3 mW, 28.0 mW without the partitions
     - 24.4 mW, 125.6 mW with them

The top's setup margin fell from +55.5 to +17.2 ps on the reset bound to
``u_dematch2``, the copy farthest from the resets' pins at the vertical
channel's south mouth, which moved with the new outline. It is a maximum
delay of 1 ns that covers the resets' wire to every partition's reset
pin, and it is met.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make checks-dematch checks-palatka``
     - SLVT 0% at both levels; hold cells 4.44% and 4.15% of cell area;
       channels 9.696 to 9.864 um; 19 x 319 and 19 x 309 to 310 flops a
       chain
   * - ``make scan``
     - 95 chains shift through, 0 unknown bits after one load; capture
       staggered against aligned 0 of 30,118 bits differ, and 0 of
       240,944 over eight loads
   * - ``make scan-sdf``
     - with the routed delays at SS and at FF, two loads each: 0 of
       60,236 bits differ, no timing-check violation
   * - ``make ir-shift-palatka``
     - ``dematch`` 0.067% / 0.064%, ``palatka`` 0.259% / 0.303%
   * - ``make flat-timing``
     - func, shift and capture at SS and FF: worst setup +40.3 ps (func
       SS, inside the demapper), worst hold +6.1 ps (shift and capture
       FF, inside ``u_dematch3``'s ring node)
   * - ``make clocked-registers``
     - every register behind a clock gate clocked in shift and capture at
       both levels (3,515 and 484), and the bypass registers closed in
       func by case analysis
   * - ``make bench-random-start``
     - 16 of 16 random starts pass
   * - ``make fault-dematch fault-palatka``
     - below

Stuck-at coverage
-----------------

16,384 random loads, one capture pulse each, SRAM outputs unknown
(``tests/fault/README.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``dematch``
     - ``dematch``, bypass unknown
     - ``palatka``
     - ``palatka``, bypass unknown
   * - faults (uncollapsed)
     - 197,512
     - 197,512
     - 298,276
     - 298,276
   * - detected in capture
     - 153,088
     - 145,320
     - 248,276
     - 244,340
   * - detected by the chain test only
     - 29,057
     - 30,256
     - 27,287
     - 27,991
   * - fault coverage
     - 92.22%
     - 88.89%
     - 92.39%
     - 91.30%
   * - test coverage, untestable classes left out
     - 98.62%
     - 95.06%
     - 97.99%
     - 96.84%
   * - undetected: redundant
     - 9,214
     - 9,214
     - 11,694
     - 11,694
   * - undetected: drive only SRAM pins
     - 1,490
     - 1,490
     - 3,642
     - 3,642
   * - undetected: ties
     - 22
     - 22
     - 69
     - 69
   * - undetected: test-mode and clock-mux logic
     - 2,086
     - 2,086
     - 1,657
     - 1,657
   * - undetected: only a longer sequence reaches
     - 57
     - 57
     - 97
     - 97
   * - undetected: behind unknowns
     - 315
     - 6,720
     - 0
     - 3,232
   * - undetected: other
     - 2,183
     - 2,347
     - 5,554
     - 5,554

The bypass recovers 3.61% of the detected faults in the partition and
1.17% at the top. Redundant faults sit on cells where synthesis tied two
pins to one net (``AO32`` and ``OA332`` inputs), proved by evaluating the
cell over every input. Faults on nets that drive only SRAM pins (hold
buffers, write-mask ties) are seen by no flop, since the SRAMs are black
boxes. The test-mode class is the functional side of the clock muxes, the
reset synchronizers' mux and the macro side of each read mux, which test
mode holds. The synchronizers and the top's reset stages sit outside the
chains, so their faults need a longer sequence. "Other" is logic that
random loads rarely reach, mostly the demapper's comparisons, register
decoding and the packer; at the top it fell from 10,961 faults at 4,096
loads to 5,554 at 16,384. No ATPG was run.
