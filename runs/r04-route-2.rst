=====================================
R04-2: detailed routing with overflow
=====================================

1. Run
======

Run ``route_run2`` took the RTL of commit ``1cd6e18`` through placement,
the tree and global routing, and on into detailed routing, because the
gate before detailed routing looked only at slack then.

2. Results
==========

The table gives the figures of the run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Placement repair
     - WNS 0.0 ps, hold +2.7 ps
   * - Tree
     - ``clk`` latency 363 to 387 ps, skew 23.3 ps, slew 42.3 ps
   * - After the tree
     - setup met, hold +11.5 ps
   * - Global routing
     - setup +11.2 ps, 957 congested gcell edges (M6 619, M4 133, M2 115)
   * - Detailed routing
     - 152 violations left, 813,139 um of wire, 0 antenna violations

The tightest global-routing area was (27.4, 3.4) to (29.6, 5.7) um, at
112% of what detailed routing can fill. Detailed routing went from 7,260
violations through 1,655, 687, 221, 131 and 0 back to 152 in 50 s.

3. Cause and fix
================

All 152 violations (76 end-of-line spacing, 76 shorts, on M4) lay at
x = 153.90 um, y 77.9 to 95 um. The store write pins on the notch's west
edge end on the edge of the quarter's M4 routing blockage, which takes
their tracks. The M4 blockage now starts 0.1 um east of the notch edge,
as every blockage already starts 0.1 um above the cut.

``flow/route_gate.tcl`` now also stops detailed routing on any overflow
in the last congestion report.

4. Not checked
==============

The fixed M4 blockage was not routed in this run. Fill, the GDS and
extraction were not run.
