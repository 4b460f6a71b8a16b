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

![Placed top level: the west band with the demapper and the four
deinterleaver register files, and the four partitions around the channel
crossing](runs/palatka-place.png)

**Status: the partition `dematch` signs off (SIGNOFF PASS at commit
`e9ae560`, run 19); the block is not signed off.** Both levels are
synthesized, scan-stitched and placed at 1.0 GHz, and the partition is
routed to GDS. The top is not routed yet. The placed figures below come from
a rebuild of commit `14f1ec1` from a clean clone (runs 16 and 17 in
[runs/runs.rst](runs/runs.rst)), the partition's routed figures from its
sign-off run 19 ([runs/dematch-second-signoff.rst](runs/dematch-second-signoff.rst)). Every timing and power
figure rests on the typical-only SRAM views and, at the top, on the placed
partition's abstract, so it is an estimate.

## Targets and results

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C | placed setup WNS `dematch` +80.5 ps, `palatka` +56.4 ps (ideal clocks); routed `dematch` +93.9 ps setup, +8.9 ps hold over every mode and corner | runs 16, 17, 19 |
| sustained rate | 4 symbols and 16 amplitudes per cycle | 4.0 and 16.0 | `+test=workload` |
| frame latency | at most 400 cycles | 167 cycles | `+test=workload` |
| partition utilization | 56% | 57.0% | runs/dematch-4-lanes.rst |
| channels between partitions | at most 10 um | 10 um | runs/palatka-grid.rst |
| SLVT share | at most 35% per level | 0% at both levels (no SLVT cell used) | synthesis and placement |
| static IR, top share | 2.0% at measured power | 1.11% VDD, 1.85% VSS (default activity, first floorplan) | run 17 |
| static IR, partition share | 0.4% | 0.261% on each rail | run 19 |
| hold buffers | under 8% of cell area | 5.7% (`dematch`, run 12); top not measured yet | run 12 |
| scan chains | at most 320 flops, balanced | 19 x 319 (`dematch`), 19 x 309 to 310 (`palatka`) | runs/runs.rst |
| no scan-out unknown after one load | none | not checked yet | |
| setup and hold in every mode, SS and FF | no negative slack | met at `dematch` (routed, extracted); top not routed yet | run 19 |
| cell count (estimate) | 24,000 per partition, 14,000 at the top | 18,654 (`dematch`), 26,719 (`palatka`) | runs/synthesis-lanes.rst |
| bottom lanes | 1 to 4, nearest the cell estimate that keeps the rate | 4 (36 SRAMs in the block) | runs/synthesis-lanes.rst |

## What is closed and what is open

Closed:

- Specification, interface reference, integration notes and review table
  (`doc/`), with the further cases of the plan's second reading.
- Reference model and generated test cases (`model/`, `tests/cases/`).
- RTL of both levels (`rtl/`), and the self-checking testbench (`tb/`):
  eleven runs pass on the RTL at both levels in Verilator and in the
  four-state simulator, with line and branch coverage above 90% and the
  mutant bars met (28 of 30 at the top, 27 of 30 at the partition).
- Constraints for `func`, `shift` and `capture` at both levels
  (`constraints/`), with a reason above every exception.
- The partition from RTL to GDS, signed off by the sign-off command
  (SIGNOFF PASS, run 19).
- Synthesis, scan swap, floorplan, power grid, placement and scan stitching of
  both levels (`flow/`, `Makefile`), the floorplan check
  (`scripts/check_floorplan.tcl`), and equivalence of the synthesized
  netlists with the RTL.

Open (each miss with its figure in [signoff/pending](signoff/pending)):

- Clock tree, routing, GDS and sign-off of the top, with the shift-mode
  paths between groups through shared ports.
- The scan shift simulation, flat timing across the hierarchy, the hold-buffer
  and SLVT checks, the partition's IR and the shift-workload IR.
- The locked limits plan twice the specification's cell estimate at each
  level; the top measures well over its estimate because of the demapper.

## Building and testing

The project needs the machine's tools on the path: the sign-off command
`signoff`, which is the project's sign-off (only SIGNOFF PASS is signed off),
and the synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst), with OpenROAD, Yosys,
Verilator and KLayout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, RTL sign-off groups with coverage and mutants, unit checks, the partition through global placement with its equivalence proof and floorplan check, and the early sign-off of both levels |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth-dematch`, `make synth-palatka` | synthesis of each level |
| `make layout-dematch`, `make layout-palatka` | floorplan to placement, reports, picture and floorplan check |
| `make final-dematch` | the partition's clock tree, routing, fill, final netlist and GDS |
| `make bench-sim` | every testbench run in the four-state simulator |
| `make units` | SRAM bypass unit test and four-state reset checks |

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
