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

**Status: the partition `dematch` signs off (SIGNOFF PASS, run 25); the
top `palatka` is routed to GDS, and its whole sign-off passes 27 checks but
not all, so the block is not signed off.** RTL freeze is at commit `566f74f`. Both levels go from
RTL to GDS with `make final-palatka`, and `make signoff` runs the sign-off
command on both and then the project's own checks. The figures below come
from the layouts of commit `ec32204` (runs 25 and 26 in
[runs/runs.rst](runs/runs.rst)), unless a row names another run. Every
timing and power figure rests on the typical-only SRAM views, and at the
top on the partition's Liberty view, so it is an estimate.

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | sign-off setup WNS over every mode and corner: `dematch` +80.8 ps, `palatka` +55.5 ps | 25, 26 |
| hold in every mode, SS and FF | no negative slack | sign-off hold WNS: `dematch` +6.9 ps, `palatka` +9.4 ps | 25, 26 |
| flat timing across the hierarchy | no negative slack | worst setup +55.5 ps, worst hold +6.9 ps (inside a partition) over func, shift and capture at SS and FF | `make flat-timing` on runs 25 and 26 |
| sustained rate | 4 symbols and 16 amplitudes per cycle | 4.0 and 16.0 | `+test=workload` |
| frame latency | at most 400 cycles | 167 cycles | `+test=workload` |
| partition utilization at RTL freeze | 56% | 55.9% at the floorplan, 59.7% routed | specification, "Outline at RTL freeze" |
| channels between partitions | at most 10 um | 9.852 and 9.720 um | `make checks-palatka` |
| SLVT share | at most 35% per level | 0% at both levels | `make checks-dematch checks-palatka` |
| hold cells | under 8% of cell area | 4.8% (`dematch`), 3.6% (`palatka`) | `make checks-dematch checks-palatka` |
| static IR, functional workload | 0.4% partition, 2.0% top, per rail | `dematch` 0.184% VDD, 0.206% VSS; `palatka` 1.01% VDD, 1.89% VSS | 25, 26 |
| static IR, shift workload | same split | `dematch` 0.059%/0.050%, `palatka` 0.367%/0.342% | `make ir-shift-palatka` |
| scan chains | at most 320 flops, balanced | 19 x 319 (`dematch`), 19 x 309 to 310 (`palatka`), 95 chains shift through | `make scan` |
| no scan-out unknown after one load | none | 0 unknown bits on all 95 chains | `make xscan-dematch xscan-palatka` |
| staggered capture (finding E1) | equal to an aligned capture | 0 of 30,118 bits differ (zero-delay) | `make capture-palatka` |
| cell count (estimate) | 24,000 per partition, 14,000 at the top | 18,654 (`dematch`), 26,719 (`palatka`) | sign-off `size` |
| die | about 1.5:1 | 321.354 x 204.120 um, 1.57:1 | specification |

## What is closed and what is open

Closed:

- Specification, interface reference, integration notes and review table
  (`doc/`), with the outline at RTL freeze and the shift protocol.
- Reference model, generated cases, RTL of both levels and the
  self-checking testbench, with coverage above 90% and the mutant bars met.
  RTL freeze at `566f74f`; an RTL change now needs a reason from a report,
  a review or a failing test.
- Constraints for `func`, `shift` and `capture` at both levels, with a
  reason above every exception.
- Both levels from RTL to GDS: scan swap and stitching with chain
  definitions (`build/<level>/chains.txt`), clock trees (the top's
  balanced to the partition views' latency), routing with no router
  faults in the partition, fill and the GDS merge.
- The partition's whole sign-off: SIGNOFF PASS (run 25).
- The project's own checks, each seen to fail on a bad input: scan shift,
  unknowns and staggered capture (`tests/scan/`), cells and floorplan
  (`scripts/check_cells.tcl`, `scripts/check_floorplan.tcl`), shift IR
  (`flow/ir_shift.tcl`), flat timing (`scripts/flat_timing.tcl`), and the
  four-state reset checks (`tests/xcheck/`).

Open (each sign-off miss with its figure in [signoff/pending](signoff/pending)):

- The top's whole sign-off (run 26): 27 checks pass, among them drc, lvs,
  slack, ir and mutants. `levels` failed because the partition's GDS had
  been merged again, with new timestamps, after the partition's own run;
  the GDS is now written without them. `exceptions` stays open on a row of
  the command's own: it judges the capture SDC's hold cut at the scan clock
  mux selects to match no path, which `report_checks` shows to be live.
- After the GDS change the partition passed again (SIGNOFF PASS) and the
  top's levels check, run alone, passed against it
  ([runs/palatka-signoff.rst](runs/palatka-signoff.rst)). A second whole
  run of the top was stopped in DRC, with the 24 checks before it passing,
  so the top's last whole verdict is still FAIL.
- The locked limits plan twice the specification's cell estimate at each
  level (`planned_size`); the top is over its estimate by the demapper.
- The partition outline was derived for a 35 um band; with the 50 um band
  the die is 1.57:1. Deriving the partition again for the wider band
  needs a new layout and sign-off of both levels.

## Building and testing

The project needs the machine's tools on the path: the sign-off command
`signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off),
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), with OpenROAD, Yosys,
Verilator and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, RTL sign-off groups with coverage and mutants, unit and four-state checks, the partition through global placement with its scan checks, equivalence proof and floorplan check, the checks' bad inputs, and the early sign-off of both levels |
| `make signoff` | both levels to GDS, the sign-off command on the partition and then on the top, and every own check |
| `make final-dematch`, `make final-palatka` | a level from RTL to its routed database, DEF, netlist, GDS and picture |
| `make abstract` | the partition's LEF and Liberty views, one corner a session |
| `make scan` | scan shift, unknowns after one load, and the top's staggered capture on the routed netlists |
| `make checks-dematch`, `make checks-palatka` | SLVT share, hold cells, utilization, channels and clearances on the routed layout |
| `make ir-shift-dematch`, `make ir-shift-palatka` | static IR of the shift workload |
| `make flat-timing` | the top with its routed partitions timed flat, every mode at SS and FF, from the sign-off runs' netlists and SPEF |
| `make test-scan-bad`, `make test-checks`, `make test-ir-shift`, `make test-flat-timing` | each own check on its bad input, which must fail |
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
