=====================================
R03: clock tree
=====================================

1. Runs
=======

Four runs built the tree on the placed design with ``make cts``. The first
two used the RTL of commit ``7390351``, the last two that of ``b073d02``.
Their flow files were committed together in ``54d99df``.

2. Results
==========

The table gives the tree and the timing after each run. Timing uses
placement parasitics with propagated clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk latency (ps)
     - clk skew (ps)
     - Largest slew (ps)
     - Outcome
   * - ``cts_run1``
     - stock tree, placement regions kept
     - 362 to 660
     - 298
     - 460
     - 7,363 hold violations, 13 nets left without a tree, stopped
   * - ``cts_run2``
     - clusters of 24 in 40 um, BUFx4, BUFx8 and BUFx12f, M5 clock wires,
       50 ps slew aim
     - not recorded
     - 297
     - 374
     - stopped
   * - ``cts_run3``
     - regions removed before the tree
     - 390 to 413
     - 23.1
     - 42.8
     - setup met, hold +19.4 ps, store clock pins at 186 ps slew
   * - ``cts_run4``
     - a buffer of its own for each SRAM clock pin
     - not recorded
     - not recorded
     - 42.9
     - setup met, hold +20.0 ps

3. Causes and fixes
===================

In ``cts_run1`` the tree's buffers joined no placement group, so they were
kept out of every inclusive region. None of the 1,093 clock buffers lay
inside a region, and lane 3's leaf buffer stood 60 to 110 um from its
flops. Tighter clusters and a lower slew aim did not help
(``cts_run2``). ``flow/pre_clock_tree.tcl`` now removes the regions
before the tree, and the units keep their placed cells.

In ``cts_run3`` the store banks' clock pins hung on the leaf net of the
nearest flop, and saw 186 ps of slew and 539 ps of latency. Each SRAM on
``clk`` now gets a copy of that leaf buffer beside its clock pin, on the
leaf buffer's input. The L-LTF macros stay behind their own clock gate,
whose net reaches no flop.

After ``cts_run4`` the port registers lay within +12.6 ps (``clk``, mean
452.1 ps) and +9.1 ps (``hclk``, mean 330.8 ps) of the mean late arrival
of their clock's flops.

4. Not checked
==============

No run was routed, so the tree was timed with placement parasitics only.
The hold margin of the flow is 20 ps at both corners.
