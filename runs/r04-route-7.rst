=====================================
R04-7: a wider strip under the store
=====================================

1. Run
======

Run ``route_run7`` took the RTL of commit ``901ff43`` from the floorplan
through global routing, with the strip under the store raised from 6 um
to 8 um.

2. Results
==========

The table compares the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_run6``
     - ``route_run7``
   * - Overflowing places after repair
     - 26
     - 20
   * - Congested gcell edges on M6, main route
     - 19
     - 22
   * - Setup at SS after global routing (ps)
     - +16.3
     - +16.0
   * - Hold at FF after global routing (ps)
     - +19.7
     - +19.7

3. Diagnosis
============

Eleven of the 20 places lay on the gcells over the west edge of bank 1
(x 83.8 to 84.4 um, y 74 to 101 um), one track over each. Bank 1 has its
pins on that edge. Over the banks M2 to M4 are obstructed, so M6 alone
carries the horizontal wires, and the nets there were mostly the read data
of banks 0 and 1 on their way to the front end. The strip itself no
longer overflowed, so it stays at 8 um.

4. Not checked
==============

Detailed routing was not started.
