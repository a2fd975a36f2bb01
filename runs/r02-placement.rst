=====================================
R02: placement of the real design
=====================================

1. Run
======

Run ``ci_run4`` took the RTL of commit ``b9f0d37`` through synthesis,
floorplan, placement and placement repair with ``make ci-flow`` at 8
threads, from an empty build folder, in 7 min 27 s. The flow files were
those committed in ``54d99df``.

2. Results
==========

The table gives the figures of the placed design. Timing uses placement
parasitics and ideal clocks, with 27 ps and 75 ps of setup uncertainty and
5% derates (10% on the SRAMs).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesis
     - 66,799 cells, 13,948 registers, 17,311.8 um2 with macros
   * - Die
     - 308.88 x 154.44 um, the north-east quarter cut out
   * - Utilization of the L
     - 52.7% at the floorplan, 53.7% placed
   * - Placed cells
     - 72,862, 11,084.5 um2 of cells and 7,724.6 um2 of macros
   * - SLVT share
     - 6.1% (limit 28%)
   * - Scan
     - 16 chains, 13,948 flops, ``scan_en`` through a buffer tree
   * - Setup after global placement
     - WNS -265.1 ps, TNS -22,137.6 ps
   * - Setup after placement repair
     - WNS 0.0 ps (worst +29.2 ps), TNS 0.0 ps
   * - Hold after placement repair
     - +2.3 ps
   * - Equivalence of the placed netlist
     - equivalent, 29 s
   * - Early sign-off
     - ``SIGNOFF PARTIAL``, nothing failed

Local utilization was 63% in the register file, decision and front end
regions, 34 to 35% in lanes 0 and 1 and about 20% in lanes 2 and 3.

3. Faults and fixes
===================

The first detailed placement stopped 1,310 sites short. The
decision region had been sized as a square but given the front end's
width, which left ``u_gram`` full. The front-end column is now split in
height by area, and the lanes are split two and two around the front end.

The floorplan check then failed chains 7, 10 and 13, for example::

    chain 7 stops after u_decision.hyp2[128]

Repair had put ``CKINVDCx*`` inverters on the ``QN`` nets, and the check
followed only ``BUF``, ``INV`` and ``HB`` cells. With ``CKINV`` followed,
all 16 chains run from ``scan_in`` to ``scan_out`` in one clock each.
These inverters add inversions to the chain links, so the shift
simulation must read the netlist.

The outline height was snapped to 8 rows, which left the L at 51.8%. It is
now snapped to 2 rows, for 52.6 to 52.7%.

4. Worst paths
==============

Before any repair the worst paths were wire and fan-out, such as
``u_estimator`` ``current_kind[17]`` to ``factors[86]`` at -265.1 ps over
8 cells. After repair the tightest were the lanes' and the front end's
products, for example ``g_lane[0]`` ``dd_high[6]`` to ``cross_q[33]`` at
+29.2 ps over 14 cells.

5. Not checked
==============

Timing rests on placement parasitics and ideal clocks. The routing,
extraction and the clock tree were not part of this run.
