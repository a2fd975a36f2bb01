==================================
Warwickite-RCA design review
==================================

1. Plan review
==============

The plan was reviewed before design work from the requirements and the
plan alone. Each finding below was shown with a failing case, and the
specification carries its fix. The last column names the testbench run
(``+test=NAME``) or the layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A rank-one pair (h1 = (-6, 0), h2 = (-12, 0), factor near 1.56)
       rounds to A B - C^2 - D^2 below zero, and log2 of a negative
       determinant caps both two-stream rates
     - Serious
     - det = 1 + A + B + max(0, A B - C^2 - D^2)
     - ``extremes``; model assertion det >= 1 + A + B
   * - R2
     - A core reset during pass 2 with a unit's clock gate closed; the
       synchronous resets see no edge, so estimates, counter and the
       first-decision flag survive
     - Serious
     - Every clock gate is held open while its domain's reset is asserted;
       the shortest reset pulse is 4 cycles
     - ``core_reset``; gate-level runs from random starts
   * - R3
     - ``pkt_start`` in the first cycle after ``rst_n`` rises is decided on
       defaults, or on a configuration that depends on the clock phase
     - Serious
     - The core is ready only out of reset and with a configuration;
       ``fft_tready`` and ``store_ready`` stay low until then
     - ``core_reset``, ``fabric_reset``
   * - R4
     - The first packet after a reset compares against zero estimates and
       saturates its factor; a 10 dB recovery is cut to 6 dB
     - Moderate
     - Baseline valid bits; factor 1.0 without a valid baseline; factor
       range 1/16 to 16
     - ``baseline``
   * - R5
     - A refresh 6 dB weaker during pass 2 rates pairs and triples on
       different channels
     - Moderate
     - A store write during the passes forces a full wake and is counted
     - ``contention``
   * - R6
     - A status toggle at the clk edge just after ``rst_n`` falls; the
       held word was cleared while the hclk side captured it
     - Moderate
     - Held data registers have no reset and load only with their toggle
     - ``core_reset``, ``fabric_reset``
   * - R7
     - A 20 MHz frame drives the factors of seven empty subchannels to
       zero and a pair is chosen
     - Serious
     - A subchannel counts as measured only when P >= a programmable
       multiple of N; L(0) = 0; unmeasured records are kept
     - ``subband``
   * - R8
     - A foreign frame between two access-point packets becomes the
       baseline and the next factor saturates
     - Serious
     - Baselines change only at a refresh start, from the estimates saved
       at the last decision
     - ``baseline``
   * - R9
     - One stream at MCS 8 and two at MCS 4 give equal rates; no winner
     - Moderate
     - Ties go to the higher rate, then fewer streams, then the lower
       subset index
     - ``extremes``
   * - R10
     - Log2, SNR change and factor of the last subchannel take about 15
       cycles against 12
     - Moderate
     - That stage has 16 cycles and the reserve 26
     - ``workload`` (latency figure)
   * - R11
     - At 4 lanes the south-east arm alone would hold the front end,
       lanes and decision at 58 to 71%, with the west half near 19%
     - Serious
     - Lanes in one row along the whole south band, front end at the
       inner corner
     - First placement run record (local utilization, density map)
   * - R12
     - The outline sized from the synthesized area starts near 55.7%
       after the scan swap
     - Moderate
     - Utilization counts cells after the scan swap
     - CI floorplan check
   * - R13
     - The store's eastern macro backs onto the notch, with no room for
       the write port registers
     - Moderate
     - An 8 to 10 um strip between the store and the notch edge
     - First placement; port skew of the first sign-off run
   * - R14
     - Three 42 um L-LTF macros need 126 um of a west half about 136 um
       high, leaving no room for halos
     - Moderate
     - Gaps of at most 4 um; one macro beside the column below 136 um
     - CI floorplan check
   * - R15
     - Five lanes need three passes like four and add area only
     - Moderate
     - ``LANES`` is 4 or 6, whichever brings the cell count nearer 50,000
     - First synthesis record

2. Second review
================

A second reading of the plan found the cases below. The specification
settles each of them, and the model follows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Chains 0 and 1 fade from 20 dB to -3 dB; both fail the measured
       test, keep factor 1.0, are still predicted at 20 dB, and the pair
       wins
     - Serious
     - Occupancy is decided from all awake chains; an awake chain that
       fails in an occupied subchannel is faded and gets factor 0
     - ``baseline`` (faded chain)
   * - S2
     - After power-up the store holds random data; from the second
       decision the mask comes from it
     - Serious
     - Every decision is a forced wake until a fill count shows all
       1,024 tone groups written in order since the core reset
     - ``baseline`` (half refresh after a reset), ``core_reset``
   * - S3
     - A gated chain returns to factor 1.0 and is predicted at its old
       level, so it is woken and gated in turn
     - Moderate
     - A gated chain keeps its current record, and so its factor, and its
       baseline; the channel estimator repeats its last rows
     - ``baseline`` (gated chain), ``gating``
   * - S4
     - A refresh that spans the next packet's decision takes that
       packet's estimate as its baseline
     - Moderate
     - Estimates are saved at each decision, and a baseline is taken from
       the saved record only at a refresh start
     - ``baseline`` (refresh across a decision)
   * - S5
     - Saturating Re g12 alone makes a rank-one channel (h1 = h2 = 50+50j,
       factor 8) look like two 14.7-bit streams
     - Serious
     - One shift for all four terms of a chain, the smallest that fits
     - ``extremes``

3. Specification review
=======================

The specification was reviewed in the same way once it was written,
because it changed the plan's factor code, Gram narrowing, baseline rules
and register map. The cases below were shown with worked numbers, and the
specification now carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Chains (127, 0, 127, 0) and (100, 0, 90, 0) at factor 16 each
       need a shift of 3 when each chain is shifted alone, so the pair's
       two-stream rate reads 7.0 bits a stream against 10.0
     - Serious
     - One exponent for all terms of a tone group, carried with the
       broadcast word and applied in the lanes
     - ``extremes``
   * - V2
     - A zero-wait AHB-Lite read cannot come from a register if the
       address is registered before it is decoded
     - Moderate
     - The address phase is decoded into the data-phase registers within
       the first cycle; no path from input to output lacks a register
     - ``ahb``; ``func`` timing of the AHB ports
   * - V3
     - A one-cycle ``pkt_start`` in the decide window is dropped while
       its beats are held, and the packet is lost as stray beats
     - Moderate
     - Strobes are held by the source like beats; beat 0 is the first
       accepted beat from the strobe's cycle on
     - ``abort``
   * - V4
     - A 1,025th beat after ``fft_tlast`` had no stated outcome
     - Moderate
     - Beats outside a packet's symbols are stray and the packet is kept
     - ``abort``
   * - V5
     - Writes completing the store after the last read of the passes made
       a decision on power-up data look complete
     - Moderate
     - Completeness is sampled at the packet's first store read
     - ``core_reset`` (the last address written after the passes)
   * - V6
     - After a short core reset the status source reloaded its held word
       while the hclk side was still capturing it
     - Moderate
     - The source loads only while its acknowledge equals its request,
       and the synchronizer stages have no reset
     - ``core_reset``
   * - V7
     - A rewrite of one address inside a slow refresh started a new
       refresh and moved the baselines
     - Minor
     - Only a lower address starts a refresh
     - ``baseline`` (a repeated address inside a refresh)
   * - V8
     - Counters, unused register bits, ``CFG_BUSY`` timing, the status
       delay and the third cycle after ``hresetn`` were unstated
     - Minor
     - Stated in the interface specification
     - ``ahb``, ``fabric_reset``, ``abort``

4. Planted faults
=================

The serious cases R1, R2, S2, S5 and V1 and the store stall of the
specification, section 5, are planted again in copies of the design by
the sign-off command's faults check, together with a clock gate whose
test enable is cut in the final netlist. The table lists the check that
must fail for each, and run ``whole5`` caught all seven.

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - Caught by
   * - ``det_clamp_removed``
     - R1
     - ``extremes``
   * - ``lane_ignores_stall``
     - Specification, section 5
     - ``contention``
   * - ``fill_wake_removed``
     - S2
     - ``core_reset``
   * - ``first_wake_removed``
     - R2, S2
     - ``core_reset``
   * - ``decision_gate_in_reset``
     - R2
     - ``core_reset``
   * - ``per_term_saturation``
     - S5, V1
     - ``extremes``
   * - ``gate_test_enable_cut``
     - Scan, clock gates
     - the scan shift simulation of the final netlist

5. Review of the later releases
===============================

Each release after 1.0 changes one thing, and its plan was reviewed in
the same way before the work. The table lists each finding with the
check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - A bank's clock gate enabled one cycle early from the tone-group
       counter is still shut in the cycle of ``passes_start``, when the
       front end is not yet running, so bank 0 misses the first read of
       every packet and tone group 0 is wrong
     - Serious
     - The gate's enable is the bank's chip enable of the same cycle, held
       open in reset
     - The locked testbench, bit-exact on every run (``so-bench2``,
       ``so-gatesim21``); the fault ``bank_gate_early`` (caught by
       ``workload``); ``make clock-edges``, which counts each bank's clock
       edges against its accesses (equal on ``route_run21``'s RTL)
   * - R17
     - The plan counted a saving on the L-LTF macros, which already sit
       behind ``u_cg_ltf``. The store alone (23% of bank-cycles busy)
       saves about 9.2 mW, which gives about 53.3 mW against 53.1 mW
     - Moderate
     - The L-LTF macros are left out of the measure, and a second measure
       (a clock gate on each crossing's held word) is taken from the
       breakdown
     - The sign-off power check against the goal of 53.1 mW: 53.24 mW
       with the bank gates alone (``so-run19``), 51.57 mW with all
       measures on the layout of record (``whole6``, ``clean4``); the
       breakdown before and after each measure in run records R10 and R11
   * - R18
     - The arm's top-row supply rail lies on the cut (y = 77.211 to
       77.229 um), the M7 strap ends pass it, and the block's router may
       use the 0.1 um band above and beside the cut. An abstract with the
       quarter free on every layer lets the chip abut a row of the other
       supply at y = 77.22 and route against the strap ends
     - Serious
     - The abstract's obstructions are drawn from the layout's shapes and
       cover the L and that band. The integration notes give the rail net
       (``VSS``) and the row grid at the quarter's edges
     - ``make handoff-quarter`` (10,824 shapes in the quarter, each
       covered); ``make chip-trial`` (``trial5``, no DRC marker added on
       the merged GDS)
   * - R19
     - The store write pins lie just inside the L (M4 at x = 154.356 to
       154.44 um, M5 at y = 77.136 to 77.22 um), so an obstruction
       clipped to the L still covers them and pin access finds no access
       point. A placer that cuts rows only by a block's outline gives the
       stand-in no rows in the quarter
     - Serious
     - Each pin and the band in front of it are cut out of the
       obstructions. The trial makes the quarter's rows itself, and the
       notes say that the chip's tools must honour ``OVERLAP``
     - ``make chip-trial`` (``trial5``, passes) and
       ``make chip-trial-release-1-0`` (``trial_r10``, fails with no
       access point)
   * - R20
     - The 12.3 ps that the threshold recovery cost were measured on a
       larger die. On the frozen outline the flow read +13.2 ps without
       the recovery, so removing it alone was expected to give about
       +19 ps in sign-off, under the +20.0 ps goal, and the spares only
       push logic aside
     - Serious
     - Sign-off times the copy of ``route_run22`` without the recovery
       first; the rest comes from the routed repair on an extraction
       equal to sign-off's, with a setup margin derived in the run record
     - ``so-norec`` (+23.4 ps without the recovery), then ``whole8`` on
       ``route_run27``, with the setup goal of at least 20 ps in
       ``signoff/rca.toml`` (run record R12, section 2)
   * - R21
     - Spare scan flip-flops with scan enable and scan input tied fail the
       floorplan and scan check (on no chain, outside the ``scan_en``
       tree), and inserted before the stitch they stop the stitch script
     - Serious
     - Spares go in after the scan stitch, and the check counts cells
       named ``spare_*`` apart from the chains and the ``scan_en`` tree,
       with that reason
     - ``make check-floorplan`` in CI on the placed design of
       ``route_run27`` (936 spares), with its bad input of a spare in a
       store pin channel
   * - R22
     - With the field, the first decision after every core reset reads
       ``LAST[10]`` at 1, but the locked testbench checks that
       ``LAST[15:10]`` reads 0. A testbench or model edited in place fails
       the lock, and release 1.2, which make still rebuilds from the same
       checkout, would fail the edited testbench
     - Serious
     - The change's RTL, model and testbench are patches in
       ``eco/wake_cause/`` that ``make eco-copy`` applies to a copy, and
       only the change's own configuration, ``signoff/rca_wake_cause.toml``,
       runs the patched testbench
     - ``so-r22-base`` (``signoff/rca.toml``) and ``so-source``
       (``signoff/rca_wake_cause.toml`` on the patched copy), both
       ``--only lock,design,bench``, passed, and ``make ci`` runs the
       second. The patched testbench fails on the released RTL (run
       record R15, section 2)
   * - R23
     - The change of the plan's section 10.4 needs 15 flip-flops on three
       clocks and about 50 gates, against spares sized for 12 flip-flops,
       40 gates and one multiplexer a group
     - Moderate
     - Second groups over the decision unit (two), the status crossing's
       held word and the register file, two multiplexers a group, and a
       trial assignment of the change to the spares of the placed design
     - ``make spare-assignment`` on ``route_run27`` (15 flops, 29 gates
       and 14 repeaters, each within 20.7 um of what it joins; run record
       R12, section 4), and ``make check-spares`` in CI with its bad input
   * - R24
     - A survivor of the second mutant draw is a lane clock gate's test
       enable: with ``scan_en`` low it only holds the gate open, changes
       no port or register, and the lane drives no SRAM, so no testbench
       run can catch it
     - Moderate
     - A survivor that changes a port or register gets a test in the
       patched testbench; any other gets a proof or a clock-edge count,
       with the reason in the run record
     - ``so-mutants-seed2`` and its survivors answered one by one in run
       record R13 (four tests, four clock-edge counts, one open-miter
       proof; mutant 90 caught by the extended core reset run in
       ``so-m090-bench``), both draws on the patched copy
       (``so-mutants-eco`` 100% and 90%, ``so-m090-mutants-seed2`` 90%
       and 95%), and mutant 92 of the default draw proved equal under the
       interface's window (``make mutant-m092-miter``)
   * - R25
     - The derivative keeps the top ``rca`` with ``LANES`` = 4 by default,
       and the sign-off bench builds the design with its own parameters,
       so the bench, coverage and mutants would run four lanes against a
       six-lane netlist (about 3,124 cycles against the 2,144 goal)
     - Serious
     - The derivative's own patch on release 1.2.1's copy renames the top
       ``rca6`` with ``LANES`` = 6 by default and sets the testbench's
       ``LANES`` to 6; the model is used as released
     - ``so-rca6-source`` (run record R16): lock, design and bench passed,
       2,102 cycles against 2,144, the contention run included; again in
       the whole runs ``clean12`` and ``clean13`` of ``rca6`` (run record
       R21)
   * - R26
     - Six lanes shorten the workload's packet from about 4,210 to 3,190
       cycles, so the L-LTF buffer, the estimator and the clocked lanes
       rise by up to 1.32 times, over the 53.1 mW budget
     - Serious
     - The expected power is derived unit by unit from release 1.2's
       breakdown, and measures for the difference are judged in the same
       report
     - R18 (expected 54.7 mW), then ``so-rca6-p1`` and the measures of
       ``eco/rca6/power.patch`` judged in the power runs of run record
       R19, and the power goal of ``signoff/rca6.toml``: 53.12 mW in
       ``clean12`` and ``clean13`` (run record R21), then 52.584 mW after
       the stream gate and the threshold recovery (``so-rca6-p6``, run
       record R22) and in the release runs ``clean16`` and ``clean17``
   * - R27
     - The size check holds the synthesized cells to 1.5 times the
       ``cells`` setting, so ``rca``'s 100,000 allows 150,000, not the
       100,000 that the README stated
     - Moderate
     - The documents name the setting as the planned size and the bar as
       1.5 times it
     - The README's target tables, and ``so-rca6-size`` (76,458 cells
       against 172,500, run record R16)
   * - R28
     - With the top named ``rca`` in both blocks, the views of the
       derivative carry release 1.2's names, so a chip library binds
       whichever comes first and a GDS merge replaces one with the other
     - Serious
     - The derivative's top is ``rca6``, and every view carries that name
     - ``make LEVEL=rca6 handoff`` and the chip-level trial with both
       libraries (``trial8`` passes, ``chip-trial-same-name`` fails on
       both bad libraries, run record R20)
   * - R29
     - Status sent only when it changes: after a fabric reset with the core
       idle the core's status still equals its held word, so nothing is
       sent and ``STATUS`` and ``LAST`` read 0 until the next decision,
       where ``rca`` resends within about 8 ``clk`` and 12 ``hclk``
       cycles. The locked testbench reads status only after a decision
     - Serious
     - No power measure changes what a register reads, and status-on-change
       is dropped
     - The derivative's bench case ``fabric_reset_idle``, also run at the
       end of the ``fabric_reset`` run: passes on ``rca6``'s copy and fails
       on the status-on-change mutant, which the previous bench passed
       (``make mutant-rca6-cases``, run record R24); the four-state check on
       the final netlist in the release runs ``clean16`` and ``clean17``
   * - R30
     - Two leaf cluster sizes on one RTL moved the tree by 0.44 mW, more
       than any remaining measure saves, so a layout rebuilt for each
       measure passes or fails on the tree's make-up
     - Serious
     - The RTL measure and the spare grid in one rebuild, the threshold
       recovery on that routed design, each judged on its rows of ``make
       power-breakdown`` with the tree by buffer size
     - ``so-rca6-p6n`` and ``so-rca6-p6`` (52.828 and 52.584 mW, run record
       R22), and the release run ``clean17`` from a clean clone
   * - R31
     - The spare grid takes its columns from one pitch shared by both
       levels, so a pitch that gives ``rca6`` 12 columns also moves
       ``rca``'s spares and its final DEFs, and the hold margin and a
       post-route stage are shared too
     - Serious
     - ``SPARE_PITCH``, ``POWER_RECOVERY`` and ``ROUTE_OVERFLOW_LIMIT`` take
       the per-level form of the clock cluster settings, and the hold
       margins are unchanged
     - Clean-clone rebuilds of ``rca`` and its change with the final DEFs
       ``49f3bebe`` and ``025bbc8c`` (``clean14`` and ``clean15``, run
       record R27), and ``make LEVEL=rca6 spare-assignment`` on the new
       placement (farthest repeater 26.4 um against 30 um, run record R22)
   * - R32
     - Strong rows (E = 4, A = 65,536, B = 65,026, C = 256, D = 0, factor
       code 129) give det near 1.09e12, so L(det) saturates at 2,047 while
       lb = 1,279 is exact, and r2a = 768, r2b = 767 at cap 768 where each
       stream's SINR of about 2^20 is due the cap: HYP2_0 reads 1,571,840
       and the decision MCS 12 in place of 1,572,864 and MCS 13. Any cap
       is hit once 2^E A or 2^E B passes 2^18
     - Serious
     - det is kept whole in 47 bits and its log in 12 bits, so no lane
       log saturates (specification, sections 4.2 and 4.6)
     - ``rate_cap``, run at the end of ``extremes`` (caps 768, 895 and
       2,047, rows of the failing case), at four and six lanes; it fails
       on the lanes of release 1.2.1 and 1.3.1 (run record R28)
   * - R33
     - A refresh start accepted 17 to 23 cycles after a packet's
       ``fft_tlast`` beat falls in the eight cycles in which the factor
       codes are formed, one subchannel a cycle, so subchannels 0 to k-1
       take the old baselines and k to 7 the new, and the sums and the
       decision match neither set
     - Serious
     - A refresh start that comes while the codes form is held until they
       are formed (specification, section 4.4; interface specification,
       section 4.3)
     - ``refresh_window``, run at the end of ``baseline``: a refresh start
       1 to 40 cycles after the beat, the packet's sums and decision
       checked against both sets of baselines, at four and six lanes; it
       fails for x = 17 to 23 on the estimator of releases 1.2.1 and
       1.3.1 (run record R28)
