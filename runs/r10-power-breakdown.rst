==============================================
R10: power breakdown and second power measure
==============================================

1. Source
=========

The breakdown reads the sign-off run ``release1``, ``signoff run
signoff/rca.toml --release`` on the layout of record ``route_run18``: its
power report per instance (at TT, mode ``func``, with the activity of the
workload run), the pin activity of that run and the final netlist. The
tables come from ``make power-breakdown`` with ``POWER_RUN`` set to that
run's folder (``scripts/power_breakdown.py``), which checks that its sums
give the run's total, internal, switching, leakage and macro figures.
``make case-power-breakdown`` shows it failing on a power report cut in
the middle of a line::

    POWER BREAKDOWN FAIL: build/checks/cases/truncated_power/power/instances.tsv:91482: unparsed line: FILLER_82_1957    FILLERxp5_A

2. Breakdown
============

2.1 By unit
-----------

The sign-off total of 62.51 mW is the 29.51 mW of the power report's
instances plus 33.0 mW that sign-off adds for the seven SRAM macros from
the specification's estimate (6 mW per 256x128 and 3 mW per 256x64 macro).
The report gives it in its figures: ``power_mw`` is 62.51 and
``macro_power_mw`` 47.63, which is the 14.63 mW of the SRAM views plus
33.0 mW. The table gives the units above 0.1 mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - SRAM macro
     - Flip-flops and gates
     - Clock buffers
     - Other cells
     - Total (mW)
   * - Store banks 0 to 3 (``u_store.u_bank_N``), each
     - 3.143
     -
     -
     -
     - 3.143
   * - Clock tree (top level)
     -
     -
     - 4.362
     -
     - 4.362
   * - Front end (``u_gram``)
     -
     - 1.629
     -
     - 0.219
     - 1.848
   * - Estimator (``u_estimator``)
     -
     - 0.922
     -
     - 0.632
     - 1.553
   * - Lanes 0 to 3 (``g_lane[N].u_lane``)
     -
     - 1.013, 1.075, 1.033, 0.715
     -
     - 0.163, 0.295, 0.243, 0.136
     - 1.176, 1.370, 1.276, 0.852
   * - Status crossing (``u_stat_xfer``)
     -
     - 0.878
     -
     - 0.002
     - 0.880
   * - L-LTF macros (``u_estimator.u_ltf_ram_N``), each
     - 0.681 to 0.689
     -
     -
     -
     - 0.681 to 0.689
   * - Store logic (``u_store``)
     -
     - 0.411
     -
     - 0.027
     - 0.438
   * - Repair buffers (top level)
     -
     -
     -
     - 0.369
     - 0.369
   * - Configuration crossing (``u_cfg_xfer``)
     -
     - 0.251
     -
     - 0.001
     - 0.252
   * - Sequencer (``u_sequencer``)
     -
     - 0.155
     -
     - 0.001
     - 0.156
   * - Hold buffers (top level)
     -
     -
     -
     - 0.143
     - 0.143
   * - Other top-level cells, remapped logic, port buffers
     -
     -
     -
     - 0.159
     - 0.159
   * - Register file, decision, reset synchronizers
     -
     - 0.047
     -
     - 0.006
     - 0.053
   * - SRAM estimate added by sign-off
     - 33.000
     -
     -
     -
     - 33.000
   * - Total
     - 47.626
     - 8.131
     - 4.362
     - 2.394
     - 62.512

The 29 clock gates draw 0.013 mW of the second column. Fillers and taps
draw nothing.

2.2 By kind of cell
-------------------

The table splits each kind into its parts. The clock buffers are every
buffer on a clock net from ``clk`` or ``hclk`` down to the sinks, through
the clock gates. Hold and repair buffers are the other buffers and
inverters that the layout tool added at the top level.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total (mW)
   * - SRAM macro (views)
     - 7
     - 13.695
     - 0.029
     - 0.902
     - 14.626
   * - Flip-flop
     - 13,948
     - 7.775
     - 0.320
     - 0.022
     - 8.118
   * - Clock gate
     - 29
     - 0.011
     - 0.002
     - 0.000
     - 0.013
   * - Clock buffer
     - 864
     - 1.769
     - 2.593
     - 0.000
     - 4.362
   * - Hold and repair buffer
     - 13,196
     - 0.155
     - 0.473
     - 0.016
     - 0.645
   * - Other logic
     - 51,277
     - 0.697
     - 1.007
     - 0.045
     - 1.749
   * - SRAM estimate
     - 7
     -
     -
     -
     - 33.000
   * - Total
     - 182,962 with fillers
     - 24.102
     - 4.425
     - 0.986
     - 62.512

2.3 Clock gates and SRAM enables
--------------------------------

A gate's open share is the static probability of its ENA pin in the
workload's activity, that is the share of the run in which ENA is high.
The activity comes from a run without cell delays, in which ENA changes
just after a clock edge, so the share of time equals the share of cycles
whose rising edge finds ENA high. The script also divides the toggle rate
of GCLK by that of CLK, and the two agree to 0.1 point for every gate.
Every gate's enable includes its domain's reset (held open in reset).
``rst_n`` is low for 0.028% of the run and ``hresetn`` for 0.020%, so that
term adds at most 0.03 points. The cell passes a cycle when ENA or SE is
high, and SE is ``scan_en``, which is low through the whole workload, so
it adds nothing. Power behind a gate is the gate, the clock buffers below
it and every sink that they reach.

.. list-table::
   :header-rows: 1

   * - Gate
     - Sinks
     - Open (% of cycles)
     - Power behind (mW)
   * - ``u_gram.u_cg_gram``
     - 1,567
     - 72.4
     - 2.468
   * - ``u_estimator.u_cg_ltf`` (the three L-LTF macros)
     - 3
     - 18.1
     - 2.068
   * - ``g_lane[0..2].u_lane.u_cg_lane``
     - 955 each
     - 72.5
     - 1.421 to 1.515
   * - ``u_estimator.u_cg_datapath``
     - 1,520
     - 25.2
     - 1.012
   * - ``g_lane[3].u_lane.u_cg_lane``
     - 955
     - 48.4
     - 1.009
   * - ``u_stat_xfer.u_cg_capture`` (``hclk``)
     - 606
     - 30.0
     - 0.134
   * - ``u_decision.u_cg_decision``
     - 1,251
     - 0.7
     - 0.022
   * - ``u_estimator.u_cg_records``
     - 2,016
     - 0.5
     - 0.021
   * - ``u_sequencer.u_cg_config``, ``u_cfg_xfer.u_cg_capture``, 17 gates of ``u_ahb``
     - 491, 487, 11 to 32
     - 0.1 or less
     - 0.003 together

The gates hold 11.16 mW, 7.90 mW of it behind the gates of the front end
and the lanes, which are open in the passes (72.5% of the run, 48.4% for
lane 3, which has no subset in the last pass).

The SRAM table gives the share of cycles in which each macro's chip enable
(``ce_in``) is high and the share of ``clk`` edges that reach its clock
pin.

.. list-table::
   :header-rows: 1

   * - Macro
     - Chip enable high (%)
     - Write enable high (%)
     - Clock edges (% of ``clk``)
     - Clock pin internal (mW)
     - Total (mW)
   * - ``u_store.u_bank_0`` to ``u_bank_3``, each
     - 23.5
     - 5.5
     - 100
     - 3.012
     - 3.143
   * - ``u_estimator.u_ltf_ram_0`` to ``u_ltf_ram_2``, each
     - 18.1
     - 6.0
     - 18.1
     - 0.548
     - 0.681 to 0.689

3. Reading the figures
======================

The SRAM views charge their internal power to the clock pin on every
edge, whatever the chip enable, about 2.7 pJ an edge for either macro
(3.012 mW at 1.12 GHz for a store bank, 0.548 mW at 18.1% of the edges for
an L-LTF macro). A bank's power on these views is therefore set by the
clock edges that reach it, and the store banks, which see every edge while
enabled in 23.5% of the cycles, draw 12.57 mW. The 33.0 mW that sign-off
adds from the specification's estimate does not depend on activity, so no
design change moves it, and the savings on the SRAM macros below are
figures of these views.

The rest of the design draws 14.89 mW: 8.12 mW in 13,948 flip-flops,
almost all of it internal power at their clock pins, and 4.36 mW in the
clock buffers. Flip-flops that are clocked in every cycle while their value
rarely changes therefore cost the most, together with their share of the
tree. The register table of the script ranks them. The largest is the
status crossing's held word (``u_stat_xfer.held``, 606 bits, 0.778 mW),
which is clocked at 1.12 GHz while its value changes in 0.02% of the
edges.

4. Measure 1: clock gates of the store banks
============================================

Each store bank's clock passes through a clock gate that is open in the
cycles in which the bank's chip enable is high. The figures before come
from run ``release1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``release1``)
     - After
   * - Store banks, four macros (mW)
     - 12.573
     - not measured here
   * - Clock edges at each bank (% of ``clk``)
     - 100
     - not measured here
   * - SRAM clock buffers (``sram_clock_buffer_N``, mW)
     - 0.080
     - not measured here
   * - Sign-off total (mW)
     - 62.51
     - not measured here

5. Measure 2: clock gates of the held words
===========================================

5.1 Candidates
--------------

Each candidate's saving is estimated from the report of ``release1``. The
clock tree's share of a register group is each clock buffer's power shared
out evenly over the sinks that it reaches, and only its lower levels come
off with a gate, so it bounds the tree's part from above.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Registers and activity
     - Estimated saving
     - Risk
   * - Clock gate on each handshake's held word, opened by its load
     - ``u_stat_xfer.held``: 606 bits, 0.778 mW, clocked every ``clk``
       cycle, loaded in 10.7% of them (the request toggles 1.2e8 times a
       second), tree share 0.632 mW. ``u_cfg_xfer.held``: 487 bits,
       0.241 mW on ``hclk``, loaded about 8,200 times a second, tree share
       0.181 mW
     - 0.69 + 0.24 mW in the flip-flops and part of the 0.81 mW tree
       share, so 0.9 to 1.7 mW
     - The enable is the existing load term, formed from three registers
       of the same clock, and the function is unchanged cycle for cycle
   * - Clock gate on the store's write port registers
     - ``u_store.write_data`` and ``u_store.data_q``: 256 bits, 0.338 mW,
       clocked every cycle, values changing in 0.5% of the edges,
       ``store_wr_valid`` high 21.8%, tree share 0.274 mW
     - up to about 0.45 mW
     - Port registers with the 315 ps input budget and the port skew
       items; ``rca_store.sv`` is changed by measure 1
   * - Clock gate on the stream port register
     - ``u_estimator.tdata_q``: 96 bits, 0.145 mW, ``fft_tvalid`` high 24%,
       tree share 0.090 mW
     - about 0.18 mW
     - Port register with the 490 ps input budget, below 0.3 mW alone
   * - Status sent only when it changes
     - Capture side ``u_stat_xfer.dst_data``: 606 bits, gate open 30% of
       ``hclk`` cycles, 0.134 mW behind the gate
     - about 0.13 mW more than the first candidate
     - Changes when the fabric sees a new status word and adds a 606-bit
       compare
   * - Finer enables in the front end and lanes
     - ``u_gram.product_q``, ``coarse_q``, ``bcast_data`` and the lanes'
       ``gram_q``: about 2,200 bits, 1.95 mW, clocked in 72.4% of the
       cycles, values changing in 3 to 4% of the edges
     - none found
     - A valid word enters in every cycle of a pass but a stall, so no
       enable is finer than the passes that the gates already follow
   * - Fewer, lighter clock buffers
     - 864 buffers, 4.362 mW, 511 of them BUFx12f, cluster size 24 and
       diameter 40 um
     - not estimable from the report
     - Every try is a whole layout, hold at FF has 5.9 ps and the port
       skew items rest on the tree

The held words give the largest and surest saving, with the least risk
to timing and function, and they are the measure taken. Both words are
gated in the release (section 5.3). The store's
write port registers are the next candidate once measure 1 has landed.

5.2 Change
----------

Each crossing's held word is clocked through its own clock gate
(``u_cg_held``), whose enable is the load (``src_ready & src_send``) and
whose test enable is ``scan_en``. The word has no reset and must load only
with a request toggle, so this gate is not held open in reset, unlike the
others. The hold multiplexer goes away with the enable.

5.3 Result
----------

Two layouts were built from an empty layout folder to GDS with ``make gds
THREADS=8`` and the flow of release 1.0. Run ``route_m2a`` took the RTL of
commit ``27568c3``, which gated both held words. Global routing left 9
overflowing places against the 3 that the route gate allows, so detailed
routing was not started::

    route_gate: 9 overflowing places (limit 3), worst setup slack 17.7 ps (limit -45 ps)

Seven places lie in one column of routing cells under the L-LTF column
west of the register file (x = 17 to 34 um, y = 1.7 to 8.5 um), each one
track over its capacity. The register file's region is sized from the
area of its cells and the configuration crossing's, which had lost its
hold multiplexers, and it came out 2 um narrower (x = 31 to 57 um against
31 to 59 um). For the measurement only, the layout was finished with
``make gds THREADS=8 ROUTE_OVERFLOW_LIMIT=9``, and detailed routing ended
with no violation.

Run ``route_m2b`` took a variant of that RTL which leaves the
configuration word ungated. Its register file region is that of release
1.0 again, and the gate passed::

    route_gate: 2 overflowing places (limit 3), worst setup slack 12.1 ps (limit -45 ps)

The power runs are ``signoff run signoff/rca.toml --only power -j 4`` on
each layout (``so-power`` on ``route_m2a``, ``so-power-m2b`` on
``route_m2b``). The table compares them with ``release1``, from the
script on each run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``release1``)
     - Both words (``route_m2a``)
     - Status word (``route_m2b``)
   * - Sign-off total (mW)
     - 62.51
     - 60.98
     - 61.15
   * - Status crossing, ``u_stat_xfer`` (mW)
     - 0.880
     - 0.184
     - 0.186
   * - Configuration crossing, ``u_cfg_xfer`` (mW)
     - 0.252
     - 0.011
     - 0.252
   * - Clock buffers (mW, cells)
     - 4.362, 864
     - 3.857, 936
     - 3.833, 908
   * - Flip-flops (mW)
     - 8.118
     - 7.173
     - 7.431
   * - Hold and repair buffers (mW)
     - 0.645
     - 0.532
     - 0.538
   * - Other logic (mW)
     - 1.749
     - 1.776
     - 1.708
   * - Clock edges at ``u_stat_xfer.held`` (% of ``clk``)
     - 100
     - 10.7
     - 10.7
   * - Synthesized cells
     - 66,792
     - 64,817
     - 64,674
   * - Overflowing places after global routing
     - 3
     - 9
     - 2

The status word alone saves 1.36 mW: 0.69 mW in the status crossing,
0.53 mW in the clock tree, whose leaves below the new gate pass 10.7% of
the edges, and 0.14 mW of differences between the placements elsewhere,
mostly repair buffers. Gating the configuration word as well saves a
further 0.24 mW in its flip-flops, but the two layouts differ by only
0.17 mW in total, which is within what the placement moves.

Both layouts used the flow of release 1.0. The release keeps both words
gated (commit ``27568c3``), and its own flow clears the overflow with a
10 um strip under the store and 20% of M2 to M4 kept back (runs
``route_run20`` and ``route_run21``, run record R11). The variant that left the
configuration word ungated for ``route_m2b`` was not kept.

Runs ``so-timing`` on ``route_m2a`` and ``so-timing-m2b`` on
``route_m2b``, ``signoff run signoff/rca.toml --only slack -j 4`` (the
second with ``crossings``), passed every item. The table compares them
with the whole sign-off run ``whole5`` on ``route_run18``.

.. list-table::
   :header-rows: 1

   * - Slack
     - ``whole5``
     - ``so-timing``
     - ``so-timing-m2b``
   * - Setup, ``func``, SS (ps)
     - +20.9
     - +32.9
     - +26.9
   * - Hold, SS and FF (ps)
     - +27.9, +5.9
     - +29.0, +12.6
     - +37.4, +14.8
   * - Setup, ``shift``, SS (ns)
     - +4.86
     - +4.93
     - +4.80
   * - Enable of the status word's gate, setup and hold at SS (ps)
     - no gate
     - +194, +423
     - +173, +412

6. Release 1.1
==============

The table gives the sign-off total against the goal of 53.1 mW.

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Sign-off total (mW)
   * - Release 1.0
     - ``release1``
     - 62.51
   * - Measure 2 alone
     - ``so-power-m2b`` on ``route_m2b``
     - 61.15
   * - Measures 1 and 2
     - not run here
     - not measured here

With about 9.2 mW for measure 1, the saving expected from the banks'
23% of busy cycles on these views, the two measures would give about
52.0 mW. That figure is an estimate until both are measured on one
layout.

7. Other checks and what was not run
====================================

The locked testbench passed on both changes, in runs ``so-bench`` (commit
``27568c3``) and ``so-bench-m2b`` (the variant of ``route_m2b``), ``signoff run
signoff/rca.toml --only lock,design,bench -j 4``, with all twelve runs and
a decision latency of 3,124 cycles as before. The mutant check passed on
both (``so-mutants`` and ``so-mutants-m2b``, ``--only mutants -j 4``),
with 30 of 30 mutants caught and 18 of 20 of the control logic, the same
two survivors as in release 1.0 (92 and 110).

On ``route_m2a`` run ``so-crossings`` (``--only crossings``) passed 7 of 7
items, and run ``so-checks`` (``--only equiv,structure,clocks,electrical``)
passed all four checks, with a port skew at SS of 20.6 ps on ``clk`` (at
most 44.65 ps) and 6.4 ps on ``hclk``. The project's own scan shift and
four-state reset checks passed on its final netlist (``make scan-shift
xcheck-rtl xcheck-netlist``), with all 16 chains shifting their patterns.
On ``route_m2b`` the same runs passed: crossings with the slack check in
``so-timing-m2b``, equiv, structure, clocks and electrical in
``so-checks-m2b`` (port skew at SS 26.5 ps on ``clk`` and 5.0 ps on
``hclk``), and ``make scan-shift xcheck-netlist`` on its final netlist.

The route gate failed on ``route_m2a`` (section 5.3), and that layout was
finished past it for the measurement only. Coverage, the gate-level
simulation, DRC, LVS, IR drop and the whole sign-off were not run on
either change.
