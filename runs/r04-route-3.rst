=====================================
R04-3: wider L-LTF gaps
=====================================

1. Run
======

Run ``route_run3`` took the RTL of commit ``830053a`` through the tree and
global routing, with the gaps of the L-LTF column raised from 2.16 um to
3.78 um (``LTF_GAP``), to open the column to east-west wires.

2. Results
==========

The table gives the figures of the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global placement
     - WNS -141.1 ps
   * - Placement repair
     - WNS 0.0 ps, hold +2.6 ps
   * - Tree
     - ``clk`` latency 399 to 419 ps, skew 20.0 ps, slew 42.3 ps
   * - After the tree
     - setup met, hold +16.0 ps
   * - Global routing
     - 1,995 congested gcell edges (M6 642, M3 352, M7 267, M2 255),
       1,378 places after repair

The gate stopped the flow before detailed routing::

    route_gate: 1378 overflowing places, worst setup slack -0.5 ps

3. Diagnosis
============

In 20 um bins of the last congestion report two areas stood out. The
south-west corner (x 20 to 40 um, y 0 to 40 um) held 250 places, where
the L-LTF pins face west, so their 400 or so wires turn round the column
beside the register-file region and the crossings. The store's west side
(x 60 to 120 um, y 60 to 100 um) held most of the rest, where its read
bus leaves.

4. Not checked
==============

Detailed routing, fill and the GDS were not run.
