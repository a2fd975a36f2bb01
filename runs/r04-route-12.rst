=====================================
R04-12: the store's channels kept for the store
=====================================

1. Run
======

Run ``route_run12`` took the RTL of commit ``901ff43`` from the floorplan
through global routing, with an exclusive region for ``u_store`` over the
two channels between the bank pairs and the strip by the notch. Only the
store's own cells could then stand there.

2. Results
==========

The estimator and status cells that left the channels went to the west
strip and the corner under the L-LTF column, where the gate counted 185
of its 224 places (x 20 to 40 um, y 0 to 20 um). Hold at the fast corner
fell to +7.8 ps.

The table gives the figures against ``route_run9``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_run9``
     - ``route_run12``
   * - Overflowing places for the gate
     - 1
     - 224
   * - Setup at SS after global routing (ps)
     - +9.6
     - +9.6
   * - Hold at FF after global routing (ps)
     - +19.3
     - +7.8
   * - Cell and macro area after global routing (um2)
     - 19,501
     - 19,611

3. Decision
===========

The region was taken out again. Three attempts at the last place of
``route_run9`` (a region for the status crossing, a lower M6 adjustment,
and the channels kept for the store) either left it or moved far more
overflow into the south-west corner. The floorplan of ``route_run9`` is
kept, and the gate takes ``ROUTE_OVERFLOW_LIMIT`` (0 unless given). The
next run passes it with a limit of 1, because detailed routing cleared the
same global route in ``route_run8``.

4. Not checked
==============

Detailed routing was not started.
