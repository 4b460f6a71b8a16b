Layout runs
===========

Runs 1 to 11 went through placement only (no clock tree, no routing).
Their timing is at placement, with ideal clocks, estimated wires, the flow SDC,
5% OCV, 10% on the SRAMs and the clock uncertainties. Setup is read at SS
and hold at FF. The SRAMs and, at the top, the partitions rest on
typical-only or abstract views, so every figure here is an estimate.

Runs 12 to 14, 18, 19, 24 to 27, 29 to 36 and 40 to 53 went on to GDS. Runs 37 to 39 stopped
after the ECO stage on router faults, with the flow's own timing. The slacks of runs 12,
13, 19, 25 to 36 and 40 to 53 are those of the sign-off command, on extracted wires with propagated
clocks, over every mode at SS and FF. Runs 14 and 18 give the flow's own
final timing, with the flow SDC. The overflow of these runs is the global router's, and the
DRC column counts the detailed router's markers.

The netlists were synthesized from the RTL of the day with the project's
synthesis script, outside the repository, because the checked-in netlist
lagged the package (lanes and chain counts). The package values used are
given per run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - package
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - dematch
     - 2 lanes, 12 chains
     - global placement, scan stitching refused
     - 
     - 
     - 
     - 0.099
     - 
     - 
     - `dematch-chains`_
   * - 2
     - dematch
     - 2 lanes, 20 chains
     - reports
     - -25.2
     - -58.5
     - -8.3
     - 0.099
     - 
     - 6,209
     - `dematch-chains`_
   * - 3
     - dematch
     - 4 lanes, 19 chains
     - reports
     - +27.5
     - 0
     - -8.4
     - 0.100
     - 
     - 7,150
     - `dematch-4-lanes`_
   * - 4
     - palatka
     - 2 lanes, 16 top chains
     - reports, IR
     - -546.7
     - 
     - 
     - 0.100
     - 
     - 
     - `palatka-grid`_
   * - 5
     - palatka
     - 4 lanes, 15 top chains
     - reports, IR
     - -383.8
     - 
     - 
     - 0.100
     - 
     - 56,762
     - `palatka-grid`_
   * - 6
     - palatka
     - 4 lanes, 15 top chains
     - reports, IR
     - -324.8
     - 
     - -8.7
     - 0.100
     - 
     - 56,762
     - `palatka-grid`_
   * - 7
     - palatka
     - 4 lanes, 17 top chains, per-half configuration copies
     - reports
     - -494.7
     - -64,909
     - -10.2
     - 0.099
     - 
     - 
     - `palatka-timing`_
   * - 8
     - palatka
     - 4 lanes, 17 top chains, reset stages
     - reports
     - -114.6
     - -4,080
     - -12.2
     - 0.099
     - 
     - 
     - `palatka-timing`_
   * - 9
     - palatka
     - 4 lanes, 17 top chains, shift decode per quarter
     - reports
     - -201.8
     - -4,352
     - -13.3
     - 0.099
     - 
     - 
     - `palatka-timing`_
   * - 10
     - palatka
     - 4 lanes, 18 top chains, shift decode per slice
     - reports
     - -85.2
     - -221.5
     - -13.2
     - 0.099
     - 
     - 
     - `palatka-timing`_
   * - 11
     - palatka
     - 4 lanes, 19 top chains, LLR bus registered at both ends
     - reports
     - -49.1
     - -277.8
     - -12.9
     - 0.099
     - 
     - 
     - `palatka-timing`_
   * - 12
     - dematch
     - 4 lanes, 19 chains
     - GDS, sign-off
     - +83.9
     - 0
     - +9.0
     - 0 (global route)
     - 0
     - 7,460
     - `dematch-first-signoff`_
   * - 13
     - dematch
     - 4 lanes, 19 chains, SRAM clock buffers beside their leaf
     - GDS, layout, timing, power and IR checks
     - +91.4
     - 0
     - +8.8
     - 0 (global route)
     - 0
     - 7,490
     - `dematch-first-signoff`_
   * - 14
     - dematch
     - 4 lanes, 19 chains, new netlist after a lane RTL change
     - GDS
     - +53.5
     - 0
     - +9.3
     - 0 (global route)
     - 0
     - 7,472
     - `dematch-first-signoff`_
   * - 15
     - palatka
     - clean clone at 566f74f, 6 threads, placement without setup repair
     - reports, IR
     - -62.6
     - -434.4
     - -13.0
     - 0.099
     - 
     - 
     - `palatka-timing`_
   * - 16
     - dematch
     - clean clone at 14f1ec1, 8 threads, setup repair at placement
     - reports
     - +80.5
     - 0
     - -22.1
     - 0.099
     - 
     - 
     - `palatka-timing`_
   * - 17
     - palatka
     - clean clone at 14f1ec1, 8 threads, setup repair at placement
     - reports, IR
     - +56.4
     - 0
     - -13.2
     - 0.099
     - 
     - 
     - `palatka-timing`_
   * - 18
     - dematch
     - 4 lanes, 19 chains, M5 straps at 2.7 um, BUFx4f SRAM clock buffers at the pin
     - GDS, IR check
     - +78.9
     - 0
     - +9.4
     - 
     - 0
     - 7,465
     - `dematch-second-signoff`_
   * - 19
     - dematch
     - 4 lanes, 19 chains, SRAM clock buffers moved into the rows
     - GDS, sign-off
     - +93.9
     - 0
     - +8.9
     - 0 (global route)
     - 0
     - 7,467
     - `dematch-second-signoff`_

   * - 20
     - palatka
     - 19 chains, 35 um band, buffers for hold
     - global route, overflow
     - +33.2 (tree)
     - 
     - +2.7 (tree)
     - 52,798
     - 
     - 
     - `palatka-route`_
   * - 21
     - palatka
     - delay cells for hold
     - global route, overflow
     - +19.5 (tree)
     - 
     - +9.8 (tree)
     - 49,114
     - 
     - 
     - `palatka-route`_
   * - 22
     - palatka
     - 50 um band
     - global route, overflow
     - +45.3 (tree)
     - 
     - +9.2 (tree)
     - 10,639
     - 
     - 
     - `palatka-route`_
   * - 23
     - palatka
     - soft blockage in the horizontal channel
     - detailed route, no pin access
     - +4.0
     - 0
     - +10.3
     - 96
     - 
     - 
     - `palatka-route`_
   * - 24
     - palatka
     - partition pins on tracks, edge-detail LEF
     - GDS
     - +49.4
     - 0
     - +7.4
     - 74
     - 3,378 to 4
     - 
     - `palatka-route`_
   * - 25
     - dematch
     - delay cells for hold, one pin layer per direction, SRAM views without clock energy
     - GDS, sign-off
     - +80.8
     - 0
     - +6.9
     - 0 (global route)
     - 0
     - 3,937
     - `palatka-signoff`_
   * - 26
     - palatka
     - shift protocol in the SDCs, resets by the partitions, bump array at 2 um
     - GDS, sign-off
     - +55.5
     - 0
     - +9.4
     - 
     - 0 to 1
     - 5,722
     - `palatka-signoff`_
   * - 27
     - dematch
     - outline for the 50 um band, ECO stage
     - GDS, sign-off (FAIL on gatesim)
     - +79.4
     - 0
     - +1.8
     - 2 tracks, within the adjustment
     - 0
     - 3,934
     - `palatka-closure`_
   * - 28
     - dematch
     - testbench power-on with test_mode high, scan clock periods
     - sign-off PASS
     - +79.4
     - 0
     - +1.8
     - 
     - 0
     - 3,934
     - `palatka-closure`_
   * - 29
     - palatka
     - M5 at 2.7 um, bump rows centred, no cut at the scan clock muxes in capture
     - GDS, sign-off PASS
     - +17.2
     - 0
     - +7.3
     - 2 tracks, within the adjustment
     - 0
     - 5,656
     - `palatka-closure`_
   * - 30
     - dematch
     - release 1.0, ``make signoff`` from a clean checkout
     - GDS, sign-off PASS
     - +79.4
     - 0
     - +1.8
     - 
     - 0
     - 3,934
     - `release-1.0`_
   * - 31
     - palatka
     - release 1.0, ``make signoff`` from a clean checkout
     - GDS, sign-off PASS
     - +17.2
     - 0
     - +7.3
     - 
     - 0
     - 5,656
     - `release-1.0`_
   * - 32
     - dematch
     - clock gates for register enables, ports on scan_clk in the flow SDC, hold margin 6 ps, outline frozen
     - GDS, sign-off PASS
     - +89.8
     - 0
     - +5.1
     - 
     - 0
     - 3,832
     - `area-power-1.1`_
   * - 33
     - palatka
     - no crosstalk buffers, hold repaired once, flops up to x2
     - GDS, sign-off PASS
     - +52.0
     - 0
     - +9.2
     - 
     - 0
     - 5,006
     - `area-power-1.1`_
   * - 34
     - dematch
     - release 1.1, ``make signoff`` from a clean clone
     - GDS, sign-off PASS
     - +89.8
     - 0
     - +5.1
     - 
     - 0
     - 3,832
     - `release-1.1`_
   * - 35
     - palatka
     - release 1.1, ``make signoff`` from a clean clone
     - GDS, sign-off PASS
     - +52.0
     - 0
     - +9.2
     - 
     - 0
     - 5,006
     - `release-1.1`_
   * - 36
     - dematch
     - release 2.0: two lanes, outline derived again and frozen
     - GDS, sign-off PASS
     - +60.7
     - 0
     - +5.1
     - 
     - 0
     - 3,629
     - `release-2.0`_
   * - 37
     - palatka
     - release 2.0 floorplan and bump rows
     - routed, 4 router markers left after the ECO
     - +44.4 (flow)
     - 
     - +9.9 (flow)
     - 
     - 4
     - 
     - `release-2.0`_
   * - 38
     - palatka
     - as 37, ECO with M4 and M6 blocked over the faults
     - routed, 16 markers after the ECO
     - +44.4 (flow)
     - 
     - +9.9 (flow)
     - 
     - 16
     - 
     - `release-2.0`_
   * - 39
     - palatka
     - as 37, partition LEF merged from three spacings
     - routed, 4 markers after the ECO
     - +45.5 (flow)
     - 
     - +10.0 (flow)
     - 
     - 4
     - 
     - `release-2.0`_
   * - 40
     - palatka
     - as 39, north partitions one M4 track lower
     - GDS, sign-off FAIL: rst_n to the north partitions
     - -82.9
     - -164.4
     - 
     - 
     - 0
     - 5,007
     - `release-2.0`_
   * - 41
     - palatka
     - as 40, resets bounded by 1 ns from the ideal edge in the flow SDC
     - GDS, sign-off FAIL: 96 end-of-line markers at partition pins
     - +66.4
     - 0
     - +8.6
     - 
     - 0
     - 
     - `release-2.0`_
   * - 42
     - palatka
     - as 41, partition LEF merged from ten spacings again
     - GDS, sign-off PASS
     - +40.8
     - 0
     - +8.8
     - 
     - 0
     - 5,091
     - `release-2.0`_
   * - 43
     - dematch
     - ``make signoff`` from a clean clone of ``07a80c1``, stopped in the own checks
     - GDS, sign-off PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - `release-2.0`_
   * - 44
     - palatka
     - ``make signoff`` from a clean clone of ``07a80c1``, stopped in the own checks
     - GDS, sign-off PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - `release-2.0`_
   * - 45
     - dematch
     - release 2.0, ``make signoff`` from a clean clone of ``c9d4f7b``
     - GDS, sign-off PASS
     - +60.7
     - 0
     - +5.1
     - 
     - 0
     - 3,629
     - `release-2.0`_
   * - 46
     - palatka
     - release 2.0, ``make signoff`` from a clean clone of ``c9d4f7b``
     - GDS, sign-off PASS
     - +40.8
     - 0
     - +8.8
     - 
     - 0
     - 5,091
     - `release-2.0`_
   * - 47
     - dematch
     - release 2.1 base, spares, commit ``73e905d``
     - GDS, sign-off PASS
     - +85.3
     - 0
     - +6.9
     - 
     - 0
     - 3,705
     - `eco-2.1`_
   * - 48
     - palatka
     - release 2.1 base, spares, commit ``73e905d``
     - GDS, sign-off PASS
     - +43.3
     - 0
     - +9.0
     - 
     - 0
     - 5,108
     - `eco-2.1`_
   * - 49
     - dematch
     - release 2.1 change (``dematch-eco``), commit ``18f3d75``
     - metal-only change, sign-off PASS
     - +85.2
     - 0
     - +6.9
     - 
     - 0
     - 3,705
     - `eco-2.1`_
   * - 50
     - palatka
     - release 2.1 change (``palatka-eco``), commit ``18f3d75``
     - metal-only change, sign-off FAIL (setup, slew)
     - -311.0
     - -2,239
     - +9.0
     - 
     - 0
     - 5,108
     - `eco-2.1`_
   * - 51
     - palatka
     - release 2.1 change (``palatka-eco``), far spares buffered, commit ``bbce32d``
     - metal-only change, sign-off FAIL (setup), open in pending
     - -48.1
     - -86.2
     - +9.0
     - 
     - 0
     - 5,108
     - `eco-2.1`_
   * - 52
     - dematch
     - release 2.1, ``make signoff`` from a clean clone of ``76ca78c``
     - metal-only change, sign-off PASS
     - +85.2
     - 0
     - +6.9
     - 
     - 0
     - 3,705
     - `eco-2.1`_
   * - 53
     - palatka
     - release 2.1, ``make signoff`` from a clean clone of ``76ca78c``
     - metal-only change, sign-off OPEN (setup in pending)
     - -48.1
     - -86.2
     - +9.0
     - 
     - 0
     - 5,108
     - `eco-2.1`_
   * - 54
     - dematch
     - release 2.1 base (``73e905d``) rebuilt byte for byte at ``55ea63f``, own checks on the base
     - GDS, sign-off PASS
     - +85.3
     - 0
     - +6.9
     - 
     - 0
     - 3,705
     - `eco-2.1`_
   * - 55
     - palatka
     - release 2.1 base (``73e905d``) rebuilt byte for byte at ``55ea63f``, own checks on the base
     - GDS, sign-off PASS
     - +43.3
     - 0
     - +9.0
     - 
     - 0
     - 5,108
     - `eco-2.1`_
   * - 56
     - palatka
     - release 2.1 change (``palatka-eco``), registered flags, commit ``213022c``
     - metal-only change, sign-off FAIL (``levels`` only: the partition's run predates the dealer's patch)
     - +43.3
     - 0
     - +9.0
     - 
     - 0
     - 5,108
     - `eco-2.1`_
   * - 57
     - dematch
     - release 2.1, ``make signoff`` from a clean clone of ``51878d7``
     - metal-only change, sign-off PASS
     - +85.2
     - 0
     - +6.9
     - 
     - 0
     - 3,705
     - `eco-2.1`_
   * - 58
     - palatka
     - release 2.1, ``make signoff`` from a clean clone of ``51878d7``
     - metal-only change, registered flags, sign-off PASS
     - +43.3
     - 0
     - +9.0
     - 
     - 0
     - 5,108
     - `eco-2.1`_
   * - 59
     - dematch
     - release 2.2, spare gates (ICGx3, enable tied on ``ENA``) after the tree, ``d04250a``
     - GDS, sign-off FAIL: ``equiv`` (55 spare flops undecided) and ``constrained`` (55 scan inputs behind spare flops)
     - +81.2
     - 0
     - +8.3
     - 1 track
     - 0
     - 3,697
     - `release-2.2`_
   * - 60
     - dematch
     - release 2.2 base, ``ICGx5`` gates, slews to 100 ps, ``0b9ca9b``
     - GDS, sign-off PASS
     - +46.0
     - 0
     - +7.1
     - 
     - 0
     - 3,875
     - `release-2.2`_
   * - 61
     - palatka
     - release 2.2 base, ``0b9ca9b``, levels on run 60
     - GDS, sign-off PASS
     - +81.8
     - 0
     - +9.7
     - 
     - 0
     - 5,750
     - `release-2.2`_
   * - 62
     - dematch
     - release 2.2 trial (a): spare gates with 2.1's stage order
     - GDS, ``--only power``: cells 3.512 mW, 624 clock buffers
     - 
     - 
     - 
     - 
     - 0
     - 
     - `release-2.2`_
   * - 63
     - dematch
     - release 2.2 trial (b): spares after the tree, gates on the leaves
     - GDS, ``--only power``: cells 3.428 mW, 543 clock buffers
     - 
     - 
     - 
     - 
     - 0
     - 
     - `release-2.2`_
   * - 64
     - both
     - crosstalk attempt 1: clock rule of twice the width and spacing, slews to 100 ps
     - GDS, ``--only slack``, bound worse at the top
     - +46.8, +39.2
     - 0
     - +7.5, +7.8
     - 3,215 tracks at the top
     - 0
     - 
     - `crosstalk-2.2`_
   * - 65
     - both
     - crosstalk attempt 2: clock spacing rule in the partition, slews to 100 ps
     - partition GDS, ``--only slack``; top ECO stage failed (8 router faults, -122.4 ps)
     - +55.5
     - 0
     - +7.6
     - 
     - 8 (top)
     - 
     - `crosstalk-2.2`_
   * - 66
     - both
     - crosstalk attempt 3: slews to 100 ps (the base of 2.2, before ``ICGx5``)
     - GDS, ``--only slack``
     - +60.6, +64.6
     - 0
     - +6.3, +4.5
     - 
     - 0
     - 
     - `crosstalk-2.2`_
   * - 67
     - both
     - crosstalk attempt 4: hold repair under the bound's early parasitics
     - GDS, ``--only slack,electrical``: top slew FAIL (0.566 ns)
     - +60.6, +35.1
     - 0
     - +9.5, +11.3
     - 
     - 0
     - 
     - `crosstalk-2.2`_
   * - 68
     - dematch
     - release 2.2, ``make signoff`` from a clean clone of ``c5ce2ce``
     - GDS, sign-off PASS (layouts byte for byte those of run 60)
     - +46.0
     - 0
     - +7.1
     - 
     - 0
     - 3,875
     - `release-2.2`_
   * - 69
     - palatka
     - release 2.2, ``make signoff`` from a clean clone of ``c5ce2ce``, levels on run 68
     - GDS, sign-off PASS (layouts byte for byte those of run 61)
     - +81.8
     - 0
     - +9.7
     - 
     - 0
     - 5,750
     - `release-2.2`_

For the placed runs, WNS and TNS are those of ``core_clk`` and the hold column is the worst
``core_clk`` hold endpoint, a port register with zero input delay and an
ideal clock. Blank cells were not read for that run. The clock-mux gating checks and the scan-clock
groups, which are larger still, are discussed in the records. The area
of the top counts the four partitions as blocks. Every run passed
``check_floorplan`` at the end, except run 1. Runs 4 to 6 of the top stopped in the report stage on 70
unconstrained endpoints, described in `palatka-grid`_; the constraint
fixes removed them from run 7 on.

.. _dematch-chains: dematch-chains.rst
.. _dematch-4-lanes: dematch-4-lanes.rst
.. _palatka-grid: palatka-grid.rst
.. _palatka-timing: palatka-timing.rst
.. _dematch-first-signoff: dematch-first-signoff.rst
.. _dematch-second-signoff: dematch-second-signoff.rst
.. _palatka-route: palatka-route.rst
.. _palatka-signoff: palatka-signoff.rst
.. _palatka-closure: palatka-closure.rst
.. _release-1.0: release-1.0.rst
.. _area-power-1.1: area-power-1.1.rst
.. _release-1.1: release-1.1.rst
.. _release-2.0: release-2.0.rst
.. _eco-2.1: eco-2.1.rst
.. _release-2.2: release-2.2.rst
.. _crosstalk-2.2: crosstalk-2.2.rst
