=====================================
R04-5: a free strip under the store
=====================================

1. Run
======

Run ``route_run5`` took the RTL of commit ``901ff43`` from synthesis
through the tree and global routing with ``make gds``, which stopped at
the gate before detailed routing. It put the fixes below into one run,
against ``route_run4``.

2. Changes
==========

The changes follow the two hot spots and the M6 overflow of R04-4.

- A soft placement blockage 6 um high (``STORE_WIRE_STRIP``) runs under
  the whole store, and the band's regions end below it. The store's read
  bus, the broadcast to lanes 0 and 1 and the status word then find the
  strip's lower layers free, instead of M6 over the banks.
- The M6 straps take the 10.8 um pitch of the M7 straps, in place of
  5.4 um. M6 is the only horizontal layer over the SRAMs.
- Global routing keeps back 15% of M5 to M7 in place of 25%
  (``flow/global_route.tcl``). These layers hold no cell pins, and their
  straps are counted as blockages already. The placer keeps 25%.
- The AHB-Lite pins start east of the L-LTF column (at 31.8 um, was
  12.4 um), under the register file, so that their wires need not pass
  below the column.
- The register file is sized at 45% density (12 um wide, was 8 um).

A first attempt also gave both crossings a region beside the register
file. Placement stopped on it, because lane 0 was left too small: the
cells of ``u_lane_0`` filled 100.6% of their region.

That region was dropped before the run.

3. Results
==========

The table compares the last congestion report with that of
``route_run4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_run4``
     - ``route_run5``
   * - Congested gcell edges, main route (M2, M4, M6)
     - 122, 121, 668
     - 19, 40, 30
   * - Overflowing places after repair
     - 760
     - 77
   * - Setup at SS after global routing (ps)
     - +11.3
     - +20.2
   * - Hold after global routing (ps)
     - +17.5
     - +18.4

For ``route_run4`` the setup figure is the stage's own after its repair,
and hold comes from ``flow/timing.tcl`` with placement parasitics. For
``route_run5`` both come from ``flow/timing.tcl`` with global-routing
parasitics, hold at the fast corner.

4. Diagnosis
============

Of the 77 places, 56 lay in the south-west corner (x 20 to 40 um, y 0 to
20 um), at the west edge of the register file and under the L-LTF
column. The nets there were mostly the configuration registers' 108 links
into ``u_cfg_xfer``, whose cells sat in the west strip beside the column::

    violation type: Horizontal congestion
    comment: capacity:17 usage:20 congestion:3
    bbox = (33.0600, 2.8500) - (33.6300, 3.4200) on Layer -

5. Not checked
==============

Detailed routing was not started. The IR drop with the lighter M6 straps
was not computed in this run.
