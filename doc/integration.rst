=====================================
Warwickite-RCA integration notes
=====================================

1. Design
=========

Warwickite-RCA is delivered as ``rca``, a flat ASAP7 hard macro with seven
SRAM macros. Its outline is an L. The die is a box of 308.88 x 154.44 um,
and the north-east quarter of the box (154.44 x 77.22 um) is cut out and
left for the channel estimator. The block uses M1 to M7 for signals and
supply, so M8 and M9 are free for the chip over the whole box. The outline
is the frozen one of the Warwickite-RCA specification, section 8.2.

The block has two clocks, ``clk`` (893 ps) and ``hclk`` (2.5 ns), which are
asynchronous to each other, and two modes, ``func`` and ``shift``. Each
input is registered at the edge of the block and each output comes from
a register, so each interface meets the chip through one port register
stage. The function at the ports is specified in the Warwickite-RCA
interface specification.

Release 1.2 of the block signed off in run ``whole8`` on the layout of
run ``route_run27``, and the figures below name the run that produced
them. Release 1.1 had the layout of run ``route_run22`` and release 1.0.1
that of ``route_run18``. Release 1.3 adds a second block, ``rca6``, with
six lanes in place of four, which a chip can hold beside ``rca``, and
release 1.3.1 gives ``rca6`` a new layout and new Liberty views with the
same abstract (section 7). Release 1.4 mends two faults of the function
in both blocks and gives each a new layout with the same abstract
(section 1.3). Figures of sections 2 to 7 that name an earlier run or
view were not taken again from the layouts of release 1.4, except where
section 1.3 gives them.

1.1 What changed for the chip in release 1.2
--------------------------------------------

- Abstract: unchanged. The outline, the pins, the obstructions and the
  supply straps are those of release 1.1, and the committed LEF is the
  same file.
- Liberty: rebuilt from ``route_run27``. The ``clk`` insertion delay
  rose by 20 ps at SS (section 4.1), so the chip's tree must be balanced
  again against the new views. The setup and hold arcs changed by up to
  170 ps on ``hclk`` and 25 ps on ``clk`` (``handoff/README.rst``), and
  leakage at SS rose from 1.245 to 1.703 mW, since the threshold recovery
  of release 1.1 is gone. The views now come from an extraction equal to
  sign-off's.
- Power: 51.93 mW on the workload, 0.36 mW more than release 1.1, and
  static IR drop of 1.57% on VDD and 1.33% on VSS (section 5.3).
- The block holds 936 spare cells for later changes in metal alone; they
  draw only leakage (0.094 uW at TT) and change no port.

1.2 What changed for the chip in release 1.2.1
----------------------------------------------

Release 1.2.1 is a metal-only change of release 1.2. Its final DEF, GDS,
netlist and views are built by ``make wake-cause``, and the views lie in
``build/change/wake_cause/handoff/``, with the LEF and Liberty committed
under ``handoff/wake_cause/``.

- Firmware: ``LAST[14:10]`` is the new field ``WAKE_CAUSE``, one bit for
  each condition of a forced wake (interface specification, section 5.4).
  The field is 0 when the decision was not a forced wake, and ``LAST[15]``
  stays 0. No other register or field changes.
- Masks: M1 to M4 and the vias V1 to V3 change. The cells, fill and their
  places (every layer below M1), V4 to M9, the pins and the outline are
  those of release 1.2, as the change's sign-off holds them
  (``[frozen]``). 85 of the 936 spare cells are in use.
- Abstract: the same shapes as release 1.2's. The supply pins are written
  in another order, since the change's database was read from a DEF.
- Liberty: the setup arcs of ``haddr`` grow by up to 49 ps at SS (35 ps at
  TT, 27 ps at FF), since the address decode of ``LAST`` now also drives
  the read of the new field. Every other arc moves by 0.2 ps or less, and
  leakage is unchanged. The chip's AHB timing must be checked again
  against the new views.
- Clock: the 15 new flops hang on existing leaves of the clock trees. The
  mean arrivals at the registers move by 0.1 ps or less (run record R15,
  section 5).

1.3 What changed for the chip in release 1.4
--------------------------------------------

Release 1.4 repairs the function of both blocks and lays each out again
(runs ``rca_14f`` and ``rca6_14c``, final DEFs ``7e69563c...`` and
``4acec196...``). The views are written by the rules of section 2 and
committed under ``handoff/`` and ``handoff/rca6/``.

- Firmware: no register or field changes, and ``LAST.WAKE_CAUSE`` is as
  in release 1.2.1. Two results change. The two-stream sums of strong
  subsets (``HYP2_k``) are no longer held down by the saturation of the
  determinant's log, so such a subset can reach a higher MCS, and a
  refresh start 17 to 23 cycles after a packet's ``fft_tlast`` beat no
  longer splits the packet's factors between two baselines (interface
  specification, section 4.3).
- Abstract: unchanged. Both LEF files are the same files as before.
- Liberty: rebuilt from the new layouts. The table below gives the first
  entry of the worst arc of each kind at SS, in ps, against the views of
  release 1.2.1 (``handoff/wake_cause/``) and 1.3.1. The chip's timing
  and clock balance must be checked again against the new views. The
  largest clock-to-output arcs are those of ``scan_out``, which has no
  budget in ``func``.

=========================  ==========  ==========  ==========  ==========
Arc at SS, first entry     ``rca``     ``rca``     ``rca6``    ``rca6``
                           1.2.1       1.4         1.3.1       1.4
=========================  ==========  ==========  ==========  ==========
Setup, ``clk``             -102.1      -39.8       40.2        47.7
Setup, ``hclk``            513.4       543.7       658.6       700.9
Hold, ``clk``              336.3       306.6       312.9       340.7
Hold, ``hclk``             193.9       206.6       191.2       182.8
Clock to output, ``clk``   813.9       819.4       790.2       969.9
Clock to output, ``hclk``  539.0       656.9       562.8       559.4
Leakage at SS (mW)         1.703       1.473       1.316       1.313
=========================  ==========  ==========  ==========  ==========

- Power and IR drop on the workload at TT: ``rca`` 51.64 mW (51.94 mW
  in release 1.2.1), ``rca6`` 52.76 mW (52.58 mW in release 1.3.1).
  Static drop 1.47% on ``VDD`` and 1.33% on ``VSS`` for ``rca``, 1.19% and
  1.16% for ``rca6`` (runs ``so-rca-14f`` and ``so-rca6-14``).

2. Views
========

``make handoff`` builds the views in the table below into
``build/handoff/``. The LEF and the Liberty files are also committed under
``handoff/``.

==============  ==============================================================
View            Content
==============  ==============================================================
GDS             The routed layout, merged with the kit's standard cells
LEF             Abstract with the box as its size, the L as its ``OVERLAP``
                outline, the signal pins of section 3, obstructions on M1 to
                M7 and the implant layers drawn from the layout, and
                ``VDD`` and ``VSS`` as their M7 straps
Liberty         Timing views at SS, TT and FF in ``func`` mode, from the
                routed design with extracted parasitics, written one corner
                a session from an SDC without ``set_driving_cell``
Netlist         The scan-inserted final netlist
SPEF            Extracted parasitics, the slow corner with max RC and the
                fast corner with min RC
SDC             One file for each mode, ``func`` and ``shift``
Timing reports  Setup and hold at SS and FF in both modes
==============  ==============================================================

The Liberty views are written without a driving cell so that the chip's
drivers set the input transitions. A view written with the block's
driving cell would count that cell's delay into every arc. The Liberty
views hold the block's 5% derates (10% on the SRAMs) but no clock
uncertainty, so the chip must add its uncertainty and must not derate
the views again. They give no arc for ``scan_en``, and ``scan_in`` and
``scan_out`` have only the functional mode's bound of one period. Shift
timing must be taken from the netlist, the SPEF and the ``shift`` SDC.
``handoff/README.rst`` lists the arcs and what the views leave out.

2.1 Abstract and the channel estimator's quarter
------------------------------------------------

The abstract keeps the box of 308.88 x 154.44 um as its size and states
the L as a polygon on the ``OVERLAP`` layer. The north-east quarter
(x from 154.44 um, y from 77.22 um) is left to the chip, which places the
channel estimator there and drives the store write port from inside it.
The chip's technology LEF must define the ``OVERLAP`` layer, which the
kit's technology LEF leaves commented out, and the chip's placer and
router must honour it. A placer that takes the block's box instead leaves
the quarter without a legal site.

The obstructions of M1 to M7 and of the implant layers are drawn from the
layout's shapes. They cover the L and a band of 0.1 um above the quarter's
south edge on every layer and beside its west edge on M4, because the
block's routing blockages leave that band to its router and its shapes
reach into it. The rest of the quarter is free on every layer. The table
gives what the block has at the quarter's edges, from the final DEF of
run ``route_run22``, where it is the same as in ``route_run18``; release
1.2 keeps the same edges.

========================  ==================================================
Shape                     Position
========================  ==================================================
Top row rail of the arm   ``VSS`` on M1 and M2, y = 77.211 to 77.229 um,
                          x = 147.474 to 307.800 um
M7 straps                 15 of ``VDD`` and 15 of ``VSS`` end at y = 77.248 um
M5 straps                 24 of ``VSS`` end at y = 77.243 um
Routing band              y = 77.22 to 77.32 um on M1 to M7, and
                          x = 154.44 to 154.54 um on M4
========================  ==================================================

The block's rows are 0.27 um high and start at y = 1.08 um, with sites of
0.054 um from x = 1.08 um. A row whose lower edge lies on an even multiple
of 0.27 um above 1.08 um has ``VSS`` there, and the rail at y = 77.22 um
is ``VSS``. The chip's rows in the quarter must keep this grid. The first
may start at y = 77.49 um, flipped (FS) with ``VDD`` at its lower edge,
since a row at 77.22 um would put its rail into the M1 band. Rows may
start at x = 154.44 um, and the chip-level trial of section 2.3 has cells
against both edges.

2.2 Store write pins
--------------------

The 140 store write pins lie just inside the L on the quarter's two edges:
76 on M4 at x = 154.356 to 154.44 um (``store_wr_valid``, ``store_ready``,
``store_wr_addr`` and ``store_wr_data[63:0]``) and 64 on M5 at y = 77.136
to 77.22 um (``store_wr_data[127:64]``). Each pin is cut out of its
layer's obstruction, with 0.024 um on each side and through the band to
0.1 um in front of the edge, which is more than one routing pitch
(0.048 um). The writer of the abstract checks that no shape of another net
lies in an opening, nor a wider shape within its spacing of one. The M4
and M5 obstructions carry a rule width of 0.024 um (``DESIGNRULEWIDTH``),
because a router that took them as wide metal would keep 0.072 um from
them and find no legal access in an opening.

2.3 Checks of the abstract
--------------------------

``make handoff`` counts every shape of the final GDS that reaches into
the quarter, by layer, and fails when one lies outside the obstructions of
its layer and the pins' openings (``make handoff-quarter``). On
``route_run18`` 10,824 shapes reach in, on ``route_run22`` 10,832 and on
``route_run27`` 10,797, and each is covered.

The chip-level trial of ``make chip-trial`` places ``rca`` at the origin
with a stand-in for the channel estimator, a tie cell and a buffer for
each store input and a buffer and an inverter on ``store_ready``, in rows
of its own along both edges of the quarter, which it fills with filler
cells. It routes them to all 140 pins on M2 to M7 with no routing
violation and no open. The GDS merged from the trial and the block is then
checked with the kit's DRC deck in the quarter and 3 um into the L along
its edges, against the same window of the block alone. The trial passes
when it adds no marker. The same trial on the abstract of release 1.0
finds no access point for the stand-in cells' pins
(``make chip-trial-release-1-0``).

The trial has no power grid, and the layout tool's placer took the
block's whole box as blocked whatever its ``OVERLAP`` outline, so the
trial made the quarter's rows itself. The run record of the abstract gives
the figures.

3. Pins and port budgets
========================

3.1 Pins
--------

The FFT stream and the packet strobes are on the west edge. The store
write port is split over the two notch edges next to the inner corner,
which are the inner edges of the L and face the channel estimator. The
decision port, AHB-Lite, clocks, resets and scan are on the south edge,
with ``clk`` below the inner corner.

The table below gives each signal pin by interface, at the centre of the
pin shape, from the final DEF of run ``route_run22``. A bus takes one row
for each group of pins on one edge, with the positions of the first and
last bit named. A pin on M4 is 0.084 um deep and 0.024 um wide, and one on
M5 the same turned by 90 degrees, so each pin centre lies 0.042 um inside
its edge. ``scripts/pin_table.py`` writes this table and the one of
section 5.1 from the final DEF.

.. include:: generated/pins.rst

3.2 Port budgets
----------------

Each budget counts from a reference edge, which is the mean arrival of
the clock at the port registers of the interface. The reference edge
comes one insertion delay after the edge at the clock pin, and section 4
gives that delay at each corner. A chip register that launches into an
input, or captures from an output, must therefore be clocked at the
reference edge for the budget to hold as it stands.

The table below gives the maximum external delay of each interface as the
constraints set it. For an input it is the latest arrival at the pin
after the reference edge. For an output it is the chip's share of the
cycle from the pin to its capturing register, and the output is required
at the pin by the period less that share. All minimum delays are 0 ps.
An input must not change before the reference edge, and an output does
not change before it.

======================  ===  ==================================================  =====  ===========  ==============  =============
Interface               Dir  Ports                                               Clock  Period (ps)  Max delay (ps)  Required (ps)
======================  ===  ==================================================  =====  ===========  ==============  =============
FFT stream              in   ``fft_tvalid``, ``fft_tdata``, ``fft_tlast``        clk    893          490
FFT stream              out  ``fft_tready``                                      clk    893          490             403
Packet strobes          in   ``pkt_start``, ``pkt_chains``, ``pkt_abort``        clk    893          445
Store write             in   ``store_wr_valid``, ``store_wr_addr``,              clk    893          315
                             ``store_wr_data``
Store write             out  ``store_ready``                                     clk    893          315             578
Decision                out  ``dec_valid``, ``dec_chains``, ``dec_mcs``,         clk    893          490             403
                             ``dec_streams``, ``dec_wake``
AHB-Lite                in   ``hsel``, ``haddr``, ``htrans``, ``hwrite``,        hclk   2,500        1,125
                             ``hsize``, ``hwdata``, ``hready``
AHB-Lite                out  ``hreadyout``, ``hresp``, ``hrdata``                hclk   2,500        1,125           1,375
Scan, ``shift`` only    in   ``scan_en``                                         both   10,000       4,000
Scan, ``shift`` only    in   ``scan_in[0:13]``                                   clk    10,000       4,000
Scan, ``shift`` only    in   ``scan_in[14:15]``                                  hclk   10,000       4,000
Scan, ``shift`` only    out  ``scan_out[0:13]``                                  clk    10,000       4,000           6,000
Scan, ``shift`` only    out  ``scan_out[14:15]``                                 hclk   10,000       4,000           6,000
======================  ===  ==================================================  =====  ===========  ==============  =============

In ``shift`` mode the functional ports keep the same delays against the
10 ns clocks, and outside it the scan ports carry nothing and have no
budget. ``scan_en`` is timed against both clocks because it reaches the
flops and clock gates of both domains.

The block was timed with a ``BUFx4_ASAP7_75t_R`` driving each input and
10 fF on each port, with 5% on-chip variation, 27 ps of setup
uncertainty on ``clk``, 75 ps on ``hclk`` and 8 ps of hold uncertainty on
both. The chip applies its margins on its side of the pin.

``rst_n`` and ``hresetn`` have no budget. Each enters only its domain's
two-stage reset synchronizer, and the block bounds the path from the pin
to that synchronizer by one period of the faster clock of the mode, with
no hold check.

4. Clocks and resets
====================

4.1 Clocks
----------

``clk`` is the core clock at 893 ps and ``hclk`` the AHB-Lite clock at
2.5 ns. Each clock has a tree of its registers, and the SRAM clock pins
hang on the ``clk`` register tree. The two clocks are asynchronous. Only
the two toggle handshakes and the readiness synchronizer cross between
them, so the chip needs no phase relation and no balance between
``clk`` and ``hclk``. The settling times of the handshakes suffice at the
clock ratios of the two modes (893 ps against 2.5 ns, and 10 ns against
10 ns). Other ratios were not analysed.

The sign-off run ``whole8`` reports the clock figures in the table below,
with extracted parasitics and 5% on-chip variation. The insertion delay
is the mean arrival at the port registers, counted from the clock pin,
and it places the reference edge of section 3.2.

.. rubric:: Clock figures of run whole8 (sign-off report)

===============================================  ======  ======  ======
Figure                                           SS      TT      FF
===============================================  ======  ======  ======
``clk`` insertion delay (ps)                     425.8   298.8   227.6
``hclk`` insertion delay (ps)                    291.4   203.3   153.9
===============================================  ======  ======  ======

The same run reports 32.3 ps of clock skew, 16.2 ps as the largest
difference between a port register and the mean arrival, and 34.6 ps of
clock slew at TT. Release 1.1 (``whole6``) had 405.8, 285.3 and 217.7 ps
on ``clk`` and 294.3, 204.1 and 153.4 ps on ``hclk``.

The insertion delay from the clock pin to each kind of sink is given in
the table below for run ``route_run27``, with extracted parasitics and
the 5% derates, one corner a session (``make clock-figures``). The
earliest figure takes the early derate and the mean and latest the late
one. The chip balances its tree against the mean of the registers.

=====  ===========  =====  ==========================  ==========================
Clock  Sinks        Count  SS: earliest, mean, latest  FF: earliest, mean, latest
=====  ===========  =====  ==========================  ==========================
clk    registers    12305  375.5, 456.3, 470.7         200.9, 242.0, 254.0
clk    clock gates  16     194.0, 298.7, 382.2         106.0, 160.3, 206.1
clk    SRAMs        7      387.5, 457.1, 464.3         206.8, 242.0, 246.2
hclk   registers    1643   262.3, 315.8, 319.9         137.8, 165.3, 170.3
hclk   clock gates  19     90.8, 204.6, 245.7          46.8, 109.0, 130.1
=====  ===========  =====  ==========================  ==========================

All figures are in ps. The clock gates sit one subtree ahead of their
registers by design. Each SRAM clock pin is driven by a clock gate of its
own unit (``u_cg_ltf`` for the L-LTF column, ``u_cg_bank_0`` to
``u_cg_bank_3`` for the store banks), which opens only in the cycles in
which the macro is enabled.

4.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain.
Both are active low and asynchronous, and each is synchronized inside the
block, which releases the domain's reset 2 to 3 cycles of its clock after
the pin rises. The Warwickite-RCA specification, section 7.2, gives what
each reset does. The table below gives the widths that the chip must
meet, always with the clocks running.

=====================================  =================================
Case                                   Minimum low time
=====================================  =================================
Power-up, both resets together         8 ``hclk`` cycles (20 ns)
``rst_n`` alone                        4 ``clk`` cycles
``hresetn`` alone                      4 ``hclk`` cycles
=====================================  =================================

At power-up both resets must be low together, because the handshake
registers of each domain must be known before the other side leaves its
reset. A reset of one domain alone may be applied once the other domain
runs out of reset. After ``rst_n`` rises, the core takes a configuration
transfer before it is ready, so ``fft_tready`` and ``store_ready`` stay
low and no beat, strobe or store write is accepted until then. After
``hresetn`` rises, a transfer whose address phase falls in the first or
second ``hclk`` cycle is ignored, one in the third may be taken, and later
ones are taken (Warwickite-RCA interface specification, section 2).

5. Power
========

5.1 Supply pins
---------------

The block has one supply, ``VDD``, and its ground, ``VSS``, with no power
domain. Their pins are the block's M7 straps, which run north to south
and are given in the table below from the final DEF of run
``route_run22``. The 15 eastern straps of each rail end at the notch's
south edge.

.. include:: generated/supply_pins.rst

5.2 Chip straps on M8
---------------------

The chip must cross the M7 straps with horizontal M8 straps at the y
positions in the table below, with a via stack from M8 to M7 at each
crossing with a strap of the same net. This is the arrangement for which
the static IR drop of section 5.3 was analysed. It is the fewest lines a
rail that keep the straps of a rail at most 50 um apart with one within
25 um of each edge of the L, which gives four lines a rail, 35.48 um
apart, with ``VDD`` and ``VSS`` in pairs 2 um apart from centre to centre.
A wider arrangement was not analysed.

=====  ========================================  ============  ===========
Rail   M8 strap centres, y (um)                  Spacing (um)  Feed points
=====  ========================================  ============  ===========
VDD    23.00, 58.48, 93.96, 129.44               35.48         86
VSS    25.00, 60.48, 95.96, 131.44               35.48         86
=====  ========================================  ============  ===========

The two lower lines of each rail cross all 29 straps of the rail, and the
two upper lines cross the 14 straps of the west half, which gives 86 feed
points a rail. ``make power-sources`` writes these feed points from the
final DEF.

5.3 Power and IR drop
---------------------

The sign-off run ``whole8`` took the power of the sustained workload run
of the testbench in ``func`` mode at TT, with extracted parasitics. The
table below gives its split beside those of release 1.0 (run ``whole5``)
and release 1.1 (run ``whole6``).
The SRAM figures are estimates, because the SRAM views are typical only.
The analysis adds the specification's estimate of 6 mW for each 256x128
macro and 3 mW for each 256x64 macro to the power that the SRAM views
themselves give for the workload.

=================================================  ===========  ===========  ===========
Group                                              Release 1.0  Release 1.1  Release 1.2
=================================================  ===========  ===========  ===========
SRAM macros, the specification's estimate (mW)     33.0         33.0         33.0
SRAM macros, their typical views on the workload   14.6         5.4          5.4
Sequential cells                                   8.1          7.2          7.2
Clock network                                      4.4          3.8          3.9
Combinational cells                                2.4          2.2          2.4
Total                                              62.5         51.6         51.9
=================================================  ===========  ===========  ===========

Leakage is 1.0 mW of the total in each. The SRAM views charge the clock
pin's internal power on every clock edge whatever the chip enable, so the
9.2 mW that the store banks' clock gates save is a figure of these views,
and a chip whose SRAMs draw less at an idle edge will see less. The
specification's estimate of 33.0 mW is added whatever the activity.
The activity came from a simulation without cell delays, so glitch power
is not included.

The static IR drop of run ``whole8`` took each feed point of section 5.2 as
an ideal supply at 0.70 V. The table below gives the worst drop of each
rail, which is the block's share of the chip's IR-drop budget. The chip's
grid from its bumps to the feed points, the M8 straps and the via stacks
included, adds its drop to these figures.

=====  ===============  =========  ================  =====================================
Rail   Worst drop (mV)  Share (%)  Mean drop (mV)    Worst place (x, y in um)
=====  ===============  =========  ================  =====================================
VDD    11.0             1.57       1.78              ``clkbuf_10_4__f_clk`` (81.54, 150.39)
VSS    9.3              1.33       1.75              ``clkbuf_leaf_48_clk`` (148.23, 145.26)
=====  ===============  =========  ================  =====================================

The mean is over all cells' supply pins. In release 1.1 (``whole6``) the
worst drop was 12.1 mV on VDD (1.73%) and 10.9 mV on VSS, both at the top
of the strip east of the store, which release 1.2 keeps free of cells.

6. Test
=======

Full scan uses 16 chains, each in one clock domain, with chain i between
``scan_in[i]`` and ``scan_out[i]``. The table below gives their lengths in
the final layout of run ``route_run27``, the same as in ``route_run22``.
The 156 spare flip-flops are on no chain.

==========  =====  ===============  ===========
Chains      Clock  Flops a chain    Flops in all
==========  =====  ===============  ===========
0 to 12     clk    879              11,427
13          clk    878              878
14          hclk   822              822
15          hclk   821              821
==========  =====  ===============  ===========

The chains hold 12,305 flops on ``clk`` and 1,643 on ``hclk``, which
together are the 13,948 registers that run ``whole8`` counts.

Shift runs at 100 MHz, with both clocks at 10 ns. ``scan_en`` is high
during shift and also drives the test enable of the clock gates, so the
gates stay open while the chains shift. ``scan_en`` is timed in ``shift``
mode only, as an input with the budget of section 3.2. It must reach its
pin at most 4 ns after a reference edge, and the next edge of either
clock, a shift edge or a launch pulse alike, must come at least 10 ns
after that reference edge.

Transition test is broadside. ``scan_en`` must be low during launch and
capture, which run on functional clock pulses. The ``func`` mode holds
``scan_en`` at 0, and its timing therefore covers both pulses. In
functional use the chip must hold ``scan_en`` low, and the ``scan_in``
pins can be tied low.

The scan shift simulation of the final netlist of run ``route_run27``
(``make checks`` in the release run ``clean5``) shifted patterns through
all 16 chains. No ATPG patterns were generated.

7. The six-lane derivative rca6
===============================

``rca6`` is the hard macro of releases 1.3, 1.3.1 and 1.4. It has
``rca``'s function with six hypothesis lanes in place of four, so the 11
chain subsets take two passes instead of three and the decision comes
earlier. The clocks, modes, port names, port budgets, SRAMs, top layer
and pins by edge are those of ``rca``. Every view carries the name
``rca6``: the GDS top cell, the LEF macro, the Liberty cell (libraries
``rca6_ss``, ``rca6_tt`` and ``rca6_ff``) and the netlist module. A chip
can therefore read both blocks into one library and one GDS, and the
trial of section 7.5 does so.

``make LEVEL=rca6 handoff`` builds the views of section 2 into
``build/rca6/handoff/``, and the LEF and Liberty files are committed under
``handoff/rca6/``. Release 1.4 gives ``rca6`` a new layout (run
``rca6_14c``, final DEF ``4acec196...``) with the mended RTL, the stream
data register behind a clock gate, a spare grid of 12 by 6 and a
threshold recovery after routing, and ``rca`` one as well (run
``rca_14f``, final DEF ``7e69563c...``). Sections 7.2 and 7.3 give the
figures of both layouts and of the views written from them, and of the
sign-off runs ``so-rca-14f`` and ``so-rca6-14``. The LEF files are those of
releases 1.2 and 1.3, and the Liberty views are new. Sections 7.1, 7.4
and 7.5 rest on the abstracts, which did not change.

7.1 Outline and pins
--------------------

Both outlines are an L with the north-east quarter of the box cut out,
and the store write pins lie on the quarter's west and south edges in the
same order. The table below compares the two abstracts.

========================================  ===================================  ===================================
Figure                                    ``rca``                              ``rca6``
========================================  ===================================  ===================================
Box (um)                                  308.88 x 154.44                      320.76 x 160.38
Quarter left to the chip (um)             x from 154.44, y from 77.22          x from 160.38, y from 80.19
Area of the L (um2)                       35,777.6                             38,582.6
Signal pins on the west edge (M4)         105                                  105
Signal pins on the south edge (M5)        132                                  132
Store pins on the quarter's west (M4)     76                                   76
Store pins on the quarter's south (M5)    64                                   64
Supply pins (M7 straps)                   30 ``VDD``, 30 ``VSS``               31 ``VDD``, 31 ``VSS``
Rail on the quarter's south edge          ``VSS`` on M1 and M2,                ``VDD`` on M1 and M2,
                                          x = 147.474 to 307.800 um            x = 153.414 to 319.680 um
First chip row in the quarter             y = 77.49 um, FS                     y = 80.46 um, N
Shapes reaching into the quarter          10,797 (``route_run27``), covered    11,151, each covered
========================================  ===================================  ===================================

The count of ``rca6`` is that of its layout of record, ``rca6_14c``. That
of ``rca`` is the one of ``route_run27`` (section 2.3). On ``rca_14f`` the
check of the hand-off views passed, since ``make handoff`` stops when a
shape lies outside the cover, but its count is in no committed file.

Note that the rail on the cut is ``VDD`` in ``rca6`` and ``VSS`` in
``rca``, because the cut lies an odd number of rows above the first row
in ``rca6``. A chip row that abuts the quarter's south edge must
therefore be of the orientation given in the table for each block. The
row grid (0.27 um from y = 1.08 um, sites of 0.054 um from x = 1.08 um),
the 0.1 um band of obstructions in the quarter and the pin openings are
as in section 2.1 for both blocks.

The table below gives the span of each group of pins, from the pin
centres of the two abstracts. The pins on the west edge have x = 0.042 um
and those on the south edge y = 0.042 um.

=================  ===========  =====  ====================================  ====================================
Interface          Side         Layer  ``rca`` (um)                          ``rca6`` (um)
=================  ===========  =====  ====================================  ====================================
Packet strobes     west         M4     y = 12.348 to 18.588                  y = 12.828 to 19.308
FFT stream         west         M4     y = 19.836 to 142.092                 y = 20.604 to 147.564
Store write        notch west   M4     x = 154.398, y = 78.204 to 121.404    x = 160.338, y = 81.180 to 124.380
Store write        notch south  M5     y = 77.178, x = 155.436 to 191.724    y = 80.148, x = 161.388 to 197.676
AHB-Lite           south        M5     x = 31.788 to 79.596                  x = 31.788 to 79.596
Clocks and resets  south        M5     x = 80.172 to 154.428                 x = 80.172 to 160.380
Decision           south        M5     x = 156.444 to 162.204                x = 162.396 to 168.156
Scan               south        M5     x = 191.484 to 284.172                x = 198.876 to 295.116
=================  ===========  =====  ====================================  ====================================

7.2 Timing at the ports
-----------------------

The port budgets of section 3.2 hold for both blocks, and each counts
from the mean clock arrival at the block's own port registers. The chip
must therefore balance its tree against each block's own views. The
table below gives the insertion delays that the Liberty views of release
1.4 give on the clock pins, in ps. Each is the first entry of the rising
table of the pin's latest clock-tree path (``max_clock_tree_path``),
which is the entry at the smallest input slew.

=========  ======  =======  ========
Clock      Corner  ``rca``  ``rca6``
=========  ======  =======  ========
``clk``    SS      390.6    406.7
``clk``    TT      279.2    289.7
``clk``    FF      215.5    224.2
``hclk``   SS      266.9    250.8
``hclk``   TT      189.1    181.3
``hclk``   FF      144.6    142.3
=========  ======  =======  ========

Against the views of releases 1.2.1 and 1.3.1, the ``clk`` insertion
delay at SS fell by 18.8 ps in ``rca`` (409.5 ps) and rose by 26.9 ps in
``rca6`` (379.7 ps), and ``hclk`` moved by less than 1 ps in both. A chip
tree balanced against the earlier views must be balanced again.

The summaries of the SS views give, for each kind of arc, the largest
first entry over all pins (section 1.3). The timing reports of the views
and the sign-off runs give the slack below in ``func`` mode, with the
extracted parasitics, in ps.

=================================  ==========================  ==============================
Slack                              ``rca``                     ``rca6``
=================================  ==========================  ==============================
Setup at SS, hand-off report       +26.2                       +25.1
Hold at FF, hand-off report        +19.6                       +20.2
Setup at SS, sign-off              +26.239 (``so-rca-14f``)    +25.148 (``so-rca6-14``)
Hold at FF, sign-off               +19.637 (``so-rca-14f``)    +20.172 (``so-rca6-14``)
=================================  ==========================  ==============================

The port tables of the ``func`` timing reports at SS give the setup and
hold slack of each group of ports below, in ps. The setup figure of the
AHB-Lite inputs is that of ``htrans[0]``, which is not read and has no
timed path.

=================  ==================  ==================
Ports              ``rca``             ``rca6``
=================  ==================  ==================
FFT stream in      +65.7, +90.3        +36.4, +77.1
FFT stream out     +221.9, +125.9      +186.6, +146.0
Packet strobes     +114.9, +92.2       +127.1, +93.6
Store write in     +135.9, +63.4       +43.4, +59.0
Store write out    +259.3, +245.7      +145.6, +352.6
Decision           +108.8, +163.8      +74.9, +186.7
AHB-Lite out       +981.1, +156.5      +953.4, +170.7
=================  ==================  ==================

7.3 Power
---------

The table below compares the power of the two blocks. The leakage is
that of the Liberty views. The SRAM figures rest on the typical SRAM
views, as in section 5.3.

=====================================  ============================  ==============================
Figure                                 ``rca``                       ``rca6``
=====================================  ============================  ==============================
Leakage at SS, TT, FF (mW)             1.473, 0.980, 0.951           1.313, 0.954, 0.936
Power on the workload at TT (mW)       51.64 (``so-rca-14f``)        52.76 (``so-rca6-14``)
Worst static IR drop, VDD, VSS (%)     1.47, 1.33 (``so-rca-14f``)   1.19, 1.16 (``so-rca6-14``)
Energy per decision (nJ)               196.1                         152.3
=====================================  ============================  ==============================

The workload sends each packet when the last decision is out, so six
lanes shorten the packet and raise the rate of everything that happens
once a packet. ``rca6`` reads 52.76 mW, 0.34 mW under the budget of
53.1 mW. The energy per decision is the power times the workload's
cycles per decision (4,253.2 for ``rca``, 3,231.4 for ``rca6``) times the
period. The worst drop of both rails of ``rca6`` lies at store bank 2
(``u_store.u_bank_2.u_macro``), with 8.32 mV on ``VDD`` and 8.09 mV on
``VSS``.

The M7 straps of ``rca6`` stand at other positions than those of
``rca``, so the chip's M8 straps of section 5.2 move with the block. The
table below gives them for both blocks, by the rule of section 5.2 (four
lines a rail, ``VDD`` and ``VSS`` 2 um apart). Those of ``rca6`` were
written by ``make LEVEL=rca6 power-sources`` at commit ``1f7e8be``, and
their 90 feed points a rail are those that ``so-rca6-14`` analysed.

=====  ======  ========================================  ============  ===========
Block  Rail    M8 strap centres, y (um)                  Spacing (um)  Feed points
=====  ======  ========================================  ============  ===========
rca    VDD     23.00, 58.48, 93.96, 129.44               35.48         86
rca    VSS     25.00, 60.48, 95.96, 131.44               35.48         86
rca6   VDD     23.00, 60.46, 97.92, 135.38               37.46         90
rca6   VSS     25.00, 62.46, 99.92, 137.38               37.46         90
=====  ======  ========================================  ============  ===========

7.4 Latency and registers
-------------------------

Both blocks present the same registers to the firmware, at the same
addresses and with the same reset values (interface specification,
section 5). ``rca6`` has ``rca``'s function, so ``LAST[14:10]``
holds ``WAKE_CAUSE``, as ``rca`` does. The ``ID``
register reads 0x5243_4101 in both, so the firmware cannot tell the
blocks apart by it. The table below gives the decision latency, counted
in ``clk`` cycles from the last training tone.

==============================  =========================  =======================================
Figure                          ``rca``                    ``rca6``
==============================  =========================  =======================================
Lanes and passes                4 lanes, 3 passes          6 lanes, 2 passes
Latency bound                   3,168 cycles (2.83 us)     2,144 cycles (1.91 us)
Sustained workload              3,124 cycles (``whole8``)  2,102 cycles (``so-tb-bench``)
==============================  =========================  =======================================

7.5 Both blocks in one chip
---------------------------

``make LEVEL=rca6 chip-trial`` runs the trial of section 2.3 on the
abstract of ``rca6`` with ``rca``'s committed abstract and Liberty views
read into the same library. The chip netlist instantiates both blocks
(``u_rca6`` and ``u_rca``), and ``rca`` stands 10.8 um east of ``rca6``.
Each instance binds the macro of its own name and a Liberty cell whose
area is the L of that macro. The GDS of both blocks is merged, and the
merge fails when a cell that both GDS files hold differs between them.

The lines below are those of run ``trial14`` on the views of release
1.4 of both blocks (run record R28, commit ``b43a61d``), which passed.

.. code-block:: text

   binding: u_rca is rca from rca, 308.880 x 154.440 um, L of 35777.6 um2, Liberty cell rca of rca_ss, 35777.6 um2
   binding: u_rca6 is rca6 from rca6, 320.760 x 160.380 um, L of 38582.6 um2, Liberty cell rca6 of rca6_ss, 38582.6 um2
   routing violations: 0
   unrouted nets: 0
   wiring faults: 0
   PASS: 280 stand-in cells in the quarter of rca6, 140 store pins routed
   cells: 308 cells are held by two blocks' GDS, and each is the same in both
   PASS: the trial adds no DRC marker, and the 126 markers in the window are the block's own

The trials of releases 1.3 and 1.3.1 (``trial11`` and ``trial12``, run
records R21 and R27) gave 333 and 324 shared cells and 185 and 184
markers of the block's own.

``make LEVEL=rca6 chip-trial-same-name`` gives the trial two bad
libraries, and the trial stops on each. The first holds the abstract of
``rca6`` with its macro named ``rca``, as a library would hold it had the
derivative kept the name of ``rca``. The second holds ``rca``'s SS view
with its cell named ``rca6``. The lines below are those of run record
R20.

.. code-block:: text

   FAIL: rca is a macro of 2 abstracts (rca6_named_rca, rca)
   FAIL: u_rca6 binds rca_named_rca6, whose area 35777.6 um2 is not the L of rca6 (38582.6 um2)

The abstract of release 1.0 still fails the trial of ``rca`` as before
(``make chip-trial-release-1-0``).

8. Known limits and open items
==============================

The SRAM views are typical only. Paths through the SRAMs are timed with
10% on-chip variation instead of 5%, and their timing, their power and
the IR drop that follows from it are estimates.

The kit has no LVS deck. Sign-off traced the metal and vias of the GDS to
the cells' pins and extracted no device. The kit has no antenna rules
either, so the antenna check had nothing to judge. The SRAMs have no
layout in the kit, so the GDS of run ``route_run27`` holds the seven
SRAMs as empty cells (``fakeram_256x64`` and ``fakeram_256x128``), and
DRC and LVS took them as their LEF pins. The DRC deck of run ``whole8``
ran on 100 of the die's 496 windows, and left out 44,228 markers in 14
rules that stock blocks break too.

The kit has one set of extraction rules, so the slow and fast SPEF carry
the same wire values (129.9 pF of wire capacitance at both corners in run
``whole8``).

The following items are open.

- The sign-off figures of section 7 come from the recording runs
  ``so-rca-14f`` and ``so-rca6-14``, and the release runs ``clean18``
  and ``clean19`` rebuilt the same final DEFs from clean clones (run
  record R28).
- The pin tables come from the final DEF and have not been compared with
  the LEF of ``make handoff``.
- The abstract was tried in a chip-level placement and routing of a
  stand-in estimator (section 2.3), but no flat timing of the block inside
  the chip was run. The worst hold slack of the block alone is +19.6 ps
  at FF for ``rca`` (``so-rca-14f``) and +20.2 ps for ``rca6``
  (``so-rca6-14``). Both leave more than the 4 to 6 ps by which hold
  inside a chip was seen to read worse than in the block alone.
