=================================================
R23: setup margin and top-level buffers of rca6
=================================================

The layout of record of ``rca6`` (final DEF ``2413a608``, leaf clusters of
40 sinks within 60 um) reads +42.2 ps of setup slack at SS, while the layout
before it (``239b5001``, clusters of 32 within 50 um, the same RTL and
placement) read +26.4 ps. Architecture, section 10.6, asks for that swing to
be explained by its paths, and for the top-level buffers outside the clock
tree (18,483 in ``rca6``, 0.79 mW in sign-off's power report) to be counted
by kind, with the hold buffers split by the pin that they drive.

1. Cause
========

The swing comes from the data paths, not from the clock tree. The third
layout was bound by two groups of endpoints: the FFT stream inputs into
``u_estimator.tdata_q`` and the estimator's squarer
(``u_estimator.difference_square_q``). On the layout of record the same
endpoints read +70.0 to +111.9 ps. Their capture clocks arrive within 9 ps
of each other on the two layouts (384.4 to 400.9 ps), and for the squarer the
clock term (capture less launch plus the pessimism removal) is even 14.1 ps
worse on the layout of record. What differs is the data path:

- ``fft_tdata[15]`` to ``tdata_q[15]`` runs through five hold buffers of
  about 40 ps each on the third layout and through three on the layout of
  record. The two extra ones were added by the hold repair after global
  routing (``hold22821``, ``hold23721``), and they cost 80.9 ps of the
  setup path. The hold repair of that stage inserted 1,869 buffers on the
  third layout and 1,281 on the layout of record.
- The squarer's path to ``difference_square_q[74]`` has 19 cells on the
  third layout (794.7 ps) and 16 on the layout of record (727.4 ps). The
  placement is the same (placed DEF ``19fe6c2f`` in both), so the difference
  lies in how the repair after the tree rebuilt and sized that logic.

Both layouts share the endpoints that bound the layout of record (lane 0's
``cc_high``, lane 3's ``ab_high``, the Gram products and the L-LTF reads into
the estimator), within 18 ps of each other. The layout of record is bound by
a read of the L-LTF macro ``u_ltf_ram_2``, whose clock pin sits behind the
L-LTF clock gate and arrives 74.0 ps after the capture register's (late
against early arrival). The
+42.2 ps therefore rest on no useful skew of the tree. They are a margin of
the data paths that the next tree and repair can give back, as the release
1.3.1 layout shows (section 2.3).

2. Worst setup paths
====================

Every table comes from ``make LEVEL=rca6 worst-paths`` (commit ``df98200``)
in one OpenROAD session in ``func`` at SS, with the SPEF that
``flow/extract.tcl`` wrote for the final DEF in its own flow run, as the
routed views time it. Times are in ps. Launch is the late arrival at the
launching clock pin, capture the early arrival at the capturing one, without
the edge. CRPR is the clock reconvergence pessimism removal, and the
uncertainty is 27.0 ps on every path. A port launches at 0, and its input
delay (490 ps for the FFT stream) is part of the data column.

2.1 Layout of record
--------------------

Run ``wp-record`` on ``2413a608`` read the worst slack that sign-off's run
``clean13`` read (+42.17 ps) on the same endpoint. The ten worst paths are
listed below.

====  =====  ======  =======  =====  =====  ==================================================================
Rank  Slack  Launch  Capture  Data   CRPR   Start point and end point
====  =====  ======  =======  =====  =====  ==================================================================
1     42.2   470.5   396.5    750.4  20.9   ``u_estimator.u_ltf_ram_2`` ``rd_out[4]`` to ``difference_q[50]``
2     42.8   459.7   391.4    779.2  59.9   ``g_lane[0]`` ``c_q[7]`` to ``cc_high[25]``
3     47.3   453.6   390.7    775.3  46.4   ``g_lane[3]`` ``a_q[10]`` to ``ab_high[19]``
4     48.7   459.8   391.2    773.1  59.9   ``g_lane[0]`` ``dd_low[0]`` to ``cross_q[31]``
5     51.4   469.5   394.1    740.5  20.9   ``u_estimator.u_ltf_ram_0`` ``rd_out[12]`` to ``sum_q[24]``
6     52.5   453.6   390.8    764.7  46.4   ``g_lane[3]`` ``a_q[10]`` to ``ab_high[22]``
7     52.7   462.9   398.5    767.4  50.5   ``u_gram`` ``tim_q[51]`` to ``product_q[377]``
8     52.9   459.7   391.6    785.3  59.9   ``g_lane[0]`` ``c_q[7]`` to ``cc_high[24]``
9     53.3   463.4   398.9    778.8  50.5   ``u_gram`` ``channel_q[99]`` to ``tim_q[66]``
10    54.1   465.5   397.7    767.8  57.8   ``u_gram`` ``channel_q[35]`` to ``tim_q[28]``
====  =====  ======  =======  =====  =====  ==================================================================

2.2 Third layout
----------------

The third layout was rebuilt as run ``r23-third`` from commit ``f657b66``
with ``CTS_CLUSTER_SIZE_rca6=32 CTS_CLUSTER_DIAMETER_rca6=50`` on the command
line (``make derivative-copy derivative-synth`` and ``make LEVEL=rca6 gds``
at the pinned 4 threads, 16 min), and its final DEF has the SHA-256
``239b5001...86e11a2`` of run ``so-rca6-p3`` (R19, section 3). Its flow
summary read +26.4 ps of setup at SS and +20.3 ps of hold at FF, as R19 gives.
Run ``wp-third`` gave these paths.

====  =====  ======  =======  ======  =====  ==================================================================
Rank  Slack  Launch  Capture  Data    CRPR   Start point and end point
====  =====  ======  =======  ======  =====  ==================================================================
1     26.4   456.4   384.9    794.7   61.2   ``u_estimator`` ``difference_q[26]`` to ``difference_square_q[74]``
2     27.4   0.0     396.6    1214.3  0.0    ``fft_tdata[15]`` to ``u_estimator.tdata_q[15]``
3     27.5   0.0     396.5    1216.1  0.0    ``fft_tdata[61]`` to ``u_estimator.tdata_q[61]``
4     27.6   456.4   385.2    795.2   61.2   ``u_estimator`` ``difference_q[26]`` to ``difference_square_q[71]``
5     28.5   0.0     396.7    1215.5  0.0    ``fft_tdata[62]`` to ``u_estimator.tdata_q[62]``
6     28.9   0.0     396.7    1214.8  0.0    ``fft_tdata[60]`` to ``u_estimator.tdata_q[60]``
7     29.9   0.0     396.6    1212.0  0.0    ``fft_tdata[14]`` to ``u_estimator.tdata_q[14]``
8     30.5   0.0     396.7    1211.6  0.0    ``fft_tdata[63]`` to ``u_estimator.tdata_q[63]``
9     31.3   447.2   385.2    808.2   54.7   ``g_lane[3]`` ``c_q[2]`` to ``cc_low[25]``
10    31.7   456.4   384.4    785.1   54.3   ``u_estimator`` ``difference_q[26]`` to ``difference_square_q[72]``
====  =====  ======  =======  ======  =====  ==================================================================

The 20 endpoints of both tables were then timed on both layouts
(``WORST_TO``, runs ``wp-same-record`` and ``wp-same-third``). The table
gives a few of them, the third layout first. The clock term is the capture
arrival less the launch arrival plus CRPR.

=====================================  ============  ==============  ================  ==============
End point                              Slack         Capture         Clock term        Data
=====================================  ============  ==============  ================  ==============
``difference_square_q[74]``            26.4 / 82.3   384.9 / 393.3   -10.3 / -24.4     794.7 / 727.4
``tdata_q[15]``                        27.4 / 111.9  396.6 / 400.9   +396.6 / +400.9   1214.3 / 1133.4
``tdata_q[60]``                        28.9 / 71.6   396.7 / 396.2   +396.7 / +396.2   1214.8 / 1175.4
``difference_q[50]``                   50.5 / 42.2   387.7 / 396.5   -46.5 / -53.1     748.5 / 750.4
``g_lane[0].u_lane.cc_high[25]``       60.6 / 42.8   393.1 / 391.4   -8.4 / -8.4       760.9 / 779.2
``g_lane[3].u_lane.ab_high[19]``       42.6 / 47.3   383.6 / 390.7   -19.5 / -16.5     776.7 / 775.3
=====================================  ============  ==============  ================  ==============

2.3 Release 1.3.1 layout
------------------------

The release 1.3.1 layout (final DEF ``3731f7ab``, built from commit
``33b07c8`` with the stream gate, the spare grid of 12 by 6 and the
threshold recovery) was timed the same way in run ``wp-new``. The threshold
recovery raises thresholds on paths with slack down to the routed repair's
25 ps floor, so its worst paths stand in a wall at +25.3 to +25.4 ps, and
its tree arrives about 20 ps earlier than the record's.

====  =====  ======  =======  ======  =====  ==================================================================
Rank  Slack  Launch  Capture  Data    CRPR   Start point and end point
====  =====  ======  =======  ======  =====  ==================================================================
1     25.3   440.0   373.8    786.7   47.0   ``g_lane[2]`` ``dd_low[9]`` to ``cross_q[23]``
2     25.3   425.6   360.1    803.7   55.0   ``g_lane[3]`` ``pass_q[3]`` to ``a_q[11]``
3     25.4   0.0     381.4    1200.9  0.0    ``fft_tdata[61]`` to ``u_estimator.tdata_q[61]``
4     25.4   433.6   370.0    792.3   50.4   ``g_lane[0]`` ``c_q[1]`` to ``cc_high[19]``
5     25.4   433.2   367.4    797.3   57.8   ``g_lane[0]`` ``dd_low[0]`` to ``cross_q[26]``
6     25.4   436.5   374.3    800.9   53.5   ``u_gram`` ``channel_q[80]`` to ``tre_q[46]``
7     25.4   437.1   374.5    798.0   53.8   ``u_gram`` ``scale_q[2]`` to ``product_q[95]``
8     25.4   437.0   367.6    786.7   45.7   ``u_estimator`` ``signal_energy[64]`` to ``signal_snapshot[86]``
9     25.4   439.6   371.7    763.0   14.7   ``u_estimator`` ``factor_subchannel[0]`` to ``factors[224]``
10    25.4   426.1   359.9    800.7   47.4   ``g_lane[4]`` ``pass_q[2]`` to ``d_q[16]``
====  =====  ======  =======  ======  =====  ==================================================================

The flow's log of that layout shows that the routed repair kept its margins
at 25 ps of setup and 20 ps of hold at FF, before and after the threshold
recovery::

    after the repair: setup worst 25.3, total 0.0, hold worst 20.0 (ps, slow and fast corners)
    power recovery: before, setup 25.3 ps, hold 20.0 ps, 4 slew and 0 capacitance violations; setup floor 25.0 ps
    power recovery: after, setup 25.1 ps, hold 20.0 ps, 4 slew and 0 capacitance violations
    after the threshold recovery: setup worst 25.1, total 0.0, hold worst 20.0 (ps, slow and fast corners)

Its routed views then read +25.3 ps of setup at SS and +20.0 ps of hold at
FF in ``func``, 5.3 ps above sign-off's goal of +20.0 ps on the flow's
extraction. Sign-off's own figure for this layout is not part of this
record, and the four slew violations that the recovery log counts were not
looked into here.

3. Top-level buffers
====================

``make buffer-count`` reads the final DEF with the kit's Liberty (cell
function) and LEF (macro class), counts every top-level cell whose Liberty
function is its one input or that input inverted, and sorts it by the name
that the step which added it gave it. The clock tree (``clkbuf_*``) is left
out, and a buffer of any other name stops the count. The inverters are
counted with the buffers, as in the power breakdown, whose 18,483 cells the
count of ``2413a608`` reproduces exactly.

3.1 By kind
-----------

The table gives the cells of each kind on the layouts of record of both
blocks and on the release 1.3.1 layout (runs ``bc-rca``, ``bc-record`` and
``bc-new``, commit ``df98200``), with the third layout of section 2.2
(``bc-third``) beside them.

=======================================  ============  ============  ============  ============
Kind (name)                              ``rca``       ``rca6``      ``rca6``      ``rca6``
                                         ``49f3bebe``  ``2413a608``  ``3731f7ab``  ``239b5001``
=======================================  ============  ============  ============  ============
Port (``input``, ``output``)             373           373           373           373
Slew and load (``load_slew``, ``wire``)  634           442           432           468
Setup repair (``rebuffer``)              4,925         6,487         5,890         6,551
Hold (``hold``)                          8,408         9,072         8,442         9,553
Spare (``spare_*``)                      195           215           260           215
``scan_en`` tree                         638           711           711           711
Top-level logic of synthesis (``_N_``)   1,072         1,043         1,057         1,043
Logic remapped by repair (``remap``)     166           140           176           143
Total                                    16,411        18,483        17,341        19,057
Clock tree, left out                     878           994           744           885
=======================================  ============  ============  ============  ============

The last two kinds are the others of the count. Of the setup repair's
cells on ``2413a608``, 5,005 are inverters and 1,482 buffers, and all of the
top-level logic of synthesis is inverters. The stage DEFs of ``2413a608``
date every kind. The port, slew and load, setup repair, remapped and
``scan_en`` cells come from placement and its repair. The hold buffers come
from three repairs with the 20 ps margin: 5,257 at the clock tree, 1,281
after global routing and 2,518 after detailed routing, with 16 from
placement. In ``clean13``'s power report the hold buffers draw
0.214 mW, the setup repair's cells 0.426 mW and the rest 0.151 mW of the
0.791 mW.

3.2 Hold buffers by the pin that they drive
-------------------------------------------

A hold buffer is counted at the pin at the end of its chain of hold
buffers. The table gives the counts.

===========================  ============  ============  ============  ============
Pin                          ``rca``       ``rca6``      ``rca6``      ``rca6``
                             ``49f3bebe``  ``2413a608``  ``3731f7ab``  ``239b5001``
===========================  ============  ============  ============  ============
Flop D                       1,147         1,027         1,321         1,689
Scan input (SI)              6,118         6,680         6,099         6,786
SRAM input                   773           648           441           451
Output port                  0             0             0             0
Other (logic inputs)         213           311           413           315
Several kinds                157           406           168           312
Total                        8,408         9,072         8,442         9,553
===========================  ============  ============  ============  ============

On ``2413a608`` the SRAM inputs are mostly the store's write data
(``wd_in``, 510 of 530 pins), the path of R09, section 3. The "other" pins
are inverter inputs, and 395 of the 406 buffers of several kinds drive an SI
pin and an inverter on the same net.

3.3 Cause of the largest group
------------------------------

The largest group is the scan inputs: 6,680 buffers on 6,247 SI pins of
``2413a608``, three in four of its hold buffers, drawing 0.091 mW. These
paths are timed in shift mode only, since ``func`` holds ``scan_en`` at 0.
A chain link runs from one flop's QN straight to the next flop's SI, and the
chains are stitched by place, so the two flops often sit on different
leaves. The capture clock then arrives later than the launch clock (by
32.5 ps on the median link, 15.3 to 243.1 ps), and the repair asks 20 ps of
slack over the 8 ps hold uncertainty.

Run ``si-hold`` estimated the hold slack of each of these links without its
buffers, in ``shift`` at FF on the record's SPEF: the slack less the delay
from the first hold buffer's input to the last one's output on the path.
The estimate leaves the wire and load changes aside.

====================================  ==========  ==========
Figure (6,247 SI pins)                With        Without
====================================  ==========  ==========
Worst hold slack (ps)                 +21.2       -27.7
Median hold slack (ps)                +32.5       +15.8
Links with slack of 0 ps or more      6,247       5,976
Links with 12 ps or more              6,247       4,622
Links with 20 ps or more              6,247       235
====================================  ==========  ==========

A few links are given below, with the buffers on each, in ps.

================================================================================  =======  =====  ======  =======
Link (QN to SI)                                                                   Buffers  With   Delay   Without
================================================================================  =======  =====  ======  =======
``u_gram.scale_q[21]`` to ``u_stat_xfer.held[588]``                               4        41.3   69.0    -27.7
``u_estimator.factors[209]`` to ``u_stat_xfer.held[575]``                         3        33.4   48.0    -14.6
``g_lane[4].u_lane.cc_low[18]`` to ``g_lane[4].u_lane.dd_low[17]``                1        32.2   16.4    +15.8
``g_lane[2].u_lane.dd_high[15]`` to ``g_lane[2].u_lane.cc_low[25]``               1        31.4   15.6    +15.8
``u_decision.hyp1[15]`` to ``u_stat_xfer.held[182]``                              1        53.1   23.8    +29.3
================================================================================  =======  =====  ======  =======

So about 96% of the SI links would meet hold without any buffer, and the
buffers are there for the 20 ps margin. Only 271 links need a buffer to
meet hold at all, 124 of them into the held words of the status and
configuration crossings (``u_stat_xfer.held`` 78, ``u_cfg_xfer.held`` 46)
and the rest spread over the units. A hold measure on the routed database
(architecture, section 10.6) can therefore take most of these buffers out
where a shift-mode margin below 20 ps is accepted with a written reason,
while the functional D and SRAM paths keep the margin.

4. Commands
===========

The runs used the commit ``df98200`` of the scripts, one thread for each
timing session and the pinned 4 threads for the layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Input (SHA-256)
     - Result
   * - ``r23-third``
     - ``make derivative-copy derivative-synth``, ``make LEVEL=rca6
       CTS_CLUSTER_SIZE_rca6=32 CTS_CLUSTER_DIAMETER_rca6=50 gds`` on a copy
       of commit ``f657b66``
     - RTL and scripts of ``f657b66``
     - final DEF ``239b5001``, placed DEF ``19fe6c2f``, 16 min
   * - ``wp-record``
     - ``make LEVEL=rca6 worst-paths WORST_DEF=... WORST_SPEF=...``
     - ``2413a608``, SPEF ``0bde999a``
     - section 2.1
   * - ``wp-third``
     - the same
     - ``239b5001``, SPEF ``b3e0d04e``
     - section 2.2
   * - ``wp-same-record``, ``wp-same-third``
     - the same with ``WORST_TO`` naming the 20 endpoints
     - as above
     - section 2.2
   * - ``wp-new``
     - the same
     - ``3731f7ab``, the SPEF of its own flow run
     - section 2.3
   * - ``bc-rca``, ``bc-record``, ``bc-new``, ``bc-third``
     - ``make [LEVEL=rca6] buffer-count BUFFER_DEF=...``
     - ``49f3bebe``, ``2413a608``, ``3731f7ab``, ``239b5001``
     - section 3, 17 to 21 s each
   * - ``bc-cases``
     - ``make LEVEL=rca6 case-buffer-count BUFFER_DEF=...``
     - ``2413a608``
     - both bad inputs failed as they must (below)
   * - ``si-hold``
     - ``report_checks -path_delay min -to`` the 6,247 SI pins, ``-format
       json``, in a session of ``flow/routed_timing.tcl`` in ``shift`` at FF
     - ``2413a608``, SPEF ``0bde999a``
     - section 3.3

The count stopped on both bad inputs::

    BUFFER COUNT FAIL: buffer extra15485 (HB2xp67_ASAP7_75t_R) has no kind by its name
    BUFFER COUNT FAIL: build/buffers/rca6_record/cases/no_nets.def: no NETS section

Its first run on ``rca``'s layout stopped on ``wire7800``, a buffer of the
long-wire repair at placement, which the slew and load kind now takes.

5. Not run or open
==================

- Sign-off was not run on any layout here. The paths were timed on the
  flow's extraction, which equals sign-off's (R14) and gave the worst slack
  of ``clean13`` on ``2413a608``.
- Sign-off's own timing report of ``clean13`` lists only five paths a
  group, so the ten paths of section 2.1 come from ``wp-record``.
- The cause of the two extra hold buffers on the FFT stream inputs of the
  third layout was not traced to their hold path at FF.
- The hold estimate of section 3.3 is a difference of path delays, not a
  timing run without the buffers, and covers the SI pins of ``2413a608``
  only. The script of ``si-hold`` is not part of the project.
- ``make worst-paths`` has no bad-input case of its own. It stops on fewer
  paths than asked for and on a path without its clock.
