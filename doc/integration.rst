=====================================
Warwickite-RCA integration notes
=====================================

1. Hand-off
===========

The block is delivered as the hard macro ``rca`` with the views in the
table below. All of them are built by ``make handoff`` from the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Full layout with the kit's cells merged
   * - LEF
     - Abstract with the L outline, pins and obstructions up to M7
   * - Liberty
     - Timing views at the SS and FF corners
   * - Netlist
     - The scan-inserted, routed netlist
   * - SPEF
     - Extracted parasitics at both corners
   * - SDC
     - One file for each mode, ``func`` and ``shift``

2. Outline and pins
===================

The macro is an L in a 2:1 bounding box. The north-east quarter of the
box is left free for the channel estimator. The LEF states the L with an
obstruction of the quarter on M1 to M7, so the chip may route above it on
M8 and M9 only. The FFT stream and packet strobes are on the west edge.
The store write port is split over the two notch edges next to the inner
corner, so that the channel estimator reaches it directly. The decision
port, AHB-Lite, clocks, resets and scan are on the south edge, with
``clk`` below the inner corner.

3. Power
========

The block's supply pins are its M7 straps, ``VDD`` and ``VSS``. The
chip's M8 straps must cross them at most 50 um apart for each rail, with
one crossing within 25 um of each edge of the L, and each crossing needs
a via stack from M8 to M7. The block's static IR drop is at most 2% of the
supply at each rail, counted from those crossings. The chip's grid above
M8 adds its own drop, so the chip's budget for its grid must leave the
block's 2% free. The macro power used for the drop analysis is 6 mW for
each 256x128 SRAM and 3 mW for each 256x64 SRAM.

The block uses no layer above M7 for signals or supply.

4. Clocks and resets
====================

``clk`` is the core clock at 893 ps and ``hclk`` the AHB-Lite clock at
2.5 ns. They are asynchronous, and the block synchronizes every crossing
between them. Both resets are asynchronous inputs, synchronized inside
the block, and must stay low for at least 4 cycles of their clock with
the clock running. At power-up both must be low together for at least
8 ``hclk`` cycles (20 ns) with both clocks running. The core needs a configuration transfer after each
core reset, so ``fft_tready`` and ``store_ready`` stay low for about 20
core cycles after ``rst_n`` rises.

5. Test
=======

The block has 16 scan chains, each in one clock domain, on ``scan_in``
and ``scan_out``, with ``scan_en`` as the shift enable. Shift runs at
100 MHz on both clocks, and transition test is broadside, so ``scan_en``
must be held low during launch and capture. ``scan_en`` is timed in the
``shift`` mode only.
