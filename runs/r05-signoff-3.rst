=====================================
R05-3: whole sign-off run of record
=====================================

1. Run
======

Run ``whole3`` was ``signoff run signoff/rca.toml --record`` at ``-j 4``
on ``route_run16``, with the sources of commit ``0511f56``. Run
``route_run16`` took the RTL of commit ``901ff43`` from an empty build
folder to GDS with the flow of commit ``94c1c28``, which is unchanged
since. The run took 43 min 0 s and wrote its figures to
``runs/signoff.csv``.

2. Results
==========

The verdict was::

    SIGNOFF PASS rca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table gives its main figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS, TT, FF (ps)
     - +22.2, +161.4, +219.0
   * - Hold slack, ``func``, SS, TT, FF (ps)
     - +37.2, +24.9, +14.8
   * - Setup and hold slack, ``shift``, worst corner
     - +5.23 ns, +14.8 ps
   * - Clock skew, port registers against the mean arrival, clock slew
     - 39.8 ps, 20.3 ps, 26.4 ps
   * - Cells, synthesized and routed
     - 66,792 and 79,447
   * - Cell and macro area
     - 11,668.0 um2 and 7,724.6 um2
   * - Wire
     - 760,333 um
   * - Power on the workload run
     - 62.4 mW, of which 47.6 mW in the SRAMs
   * - Static IR drop, worst rail
     - 1.77% (12.4 mV)
   * - DRC violations
     - 0
   * - Coverage, lines and branches
     - 99.5% and 98.7%
   * - Mutants, all and control
     - 100% and 90%, survivors 92 and 110
   * - Decision latency on the workload run
     - 3,124 cycles

The project's own checks ran on the final netlist of ``route_run16`` with
``make checks clock-figures``. The four-state reset check read no unknown
output on the RTL or the netlist, all 16 chains shifted their patterns
(879 or 878 flops on ``clk``, 822 or 821 on ``hclk``), and SLVT cells were
8.63% of 79,447.

3. Clean rebuild
================

Run ``clean1`` was ``make signoff THREADS=8`` in a fresh clone of commit
``05a64ea`` with an empty build folder. It rebuilt the layout to GDS, ran
the whole sign-off and then the own checks on the final netlist, in
22 min 17 s, and exited 0::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rca: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS: XCHECK (build/checks/xcheck_rtl/sim.log)
    PASS: XCHECK (build/checks/xcheck_netlist/sim.log)
    PASS: SCAN (build/checks/scan/sim.log)
    VT SHARE PASS: SLVT 8.63% of 79447 cells, limit 28%

The record check found every main figure within 2% of ``whole3``, so the
rebuilt layout matches the judged one. That clone had no locked copy
beside it, so the lock check was not applicable there. It passed in
``whole3``.

4. Not checked
==============

The SRAM timing views are typical only, so the paths that touch them, their
power and the IR drop are estimates. The kit has no LVS deck, so LVS traced
the metal and vias to the cells' pins without extracting devices. The kit
has no antenna rules, so the antenna check had nothing to judge.
