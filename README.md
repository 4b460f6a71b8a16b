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

![Routed top level of release 2.1 after the metal-only change: the west
band with the demapper and the four deinterleaver register files, the four
partitions around the channel crossing, and the top's wiring in the band
and the channels (runs 56 and 58)](runs/palatka-route-2.1.png)

**Release 2.1. Spare cells in the base layers, and a metal-only change
that makes the error counters saturate. The base and the change give
SIGNOFF PASS at both levels; the block's cell power misses its target by
0.38 mW, a cost of the base.**

Release 2.1 adds spare-cell clusters to the base layers of both levels
of release 2.0 (RTL, outline, pins, channels and grid unchanged), and
then makes one functional change by metal and vias alone on the base's
routed databases: `DEAL_COUNT.frames_dropped`, `beats_dropped`,
`frames_aborted` and the partition's `STATUS.frames_bad` hold at 0xFFFF
until a core reset (interface reference, "Event counters").

- The base is commit `73e905d`. Both levels give SIGNOFF PASS on it with
  no pending row (runs 47 and 48, and again 54 and 55), and the own
  checks ran on its layouts (runs 54 and 55). Its databases are the
  change's start.
- The change is `eco/` (patches of the RTL, the bench and the design
  files, unit benches of the two counters' units, the change's
  description per level), `flow/spare_eco.tcl` and the sign-off
  configurations `signoff/dematch-eco.toml` and `signoff/palatka-eco.toml`
  with `[frozen]` against the base. At the top a spare flop registers
  bits 15 to 1 of each dealer counter, and the increment sees only that
  flag and bit 0 (sixth mapping, commit `213022c`); the five mappings
  before it put a 16-input gate in front of the ripple incrementer and
  missed setup by 48.1 ps at best.
- The release run is one `make signoff` from a clean clone of
  `51878d7` with the locked files beside it (runs 57 and 58,
  [runs/eco-2.1.rst](runs/eco-2.1.rst)): it rebuilt the base byte for byte
  (DEF, GDS and netlists of both levels, the same as the main build),
  applied the change byte for byte, and gave `SIGNOFF PASS dematch-eco`
  and `SIGNOFF PASS palatka-eco` with no pending row. Every own check on
  the changed layouts passed, long-net listing included, and every bad
  input failed as it should; the command ended with status 0 after 114
  minutes.
- The block's cell power is 29.68 mW against at most 29.30 mW, on the
  base and the change alike. Each partition rose from 3.38 to 3.73 mW:
  0.16 mW is the spare flops' clock with their share of the tree, and
  0.18 mW a deeper clock tree built over the clusters
  ([runs/cell-power-2.1.rst](runs/cell-power-2.1.rst), `make
  power-classes`). The base is frozen under the change, so this stays a
  miss of 2.1; a later base could hold groups of spare flops behind a
  clock gate (0.23 to 0.66 mW by estimate).

Every timing, power and IR figure rests on the typical-only SRAM views,
and at the top on the partition's Liberty view, so it is an estimate.
The figures below come from the layouts of commit `51878d7` (the
change: runs 49, 56, 57 and 58, and the own checks of its `make
signoff`), and from `73e905d` for the base (runs 47, 48, 54 and 55 with
the own checks of `make signoff-base`). The commits after
`51878d7` change documents only.

Earlier releases stay buildable from their commits into an empty build
folder: release 2.0 is commit `c5f8291` (layouts of `c9d4f7b`, runs 45
and 46), release 1.1 is `5642f0e` (layouts of `1479abc`, runs 32 to 35)
and release 1.0 is `cf9418e`. For example:

    git worktree add ../palatka-2.0 c5f8291
    cd ../palatka-2.0 && ln -s <empty folder> build
    make signoff

The limits of releases 1.0 and 1.1 stand in their own commits
(`signoff/*.limits.toml`); the current limits carry the two-lane outline
goals, so they do not apply to those releases.

## Release 2.1 against 2.0

The 2.0 column comes from the release runs 45 and 46 on commit
`c9d4f7b`. The base column comes from runs 47, 48, 54 and 55 on the
layouts of `73e905d`, with the own checks of `make signoff-base` on them.
The change column comes from runs 49, 56, 57 and 58 on the changed
layouts, with the own checks of the release `make signoff` of `51878d7`.

| target (specification) | limit | 2.0 | 2.1 base | 2.1 change | run |
|---|---|---|---|---|---|
| bottom lanes and SRAMs in the block | 28 SRAMs | 2 lanes, 28 SRAMs | 2 lanes, 28 SRAMs | the same | `make checks-palatka` |
| spare cells | every placed logic cell within about 15 um of a cluster | none | 60 clusters and 780 spare cells (900 with ties) a partition, 91 and 1,183 (1,365) at the top; largest distance 13.48 and 13.46 um, 95th percentile 8.96 um | 8 used in a partition, 38 at the top (three spare flops) | `make spares-dematch spares-palatka` |
| placed logic cells of the block (taps and fill apart) | about 110,000 | 114,854: 20,297 a partition, 33,666 at the top | 117,405 with the spares and their ties, 112,440 without: 20,886 (19,986) a partition, 33,861 (32,496) at the top | the same (no cell added) | `make breakdown` |
| cell power of the block, functional workload at TT | at most 29.30 mW | 28.28 mW (4 x 3.38 + 14.76) | **29.68 mW** (4 x 3.73 + 14.77), over the target | the same | `make breakdown`, `make power-classes` |
| core clock, setup WNS over every mode and corner | 1.0 GHz; at least +17 ps | `dematch` +60.7 ps, `palatka` +40.8 ps | `dematch` +85.3 ps, `palatka` +43.3 ps | `dematch` +85.2 ps, `palatka` +43.3 ps (+109.9 ps at the dealer's counters) | 45, 46 / 47, 48, 54, 55 / 49, 56, 57, 58 |
| hold WNS in every mode, SS and FF | at least +1.8 ps | `dematch` +5.1 ps, `palatka` +8.8 ps | `dematch` +6.9 ps, `palatka` +9.0 ps | `dematch` +6.9 ps, `palatka` +9.0 ps | the same runs |
| flat timing across the hierarchy, worst setup / hold | +17 ps / +1.8 ps | +50.2 / +8.3 ps | +43.3 / +6.9 ps; shift +137.1, capture +455.9 ps (six sessions pass) | +43.3 / +6.9 ps; shift +136.7, capture +456.2 ps (six sessions pass) | `make flat-timing` |
| static IR, functional workload, VDD / VSS | 0.4% partition, 2.0% top | `dematch` 0.201% / 0.191%, `palatka` 1.82% / 1.57% | `dematch` 0.197% / 0.233%, `palatka` 1.855% / 1.471% | `dematch` 0.197% / 0.233%, `palatka` 1.856% / 1.471% | 45, 46 / 54, 55 / 57, 58 |
| static IR, shift workload, VDD / VSS | same split | `dematch` 0.056% / 0.055%, `palatka` 0.531% / 0.252% | `dematch` 0.058% / 0.054%, `palatka` 0.538% / 0.246% | `dematch` 0.058% / 0.054%, `palatka` 0.538% / 0.246% | `make ir-shift-palatka` |
| hold cells | under 8% of cell area | 4.64% (2,673 cells), 4.83% (3,078 cells) | 4.11% (2,353 cells), 3.65% (2,450 cells) | the same | `make checks-dematch checks-palatka` |
| SLVT share | at most 35% per level | 0% | 0% | the same | `make checks-dematch checks-palatka` |
| channels between partitions | at most 10 um | 9.648 to 9.864 um | the same as 2.0 | the same | `make checks-palatka` |
| outline | die about 1.5:1; at most 59,500 um2 (die) and 11,250 um2 (partition) | die 294.030 x 196.560 um (57,794 um2), partition 117.072 x 93.420 um (10,937 um2) | the same as 2.0 | the same | `goals` |
| scan chains | at most 320 flops, balanced | 19 x 311 to 312, 19 x 309 to 310 | 19 x 314 to 315 (`dematch`), 19 x 313 to 314 (`palatka`), spare flops among them | the same | `make scan` |
| no scan-out unknown after one load | none | 0 | 0 unknown bits on all 95 chains | 0 unknown bits on all 95 chains | `make scan` |
| staggered capture (finding E1) | equal to an aligned capture | 0 of 236,528 bits differ over eight loads; 0 of 59,132 with the routed delays at SS and at FF | 0 of 239,176 bits over eight loads; 0 of 59,794 with the routed delays at SS and at FF | 0 of 239,176 bits over eight loads; 0 of 59,794 with the routed delays at SS and at FF | `make scan`, `make scan-sdf` |
| stuck-at coverage, SRAMs as unknowns, spares apart | reported | `dematch` 91.83% (88.68%), `palatka` 91.95% (90.77%) | `dematch` 91.92% (88.77%), `palatka` 92.54% (91.34%); spares' own faults 600 of 5,760 and 910 of 8,736 detected | `dematch` 91.90% (88.75%), `palatka` 92.49% (91.30%); spares' own faults 600 of 5,696 and 880 of 8,438 detected, the used spares graded as logic | `make fault-dematch fault-palatka` |
| mutants, all modules and control logic | 85% and 70% | `dematch` 27 of 30 and 18 of 20, `palatka` 30 of 30 and 20 of 20 | `dematch` 27 of 30 and 18 of 20, `palatka` 30 of 30 and 20 of 20 (runs 54, 55) | `dematch` 27 of 30 and 18 of 20, `palatka` 30 of 30 and 20 of 20, with the change's unit benches (runs 57, 58) | sign-off `mutants` |
| sustained rate, frame latency | 4 symbols and 16 amplitudes per cycle; at most 400 cycles | 4.0 and 16.0; 183 cycles | the same | the same | `+test=workload` |
| power, functional workload at TT | | `dematch` 18.66 mW, `palatka` 101.94 mW with its partitions | `dematch` 19.01 mW, `palatka` 103.34 mW | the same | 45, 46 / 54, 55 / 57, 58 |
| cells after synthesis | | 15,979 and 26,719 | 15,979 and 26,485 | 15,815 and 26,504 (the patched RTL, which sign-off synthesizes afresh) | sign-off `size` |

The change's masks: it alters the shapes of M1 to M6 and V1 to V5 in the
partition and of M1 to M7 and V1 to V6 at the top, and keeps every base
layer and M8, M9, V7 and V8 (`make eco-layers`, sign-off `frozen`). The
die's GDS holds four partitions, so a chip takes 13 new masks for the
change: M1 to M7 and V1 to V6. It rewires 33 nets in a partition and 144
at the top (sign-off `frozen`, runs 57 and 58).

What 2.1 changed, by cause (records in
[runs/eco-2.1.rst](runs/eco-2.1.rst)):

- Spare clusters of the general mix at a 10 um pitch over the control
  units and 20 um elsewhere, every placed logic cell within 13.5 um of
  one (specification, "Spare cells"; review rows S1 to S7).
- Closing the top with the spares took three flow fixes: `ring_rst_n`
  gets the functional late delay on `ring_clk` in the flow SDC, slew is
  repaired with a 20% margin at global route and in the ECO stage, and
  the tree builder keeps its cells at most 100 um apart.
- The change is made by `flow/spare_eco.tcl`, which rewires spares only:
  four `NOR4` and a `NAND4` form the "all ones" term from the counter's
  `QN` pins, and a far `NOR4` or `NAND4` drives its wire through its
  cluster's `BUFx4`. In a partition the term blocks the increment at its
  early point. At the top it goes into a spare flop (a registered flag of
  bits 15 to 1), and one `OAI22` joins the flag and bit 0 at each early
  point, because the dealer's 16-bit ripple incrementers leave no room
  for a 16-input gate in front of them (attempts 1 to 6 in
  [runs/eco-2.1.rst](runs/eco-2.1.rst), review rows S8 and T1 to T4).

## What is closed and what is open

Closed:

- The base of release 2.1: spare clusters of the general mix in the base
  layers of both levels, with their spread, mix, ties and the spare
  flops' clocks measured on the routed layouts by `make spares-dematch
  spares-palatka` (its bad input fails), the spare flops in the chains,
  and the outline, pins, channels, grid and bump columns of 2.0. SIGNOFF
  PASS at both levels on `73e905d` with no pending row (runs 47 and 48,
  and 54 and 55 on the layouts rebuilt byte for byte), and every own
  check on the base's layouts with its bad input (`make signoff-base`,
  runs 54 and 55).
- The change's function at both levels: the RTL, bench and design-file
  patches in `eco/`, applied by make to a copy; the bench patch only
  adds (`+test=saturate` reaches the bounds of `frames_dropped` and
  `beats_dropped`, checks that they hold and clear on reset, and that
  `frames_dealt` still wraps); unit benches of the dealer and the
  register block drive one event a cycle into every counter, the
  dealer's by cases around the registered flag, run in sign-off as extra
  benches, and all of these fail on the 2.0 RTL (`make test-eco-bench`).
  Six mutants of the flag fail the dealer's unit bench (`make
  test-eco-mutants`). The registered dealer is proved equal to the
  dealer with the 16-bit compare from a core reset (`make
  eco-flag-proof`).
- The change in the partition: SIGNOFF PASS (runs 49 and 57), +206.7 ps
  at the counter, 8 spares, no cell added, moved or removed.
- The change at the top: SIGNOFF PASS (run 58) with no pending row,
  setup +43.3 ps and hold +9.0 ps over every mode and corner (the
  base's own worst paths), +109.9 ps at the dealer's counters on the flow
  constraints; 38 spares, three of them spare flops holding the flags,
  no cell added, moved or removed; `frozen`, `equiv` (no undecided point)
  and `rtl` pass.
- The change's masks: 13, M1 to M7 and V1 to V6; M8, M9, V7 and V8 and
  every base layer kept, checked by sign-off's `frozen` at the top.
- The project's own checks on the changed layouts in the release run,
  each seen to fail on its bad input: scan shift, unknowns after one load
  and staggered capture (also with the routed delays at SS and FF), cells,
  floorplan and spares, shift IR, flat timing, registers behind clock
  gates, reset release, random starts, stuck-at coverage with the spares
  apart, the clock gates' test enables, the hand-off with its manifest,
  the breakdown and the power classes, and the long nets.
- The cell power split by class on 2.0 and on 2.1's base, at both levels,
  with the cause of the partition's rise
  ([runs/cell-power-2.1.rst](runs/cell-power-2.1.rst)).
- Documents: the interface reference's event counters, the
  specification's spare cells, metal-only change and risks, the
  integration notes' spare cells and counters after a scan load, the
  test protocol's chains, the hand-off's figures and the review's rows
  S1 to S8 and T1 to T4; the records
  [runs/eco-2.1.rst](runs/eco-2.1.rst) and
  [runs/cell-power-2.1.rst](runs/cell-power-2.1.rst).
- From release 2.0, unchanged: reference model, generated cases, RTL of
  both levels and the locked testbench, constraints with a reason above
  every exception, the flow from RTL to GDS with an ECO stage, and the
  reproducible build.

Open:

- The block's cell power misses its target on the base of 2.1 and on the
  change: 29.68 mW (4 x 3.73 + 14.77) against at most 29.30 mW, 0.38 mW
  over, where 2.0 drew 28.28 mW (4 x 3.38 + 14.76). Of each partition's
  0.35 mW rise, 0.16 mW is the spare flops' clock with their share of the
  tree and 0.18 mW a deeper tree built over the clusters; the top is
  unchanged (`make power-classes`,
  [runs/cell-power-2.1.rst](runs/cell-power-2.1.rst)). The base is frozen
  under the change. A later base could put groups of about ten spare
  flops behind a clock gate held off, which a change turns on where it
  uses a flop: 0.23 to 0.66 mW by estimate, not tried, and only the
  upper end meets the target (specification, "Risks").
- The block's placed logic cells are 117,405 with the spares and their
  ties (6.7% above the requirements' "about 110,000") and 112,440
  without them (2.2% above); nothing was padded or cut.
- The reset-mode proof does not show every flag mutant unequal:
  `no_bit0`, which differs only after 65,534 aborted frames, ends
  undecided, which fails the proof but is no counterexample; the unit
  bench catches it (`tools/README.rst`).

Noticed and left alone:

- The spare counts are above the plan's estimate (60 clusters a
  partition against 25 to 30, 91 at the top against 50), because the
  control registers spread over many 10 um squares and the top's band
  and channels are narrow strips (specification, "Spare cells").
- Each cluster has one `NOR4` and one `NAND4`. A counter needs four
  `NOR4`, so a fix on three counters at once reaches 25 um for them.
- The change's sign-off judges the synthesis of the patched RTL, whose
  cell counts (15,815 and 26,504) differ from the base's synthesis
  (15,979 and 26,485); the layout's cells are the base's.
- The dealer's core reset also clears its input register, so in the one
  cycle after a one-edge reset where a flag still reads 1 over a count
  of 0, no event can reach the counter through the ports. The unit
  bench makes that state and checks it from inside (each flag equals
  bits 15 to 1 of the count a cycle earlier); a port-only bench cannot
  tell a join without bit 0 there (review row T2).
- The flag mutant `set_on_reset` (the flag set while the count is 0)
  never shows at the ports: the proof finds it equal, and only the unit
  bench's internal check catches it. A flag built as the full 16-bit
  compare is the first mapping's function and survives every test, as
  it should.
- After a scan load without a core reset, a counter loaded as 0xFFFF
  with its flag at 0 wraps once (review row T4); the integration notes
  say that the counters are valid after a core reset.
- On the 2.0 RTL the dealer's unit bench stops at its 200-error limit in
  the first counter's first case, so that run shows only
  `frames_dropped` wrapping, not the other two.
- The flag proof reads the registered dealer after it is split into
  gate cells by the open synthesis tool, with the one unknown value of
  that netlist (the default arm of `beat_index`'s case, which the hold
  multiplexer never passes) tied to 0; the proof trusts that split.
- A main-build sign-off of the top's change (run 56) failed only
  `levels`, because the partition's run of the first mapping predated
  the dealer's patch; the release run signs the partition off first.
- The register files have typical views only, so every SRAM path and
  current is an estimate.
- Timing is signed off without crosstalk, and the layout's crosstalk
  repair has been off since 1.1. The top's long nets are listed for a
  crosstalk-aware timer (`make long-nets`,
  [doc/integration.rst](doc/integration.rst)): in the changed top, 95
  signal nets longer than 100 um with 11,052 um of wire on M2 to M7, the
  slowest edge 212.0 ps at SS on `net3775` against the 320 ps limit, and
  at least 108 ps of slew margin on each. No x1 cell drives one; five x2
  cells do, four of them with edges above 150 ps. No length or slew
  guard was added.
- The top's VDD drop (1.856% in the change) lies near the 2.0% share,
  with its worst point in `u_dematch3` near x = 235 um, where the nearest
  VDD bump column is at 202 um.
- The partition's shift budgets at its data ports do not close the 850 ps
  that the stagger leaves between groups (finding R3); the top's sign-off
  and flat timing time those paths whole.
- Stuck-at coverage comes from random patterns only, and no ATPG was
  run. The spares' own faults are graded apart: most are on tied inputs
  and open outputs, which no pattern can test.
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
| `make ci` | the test command: model tests, RTL sign-off groups with coverage and mutants, release 2.1's patched copy with its bench in sign-off and its unit benches (which must fail on the 2.0 RTL), the flag mutants and the flag proof, unit and four-state checks, the partition through global placement with its scan checks, equivalence proof and floorplan check, the checks' bad inputs, and the early sign-off of both levels |
| `make signoff` | release 2.1: both levels' base to GDS, the metal-only change on them (`make eco`), the sign-off command on the changed partition and then on the changed top (`-j 8`), and `make eco-checks` |
| `make signoff-base` | the base of 2.1: both levels to GDS, the sign-off command on each, and every own check on the base's layouts (`make own-checks`) |
| `make eco` | the change: a patched copy of the repository (`build/eco/tree`), the synthesis of the patched RTL, `flow/spare_eco.tcl` on each level's routed base, the changed partition's views, GDS and pictures |
| `make eco-checks` | the change's unit benches and bench against the 2.0 RTL, the flag mutants and the flag proof, the changed masks, and every own check with its bad input, the hand-off, the breakdown, the power classes and the long nets, on the changed layouts |
| `make eco-units`, `make test-eco-bench` | the unit benches of the dealer and of the partition's register block on the patched RTL; and both, with the patched bench's saturation run, on the 2.0 RTL, where each must fail |
| `make test-eco-mutants` | each flag mutant in `tests/cases/eco_flag/` on a copy of the patched RTL, where the dealer's unit bench must fail |
| `make eco-flag-proof`, `make test-eco-flag-proof` | the dealer with the registered flags proved equal to the dealer with the 16-bit compare from a core reset; and two flag mutants, which must not pass |
| `make eco-layers` | the metal and via layers whose shapes the change alters, each a new mask (`scripts/changed_layers.py`) |
| `make spares-dematch`, `make spares-palatka` | spare clusters on the routed layout: count, mix, ties, spare flops' clocks, and the largest and 95th-percentile distance from a placed logic cell to its nearest cluster |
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
| `make test-scan-bad`, `make test-checks` (with the spares' bad input), `make test-ir-shift`, `make test-flat-timing`, `make test-clocked-registers`, `make test-fault`, `make test-bench-random-start`, `make test-reset-bad`, `make test-handoff-check`, `make test-breakdown`, `make test-power-classes`, `make test-clock-gate-test-enable`, `make test-check-block-srams`, `make test-long-nets` | each own check on its bad input, which must fail |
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
| `signoff/` | sign-off configurations (`<level>.toml` for the base, `<level>-eco.toml` for the change, `<level>-setup.toml` shared), the locked limits and the pending list |
| `eco/` | release 2.1's change: patches of the RTL, the bench and the design files, unit benches, each level's description, and its make includes |
| `runs/` | run table, run records and pictures |
