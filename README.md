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

- Release 2.2 is commit `@REL_COMMIT@`. Its layouts are those of
  `0b9ca9b` (the later commits change the ECO stage's gate step, checks
  and documents only), signed off as runs 60 (`dematch`) and 61
  (`palatka`) in the main build and again as runs @REL_RUNS@ by one `make
  signoff` from a clean clone ([runs/release-2.2.rst](runs/release-2.2.rst)).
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

@TABLE@

## What is closed and what is open

@CLOSED@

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
| `make count-flag-proof`, `make test-count-flag-proof` | the dealer with the registered full flags proved equal to the dealer with a 16-bit compare from a core reset; and two flag mutants, which must not pass |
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
