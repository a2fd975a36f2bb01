=============================
R18: expected power of rca6
=============================

The six-lane derivative ``rca6`` (the architecture, section 10.5) evaluates
the 11 chain subsets in two passes instead of three. The sustained workload
of the testbench sends each packet when the previous decision is out, so
the shorter latency also shortens the packet, and every unit whose work
comes once a packet works about 1.32 times as often. Release 1.2 drew
51.93 mW on that workload in sign-off (run ``whole8``, R12), and ``rca6``
keeps the block budget of 53.1 mW. From release 1.2's breakdown and the
activity of both benches, ``rca6`` is expected to draw about 54.7 mW, which
is 1.6 mW over the budget. This record gives that estimate unit by unit,
the measures that could recover the difference and the energy per decision
of both blocks, as review case R26 of the design review asks.

1. Runs
=======

The activity comes from two runs of the testbench's workload
(``+test=workload``, seed 1, 2 threads) in the simulator. The counters of
``make clock-edges`` (``tests/edges/rca_clock_edges.sv``) were bound into
every clock gate and SRAM wrapper, together with a monitor of ``pkt_start``,
``fft_tlast`` and ``dec_valid`` that was not kept. The power figures come
from the records in the table below.

.. list-table::
   :header-rows: 1

   * - Run or record
     - Sources
     - Used for
   * - ``act4``
     - RTL and testbench of release 1.2 (commit ``9bed168``)
     - packet period and gate activity at four lanes: ``BENCH PASS``,
       latency figure 3,124 cycles
   * - ``act6``
     - the derivative's copy of commit ``8237a46`` (release 1.2.1's
       patched copy with the derivative's patch, ``LANES`` = 6 in the top
       and the testbench)
     - the same at six lanes: ``BENCH PASS``, latency figure 2,102 cycles
       against the bound of 2,144
   * - ``whole8`` (R12, section 6)
     - ``route_run27``, the layout of release 1.2
     - sign-off power by kind of cell, 51.934 mW
   * - ``release1`` (R10, sections 2.1 to 2.3)
     - ``route_run18``, release 1.0
     - power by unit and behind each clock gate
   * - ``so-norec`` and ``so-run21`` (R11, section 2.4)
     - release 1.1 without and with the threshold recovery
     - saving of the threshold swap, 0.110 mW
   * - First synthesis of ``rca6`` (commit ``8237a46``)
     - the derivative's copy
     - 76,723 cells and 15,553 registers, against 65,430 and 13,948 for
       release 1.2 in the same comparison

2. Packet period and activity
=============================

In both runs a packet takes 1,088.1 cycles on average from the accepted
``pkt_start`` to the ``fft_tlast`` beat (1,024 beats and the bench's gaps
of 6%). The decision latency follows (3,124 and 2,102 cycles, the same in
every packet, since the workload has no write contention), and the next
``pkt_start`` comes about 4 cycles after ``dec_valid``. The mean interval
between decisions is therefore 4,215.5 cycles at four lanes and 3,193.7 at
six (31 intervals each), a ratio of 1.320. The power figures average over
the whole run, which also holds the reset and the first store refresh, so
the scale factors below use the run's own cycles instead: 136,102 against
103,406 core cycles for 32 decisions, a ratio of 1.316.

A lane's clock gate opens only for tone groups of a pass in which the lane
has a subset (``take = bcast_valid & has_subset(bcast_pass)`` in
``rca_lane.sv``), and lane l in pass p evaluates subset p x ``LANES`` + l.
The three passes at four lanes use 4, 4 and 3 lanes, and the two passes at
six lanes use 6 and 5, so both blocks do 11 lane-passes a packet. Each lane
is open for 1,024 cycles a pass and 10 more a packet while its pipeline
drains, which gives 2.66 clocked lanes on average at four lanes and 3.50
at six.

The table gives the cycles in which each gate was open, with their share
of the run's core cycles.

.. list-table::
   :header-rows: 1

   * - Gate or figure
     - ``act4``
     - ``act6``
     - Ratio
   * - Core cycles of the run, 32 decisions
     - 136,102
     - 103,406
     - 0.760
   * - Mean interval between decisions (cycles)
     - 4,215.5
     - 3,193.7
     - 0.758
   * - L-LTF macros, ``u_estimator.u_cg_ltf``
     - 24,576 (18.06%)
     - 24,576 (23.77%)
     - 1.316
   * - Estimator datapath, ``u_estimator.u_cg_datapath``
     - 34,330 (25.22%)
     - 34,331 (33.20%)
     - 1.316
   * - Front end, ``u_gram.u_cg_gram``
     - 98,528 (72.39%)
     - 65,760 (63.59%)
     - 0.878
   * - Lanes with a subset in every pass, each
     - 98,624 (72.46%), lanes 0 to 2
     - 65,856 (63.69%), lanes 0 to 4
     -
   * - Last lane
     - 65,856 (48.39%)
     - 33,088 (32.00%)
     -
   * - Clocked lanes, mean over the run
     - 2.658
     - 3.504
     - 1.319
   * - Store bank, each
     - 32,000 (23.51%)
     - 23,552 (22.78%)
     - 0.969
   * - Decision, ``u_decision.u_cg_decision``
     - 960 (0.71%)
     - 896 (0.87%)
     - 1.229
   * - Status held word, ``u_stat_xfer.u_cg_held``
     - 14,589 (10.72%)
     - 11,084 (10.72%)
     - 1.000

Run ``act4`` gives the open shares of R10, section 2.3, to 0.1 point, so
the sign-off activity of ``rca6`` is expected to match ``act6``. Each bank
is read 512 times a packet instead of 768, but the refresh writes now fall
in fewer cycles, so the banks' share changes little. A refresh writes 256
tone groups of each bank, and ``act6`` made 28 refreshes against 29 in
``act4``, the first before the first packet in both. The status
handshake runs freely and does not follow the packets.

3. Release 1.2 by unit
======================

R12 gives ``whole8`` by kind of cell, and the specification (section 9.4)
by group: 33.000 mW of SRAM estimate, 5.411 mW of SRAM views (3.36 mW in
the store banks, 2.05 mW in the L-LTF macros), 0.20 mW in the crossings,
3.845 mW of clock buffers and 9.47 mW of other cells. The units come from
``release1`` (R10), whose units other than the store and the crossings
have the same RTL as release 1.2. The attribution was made as follows.

- The clock buffers below a gate are the power behind the gate less the
  unit's flip-flops and gates (R10, sections 2.3 and 2.1). This gives
  2.468 - 1.629 = 0.84 mW for the front end and 1.58 mW for the lanes
  (0.41 to 0.44 mW for each of lanes 0 to 2 and 0.29 mW for lane 3). The
  estimator's unit row also holds ungated port registers, so 0.24 mW is
  taken for its datapath gate at the lanes' buffer power per sink and open
  cycle (1,520 sinks at 25.2%).
- The remaining 1.19 mW of clock buffers is the tree above the gates and
  the leaves of ungated registers. In ``release1`` the same remainder was
  1.70 mW, and R10, section 5.3, measured 0.53 mW of it saved by the
  held-word gates, which agrees within 0.02 mW.
- Leakage of the standard cells is taken as release 1.0's 0.084 mW (R10,
  section 2.2), since R12 does not split ``whole8`` by component.
- The top-level cells are ``whole8``'s hold and repair buffers (0.570 mW)
  with release 1.0's 0.026 mW of other top-level logic.
- The units' cells take release 1.0's figures (R10, section 2.1), scaled by
  1.009 so that the whole adds up to 51.934 mW.

4. Expected power of rca6
=========================

The table applies to each row of release 1.2 the factor that the activity
of section 2 or the size of ``rca6`` gives. Figures are in mW at TT on the
workload, and every figure of the last column is an estimate.

.. list-table::
   :header-rows: 1

   * - Unit or kind
     - ``whole8``
     - Factor
     - Basis of the factor
     - ``rca6``
   * - SRAM estimate of the specification
     - 33.00
     - 1.000
     - fixed per macro, same seven macros
     - 33.00
   * - Store banks, four SRAM views
     - 3.36
     - 0.974
     - clock pin 4 x 3.012 mW (R10) at 23.51% and then 22.78% of edges,
       the other 0.53 mW unchanged
     - 3.27
   * - L-LTF macros, three SRAM views
     - 2.05
     - 1.254
     - clock pin 3 x 0.548 mW (R10) times 1.316, the other 0.41 mW
       unchanged
     - 2.57
   * - Lanes, cells
     - 4.72
     - 1.319
     - clocked lanes, 2.658 and then 3.504
     - 6.22
   * - Lanes, clock buffers below their gates
     - 1.58
     - 1.319
     - clocked lanes
     - 2.08
   * - Estimator, cells
     - 1.57
     - 1.286
     - packet rate (1.316) on all but the stream port register
       (``tdata_q``, 0.145 mW in R10), which is clocked every cycle
     - 2.01
   * - Estimator, clock buffers below the datapath gate
     - 0.24
     - 1.316
     - packet rate
     - 0.32
   * - Front end, cells
     - 1.86
     - 0.878
     - gate open 72.39% and then 63.59%
     - 1.64
   * - Front end, clock buffers below its gate
     - 0.84
     - 0.878
     - gate open
     - 0.74
   * - Store logic
     - 0.44
     - 1.000
     - write port registers, clocked every cycle, draw 0.34 mW of it
     - 0.44
   * - Sequencer, register file, decision, reset synchronizers
     - 0.21
     - 1.000
     - clocked every cycle or by ``hclk``, the decision's 0.02 mW below
       the rounding
     - 0.21
   * - Crossings
     - 0.20
     - 1.000
     - held word loaded in 10.72% of cycles in both runs
     - 0.20
   * - Clock tree above the gates, ungated leaves
     - 1.19
     - 1.05
     - estimate: a die about 3% wider (318 against 309 um) and two more
       lane branches
     - 1.25
   * - Top-level hold, repair and port buffers
     - 0.60
     - 1.17
     - estimate: cell count, with the broadcast and stall nets reaching
       six lanes
     - 0.70
   * - Leakage of the standard cells
     - 0.08
     - 1.173
     - synthesized cells, 76,723 against 65,430
     - 0.10
   * - Total
     - 51.93
     -
     -
     - 54.74

The rows are rounded, so they can differ from the totals by 0.01 mW. The
total rises by 2.81 mW. The lanes bring 2.00 mW of it (1.50 mW in their
cells and 0.50 mW in the clock leaves below their gates), the L-LTF views
0.52 mW and the estimator 0.52 mW, while the front end gives back
0.33 mW and the store banks 0.09 mW. The upper tree, the top-level buffers
and leakage add 0.17 mW. The lanes do the same work a packet as in
``rca``, so their power rises with the packet rate alone.

The split by unit is an attribution of release 1.0's breakdown, and the
buffers below the estimator's gate and the growth of the upper tree and of
the top-level buffers are estimates. Their uncertainty is judged at about
0.4 mW either way, which puts ``rca6`` between about 54.3 and 55.1 mW. The
design review expected 53.5 to 54.5 mW (R26). The estimate lies at the
top of that range because the lanes' clock leaves rise with the lanes.

5. Measures
===========

The measures must recover about 1.64 mW (54.74 against 53.1 mW). The table
ranks the candidates by expected saving. Each is judged by the sign-off
power check of ``signoff/rca6.toml`` and ``make power-breakdown`` on the
layout before and after, in the rows named, with every other sign-off
figure held. The RTL measures must also pass the testbench bit for bit and the
clock-edge count of ``make clock-edges``.

.. list-table::
   :header-rows: 1

   * - No.
     - Measure
     - Change
     - Expected saving (mW)
     - Basis
     - Rows that judge it
   * - 1
     - Read each L-LTF address once
     - RTL
     - 0.70
     - Symbol 2 reads the address of every tone, so each pair of tones is
       read twice (768 accesses a packet). Reading at the even tone only
       removes 256 of them, a third of the 2.16 mW clock pin share, less
       about 0.02 to 0.05 mW for a 96-bit register that holds the odd tone
     - L-LTF macros, estimator
   * - 2
     - Clock gate on the store's write port registers
     - RTL
     - 0.44
     - ``write_data`` and ``data_q``, 256 bits, 0.338 mW and 0.274 mW of
       tree share clocked every cycle (R10, section 5.1), with a store
       write in 27.7% of ``act6``'s cycles (4 x 7,168 bank writes)
     - Store logic, upper tree
   * - 3
     - Lighter clock leaves
     - layout
     - 0.2 to 0.6
     - Larger clusters or no ``BUFx12f`` in ``CTS_BUF_LIST`` (511 of 864
       buffers in R10). The tree of ``rca6`` is about 4.4 mW, 41% of it
       internal power of the buffers (R10, section 2.2). R10 found no
       firmer figure without building the layout
     - Clock buffers
   * - 4
     - Clock gate on the stream port register
     - RTL
     - 0.16
     - ``tdata_q``, 0.145 mW and 0.090 mW of tree share (R10, section
       5.1), with a beat in 31.7% of ``act6``'s cycles
     - Estimator, upper tree
   * - 5
     - Threshold swap by slack after routing
     - layout
     - 0.13
     - R11 saved 0.110 mW on release 1.1, scaled by the cell count
     - Flip-flops, other logic
   * - 6
     - Status sent only when it changes
     - RTL
     - 0.10
     - 0.134 mW behind the capture gate (R10, section 2.3), less a 606-bit
       compare
     - Crossings
   * - 7
     - Fewer hold buffers
     - layout
     - 0.1 at most
     - ``whole8``'s hold and repair buffers draw 0.570 mW in 16,411 cells,
       and the 20 ps hold margin at FF stays
     - Hold and repair buffers
   * - 8
     - Tighter gating of idle lanes
     - none
     - 0
     - The gate already closes in a pass without a subset. In ``act6``
       lane 5 is open 33,088 cycles, one pass and the 10-cycle drain in
       each packet
     - Lanes

Measures 1, 2, 4 and 6 change the RTL, and each goes into the
derivative's own patch with its reason, since the RTL of release 1.2 and
its change stay as they are. Measure 1 keeps the odd tone's half of the
read word in a register, because the SRAM model gives no read data after a
cycle with its chip enable low. The multiplexer in front of the difference
stage stays one level deep, with the odd half taken from that register,
so the L-LTF read into ``difference_q`` (the worst path of
``route_run25``, R12) gets no longer. The saving is one of the SRAM views,
which charge the clock pin on every edge, and ``make clock-edges`` must
then count 16,384 edges at each L-LTF macro. Measure 2 also thins the
clock leaves where ``whole7`` failed IR drop (R12, section 2.4). Its enable
comes from a port with a 315 ps input budget, and the port skew items rest
on those registers, so the gate's check at SS and the skew items must
pass. Measure 4 moves the clock of the register that ends the worst setup
path of ``route_run27`` (``fft_tdata[59]`` into ``tdata_q[59]``, +26.3 ps).

Measures 3, 5 and 7 are layout settings only. Measure 5 costs setup slack
in sign-off (12.3 ps in R11). The flow's extraction now agrees with
sign-off's (R12, section 3), so its floor can be set at the routed
repair's 25 ps setup margin, which should keep the +20 ps goal.

The layout measures together give about 0.4 to 0.8 mW, which does not
cover 1.64 mW. Measures 1 and 2 are therefore the first step, and they
touch different rows of the breakdown, so one layout with both can judge
each in the same report. With measure 3 at its middle value they leave
about 53.2 mW, and measure 4 or 5 brings the figure to about 53.05 mW.
That margin is smaller than the uncertainty of section 4, so the first
whole run of ``rca6`` decides how many measures are needed.

6. Energy per decision
======================

The energy per decision is E = P x N x T, where P is the sign-off power on
the workload, N the core cycles of the workload run per decision (the run's
cycles over its 32 decisions, from ``act4`` and ``act6``) and T the clock
period of 893 ps. The table gives both blocks.

.. list-table::
   :header-rows: 1

   * - Block
     - P (mW)
     - N (cycles)
     - N x T (us)
     - E (nJ)
   * - ``rca``, ``whole8``
     - 51.93
     - 4,253.2
     - 3.798
     - 197.3
   * - ``rca6``, estimate of section 4
     - 54.74
     - 3,231.4
     - 2.886
     - 158.0
   * - ``rca6`` at the budget of 53.1 mW
     - 53.10
     - 3,231.4
     - 2.886
     - 153.2

With the mean interval between decisions (4,215.5 and 3,193.7 cycles)
instead, which leaves out the reset and the first refresh, the figures
are 195.5 and 156.1 nJ. ``rca6`` spends about 20% less energy on a
decision. The specification's fixed SRAM estimate accounts for 30.1 nJ of
the 39.3 nJ gained (125.3 against 95.2 nJ), because it does not follow the
activity. The lanes take 23.9 nJ a decision in both blocks, since a packet
holds 11 lane-passes in either.

7. Not run
==========

- No layout, sign-off or power run of ``rca6`` was made. Every ``rca6``
  figure of sections 4 to 6 is an estimate on the basis given, and only
  the activity of section 2 was measured. The sign-off figure of ``rca6``
  will be added to this record from its first whole run, with its
  breakdown by unit beside the table of section 4.
- ``whole8`` was not broken down by unit. Its split comes from release
  1.0's breakdown (section 3), and its leakage from release 1.0's.
- ``act4`` and ``act6`` are RTL simulations. The sign-off check of
  ``rca6`` will read its own activity from its netlist.
- No measure of section 5 was written, built or simulated, and their
  savings are estimates.
- The savings on the SRAM views are figures of those typical-only views,
  which charge the clock pin on every edge. No measure changes the
  specification's 33.0 mW estimate.
- The longer broadcast and stall nets of six lanes were not estimated
  apart from the top-level buffer row.
