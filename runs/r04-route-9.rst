=====================================
R04-9: global routing after the repairs
=====================================

1. Run
======

Run ``route_run9`` took the RTL of commit ``901ff43`` from the floorplan
through global routing. ``flow/post_global_route.tcl`` routed every net
again after the repairs, with up to 30 congestion iterations.

2. Results
==========

The route after the repairs came down to one overflowing edge by its 13th
iteration and stayed there until it stopped at the 18th. The place and
its nets were those of ``route_run8``::

    srcs: net:_3544_ net:_3672_ net:_4986_ net:g_lane\[1\].u_lane._00116_ net:net6479 net:net752 net:u_stat_xfer._0954_ net:u_stat_xfer._1093_ net:u_stat_xfer._1099_
    comment: capacity:8 usage:9 congestion:1
    bbox = (83.7900, 82.6500) - (84.3600, 83.2200) on Layer -

The table gives the figures against ``route_run8``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_run8``
     - ``route_run9``
   * - Overflowing places for the gate
     - 1
     - 1
   * - Setup at SS after global routing (ps)
     - +6.4
     - +9.6
   * - Hold at FF after global routing (ps)
     - +19.9
     - +19.3

3. Diagnosis
============

A third of the nets over the edge of bank 1 belonged to the status
crossing ``u_stat_xfer``. Without a region its cells spread wherever
rows were free, 550 of them in the channel between banks 0 and 1 and more
in the other channel, the notch strip and the west strip, so that the
status word crossed the banks on M6. The next run gives the crossing a
region over the register file, which reads it.

4. Not checked
==============

Detailed routing was not started.
