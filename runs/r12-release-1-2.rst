=====================================================
R12: release 1.2, a base for metal-only changes
=====================================================

Release 1.2 keeps the function, testbench, reference model, clock and
outline of release 1.1 and adds what a later change in metal alone needs:
spare cells over the whole L, 20 ps of setup slack at SS in sign-off, and
flow timing that agrees with sign-off's. Its plan is the architecture's
section 10.3, and the review cases are R20, R21 and R23 of the design
review, section 5.

1. Runs
=======

Every layout run started from an empty or a content-stamped layout folder
at 8 threads; each is named by the final DEF's SHA-256 where it was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Content
     - Result
   * - ``route_run22``, copy without the recovery
     - ``3c3c25c``
     - the layout of release 1.1 with the threshold recovery taken out
       (final DEF ``a50361e4``)
     - GDS
   * - ``route_run22r``
     - ``1d43ac0``
     - ``route_run22``'s placement with the routed repair on OpenROAD's
       extraction (final DEF ``5c49c456``)
     - GDS
   * - ``route_run23``
     - ``1f7ef8e``
     - spares as placed by ``flow/spares.tcl``, store pin channels soft
     - global routing gate: 1 place (bank 1's pin edge, 83.2 um), with
       139 estimator cells legalized into the channel
   * - ``route_run24``
     - ``1f7ef8e`` and the hard channels
     - channels closed to detailed placement
     - global routing gate: 1 place (bank 0's west edge, M6, y = 81 um)
   * - ``grt_a``, ``grt_b``
     - ``route_run24`` from the tree
     - M6 kept back 5% in place of 10%; 60 congestion passes in place of
       30
     - both unchanged: the edge's M6 capacity stays 8 tracks, and the
       router stops after 17 passes with free tracks left
   * - ``grt_c``
     - ``route_run24`` from the floorplan
     - no second spare group over the destination copy's fullest grid cell
     - no overflow, +20.8 ps at global routing
   * - ``route_run25``
     - ``3947817``
     - as ``grt_c`` (final DEF ``f0e6b95e``)
     - GDS: +32.7 ps setup at SS, +20.0 ps hold at FF
   * - ``route_run26``
     - ``6859ec1``
     - top 8 um of the east strip closed to placement
     - GDS: +20.6 ps setup at SS, +18.6 ps hold at FF
   * - ``route_run27``
     - ``16bc022``
     - the routed repair reads the constraints again (final DEF
       ``49f3bebe``)
     - GDS: +26.3 ps setup at SS, +17.2 ps hold at FF; the layout of
       release 1.2

The sign-off runs were ``signoff run signoff/rca.toml`` with their own
``--out`` folders.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Verdict and figures
   * - ``so-norec``
     - ``route_run22`` without the recovery
     - slack
     - passed: setup +23.4 ps at SS, hold +16.2 ps at FF
   * - ``so-rep1``
     - ``route_run22r``
     - slack
     - passed: setup +25.122 ps at SS, hold +20.112 ps at FF
   * - ``so-r25-slack``
     - ``route_run25``
     - slack, electrical
     - passed: setup +32.659 ps, hold +20.016 ps
   * - ``whole7``
     - ``route_run25``
     - whole, with ``--record``
     - ``SIGNOFF FAIL``: 29 passed, IR drop on VDD 2.017% (14.1 mV)
       against 2%; 51.61 mW
   * - ``so-r26``
     - ``route_run26``
     - slack, power, ir
     - passed: setup +20.561 ps, hold +18.597 ps, VDD drop 1.573%,
       51.93 mW
   * - ``whole8``
     - ``route_run27``
     - whole, with ``--record``
     - ``SIGNOFF PASS``, 30 passed: 51.93 mW, setup +26.296 ps at SS,
       hold +17.218 ps at FF, VDD drop 1.572%, both goals met
   * - ``clean5``
     - rebuilt from a clean clone of ``ecbb490``, same final DEF
     - whole, with ``--release``, and the own checks
     - ``SIGNOFF PASS``, 31 passed, nothing open, record within 2%
   * - ``so-trial``
     - the change trial on ``route_run27``
     - frozen, placement, routing, slack, electrical with
       ``signoff/rca_change_trial.toml``
     - ``SIGNOFF PARTIAL``, all 5 passed: no change of the base layers,
       pins or outline, 3 nets routed again, setup +26.296 ps, hold
       +17.218 ps

2. Setup margin (R20)
=====================

2.1 Before
----------

Release 1.1's sign-off read +6.8 ps of setup slack at SS on
``route_run22`` (``whole6``). Without the threshold recovery after
detailed routing, the same placement and routes read +23.4 ps in
``so-norec``: more than the 19 ps that the plan expected from the flow's
reading, since the flow read its own extraction then (section 3). The
worst paths of ``so-norec`` at SS, in ps:

=====  ===================================================================
Slack  Path
=====  ===================================================================
+23.4  ``g_lane[0]`` pass register into its accumulator (``pass_q`` to ``a_q``)
+27.3  estimator sum stage (into ``sum_q``)
+27.4  L-LTF macro 2 read into ``u_estimator.sum_q``
+29.9  ``fft_tdata`` inputs into ``u_estimator.tdata_q``
=====  ===================================================================

2.2 Margin of the repair
------------------------

The routed repair (``flow/route_repair.tcl``) extracts the detailed
routes as sign-off does and repairs setup with a margin of 25 ps and hold
with a margin of 20 ps (``ROUTED_SETUP_MARGIN``, ``ROUTED_HOLD_MARGIN``).
The setup margin is the goal's 20 ps, plus the 3 ps by which the
specification lets the flow's timing differ from sign-off's, plus 2 ps
for the routes that the repair changes after its own reading: on
``route_run22r`` the repair read +22.9 ps before and +25.1 ps after, and
sign-off read +25.122 ps; on ``route_run25`` the repair left +31.0 ps
and the routed design read +32.7 ps. The hold margin of 20 ps at FF
leaves more than the 4 to 6 ps by which hold inside a chip was seen to
read worse than in the block alone (integration notes, section 7).

2.3 After
---------

The layout of release 1.2 reads +26.3 ps at SS in the flow, the hand-off
reports and +26.296 ps in sign-off (``whole8``). The worst paths of ``so-r25-slack``
and of the routed views of ``route_run27`` at SS, in ps:

=====  ========================  ==========================================
Slack  Layout                    Path
=====  ========================  ==========================================
+32.7  ``route_run25``           L-LTF macro 1 ``rd_out[57]`` into
                                 ``u_estimator.difference_q[37]``: the
                                 macro's 240 ps read (typical view) and a
                                 ripple of ten full adders, no stage of it
                                 wire-bound
+37.7  ``route_run25``           ``u_gram.scale_q`` into ``product_q``
+39.6  ``route_run25``           L-LTF macro 2 into ``u_estimator.sum_q``
+20.6  ``route_run26``           ``fft_tdata[38]`` into ``tdata_q[38]``,
                                 behind seven hold buffers (section 2.4)
+26.3  ``route_run27``           ``fft_tdata[59]`` into ``tdata_q[59]``:
                                 the register's clock arrives 62 ps
                                 before the mean that the input budget
                                 counts from (397.9 against 460.1 ps),
                                 so hold at FF took six buffers on the
                                 path
=====  ========================  ==========================================

The L-LTF read into the difference stage, the worst path of
``route_run22``, is bound by the macro's read and the adder's ripple, not
by placement or wire. The RTL stays frozen, since no report line calls for
a change.

2.4 Three causes found on the way
---------------------------------

- ``route_run23`` and ``route_run24`` each left one place of global
  routing overflow. The first lay at bank 1's pin edge, where 139
  estimator cells had been legalized into the store pin channel that was
  only a soft blockage, and their wires crossed the store. The channels
  are now closed to detailed placement and opened again for the repair.
  The second lay on M6 at bank 0's west edge, among the status crossing's
  west half, whose wires cross the store: the second spare group over the
  destination copy's fullest grid cell stood in the middle of those cells.
  Changing the router's settings did not help (``grt_a``, ``grt_b``);
  without that group there was no overflow (``grt_c``).
- ``whole7`` failed IR drop on VDD (2.017%, 14.1 mV) at a BUFx12f and
  eight BUFx8 clock leaves of the store write registers, in the top corner
  of the strip east of the store: the point of the L farthest from the
  chip's M8 lines, with no VDD strap of its own on M7. The top 8 um of
  that strip are now closed to placement, and the drop fell to 1.573% on
  ``route_run26``.
- On ``route_run26`` the repair read +29.2 ps while the routed design and
  sign-off read +20.6 ps, on an FFT input. The repair kept the written
  constraints, whose port budgets name the registers at the mean arrival
  of the tree as built; the routes and the hold buffers moved that mean.
  The repair now reads the constraints again, and read +9.8 ps before and
  +25.0 ps after its work on ``route_run27``.

3. Timing correlation
=====================

3.1 On route_run22
------------------

The three figures that release 1.1 gave on one layout came from three
extractions and two sets of constraints. The table gives the worst slack
in ps on ``route_run22`` (final DEF ``a045319a``) before and after the
changes, per corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, before
     - Hand-off reports, before
     - Flow and hand-off reports, after
     - Sign-off (``whole6``)
   * - Setup, SS
     - +10.9
     - +4.3
     - +6.8
     - +6.805
   * - Hold, SS
     - +37.2
     - +37.2
     - +35.7
     - +35.652
   * - Setup, FF
     - +203.4
     - +210.2
     - +217.1
     - +217.064
   * - Hold, FF
     - +15.5
     - +15.5
     - +16.2
     - +16.229

The gaps had these causes, each measured alone on the same DEF:

- Extraction. The layout tool's own extractor gave 6.8% more wire
  capacitance (134.56 pF against 125.98 pF) and 1.6% less resistance than
  sign-off's. With sign-off's parasitics, the layout tool's timer read
  +6.65 ps of setup at SS, +35.64 ps of hold at SS and +16.21 ps at FF;
  with its own, +4.31 ps. Setting: the flow's routed views, the hand-off
  SPEF and the routed repair now extract in OpenROAD with the platform's
  rules and the cut resistances that sign-off uses (``flow/extract.tcl``),
  which gives a SPEF equal to sign-off's but for its date line.
- Constraints. The flow's summary read the written flow constraints, with
  ``scan_en`` free and the port registers fixed at the tree stage, and
  both corners in one session: +10.88 ps against +4.31 ps on the same
  SPEF. Setting: the routed views read each mode's own constraints, one
  mode and one corner a session, with on-chip variation and the gated
  clock checks on (``flow/routed_timing.tcl``).
- Timer. At FF the layout tool's timer took another register as the port
  budgets' reference (``dec_mcs[1]``, +209.06 ps, against ``tdata_q[56]``,
  +217.06 ps). Setting: the routed views and the hand-off timing reports
  run in OpenROAD, the timer that sign-off runs.

3.2 On route_run27
------------------

The three figures on the layout of release 1.2, in ps (flow: the routed
views of ``make gds``; hand-off: the timing reports of ``make handoff``;
sign-off: ``whole8``):

========  ======  ========  ========
Figure    Flow    Hand-off  Sign-off
========  ======  ========  ========
Setup SS  +26.3   +26.3     +26.296
Hold SS   +44.2   +44.2     +44.201
Setup FF  +210.7  +210.7    +210.682
Hold FF   +17.2   +17.2     +17.218
========  ======  ========  ========

The hand-off SPEF, the flow's SPEF of ``6_final`` and sign-off's SPEF of
``whole8``'s run differ only in their date line (compared with ``cmp``
from the fourth line on, as on ``route_run25`` against ``so-r25-slack``).
The routed repair now reads the same extraction and, since this release,
the constraints as the routed views read them (section 2.4): on
``route_run27`` it found 8 endpoints under its 25 ps margin at +9.8 ps,
sized 17 cells down to reach +25.05 ps, and inserted 2,294 hold buffers.

4. Spare cells (R21, R23)
=========================

``flow/spares.tcl`` places the groups after global placement and the scan
stitch (``POST_GLOBAL_PLACE_TCL``), on a grid of 10 by 6 cells of 30.89 x
25.74 um. A group holds three inverters, two buffers, two NAND2, two NOR2,
an AO21 and an AO22, an OA21, an XOR2, two AO22 as multiplexers, four of
the design's scan flip-flops and five tie cells: 24 cells, all RVT, with
every input tied, outputs open and ``dont_touch`` on all but the flops,
which the tree builder must be free to see. The decision unit gets a
second group in each of its two fullest grid cells, the status crossing's
held word and the register file one each. On ``route_run27`` there are
936 spare cells in 39 groups over 35 grid cells, 1.4% of the 65,423
cells of the synthesized netlist.

Grid cells 0,2, 0,3 and 0,5 (the rows beside the L-LTF column, 76 to 79%
full) and 4,5 (the top of the arm beside the store, 78% full) have no
group, since a group goes only where the rows are at most 75% full;
legalization had pushed spares of fuller places into a pin channel. Their
logic lies within about 40 um of a group. The grid cells under banks 0
and 1 have no rows.

The tables by region and kind, and the trial assignment of the change of
the plan's section 10.4 (``WAKE_CAUSE``: five cause registers, five held
bits, five destination bits read as ``LAST``), are generated from the
placed design of ``route_run27``:

- ``doc/generated/spares.rst`` (``make spare-table``);
- ``doc/generated/spare_assignment.rst`` (``make spare-assignment``): 15
  flops, 29 gates and 14 repeaters from the spares, each within 20.7 um of
  what it joins, against 30 um. ``make check-spares`` runs it in CI and
  sees it fail once the decision unit's groups are taken away.

``make check-floorplan`` counts the spares apart from the chains and the
``scan_en`` tree, with that reason, and fails on a spare in a store pin
channel (``tests/cases/spare_in_channel``). Their leakage is 0.094 uW at
TT in the power breakdown (section 6).

5. The change stage, tried
==========================

``doc/changes.rst`` describes the stage. ``make change-trial`` on
``route_run27`` put the free spare
buffer ``spare_5_0_buf3`` into the net ``_4283_``, between ``_5446_/Y``
(0.22 um away) and ``u_decision._4692_/B1`` (0.35 um), whose slack the
stage read as +616.8 ps of setup and +64.9 ps of hold, with both corners
in its session on the base's parasitics (the routed views, one corner a
session, read +561.6 ps at SS and +65.0 ps at FF). It
routed three nets again (``_4283_``, the new ``spare_5_0_buf3_y`` and the
group's tie net ``spare_5_0_tie6_low``, which loses the buffer's input) on
M1 to M3, and the guards compared 189,081 cells and passed. On the
extracted change, in ps:

=====================  ==================  ==================
Figure                 Base                After the change
=====================  ==================  ==================
Whole design, SS       +26.3 / +44.2       +26.3 / +44.2
Whole design, FF       +210.7 / +17.2      +210.7 / +17.2
``_4283_`` loads, SS   +561.6 / +156.3     +535.5 / +182.1
``_4283_`` loads, FF   +726.5 / +65.0      +713.8 / +76.8
=====================  ==================  ==================

Each entry is setup / hold slack. Run ``so-trial`` (``make
change-trial-signoff``, ``signoff/rca_change_trial.toml`` with its own
output folder) judged the result: ``SIGNOFF PARTIAL`` with all five checks passed.
``frozen`` found no change of the base layers, pins or outline (cells
added, removed, resized and moved all 0; 3 nets routed again), and slack
read +26.296 ps of setup at SS and +17.218 ps of hold at FF, as on the
base.

``make check-change-guards`` stops both bad changes at the guards: the
first with seven faults (a base cell resized from RVT to LVT, two fill
cells moved, one removed, a new buffer and a new fill cell that are no
spares, the wires of an untouched net), the second with two (the outline,
a shape of pin ``VDD``). The bad change first set a fill cell's
orientation after its place, which moved it by a row on ``route_run25``
and shorted the rails before the guards ran; it now sets the orientation
first.

6. Power, clock figures and IR drop
===================================

The power breakdown of ``whole8`` (``make power-breakdown
POWER_RUN=build/so-whole8``), in mW at TT on the workload:

=====================  ======  =================================================
Kind                   mW      Note
=====================  ======  =================================================
SRAM estimate          33.000  the specification's, unchanged
SRAM views             5.411   unchanged from release 1.1
Flip-flops             7.218
Clock buffers          3.845   878 cells; 3.74 mW in release 1.1 (``whole6``)
Hold and repair        0.570   16,411 cells
Other logic            1.869
Clock gates            0.020
Spare cells            0.0001  936 cells, all leakage (0.094 uW)
Total                  51.934  51.57 mW in release 1.1
=====================  ======  =================================================

The spares' table by kind gives 0.043 uW of leakage for the 156 flops,
0.013 uW for the buffers and under 0.01 uW for each other kind.

Static IR drop in ``whole8``: VDD 1.572% (11.0 mV) at ``clkbuf_10_4__f_clk``
(81.54, 150.39 um) and VSS 1.33% (9.31 mV) at ``clkbuf_leaf_48_clk``
(148.23, 145.26 um), against 2%. Release 1.1's worst drop (1.73%, in
``whole6``) lay in the same top corner of the east strip as ``whole7``'s
failure (section 2.4).

The clock figures of ``route_run27`` (``make clock-figures``, one corner a
session, with the layout tool's own extraction) in ps:

=====  ===========  =====  ==========================  ==========================
Clock  Sinks        Count  SS: earliest, mean, latest  FF: earliest, mean, latest
=====  ===========  =====  ==========================  ==========================
clk    registers    12305  375.5, 456.3, 470.7         200.9, 242.0, 254.0
clk    clock gates  16     194.0, 298.7, 382.2         106.0, 160.3, 206.1
clk    SRAMs        7      387.5, 457.1, 464.3         206.8, 242.0, 246.2
hclk   registers    1643   262.3, 315.8, 319.9         137.8, 165.3, 170.3
hclk   clock gates  19     90.8, 204.6, 245.7          46.8, 109.0, 130.1
=====  ===========  =====  ==========================  ==========================

The registers of ``clk`` arrive 21.6 ps later at SS than on
``route_run22`` (434.7 ps); the cause was not analysed. The SRAMs arrive
0.8 ps after the registers' mean at SS.

7. Not done
===========

- The clock figures use the layout tool's own extraction, which gives
  6.8% more wire capacitance than sign-off's (section 3.1).
- The repair reached +17.2 ps of hold at FF on ``route_run27``, not its
  20 ps margin, where a hold buffer would have cost setup below its
  margin.
- Four grid cells have no spare group (section 4).
