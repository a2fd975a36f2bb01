=====================================
R04-1: pin access to the SRAMs
=====================================

1. Run
======

Run ``route_run1`` took the clock tree of ``cts_run4`` (RTL of commit
``b073d02``) into ``make route``. It stopped in pin access, before global
routing, because 1,485 macro pins had no access point.

2. Cause and fix
================

The macros were placed with ``place_macro -exact`` on the row grid
(0.27 um), but the M4 tracks lie on a 0.048 um pitch from 0.012 um, so
the macros' M4 pins were off track. ``flow/macros.tcl`` now moves each
macro by under half a track, so that its pins lie on M4 tracks.

The table gives the pins without access before and after the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro pins without access
   * - ``route_run1``
     - 1,485
   * - ``route_run2``
     - 0

3. Not checked
==============

Nothing after pin access was run.
