=====================================
R01: first synthesis and the lane count
=====================================

The first complete RTL was synthesized at SS with RVT and LVT cells,
modules kept apart, at ``LANES`` = 4 and 6. The specification fixes
``LANES`` at whichever count comes nearer 50,000 cells.

.. list-table::
   :header-rows: 1

   * - Module
     - LANES = 4
     - LANES = 6
   * - ``rca_estimator``
     - 17,764
     - 17,585
   * - ``rca_gram``
     - 14,388
     - 14,418
   * - ``rca_lane``, all
     - 21,299
     - 31,633
   * - ``rca_decision``
     - 4,688
     - 4,665
   * - Handshakes
     - 6,110
     - 6,111
   * - ``rca_ahb``, ``rca_sequencer``, ``rca_store``
     - 4,405
     - 4,439
   * - Total
     - 68,698
     - 78,901

Four lanes come nearer, so ``LANES`` stays at 4. Both counts lie well
above the 50,000 estimate. The estimator and the front end are the large
units, with 16 squarers, the 4 x 8 estimate records and 16 scaling
multiplies between them.

After the specification review the factor codes were formed one
subchannel a cycle inside the 16-cycle budget, which saved about 1,750
cells, while the shared Gram exponent added about 1,400 in the lanes.
The same synthesis then gave 65,992 cells and 13,948 registers. The
synthesis estimate met 893 ps inside the units, and the ``dec_wake``
output missed its 490 ps budget by 1.9 ps, which is left to placement
(a flop and its inverter at the port).

Not run here: placement, which the next record covers.
