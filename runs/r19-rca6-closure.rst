====================
R19: closure of rca6
====================

1. Own checks
=============

The project's own checks ran on the first final layout of ``rca6``, built
at commit ``5bbd844`` before the power measures of section 3 (final DEF, SHA-256 ``e462b470``). The checks take the
level from ``LEVEL`` since commits ``7d91fc0`` and ``c61a27e``. With
``LEVEL=rca6`` they read the derivative's patched copy under
``build/eco/rca6/``, its final netlist and chain report, and write under
``build/rca6/checks/``. The commands were::

    make LEVEL=rca6 checks
    make LEVEL=rca6 check-cases
    make LEVEL=rca6 clock-figures
    make LEVEL=rca6 case-clock-figures
    make LEVEL=rca6 THREADS=4 equiv -o build/rca6/place/rca6_placed.def

1.1 Runs
--------

Every run below used commit ``fe9d785``, except ``rca-before``. The table
lists the runs with their inputs by SHA-256.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Inputs
     - Result
   * - ``own6-checks``
     - ``make LEVEL=rca6 checks``
     - final netlist ``6_final.v`` (``fb4e8b08``), chain report
       (``4c62ae77``), the copy's RTL and bench
     - all five checks passed, 13 s
   * - ``own6-cases``
     - ``make LEVEL=rca6 check-cases``
     - as ``own6-checks``
     - all five bad inputs rejected, 14 s
   * - ``own6-clock``
     - ``make LEVEL=rca6 clock-figures``
     - final DEF (``e462b470``), extracted by ``flow/extract.tcl``
     - section 1.5, 6.0 min
   * - ``own6-clock-case``
     - ``make LEVEL=rca6 case-clock-figures``
     - the SPEF of ``own6-clock`` without one leaf net
     - stopped as it must, 1.7 min
   * - ``own6-equiv``
     - ``make LEVEL=rca6 THREADS=4 equiv``, with the placed DEF held old
     - placed netlist without scan outputs (``cbdaee64``), the copy's RTL
     - equal, 35 s
   * - ``rca-before``
     - ``make checks`` and ``make check-cases`` of commit ``413a984``
     - rca's placed netlist (``61e56ec5``) and chain report
       (``113177d1``)
     - all passed, all bad inputs rejected
   * - ``rca-after``
     - the same of ``fe9d785``
     - the same
     - section 1.7
   * - ``cf-rca``
     - ``make clock-figures``
     - rca's final DEF (``49f3bebe``, ``route_run27``)
     - the figures of R14, section 2

1.2 Results
-----------

The table gives the result of each check in ``own6-checks`` and
``own6-equiv``.

=================================  ===================================================
Check                              Result
=================================  ===================================================
Four-state reset, the copy's RTL   ``XCHECK PASS``, no output unknown after reset, 0 of
                                   92 words unknown or wrong in either read
Four-state reset, final netlist    ``XCHECK PASS``, the same
Scan shift, final netlist          ``SCAN PASS``, 16 chains, 0 mismatches (section 1.3)
SLVT share, final netlist          6.52%, 6,033 of 92,501 cells, against 28%
Clock edges, the copy's RTL        ``CLOCK EDGES PASS`` with ``BENCH PASS`` and a
                                   latency of 2,102 cycles (section 1.4)
Equivalence, placed netlist        equal to the copy's RTL with ``scan_en`` held at 0
=================================  ===================================================

The final netlist holds 66,992 RVT cells (72.42%) and 19,476 LVT cells
(21.05%) beside the SLVT cells, and the seven SRAM macros are not counted.
rca's final netlist of the layout of ``cf-rca`` (``f2f0ef6b``) reads
13.05%.

1.3 Scan chains
---------------

The chain report gives 16 chains of 15,553 flops. The bench shifts both
clocks together, then each alone while the other domain holds, and
compares every bit that leaves a chain. The table groups the chains by
length.

=========================  =====  ==========  ==============  ==========
Chains                     Clock  Flops each  Bits compared   Mismatches
                                              each
=========================  =====  ==========  ==============  ==========
0, 2, 4 to 9, 11 to 13     clk    993         2,108           0
1, 3, 10                   clk    994         2,107           0
14, 15                     hclk   824         2,277           0
=========================  =====  ==========  ==============  ==========

The chains of ``clk`` hold 13,905 flops and those of ``hclk`` 1,648, which
are the register counts of both clocks in section 1.5.

1.4 Clock edges
---------------

The test counts edges against accesses for each SRAM macro and edges
against work for each gated unit on the workload run (run record S04).
The verdict now expects as many lanes as the default ``LANES`` of the
top. The table sets ``rca6`` beside rca's run in ``rca-after``. Every
macro and unit of both had no idle edge and no missed cycle.

====================================  ===============  ===============
Figure                                rca (``rtl/``)   ``rca6``
====================================  ===============  ===============
Core cycles after reset               136,102          103,406
Each store bank, edges and accesses   32,000           23,552
Each L-LTF macro, edges and accesses  24,576           24,576
Estimator, edges and busy cycles      34,330           34,331
Decision unit, edges and busy cycles  960              896
Lanes with a subset in every pass     98,624 (0 to 2)  65,856 (0 to 4)
Last lane                             65,856 (lane 3)  33,088 (lane 5)
Decision latency (cycles)             3,124            2,102
====================================  ===============  ===============

Each lane is clocked in 1,024 cycles for each pass that holds one of its
subsets and in 10 cycles of its pipeline for each of the 32 packets
(33,088 = 32 x 1,034 for lane 5, which has a subset in the first pass
only).

1.5 Clock figures
-----------------

The first run of ``make LEVEL=rca6 clock-figures`` stopped after the
extraction::

    Error: clock_figures.tcl, 105 unparsed wire length of g_lane\[0\].u_lane._0712_:
    [INFO GRT-0240] message limit (1000) reached. This message will no longer print.

The script read each clock net's wire length from the log line of
``report_wire_length``, which OpenROAD prints for 1,000 nets only. rca has
915 clock nets and ``rca6`` 1,037. Commit ``fe9d785`` reads the length from
the file that the command writes for each net. In ``cf-rca`` every figure,
the 24,134.7 um of clock wire included, was again that of R14.

The table gives the insertion delay in ``own6-clock``, in ps. The earliest
figure takes the early derate and the others the late one.

=====  ===========  =====  ===========================  ===========================
Clock  Sinks        Count  SS: earliest, mean, latest   FF: earliest, mean, latest
=====  ===========  =====  ===========================  ===========================
clk    registers    13905  357.0, 435.2, 461.1          189.9, 230.7, 247.0
clk    clock gates  18     167.1, 276.6, 360.0          88.0, 148.1, 195.1
clk    SRAMs        7      379.1, 446.5, 455.8          200.9, 236.3, 242.9
hclk   registers    1648   283.3, 340.0, 352.7          152.1, 182.1, 191.1
hclk   clock gates  19     99.8, 227.0, 269.9           53.5, 123.5, 146.6
=====  ===========  =====  ===========================  ===========================

The trees have 998 cells (474 BUFx12f, 457 BUFx8, 67 BUFx4) and 26,719.8
um of routed wire on 1,037 nets. The registers of ``clk`` lie 10 to 11
levels below the clock port and those of ``hclk`` 8, against 11 to 12 and
7 to 8 in rca. The two extra clock gates of ``clk`` are those of lanes 4
and 5. The skew that the timer reports for each clock, with uncertainty
and the pessimism removal, is given below in ps.

=====  ========  ========  ========  ========
Clock  SS setup  SS hold   FF setup  FF hold
=====  ========  ========  ========  ========
clk    290.6     177.5     169.3     90.5
hclk   303.9     162.4     199.8     85.6
=====  ========  ========  ========  ========

As in rca, the worst pair of ``clk`` runs from a register to the held
word's gate of the status crossing (``u_stat_xfer.u_cg_held``), and that
of ``hclk`` to the capture gate of the same crossing
(``u_stat_xfer.u_cg_capture``). rca reads 284.3 ps of setup skew on
``clk`` at SS.

1.6 Bad inputs
--------------

In ``own6-cases`` each check rejected its bad input, made from the
derivative's copy or its final netlist:

::

   XCHECK ERROR at 19000 ps: dec_mcs is x
   XCHECK ERROR at 19000 ps: dec_mcs is X
   SCAN ERROR chain 3 after 995 shifts: scan_out 1, expected 0
   VT SHARE FAIL: SLVT 78.95% of 92501 cells, limit 28%
   ERROR: store bank u_store.u_bank_0 has 79854 edges without an access

The first is the copy with the reset of ``dec_mcs`` removed, the second
the final netlist with the clock of ``dec_mcs[0]`` tied low, the third
chain 3 cut before its last flop, the fourth every RVT cell renamed SLVT
and the last the store banks on the free-running clock. In
``own6-clock-case`` the figures stopped on the SPEF without
``clknet_leaf_0_clk``::

    Error: clock_figures.tcl, 159 .../missing_leaf.spef misses 1 clock nets
    (clknet_leaf_0_clk) and leaves 0 drivers partly unannotated

The lane count of the clock-edge verdict was checked by hand on mismatched
pairs. ``rca6``'s workload log judged against rca's top, and rca's against
the copy's top, both failed with ``CLOCK EDGES FAIL: unit counters``.

1.7 rca unchanged
-----------------

rca's checks take the same netlist, chain report, benches and folder as
before. The table compares ``rca-before`` and ``rca-after``.

====================================  ==================================  ===============
Check                                 ``rca-before``                      ``rca-after``
====================================  ==================================  ===============
Four-state reset, RTL and netlist     ``XCHECK PASS`` twice               the same
Scan shift                            16 chains (821 to 879 flops),       the same
                                      0 mismatches
SLVT share, placed netlist            3.50% of 73,153 cells               the same
Clock edges                           ``CLOCK EDGES PASS``                the same
Bad inputs                            5 of 5 rejected                     the same
====================================  ==================================  ===============

The simulation logs are the same line for line, apart from the paths and
the line number of the benches' final error, which moved by five lines
with the define of the top.

1.8 Not run
-----------

- Sign-off was not run on ``rca6``, so the clock SPEF was not compared
  with sign-off's. Two extractions of the final DEF gave the same SPEF from
  its fourth line on.
- The equivalence check covered the placed netlist only. The final
  netlist was not proved.
- The clock-edge test ran on the RTL with one seed, and not on a netlist.
- The lane count's bad input was run by hand and is not a make target.
  ``make LEVEL=rca6 case-clock-figures`` stays outside ``make
  check-cases``, since it needs the SPEF of a routed layout.

2. Timing
=========

The first layout (``rca6_run2``, final DEF ``e462b470``) met timing at
every stage without a change of the floorplan or the margins (R17). Run
``so-rca6-t1`` (``signoff run signoff/rca6.toml --only
slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics,size,placement,macros,grid,routing,antenna
-j 4``, 27 min) passed all 13 checks that ran::

    figures: synth_cells=76716 ... setup_slack_ns=0.027739 hold_slack_ns=0.020542
             timed_endpoints=79452 exceptions=11 excepted_endpoints=35664

Setup at SS read +27.7 ps in sign-off, as in the flow's own routed
timing, and hold at FF +20.5 ps. No violation class needed a burn-down:
slack, slew, capacitance, clock and port skew were met in the first run,
and no routing fault or overflow stood after the router's own iterations.

3. Power
========

Run ``so-rca6-p1`` (``--only power,ir``) on the first layout read 54.094
mW against the 53.1 mW goal, 0.61 mW under the 54.7 mW that R18 expected.
Each measure below was judged by the same check on a new layout, from a
clean build of the flow (``make LEVEL=rca6 gds`` at 4 threads), and the
table gives the figures of ``make power-breakdown``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Measures
     - Flow slack, setup SS / hold FF (ps)
     - Power (mW)
     - Clock buffers (mW, cells)
     - SRAM views (mW)
     - Store flops (mW)
   * - ``e462b470`` (``so-rca6-p1``)
     - none
     - +27.7 / +20.5
     - 54.094
     - 4.106, 998
     - 5.822
     - 0.406
   * - ``e1cc8969`` (``so-rca6-p2``)
     - 1: L-LTF read once, store port and write stage gated
     - +31.0 / +20.6
     - 53.835
     - 4.458, 1,028
     - 5.112
     - 0.147
   * - ``239b5001`` (``so-rca6-p3``)
     - 1, and 2: 32 sinks and 50 um a leaf cluster
     - +26.4 / +20.3
     - 53.552
     - 4.170, 885
     - 5.112
     - 0.147
   * - ``2413a608`` (``clean12``)
     - 1, and 3: 40 sinks and 60 um a leaf cluster
     - +42.2 / +20.3
     - 53.120
     - 3.734, 994
     - 5.112
     - 0.147

Measure 1 is RTL and lies in the derivative's own patch
(``eco/rca6/power.patch``), with the report lines that called for it. Symbol
2 read every L-LTF address twice, once for each tone of the pair, so the
buffer now reads an address at its even tone and holds the read data, with
its clock stopped, until the odd tone arrives; the L-LTF views fell from
2.58 to 1.87 mW. The store's port and write-stage registers took a clock
edge in every cycle for a change rate of 0.6%, and now load through two
clock gates opened by the beat; the store's flops fell from 0.406 to 0.147
mW. The two new gates also added branches to the tree, whose buffers rose
by 0.35 mW, so the layout gained 0.26 mW of the 0.96 mW that the units
saved. The bench passed on the patched copy with the same 2,102 cycles in
the whole runs ``clean12`` and ``clean13`` (R21).

Measure 1 here holds measures 1 and 2 of R18, section 5, and measures 2
and 3 are two values of R18's measure 3 (fewer clock leaves). Measures 2
and 3 are settings of ``flow/config.mk`` for ``rca6`` alone.
The tree's leaf clusters are larger, so that fewer leaf buffers drive the
15,553 flops.

Two further measures were built and rejected at global routing, before any
power run, since the route gate allows no overflow:

- The stream's data register ``u_estimator.tdata_q`` (0.163 mW, clocked in
  every cycle) behind a clock gate opened by ``fft_tvalid``. With leaf
  clusters of 32 global routing left 6 overflowing places, and with the
  release's clusters of 24 it left 7, all but two at bank 0's west edge
  under the top of the die, where the estimator's and the store's wires
  cross. Without this gate the same placements routed clean, so it was
  dropped.
- A tree without ``BUFx12f`` (with leaf clusters of 32) left one
  overflowing place at the corner of lane 2's region and the front end
  under the store's strip.

The third layout is the layout of record. Its 53.12 mW stay 0.02 mW
over the goal, which stands open in ``signoff/pending``. A fourth measure,
the stream data register behind a clock gate opened by ``fft_tvalid``, was
built once more with leaf clusters of 40 (final DEF ``a2685970``). Its
bench passed with 2,102 cycles and global routing ended with no overflow,
but the flow's setup slack fell from +42.2 to +26.1 ps, and no power run
was made on it, so it is not part of the release.

4. Not run
==========

- Sign-off's timing checks ran on the first layout only; the later layouts
  were timed by the flow's own routed views, and the released layout by
  the whole runs of R21.
- No power measure was tried on the SRAM estimate of the specification
  (33.0 mW, fixed by macro), which is 61% of the figure.
