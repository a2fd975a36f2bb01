=====================================
R07: closure at the frozen outline
=====================================

1. Runs
=======

Runs ``route_run17`` and ``route_run18`` took the RTL of commit
``901ff43`` to GDS at the frozen outline, from an empty layout folder and
at 8 threads. ``route_run17`` had the port buffers, the scan_en tree, the
cleared route markers and the soft pin-channel blockages of commits
``3d7e61a`` and ``409d454``. ``route_run18`` added the hold-only timing of
``scan_en`` after the clock tree (commit ``98d9d4f``) and is the layout of
record. The experiments between them were judged at global routing and
are listed in section 2.1 without a run name of their own.

2. Classes
==========

2.1 Route overflow
------------------

In ``route_run16`` the gate counted one overflowing place at bank 1's pin
edge and allowed it. The count was stale. The congestion report of the
last global route held the markers of the flow's first route, whose
repairs had left that place, while the last route had stored none, as
the router's log of that stage says (an excerpt is in
``tools/route_markers.txt``).

The markers are now cleared before the last route, so its report holds
only its own places. The held port buffers and the scripted ``scan_en``
tree of section 2.2 and 2.3 changed the placement, and the last route then
left places of its own. The table lists what was tried at global routing,
in order. Each place exceeded the adjusted capacity by one track with
free tracks left.

.. list-table::
   :header-rows: 1

   * - Change
     - Places
     - Where
   * - Port buffers and tree held, tree built after the first placement
     - 2
     - bank 1's pin edge, L-LTF bank 2
   * - Pin channels without rows, taps and cells (hard blockage)
     - 7
     - south band, store edge; the tree's leaf nets spanned the die
   * - Tree built again on the placed flops
     - 7
     - AHB pins, lane 1, bank 0's back
   * - Port buffers sizable, their nets held; hard channels
     - 1
     - bank 0's north-west corner; first-route overflow 28,858 tracks
   * - The same without the channel blockage
     - 2
     - bank 1's pin edge; first-route overflow 17,366 tracks
   * - No capacity kept back on M2 to M4 in the macro halos
     - 9 and 6
     - the pin channels' mouths
   * - Pin channels of 12 um, 100 congestion iterations
     - 2
     - bank 1's pin edge
   * - Soft blockages over the pin channels (``route_run17``)
     - 2
     - lane 1, L-LTF bank 2's pin edge
   * - ``scan_en`` with a minimum delay only in the layout
     - 34
     - AHB pins (the placement changed)
   * - ``scan_en`` timed for hold only after the tree (``route_run18``)
     - 3
     - lane 1, L-LTF bank 2's pin edge, the inner corner of the L

The cells placed in the pin channels between facing banks were the status
crossing's logic (``u_stat_xfer``), whose nets ran between the two
channels over banks 1 and 2 on M6. Soft blockages over the channels keep
it out, and no overflow has been at a store pin edge since. The places
that remain move with the placement, and the router stops improving after
about 17 of its 30 extra iterations. Three well-founded attempts did not
clear them, so the gate allows three places (``ROUTE_OVERFLOW_LIMIT``) and
the item stays open. Detailed routing of ``route_run18`` ended with no
violation.

2.2 Port buffers
----------------

In ``route_run16`` placement repair had removed port buffers, and a pass
after global routing put 196 back. Every signal port now gets a BUFx4
before global placement, and the port's net is held (dont_touch) to the
end, so repair can size the buffer but cannot remove it or insert a cell
ahead of it. ``scan_en`` is served by the root of its tree. The late pass
is gone, and a check after global routing stops the flow when a port
reaches more than its buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_run16``
     - ``route_run18``
   * - Port buffers
     - 196 added after global routing
     - 373 from placement, and the ``scan_en`` root
   * - Kinds in the final netlist
     - BUFx2 and HB1 delay cells
     - 291 BUFx4, 59 BUFx2 or BUFx3, 8 HB1 delay cells, 15 others
   * - Sign-off port buffer item
     - passed
     - see section 3

2.3 Scan enable tree
--------------------

Repair had rebuilt the ``scan_en`` tree of ``route_run16`` as inverter
pairs. The tree is now built by place: leaf buffers (BUFx4) of at most 24
loads, levels of at most 12 BUFx12f, and a BUFx16f root beside the pin on
the south edge, which drives the last five. It is built after the first
placement, for the placer's timing, and again on the placed flops before
the clock tree. Its buffers keep dont_touch to the end.

In ``route_run17`` setup repair still rebuffered the tree. The layout's
constraints give ``scan_en`` an arrival against each clock, and its arrival
against ``hclk`` met the ``clk`` registers under the 893 ps crossing
bound, which the tree could not meet. From the clock tree on, the layout
now times ``scan_en`` for hold only. Sign-off times it in ``shift`` at
10 ns and holds it low in ``func``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_run16``
     - ``route_run17``
     - ``route_run18``
   * - Cells from the pin to an SE pin
     - 5 to 15
     - 9 to 16
     - 4 to 7
   * - Tree cells
     - 752, 301 of them inverters
     - 1,237
     - 643, 5 of them from repair
   * - Shift setup, worst corner
     - +5.23 ns
     - not judged
     - see section 3
   * - Shift hold, worst corner
     - +14.8 ps
     - not judged
     - see section 3

2.4 Clock trees
---------------

The figures of 190 to 480 ps on ``clk`` came from a script that loaded
both corners: the earliest arrival was read at FF and the latest at SS.
The script now loads one corner a session and gives the figures by kind
of sink. At SS the registers of ``clk`` lie within 93.7 ps of each other,
early and late derates included. The clock gates sit ahead of their
branches by design, so the setup skew of 283.1 ps that the script reports
for ``u_estimator.u_cg_records`` is the depth of that gate's branch, and
the gate's enable path has that much less of the cycle. It meets timing.
The SRAM clock pins arrive 13 ps after the mean of the registers at SS.
No fault of the structure was found, and the tree was not changed.
The figures of ``route_run18`` are in the specification, section 9.1.

2.5 IR-drop feed points
-----------------------

The drop analysis places each rail's M8 straps at the fewest lines that
keep them at most 50 um apart with one within 25 um of each edge of the
L: four lines a rail, 35.48 um apart. No wider arrangement was analysed.
The integration notes, section 5.2, now state the analysed positions as
the chip's requirement, and section 3 gives the drop of both rails.

3. Sign-off
===========

Run ``whole5`` was ``signoff run signoff/rca.toml --record`` at ``-j 4`` on
``route_run18``, with the sources of commit ``efe951b``. It took
45 min 18 s and wrote its figures to ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS rca: 30 passed; not applicable: frozen, antenna, levels, record

The lock check found the limits with the frozen outline, and the goals
check judged the die area (47,703.4 um2) and the latency (3,124 cycles).
The record check had no figures to compare, since the run wrote them. The
table gives the figures before and after the closure work.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``whole3`` on ``route_run16``
     - ``whole5`` on ``route_run18``
   * - Setup slack, ``func``, SS, TT, FF (ps)
     - +22.2, +161.4, +219.0
     - +20.9, +189.3, +236.8
   * - Hold slack, ``func``, SS, TT, FF (ps)
     - +37.2, +24.9, +14.8
     - +27.9, +24.8, +5.9
   * - Setup and hold slack, ``shift``, worst corner
     - +5.23 ns, +14.8 ps
     - +4.86 ns, +5.9 ps
   * - Clock skew, port registers against the mean, clock slew (ps)
     - 39.8, 20.3, 26.4
     - 33.0, 22.0, 26.3
   * - Cells, routed
     - 79,447
     - 79,314
   * - Power on the workload (mW)
     - 62.4
     - 62.5
   * - Static IR drop, VDD and VSS
     - 1.77% and 1.48%
     - 1.78% and 1.42%
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
   * - Faults caught
     - none listed
     - 7 of 7

The own checks passed on the final netlist of ``route_run18``: the
four-state reset check on the RTL and the netlist, the scan shift through
all 16 chains, and an SLVT share of 7.60% of 79,314 cells. Hold at FF fell
from +14.8 to +5.9 ps. The worst hold path was not read in this run.

4. Clean checkout
=================

Run ``clean2`` was ``make gds handoff`` and then ``make signoff`` in a
fresh clone of commit ``ec32dc4``, with the locked limits beside it and an
empty build folder, at the default 8 threads. The layout took 6 min 45 s
and came out equal to ``route_run18``, byte for byte in its final DEF, and
the committed hand-off views equalled the built ones. The sign-off and the
own checks took 20 min 23 s::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rca: 31 passed; not applicable: frozen, antenna, levels

The own checks passed: four-state reset on the RTL and the netlist, scan
shift through all 16 chains, and an SLVT share of 7.60%.

5. Release
==========

Run ``release1`` was ``signoff run signoff/rca.toml --release -j 4`` on
``route_run18`` with the sources of commit ``b0b85c7``. It took
47 min 51 s::

    SIGNOFF PASS rca: 31 passed; not applicable: frozen, antenna, levels

6. Not checked
==============

The stage reports that ``make gds`` prints after the clock tree read the
layout's constraints without the hold-only timing of ``scan_en``, so the
report of ``6_final`` shows the ``scan_en`` setup paths under the crossing
bound (-249.1 ps at SS in ``route_run18``). The flow's repair, sign-off
and the hand-off timing reports do not time them.

The layout depends on the thread count: 6 threads gave another placement
than 8. Continuous integration passed
4 of 4 steps on a clean clone of commit ``b0b85c7`` in 9 min 7 s, and
again on ``eea367d`` in 9 min 11 s. Run
``whole4`` on ``route_run17`` was stopped before its end, once
``route_run18`` replaced that layout.
