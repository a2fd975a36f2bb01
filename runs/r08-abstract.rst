=========================================
R08: abstract for the channel estimator
=========================================

1. Runs
=======

The abstract of release 1.0.1 was written by ``make handoff`` from the
routed database of run ``route_run18``. The layout, GDS, netlist and final
DEF are those of release 1.0. ``make handoff-quarter`` counted the final
GDS's shapes in the north-east quarter against the abstract, and the
chip-level trial placed and routed a stand-in estimator against it. The
trial runs are named ``trial1`` to ``trial5``, of which ``trial5`` is
``make chip-trial``, and ``trial_r10`` is ``make chip-trial-release-1-0``
on the abstract of release 1.0 (commit ``d897d62``).

The layout flow ran once more in this work, after a change to an input of
synthesis that was then undone. Its final GDS compared equal to that of
``route_run18`` in KLayout's layout comparison, time stamps aside, and the
abstract and the Liberty views written from it are the same as before.

2. Abstract
===========

Release 1.0 obstructed the whole quarter on M1 to M7 and the implant
layers over the whole box, so a chip could neither place the estimator in
the quarter nor reach the 140 store write pins, which lie just inside the
L. The new abstract states the L on ``OVERLAP`` and obstructs the L and
the band that the block takes in the quarter. The writer printed the band
of each layer as below.

.. code-block:: text

   LVTN   reach   0.1 um south,     0 um west,   0 openings
   M1     reach   0.1 um south,     0 um west,   0 openings
   M4     reach   0.1 um south,   0.1 um west,  76 openings
   M5     reach   0.1 um south,     0 um west,  64 openings
   M7     reach   0.1 um south,     0 um west,   0 openings

The band comes from the routing blockages, which start 0.1 um above the
cut on M1 to M7 and 0.1 um east of it on M4. The block's own shapes reach
less far: the ``VSS`` rail to 0.009 um, the M5 straps to 0.023 um, the M7
strap ends to 0.028 um and the gate cuts of the top row to 0.022 um. The
front-end shapes are not in the database, so the implant obstructions
take the band of M1.

The table gives the shapes of the final GDS that reach into the quarter,
from ``make handoff-quarter`` on ``route_run18``. A shape is covered when
its part in the quarter lies under the obstruction of its layer (for a
cut, of both its metals, and for a device layer, of every implant layer),
and it lies in an opening when the rest touches a store pin.

========  ======  ======  =======  =======
Layer     GDS     Shapes  Covered  Opening
========  ======  ======  =======  =======
M1        19/0    196     196      0
M2        20/0    30      30       0
M3        30/0    78      78       0
M4        40/0    50      50       0
M5        50/0    85      55       30
M7        70/0    43      43       0
M7 pins   70/251  30      30       0
V0        18/0    2,649   2,649    0
V1        21/0    4,260   4,260    0
V2        25/0    74      74       0
V3        35/0    49      49       0
V4        45/0    48      48       0
gate      7/0     2,844   2,844    0
gcut      10/0    194     194      0
LIG       16/0    194     194      0
========  ======  ======  =======  =======

All 10,824 shapes are covered. The 30 M5 shapes in openings are the pins'
own wire ends. On the bad input of ``make handoff-quarter-case``, the
same abstract with its obstructions clipped to the L, the check failed
with ``FAIL: 10794 shapes reach into the quarter outside the abstract's
obstructions and openings``.

3. Chip-level trial
===================

3.1 Set-up
----------

The trial's top holds ``rca`` at the origin, fixed, with a tie cell and a
buffer driving each store input and a buffer and an inverter receiving
``store_ready``, 280 cells in all. The die is the block's box. The cells
are seeded at the quarter's edges in front of their pins and legalized in
rows that the trial makes on the block's grid, and they are routed on M2
to M7.

The placer does not honour ``OVERLAP``. With rows over the whole core and
the block at the origin it took the block's whole box as blocked and
placed none of the 280 cells (``DPL-0036``). The trial therefore makes the
quarter's rows itself and moves the block aside while it legalizes the
stand-in and fills the rows.

3.2 Results
-----------

The table gives the trial runs in order.

==========  ========================================  ===========================================
Run         Change                                    Result
==========  ========================================  ===========================================
trial1      First routing, cells 2 um inside          Global routing stopped at 76 overflowing
                                                      gcells that straddle the west edge
trial2      Global routing may overflow               481 routing violations (282 spacing, 199
                                                      short) against the block's obstructions
trial3      Rule width 0.024 um on M4 and M5          No routing violation and no open. DRC
                                                      found one marker more than the block alone
                                                      (``GATE.S.1`` at 157.50, 79.09 um)
trial4      Cells seeded at the edges                 No routing violation and no open. DRC found
                                                      the block's own markers only
trial5      Rows in a 4 um band along both edges,     No routing violation and no open. DRC found
            filled with filler cells                  the block's own markers only
trial_r10   Abstract of release 1.0                   No access point for 420 stand-in pins,
                                                      routing stopped
==========  ========================================  ===========================================

In ``trial2`` the router took the obstructions as wide metal, which needs
0.072 um, while the openings leave 0.024 um beside each pin. Openings one
pitch wider on each side were refused by the writer, because a wire of
``net9356`` lies beside ``store_wr_addr[0]`` inside the L. The M4 and M5
obstructions were therefore given the layers' minimum width as their rule
width, which matches the block's wires next to the pins, and the writer
now also refuses a wider shape within its spacing of an opening. The
``GATE.S.1`` marker of ``trial3`` (gate pitch) lay in a gap between two
stand-in cells, so ``trial5`` fills its rows as a chip would.

The lines below are from ``trial5``.

.. code-block:: text

   quarter rows from 154.440 77.490 um, first row FS: 15 rows of 875 sites on the south edge, 184 rows of 74 sites on the west edge
   [INFO DPL-0001] Placed 12839 filler instances.
   routing violations: 0
   unrouted nets: 0
   wiring faults: 0
   PASS: 280 stand-in cells in the quarter, 140 store pins routed

The rows start at x = 154.44 um and y = 77.49 um, and the stand-in has
cells against both edges.

In ``trial_r10`` the abstract states no ``OVERLAP`` outline, and the
quarter is obstructed on M1 to M7. The router found no access point for
420 of the stand-in's pins and stopped, and the trial ended with the lines
below.

.. code-block:: text

   FAIL: the abstract states no OVERLAP outline
   FAIL: routing stopped: DRT-0073

3.3 DRC of the merged GDS
-------------------------

``make chip-trial`` merged the trial's DEF with the block's final GDS and
the kit's cell GDS in KLayout, clipped the merged GDS and the block's GDS
alone to a window of the quarter and 3 um into the L along its two edges
(151.44, 74.22 to 308.88, 154.44 um, cut 1 um wider), and ran the ASAP7
deck of OpenROAD-flow-scripts on both. The table gives the markers that
touch the window, by rule, split into those that reach into the quarter
and those in the margin.

========  ============  =============  =============  ==============
Rule      Block margin  Merged margin  Block quarter  Merged quarter
========  ============  =============  =============  ==============
GATE.S.1  10            10             1              1
M4.S.3    4             4              0              0
M4.S.5    164           164            0              0
M5.S.5    56            56             0              0
========  ============  =============  =============  ==============

The merged markers are the block's own, marker by marker, so the trial
adds none. The one marker in the quarter is a gate-pitch marker of the
block's top row at (162.85, 77.20) um, which reaches 0.015 um past the
cut. The parallel-run and tip-to-tip markers of M4 and M5 come from the
block's routing, which the router does not check against these rules of
the deck. ``trial3`` and ``trial4`` ran the same comparison with a margin
of 3.5 um and found 183 and 182 markers against 182 of the block alone.
The whole target took 20 min 54 s, of which the two DRC runs took nearly
all.

.. code-block:: text

   PASS: the trial adds no DRC marker, and the 235 markers in the window are the block's own

3.4 Release 1.1 layout
----------------------

The layout of release 1.1 (run ``route_run22``) writes the same abstract,
and ``make handoff-quarter`` counted 10,832 shapes in the quarter, each
covered. ``make chip-trial`` ran again on its GDS (run ``trial6``, commit
``c72caf4``, 19 min 57 s) with the same result: no routing violation, no
open, and no marker added. The block's own markers in the window were 220,
none of them in the quarter.

.. code-block:: text

   Rule                    block margin   merged margin   block quarter  merged quarter
   M4.S.3                             8               8               0               0
   M4.S.4                             4               4               0               0
   M4.S.5                           160             160               0               0
   M5.S.5                            48              48               0               0
   PASS: the trial adds no DRC marker, and the 220 markers in the window are the block's own

4. Not checked
==============

The trial has no power grid, no taps and no rails of its own, and its
cells connect to no supply. Only the band of rows along the two edges was
made and filled, so the rest of the quarter was not placed. Global routing
still overflows at the 76 gcells on the west edge, and the detailed
router clears them. The placer's handling of ``OVERLAP`` was seen only in
the layout tool. The opening check of the abstract writer was seen to
refuse a wider opening once, during ``trial2``, but it has no bad input of
its own under ``tests/cases/``. No flat timing of the block in the chip
was run.
