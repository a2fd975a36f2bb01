=============================================
R28: release 1.4, two repairs of the function
=============================================

Release 1.4 mends two faults of the function that ``rca`` of release
1.2.1 and ``rca6`` of release 1.3.1 share, and lays both blocks out again
with the outlines, pins and abstracts of those releases. Release 1.2.1's
``WAKE_CAUSE`` change, which stood as patches in ``eco/wake_cause/``, is
now part of ``rtl/``, ``model/`` and ``tb/``, so ``rca`` builds from them
directly and ``rca6``'s copy is taken from them.

1. Two-stream rates of strong rows
==================================

A lane limited det to 32 bits, and L(det) saturated at 2,047, while la
and lb did not saturate. Once det passed 2^32 - 2^25, ld - lb was no
longer log2(1 + SINR). On full-scale rows of chains 0 and 1 at factor code
129 (E = 4, A = 65,536, B = 65,026, C = 256, D = 0) det is about 1.09e12,
lb = 1,279 and la = 1,280, so r2a = 768 and r2b = 767 at cap 768. The
claim of the specification that no capped rate depends on the saturation
at caps up to 895 was wrong, since any subset whose 2^E A or 2^E B passes
2^18 is hit.

det is now kept whole in 47 bits (it stays below 2^46 + 2^25 with E at
most 5), and its log2 unit gives 12 bits, so ld reaches at most 2,944 and
no log of a lane saturates. The model takes each lane log without
saturation (``log2q_wide``), and the specification gives the width and
largest value of every log2 unit (sections 4.2 and 4.6). The estimator's
log2 unit keeps its 11 bits, since P and N stay at or below 2^31 (L at
most 1,984). The table gives the bench's reading of ``HYP2_0`` on the rows
above.

.. list-table::
   :header-rows: 1

   * - ``rate_cap``
     - Lanes of release 1.2.1 and 1.3.1
     - Release 1.4 and the model
   * - 768
     - 1,571,840 (MCS 12)
     - 1,572,864 (MCS 13)
   * - 895
     - 1,571,840
     - 1,832,960
   * - 2,047
     - 1,571,840
     - 2,620,416

2. Factors split between two baselines
======================================

The estimator forms the factor codes one subchannel a cycle in the eight
cycles after the commit, reading the baselines in each of them. A refresh
start accepted in those cycles, 17 to 23 cycles after the ``fft_tlast``
beat, rewrote every baseline at once, so subchannels 0 to k-1 of the
packet took the old baselines and k to 7 the new. A refresh start that
comes while the codes form is now held until they are formed
(``refresh_held``), so all of a packet's factors come from one set of
baselines. The write that starts such a refresh still counts as a pass
write, and the decision is a forced wake. The specification, section
4.4, and the interface specification, section 4.3, say so.

The estimator, the lanes and the decision unit's snapshot and mapping
were read for the same hazard, a state read over several cycles that
another event can change meanwhile. The estimator's log sequence reads
snapshots that change only 64 cycles apart, the current records change
only at the commit, the saved records are taken in one cycle, the factors
and the active configuration are held for the packet, and the decision
unit maps a pass's snapshot in at most six cycles, while the next snapshot
comes a pass later. None of these can change while it is read. The
sequencer, the store and the register file were not read for it.

3. Tests
========

The testbench has two new runs, each also run at the end of an existing
one, since the sign-off command takes at most twelve runs of the bench:
``rate_cap`` at the end of ``extremes`` (the rows above at caps 768, 895
and 2,047, against the model and against each stream capped at min(cap,
1,280) and min(cap, 1,279)), and ``refresh_window`` at the end of
``baseline`` (the refresh start 1 to 40 cycles after the ``fft_tlast``
beat of a packet 6 to 9 dB weaker than the one before, each packet's sums,
MCS and stream count checked against the model and against a second model
that takes the refresh before the commit). The table gives their results,
from ``signoff run ... --only lock,design,bench -j 4`` and from single
runs of each test in the simulator.

.. list-table::
   :header-rows: 1

   * - RTL and model
     - Lanes
     - Result
   * - Commit ``2edf736`` (release 1.2.1's sources), model of ``2edf736``
     - 4
     - FAIL: ``HYP2_0 at rate_cap 768: expected 1572864, got 1571840``,
       and ``decision 35: chains 1111 mcs 4 streams 0 wake 1``, which
       follows neither set of baselines
   * - ``2edf736``, model of release 1.4
     - 4 and 6
     - FAIL: ``extremes`` on ``HYP2_1`` (2,301,952 expected, 1,892,352
       read) and ``baseline`` on decision 35
   * - Release 1.4
     - 4 and 6
     - PASS, bench 16 of 16, latency 3,124 and 2,102 cycles

On the sources of ``2edf736`` the sweep of ``refresh_window`` followed the
new baselines for x = 1 to 16, neither set for x = 17 to 23, and the old
from 24 on. With release 1.4 it follows the new up to 16 and the old from
17 on, at both lane counts. Note that with the model of release 1.4 the
existing check of ``extremes`` at cap 2,047 already fails on the old
lanes, since it passed only while the model saturated as the RTL did.
Weaknesses of the two runs: one seed and x = 1 to 40 only, ``CNT_B.STALLS``
is not checked for the packet whose writes fall 1 to 31 cycles after the
beat, and a run stops at its first failure, so a sign-off log shows only
x = 17.

4. Sources
==========

``rtl/``, ``model/`` and ``tb/`` now hold release 1.2.1's ``WAKE_CAUSE``
change, whose patches ``eco/wake_cause/`` had applied to a copy. The bench
passes on them as it did on the copy (``signoff run signoff/rca.toml
--only lock,design,bench``: 16 of 16, commit ``2edf736``). ``rca6``'s copy
is taken from them with ``eco/rca6/`` on top, whose patches still apply.
``signoff/rca.toml`` plants the wake-cause fault as well (nine faults),
and the determinant-clamp fault took the lane's new context. The
metal-only change of release 1.2.1 and its stages leave the build and CI
and stop with a message naming commit ``5baa2b7``, at which they run.

5. Layouts
==========

Both blocks were laid out with the flow of release 1.3.1 at their pinned
thread counts, first in the working tree. The table gives the runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Result
   * - ``rca_14a``, ``rca6_14a``
     - every spare cell FIRM (commit ``1a038f1``), to keep ``rca6``'s
       spare groups within the floorplan check's 3 um
     - ``rca`` stopped in detailed placement (``DPL-0005`` overlap check
       failed on 20 cells, ``DPL-0011`` padding, ``DPL-0033``), since the
       groups abut without the placement padding; ``rca6`` was stopped by
       hand. Reverted
   * - ``rca_14b``, ``rca6_14b``
     - spares PLACED again
     - stopped at the route gate: ``rca`` one gcell one track over on M6
       at (12.5, 24.5) um beside the west L-LTF macro, ``rca6`` three on
       M4 at x = 119.7 um (y = 8.0, 57.6, 59.9 um), each with free tracks
       left. Setup at global routing +10.2 and +16.4 ps
   * - ``rca_14c``, ``rca6_14c``
     - route gate limits 1 and 3 (commit ``ef1dca9``)
     - both routed with 0 violations. ``rca6_14c`` is ``rca6``'s layout
       of record, final DEF ``4acec196``. ``rca_14c`` (final DEF
       ``76ac6a45``) failed sign-off's electrical check in ``so-rca-14c``
       on ten pins over the 320 ps slew limit at SS, worst
       ``u_store.data_q[55]/D`` at 356.5 ps, and passed the other 29 checks
   * - ``rca_14d``
     - design repair on the extracted routes before the timing repair
       (``38aa393``)
     - the estimator nets mended; ``input260`` and its load still over
       (354 and 357 ps)
   * - ``rca_14e``
     - design repair after the hold repair (``4df5d5e``)
     - the same final DEF as ``rca_14d`` (``49ccd984``), since the hold
       repair unroutes the nets that it changes and the design repair saw
       their estimates
   * - ``rca_14f``
     - slew repair after the timing repair's reroute and extraction, with
       its own reroute (``88f31c8``)
     - the slew repair found three violations on the final routes and
       resized their drivers, six nets routed again with 0 violations;
       sign-off's electrical and slack checks pass (``so-elec3``, setup
       +26.239 ps, hold +19.637 ps). ``rca``'s layout of record, final DEF
       ``7e69563c``

The global route reserves of 15 to 20% had moved such single-track places
about the die without removing them in release 1.3.1 (run record R22), so
the gate's limits were raised to the counts of these routes, and detailed
routing cleared them on both blocks. With the spares PLACED, ``rca6``'s
new placement passes the floorplan check, and release 1.3.1's miss of
``spare_9_0_flop2`` is gone.

6. Mutants
==========

The sign-off mutant check on the sources of ``f403040`` (``so-mut``,
``signoff run signoff/rca.toml --only mutants -j 3``, 724 s) gave 100% and
90%, with survivors 92 and 110, those of release 1.2's default draw.
``rca6``'s draw in ``so-rca6-14`` gave 100% and 90%. Every answer of run
records R13 and R25 was run again on the new sources and holds:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make mutant-eco-cases``
     - each survivor of the second draw fails its bench case, and mutant
       110 its clock-edge case (``unit u_decision has 135142 clock edges
       without work``)
   * - ``make mutant-m092-miter``
     - eight slices proved, and both windows left out found the
       difference (frame 81)
   * - ``make mutant-m090-cause``
     - the release reports the store incomplete at the first read, the
       mutant does not
   * - ``make mutant-eco-miter``
     - mutant 6 proved, the early handshake found (frame 17)
   * - ``make mutant-rca6-cases``, ``make mutant-rca6-edges``
     - the status-on-change mutant fails ``fabric_reset``, mutant 90 has
       37,550 clock edges without work in lane 4
   * - ``make mutant-rca6-m093-miter``
     - eight slices proved on the copy, and both windows left out found
       the difference (frame 82)

7. Sign-off
===========

Each layout was recorded by a whole sign-off run with ``--record -j 4``,
and then rebuilt and signed off under the release bars from a clean
clone of the release commits with the locked limits beside it, an empty
HOME and ``-j 4``. The table gives the runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and layout
     - Command
     - Result
   * - ``so-rca-14c``
     - ``ff289ee``, ``rca_14c`` in the working tree
     - ``make signoff SIGNOFF_FLAGS="--record -j 4"``
     - ``SIGNOFF FAIL rca``: 29 passed, failed ``electrical`` (ten pins
       over the slew limit); its rows were not kept
   * - ``so-rca6-14``
     - ``ff289ee``, ``rca6_14c`` in the working tree
     - ``make signoff-rca6 SIGNOFF_FLAGS="--record -j 4"``
     - ``SIGNOFF PASS rca6``: 30 passed, 14 rows written (committed as
       ``7ab33d0``); own checks passed
   * - ``so-rca-14f``
     - ``9ef8536``, ``rca_14f`` in a second clone
     - ``make signoff SIGNOFF_FLAGS="--record -j 4"``
     - ``SIGNOFF PASS rca``: 30 passed, 14 rows written (committed as
       ``b43a61d``); own checks passed
   * - ``clean19``
     - ``88f31c8``, clean clone
     - ``make signoff-rca6 SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca6``: 31 passed, record compared, nothing
       pending, final DEF ``4acec196``, own checks passed, 165 min with
       the layout
   * - ``clean18``
     - ``b43a61d``, clean clone (built at ``9ef8536``)
     - ``make signoff SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca``: 31 passed, record compared, nothing
       pending, final DEF ``7e69563c``, own checks passed, 106 min for
       the sign-off

``clean19`` rebuilt ``rca6``'s final DEF ``4acec196`` byte for byte at
``88f31c8``, whose reroute procedure in the routed repair runs the same
commands for ``rca6`` as the flow of ``ff289ee``. ``clean18`` rebuilt
``rca``'s final DEF ``7e69563c`` byte for byte (``make gds handoff`` in
the clone at ``9ef8536``, 29 min).

The table gives the recorded figures of each block against its release
of record before (``so-wc-record`` for ``rca`` 1.2.1, ``clean16`` for
``rca6`` 1.3.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rca`` 1.2.1
     - ``rca`` 1.4
     - ``rca6`` 1.3.1
     - ``rca6`` 1.4
   * - Power on the workload (mW)
     - 51.94
     - 51.64
     - 52.58
     - 52.76
   * - Setup slack at SS (ps)
     - +26.3
     - +26.2
     - +25.3
     - +25.1
   * - Hold slack (ps)
     - +17.2
     - +19.6
     - +20.0
     - +20.2
   * - Synthesized cells
     - 66,039
     - 65,142
     - 75,848
     - 76,531
   * - Timed endpoints
     - 71,520
     - 72,153
     - 79,461
     - 80,408
   * - Wire length (um)
     - 763,530
     - 736,338
     - 811,038
     - 823,679
   * - Static IR drop, VDD (%)
     - 1.57
     - 1.47
     - 1.19
     - 1.19

``rca6``'s power rose by 0.18 mW and ``rca``'s fell by 0.30 mW against
their releases of record. The breakdown by unit was not run, so the
shares of the wider determinant and of the new placements are not known.
Both blocks stay under the budget of 53.1 mW.

8. Chip-level trial
===================

``make LEVEL=rca6 chip-trial`` ran as ``trial13`` in the working tree on
``rca6``'s views of ``rca6_14c`` beside ``rca``'s views and GDS of
``rca_14c``: 140 store pins routed, no routing violation, no wiring
fault, 308 cells held by both GDS files and each the same, and no DRC
marker added (126 markers of the block's own in the window). ``trial14`` ran the same in a third clone at ``b43a61d`` on the builds
of ``clean19`` and ``clean18``, that is on the views of both layouts of
record, with the same result: 308 shared cells, each the same in both
GDS files, and no DRC marker added.

CI ran twice on clean clones with an empty HOME: ``ciD`` at ``9ef8536``
and ``ciE`` at ``a71cb16`` each passed 6 of 6 steps, in 29 and 28 min
beside sign-off runs.

9. Not run or open
==================

- No breakdown of the power by unit was run on the new layouts.
- The hold buffers were not counted or trimmed on the new layouts.
- The sequencer, the store and the register file were not read for a
  state read over several cycles that another event can change.
- The integration notes' figures outside sections 1.3, 7.2 and 7.3 come
  from the runs that they name and were not taken again.
