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

![Routed top level of release 2.2: the west band with the demapper and
the four deinterleaver register files, the four partitions around the
channel crossing, and the top's wiring in the band and the channels
(runs 60 and 61)](runs/palatka-route-2.2.png)

**Release 2.2. A new base: release 2.1's saturating error counters in the
RTL, the spare flops behind clock gates with the spares placed after the
clock tree, and a bound on the delay that coupling can add. SIGNOFF PASS
at both levels with no pending row; the block's cell power meets its
target again. The crosstalk bound is measured and does not close.**

- Release 2.2 is the head of this repository's history. Its layouts are
  built by the flow and RTL of commit `0b9ca9b`, which the later commits
  leave as they are (they change the ECO stage's gate step, checks and
  documents), signed off as runs 60 (`dematch`) and 61 (`palatka`) in the
  main build and again as runs 68 and 69 by one `make signoff` from a
  clean clone of `c5ce2ce`, whose DEFs equal the main build's byte for
  byte ([runs/release-2.2.rst](runs/release-2.2.rst)).
- Release 2.1 is commit `51878d7` (its base `73e905d`, its release run
  57 and 58); its documents end at `aae8d34`. It builds from its commit
  (`git worktree add ../palatka-2.1 51878d7`, then `make signoff` there
  with an empty `build/`). Release 2.0 is `c5f8291`, 1.1 `5642f0e` and
  1.0 `cf9418e`.

What 2.2 changed, by cause:

- The change folded. `rtl/dealer.sv` and `rtl/dematch_regs.sv` hold 2.1's
  change: the dealer's three error counters stop at 0xFFFF through a
  register of bits 15 to 1 of each count (no reset, as the unit bench
  needs), and `frames_bad` through a compare. The locked testbench is
  2.1's patched bench, the unit benches of the dealer and the register
  block (`tb/`) run in sign-off as extra benches, and `eco/` retired
  (interface reference, "Event counters"; specification, "Error counters
  in the RTL of release 2.2").
- The spare flops behind clock gates. 2.1's block drew 29.68 mW of cell
  power against 29.30 mW, from the spare flops' clock and a deeper tree
  over the clusters. Two trials on the partition
  ([runs/release-2.2.rst](runs/release-2.2.rst)): (a) gates with 2.1's
  stage order, where the tree builder still counted the spare flops and
  built trees under the gates (3.512 mW a partition), and (b) the tree
  built without spares, then the clusters legalized into free sites,
  gates on the nearest leaves and the chains stitched again (3.428 mW).
  (b) is the base. The gates are `ICGx5` with `scan_en` on `ENA` and a
  cluster's tie on `SE` (the timer reads a gate whose `ENA` is a constant
  0 as off, and sign-off's clock check holds a clock pin to 60 ps at TT).
- The crosstalk bound (`make crosstalk`,
  [runs/crosstalk-2.2.rst](runs/crosstalk-2.2.rst)): the first class
  fixed is the slow edge on heavily coupled wire, with signal slews
  repaired to 100 ps from global routing on. Three other attempts (a
  clock rule of twice the width and spacing, a spacing rule in the
  partition only, and a hold repair under the bound's early parasitics)
  made the top worse and are not in the flow.
- The top's symbol and FEC inputs get 20 ps more hold in the flow SDC,
  because shift and capture time them against `scan_clk0`'s mean arrival.

## Release 2.2 against 2.1

Every timing, power and IR figure rests on the typical-only SRAM views,
and at the top on the partition's Liberty view, so it is an estimate.
The 2.1 column is the change of 2.1 (runs 57 and 58, with the own checks
of its release `make signoff`); the 2.2 column comes from runs 60 and 61
on the layouts of `0b9ca9b`, with the own checks on them in the main
build (`make own-checks`) and the release run 68 and 69.

| target (specification) | limit | 2.1 | 2.2 | run |
|---|---|---|---|---|
| bottom lanes and SRAMs in the block | 28 SRAMs | 2 lanes, 28 SRAMs | the same | `make checks-palatka` |
| cell power of the block, functional workload at TT | at most 29.30 mW | 29.68 mW (4 x 3.73 + 14.77) | **29.23 mW** (4 x 3.461 + 15.382) | `make power-classes` |
| placed logic cells of the block (taps and fill apart) | about 110,000 | 117,405 with the spares and their ties | **133,210** with the spares and their ties, 128,163 without: 22,990 (22,067) a partition, 41,250 (39,895) at the top; the repair at global route holds 1,955 and 6,175 of them, most from the 100 ps slew limit | `make breakdown` |
| spare cells | every placed logic cell within about 15 um of a cluster | 60 clusters a partition, 91 at the top | 61 clusters, 793 spare cells and 8 gates a partition (largest distance 13.01 um, 95th percentile 9.33 um); 89, 1,157 and 20 at the top (12.33, 9.48 um) | `make spares-dematch spares-palatka` |
| spare gates' nets (review U1) | edge at most 320 ps at SS, 60 ps at a clock pin at TT | none | worst edge 71.4 / 72.8 ps at SS; lag 41 to 68 ps behind the gate at SS | `make spares-*`, sign-off `clocks` |
| core clock, setup WNS over every mode and corner | 1.0 GHz; at least +17 ps | `dematch` +85.2 ps, `palatka` +43.3 ps | `dematch` +46.0 ps, `palatka` +81.8 ps | 57, 58 / 60, 61 |
| hold WNS in every mode, SS and FF | at least +1.8 ps | `dematch` +6.9 ps, `palatka` +9.0 ps | `dematch` +7.1 ps, `palatka` +9.7 ps | the same runs |
| flat timing across the hierarchy, worst setup / hold | +17 ps / +1.8 ps | +43.3 / +6.9 ps | +46.0 / +7.9 ps; shift +144.8, capture +163.0 ps (six sessions pass) | `make flat-timing` |
| crosstalk bound, setup / hold under the bound (project's target) | at least 0 | `dematch` -25.1 / -51.7 ps, `palatka` -213.1 / -135.6 ps | `dematch` -25.8 / -49.4 ps, `palatka` -114.7 / -163.4 ps, slew misses 0 and 2; the flat sessions stop | `make crosstalk` (own checks of runs 60, 61) |
| static IR, functional workload, VDD / VSS | 0.4% partition, 2.0% top | `dematch` 0.197% / 0.233%, `palatka` 1.856% / 1.471% | `dematch` 0.334% / 0.191%, `palatka` 1.829% / 1.546% | 60, 61 |
| static IR, shift workload, VDD / VSS | same split | `dematch` 0.058% / 0.054%, `palatka` 0.538% / 0.246% | `dematch` 0.082% / 0.054%, `palatka` 0.543% / 0.268% | `make ir-shift-palatka` |
| hold cells | under 8% of cell area | 4.11%, 3.65% | 4.33% (2,664 cells), 4.72% (3,439 cells) | `make checks-dematch checks-palatka` |
| SLVT share | at most 35% per level | 0% | 0% | the same |
| channels between partitions | at most 10 um | 9.648 to 9.864 um | the same | `make checks-palatka` |
| outline | die about 1.5:1; at most 59,500 um2 (die) and 11,250 um2 (partition) | 57,794 um2, 10,937 um2 | the same | `goals` |
| utilization of the partition | 55% to 64% | | 62.1% | `make checks-dematch` |
| scan chains | at most 320 flops, balanced | 19 x 314 to 315, 19 x 313 to 314 | 19 x 314 to 315 (`dematch`), 19 x 314 (`palatka`) | `make scan` |
| no scan-out unknown after one load | none | 0 on all 95 chains | 0 unknown bits on all 95 chains | `make scan` |
| staggered capture | equal to an aligned capture | 0 of 239,176 bits differ | 0 of 239,216 bits over eight loads; 0 of 59,804 with the routed delays at SS and at FF | `make scan`, `make scan-sdf` |
| stuck-at coverage, SRAMs as unknowns, spares apart | reported | `dematch` 91.90% (88.75%), `palatka` 92.49% (91.30%) | `dematch` 92.00% (88.93%), `palatka` 92.63% (91.52%); spares' own faults 427 of 5,840 and 623 of 8,504 detected (a gated spare flop holds in capture) | `make fault-dematch fault-palatka` |
| mutants, all modules and control logic | 85% and 70% | `dematch` 27 of 30 and 18 of 20, `palatka` 30 of 30 and 20 of 20 | `dematch` 27 of 30 and 19 of 20, `palatka` 30 of 30 and 20 of 20 | sign-off `mutants` |
| error counters' saturation | every bad counter caught | the change's benches, 6 flag mutants | 11 bad counters caught by the unit benches and the top bench (2.0's dealer and register block, each dealer counter wrapping alone, 6 bad flags) | `make test-count-mutants` |
| sustained rate, frame latency | 4 symbols and 16 amplitudes per cycle; at most 400 cycles | 4.0 and 16.0; 183 cycles | the same | `+test=workload` |
| power, functional workload at TT | | `dematch` 19.01 mW, `palatka` 103.34 mW | `dematch` 18.74 mW, `palatka` 102.89 mW | 60, 61 |
| cells after synthesis | | 15,815 and 26,504 (patched RTL) | 15,815 and 26,504 | sign-off `size` |

## What is closed and what is open

Closed:

- The change folded into the RTL (first landing of 2.2, `4e22994`): the
  dealer's registered full flags without a reset and the partition's
  compare, the locked bench (2.1's patched bench), the model's event
  counters, the unit benches in sign-off as extra benches (the dealer's
  with its flag checks from inside), and `eco/` retired. Sign-off's RTL
  groups pass at both levels; `make test-count-mutants` catches all 11
  bad counters; `make count-flag-proof` proves the registered dealer equal
  to the compare from a core reset.
- The spare flops behind clock gates, with the spares placed after the
  clock tree (trial (b), chosen over (a) by cell power), the chains
  stitched again with them (19 x 314 to 315 and 19 x 314, balanced, no
  unknown after one load), and the gates' nets measured by the spares
  check (review U1). A change opens a gate by metal with the spare
  inverter on `ENA` (`open_gate`), and `make eco-open-gate` shows the
  taken flop timed behind its opened gate on the partition's routed base
  (review U2).
- The block's cell power: 29.23 mW (4 x 3.461 + 15.382) against at most
  29.30 mW, from 29.68 mW in 2.1 ([runs/release-2.2.rst](runs/release-2.2.rst)).
- SIGNOFF PASS at both levels with no pending row: `dematch` run 60
  (+46.0 / +7.1 ps), `palatka` run 61 (+81.8 / +9.7 ps), IR in the
  functional workload 0.334% / 0.191% and 1.829% / 1.546%.
- The crosstalk bound as a project analysis (`make crosstalk`, its bad
  inputs in `make test-crosstalk`), measured on 2.1's and 2.2's layouts
  with its switch factors and setup spread per clock (reviews U3, U4;
  [runs/crosstalk-2.1.rst](runs/crosstalk-2.1.rst),
  [runs/crosstalk-2.2.rst](runs/crosstalk-2.2.rst)). Its first fix, signal
  slews repaired to 100 ps, is in the flow and cut the top's slew misses
  under the bound from 152 to 2.
- The review's release 2.2 rows U1 to U5 with what covers each
  (`doc/design_review.rst`).
- The project's own checks on the 2.2 layouts (`make own-checks` in the
  main build, 82 minutes), each seen to fail on its bad input: the
  counters' unit benches and bad counters, scan shift, unknowns after one
  load and staggered capture (also with the routed delays at SS and FF),
  cells, floorplan and spares with the spare gates' nets, shift IR, flat
  timing (six sessions pass), registers behind clock gates, reset release,
  random starts, stuck-at coverage with the spares apart, the clock gates'
  test enables, the opened-gate trial, the hand-off with its manifest and
  the power classes. Two failed: the crosstalk bound (open, below) and the
  cell breakdown, which still read 2.1's stage order; the breakdown was
  fixed (`ab35d66`) and passes on the same layouts. The release run's own
  checks gave the same results, and its `make signoff` therefore ended
  with status 2 after 122 minutes.

Open:

- The crosstalk bound does not close (project target: setup and hold at
  least 0 under it in every mode, at both corners, at both levels and
  flat). On the signed-off layouts (runs 60 and 61): `dematch` setup
  -25.8 ps, hold -49.4 ps at SS and -29.4 ps at FF; `palatka` setup
  -114.7 ps (shift), -109.8 ps (func), hold -163.4 ps at SS and -123.3 ps
  at FF, 2 slew misses. The largest share is the clock spread that the
  setup check keeps (51.4 ps on the partition's `core_clk`, 148.2 ps on
  the top's and 213.0 ps on `scan_clk0`), and at the top data nets of
  about 100 to 150 ps edge that are 60% to 80% coupling (a scan input's
  first link loses 40 ps of hold on one such net). Four attempts were
  made; the slew limit is in the flow, and the other three (clock rules
  and a hold repair under the bound) made the top worse
  ([runs/crosstalk-2.2.rst](runs/crosstalk-2.2.rst)). Repeaters on the
  long clock trunks and a slew repair after the bound's hold repair are
  the next steps. The flat sessions stop, because the timer cannot read
  the top's and the partitions' late and early SPEFs into one session.
- The block's placed logic cells: 133,210 with the spares and their ties
  and 128,163 without, 21% and 17% above "about 110,000" (117,405 in
  2.1). Most of the rise is the repair's buffers for the 100 ps slew
  limit (1,955 a partition and 6,175 at the top at global route);
  nothing was padded or cut.
- The reset-mode proof does not show every flag mutant unequal
  (`no_bit0` ends undecided); the unit bench catches it.
- `make test-count-flag-proof` fails in most runs on the 15-core
  machine that replaced the one of 2.2's runs: `short_high`, shown
  unequal in about 45 s there, was shown unequal in 1 of 15 runs with the
  same checker and ended undecided in the rest, at 1 to 8 threads and
  with a longer search (`tools/logs/dealer-flag-proof.txt`). The test is
  kept as it is and runs with the own checks. CI runs the proof itself,
  which passed on both machines. Both mutants still fail the proof, and the
  unit bench catches both.

Noticed and left alone:

- The 100 ps slew limit that the bound asked for raised the top's other
  logic by 1.15 mW, which leaves the block 0.07 mW under its cell-power
  target (a reading, not split by net).
- The partition's setup fell from +85.0 ps (2.2 before the slew limit) to
  +46.0 ps, and its VDD drop rose to 0.334% (limit 0.4%), worst at an
  SRAM clock buffer; both pass.
- A spare flop taken by a change launches and captures 41 to 68 ps after
  its group's gate clock pin at SS (up to +98 ps on the mean register
  arrival). The trial flop missed hold by 47.0 ps at SS from a register
  0.3 um away; the integration notes give the lag to the next change.
- The spare gates' groups at the top are small (2 to 6 flops), because
  the band and the channels are narrow strips and a group is split by
  span as well as by count.
- The timer reads a clock gate whose `ENA` is a constant 0 as off
  whatever `SE` holds; the gates are wired so that it never has to.
- The review's plan put "about ten" spare flops on a gate; the split by
  half-planes gives 7 or 8 in the partition.
- The register files have typical views only, so every SRAM path and
  current is an estimate.
- Stuck-at coverage comes from random patterns only, and no ATPG was
  run.
- Sign-off's own checks hold `scan_en` at 0, so they cannot see the
  inferred gates' test enables; only the project's scan check can.

## Building and testing

The project needs the machine's tools on the path: the sign-off command
`signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off),
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), with OpenROAD, Yosys,
Verilator and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, RTL sign-off groups with coverage and mutants (the error counters' unit benches among the benches), the counters' unit benches in both simulators with their bad RTL, the flag proof, unit and four-state checks, the partition through global placement with its scan checks, equivalence proof and floorplan check, the checks' bad inputs, and the early sign-off of both levels |
| `make signoff` | both levels to GDS, the sign-off command on the partition and then on the top (`-j 8`), and every own check (`make own-checks`) |
| `make count-units`, `make test-count-mutants` | the unit benches of the dealer's and the register block's error counters in Verilator and the four-state simulator; and each bad counter (2.0's wrapping counters, each dealer counter wrapping alone, six bad full flags) on a copy of the RTL, where its unit bench must fail |
| `make count-flag-proof`, `make test-count-flag-proof` | the dealer with the registered full flags proved equal to the dealer with a 16-bit compare from a core reset; and two flag mutants, which must not pass, `short_high` shown unequal (with the own checks, not in CI) |
| `make crosstalk`, `make test-crosstalk` | the crosstalk bound: switch factors from each net's edge at SS grounded into late and early SPEFs, every mode at SS and FF per level (the flat sessions stop), with each clock's spread added to its setup uncertainty ([runs/crosstalk-2.2.rst](runs/crosstalk-2.2.rst)); and its bad inputs |
| `make eco-open-gate`, `make test-eco-open-gate` | the metal-only change stage on the routed partition, in a session only: a spare flop taken and its gate opened, the flop timed behind the gate with the gate-arc Liberty copies; and the same session with the kit's own views, which must fail |
| `make spares-dematch`, `make spares-palatka` | spare clusters on the routed layout: count, mix, ties, the largest and 95th-percentile distance from a placed logic cell to its nearest cluster; and every spare gate's net: its edge at SS in shift, its launch lag at SS and FF, and the scan links through it |
| `make breakdown` | cells, cell area and power of each routed level and of the block, by class (synthesized logic, clock tree and gates, port buffers, placement and global-route repair, hold cells, ECO, ties and taps), with the sign-off run's power |
| `make power-classes` | each level's sign-off cell power by kind of cell (clock tree, clock gates, registers, spare flops with their share of the tree, other spares, hold cells, other logic), adding up to sign-off's figure; `POWER_CLASSES_BUILD` and `POWER_CLASSES_BEFORE` set another release beside it |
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
| `make test-scan-bad`, `make test-checks` (with the spares' bad input), `make test-spare-gates`, `make test-ir-shift`, `make test-flat-timing`, `make test-clocked-registers`, `make test-fault`, `make test-bench-random-start`, `make test-reset-bad`, `make test-handoff-check`, `make test-breakdown`, `make test-power-classes`, `make test-clock-gate-test-enable`, `make test-check-block-srams`, `make test-long-nets` | each own check on its bad input, which must fail |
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
| `tb/` | the top-level testbench and the error counters' unit benches |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases, unit and four-state checks, model tests |
| `constraints/` | SDC per level and mode |
| `flow/` | one Tcl script per layout stage |
| `tools/` | the make includes and scripts that name particular tools |
| `signoff/` | sign-off configurations (`<level>.toml`, with `<level>-setup.toml`), the locked limits and the pending list |
| `runs/` | run table, run records and pictures |
