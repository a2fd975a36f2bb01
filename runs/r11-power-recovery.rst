=====================================
R11: power recovery at 1.12 GHz
=====================================

1. Runs
=======

Release 1.0 drew 62.51 mW on the sustained workload in the sign-off power
check (run ``release1`` on ``route_run18``, TT, 33.0 mW of it the
specification's SRAM estimate). Release 1.1 must draw at most 53.1 mW with
every target of release 1.0 still met. Three measures were taken, each
judged by its saving in the same power check:

1. a clock gate for each store bank, opened by the bank's chip enable;
2. a clock gate for the held word of each handshake, opened by its load;
3. higher threshold voltages on cells with spare slack, after routing.

Every layout run below started from an empty layout folder at 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Content
     - Stage reached
   * - ``route_run19``
     - RTL ``eeb0d1a``, flow ``ae29895``
     - measure 1
     - global routing gate (1 place); then GDS with the gate's allowance
       raised to 1 on the command line, to measure the power
   * - ``route_run20``
     - ``25c54e7`` (RTL of the merge ``e14e76f``)
     - measures 1 to 3, wider store strip, 20 % kept back on M2 to M4,
       recovery down to 10 ps of setup slack
     - GDS
   * - ``route_run21``
     - ``c203aa8`` (same RTL)
     - as ``route_run20``, with recovery that gives no setup slack away
     - GDS

The sign-off runs were ``signoff run signoff/rca.toml --only ... -j 4``,
each with its own output folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Groups
     - Verdict
   * - ``so-bench``
     - none, RTL of ``eeb0d1a``
     - lock, design, bench
     - all passed, latency 3,124 cycles
   * - ``so-bench2``
     - none, RTL of ``e14e76f``
     - lock, design, bench
     - all passed, latency 3,124 cycles
   * - ``so-run19``
     - ``route_run19``
     - slack, electrical, clocks, power
     - all passed
   * - ``so-norec``
     - ``route_run20`` without the recovery hook
     - power
     - passed
   * - ``so-norec-slack``
     - the same
     - slack
     - passed, setup +23.5 ps at SS
   * - ``so-run20``
     - ``route_run20``
     - timing, power, ir, routing, crossings
     - all 12 passed
   * - ``so-run21``
     - ``route_run21``
     - timing, power, ir, routing, crossings
     - all 12 passed
   * - ``so-gatesim21``
     - ``route_run21``
     - gatesim
     - passed, 24 of 24 items

``so-norec`` and ``so-norec-slack`` ran on a copy of ``route_run20`` whose
detailed routing was repeated with the recovery hook unset. Its routed design is that of
``route_run20`` before the swaps, so the two differ by measure 3 alone.

2. Measures
===========

2.1 Store bank clock gates
--------------------------

The sign-off power report of ``release1`` charged each bank's clock pin on
every edge, whatever its chip enable::

    u_store.u_bank_0.u_macro  fakeram_256x128  internal 3.012e-3 W  total 3.144e-3 W

Each bank now has its own gate (``u_cg_bank_0`` to ``u_cg_bank_3``), test
enable on ``scan_en`` and held open in reset, whose enable is the bank's
chip enable of the same cycle. An enable taken one cycle early from the
tone-group counter would be low at ``passes_start`` and drop bank 0's
first read (design review, case R16). The write still wins, and the stall
logic is unchanged. The breakdown of ``so-run19`` counts each bank's clock
edges in 23.5 % of the cycles, equal to the share in which its chip
enable is high, so every access has its edge and no other cycle does.

The flow places each gate 1 um off its bank's edge at the height of the
clock pin, on the pin's side, before the ``scan_en`` tree and the clock
tree are built (``flow/sram_clocks.tcl``). The gate is a sink of the
register tree, and the tree builder gave each gated net one buffer. The
SRAM clock buffers of release 1.0, copies of a leaf buffer after the tree,
are gone, since no SRAM clock net reaches a flop any more. The flow now
stops if one does, or if an SRAM has no gate.

2.2 Held-word clock gates
-------------------------

The held word of the status crossing (606 bits) was clocked on every
edge, since its load only selected the data, and took 0.78 mW in
``so-run19`` with its value unchanged on almost every edge. Each handshake's held word now has
its own gate (``u_cg_held``), opened by the load alone and not held open
in reset, so that a reset never changes a word that is being captured. The
measure and its breakdown come from the power analysis of release 1.0
(run record R10). The crossing check passed on ``route_run20`` and
``route_run21``.

2.3 Threshold recovery
----------------------

The repair command's own power recovery took back every move on the
routed database (``tools/power_recovery.txt``). A hook after detailed
routing (``flow/power_recovery.tcl``) extracts the wires and moves cells
off the clock network to a higher threshold of the same size, in batches
of 256 ordered by slack: SLVT and LVT to RVT, then the SLVT cells left to
LVT. A batch that brings the worst setup slack under the floor or makes
hold, slew or capacitance worse is taken back and tried in halves. Flavours of one size
share their layout, so no wire changes, and the hook stops the flow if a
cell moved, changed size or was added.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup floor
     - SLVT to RVT
     - LVT to RVT
     - SLVT to LVT
     - Flow setup slack at SS, before and after
   * - ``route_run20``
     - 10 ps
     - 1,924 of 4,970
     - 7,552 of 16,973
     - 988 of 3,046
     - +18.2, +10.1 ps
   * - ``route_run21``
     - the slack before
     - 1,720 of 4,970
     - 7,236 of 16,973
     - 1,000 of 3,250
     - +18.2, +18.2 ps

Sign-off read +7.7 ps at SS on ``route_run20``, less than the flow's own
extraction, so the floor was raised to the slack that routing left. On
``route_run21`` sign-off still read +11.2 ps, against +23.5 ps on the same
routed design without the swaps (``so-norec-slack``). Sign-off and the
flow's extraction do not agree on which paths the swaps may slow, so the
recovery costs 12.3 ps of setup slack at SS for 0.110 mW. Unsetting
``POST_DETAIL_ROUTE_TCL`` in ``flow/config.mk`` takes it out.

2.4 Savings
-----------

The table gives the power check's figure by kind of cell, from
``scripts/power_breakdown.py`` on each run's power report and activity.
All figures are in mW at TT on the sustained workload.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``release1``
     - ``so-run19``
     - ``so-norec``
     - ``so-run20``
     - ``so-run21``
   * - SRAM macros (views)
     - 14.626
     - 5.414
     - 5.414
     - 5.414
     - 5.414
   * - Flip-flops
     - 8.118
     - 8.187
     - 7.202
     - 7.150
     - 7.152
   * - Clock gates
     - 0.013
     - 0.019
     - 0.021
     - 0.021
     - 0.021
   * - Clock buffers
     - 4.362
     - 4.226
     - 3.772
     - 3.768
     - 3.768
   * - Hold and repair buffers
     - 0.645
     - 0.690
     - 0.530
     - 0.517
     - 0.518
   * - Other logic
     - 1.749
     - 1.704
     - 1.751
     - 1.703
     - 1.707
   * - SRAM estimate of the specification
     - 33.000
     - 33.000
     - 33.000
     - 33.000
     - 33.000
   * - Total
     - 62.512
     - 53.239
     - 51.689
     - 51.572
     - 51.579

The units that the measures touched are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``release1``
     - ``so-run19``
     - ``so-norec``
     - ``so-run21``
   * - Four store banks
     - 12.573
     - 3.359
     - 3.360
     - 3.360
   * - ``u_stat_xfer``
     - 0.880
     - 0.881
     - 0.186
     - 0.186
   * - ``u_cfg_xfer``
     - 0.252
     - 0.258
     - 0.011
     - 0.011
   * - Clock tree cells
     - 4.362
     - 4.226
     - 3.772
     - 3.768

Measure 1 saved 9.27 mW (``release1`` to ``so-run19``), measure 2 with the
new routing settings 1.55 mW (``so-run19`` to ``so-norec``), and measure 3
0.110 mW (``so-norec`` to ``so-run21``, and 0.117 mW to ``so-run20``).
The bank saving is a figure of the SRAM views, which
charge the clock pin on every edge. The specification's SRAM estimate of
33.0 mW is unchanged and is still part of every total.

3. Route overflow
=================

With measure 1 alone, the last global route of ``route_run19`` left one
place on M2 at the AHB pins on the south edge (capacity 18, usage 19).
With the held-word gates the status crossing's flops spread further, and
the same flow left 17 places, most at the west end of the cell-free strip
under the store and on bank 0's west edge. The trials below were judged at
global routing on copies of the build, each rerun from the first stage
that its change touched. Each place was one track over the adjusted
capacity, with free tracks left.

.. list-table::
   :header-rows: 1

   * - Change
     - Design
     - Places
     - Where
   * - none (the flow of ``route_run19``)
     - measure 1
     - 1
     - AHB pins, M2
   * - 20 % kept back on M2
     - measure 1
     - 1
     - west of the L-LTF column, M6 (capacity 1)
   * - none
     - measures 1 and 2
     - 17
     - strip's west end, bank 0's west edge, AHB region's top, AHB pins,
       the inner corner, the strip over lane 1
   * - 20 % kept back on M2 to M4
     - measures 1 and 2
     - 4
     - bank 0's west edge, strip's west end, AHB region's top, west of
       the L-LTF column
   * - Last route without timing weights
     - measures 1 and 2
     - 4
     - strip's west end, lane 1's top
   * - Both of the above
     - measures 1 and 2
     - 6
     - bank 0's west edge, strip's west end, AHB region's top
   * - Strip under the store 10 um high instead of 8
     - measures 1 and 2
     - 4
     - all on M4, not located before the trial's build was removed
   * - Strip extended west to the register file
     - measures 1 and 2
     - 12
     - on M2, M3, M4 and M6, not located before the trial's build was
       removed
   * - Strip of 10 um and 20 % kept back on M2 to M4
     - measures 1 and 2
     - 0
     - none

The last pair is in the flow (commit ``25c54e7``), and the gate allows no
place again (``ROUTE_OVERFLOW_LIMIT`` = 0). Global routing of
``route_run20`` and ``route_run21`` ended with no overflow, and detailed
routing with no violation.

4. Results
==========

The table gives the sign-off figures of each run against release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release1`` / ``whole5``
     - ``so-run19``
     - ``so-run20``
     - ``so-run21``
   * - Setup slack, ``func``, SS, TT, FF (ps)
     - +20.9, +189.3, +236.8
     - +25.4, +184.3, +237.2
     - +7.7, +175.0, +232.4
     - +11.2, +176.8, +233.1
   * - Hold slack, ``func``, SS, TT, FF (ps)
     - +27.9, +24.8, +5.9
     - +38.4, +25.5, +8.9
     - +42.1, +27.0, +13.6
     - +43.7, +27.2, +13.6
   * - Setup slack, ``shift``, SS (ns)
     - +4.86
     - +4.93
     - +4.98
     - +4.98
   * - Hold slack, ``shift``, SS, TT, FF (ps)
     - not recorded, +5.9 at the worst corner
     - +38.4, +25.5, +8.9
     - +30.2, +22.8, +13.6
     - +30.1, +22.4, +13.6
   * - Worst bank gate check at SS
     - no gate
     - +128.5 ps (bank 3)
     - +26.0 ps (bank 3)
     - +25.6 ps (bank 3)
   * - Power on the workload (mW)
     - 62.51
     - 53.24
     - 51.57
     - 51.58
   * - Static IR drop, VDD and VSS
     - 1.78 % and 1.42 %
     - not run
     - 1.42 % and 1.03 %
     - 1.42 % and 1.03 %
   * - Overflow at the gate, router violations
     - 3, 0
     - 1, 0
     - 0, 0
     - 0, 0
   * - Cells, routed, and SLVT share
     - 79,314, 7.60 %
     - 78,620, 8.02 %
     - 77,125, 2.67 %
     - 77,125, 2.92 %
   * - Cells, synthesized
     - 66,792
     - 65,943
     - 65,430
     - 65,430

The clock-gating checks of the new gates are the ICG's setup check on
``ENA``, timed at SS with the 5 % derates. Their enables start at
``u_gram.read_group[8]`` and pass the stall compare into
``bank_enable``. The gate of the status crossing's held word
(``u_stat_xfer.u_cg_held``) had +33.6 ps at SS in ``so-run21``, and
that of the configuration crossing, on ``hclk``, more than 1.7 ns.

The worst hold path at FF runs from ``u_store.write_data[1]`` through
one inverter into ``wd_in[1]`` of bank 0. The bank's clock arrives through
its gate and the gate's tree buffer about 34 ps after the launching
register's, and the SRAM's library hold time of 50 ps (typical view)
sets the slack of +13.6 ps, the same in ``route_run20`` and
``route_run21``. Hold at FF grew from +5.9 ps in release 1.0.

The clock trees were measured one corner a session by ``make
clock-figures``. The SRAM clock pins now hang behind their gates.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAMs at SS: earliest, mean, latest
     - SRAMs at FF
     - Registers of ``clk`` at SS, mean
   * - ``route_run18``
     - 378.8, 449.6, 458.5
     - 201.9, 241.2, 246.1
     - 436.5
   * - ``route_run19``
     - 373.6, 438.4, 442.6
     - 195.2, 229.1, 233.6
     - 437.6
   * - ``route_run20``
     - 352.0, 413.3, 415.1
     - 185.7, 217.9, 221.0
     - 410.7
   * - ``route_run21``
     - 352.0, 413.3, 415.1
     - 185.7, 217.9, 221.0
     - 410.7

All figures are in ps. The SRAMs now arrive within 3 ps of the
registers' mean at SS, against 13 ps after it in release 1.0.

5. Other checks
===============

The own checks passed on the final netlist of ``route_run21``: the
four-state reset check on the RTL and the netlist, the scan shift through
all 16 chains, and an SLVT share of 2.92 % of 77,125 cells. The floorplan
check passed on its placed design, and ``make equiv`` proved its placed
netlist equal to the RTL with ``scan_en`` held low. The final netlist,
after the threshold swaps, was not proved, but the testbench passed on it
and on the synthesized netlist in ``so-gatesim21``. ``make check-sram-clock-case``
showed the SRAM clock handling stopping on a copy with bank 0 clocked from
the clock port's net.

6. Layout of record
===================

The runs above were built at a die of 307.80 x 153.90 um. The outline
script sizes the L from the synthesized area at 53%, and the netlist of
release 1.1 is 1.5% smaller, so its die came out one row pair lower than
the frozen outline of 308.88 x 154.44 um, which the die-area goal of the
specification's limits requires. The outline report of ``route_run21``
read::

    die                               307.800 x 153.900 um

The script now keeps the frozen outline (``FROZEN_DIE_HEIGHT`` in
``flow/config.mk``, commit ``c11878a``), and its report gives the
utilization that results, 52.4% of the L at the floorplan. Run
``route_run22`` took the sources of ``route_run21`` with that outline to
GDS from an empty layout folder at 8 threads. Global routing left no
overflow (``route_gate: 0 overflowing places (limit 0)``), and detailed
routing no violation. The threshold recovery moved 4,576 SLVT and 8,468
LVT cells to RVT and 1,956 SLVT cells to LVT, and the flow's final
setup slack was +10.9 ps against +13.2 ps for the same layout without
the recovery (a copy built with ``POST_DETAIL_ROUTE_TCL`` unset).

The whole sign-off run ``whole6``, ``signoff run signoff/rca.toml
--record -j 4`` on ``route_run22``, gave ``SIGNOFF PASS`` with 30 checks
passed and record not compared, because the run wrote
``runs/signoff.csv``. The table gives its figures beside those of
``so-run21``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so-run21`` (``route_run21``)
     - ``whole6`` (``route_run22``)
   * - Die (um)
     - 307.80 x 153.90
     - 308.88 x 154.44
   * - Setup slack, ``func``, SS, TT, FF (ps)
     - +11.2, +176.8, +233.1
     - +6.8, +155.7, +217.1
   * - Hold slack, ``func``, SS, TT, FF (ps)
     - +43.7, +27.2, +13.6
     - +35.7, +25.8, +16.2
   * - Setup slack, ``shift``, SS (ns)
     - +4.98
     - +4.97
   * - Power on the workload (mW)
     - 51.58
     - 51.57
   * - Static IR drop, VDD and VSS
     - 1.42% and 1.03%
     - 1.73% and 1.55%
   * - Cells, synthesized and routed
     - 65,430, 77,125
     - 65,423, 78,667
   * - SLVT share of the final netlist
     - 2.92%
     - 3.56%
   * - Coverage, lines and branches
     - not run
     - 99.2% and 98.3%
   * - Mutants, all and control
     - not run
     - 100% and 90%
   * - Planted faults caught
     - not run
     - 8 of 8

The worst setup path at SS is an L-LTF read
(``u_estimator.u_ltf_ram_2.u_macro/rd_out[32]`` to
``u_estimator.difference_q[77]``, +6.8 ps), which rests on the
typical-only SRAM view. The worst hold path at FF is again the store's
write data into a bank (``u_store.write_data[32]`` to bank 0's
``wd_in[32]``, +16.2 ps), set by the SRAM view's 50 ps hold time. In the hand-off timing reports of
``route_run22`` the bank gates' enables have +31.0 (bank 3), +39.2,
+59.2 and +65.9 ps of setup at SS, and the status word's gate +71.1 ps.

The clean-clone run ``clean4``, ``make signoff SIGNOFF_FLAGS="--release
-j 4"`` on a clean clone of ``3f7f4f0`` with the locked limits beside it,
rebuilt the same final DEF (SHA-256 ``a045319a...bad9c``) and gave
``SIGNOFF PASS`` with 31 checks passed under the release bars, the record
within 2% of ``whole6``, and the own checks passed.

7. Not checked
==============

The whole sign-off ran only on ``route_run22``. The guards of the
recovery hook (a moved, resized or added cell) were not seen to fail on
a bad input. The recovery lowers the setup slack that sign-off reads by
more than the flow's own figure shows, and no attempt was made to make
the two agree. SRAM paths, power and IR drop rest on typical-only SRAM
views and are estimates, and the bank saving is a figure of those views.
