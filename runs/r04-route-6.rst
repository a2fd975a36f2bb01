=====================================
R04-6: configuration crossing beside its registers
=====================================

1. Run
======

Run ``route_run6`` took the RTL of commit ``901ff43`` from the floorplan
through global routing, with two changes against ``route_run5``.

2. Changes
==========

- ``u_cfg_xfer`` joins the register-file region, whose configuration
  registers feed it bit for bit. The region is sized for both at 50%
  density and spans x 31 to 58 um.
- The rows under the lowest L-LTF macro (the corner under the column)
  carry a soft blockage, so that the wires between the register file and
  the west strip find them free.

3. Results
==========

The table compares the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_run5``
     - ``route_run6``
   * - Overflowing places after repair
     - 77
     - 26
   * - Places in the south-west corner
     - 56
     - 1
   * - Setup at SS after global routing (ps)
     - +20.2
     - +16.3
   * - Hold at FF after global routing (ps)
     - +18.4
     - +19.7

4. Diagnosis
============

Most of the 26 places lay on gcells cut by the west edges of the store
banks (x 57.0, 83.8, 118.0 and 128.3 um), where M6 is the only horizontal
layer, and in the strip under the store. For example::

    comment: capacity:7 usage:8 congestion:1
    bbox = (83.7900, 68.9700) - (84.3600, 69.5400) on Layer -

5. Not checked
==============

Detailed routing was not started.
