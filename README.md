# Palatka-PSD

Palatka-PSD is the probabilistic-shaping receive layer of a coherent optical
DSP, in ASAP7 at 1.0 GHz. It takes four dual-polarization symbols per cycle,
computes 48 max-log LLRs for PCS-64QAM with the shaping prior, and
deinterleaves them for the FEC decoder. On the way back it takes 16
FEC-decoded amplitudes per cycle, deals whole frames to four copies of the
dematch partition, and sends the recovered data to the client framer in frame
order. The top level is `palatka`; the partition `dematch` is hardened once
and placed four times (`u_dematch0` to `u_dematch3`). The DSP carries 32
copies of the block.

![Routed top level: the west band with the demapper and the four
deinterleaver register files, the four partitions around the channel
crossing, and the top's wiring in the band and the channels, release 2.0 (run 46)](runs/palatka-route-2.0.png)

**Release 2.0. Two bottom lanes and 28 SRAMs, both levels signed off.**
Release 2.0 sets the sizing parameter `BOTTOM_LANES` to 2, the setting
that comes nearest the requirements' size of the block (about 110,000
placed instances and 28 SRAMs), with every unit as it was. The freeze of
2.0 is commit `90752fe`, which set two lanes and froze the partition
outline derived again for that netlist. The partition `dematch` and the
top `palatka` give SIGNOFF PASS on commit `c9d4f7b` in one `make signoff`
from a clean clone with the locked files beside it, so that the lock check
applied (runs 45 and 46, [runs/release-2.0.rst](runs/release-2.0.rst)),
with no pending row. The same layouts signed off before in runs 36 and 42. The commits
after `c9d4f7b` change documents and let CI run the long-net check's bad
inputs before the partition's views exist; none touches an input of the
layout.
Every timing and power figure rests on the typical-only SRAM views, and
at the top on the partition's Liberty view, so it is an estimate.

Release 1.1 (four lanes, 36 SRAMs) is commit `5642f0e` (layouts of
`1479abc`, runs 32 to 35), and release 1.0 is commit `cf9418e` (layouts
of `9ac787c`, runs 28 to 31). Each stays buildable from its commit into an
empty build folder, for example:

    git worktree add ../palatka-1.1 5642f0e
    cd ../palatka-1.1 && ln -s <empty folder> build
    make signoff

The limits of releases 1.0 and 1.1 stand in their own commits
(`signoff/*.limits.toml`). The current limits carry the two-lane outline
goals, so they do not apply to those releases.

## Release 2.0 against 1.1

The 1.1 column comes from runs 32 and 33 on commit `1479abc` (the same
figures again in the release runs 34 and 35), the 2.0 column from the
release runs 45 and 46 on commit `c9d4f7b`. Own checks ran on each
release's layouts in its `make signoff`.

| target (specification, release 2.0) | limit | 1.1 (four lanes) | 2.0 (two lanes) | run |
|---|---|---|---|---|
| bottom lanes and SRAMs in the block | 28 SRAMs | 4 lanes, 36 SRAMs | 2 lanes, 28 SRAMs (4 + 4 x 6, counted by the floorplan check) | `make checks-palatka` |
| placed logic cells of the block (taps and fill apart) | about 110,000 | 118,739: 21,490 a partition, 32,779 at the top | 114,854: 20,297 a partition, 33,666 at the top | `make breakdown`, 45, 46 |
| cell power of the block, functional workload at TT (sign-off power less macro power, four partitions and the top) | at most 29.30 mW | 29.30 mW (4 x 3.68 + 14.58) | 28.28 mW (4 x 3.38 + 14.76) | 32, 33 / 45, 46 |
| core clock, setup WNS over every mode and corner | 1.0 GHz; at least +17 ps | `dematch` +89.8 ps, `palatka` +52.0 ps | `dematch` +60.7 ps, `palatka` +40.8 ps | 32, 33 / 45, 46 |
| hold WNS in every mode, SS and FF | at least +1.8 ps | `dematch` +5.1 ps, `palatka` +9.2 ps | `dematch` +5.1 ps, `palatka` +8.8 ps | 32, 33 / 45, 46 |
| flat timing across the hierarchy, worst setup / hold | +17 ps / +1.8 ps | +52.0 / +7.9 ps | +50.2 / +8.3 ps (six sessions, func, shift and capture at SS and FF) | `make flat-timing` |
| static IR, functional workload, VDD / VSS | 0.4% partition, 2.0% top | `dematch` 0.184% / 0.136%, `palatka` 1.45% / 1.58% | `dematch` 0.201% / 0.191%, `palatka` 1.82% / 1.57% | 32, 33 / 45, 46 |
| static IR, shift workload, VDD / VSS | same split | `dematch` 0.059% / 0.055%, `palatka` 0.266% / 0.292% | `dematch` 0.056% / 0.055%, `palatka` 0.531% / 0.252% | `make ir-shift-palatka` |
| hold cells | under 8% of cell area | 3.54% (2,116 cells), 4.50% (2,862 cells) | 4.64% (2,673 cells), 4.83% (3,078 cells) | `make checks-dematch checks-palatka` |
| SLVT share | at most 35% per level | 0% | 0% | `make checks-dematch checks-palatka` |
| channels between partitions | at most 10 um | 9.696 to 9.864 um | 9.648 to 9.864 um | `make checks-palatka` |
| outline | die about 1.5:1; at most 59,500 um2 (die) and 11,250 um2 (partition) in 2.0 | die 314.334 x 209.520 um, partition 127.224 x 99.900 um (12,710 um2) | die 294.030 x 196.560 um (1.496:1, 57,794 um2), partition 117.072 x 93.420 um (10,937 um2, 56.8% placed) | `goals`, `make checks-dematch` |
| scan chains | at most 320 flops, balanced | 19 x 319 (`dematch`), 19 x 309 to 310 (`palatka`) | 19 x 311 to 312, 19 x 309 to 310; 95 chains shift through | `make scan` |
| no scan-out unknown after one load | none | 0 unknown bits on all 95 chains | 0 | `make scan` |
| staggered capture (finding E1) | equal to an aligned capture | 0 of 240,944 bits differ over eight loads; 0 of 60,236 with the routed delays at SS and at FF | 0 of 236,528 bits differ over eight loads; 0 of 59,132 with the routed delays at SS and at FF | `make scan`, `make scan-sdf` |
| stuck-at coverage, SRAMs as unknowns | reported | `dematch` 92.02% (88.43% with the bypass unknown), `palatka` 92.08% (90.86%) | `dematch` 91.83% (88.68%), `palatka` 91.95% (90.77%) | `make fault-dematch fault-palatka` |
| mutants, all modules and control logic | 85% and 70% | `dematch` 27 of 30 and 18 of 20, `palatka` 30 of 30 and 20 of 20 | `dematch` 27 of 30 and 18 of 20, `palatka` 30 of 30 and 20 of 20 | 45, 46 ([runs/bench-2-lanes.rst](runs/bench-2-lanes.rst)) |
| sustained rate, frame latency | 4 symbols and 16 amplitudes per cycle; at most 400 cycles | 4.0 and 16.0; 167 cycles | 4.0 and 16.0; 183 cycles (partition alone 180) | `+test=workload`, 45, 46 |
| power, functional workload at TT | | `dematch` 23.22 mW, `palatka` 119.99 mW with its partitions | `dematch` 18.66 mW, `palatka` 101.94 mW with its partitions (3.26 W for 32 copies) | 45, 46 |
| cells after synthesis | | 17,392 and 26,719 | 15,979 and 26,719 | sign-off `size` |

The block's placed logic cells (114,854) lie 4.4% above the
requirements' "about 110,000". The partition places 20,297 cells, 1,193
fewer than at four lanes, and the top 33,666, with 216 more hold cells
and repair than in 1.1 on the shorter die. Nothing was padded or cut to
reach the figure. Taps and fill are counted apart.

What 2.0 changed, by cause (records in
[runs/release-2.0.rst](runs/release-2.0.rst)):

- Two bottom lanes: six SRAMs a partition, and the lane rule now takes
  the setting whose block comes nearest the requirements' size (findings
  L1 and L2 in [doc/design_review.rst](doc/design_review.rst)).
- The partition outline was derived again at 56% from the two-lane
  netlist after the scan swap, and frozen; the die, pins, band, channels
  and bump rows follow it.
- The north partitions stand one M4 track lower than before, so that an
  M6 track lies wholly inside their channel-side M5 pins. On the first
  position the router's via reached past two pins into the partition's
  obstruction, a short that rerouting did not mend.
- The top's flow SDC bounds the resets to the partitions' reset pins by
  exactly func's 1 ns. Its old bound had left that wire 1.3 ns more than
  sign-off, which found it 83 ps late.
- The floorplan check counts the block's SRAMs, the test-enable step of
  the inferred clock gates removes a tie cell left without a load, the
  fault simulator reports undetected faults by module, and `make
  long-nets` lists the top's long nets for crosstalk.

## What is closed and what is open

Closed:

- Specification, interface reference, integration notes, constraint
  notes, test protocol, hand-off and review table (`doc/`) at two lanes,
  with the outline derived for two lanes and frozen, the review findings
  of the change (L1, L2) and of one fresh review of the changed
  specification (R1 to R10, all answered in the text).
- Reference model, generated cases, RTL of both levels and the
  self-checking testbench (locked, not edited), with coverage above 90%
  and the mutant bars met at two lanes; every survivor has a test or a
  stated reason ([runs/bench-2-lanes.rst](runs/bench-2-lanes.rst)).
- Constraints for `func`, `shift` and `capture` at both levels, with a
  reason above every exception, and the flow SDC's differences listed in
  [doc/constraints.rst](doc/constraints.rst).
- Both levels from RTL to GDS with an ECO stage on the routed database;
  a clean clone rebuilds byte-identical DEF, GDS and netlists at 8
  threads, with no router fault.
- Release 2.0: SIGNOFF PASS at both levels in runs 45 and 46 of one `make
  signoff` from a clean clone of `c9d4f7b` with the lock check applied,
  and in runs 36 and 42 on the same layouts; every 2.0 target met or
  stated.
- The project's own checks on that layout, each seen to fail on a bad
  input: scan shift, unknowns and staggered capture (also with the routed
  delays), cells and floorplan with the block's SRAM count, shift IR, flat
  timing, registers behind clock gates, random starts of the testbench,
  reset release, stuck-at coverage by module, the cell breakdown, the
  clock gates' test enables, the long nets, and the hand-off manifest.
- `make handoff` builds each level's views with a manifest of checksums.

Open:

- None of the targets of 2.0. The block's placed logic cells are stated
  against about 110,000 as the target asks, 4.4% above it.

Noticed and left alone:

- The register files have typical views only, so every SRAM path and
  current is an estimate.
- Timing is signed off without crosstalk, and the layout's crosstalk
  repair has been off since 1.1. The top has 167 signal nets longer than 100 um (19,921 um of wire, on every layer from M2 to M7), the slowest edge 280.3 ps at SS on a 317 um net against the 320 ps limit; the
  integration notes list them for a crosstalk-aware timer. No x1 cell
  drives one, and each keeps at least 39.7 ps of slew margin, so no
  length or slew guard was added (`make long-nets`,
  [doc/integration.rst](doc/integration.rst)).
- The top's VDD drop is 1.82% against the 2.0% share in the functional
  workload (1.45% in 1.1). Its worst point lies in `u_dematch2` near x =
  235 um, where the nearest VDD bump column is at 202 um, since the array
  keeps its origin on the narrower die.
- The partition's shift budgets at its data ports do not close the 850 ps
  that the stagger leaves between groups (finding R3); the top's sign-off
  and flat timing time those paths whole, and the worst is +50.2 ps.
- Stuck-at coverage comes from random patterns only, and no ATPG was
  run. The largest groups of undetected faults are the packer (6,373 at
  the partition, 5,280 of them untestable), cells added by layout, the
  ring registers and the sequence store; the inferred clock gates'
  enable logic holds 196 of the partition's 13,827, all in cells that
  also feed data ([tests/fault/README.rst](tests/fault/README.rst)).
- The top's 5,237 flops with neither an enable nor a reset, most of them
  the demapper's free-running pipeline, are the largest share of the
  block's cell power; only a change of the RTL could gate them.
- Sign-off's own checks hold `scan_en` at 0, so they cannot see the
  inferred gates' test enables; only the project's scan check can.
- Gate-level runs of the routed netlists in Verilator need an own model of
  the kit's set-reset flop (`tests/reset/README.rst`).

## Building and testing

The project needs the machine's tools on the path: the sign-off command
`signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off),
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), with OpenROAD, Yosys,
Verilator and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, RTL sign-off groups with coverage and mutants, unit and four-state checks, the partition through global placement with its scan checks, equivalence proof and floorplan check, the checks' bad inputs, and the early sign-off of both levels |
| `make signoff` | both levels to GDS, the sign-off command on the partition and then on the top (`-j 8`), every own check with its bad input, the hand-off, the cell breakdown and the long nets |
| `make breakdown` | cells, cell area and power of each routed level and of the block, by class (synthesized logic, clock tree and gates, port buffers, placement and global-route repair, hold cells, ECO, ties and taps), with the sign-off run's power |
| `make final-dematch`, `make final-palatka` | a level from RTL to its routed database, DEF, netlist, GDS and picture, through the ECO stage (`flow/eco.tcl`) |
| `make abstract` | the partition's LEF and Liberty views, one corner a session |
| `make scan`, `make scan-sdf` | scan shift, unknowns after one load, and the top's staggered capture on the routed netlists, zero-delay over one and eight loads, and with the routed delays at SS and FF |
| `make checks-dematch`, `make checks-palatka` | SLVT share, hold cells, utilization, channels and clearances on the routed layout |
| `make ir-shift-dematch`, `make ir-shift-palatka` | static IR of the shift workload |
| `make flat-timing`, `make clocked-registers` | the top with its routed partitions timed flat, every mode at SS and FF; every register behind a clock gate clocked, per mode, in the sign-off's timing sessions |
| `make fault-dematch`, `make fault-palatka` | stuck-at coverage of the routed netlists with the SRAMs as unknowns, with the undetected faults by class and by module |
| `make long-nets LONG_NET_SLEWS=1` | the top's nets longer than 100 um, with wire per layer, driver, fanout, load slew at SS on the sign-off run's inputs and coupling capacitance |
| `make bench-random-start`, `make reset-release`, `make reset-race` | the testbench from 16 random starts; the release edge of every reset synchronizer; the simulator fault behind finding C1 |
| `make handoff`, `make handoff-check` | each level's views with a manifest of checksums ([doc/handoff.rst](doc/handoff.rst)) |
| `make test-scan-bad`, `make test-checks`, `make test-ir-shift`, `make test-flat-timing`, `make test-clocked-registers`, `make test-fault`, `make test-bench-random-start`, `make test-reset-bad`, `make test-handoff-check`, `make test-breakdown`, `make test-clock-gate-test-enable`, `make test-check-block-srams`, `make test-long-nets` | each own check on its bad input, which must fail |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench-sim`, `make units` | the testbench in the four-state simulator, the SRAM bypass and reset checks |

`build/` is a link to a folder outside the repository (for example
`ln -s /var/cache/palatka/build build`); it starts empty and `make` rebuilds
every result from the committed files. A stage is redone when the content of
its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, shipped code, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases, unit and four-state checks, model tests |
| `constraints/` | SDC per level and mode |
| `flow/` | one Tcl script per layout stage |
| `tools/` | the make includes and scripts that name particular tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records and pictures |
