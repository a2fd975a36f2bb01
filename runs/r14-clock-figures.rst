================================================================
R14: clock figures on sign-off's extraction, and the later tree
================================================================

The clock figures give the insertion delay from each clock pin to every
kind of sink (registers, clock gates and SRAMs) at SS and FF. Up to
release 1.2 they read the layout tool's own extraction of the routed
database. They now read the SPEF that ``flow/extract.tcl`` writes for a
routed DEF, which equals sign-off's, and they take any final DEF, so the
same figures serve release 1.2 and the metal-only change of release 1.2.1.
The registers of ``clk`` arrive about 21 ps later at SS on ``route_run27``
than on ``route_run22``. This record gives the cause.

1. Runs
=======

The layout runs of this record used 4 threads and the timing sessions 1
thread, pinned. The table lists them with the run of R12 that they are
compared with.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources and layout
     - Content
     - Result
   * - ``cf27``
     - ``make clock-figures`` of commit ``e7c14c3`` on ``route_run27``
       (final DEF ``49f3bebe``)
     - sign-off's extraction, SS and FF
     - section 2; the SPEF equals sign-off's SS and FF SPEFs of ``whole8``
       from its fourth line on (``cmp``)
   * - ``cf27-own``
     - the run of R12, section 6, on ``route_run27``
     - the layout tool's own extraction and timer
     - 456.3 ps mean at SS for the registers of ``clk``
   * - ``cf27-spef``
     - ``scripts/clock_figures.tcl`` of ``e7c14c3`` on ``route_run27``
       with the SPEF of ``cf27-own``, SS only
     - separates the extraction from the timer and constraints
     - 456.4 ps
   * - ``rb22``
     - ``make gds`` of commit ``3c3c25c`` in a clone, from an empty
       layout folder (9 min)
     - ``route_run22`` rebuilt
     - final DEF ``a50361e4``, the same SHA-256 as ``route_run22``
   * - ``cf22-own``
     - ``make clock-figures`` of ``3c3c25c`` on ``rb22``
     - the layout tool's own extraction, as for the figure of release 1.1
     - 434.8 ps
   * - ``cf22``
     - ``make clock-figures`` of ``e7c14c3`` on the final DEF of ``rb22``
     - sign-off's extraction, SS and FF
     - 438.1 ps
   * - ``cts_x1``
     - ``make cts`` of commit ``16bc022`` in a clone
     - control: release 1.2 to the clock tree
     - tree stage DEF equal to that of ``route_run27`` (SHA-256 ``1d7e1b70``)
   * - ``cts_x2``
     - as ``cts_x1``, ``POST_GLOBAL_PLACE_TCL`` empty
     - release 1.2 without the spare cells
     - section 3
   * - ``cts_x3``
     - as ``cts_x1``, ``PRE_DETAIL_PLACE_TCL`` and
       ``PRE_REPAIR_TIMING_POST_PLACE_TCL`` empty
     - spares placed, store pin channels and the top of the east strip
       left open
     - section 3
   * - ``cf-wc``
     - ``make clock-figures`` of ``e7c14c3`` on the ``WAKE_CAUSE`` change
       (DEF ``025bbc8c``) with its own SPEF
     - the change of release 1.2.1 on ``route_run27``, SS and FF
     - section 4; the change's SPEF equals a fresh extraction of its DEF
       from the fourth line on

2. Clock figures of release 1.2
===============================

``make clock-figures`` extracts ``CLOCK_DEF`` (by default the final DEF)
with ``flow/extract.tcl``, or reads ``CLOCK_SPEF``, and times each corner in
an OpenROAD session of its own with the functional constraints, the 5%
derates and the SPEF read again after the port budgets, as the routed views
do. The fast corner reads the same SPEF as its minimum parasitics, as
sign-off does with the kit's one rule set. The figures stop on a clock net
without wires or parasitics, a clock pin without an arrival and a kind of
sink without sinks. ``make case-clock-figures`` removes the net
``clknet_leaf_0_clk`` from the SPEF, and the figures stopped as they must::

    Error: clock_figures.tcl, 145 .../missing_leaf.spef misses 1 clock nets
    (clknet_leaf_0_clk) and leaves 0 drivers partly unannotated

The table gives the figures of ``route_run27`` in ``cf27``, in ps. The
earliest figure takes the early derate and the others the late one.

=====  ===========  =====  ===========================  ===========================
Clock  Sinks        Count  SS: earliest, mean, latest   FF: earliest, mean, latest
=====  ===========  =====  ===========================  ===========================
clk    registers    12305  378.2, 459.3, 473.6          202.7, 244.4, 258.6
clk    clock gates  16     198.3, 303.0, 387.4          109.0, 163.3, 209.7
clk    SRAMs        7      392.6, 463.2, 470.1          210.4, 246.0, 250.5
hclk   registers    1643   263.0, 315.7, 320.1          138.3, 165.8, 170.9
hclk   clock gates  19     91.1, 205.1, 246.0           47.2, 109.7, 130.7
=====  ===========  =====  ===========================  ===========================

Sign-off's extraction reads the registers of ``clk`` 3.0 ps later at SS
than the layout tool's own (456.3 ps in ``cf27-own``), although it has
6.8% less wire capacitance and 1.6% more resistance (run record R12,
section 3.1). The timer and the constraints account for
0.1 ps of the difference (456.4 ps in ``cf27-spef``).

3. Cause of the later tree
==========================

The registers of ``clk`` read 438.1 ps of mean arrival at SS on
``route_run22`` and 459.3 ps on ``route_run27`` with sign-off's extraction
(``cf22``, ``cf27``), and 434.8 ps against 456.3 ps with the layout tool's
own (``cf22-own``, ``cf27-own``). Release 1.1 gave 434.7 ps on the layout
with the threshold recovery, which left the clock cells alone. The
extraction moves both layouts by about 3 ps alike and is not the cause.

The delay comes from the tree builder, before routing. Its own report at
the tree stage gives 386.0 to 404.9 ps of latency for ``clk`` on ``rb22``
and 409.6 to 426.2 ps on ``cts_x1``::

    rb22    [INFO CTS-0102]  Path depth 10 - 11
    rb22    [INFO CTS-0901]  Latency 386.0 - 404.9 ps, skew 18.9 ps, ... wire 18590 um
    cts_x1  [INFO CTS-0102]  Path depth 11 - 12
    cts_x1  [INFO CTS-0901]  Latency 409.6 - 426.2 ps, skew 16.6 ps, ... wire 18757 um

The settings of the tree stage are the same in both commits
(``flow/pre_clock_tree.tcl``, ``flow/sram_clocks.tcl``,
``flow/clock_tree.tcl`` and the clock tree section of ``flow/config.mk``),
and every tree cell is RVT in both. The sinks hardly moved: the 13,990
clock pins lie a median 0.32 um and a mean 0.67 um apart between the two
final DEFs (the store's registers 4.95 um, since the top of the east strip
is closed). What moved is the clock gate of the status crossing's held
word (``u_stat_xfer.u_cg_held``). The tree stage moves the clock gates from
where placement put them (the decision unit's gate from (176.4, 7.0) um to
(155.2, 8.1) um on ``rb22``). The held word's gate was placed at
(4.0, 30.2) um in both layouts, and the tree builder moved it to
(86.7, 64.8) um on ``route_run22``, under bank 1, but to (54.3, 79.7) um on
``route_run27``, west of bank 0. Its 606 registers span the L from x = 1
to 196 um, with their centroid at (105.2, 64.9) um in both layouts, so the
gate now stands 53 um from that centroid instead of 18.5 um. Its subtree
took five levels in place of four, and its registers read 236.6 ps after
the gate on the mean in place of 206.3 ps.

That branch became the longest of ``clk``. The tree builder balances the
branches (16.6 ps of skew at the tree stage), so it added a level above
the other clock gates and the ungated registers, while each subtree below
its gate kept its depth:
path depth 11 to 12 in place of 10 to 11, and two more levels above the
decision unit's gate. The ``hclk`` tree kept its depth and latency. The
figures, in ps at SS on sign-off's extraction:

========================================  ===============  ===============
Figure                                    ``route_run22``  ``route_run27``
========================================  ===============  ===============
Registers of ``clk``, mean arrival        438.1            459.3
Registers of ``clk``, levels              10 to 11         11 to 12
Tree cells of ``clk`` and ``hclk``        860              878
BUFx12f, BUFx8, BUFx4                     419, 421, 20     433, 408, 37
Routed clock wire, um                     23,682.8         24,134.7
Held word gate, position (um)             (86.7, 64.8)     (54.3, 79.7)
Held word gate, arrival                   232.1            228.0
Held word registers, mean after the gate  206.3            236.6
Held word registers, mean arrival         438.4            464.6
Decision unit gate, levels above it       6                8
Registers of ``hclk``, mean arrival       318.3            315.7
========================================  ===============  ===============

The spare cells trigger it. Without them (``cts_x2``) the same flow put the
gate at (88.4, 61.0) um and the tree read 386.5 to 407.4 ps, as on
``route_run22``. With the spares and the channels left open (``cts_x3``) it
put the gate at (62.0, 64.5) um and the tree read 394.2 to 416.6 ps. The
tree is the later, the farther the gate stands from its registers'
centroid: 17 to 19 um on ``rb22`` and ``cts_x2``, 43 um on ``cts_x3`` and
53 um on ``cts_x1``. The tree builder's report does not say why it chose
the place, so the trigger is known only from these runs.

No fix was made. The port budgets count from the mean arrival, so the later
tree costs no port timing, and sign-off met its 20 ps setup goal on
``route_run27``. It costs 18 tree cells and 1.9% more clock wire, and the
worst setup skew of ``clk`` at SS is now 284.3 ps, from
``u_clk_reset.stage2`` to the held word's gate (265.5 ps to the records
gate on ``route_run22``).

4. The change of release 1.2.1
==============================

The ``WAKE_CAUSE`` change takes 15 spare flip-flops: 5 on leaves of the
decision unit's gated clock, 5 on leaves of the held word's gated clock
(``clk``) and 5 on leaves of the capture clock (``hclk``). The table gives
its figures in ``cf-wc``, in ps.

=====  ===========  =====  ===========================  ===========================
Clock  Sinks        Count  SS: earliest, mean, latest   FF: earliest, mean, latest
=====  ===========  =====  ===========================  ===========================
clk    registers    12315  378.2, 459.4, 473.6          202.8, 244.4, 258.7
clk    clock gates  16     198.3, 303.0, 387.4          109.0, 163.3, 209.7
clk    SRAMs        7      392.6, 463.2, 470.2          210.4, 246.0, 250.5
hclk   registers    1648   263.0, 315.8, 323.7          138.3, 165.9, 170.9
hclk   clock gates  19     91.1, 205.1, 246.0           47.2, 109.7, 130.7
=====  ===========  =====  ===========================  ===========================

Per clock and kind of sink the new loads change no figure by more than
0.1 ps, except the latest register of ``hclk`` at SS, which is one of the
new flops (``spare_5_1_flop3``, 323.7 ps against 320.1 ps). The clock gates
do not move. The new flops hang on eight existing leaf nets, whose old
registers moved as the table gives, in ps of mean late arrival.

=========================================  ===  ===  ==========  ==========
Leaf net                                   New  Old  SS          FF
=========================================  ===  ===  ==========  ==========
``clknet_leaf_17_u_decision__0712_``       2    19   +1.6        +0.8
``clknet_leaf_38_u_decision__0712_``       1    23   +1.0        +0.5
``clknet_leaf_40_u_decision__0712_``       1    23   +0.9        +0.5
``clknet_leaf_41_u_decision__0712_``       1    24   +1.1        +0.6
``clknet_leaf_30_u_stat_xfer__0618_``      2    21   +1.3        +0.7
``clknet_leaf_31_u_stat_xfer__0618_``      3    21   +5.3        +2.5
``clknet_leaf_24_u_stat_xfer__0617_``      3    22   +1.5        +0.8
``clknet_leaf_25_u_stat_xfer__0617_``      2    21   +3.2        +1.6
=========================================  ===  ===  ==========  ==========

The largest change of one old register is +5.9 ps at SS, on
``clknet_leaf_31_u_stat_xfer__0618_``. Outside these leaves no register
moved by more than 0.9 ps (the rest of the decision unit's subtree) at SS.

5. Not run
==========

- The change's figures were taken on its DEF of SHA-256 ``025bbc8c``. Its
  own timing and sign-off are outside this record.
- ``rb22``, ``cts_x2`` and ``cts_x3`` were not signed off. ``cts_x2`` and
  ``cts_x3`` stopped at the tree stage and were compared only by the tree
  builder's report and the gate's place.
- The tree builder's reasons for a gate's place were not traced inside the
  tool. No layout was built with the held word's gate placed near its
  registers' centroid before the tree, which could be tried in a later
  layout.
- ``make case-clock-figures`` is not part of ``make check-cases``, since it
  needs the SPEF of a routed layout.
