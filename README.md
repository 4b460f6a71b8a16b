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
crossing, and the top's wiring in the band and the channels, release 1.1 (run 35)](runs/palatka-route-1.1.png)

**Release 1.1. Both levels sign off, with fewer cells and less power.**
The partition `dematch` and the top `palatka` give SIGNOFF PASS on commit
`1479abc` (runs 32 and 33), with no pending row, and again in one `make
signoff` from a clean clone of that commit with the locked files beside
it, so that the lock check applied (runs 34 and 35,
[runs/release-1.1.rst](runs/release-1.1.rst)). Release 1.1 takes back the
cells and power that the layout added in release 1.0 without giving away
a margin or a target: the causes, fixes and trials are recorded in
[runs/area-power-1.1.rst](runs/area-power-1.1.rst), with the breakdown of
cells, area and power by class before and after (`make breakdown`). RTL
freeze is at commit `566f74f`; the RTL and the testbench are those of 1.0.
Every timing and power figure rests on the typical-only SRAM views, and at
the top on the partition's Liberty view, so it is an estimate.

The commits after `1479abc` change documents, the breakdown's power
groups, and the place of the layout tool's one own setting (now in
`tools/`); both levels rebuild byte-identical DEF and GDS from them.

Release 1.0 is commit `cf9418e` (layouts of `9ac787c`, runs 28 to 31). It
stays buildable from that commit into an empty build folder:

    git worktree add ../palatka-1.0 cf9418e
    cd ../palatka-1.0 && ln -s <empty folder> build
    make signoff

## Release 1.1 against 1.0

The 1.0 column comes from runs 28 and 29 on commit `9ac787c` (the same
figures again in the release runs 30 and 31 on `d0e5566`), the 1.1 column
from runs 32 and 33 on commit `1479abc` (the same again in the release
runs 34 and 35). Own checks ran on each release's layouts in its `make
signoff`.

| target (specification and release 1.1) | limit | 1.0 | 1.1 | run |
|---|---|---|---|---|
| placed logic cells of the block (taps and fill apart) | at most 125,000 in 1.1 | 134,413: 23,405 a partition, 40,793 at the top | 118,739: 21,490 a partition, 32,779 at the top | `make breakdown`, 28, 29 / 32, 33 |
| cell power of the block, functional workload at TT (sign-off power less macro power, four partitions and the top) | at most 33.0 mW in 1.1 | 34.93 mW (4 x 4.88 + 15.40) | 29.30 mW (4 x 3.68 + 14.58) | 28, 29 / 32, 33 |
| core clock, setup WNS over every mode and corner | 1.0 GHz; at least +17 ps in 1.1 | `dematch` +79.4 ps, `palatka` +17.2 ps | `dematch` +89.8 ps, `palatka` +52.0 ps | 28, 29 / 32, 33 |
| hold WNS in every mode, SS and FF | at least +1.8 ps in 1.1 | `dematch` +1.8 ps, `palatka` +7.3 ps | `dematch` +5.1 ps, `palatka` +9.2 ps | 28, 29 / 32, 33 |
| flat timing across the hierarchy, worst setup / hold | +17 ps / +1.8 ps in 1.1 | +40.3 / +6.1 ps | +52.0 / +7.9 ps (six sessions, func, shift and capture at SS and FF) | `make flat-timing` |
| static IR, functional workload, VDD / VSS | 0.4% partition, 2.0% top | `dematch` 0.184% / 0.151%, `palatka` 1.52% / 1.69% | `dematch` 0.184% / 0.136%, `palatka` 1.45% / 1.58% | 28, 29 / 32, 33 |
| static IR, shift workload, VDD / VSS | same split | `dematch` 0.067% / 0.064%, `palatka` 0.259% / 0.303% | `dematch` 0.059% / 0.055%, `palatka` 0.266% / 0.292% | `make ir-shift-palatka` |
| hold cells | under 8% of cell area | 4.44% (`dematch`), 4.15% (`palatka`) | 3.54% (2,116 cells), 4.50% (2,862 cells) | `make checks-dematch checks-palatka` |
| SLVT share | at most 35% per level | 0% | 0% | `make checks-dematch checks-palatka` |
| channels between partitions | at most 10 um | 9.696 to 9.864 um | 9.696 to 9.864 um | `make checks-palatka` |
| outline | about 1.5:1, die at most 66,000 um2, partition at most 12,750 um2 | die 314.334 x 209.520 um (1.50:1, 65,859 um2), partition 127.224 x 99.900 um (12,710 um2) | the same, the partition's outline now frozen | `goals` |
| scan chains | at most 320 flops, balanced | 19 x 319 (`dematch`), 19 x 309 to 310 (`palatka`), 95 chains shift through | the same | `make scan` |
| no scan-out unknown after one load | none | 0 unknown bits on all 95 chains | 0 | `make xscan-dematch xscan-palatka` |
| staggered capture (finding E1) | equal to an aligned capture | 0 of 240,944 bits differ over eight loads; 0 of 60,236 with the routed delays at SS and at FF | the same counts, 0 differ | `make capture-palatka-loads`, `make scan-sdf` |
| stuck-at coverage, SRAMs as unknowns | no figure required | `dematch` 92.22% (88.89% with the bypass unknown), `palatka` 92.39% (91.30%) | `dematch` 92.02% (88.43%), `palatka` 92.08% (90.86%) | `make fault-dematch fault-palatka` |
| mutants, all modules and control logic | 85% and 70% | `dematch` 27 of 30 and 18 of 20, `palatka` 30 of 30 and 20 of 20 | the same (RTL unchanged) | 28, 29 / 32, 33 |
| sustained rate, frame latency | 4 symbols and 16 amplitudes per cycle; at most 400 cycles | 4.0 and 16.0; 167 cycles | the same (RTL unchanged) | `+test=workload` |
| power, functional workload at TT | | `dematch` 24.42 mW, `palatka` 125.62 mW with its partitions (4.02 W for 32 copies) | `dematch` 23.22 mW, `palatka` 119.99 mW (3.84 W for 32 copies) | 28, 29 / 32, 33 |
| cells after synthesis (estimate 24,000 a partition, 14,000 at the top) | | 18,654 and 26,719 | 17,392 and 26,719 | sign-off `size` |
| SRAMs | 28 at two lanes | 36 at four lanes | 36 | specification |

The block's placed logic cells (118,739 in 1.1) are still above the
"about 110,000" of the requirements, because the sizing parameter chose
four bottom lanes in place of two and the demapper sits at the top. Taps
(18,156) and fill are counted apart.

What 1.1 changed, by cause (record in
[runs/area-power-1.1.rst](runs/area-power-1.1.rst)):

- The layout tool's repair no longer buffers against crosstalk: it had put
  7,741 buffers on short nets of the band, to meet a 71 ps edge target of
  its own that sign-off does not set.
- Synthesis puts clock gates in place of the partition's register enables
  (163 gates for 1,184 bits), with their test enable on `scan_en`. The
  partition's sequential power fell from 2.68 to 1.36 mW.
- Hold is repaired once, on global routes, with a margin of 6 ps in the
  partition, where the margin had set the count of scan-link hold cells.
- The partition's flow SDC times its data ports on the scan clock too,
  which mended the thin hold of the ring inputs (+1.8 ps in 1.0).
- The top's repair may not size flops past x2, and the partition's
  outline is frozen at its RTL-freeze size.

## What is closed and what is open

Closed:

- Specification, interface reference, integration notes, constraint
  notes, test protocol, hand-off and review table (`doc/`), with the
  outline at RTL freeze derived for the 50 um band and now frozen.
- Reference model, generated cases, RTL of both levels and the
  self-checking testbench (locked), with coverage above 90% and the mutant
  bars met; every survivor has a test or a stated reason
  ([runs/bench-faults.rst](runs/bench-faults.rst)).
- Constraints for `func`, `shift` and `capture` at both levels, with a
  reason above every exception, and the flow SDC's differences listed in
  [doc/constraints.rst](doc/constraints.rst).
- Both levels from RTL to GDS with an ECO stage on the routed database;
  a clean clone rebuilds byte-identical DEF, GDS and netlists at 8
  threads, with no router fault.
- Release 1.1: both levels' whole sign-off, SIGNOFF PASS in runs 32 and 33
  on `1479abc`, and in runs 34 and 35 of one `make signoff` from a clean
  clone with the lock check applied; every 1.1 target met.
- The project's own checks on that layout, each seen to fail on a bad
  input: scan shift, unknowns and staggered capture (also with the routed
  delays), cells and floorplan, shift IR, flat timing, registers behind
  clock gates, random starts of the testbench, reset release, stuck-at
  coverage, the cell breakdown, the clock gates' test enables, and the
  hand-off manifest.
- `make handoff` builds each level's views with a manifest of checksums.

Open:

- None of the targets of 1.1 is open.

Noticed and left alone:

- The register files have typical views only, so every SRAM path and
  current is an estimate.
- The top's 5,237 flops with neither an enable nor a reset, most of them the demapper's
  free-running pipeline, drew 7.1 mW in release 1.0, the largest share of
  the block's cell power; only a change of the RTL could gate them.
- The partition's clock trees draw 2.14 mW each, mostly wires and sink
  pins: leaves aimed at a slower slew gave 30% fewer tree buffers and no
  less power (trial F).
- Stuck-at coverage fell by 0.2 to 0.5 points at both levels; the faults
  behind the difference were not examined. It comes from random patterns
  only, and no ATPG was run.
- Sign-off's own checks hold `scan_en` at 0, so they did not see the
  inferred gates' test enables tied low; only the project's scan check did.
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
| `make signoff` | both levels to GDS, the sign-off command on the partition and then on the top (`-j 8`), every own check with its bad input, the hand-off and the cell breakdown |
| `make breakdown` | cells, cell area and power of each routed level and of the block, by class (synthesized logic, clock tree and gates, port buffers, placement and global-route repair, hold cells, ECO, ties and taps), with the sign-off run's power |
| `make final-dematch`, `make final-palatka` | a level from RTL to its routed database, DEF, netlist, GDS and picture, through the ECO stage (`flow/eco.tcl`) |
| `make abstract` | the partition's LEF and Liberty views, one corner a session |
| `make scan`, `make scan-sdf` | scan shift, unknowns after one load, and the top's staggered capture on the routed netlists, zero-delay over one and eight loads, and with the routed delays at SS and FF |
| `make checks-dematch`, `make checks-palatka` | SLVT share, hold cells, utilization, channels and clearances on the routed layout |
| `make ir-shift-dematch`, `make ir-shift-palatka` | static IR of the shift workload |
| `make flat-timing`, `make clocked-registers` | the top with its routed partitions timed flat, every mode at SS and FF; every register behind a clock gate clocked, per mode, in the sign-off's timing sessions |
| `make fault-dematch`, `make fault-palatka` | stuck-at coverage of the routed netlists with the SRAMs as unknowns |
| `make bench-random-start`, `make reset-release`, `make reset-race` | the testbench from 16 random starts; the release edge of every reset synchronizer; the simulator fault behind finding C1 |
| `make handoff`, `make handoff-check` | each level's views with a manifest of checksums ([doc/handoff.rst](doc/handoff.rst)) |
| `make test-scan-bad`, `make test-checks`, `make test-ir-shift`, `make test-flat-timing`, `make test-clocked-registers`, `make test-fault`, `make test-bench-random-start`, `make test-reset-bad`, `make test-handoff-check`, `make test-breakdown`, `make test-clock-gate-test-enable` | each own check on its bad input, which must fail |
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
