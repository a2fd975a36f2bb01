=====================================
R06: timing exceptions by crossing
=====================================

1. Exceptions
=============

The clocks ``clk`` and ``hclk`` are asynchronous, and only the two
handshakes and the readiness synchronizer cross between them. Each path
that crosses takes one period of the faster clock of the mode as its
bound (893 ps in ``func``, 10 ns in ``shift``), with
``-ignore_clock_latency``, and no hold check. The exceptions now name the
launching and capturing registers of these crossings instead of the two
clocks, so that a new path between the clocks is timed as synchronous and
fails.

The table lists every exception of the sign-off modes with the endpoints
that it covered at SS in run ``exc_after3``. The bound and its hold
exception of one line pair cover the same endpoints.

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
   * - Bound and hold exception from the ``hclk`` launch registers to
       the ``clk`` capture registers
     - both
     - ``u_cfg_xfer`` request into its synchronizer and held word into
       ``dst_data``, and the ``u_stat_xfer`` acknowledge into its
       synchronizer
     - 489 and 489
   * - Bound and hold exception from the ``clk`` launch registers to the
       ``hclk`` capture registers
     - both
     - ``u_stat_xfer`` request and held word, the ``u_cfg_xfer``
       acknowledge, and ``u_sequencer.core_ready`` into ``u_ready_sync``
     - 609 and 609
   * - Bound and hold exception from ``scan_in[*]`` and to
       ``scan_out[*]``
     - ``func``
     - the scan ports have no clock in this mode
     - 16 each, none
   * - Bound and hold exception from ``clk`` to the scan enables of the
       ``hclk`` registers and clock gates
     - ``shift``
     - the ``clk`` arrival of ``scan_en`` seen by the other clock
     - none and 1,661
   * - Bound and hold exception from ``hclk`` to the scan enables of the
       ``clk`` registers and clock gates
     - ``shift``
     - the ``hclk`` arrival of ``scan_en`` seen by the other clock
     - none and 12,316

The layout SDC carries the same exceptions as ``shift`` at the functional
clocks, without the case analysis. It no longer carries the bounds on the
scan ports, which matched no path there because the layout gives those
ports a minimum delay only.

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

3. Changes
==========

The crossing exceptions name the registers by pattern. Synthesis keeps
the handshakes and the sequencer as modules, with a slash before their
register names, so the patterns take a slash or a dot at that level.
Synthesis with the new constraints wrote a netlist equal, byte for byte,
to that of ``route_run16``, and found all 489 and 609 registers of each
side. The router read the layout SDC on that netlist without a warning
and found the same registers.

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

The bounds now end at the SE pins of the other clock's flops and clock
gates, which only ``scan_en`` drives. A procedure in the common file
sorts the SE pins by the clock at the cell's clock pin. Before the scan
swap only the clock gates have SE pins (11 on ``clk`` and 18 on
``hclk``).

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
bounded. The exceptions now name where each one starts or ends. The
timing checks took 2,014 s against 1,026 s. The ``shift`` sessions of
``exc_after3`` ran about 15 minutes longer than those of ``exc_after2``,
which differed only in naming the scan enables, so the long pin lists of
those bounds cost that time.

5. Not checked
==============

The layout was not rebuilt with these constraints, and no whole sign-off
run judged them. The figures of ``runs/signoff.csv`` hold 11 exceptions,
so the record check of the next whole run fails until that run writes
the figures again. The timer session of section 2 had no parasitics, so
its slacks only show the sign of the result.
