=============================================
R25: survivors of rca6's default mutant draw
=============================================

1. Draw
=======

Release 1.3.1 puts the stream data register ``u_estimator.tdata_q`` of
``rca6`` behind the clock gate ``u_estimator.u_cg_stream`` (the
derivative's power patch). The architecture, section 10.6, expected this
to redraw the default mutant sample, so the survivors of release 1.3 were
to be answered again on the final RTL, as ``rca``'s are (run record R13).
The mutant check of sign-off was run on the copy that ``make
derivative-copy`` writes. Its draw is the same 50 mutants as in
``clean13`` (release 1.3): every change is the same, with the lines of
``rca_estimator.sv`` after the new gate 17 higher, and no mutant lies in
the new gate. Every verdict is also the same. The gate held open is
therefore not a survivor but a bad input of the clock-edge test, which now
counts that gate's edges against valid beats (run record R24).

The table gives both survivors. Each is kept as a patch on the
derivative's copy in ``tests/mutants``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Port or register
     - Answer
     - Shown by
   * - 90
     - ``rca_lane.sv:47``, ``!reset_n`` inverted in the enable of lane 4's
       clock gate: the gate is open in every cycle outside reset
       (``rca6_m090.patch``)
     - no, the lane's flops load only data that no valid stage reads, as
       for mutant 24 of ``rca``'s second draw
     - clock-edge count
     - ``make mutant-rca6-edges``: 37,550 edges without work in lane 4
   * - 93
     - ``rca_handshake.sv:116``, ``!dst_reset_n`` stuck at 1 in the capture
       gate of ``u_cfg_xfer``: ``config_held`` follows the held word one
       ``clk`` edge after every load (``rca6_m093.patch``), the function
       of ``rca``'s mutant 92
     - only through a ``pkt_start`` accepted in the windows that the
       interface leaves free (S02)
     - proof by the open miter of R13, section 6.2, on ``rca6``'s top
     - ``make mutant-rca6-m093-miter``: proved in eight slices, and the
       difference found in frame 59 or 85 with either window left out

2. Clock-edge case
==================

The clock-edge verdict expects the lanes of the top's default ``LANES``,
but the mutant cases called it without a file list or top, so it read
``rtl/`` and expected the four lanes of ``rca``. On mutant 90 of ``rca6``
that call stops before any count is judged::

    CLOCK EDGES FAIL: unit counters ['g_lane[0].u_lane', 'g_lane[1].u_lane', 'g_lane[2].u_lane',
    'g_lane[3].u_lane', 'g_lane[4].u_lane', 'g_lane[5].u_lane', 'u_decision', 'u_estimator',
    'u_estimator.u_cg_stream'], expected ['u_estimator', 'u_decision', 'g_lane[0].u_lane',
    'g_lane[1].u_lane', 'g_lane[2].u_lane', 'g_lane[3].u_lane']

Every mutant case now gives the verdict the mutant copy's own file list
and ``MUTANT_TOP`` (``rca`` by default, ``rca6`` for the derivative's
cases). ``make mutant-rca6-edges`` writes the copy, applies mutant 90,
runs the workload and requires the workload to pass and lane 4 to show
edges without work. The table gives the units of ``rca6`` on the copy and
on the mutant (the workload, seed 1, 103,406 core cycles).

===========================  ========  =================  ==================
Unit                         Busy      Edges, the copy    Edges, mutant 90
===========================  ========  =================  ==================
``u_estimator``              34,331    34,331             34,331
``u_decision``               896       896                896
``g_lane[0]`` to ``[3]``     65,856    65,856             65,856
``g_lane[4]``                65,856    65,856             103,406
``g_lane[5]``                33,088    33,088             33,088
``u_cg_stream``              32,768    32,768             32,768
===========================  ========  =================  ==================

The copy passes (``make LEVEL=rca6 clock-edges``, ``CLOCK EDGES PASS``).
The mutant fails with one error, 103,406 less 65,856::

    ERROR: unit g_lane[4].u_lane has 37550 clock edges without work
    CLOCK EDGES FAIL: 1 error

3. Window proof
===============

``tests/mutants/proofs.mk`` now takes the copy, the top and the mutant as
arguments of one rule. ``make mutant-m092-miter`` runs it on release
1.2.1's copy with ``rca`` and ``m092``, and expands to the same commands as
before. ``make mutant-rca6-m093-miter`` runs the same miter, cuts and
windows on the derivative's copy with ``rca6`` and ``rca6_m093``. The cut
removes the lanes, so both miters are of the same size: 2,792 latches and
flip-flops for bits 63 to 0, of which 580 remain after merging in each.
The table gives the runs at ``f08a404``. The first runs gave the same
invariants and frames, in 1,119 s and 846 s.

=============================  =========================  =========================
Job                            ``rca``, mutant 92         ``rca6``, mutant 93
=============================  =========================  =========================
Eight slices, both windows     each proved, invariants    each proved, invariants
                               of 3,543 to 8,109 clauses  of 2,789 to 6,419 clauses
                               over 375 to 580 registers  over 384 to 580 registers
PDR time of a slice            69 to 167 s                38 to 127 s
Commit window left out         differs, frame 57          differs, frame 59
Fabric reset window left out   differs, frame 80          differs, frame 85
Target, wall time              1,044 s                    816 s
=============================  =========================  =========================

The ``rca`` column is R13's result again: R13 gave the same clause and
register ranges and frames 57 and 80, with 71 to 178 s a slice and 18 min
19 s for the target. PDR found the differences of ``rca6`` in other
frames than those of ``rca``. Their traces were not read back in a
simulation, so the cause of the two frames was not looked into.
The first cycle of a core reset rests on the argument of R13, section 6.2,
which holds for ``rca6`` as well, since the lanes' rate registers and the
decision unit are the same RTL.

4. Runs
=======

Every run used 4 threads or fewer, pinned to four cores. ``so-mut6``
was made at ``03859a4``, and the first runs of the make targets on the same
base with the changes of this record. The changes were then put on top of
``40f1683``, which adds the bench case and the stream counter of R24, and
every run was made again at ``f08a404``. The copy's RTL has the same
checksums at both. The table gives the runs at ``f08a404``.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - ``so-mut6b``
     - ``make derivative-copy``, then ``signoff run signoff/rca6.toml
       --only mutants -j 4 --out build/so-mut6b``
     - ``PASS mutants``, 100% and 90% (18 of 20), survivors 90 and 93,
       376 s; ``so-mut6`` at ``03859a4`` gave the same verdicts, 313 s
   * - ``edges6``
     - ``make LEVEL=rca6 clock-edges``
     - ``CLOCK EDGES PASS``, counts as in section 2
   * - ``edges6-m090``
     - ``make mutant-rca6-edges``
     - passed: the workload passed and the test failed on lane 4
   * - ``m093-miter``
     - ``make mutant-rca6-m093-miter``
     - passed, section 3
   * - ``m092-miter``
     - ``make mutant-m092-miter``
     - passed, section 3
   * - ``eco-cases``
     - ``make mutant-eco-cases``
     - passed: the five bench cases failed with their messages, and
       mutants 0, 24, 100 and 110 with 101,772, 37,478, 32 and 135,142,
       as in R13
   * - ``edges-cases``
     - ``make mutant-edges-cases``
     - passed: mutant 109 with 111,526 edges without an access on each
       L-LTF macro and ``bank_gate_open`` with 104,102 on ``u_bank_0``,
       as in S04
   * - ``m090-cause``
     - ``make mutant-m090-cause``
     - passed: ``LAST.WAKE_CAUSE`` 01101 on the copy and 00101 on the
       mutant, as in R13

For each of the six clock-edge cases of ``rca`` the verdict was also
written from the same simulation log by the call without a file list or
top, and both outputs were byte for byte equal.

5. Not run
==========

The bench cases of R24 (``make mutant-rca6-cases``), ``make
mutant-eco-miter`` and ``make mutant-eco-proofs`` were not run, since their
recipes did not change. ``make mutant-edges``, the single case whose
verdict call changed as the others did, was not run by itself. No other sign-off check was run. The clock-edge runs used one seed
of the workload in the simulator. The miter of mutant 93 covers the
functional mode's clock ratio and a start from all zeros, as R13's does.
Both survivors stay survivors in the sign-off count, because their answers
lie outside the bench, and the draw meets its bars without them.
