=====================================
R17: outline and placement of rca6
=====================================

1. Runs
=======

Run ``rca6_run1`` took the derivative's netlist (R16, 76,723 cells) through
the flow of commit ``46aa9b1`` with ``make LEVEL=rca6 THREADS=4 gds``, with
no frozen outline, so that the outline script sized the L from the
netlist. Run ``rca6_run2`` repeated it from the netlist of ``make
derivative-synth`` (byte for byte the netlist of ``rca6_run1``) with the
outline frozen at that size (commit ``5bbd844``), in 14 min 21 s. Both
gave the same figures at every stage. The flow, floorplan scripts and
settings are ``rca``'s, and ``make`` alone still rebuilds ``rca``'s final
DEF ``49f3bebe...`` from the same commit.

2. Outline
==========

The outline script counts the cells as synthesized, the area that the
scan swap adds and the macros, and sizes a 2:1 box whose L, inside the
1.08 um core margin, holds them at 53%. The height is snapped to two rows
(0.54 um), so that the notch falls on a row edge. Its report for
``rca6_run1``::

    cells as synthesized              11135.1 um2
    scan swap                          1133.8 um2 (15553 flops)
    macros                             7724.6 um2
    utilization of the L                 53.0 %
    L needed                          37723.7 um2
    L of the snapped core             37806.7 um2
    utilization of that L                52.9 %
    die                               320.760 x 160.380 um

The box is 320.76 x 160.38 um (51,443.5 um2), against the 318 x 159 um
that the plan estimated, and ``rca``'s is 308.88 x 154.44 um. The
north-east quarter is 160.38 x 80.19 um, so a 256x128 macro (84 um) is
still taller than it and the store stays in the west half beside the
notch. The outline is frozen in ``flow/config.mk`` and stated in the
specification, section 8.2.

3. Placement
============

The floorplan is ``rca``'s, placed relative to the outline: the L-LTF
column at the west edge, the store's two facing pairs beside the notch
with the write-port strip and the store pins on both notch edges, the
register file in the south-west, the decision unit by the south edge
under the inner corner and the front end above it, and the six lanes
three on each side of the front end, lanes 3 to 5 through the arm. The
picture below (``make LEVEL=rca6 picture PICTURE_LANES=6``, on
``rca6_run2``) colours the lanes, front end, decision unit, estimator and
register file.

.. image:: ../doc/figures/rca6_placed.png

The floorplan check (``make LEVEL=rca6 check-floorplan``) passed on
both the floorplan and the placed design, its two bad cases failed as they
must, and it gave these figures.

.. list-table::
   :header-rows: 1

   * - Item
     - ``rca6_run2``
     - ``rca``, release 1.2
   * - Utilization of the L, floorplan
     - 52.8%
     - 52.7%
   * - Utilization of the L, placed
     - 54.1%
     - 53.7%
   * - Placed cells
     - 84,221 (1,032 spares)
     - 81,936 (936 spares)
   * - SLVT share, placed
     - 3.3%
     - 6.1%
   * - Scan
     - 16 chains, 993 or 994 flops on ``clk``, 824 on ``hclk``
     - 16 chains
   * - Spare groups
     - 43 in 39 grid cells
     - 39

The three western lanes stand at 62 to 69% in their regions of 22 um, the
three in the arm at 25 to 29% in regions of 40 um, the front end at 60%
and the decision unit at 65%. The arm as a whole is 34% full and the
west half 56%.

4. Timing before the tree
=========================

The table gives the worst setup slack of each stage at SS and the worst
hold slack of the flow's two corners (SS and FF) in ``func``, with scan
flops, clock gates, 5% derates and the uncertainties in. Placement
stages have ideal clocks and placement parasitics, the tree and global
routing propagated clocks, and the final stage the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``rca6_run2`` setup / hold (ps)
     - ``rca`` release 1.2 setup / hold (ps)
   * - Global placement
     - -357.0 / -4.3
     - -360.6 / -5.4
   * - Placement repair
     - -96.0 (total -5,621.5) / +3.5
     - -95.1 (total -26,867.3) / +2.7
   * - Clock tree with repair
     - +16.0 / +20.0
     - +16.2 / +20.0
   * - Global routing
     - +7.8 / +15.7
     - +4.3 / +14.4
   * - Final, flow extraction
     - +27.7 / +20.5
     - +26.3 / +17.2

After placement repair the worst path is 10.7% of the period short, as
for ``rca`` at the same stage, and it lies inside a lane: lane 4's
multiplier from ``a_q[14]`` through three full adders to
``ab_high[25]``. No path crosses between units among the worst. The
placement repair leaves such lane paths to the repair after the tree,
which closes them, so the floorplan was not changed for them.

5. Broadcast and stall
======================

Six lanes put 1,536 lane input bits behind the front end's broadcast
registers, and the store-write stall must stop the front end's read in
the cycle of the write. ``make LEVEL=rca6 net-timing`` times both at
placement repair (SS, ideal clocks, setup slack in ps).

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack
     - Start and end
   * - Broadcast to lanes 0 to 5
     - +309.9, +311.2, +316.6, +332.7, +315.5, +268.6
     - ``u_gram.bcast_pass[3]`` to each lane's ``valid_pipe[0]``
   * - Stall to the front end
     - +167.5
     - ``u_store.write_addr[9]`` to ``u_gram.running``
   * - Stall to the SRAM banks
     - +200.1
     - ``u_store.write_valid`` to bank 0's ``addr_in[1]``
   * - Stall to the sequencer
     - +193.6
     - ``u_store.write_addr[9]`` to ``u_sequencer.stall_count[6]``

The 266 broadcast registers reach 1,275 lane pins through the buffer
trees that repair built (the rest of the 1,536 bits feed chains that a
lane's subsets never use, which synthesis removed, R16). Lane 5, the
farthest in the arm, has the least slack. No path runs from the stall to
a lane: the RTL holds the front end's counter and sends a bubble, so the
lanes see a stall only as a broadcast without ``valid`` a cycle later.
Neither net calls for a change of the floorplan.

6. Congestion
=============

Global routing of ``rca6_run2`` ended with no overflow. Its first
iterations had 10 overflowing tracks on 9 edges, which the router's own
iterations cleared. The final usage by layer, in the layout tool's
report:

=====  ========  ====================
Layer  Usage     ``rca`` release 1.2
=====  ========  ====================
M2     19.0%     20.1%
M3     32.5%     31.2%
M4     34.1%     35.4%
M5     21.9%     20.4%
M6     31.4%     33.9%
M7     21.5%     20.1%
Total  26.9%     26.9%
=====  ========  ====================

Detailed routing ended with no violation and no antenna fault.

7. Not checked
==============

The congestion map was read as the router's report by layer, not as a
picture. The trial wiring of a change from the spares (``make LEVEL=rca6
spare-assignment``) failed on ``rca6_run2``: 15 flops, 28 gates and 21
repeaters fitted within 26.8 um, but repeater ``spare_5_2_buf3`` lies
30.2 um off the net from ``destination_4`` to ``read_invert_4``. The
trial is the WAKE_CAUSE wiring of release 1.2.1, which ``rca6`` already
holds in its RTL, so it serves only as a measure of the spares' reach.
Equivalence of the placed netlist and the early sign-off were not run
for ``rca6``.
