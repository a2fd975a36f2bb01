=====================================
R04-11: M6 held back less
=====================================

1. Run
======

Run ``route_run11`` repeated ``route_run9`` with 5% of M6 held back in
global routing, in place of 10%.

2. Results
==========

The gate counted the same single place, with the same capacity::

    comment: capacity:8 usage:9 congestion:1
    bbox = (83.7900, 82.6500) - (84.3600, 83.2200) on Layer -

The table gives the figures against ``route_run9``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_run9``
     - ``route_run11``
   * - Overflowing places for the gate
     - 1
     - 1
   * - Setup at SS after global routing (ps)
     - +9.6
     - +9.6
   * - Hold at FF after global routing (ps)
     - +19.3
     - +19.3

3. Decision
===========

The adjustment does not reach this gcell, whose capacity stays at 8
tracks, so M6 goes back to 10%. The nets over it run between cells of
other units that sat in the channels between the banks, for example
``net752`` from ``rebuffer767`` at (123.3, 82.9) um to ``rebuffer768`` at
(50.2, 80.2) um, and three nets of ``u_stat_xfer`` from channel to
channel. The next run keeps the channels for the store alone.

4. Not checked
==============

Detailed routing was not started.
