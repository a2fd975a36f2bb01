=====================================
R05-1: first whole sign-off run
=====================================

1. Run
======

Run ``whole1`` was the first ``signoff run signoff/rca.toml`` on the
routed design of ``route_run14`` (RTL of commit ``901ff43``), rebuilt from
an empty build folder with ``make gds ROUTE_OVERFLOW_LIMIT=1`` at commit
``512d0e4``. The layout was rebuilt for the next run while it was still
in the function checks, and the run was stopped there. It gave no figure
for gate-level simulation, RTL comparison, DRC, coverage or mutants.

2. Results
==========

The report's failing lines were these::

    FAIL  structure    4 of 6 items passed
            fail unread_input: ... htrans[0]
            fail drivers: ... scan_out[0]
    FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 13949 ... g_lane[2].u_lane.u_log_a.lead_q[5]
    ERROR power        ... Assertion failed in rca_tb.fail: scan_out not low
    ERROR ir           (the same workload run)
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 538 pins over; worst scan_en_buffer_1_0/A 0.3814 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.037957 ns, scan_in[7] to u_decision.hyp1[198]$_DFFE_PP_/SI
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 1100 crossings with no [[crossing]] entry

Lock, placement, size, grid, design, LVS, macros, parasitics, corners,
bench and routing passed.

3. Causes and fixes
===================

The following table gives each failure with its cause and fix.

.. list-table::
   :header-rows: 1

   * - Failure
     - Cause
     - Fix
   * - ``htrans[0]`` unread
     - The slave selects a transfer with ``htrans[1]`` alone, as the
       interface specification states.
     - Listed under ``[[allow]]`` with that reason.
   * - ``scan_out[0]`` with two drivers, and the register ``lead_q[5]``
       in the equivalence check
     - All 16 ``scan_out`` ports shared the synthesis tie net, which was
       named after ``scan_out[0]`` and also fed the constant register.
       The stitch took the ports off it but left its name, so the written
       netlist read it as a second driver of the port.
     - The stitch renames the tie net once no port is left on it
       (``94c1c28``).
   * - Workload run fails on the final netlist
     - The testbench held ``scan_out`` low, which is true only in the RTL.
     - The check was taken out of the testbench, and the interface
       specification now says what drives ``scan_out``. The scan shift
       simulation checks the port on the netlist.
   * - ``scan_en`` slew
     - The ``scan_en`` tree was marked dont_touch and the functional SDC
       held the port at 0, so no repair sized it.
     - The tree is released at the clock tree, where ``repair_design``
       runs once more, and the layout reads its own SDC with ``scan_en``
       free.
   * - ``scan_in[7]`` without a buffer, and its shift hold miss
     - The functional SDC did not check hold at the scan ports, and
       timing repair had removed the port's buffer.
     - The layout SDC checks hold at the scan ports from the same edges
       as shift mode, and every input port that reaches logic directly
       gets a buffer after global routing.
   * - Crossings unlisted, and in shift mode ``u_stat_xfer.dst_data`` to
       ``scan_out[14]``
     - No ``[[crossing]]`` entries yet. In the SDC the chain's clock was
       found with ``all_fanout``, which the sign-off timer lacks, so the
       two ``hclk`` chains were timed against ``clk``.
     - Reset, synchronizer and held-data entries were added. The chain's
       clock now follows from the port's index, as the stitch assigns it.

4. Not checked
==============

The run stopped before gate-level simulation, the RTL comparison, DRC,
coverage and mutants.
