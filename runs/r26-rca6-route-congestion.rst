=========================================
R26: congestion of rca6's global route
=========================================

1. Source of the map
====================

The congestion picture of R17 (``doc/figures/rca6_congestion.png``) is a
wire-density map of the placed design. It counts the macros and the
quarter as full and knows nothing of the router's layer adjustments, so
release 1.3.1 asks for the congestion of the global route itself
(architecture, section 10.6, open items of release 1.3).

The router has no command that reports usage by gcell. Its database keeps
the last global route in the gcell grid, as a capacity and a usage for
each gcell and routing layer. The capacity is the full count of tracks,
and the usage counts the routed wires together with the tracks that the
layer adjustments keep back and that blockages cover. A gcell at 100% has
therefore no track left below the adjusted capacity, and one above 100% is
an overflow as the congestion report counts it. The map is the router's
own route, so OpenROAD's router was not needed. OpenROAD cannot read the
layout tool's database, so the grid is read in a session of the layout
tool (Tools, section 1).

The grid was checked against the router's layer report. A global route of
the record's ``5_1_grt.odb`` with the flow's adjustments
(``flow/global_route.tcl``) gave the same derated resources as the flow
(747,164 tracks on M2), and on M2, M4 and M7 the grid's usage equalled the
tracks kept back plus the reported demand within 0.1%. The grid saved by
the flow in ``5_1_grt.odb`` is read as it is, without routing again.

2. Picture
==========

``make LEVEL=rca6 route-congestion-picture`` reads the level's
``5_1_grt.odb`` (or ``ROUTE_CONGESTION_DB``), writes every gcell's
capacity and usage to ``build/rca6/route_congestion/picture/gcells.txt``
(``flow/route_congestion.tcl``) and draws
``doc/figures/rca6_route_congestion.png`` from it
(``scripts/route_congestion_picture.py``). The upper panel is the worst of
the horizontal layers (M2, M4, M6) in each gcell, and the lower panel the
worst of the vertical layers (M3, M5, M7). The die, the macros and the
quarter are outlined in white and the quarter is hatched. Layers blocked
under a macro (M2 to M4 of every SRAM) and in the quarter's obstructions
are left out of the worst, so that the wires over the SRAMs can be read.
A gcell that is over capacity gets a magenta ring.

The colours of the legend strip, from left to right, are given in the
following table.

=========  ==========================
Colour     Usage over capacity
=========  ==========================
Navy       below 50%
Blue       50% to 70%
Green      70% to 85%
Yellow     85% to 95%
Orange     95% to 100%
Red        100%, full
Magenta    over capacity
Grey       every layer blocked
=========  ==========================

The committed picture is that of the new layout of release 1.3.1, final
DEF ``3731f7ab``, built with the route gate that lets ``rca6`` start
detailed routing with one overflowing place (commit ``d57f073``; the
build log does not name its commit). It was made by ``make LEVEL=rca6
route-congestion-picture`` on commit ``913d0cf``. The same command on the
layout of record (final DEF ``2413a608``) was run with
``ROUTE_CONGESTION_DB`` set to a copy of its ``5_1_grt.odb``, and that
picture was not committed.

3. Results
==========

The script's summary of each layout is given in the following table, with
the flow's final congestion report and the tightest area that the router
reports for the last global route beside it. The densest window is the densest
4 by 4 gcells (2.3 um) with no blocked layer, the size of the router's
tightest area.

==============================  ==============================  ==============================
Figure                          Layout of record ``2413a608``   New layout ``3731f7ab``
==============================  ==============================  ==============================
Gcells                          562 x 281 of 0.57 um            562 x 281 of 0.57 um
Full, horizontal                7,384 of 118,722 (6.22%)        7,418 of 118,722 (6.25%)
Full, vertical                  4,513 of 118,582 (3.81%)        4,232 of 118,582 (3.57%)
Over capacity                   none                            1, M5, (160.17, 79.80) um
Final congestion report         empty                           1 place, vertical, capacity 8,
                                                                usage 9, (160.17, 79.80) to
                                                                (160.74, 80.37) um
Tightest area of the router     (90.1, 79.8) (92.3, 82.1) um,   (77.5, 150.5) (79.8, 152.8) um,
                                121%                            119%
Densest open window             (54.7, 58.7) (57.0, 61.0) um,   (157.9, 78.1) (160.2, 80.4) um,
                                92.9%                           92.0%
==============================  ==============================  ==============================

The lines of the new layout::

    route congestion: horizontal (M2 M4 M6): 118722 gcells open, 7418 full (6.25 %), 0 over capacity
    route congestion: vertical (M3 M5 M7): 118582 gcells open, 4232 full (3.57 %), 1 over capacity
    route congestion: densest 4x4 window (157.9, 78.1) (160.2, 80.4) um, 92.0 % of its tracks used or kept back
    route congestion: densest 4x4 window (124.8, 59.9) (127.1, 62.1) um, 90.2 % of its tracks used or kept back
    route congestion: densest 4x4 window (121.4, 18.2) (123.7, 20.5) um, 86.1 % of its tracks used or kept back

The one gcell over capacity is the place of the congestion report, at the
inner corner of the L, where M5 has 13 of 12 tracks in use. It lies in the
densest open window, and the vertical panel shows a full column along the
quarter's west edge from there up to about y = 150 um. The tightest area
of the router is over store bank 0 (new layout) and bank 1 (record), where
M6 is the only horizontal layer left. The horizontal panel shows those
banks' M6 full at their north ends and, on the record, at bank 1's south
end. Both layouts are otherwise densest in the south band (x about 30 to
135 um, below y = 20 um) and in the rows under the store's south edge (y
about 55 to 62 um). The record's vertical crowd between the L-LTF column
and the store (about x = 50, y = 60 um) is smaller on the new layout.
Horizontal lines and vertical stripes across the whole map are the gcells
that the power straps partly cover.

4. Bad inputs
=============

``make LEVEL=rca6 route-congestion-case`` gives the reader a missing
database, which must stop the layout tool's session before any data is
written, and a data file cut off after 1,000 gcells, which must stop the
script before a picture is written. Both failed as intended::

    ROUTE CONGESTION FAIL: build/rca6/route_congestion/cases/truncated.txt ends without its 'end' line after 1000 gcells (truncated)

``make LEVEL=rca6 route-congestion-picture`` without a routed build stops
at make's missing prerequisite ``5_1_grt.odb``.

5. Not checked
==============

The map was not compared with detailed routing's own congestion or DRC
markers, and the picture of the layout of record was not committed. The
rule of nine in ten full gcells for a layer blocked under a macro was
checked on the seven SRAMs of these two layouts only (M2 to M4 were 93%
to 100% full under each, M5 to M7 at most 20%). ``make ci`` does not run
the bad inputs.
