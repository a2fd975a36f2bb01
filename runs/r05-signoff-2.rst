=====================================
R05-2: second whole sign-off run
=====================================

1. Run
======

Run ``whole2`` was the whole sign-off on ``route_run15``, which took the
RTL of commit ``901ff43`` to GDS with the flow and constraints of commit
``2b9a24f`` (layout SDC, ``scan_en`` repair, input buffers, crossing
entries). It took 38 min 53 s at ``-j 4``.

2. Results
==========

Setup at SS had 22.2 ps of slack and hold at FF 14.8 ps, the static IR
drop was 1.77% (limit 2%), and the workload drew 62.4 mW, 47.6 mW of it in
the SRAMs. Electrical, slack, crossings, power, IR drop, DRC, LVS,
coverage (99.5% of lines, 98.7% of branches) and mutants (100% and 90%)
passed. These failed::

    FAIL  structure    6 of 7 items passed
            fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
    FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 13949 ...: g_lane[2].u_lane.u_log_a.lead_q[5]
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: fails from seed1, seed2, seed3, ones:
            ... dec_valid without a packet in its passes (model state STATE_IDLE, ...)
    FAIL  rtl          5 of 6 items passed
            fail registers: 1 of 13949 registers' next states differ from the RTL: ...lead_q[5]
    ERROR record       runs/signoff.csv has no row for rca

3. Causes and fixes
===================

The tie net of ``scan_out`` kept its name, because the stitch compared it
with each port's name in turn, while the net carried the name of
``scan_out[0]`` and the last port to leave it was ``scan_out[15]``. The
stitch now renames any such net once no port is left on it (``94c1c28``).
Run ``route_run16`` rebuilt the layout with that fix alone, and its timing
report equalled that of ``route_run15``.

Every gate-level run failed in its first cycles. The netlist starts from a
random state or from all ones, and the testbench took a ``dec_valid`` that
this state raised before the first reset as a decision. The testbench now
judges decisions only after the first core reset has ended (``7f44dc2``).
Run ``gs1`` (``--only bench,gatesim`` on the netlists of ``route_run15``)
then passed 24 of 24.

With ``scan_en`` timed in the layout, placement repair drives the
``scan_en`` tree through inverter pairs, 10 levels deep. The floorplan
check followed only buffers and failed every scan flop. It now follows
inverters and fails a flop that the tree reaches inverted
(``be3eec6``).

4. Not checked
==============

The record check needs the figures of a whole run, which the next run
writes with ``--record``.
