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
crossing, and the top's wiring in the band and the channels](runs/palatka-route.png)

**Release 1.0. Both levels sign off.** The partition `dematch` and the top
`palatka` give SIGNOFF PASS on commit `9ac787c` (runs 28 and 29), with no
pending row, and again in one `make signoff` from a clean checkout of
commit `d0e5566` (runs 30 and 31), which rebuilt byte-identical layouts,
passed every own check and its bad input, and built the hand-off
([runs/release-1.0.rst](runs/release-1.0.rst)). RTL freeze is at commit
`566f74f`. The figures below come from those layouts (runs 28 to 31 in
[runs/runs.rst](runs/runs.rst), record in
[runs/palatka-closure.rst](runs/palatka-closure.rst)); runs 30 and 31
gave the same figures as 28 and 29. Every timing and power figure rests
on the typical-only SRAM views, and at the top on the partition's Liberty
view, so it is an estimate.

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup WNS over every mode and corner: `dematch` +79.4 ps, `palatka` +17.2 ps (the reset bound to `u_dematch2`) | 28, 29 |
| hold in every mode, SS and FF | no negative slack | sign-off hold WNS: `dematch` +1.8 ps, `palatka` +7.3 ps | 28, 29 |
| flat timing across the hierarchy | no negative slack | worst setup +40.3 ps, worst hold +6.1 ps (inside a partition) over func, shift and capture at SS and FF | `make flat-timing` on runs 28 and 29 |
| sustained rate | 4 symbols and 16 amplitudes per cycle | 4.0 and 16.0 | `+test=workload`, 29 |
| frame latency | at most 400 cycles | 167 cycles | `+test=workload`, 29 |
| partition utilization at RTL freeze | 56% | 55.9% at the floorplan, 59.7% routed | specification, "Outline at RTL freeze" |
| outline | about 1.5:1, die at most 66,000 um2, partition at most 12,750 um2 | die 314.334 x 209.520 um (1.50:1, 65,859 um2), partition 127.224 x 99.900 um (12,710 um2) | 28, 29 (`goals`) |
| channels between partitions | at most 10 um | 9.696 to 9.864 um | `make checks-palatka` |
| SLVT share | at most 35% per level | 0% at both levels | `make checks-dematch checks-palatka` |
| hold cells | under 8% of cell area | 4.44% (`dematch`), 4.15% (`palatka`) | `make checks-dematch checks-palatka` |
| static IR, functional workload | 0.4% partition, 2.0% top, per rail | `dematch` 0.184% VDD, 0.151% VSS; `palatka` 1.52% VDD, 1.69% VSS with the partitions' 24.42 mW each | 28, 29 |
| static IR, shift workload | same split | `dematch` 0.067%/0.064%, `palatka` 0.259%/0.303% | `make ir-shift-palatka` |
| scan chains | at most 320 flops, balanced | 19 x 319 (`dematch`), 19 x 309 to 310 (`palatka`), 95 chains shift through | `make scan` |
| no scan-out unknown after one load | none | 0 unknown bits on all 95 chains | `make xscan-dematch xscan-palatka` |
| staggered capture (finding E1) | equal to an aligned capture | 0 of 240,944 bits differ over eight loads (zero-delay); 0 of 60,236 over two loads with the routed delays at SS and at FF | `make capture-palatka-loads`, `make scan-sdf` |
| stuck-at coverage, SRAMs as unknowns | no figure required | `dematch` 92.22% (88.89% with the bypass unknown), `palatka` 92.39% (91.30%); 16,384 random loads | `make fault-dematch fault-palatka` |
| mutants, all modules and control logic | 85% and 70% | `dematch` 27 of 30 and 18 of 20, `palatka` 30 of 30 and 20 of 20 | 28, 29 |
| power, functional workload at TT | | `dematch` 24.42 mW, `palatka` 125.62 mW with its partitions (4.02 W for 32 copies) | 28, 29 |
| cell count (estimate) | 24,000 per partition, 14,000 at the top | 18,654 (`dematch`), 26,719 (`palatka`) after synthesis; 23,405 and 40,793 placed, 134,413 logic cells in the block | sign-off `size`, 28, 29 |
| SRAMs | 28 at two lanes | 36 at four lanes (a lane table a lane in each partition) | specification |

The block's placed logic cells (four partitions and the top, 134,413)
are above the "about 110,000" of the requirements, because the sizing
parameter chose four bottom lanes in place of two and the demapper sits
at the top. Taps (18,156) and fill are counted apart. The specification
gives the planned sizes corrected to the measured design.

## What is closed and what is open

Closed:

- Specification, interface reference, integration notes, constraint
  notes, test protocol, hand-off and review table (`doc/`), with the
  outline at RTL freeze derived for the 50 um band.
- Reference model, generated cases, RTL of both levels and the
  self-checking testbench, with coverage above 90% and the mutant bars
  met; every survivor has a test or a stated reason
  ([runs/bench-faults.rst](runs/bench-faults.rst)).
- Constraints for `func`, `shift` and `capture` at both levels, with a
  reason above every exception, and the flow SDC's differences listed in
  [doc/constraints.rst](doc/constraints.rst).
- Both levels from RTL to GDS with an ECO stage on the routed database;
  a clean clone rebuilds byte-identical DEF, GDS and netlists at 8
  threads, with no router fault.
- Both levels' whole sign-off: SIGNOFF PASS, runs 28 and 29 on commit
  `9ac787c`, and runs 30 and 31 in release 1.0's one `make signoff` from
  a clean checkout of `d0e5566`.
- The project's own checks on that layout, each seen to fail on a bad
  input: scan shift, unknowns and staggered capture (also with the routed
  delays), cells and floorplan, shift IR, flat timing, registers behind
  clock gates, random starts of the testbench, reset release, stuck-at
  coverage, and the hand-off manifest.
- `make handoff` builds each level's views with a manifest of checksums.

Open:

- The partition's hold margin is +1.8 ps, on the path from
  `ring_in_data[1]` to the ring node's first stage in shift and capture;
  it is positive but thin.
- In the release run the lock check was not applicable, because no
  locked limits lay beside the clean checkout; `signoff run --only lock`
  passed on the same checkout afterwards, and runs 28 and 29 and CI
  compared the same limits with the lock.

Noticed and left alone:

- The register files have typical views only, so every SRAM path and
  current is an estimate.
- The router's repair at the top adds about 8,000 buffers at global
  routing for nets into and over the partitions, which no limit asks for.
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
| `make signoff` | both levels to GDS, the sign-off command on the partition and then on the top (`-j 8`), every own check with its bad input, and the hand-off |
| `make final-dematch`, `make final-palatka` | a level from RTL to its routed database, DEF, netlist, GDS and picture, through the ECO stage (`flow/eco.tcl`) |
| `make abstract` | the partition's LEF and Liberty views, one corner a session |
| `make scan`, `make scan-sdf` | scan shift, unknowns after one load, and the top's staggered capture on the routed netlists, zero-delay over one and eight loads, and with the routed delays at SS and FF |
| `make checks-dematch`, `make checks-palatka` | SLVT share, hold cells, utilization, channels and clearances on the routed layout |
| `make ir-shift-dematch`, `make ir-shift-palatka` | static IR of the shift workload |
| `make flat-timing`, `make clocked-registers` | the top with its routed partitions timed flat, every mode at SS and FF; every register behind a clock gate clocked, per mode, in the sign-off's timing sessions |
| `make fault-dematch`, `make fault-palatka` | stuck-at coverage of the routed netlists with the SRAMs as unknowns |
| `make bench-random-start`, `make reset-release`, `make reset-race` | the testbench from 16 random starts; the release edge of every reset synchronizer; the simulator fault behind finding C1 |
| `make handoff`, `make handoff-check` | each level's views with a manifest of checksums ([doc/handoff.rst](doc/handoff.rst)) |
| `make test-scan-bad`, `make test-checks`, `make test-ir-shift`, `make test-flat-timing`, `make test-clocked-registers`, `make test-fault`, `make test-bench-random-start`, `make test-reset-bad`, `make test-handoff-check` | each own check on its bad input, which must fail |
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
