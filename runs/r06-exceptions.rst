=====================================
R06: timing exceptions by crossing
=====================================

1. Exceptions
=============

The clocks ``clk`` and ``hclk`` are asynchronous, and only the two
handshakes and the readiness synchronizer cross between them. Each path
that crosses takes one period of the faster clock of the mode as its
bound (893 ps in ``func``, 10 ns in ``shift``), with
``-ignore_clock_latency``, and no hold check.

The table lists every exception of the sign-off modes with the endpoints
that it covered at SS in run ``exc_before``, on the constraints that the
layout and the sign-off runs use. The bound and its hold exception of one
line pair cover the same endpoints.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
     - Endpoints, ``func`` and ``shift``
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - ``scan_en`` is low in functional operation and in broadside
       capture
     - whole design, not counted
   * - Bound and hold exception from ``rst_n`` and ``hresetn``
     - both
     - each raw reset enters only its two-stage reset synchronizer
     - 2 and 2
   * - Bound and hold exception from ``clk`` to ``hclk``
     - both
     - ``u_stat_xfer`` request and held word, the ``u_cfg_xfer``
       acknowledge and ``u_sequencer.core_ready`` into their
       synchronizers or capture registers, and in ``shift`` the ``clk``
       arrival of ``scan_en`` at the ``hclk`` registers
     - 609 and 2,270
   * - Bound and hold exception from ``hclk`` to ``clk``
     - both
     - ``u_cfg_xfer`` request and held word and the ``u_stat_xfer``
       acknowledge into their synchronizers or capture registers, and in
       ``shift`` the ``hclk`` arrival of ``scan_en`` at the ``clk``
       registers
     - 489 and 12,805
   * - Bound and hold exception from ``scan_in[*]`` and to
       ``scan_out[*]``
     - ``func``
     - the scan ports have no clock in this mode
     - 16 each, none

None of them matches more than its crossing or port: section 2 shows that
every endpoint of the two clock pairs is a crossing in the sense of
sign-off.

2. Paths between the clocks
===========================

A timer session on the database of ``route_run16``, without parasitics and
with the exceptions between the clocks taken out, listed every path
between ``clk`` and ``hclk``. The table gives its start and end points.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
   * - ``u_stat_xfer.held[*]``
     - ``u_stat_xfer.dst_data[*]``
     - 606
   * - ``u_cfg_xfer.held[*]``
     - ``u_cfg_xfer.dst_data[*]``
     - 487
   * - ``request`` and ``acknowledge`` of both handshakes
     - first stage of the opposite synchronizer
     - 4
   * - ``u_sequencer.core_ready``
     - ``u_ready_sync.stage1``
     - 1
   * - ``scan_en``, ``clk`` arrival (``shift`` only)
     - SE pins of the ``hclk`` flops and clock gates
     - 1,661
   * - ``scan_en``, ``hclk`` arrival (``shift`` only)
     - SE pins of the ``clk`` flops and clock gates
     - 12,316

In ``func`` the old clock-to-clock exceptions covered exactly the first
five rows (609 and 489 endpoints). The 12,805 endpoints from ``hclk`` to
``clk`` in ``shift`` were 489 crossing endpoints and the scan enables of
every ``clk`` flop and clock gate. ``scan_en`` has an arrival against
each clock, so the arrival against ``hclk`` also reaches the ``clk``
registers. No core register reads a fabric register directly: the core
reads the configuration only from ``u_cfg_xfer.dst_data``. With the
exceptions taken out, every one of the 1,098 crossing endpoints of
``func`` failed setup in that session (worst -341 ps from ``clk`` to
``hclk`` and -181 ps the other way), so a crossing that the lists miss
fails the slack check.

3. Narrowed form
================

A narrowed form was tried, which names the launching and capturing
registers of each crossing instead of the two clocks, so that a new path
between the clocks would be timed as synchronous and fail. Synthesis
keeps the handshakes and the sequencer as modules, with a slash before
their register names, so its patterns took a slash or a dot at that
level. Synthesis with those constraints wrote a netlist equal, byte for
byte, to that of ``route_run16``.

The crossed pairings of ``scan_en`` were first declared false paths. Run
``exc_after1`` failed, because sign-off takes them as crossings::

    FAIL  constrained  18 of 19 items passed
            fail crossings/shift: clk to hclk: no bound on the paths to u_ahb.cap[0]$_DFF_P_/SE, ...
            and 1659 more; hclk to clk: no bound on the paths to g_lane[0].u_lane.a_q[0]$_DFF_P_/SE, ...
            and 12314 more

Bounds written ``-through [get_ports scan_en]`` in run ``exc_after2``
passed ``constrained``, but the exceptions check counted no path for
them::

    FAIL  exceptions   2 of 3 items passed
            fail paths: 4 of 15 exceptions match no path in any mode: set_max_delay at
            constraints/rca_shift.sdc:25, ...

Run ``exc_after3`` ended the bounds at the SE pins of the other clock's
flops and clock gates, listed by a procedure that sorts them by the clock
at each cell's clock pin, and passed every check.

4. Results
==========

Each run was ``signoff run signoff/rca.toml --only timing,crossings -j 4``
on ``route_run16``. Run ``exc_before`` used the constraints of the last
whole run. The table gives both.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``exc_before``
     - ``exc_after3``
   * - Exceptions
     - 11
     - 15
   * - Excepted endpoints
     - 32,418
     - 32,418
   * - Timed endpoints
     - 71,427
     - 71,427
   * - Setup slack, ``func``, SS, TT, FF (ps)
     - +22.2, +161.4, +219.0
     - +22.2, +161.4, +219.0
   * - Hold slack, ``func``, SS, TT, FF (ps)
     - +37.2, +24.9, +14.8
     - +37.2, +24.9, +14.8
   * - Setup and hold slack, ``shift``, worst corner
     - +5.23 ns, +14.8 ps
     - +5.23 ns, +14.8 ps
   * - Checks
     - 9 passed
     - 9 passed

The excepted endpoints did not fall. Every path that the clock-to-clock
exceptions covered is a crossing, in the sense of sign-off, and is still
bounded in the narrowed form. The timing checks took 2,014 s against
1,026 s. The ``shift`` sessions of
``exc_after3`` ran about 15 minutes longer than those of ``exc_after2``,
which differed only in naming the scan enables, so the long pin lists of
those bounds cost that time.

5. Decision
===========

The narrowed form covers the same 32,418 endpoints, doubles the time of
the timing checks, and puts the long lists of SE pins into the layout's
constraints, which every stage after the scan swap reads. The
clock-to-clock exceptions stay, since they match exactly the crossings of
section 2. The narrowed form would catch a new crossing as a setup
failure, which the crossing check of sign-off also reports as an
unlisted crossing.

6. Not checked
==============

The narrowed form was judged only on the layout of ``route_run16`` and
with ``--only timing,crossings``. The timer session of section 2 had no
parasitics, so its slacks only show the sign of the result.
