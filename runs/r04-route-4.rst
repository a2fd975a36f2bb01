=====================================
R04-4: lower placement density
=====================================

1. Run
======

Run ``route_run4`` took the RTL of commit ``b9f0d37`` through the tree and
global routing, with ``PLACE_DENSITY`` lowered from 0.62 to 0.55.

2. Results
==========

The table gives the figures of the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global placement
     - WNS -265.1 ps
   * - Placement repair
     - WNS 0.0 ps, hold +2.3 ps
   * - Tree
     - ``clk`` latency 377 to 402 ps, skew 25.1 ps, slew 43.2 ps
   * - After the tree
     - setup met, hold +19.9 ps, port registers -13.4 ps (``clk``) and
       +7.0 ps (``hclk``) from the mean
   * - Global routing
     - M6 668, M2 122, M4 121 congested gcell edges, 760 places after
       repair, setup +11.3 ps

The congestion report closed with these lines::

    M6              559323        269081           48.11%             2 /  0 / 668
    Total          4361547       1459848           33.47%             6 /  5 / 1057

3. Diagnosis
============

The gate stopped the flow before detailed routing. The south-west corner
(x 20 to 40 um, y 0 to 40 um) held 224 places and the channel under the
store (x 60 to 140 um, y 60 to 80 um) 268, where the store's read bus
turns the corner and meets the broadcast to lanes 0 and 1. M6 carried
most of the overflow, at 48% use, and its straps took 2 x 0.288 um every
5.4 um.

4. Not checked
==============

Detailed routing, fill and the GDS were not run.
