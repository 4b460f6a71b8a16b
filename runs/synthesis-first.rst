First synthesis
===============

Both levels were synthesized from the first complete RTL with
``make synth-dematch`` and ``make synth-palatka`` (SS libraries, RVT and LVT,
no SLVT), proved equal to their RTL with ``make eq-dematch`` and
``make eq-palatka``, and timed at SS in OpenSTA with each mode's SDC, ideal
clocks and no wire load. The top takes ``dematch`` as a black box.

Crossing bounds and the rank adder
----------------------------------

The first partition netlist missed 1.0 GHz. Synthesis named a path from the
ring node's held request address (``ring_clk``) to the payload-length register
(``core_clk``) as the latest, 145 ps late by its estimate. OpenSTA times the
same path at 205 ps against its 1,000 ps bound::

    u_regs.payload_bits[6]$_SDFFE_PP0P_/D   970.2 required   205.2 arrival   765.0 slack (MET)

so the miss was the synthesis tool's reading of a ``set_max_delay`` between two
asynchronous clocks, which it times from the clock edges. It held the rest of
the core clock back: the middle walkers' 32-bit rank accumulate came out as a
ripple chain of 27 majority gates, and OpenSTA found it short::

    g_walker[1].u_walk.rank[63]$_DFFE_PP_/D   940.0 required   1078.4 arrival   -138.4 slack (VIOLATED)

The synthesis script now cuts the two crossings after reading the SDC. The
crossings are a few gates long, and the layout's timer still holds them to the
SDC's bound of one core period. Both columns below are from the same RTL. The
results further down are from a later partition RTL (packer and amplitude
buffer edits).

.. list-table::
   :header-rows: 1

   * - dematch, func, SS
     - crossings bounded in synthesis
     - crossings cut in synthesis
   * - cells
     - 17,251
     - 17,262
   * - synthesis estimate
     - clock missed by 145 ps
     - met, 2 ps to spare
   * - OpenSTA WNS (ideal clocks, no wires)
     - -138.4 ps
     - +112.7 ps
   * - worst path
     - ``g_walker[1].u_walk.rank[63]``
     - ``g_walker[0].u_walk.rank[23]``

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - all cells
     - logic cells
     - flip-flops
     - LVT share
     - WNS func (ps)
     - planned cells
   * - ``dematch`` (2 lanes)
     - 17,279
     - 17,265
     - 5,920
     - 4.1%
     - +112.5
     - 24,000
   * - ``palatka``
     - 35,380
     - 35,146
     - 4,526
     - 29.6%
     - +77.3
     - 14,000

WNS is the OpenSTA figure at SS with the func SDC, ideal clocks and no wire
load. The worst partition path is the middle walkers' rank accumulate
(``g_walker[0].u_walk.rank[0]`` to ``rank[15]``), and the worst top path ends in the demapper
(``u_demap.g_slice[12].u_slice.u_min_index_3[0]``). The shift and capture
modes have over 1.7 ns of setup slack at both levels. Hold is not judged before
the clock tree.

The top is 2.5 times its planned 14,000 cells. Built with its units kept apart,
the demapper alone is 31,529 cells (4,139 um2), against 1,442 for the
deinterleaver and 1,297 for the ring node. The size check allows 1.5 times the
locked 28,000 cells, so the top passes it for now, but the floorplan's 35 um
band was sized for the planned count.

Both netlists are equal to their RTL (``scan_en`` held at 0, SRAMs and the
partition compared at their pins).

Early sign-off
--------------

``signoff run --early`` on the synthesized netlists:

- ``palatka``: partial (lock, sdc, constrained and exceptions pass). The
  partition has no Liberty yet, so paths into it are not judged.
- ``dematch``: exceptions fail. The four scan-port bounds of the func SDC match
  no path while the chains are not stitched. This is listed in
  ``signoff/pending``.

Crossings
---------

The crossings and structure checks were also run on the partition, from an
unplaced DEF of the synthesized netlist written in a scratch folder. Structure
fails only on the 12 scan inputs and 12 scan outputs that wait for stitching.
Crossings pass for the ring handshake and the reset synchronizers' own flops,
but fail the core reset: in func mode ``rst_n`` reaches 774 registers, because
synthesis builds each synchronizer's test bypass
(``test_mode ? rst_n_in : stage_reg[1]``) with a consensus term::

    OA222x2 _19567_ : Y = (~test_mode | ~rst_n) & (test_mode | q) & (~rst_n | q)

With ``test_mode`` held at 0 the function no longer depends on ``rst_n``, but
the third term still carries it structurally. A trial with the bypass built
from the kit-cell ``clock_mux`` (INV and AO22, in which the held select blocks
``rst_n``) passed the check, 12 of 12 items. That change belongs in
``rtl/reset_sync.sv`` and has not been made, so the miss stands in
``signoff/pending``.
