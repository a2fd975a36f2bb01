==================================================
R09: stage constraints and the worst paths
==================================================

1. Stage reports
================

The flow prints a timing summary after each saved stage. Up to release
1.0 it read the layout constraints at every stage. The clock-tree step
adds the hold-only timing of ``scan_en`` (``set_false_path -setup`` from
the port) after its own reading of them, so the reports of ``4_cts`` and
later timed ``scan_en`` setup under the 893 ps crossing bound, which
neither repair nor sign-off times. The summary of ``6_final`` that
``make gds`` prints then read -249.1 ps.

The summary now reads the constraints that the stage itself used: the SDC
that the flow wrote after the stage, or, for the steps of placement and
of detailed routing, the one that they read. The heading names it. Before
the tree the heading also says that ``scan_en`` is still timed for setup
there, because placement repair sees it so. The layout was built again
from placement with the new script at 8 threads (run ``rb1``, commit
``95cc820``), and the final DEF is the same as that of ``route_run18``
(SHA-256 ``8fc7f975...af43d8``).

The table gives the worst setup slack at SS of each summary, in ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Constraints read now
     - ``route_run18``
     - ``rb1``
   * - ``3_6_place_repair_timing``
     - ``2_floorplan.sdc``
     - -126.3
     - -126.3
   * - ``4_cts``
     - ``4_cts.sdc``
     - -287.6
     - +10.5
   * - ``5_1_grt``
     - ``5_1_grt.sdc``
     - -293.5
     - +8.1
   * - ``5_route``
     - ``5_route.sdc``
     - -249.1
     - +14.5
   * - ``6_final``
     - ``6_final.sdc``
     - -249.1
     - +14.5

The placement figure is a real path (``u_decision.map_index[0]`` to
``u_decision.above1[5]``, ideal clocks), which the repair after the tree
closes. The placement step's own reports under ``reports/`` (for example
``3_place_repair_timing.rpt``) still list ``scan_en`` to SE pins at
-250 ps, since placement times ``scan_en`` for setup at the functional
clocks. They are the stage's constraints and were left as they are.

2. Worst paths
==============

The excerpts below come from the hand-off timing reports of
``route_run18`` (``make handoff``, commit ``c24f255``), which time the
extracted design in one session a corner with the derates of the
constraints (5%, 10% on the SRAMs). Sign-off (run ``whole5``) extracts
the design again with its own tools, so its figures are given beside
them. Times are in ps, and the clock arrival is
the propagated latency at the register's clock pin.

.. list-table::
   :header-rows: 1

   * - Check
     - Start point
     - End point
     - Launch clock
     - Capture clock
     - Slack
     - Sign-off
   * - Setup, func, SS
     - ``u_gram.scale_q[2]``
     - ``u_gram.product_q[16]``
     - 438.3
     - 376.3 + 893
     - +14.5
     - +20.9
   * - Hold, func, FF
     - ``u_store.write_data[12]``
     - ``u_store.u_bank_3.u_macro/wd_in[12]``
     - 203.1
     - 244.9
     - +8.3
     - +5.9
   * - Hold, shift, FF
     - ``u_store.write_data[12]``
     - ``u_store.u_bank_3.u_macro/wd_in[12]``
     - 203.1
     - 244.9
     - +8.3
     - +5.9
   * - Clock-gating setup, func, SS
     - ``u_sequencer.count[1]``
     - ``u_decision.u_cg_decision`` (ENA)
     - 440.9
     - 237.5 + 893
     - +112.6
     - not reported alone
   * - Clock-gating hold, func, FF
     - ``u_ahb.write_index[3]``
     - ``u_ahb.u_cg_cap`` (ENA)
     - 150.9
     - 131.9
     - +127.9
     - not reported alone

The setup path is the Gram product of one chain, 19 cells from the scale
register through the full-adder tree, and its capture register is clocked
62 ps ahead of the launch register. The clock-gating checks have over
100 ps of margin, because each gate stands ahead of its branch.

3. Worst hold path at FF
========================

The worst hold path of both modes at FF is the store's write data into
bank 3. The excerpt from ``timing/func_ff_hold.txt`` reads:

.. code-block:: text

                           203.05  203.05   clock network delay (propagated)
    2    6.57   48.61   53.45  256.50 ^ u_store.write_data[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    4   24.03   47.02   21.11  277.61 v u_store._0750_/Y (INVx4_ASAP7_75t_R)
                54.86   17.91  295.52 v u_store.u_bank_3.u_macro/wd_in[12] (fakeram_256x128)
                           244.93  244.93   clock network delay (propagated)
                             8.00  252.93   clock uncertainty
                           -15.74  237.19   clock reconvergence pessimism
                            50.00  287.19   library hold time
                                     8.33   slack (MET)

The data path is short by design: the W1 register, one inverter that
drives the same bit into all four banks, and the wire (92.5 ps in all).
Two terms set the margin. The SRAM view asks 50 ps of hold on every input
at every corner, and the bank's clock pin trails the launching register
by 41.9 ps, because the pin hangs on a level-8 buffer of the register
tree through its own ``sram_clock_buffer_3`` (30.6 ps) while the write
data register sits on a leaf. The flow repairs hold with a margin of
20 ps at the clock-tree step on placement parasitics, and the routed
wires took 12 ps of it. Sign-off reads 2.4 ps less with its own
extraction, which puts both clock arrivals a few ps later.

A later layout can raise the margin in three ways, none of which was
tried in this release:

- Repair hold once more on the routed database with the extracted
  parasitics, as a scripted ECO stage, with a margin that covers the
  few ps by which sign-off's extraction reads worse.
- Clock the store's write data registers from the leaf that drives the
  bank's clock buffer, or move that buffer one level down, so that the
  41.9 ps of skew shrinks.
- Where a bank gets its own clock gate, place the gate so that its output
  arrives no later than the present buffer's, since the gate's delay adds
  to the capture clock of this path.

4. Not checked
==============

Sign-off reports only the worst path of each check, so the clock-gating
checks are given here from the hand-off reports alone. The paths were
read, not changed.
