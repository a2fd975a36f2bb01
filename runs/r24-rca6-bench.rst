==========================================
R24: rca6 bench case and stream gate edges
==========================================

1. Fabric reset with the core idle
==================================

The status crossing of ``rca`` sends the core's status word whenever it is
idle, so the status registers show the core's status again at most 8
``clk`` plus 12 ``hclk`` cycles after a fabric reset (the specification,
section 7.3). A crossing that sends only on a change was one of the power
measures of release 1.3.1. It leaves ``STATUS`` and ``LAST`` at 0 after a
fabric reset of an idle core until the next decision (design review, R29),
and the architecture, section 10.6, drops it. The locked bench reads the
status only after a decision, or accepts 0 during a fabric reset, so it
could not see the difference.

The derivative's bench patch adds the case ``fabric_reset_idle``. It runs
three packets of the workload's kind, waits until the core is idle and
reads ``STATUS`` (``0b101``) and ``LAST`` (the last decision) once. It then
holds ``hresetn`` low for 6 ``hclk`` cycles with ``rst_n`` high, waits 8
``clk`` and 12 ``hclk`` cycles after ``hresetn`` rises, and reads both
registers once more. ``STATUS.STAT_VALID`` and ``STATUS.CORE_READY`` must
be 1 and ``LAST`` must equal the model's word. ``CFG_BUSY`` is not
checked, because the defaults pushed by the reset may still be in flight.
The case is selected by ``+test=fabric_reset_idle``. The bench already has
the twelve runs that sign-off allows, so the ``fabric_reset`` run also ends
with the same case, and sign-off's bench and mutant runs carry it.

The mutant ``tests/mutants/status_on_change.patch`` changes the copy's
``u_stat_xfer`` to send only when the status word differs from the last
one sent, and once after each core reset. ``make mutant-rca6-cases``
requires both runs to fail on it with the new check. The bench of the
previous commit passed the mutant in its ``fabric_reset``, ``core_reset``
and ``workload`` runs::

    MISMATCH at 9684.064 ns: LAST after a fabric reset with the core idle: expected 196803 (0x300c3), got 0 (0x0)
    MISMATCH at 60129.064 ns: STATUS.STAT_VALID after a fabric reset with the core idle: expected 1 (0x1), got 0 (0x0)
    MISMATCH at 60136.564 ns: LAST after a fabric reset with the core idle: expected 1311117 (0x14018d), got 0 (0x0)

2. Stream gate in the clock-edge test
=====================================

Release 1.3.1 puts the stream data register ``u_estimator.tdata_q`` behind
the clock gate ``u_estimator.u_cg_stream``, opened by ``fft_tvalid``. A gate
held open changes only power. Where a level's RTL instantiates that gate,
the clock-edge test (run record S04) now also compiles a counter of the
register's gated clock against the core cycles with ``fft_tvalid`` high,
and expects it among the gated units. ``rca`` has no such gate, so its file
list, counters and verdict are unchanged. For ``rca6``,
``make LEVEL=rca6 case-clock-edges`` also ties the gate's enable to 1
(``tests/cases/clock_edges/stream_gate_open.patch``) and requires the
test to fail on that unit.

The table gives the stream gate's counts on the workload (seed 1, 32
packets, 103,406 core cycles after reset).

=======================  ===========  =======  ==========  ======  =======
Input                    Valid beats  Edges    Idle edges  Missed  Verdict
=======================  ===========  =======  ==========  ======  =======
``rca6`` copy            32,768       32,768   0           0       PASS
Gate enable tied to 1    32,768       103,406  70,638      0       FAIL
=======================  ===========  =======  ==========  ======  =======

The 32,768 beats are the 1,024 beats of the two training symbols of each
of the 32 packets. The bad input also passed the workload run.

3. Runs
=======

Every run used the files of commit ``994e58f`` and the copy that
``make derivative-copy`` wrote from them. The simulator ran with at most
two threads. The table lists the runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - ``tb1``
     - the simulator on the copy's bench, ``+test=fabric_reset_idle``
     - ``BENCH PASS``, three decisions, latency 2,102 cycles each
   * - ``so-tb-bench``
     - ``signoff run signoff/rca6.toml --only bench -j 1 --out build/so-tb-bench``
     - ``PASS bench``, 16 of 16 items, latency 2,102 cycles (minimum and
       maximum 2,102), 115 s
   * - ``so-tb-design``
     - ``signoff run signoff/rca6.toml --only design -j 1 --out build/so-tb-design``
     - ``PASS design``, 14 of 14 items
   * - ``m-status``
     - ``make mutant-rca6-cases CHECK_THREADS=2``
     - both runs ``BENCH FAIL`` with the expected message, as required
   * - ``m-status-locked``
     - the mutant with the bench of commit ``d640a60``, runs
       ``fabric_reset``, ``core_reset``, ``workload``
     - all three ``BENCH PASS``, not caught
   * - ``edges6``
     - ``make LEVEL=rca6 clock-edges CHECK_THREADS=1``
     - ``CLOCK EDGES PASS``, every macro and unit without idle edges or
       missed cycles
   * - ``edges6-cases``
     - ``make LEVEL=rca6 case-clock-edges CHECK_THREADS=1``
     - both bad inputs failed as required (79,854 idle edges on each store
       bank, 70,638 on the stream gate)
   * - ``edges-rca``
     - ``make clock-edges CHECK_THREADS=1``, on commit ``d640a60`` and on
       ``994e58f``
     - ``CLOCK EDGES PASS`` both times, the verdict's table identical line
       for line and the simulation logs identical but for the source path
   * - ``edges-rca-cases``
     - ``make case-clock-edges CHECK_THREADS=1``
     - failed as required, 104,102 idle edges on each store bank, as in S04
   * - ``x6-rtl``
     - ``make LEVEL=rca6 xcheck-rtl CHECK_THREADS=1``
     - ``XCHECK PASS``, 0 of 92 words unknown or wrong after the fabric
       reset and with the core ready

4. Not run
==========

Sign-off's coverage and mutant checks were not run on the new bench, so
the default draw of ``rca6`` was not redrawn. The new case ran in the
simulator and, inside the ``fabric_reset`` run, in sign-off's Verilator
bench, but not on a netlist. ``make LEVEL=rca6 checks`` and ``check-cases``
were not run as a whole, and the four-state check was not run on the final
netlist, which release 1.3.1 has not built yet. The clock-edge test ran with
one seed. No power figure was taken.
