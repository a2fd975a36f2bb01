=====================================
R04-10: a region for the status crossing
=====================================

1. Run
======

Run ``route_run10`` took the RTL of commit ``901ff43`` from the floorplan
through global routing, with ``u_stat_xfer`` in a region of its own over
the register file (x 31 to 55 um, y 57 to 99 um), between the L-LTF
column and the store.

2. Results
==========

The status crossing left the store's channels, but the sequencer moved
into the west strip and the corner under the L-LTF column, and the
configuration word followed it there. The gate counted 106 places, 96 of
them in the south-west corner (x 15 to 35 um, y 0 to 15 um), for example::

    comment: capacity:23 usage:26 congestion:3
    bbox = (31.3500, 2.2800) - (31.9200, 2.8500) on Layer -

The table gives the figures against ``route_run9``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_run9``
     - ``route_run10``
   * - Overflowing places for the gate
     - 1
     - 106
   * - Setup at SS after global routing (ps)
     - +9.6
     - +11.6
   * - Hold at FF after global routing (ps)
     - +19.3
     - +18.9

3. Decision
===========

The region was taken out again. The status crossing stays free, as in
``route_run9``, and the single place on the pin edge of bank 1 is left to
the M6 adjustment of the next run.

4. Not checked
==============

Detailed routing was not started.
