=====================================
R04-13: first detailed route and GDS
=====================================

1. Run
======

Run ``route_run13`` took the RTL of commit ``901ff43`` with the floorplan
of ``route_run9`` from the floorplan to the GDS, with
``make gds ROUTE_OVERFLOW_LIMIT=1``. The gate let the single place of
R04-12 through.

2. Results
==========

Detailed routing went from 6,423 violations through 1,358, 563, 202 and
93 to 0 in 17 s, with 769,918 um of wire and 773,050 vias. The antenna
checks after global and detailed routing found no net and no pin
violation.

Fill, the final report with extraction and the GDS merge completed.

3. Fault and fix
================

``flow/timing.tcl`` then gave +82.7 ps of setup and -22.4 ps of hold on
the routed stages, with a ``clk`` latency of 316 ps against 480 ps at
global routing. The layout tool's extraction reaches timing only through
a SPEF, which its log states, so those figures had no wires at all.

The flow's final report, which writes and reads the SPEF, gave +22.5 ps
of setup and +14.2 ps of hold. ``flow/timing.tcl`` now writes the
extraction as SPEF and reads it back. A hold repair on the routed
database, written for the false misses, was dropped again.

The table gives the figures of the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global routing
     - Routed, flow's final report
   * - Setup, worst of both corners (ps)
     - +9.6
     - +22.5
   * - Hold, worst of both corners (ps)
     - +19.3
     - +14.2
   * - Router violations
     - not applicable
     - 0

4. Not checked
==============

Timing by corner after routing, the picture and the sign-off checks
were left to the next run, with the fixed timing script.
