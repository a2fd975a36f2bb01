===================================
R22: power closure of rca6
===================================

1. Measures
===========

Release 1.3 left ``rca6`` at 53.120 mW on the workload against at most
53.1 mW (``clean13``, final DEF ``2413a608``). A rebuild of placement and
the tree moves the tree's power by a few tenths of a milliwatt (R19), so
the measures that rebuild the layout went into one build, and the measures
that keep the tree were applied to that routed database. The table gives
each measure with the line of ``make power-breakdown`` on ``clean13`` that
called for it.

.. list-table::
   :header-rows: 1

   * - No.
     - Measure
     - Kind
     - Line that called for it
   * - 4
     - Stream data register ``u_estimator.tdata_q`` behind a clock gate
       (``u_estimator.u_cg_stream``) opened by ``fft_tvalid``
     - RTL, ``eco/rca6/power.patch``
     - ``u_estimator.tdata_q  96  0.163  1120  15.8``, the only register
       group clocked in every cycle, with a beat in 31.7% of the cycles
   * - 5
     - Higher threshold on cells with slack to spare after the routed
       repair, down to its 25 ps setup margin (``flow/power_recovery.tcl``)
     - layout, ``rca6`` only (``POWER_RECOVERY_rca6``)
     - flip-flops 0.043 mW and other logic 0.061 mW of leakage at TT, and
       the lower internal power of RVT cells
   * - none
     - Spare grid of 12 by 6 cells for ``rca6``'s outline
       (``SPARE_PITCH_rca6 = 28``)
     - layout
     - none: the trial wiring of a change from the spares failed (R17), and
       this release closes it

The numbers are those of R18, section 5. Measure 6 of R18 (status sent only
when it changes) was dropped, because after a fabric reset with the core
idle it would leave ``STATUS`` and ``LAST`` at 0 until the next decision.
The bench case that shows this is in R24. Measure 7 (fewer hold buffers)
was not taken, since the goal was met with 0.52 mW to spare, and the hold
buffers are counted in R23.

2. Runs
=======

Every layout run started from an empty layout folder at 4 threads, with
the derivative's copy of the sources at commit ``f4810c8`` (the stream
gate). The sign-off runs were ``signoff run signoff/rca6.toml --only ...``,
each with its own output folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Result
   * - ``rca6_p6a``
     - commit ``d640a60``: spare grid and recovery
     - stopped at the route gate: 1 place one track over the adjusted
       capacity at (160.2, 79.8) um, 0 edges short of tracks, limit 0
   * - ``rca6_p6b``
     - as ``rca6_p6a``, 15% of M3 kept back for ``rca6`` in place of 20%
       (commit ``03859a4``)
     - stopped at the route gate: 1 place at (119.7, 13.7) um, in lane 2
       beside the decision unit
   * - ``rca6_p6``
     - commit ``d57f073``: the M3 setting taken back, and a route gate
       limit of 1 for ``rca6``
     - GDS, final DEF ``3731f7ab``, detailed routing with no violation
   * - ``rca6_p6n``
     - as ``rca6_p6``, with ``POWER_RECOVERY_rca6=0`` on the command line
     - GDS, final DEF ``15df8919``

Before ``rca6_p6b``, eight global routes of ``rca6_p6a``'s routed
database, in the flow's session with its constraints, were judged. With
the flow's reserves, 60 iterations or a timing weight of 0 they ended with
2 places, with 15 or 17% on M2 to M4 with 2 and 4, with 0% on M7 or 5% on
M5 to M7 with 1, and with 15% on M3 alone with none. In the whole flow that
last setting left one place again, elsewhere (``rca6_p6b``). The places
move with any change and no setting removed them, so the setting was taken back
(commit ``33b07c8``) and ``ROUTE_OVERFLOW_LIMIT_rca6`` is 1. In
``rca6_p6`` the one place is that of ``rca6_p6a``, at the inner corner of
the L (R26), and detailed routing cleared it. ``rca6_p6`` and ``rca6_p6n``
are the same layout up to the routed repair, and their final DEFs differ
only in the masters that the recovery swapped.

3. Power
========

The power check of ``so-rca6-p6`` read 52.584 mW on ``rca6_p6`` and that
of ``so-rca6-p6n`` 52.828 mW on ``rca6_p6n``::

    figures: power_mw=52.584
    PASS  power        4 of 4 items passed, 491 s

The table gives the rows of ``make power-breakdown`` in mW, with the
release's layout of record first. The stream gate is judged between
``clean13`` and ``rca6_p6n``, which also differ by the rebuilt placement
and tree, and the recovery between ``rca6_p6n`` and ``rca6_p6``.

====================================  ===========  ============  ===========
Row                                   ``clean13``  ``rca6_p6n``  ``rca6_p6``
====================================  ===========  ============  ===========
Register ``u_estimator.tdata_q``      0.163        0.075         0.075
Unit ``u_estimator``                  2.013        1.930         1.868
Unit ``u_gram``                       1.781        1.671         1.634
Flip-flops                            8.233        7.944         7.853
Clock gates                           0.024        0.026         0.026
Clock tree                            3.734        3.716         3.710
Hold and repair buffers               0.791        0.713         0.693
Other logic                           2.226        2.315         2.189
SRAM views                            5.112        5.113         5.113
SRAM estimate                         33.000       33.000        33.000
Total                                 53.120       52.828        52.584
====================================  ===========  ============  ===========

The stream register now takes 355 edges a microsecond in place of 1,120,
and the gate passes 32,768 edges for the 32,768 beats of the workload
(R24). Its unit rows saved 0.088 mW, and the gate's own branch adds 96
sinks to the tree. The rest of the 0.292 mW between ``clean13`` and
``rca6_p6n`` comes from the rebuild: the flops of ``u_gram`` fell by 0.124
mW, those of the lanes by 0.044 mW and the hold and repair buffers by
0.078 mW, while other logic rose by 0.089 mW. These rows were read and
their cause was not traced further.

The tree is given below by buffer size. The rebuilt tree has 250 fewer
buffers, almost all of them ``BUFx12f``, and draws about the same.

===================  =================  =================
Clock cell           ``clean13``        ``rca6_p6``
===================  =================  =================
``BUFx12f``          175, 0.705 mW      617, 3.369 mW
``BUFx8``            717, 2.887 mW      70, 0.174 mW
``BUFx4``            102, 0.142 mW      57, 0.167 mW
Total                994, 3.734 mW      744, 3.710 mW
===================  =================  =================

The recovery moved 4,620 of 10,052 SLVT cells and 9,860 of 18,755 LVT
cells to RVT, then 2,008 of 5,432 SLVT cells to LVT. Leakage fell from
1.038 to 0.961 mW, flops from 7.944 to 7.853 mW and other logic from 2.315
to 2.189 mW, 0.244 mW in all. The flow's setup slack at SS stayed at
+25.3 ps after the routed repair and +25.1 ps after the swaps, against a
floor of 25.0 ps, and hold at FF at +20.0 ps::

    after the repair: setup worst 25.3, total 0.0, hold worst 20.0 (ps, slow and fast corners)
    power recovery: 4620 of 10052 cells SL to R
    power recovery: 9860 of 18755 cells L to R
    power recovery: 2008 of 5432 cells SL to L
    after the threshold recovery: setup worst 25.1, total 0.0, hold worst 20.0 (ps, slow and fast corners)

4. Timing and IR drop
=====================

Run ``so-rca6-t6`` (``--only slack,electrical,clocks -j 4``) on
``rca6_p6`` passed slack (36 of 36 items) and electrical (13 of 13). Its
worst setup path at SS reads +25.3 ps, against +42.2 ps on ``2413a608``,
and its worst hold path at FF +20.0 ps::

    slack  max  setup  g_lane[2].u_lane.cross_q[23]$_DFF_P_/D  0.025306
    slack  min  hold   u_estimator.current_estimate[277]$_DFFE_PP_/SI  0.019951

R23 gives the ten worst paths of both layouts and explains the difference.
IR drop in ``so-rca6-p6`` read 1.19% (8.3 mV), as on the layout of record.

5. Energy per decision
======================

By the rule of R18, section 6, ``rca6`` takes 151.7 nJ a decision (52.584
mW, 3,231.4 cycles a decision, 893 ps), against 153.3 nJ in release 1.3.
The figure of ``rca`` is that of its release 1.2.1 record and is given
with its run in the README.

6. Not run
==========

- Hold buffers were not trimmed, and no hold buffer was removed by ECO.
- The recovery's slack floor was judged by the flow's extraction and by
  ``so-rca6-t6``. The whole sign-off of ``rca6_p6`` is the release run of
  the README.
- The stream gate and the rebuild were not separated by a layout of their
  own: the gate's saving is read on its unit rows only.
