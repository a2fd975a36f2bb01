==================================================
R20: hand-off views and chip-level trial of rca6
==================================================

1. Runs
=======

The hand-off rules take the level's name from commit ``fbf381b``, as
design review case R28 asks, so that ``rca6`` can stand in one chip
library beside ``rca``. ``make LEVEL=rca6 THREADS=4 handoff`` wrote the
views of ``rca6`` into ``build/rca6/handoff/`` from the layout of commit
``5bbd844`` (run ``rca6_run2``, rebuilt once more by the same rules, final
DEF ``e462b470...``) in 6 min 33 s. ``make THREADS=4 handoff`` wrote those
of ``rca`` from its final layout in this worktree. The chip-level trial
of ``rca6`` beside ``rca`` (``trial8``) ran with the trial of commit
``e88584e`` (section 5 gives the one difference), as did the trial of
``rca`` alone (``trial9``) and the release 1.0 case (``trial10``).

2. Views named after the level
==============================

The writers now take the name of the routed block for every file and
banner, and the read-back check takes it as ``HANDOFF_TOP``. ``rca`` keeps
``build/handoff/`` and ``handoff/``, and a derivative builds into
``build/LEVEL/handoff/`` with its LEF and Liberty committed under
``handoff/LEVEL/``.

The first run for ``rca`` found two faults of the change. The LEF banner
read ``77320.lef``, because the LEF writer already used ``top`` for the
upper edge of an obstruction. All four timing sessions stopped with
``wrong # args: should be "set varName ?newValue?"`` at the port table
while the name was held in a variable ``top``, and ran once it was
renamed ``design``. The cause of the second was not traced further. With
both mended, ``rca``'s views were built again, and ``handoff/rca.lef``
and ``handoff/rca_*.lib`` equal the new files. The views of the previous
rules, built from the same layout by an export of commit ``5bbd844`` into
``build/handoff_old/``, equal the new ones file by file. The 35 entries
of the manifests differ only in the two SPEF files, whose date lines
differ.

3. Checks of the rca6 views
===========================

The checks of the hand-off and their bad inputs gave the lines below,
first for ``rca6`` and then for ``rca``.

.. code-block:: text

   PASS: the LEF and 3 Liberty views agree with the netlist
   PASS: 11109 shapes reach into the quarter and the abstract covers each
   FAIL: fft_tdata has 95 bits in the LEF, 96 in the netlist
   FAIL: 11103 shapes reach into the quarter outside the abstract's obstructions and openings

   PASS: the LEF and 3 Liberty views agree with the netlist
   PASS: 10797 shapes reach into the quarter and the abstract covers each
   FAIL: fft_tdata has 95 bits in the LEF, 96 in the netlist
   FAIL: 10783 shapes reach into the quarter outside the abstract's obstructions and openings

The LEF writer gave the same band and openings on ``rca6`` as on
``rca``: 0.1 um south on every layer, 0.1 um west on M4, 76 openings on
M4 and 64 on M5. The timing reports of ``rca6`` give +27.7 ps of setup
slack at SS and +20.5 ps of hold slack at FF in ``func`` mode, the
figures of R17.

4. Trial with both blocks
=========================

The trial now takes the chip's netlist, which instantiates the block as
``u_TOP``, and any other blocks' abstracts and Liberty views. It stops
when a macro name is defined by two abstracts, and when an instance binds
a Liberty cell of another name or of another area than its macro's L.
Other blocks stand in a row east of the block, 10.8 um apart, and their
GDS joins the merge, which fails when a cell that two blocks' GDS files
hold differs between them. For ``rca6`` the netlist holds ``u_rca6`` and
``u_rca``, with ``rca``'s committed abstract and Liberty views.

.. code-block:: text

   binding: u_rca is rca from rca, 308.880 x 154.440 um, L of 35777.6 um2, Liberty cell rca of rca_ss, 35777.6 um2
   binding: u_rca6 is rca6 from rca6, 320.760 x 160.380 um, L of 38582.6 um2, Liberty cell rca6 of rca6_ss, 38582.6 um2
   quarter from 160.380 80.190 um
   stand-in: 280 cells for 140 store pins
   rows of the whole core: 25 of 280 cells left the quarter
   quarter rows from 160.380 80.460 um, first row N: 15 rows of 876 sites on the south edge, 184 rows of 74 sites on the west edge
   routing violations: 0
   unrouted nets: 0
   wiring faults: 0
   PASS: 280 stand-in cells in the quarter of rca6, 140 store pins routed
   cells: 313 cells are held by two blocks' GDS, and each is the same in both
   block rca6: 1 instance, 320.760 x 160.380 um in the merged GDS as in rca6.gds
   block rca: 1 instance, 308.880 x 154.440 um in the merged GDS as in rca.gds
   window 157.38 77.19 320.76 160.38 um
   Rule                    block margin   merged margin   block quarter  merged quarter
   GATE.S.1                          10              10               1               1
   M4.S.3                             3               3               0               0
   M4.S.4                             1               1               0               0
   M4.S.5                           118             118               0               0
   M5.S.5                            55              55               0               0
   PASS: the trial adds no DRC marker, and the 188 markers in the window are the block's own

The DRC window is the quarter of ``rca6`` and 3 um into its L, so
``rca`` lies outside it. The one marker in the quarter is a gate-pitch
marker of the block itself, as the one that R08 found in ``rca``'s
quarter. The target took 25 min 8 s, nearly all of it in the two DRC
runs.

The first row of the quarter is N in ``rca6`` and FS in ``rca``, since
the rail on the cut is ``VDD`` in ``rca6`` (y = 80.19 um) and ``VSS`` in
``rca`` (y = 77.22 um). With rows over the whole core, which now reach
past the block's box to hold ``rca``, the placer moved 25 of the 280
cells out of the quarter instead of failing as on ``rca`` alone. That
step only shows how the placer treats ``OVERLAP``.

``make LEVEL=rca6 chip-trial-same-name`` gave the trial a library in
which ``rca6``'s abstract carries the name ``rca``, the failing case of
R28, and then one in which ``rca``'s SS view carries the name ``rca6``.
The trial stopped on each.

.. code-block:: text

   FAIL: rca is a macro of 2 abstracts (rca6_named_rca, rca)
   FAIL: u_rca6 binds rca_named_rca6, whose area 35777.6 um2 is not the L of rca6 (38582.6 um2)

The trial of ``rca`` alone passed as ``trial7`` of R12 did, with no
routing violation, no open and no DRC marker added, and the same 552
markers of the block alone in the window. The release 1.0 case failed as
in R08, with the lines below.

.. code-block:: text

   FAIL: the abstract states no OVERLAP outline
   FAIL: routing stopped: DRT-0073

5. Not checked
==============

The trial of ``rca6`` ran with the trial script before the stop on a
wrong binding was added, which does not change a passing run. The trial
has no power grid and no flat timing of either block in the chip, and no
net runs between the two blocks. The merge compares the cells that the
blocks share, but only the window around ``rca6``'s quarter is checked
with the DRC deck. No sign-off run judged the views of ``rca6``.
