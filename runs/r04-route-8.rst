=====================================
R04-8: M5 to M7 held back less
=====================================

1. Run
======

Run ``route_run8`` took the placement of ``route_run7`` through the tree
and global routing, with 10% of M5 to M7 held back in global routing in
place of 15%. M2 to M4 stay at 25%.

2. Results
==========

The main route reached no overflow, and the repairs after it left a
single place, one track over, on the pin edge of bank 1::

    comment: capacity:8 usage:9 congestion:1
    bbox = (83.7900, 82.6500) - (84.3600, 83.2200) on Layer -

The table compares the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_run7``
     - ``route_run8``
   * - Congested gcell edges, main route
     - 24
     - 0
   * - Overflowing places after repair
     - 20
     - 1
   * - Setup at SS after global routing (ps)
     - +16.0
     - +6.4
   * - Area above what detailed routing can fill
     - 1.0% of the die, at most 110%
     - 2.5% of the die, at most 119%

The gate stopped the flow. Detailed routing was then run by hand on this
global route, to see whether the adjustment holds. It went from 6,403
violations through 1,437, 613, 155 and 82 to 0 in six iterations and
12 s, with 769,645 um of wire and 772,526 vias, and found no antenna
violation.

3. Cause and fix
================

The overflow that was left came from the repairs after global routing,
which add hold buffers and route only the changed nets, without the
congestion iterations. ``flow/post_global_route.tcl`` now routes every
net again after the repairs, and the gate reads the congestion report of
that route.

4. Not checked
==============

The hand-run detailed route was not part of the flow and was not carried
on to fill or the GDS.
