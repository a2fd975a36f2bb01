=====================================
Run index
=====================================

The table lists every layout run with the stage that it reached. The
commit is that of the RTL. WNS, TNS and hold are at the last stage
reached, in ps. Setup is at SS and hold the worst of SS and FF, with
placement parasitics up to the tree, global-routing parasitics at global
routing and extracted parasitics after detailed routing. Overflow counts
the overflowing places of the last congestion report, and the DRC count
the router's violations. Area is the cell and macro area that the flow
reports, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
     - Record
   * - ``ci_run4``
     - ``b9f0d37``
     - placement
     - 0.0
     - 0.0
     - +2.3
     - not routed
     - not routed
     - 18,973
     - R02
   * - ``cts_run1``
     - ``7390351``
     - clock tree, stopped
     - not recorded
     - not recorded
     - 7,363 ends failing
     - not routed
     - not routed
     - not recorded
     - R03
   * - ``cts_run2``
     - ``7390351``
     - clock tree, stopped
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - R03
   * - ``cts_run3``
     - ``b073d02``
     - clock tree
     - 0.0
     - 0.0
     - +19.4
     - not routed
     - not routed
     - not recorded
     - R03
   * - ``cts_run4``
     - ``b073d02``
     - clock tree
     - 0.0
     - 0.0
     - +20.0
     - not routed
     - not routed
     - not recorded
     - R03
   * - ``route_run1``
     - ``b073d02``
     - pin access, stopped
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - 1,485 pins without access
     - not recorded
     - R04-1
   * - ``route_run2``
     - ``1cd6e18``
     - detailed routing
     - +11.2 (global routing)
     - not recorded
     - +11.5 (tree)
     - 957 edges
     - 152
     - 19,354
     - R04-2
   * - ``route_run3``
     - ``830053a``
     - global routing, gate
     - -0.5
     - not recorded
     - +16.0 (tree)
     - 1,378
     - not routed
     - 19,573
     - R04-3
   * - ``route_run4``
     - ``b9f0d37``
     - global routing, gate
     - +11.3
     - 0.0
     - +17.5
     - 760
     - not routed
     - 19,434
     - R04-4
   * - ``route_run5``
     - ``901ff43``
     - global routing, gate
     - +20.2
     - 0.0
     - +18.4
     - 77
     - not routed
     - 19,451
     - R04-5
   * - ``route_run6``
     - ``901ff43``
     - global routing, gate
     - +16.3
     - 0.0
     - +19.7
     - 26
     - not routed
     - 19,463
     - R04-6
   * - ``route_run7``
     - ``901ff43``
     - global routing, gate
     - +16.0
     - 0.0
     - +19.7
     - 20
     - not routed
     - 19,480
     - R04-7
   * - ``route_run8``
     - ``901ff43``
     - global routing, gate
     - +6.4
     - 0.0
     - +19.9
     - 1
     - 0 (by hand)
     - 19,501
     - R04-8
   * - ``route_run9``
     - ``901ff43``
     - global routing, gate
     - +9.6
     - 0.0
     - +19.3
     - 1
     - not routed
     - 19,501
     - R04-9
   * - ``route_run10``
     - ``901ff43``
     - global routing, gate
     - +11.6
     - 0.0
     - +18.9
     - 106
     - not routed
     - 19,560
     - R04-10
   * - ``route_run11``
     - ``901ff43``
     - global routing, gate
     - +9.6
     - 0.0
     - +19.3
     - 1
     - not routed
     - 19,501
     - R04-11
   * - ``route_run12``
     - ``901ff43``
     - global routing, gate
     - +9.6
     - 0.0
     - +7.8
     - 224
     - not routed
     - 19,611
     - R04-12
   * - ``route_run13``
     - ``901ff43``
     - GDS
     - +22.5
     - 0.0
     - +14.2
     - 1
     - 0
     - 19,501
     - R04-13
   * - ``route_run14``
     - ``901ff43``
     - GDS
     - +22.5
     - 0.0
     - +14.2
     - 1
     - 0
     - 19,501
     - R04-14
   * - ``route_run15``
     - ``901ff43``
     - GDS
     - +13.4
     - 0.0
     - +16.5
     - 1
     - 0
     - 19,556
     - R05-1
   * - ``route_run16``
     - ``901ff43``
     - GDS
     - +13.4
     - 0.0
     - +16.5
     - 1
     - 0
     - 19,556
     - R05-2
   * - ``route_run17``
     - ``901ff43``
     - GDS
     - +32.1
     - 0.0
     - +14.9
     - 2
     - 0
     - not recorded
     - R07
   * - ``route_run18``
     - ``901ff43``
     - GDS
     - +14.5
     - 0.0
     - +8.3
     - 3
     - 0
     - 19,562
     - R07
   * - ``rb1``
     - ``901ff43``
     - GDS, same final DEF as ``route_run18``
     - +14.5
     - 0.0
     - +8.3
     - 3
     - 0
     - 19,562
     - R09
   * - ``route_run19``
     - ``eeb0d1a``
     - GDS, with the route gate's allowance raised to 1
     - +17.0
     - 0.0
     - +10.4
     - 1
     - 0
     - 19,566
     - R11
   * - ``route_run20``
     - ``e14e76f``
     - GDS
     - +10.1
     - 0.0
     - +15.2
     - 0
     - 0
     - 19,425
     - R11
   * - ``route_run21``
     - ``e14e76f``
     - GDS
     - +18.2
     - 0.0
     - +15.2
     - 0
     - 0
     - 19,425
     - R11
   * - ``route_run22``
     - ``e14e76f``, frozen outline of ``c11878a``
     - GDS
     - +10.9
     - 0.0
     - +15.5
     - 0
     - 0
     - 19,521
     - R11
   * - ``route_run23``
     - ``e14e76f``, flow ``1f7ef8e``
     - global routing, gate
     - +10.6
     - 0.0
     - not recorded
     - 1
     - not routed
     - not recorded
     - R12
   * - ``route_run24``
     - the same, hard channels
     - global routing, gate
     - +13.7
     - 0.0
     - not recorded
     - 1
     - not routed
     - not recorded
     - R12
   * - ``route_run25``
     - the same, flow ``3947817``
     - GDS
     - +32.7
     - 0.0
     - +20.0
     - 0
     - 0
     - not recorded
     - R12
   * - ``route_run26``
     - the same, flow ``6859ec1``
     - GDS
     - +20.6
     - 0.0
     - +18.6
     - 0
     - 0
     - 19,764
     - R12
   * - ``route_run27``
     - the same, flow ``16bc022``
     - GDS
     - +26.3
     - 0.0
     - +17.2
     - 0
     - 0
     - 19,764
     - R12
   * - ``wc1``
     - change on ``route_run27``, ``63fd821``
     - detailed routing, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 166,056
     - 19,764
     - R15
   * - ``wc2``
     - the same
     - detailed routing, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 183
     - 19,764
     - R15
   * - ``wc3``
     - the same, held wires
     - GDS
     - +26.3
     - 0.0
     - +17.2
     - 0
     - 0
     - 19,764
     - R15
   * - ``rca6_run1``
     - the netlist of R16, flow ``46aa9b1``, outline sized from the netlist
     - final (``make LEVEL=rca6 gds``), the same figures as ``rca6_run2``
     - +27.7
     - not recorded
     - +20.5
     - 0
     - 0
     - not recorded
     - R17
   * - ``rca6_run2``
     - the same netlist, outline frozen at ``5bbd844``, final DEF
       ``e462b470``
     - final (``make LEVEL=rca6 gds``)
     - +27.7
     - not recorded
     - +20.5
     - 0
     - 0
     - not recorded
     - R17
   * - ``rca6_p6a``
     - ``f4810c8`` (stream gate), flow ``d640a60`` (spare grid of 12 by 6,
       threshold recovery)
     - global routing, stopped at the route gate (limit 0)
     - +11.6
     - 0.0
     - not recorded
     - 1
     - not routed
     - not recorded
     - R22
   * - ``rca6_p6b``
     - ``f4810c8``, flow ``03859a4`` (15% of M3 kept back)
     - global routing, stopped at the route gate (limit 0)
     - +10.9
     - 0.0
     - not recorded
     - 1
     - not routed
     - not recorded
     - R22
   * - ``rca6_p6``
     - ``f4810c8``, flow ``d57f073`` (route gate limit 1 for ``rca6``),
       final DEF ``3731f7ab``
     - final (``make LEVEL=rca6 gds``)
     - +25.3
     - 0.0
     - +20.0
     - 1
     - 0
     - not recorded
     - R22
   * - ``rca6_p6n``
     - as ``rca6_p6``, with ``POWER_RECOVERY_rca6=0``, final DEF
       ``15df8919``
     - final (``make LEVEL=rca6 gds``)
     - +25.3
     - 0.0
     - +20.0
     - 1
     - 0
     - not recorded
     - R22
   * - ``r23-third``
     - the copy of ``f657b66`` with leaf clusters of 32 within 50 um on
       make's command line, final DEF ``239b5001``
     - final (``make LEVEL=rca6 gds``), the layout of ``so-rca6-p3``
     - +26.4
     - 0.0
     - +20.3
     - 0
     - 0
     - not recorded
     - R23
   * - ``rca_14a``
     - ``f403040`` (whole lane logs, held refresh), flow ``1a038f1``
       (spares FIRM)
     - placement, stopped in detailed placement (``DPL-0033``, 20
       overlapping cells)
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - R28
   * - ``rca6_14a``
     - the copy of ``f403040``, flow ``1a038f1``
     - global placement, stopped by hand after ``rca_14a`` failed
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
     - R28
   * - ``rca_14b``
     - ``f403040``, flow ``b96abbb`` (spares PLACED again)
     - global routing, stopped at the route gate (limit 0)
     - +10.2
     - 0.0
     - +16.5
     - 1
     - not routed
     - not recorded
     - R28
   * - ``rca6_14b``
     - the copy of ``f403040``, flow ``b96abbb``
     - global routing, stopped at the route gate (limit 1)
     - +16.4
     - 0.0
     - +16.8
     - 3
     - not routed
     - not recorded
     - R28
   * - ``rca_14c``
     - ``f403040``, flow ``ef1dca9`` (route gate limit 1), final DEF
       ``76ac6a45``
     - final (``make gds``)
     - +26.1
     - 0.0
     - +19.6
     - 1
     - 0
     - 19,636
     - R28
   * - ``rca6_14c``
     - the copy of ``f403040``, flow ``ef1dca9`` (route gate limit 3),
       final DEF ``4acec196``
     - final (``make LEVEL=rca6 gds``)
     - +25.0
     - 0.0
     - +20.2
     - 3
     - 0
     - 21,505
     - R28
   * - ``rca_14d``
     - ``f403040``, flow ``38aa393`` (design repair ahead of the routed
       timing repair), final DEF ``49ccd984``
     - final (``make gds``), in a second clone
     - +26.1
     - 0.0
     - +19.8
     - 1
     - 0
     - not recorded
     - R28
   * - ``rca_14e``
     - ``f403040``, flow ``4df5d5e`` (design repair after the hold repair),
       final DEF ``49ccd984``
     - final (``make gds``), the same DEF as ``rca_14d``
     - +26.1
     - 0.0
     - +19.8
     - 1
     - 0
     - not recorded
     - R28
   * - ``rca_14f``
     - ``f403040``, flow ``88f31c8`` (slew repair on the final routes),
       final DEF ``7e69563c``
     - final (``make gds``)
     - +26.1
     - 0.0
     - +19.7
     - 1
     - 0
     - 19,636
     - R28

The chip-level trials of the hand-off abstract place a stand-in for the
channel estimator in the north-east quarter and route it to the store
write pins. They are listed below with the abstract that each one read.

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract
     - Result
     - Record
   * - ``trial1``
     - first abstract of release 1.0.1
     - global routing stopped, 76 overflowing places on the west edge
     - R08
   * - ``trial2``
     - the same
     - 481 routing violations at the M4 and M5 openings
     - R08
   * - ``trial3``
     - rule width 0.024 um on M4 and M5
     - routed clean, one DRC marker more than the block alone
     - R08
   * - ``trial4``
     - release 1.0.1
     - routed clean, no DRC marker more than the block alone
     - R08
   * - ``trial5``
     - release 1.0.1, ``make chip-trial``
     - passed: no routing violation, no open, no DRC marker more than the
       block alone
     - R08
   * - ``trial6``
     - release 1.0.1 and 1.1, on the GDS of ``route_run22``
     - passed as ``trial5``, 220 markers of the block alone in the window
     - R08
   * - ``trial7``
     - release 1.2, ``make chip-trial`` on ``route_run27``
     - passed: no routing violation, no open, no DRC marker added; 552
       markers of the block alone in the window (M4 and M5 spacing, none
       in the quarter)
     - R12
   * - ``trial_r10``
     - release 1.0, ``make chip-trial-release-1-0``
     - failed as it must: no ``OVERLAP`` outline, no access point for 420
       pins
     - R08
   * - ``trial8``
     - ``rca6`` of release 1.3 beside ``rca``'s committed abstract and
       Liberty views, ``make LEVEL=rca6 chip-trial``
     - passed: both blocks bound by their own names, no routing violation,
       no open, no DRC marker added; 188 markers of the block alone in the
       window
     - R20
   * - ``trial9``
     - release 1.2, ``make chip-trial`` with the trial of ``trial8``
     - passed as ``trial7``: no routing violation, no open, no DRC marker
       added, 552 markers of the block alone in the window
     - R20
   * - ``trial10``
     - release 1.0, ``make chip-trial-release-1-0`` with the trial of
       ``trial8``
     - failed as it must: no ``OVERLAP`` outline, routing stopped
       (``DRT-0073``)
     - R20
   * - ``trial12``
     - release 1.3.1 of ``rca6`` beside ``rca``, ``make LEVEL=rca6
       chip-trial`` at ``092be83`` on the builds of ``clean16`` and
       ``clean14``
     - passed: no routing violation, no open, no DRC marker added, 184
       markers of the block alone in the window
     - R27
   * - ``trial13``
     - ``rca6`` of release 1.4 (``rca6_14c``) beside ``rca``'s views and
       GDS of ``rca_14c``, ``make LEVEL=rca6 chip-trial`` in the working
       tree at ``ff289ee``
     - passed: no routing violation, no open, no DRC marker added, 126
       markers of the block alone in the window
     - R28
   * - ``trial14``
     - ``rca6`` of ``clean19`` beside ``rca``'s views and GDS of
       ``clean18``, ``make LEVEL=rca6 chip-trial`` in a third clone at
       ``b43a61d``
     - passed: no routing violation, no open, no DRC marker added, 126
       markers of the block alone in the window
     - R28

The runs of the sign-off command are listed below with the layout that
each one judged and its verdict.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Verdict
     - Record
   * - ``whole1``
     - ``route_run14``
     - whole, stopped in the function checks
     - failures in structure, equiv, power, IR, electrical, slack, crossings
     - R05-1
   * - ``whole2``
     - ``route_run15``
     - whole
     - ``SIGNOFF FAIL``: gatesim, equiv, rtl, structure, record
     - R05-2
   * - ``gs1``
     - ``route_run15``
     - bench, gatesim
     - ``SIGNOFF PARTIAL``, both passed
     - R05-2
   * - ``whole3``
     - ``route_run16``
     - whole, with ``--record``
     - ``SIGNOFF PASS``, 28 checks passed
     - R05-3
   * - ``clean1``
     - rebuilt by ``make signoff``
     - whole, and the own checks
     - ``SIGNOFF PASS``, 28 checks passed, own checks passed
     - R05-3
   * - ``mutants1``
     - none, sources only
     - bench, coverage, mutants
     - ``SIGNOFF PARTIAL``, all three passed, survivors 92 and 110
     - S02
   * - ``gatesim1``
     - ``route_run16``
     - gatesim
     - ``SIGNOFF PARTIAL``, passed
     - S02
   * - ``faults3``
     - ``route_run16``
     - faults
     - ``SIGNOFF PARTIAL``, 7 of 7 faults caught
     - S03
   * - ``exc_before``
     - ``route_run16``
     - timing, crossings
     - ``SIGNOFF PARTIAL``, 9 passed
     - R06
   * - ``exc_after1``
     - ``route_run16``
     - timing, crossings
     - ``SIGNOFF FAIL``: constrained, exceptions
     - R06
   * - ``exc_after2``
     - ``route_run16``
     - timing, crossings
     - ``SIGNOFF FAIL``: exceptions
     - R06
   * - ``exc_after3``
     - ``route_run16``
     - timing, crossings
     - ``SIGNOFF PARTIAL``, 9 passed
     - R06
   * - ``whole4``
     - ``route_run17``
     - whole, stopped after LVS when the layout was replaced
     - not reached
     - R07
   * - ``whole5``
     - ``route_run18``
     - whole, with ``--record``
     - ``SIGNOFF PASS``, 30 checks passed
     - R07
   * - ``clean2``
     - rebuilt by ``make signoff`` from a clean clone, equal to ``route_run18``
     - whole, and the own checks
     - ``SIGNOFF PASS``, 31 checks passed, own checks passed
     - R07
   * - ``release1``
     - ``route_run18``
     - whole, with ``--release``
     - ``SIGNOFF PASS``, 31 checks passed
     - R07
   * - ``clean3``
     - rebuilt by ``make signoff`` from a clean clone of ``49c1604``, equal
       to ``route_run18``
     - whole, with ``--release``, and the own checks
     - ``SIGNOFF PASS``, 31 checks passed, nothing open, own checks passed
     - R08, R09
   * - ``so-bench``
     - none, sources of ``eeb0d1a``
     - lock, design, bench
     - ``SIGNOFF PARTIAL``, all three passed
     - R11
   * - ``so-bench2``
     - none, sources of ``e14e76f``
     - lock, design, bench
     - ``SIGNOFF PARTIAL``, all three passed
     - R11
   * - ``so-run19``
     - ``route_run19``
     - slack, electrical, clocks, power
     - ``SIGNOFF PARTIAL``, all four passed
     - R11
   * - ``so-norec``
     - ``route_run20`` before threshold recovery
     - power
     - ``SIGNOFF PARTIAL``, passed
     - R11
   * - ``so-norec-slack``
     - ``route_run20`` before threshold recovery
     - slack
     - ``SIGNOFF PARTIAL``, passed
     - R11
   * - ``so-run20``
     - ``route_run20``
     - timing, power, ir, routing, crossings
     - ``SIGNOFF PARTIAL``, all 12 passed
     - R11
   * - ``so-run21``
     - ``route_run21``
     - timing, power, ir, routing, crossings
     - ``SIGNOFF PARTIAL``, all 12 passed
     - R11
   * - ``so-gatesim21``
     - ``route_run21``
     - gatesim
     - ``SIGNOFF PARTIAL``, passed
     - R11
   * - ``so-run22-slack``
     - ``route_run22``
     - slack
     - ``SIGNOFF PARTIAL``, passed, setup +6.8 ps and hold +16.2 ps
     - R11
   * - ``whole6``
     - ``route_run22``
     - whole, with ``--record``
     - ``SIGNOFF PASS``, 30 checks passed, 51.57 mW
     - R11
   * - ``clean4``
     - rebuilt by ``make signoff`` from a clean clone of ``3f7f4f0``, equal
       to ``route_run22``
     - whole, with ``--release``, and the own checks
     - ``SIGNOFF PASS``, 31 checks passed, nothing open, record passed, own
       checks passed
     - R11
   * - ``so-norec``
     - ``route_run22`` without the threshold recovery
     - slack
     - ``SIGNOFF PARTIAL``, passed, setup +23.4 ps, hold +16.2 ps
     - R12
   * - ``so-rep1``
     - ``route_run22r``
     - slack
     - ``SIGNOFF PARTIAL``, passed, setup +25.122 ps, hold +20.112 ps
     - R12
   * - ``so-r25-slack``
     - ``route_run25``
     - slack, electrical
     - ``SIGNOFF PARTIAL``, passed, setup +32.659 ps, hold +20.016 ps
     - R12
   * - ``whole7``
     - ``route_run25``
     - whole, with ``--record``
     - ``SIGNOFF FAIL``: IR drop on VDD 2.017%; 29 passed
     - R12
   * - ``so-r26``
     - ``route_run26``
     - slack, power, ir
     - ``SIGNOFF PARTIAL``, passed, setup +20.561 ps, VDD drop 1.573%
     - R12
   * - ``whole8``
     - ``route_run27``
     - whole, with ``--record``
     - ``SIGNOFF PASS``, 30 checks passed, 51.93 mW, setup +26.296 ps
     - R12
   * - ``so-trial``
     - the change trial on ``route_run27``
     - frozen, placement, routing, slack, electrical
       (``signoff/rca_change_trial.toml``)
     - ``SIGNOFF PARTIAL``, all 5 passed, no base-layer change
     - R12
   * - ``clean5``
     - rebuilt by ``make signoff`` from a clean clone of ``ecbb490``, equal
       to ``route_run27``
     - whole, with ``--release``, and the own checks
     - ``SIGNOFF PASS``, 31 checks passed, nothing open, record passed, own
       checks passed
     - R12
   * - ``so-mutants-seed2``
     - release 1.2's RTL, ``--only mutants --seed 2``
     - mutants
     - ``SIGNOFF FAIL``: 76.7% of all modules, 90% of control logic
     - R13
   * - ``so-r22-base``
     - release 1.2's sources, ``--only lock,design,bench``
     - lock, design, bench
     - ``SIGNOFF PARTIAL``, all 3 passed
     - R15
   * - ``so-source``
     - the change's patched copy (``signoff/rca_wake_cause.toml``),
       ``--only lock,design,bench``
     - lock, design, bench
     - ``SIGNOFF PARTIAL``, all 3 passed
     - R15
   * - ``so-mutants-eco``, ``so-mutants-eco-seed2``
     - the patched copy, default draw and ``--seed 2``
     - mutants
     - passed: 100% and 90%, then 90% and 90%
     - R13
   * - ``so-wc1``
     - ``wc3`` (``signoff/rca_wake_cause.toml``)
     - whole
     - ``SIGNOFF FAIL``: 31 passed, record failed on the configuration's
       name; then ``so-wc1-record`` passed record and power
     - R15
   * - ``clean6``
     - rebuilt by ``make signoff`` from a clean clone of ``af3c0d6``, equal
       to ``route_run27``
     - whole, with ``--release``, and the own checks
     - ``SIGNOFF PASS``, 31 checks passed, nothing open, record passed, own
       checks passed
     - R15
   * - ``clean7``
     - rebuilt by ``make signoff-wake-cause`` from a clean clone of
       ``5bab550``, equal to ``wc3``
     - whole, with ``--release``, and the change's own checks
     - ``SIGNOFF FAIL``: 31 checks passed, record failed on
       ``excepted_endpoints`` (32,480 against 32,430); own checks passed
     - R15
   * - ``ee-so1``
     - ``route_run27`` (``signoff/rca.toml``), ``--only exceptions -j 2``
     - exceptions
     - ``SIGNOFF PARTIAL``, exceptions passed, ``excepted_endpoints``
       32,430 from the audit at SS
     - R15
   * - ``so-rca6-source``
     - none, the derivative's copy (``signoff/rca6.toml``),
       ``--only lock,design,bench``
     - lock, design, bench
     - ``SIGNOFF PARTIAL``, all 3 passed, latency 2,102 cycles
     - R16
   * - ``so-rca6-size``
     - the derivative's first synthesis, ``--only size``
     - size
     - ``SIGNOFF PARTIAL``, passed, 76,458 cells against 172,500
     - R16
   * - ``so-rca6-faults``
     - the derivative's copy, ``--only faults``
     - faults
     - ``SIGNOFF PARTIAL``, 8 of 8 faults caught
     - R16
   * - ``so-m090-bench``
     - none, the patched copy of ``8d81803``
       (``signoff/rca_wake_cause.toml``), ``--only lock,design,bench``
     - lock, design, bench
     - PASS, 16 of 16 bench items, decision latency 3,124 cycles
     - R13
   * - ``so-m090-mutants-seed2``
     - the same copy, ``--only mutants --seed 2``
     - mutants
     - PASS, 90% and 95%, survivors 0, 6, 24 and 100, mutant 90 caught
       by the core reset run
     - R13
   * - ``so-wc-record``
     - rebuilt by ``make signoff-wake-cause`` at ``aafddf8``, final DEF
       ``025bbc8c`` as ``wc3``
     - the change's sign-off, with ``--record``
     - ``SIGNOFF PASS``, 31 checks passed, antenna, levels and record not
       applicable, the change's 14 rows written to ``runs/signoff.csv``
     - R15
   * - ``so-rca6-t1``
     - ``rca6_run2``, final DEF ``e462b470`` (``signoff/rca6.toml``)
     - slack, electrical, clocks, sdc, constrained, exceptions, corners,
       parasitics, size, placement, macros, grid, routing, antenna
     - all 13 checks that ran passed, setup +27.7 ps at SS, hold +20.5 ps
       at FF
     - R19
   * - ``so-rca6-p1``
     - ``rca6_run2``, final DEF ``e462b470``, no power measure
     - power, ir
     - 54.094 mW against the goal of 53.1 mW
     - R19
   * - ``so-rca6-p2``
     - final DEF ``e1cc8969``, measure 1 (L-LTF read once, store port and
       write stage gated)
     - power, ir
     - 53.835 mW
     - R19
   * - ``so-rca6-p3``
     - final DEF ``239b5001``, measures 1 and 2 (32 sinks and 50 um a
       leaf cluster)
     - power, ir
     - 53.552 mW
     - R19
   * - ``so-rca6-p6n``
     - ``rca6_p6n``, final DEF ``15df8919``, stream gate and spare grid
     - power, ir
     - 52.828 mW
     - R22
   * - ``so-rca6-p6``
     - ``rca6_p6``, final DEF ``3731f7ab``, and the threshold recovery
     - power, ir
     - 52.584 mW, IR drop 1.19% and 1.15%
     - R22
   * - ``so-rca6-t6``
     - ``rca6_p6``, final DEF ``3731f7ab``
     - slack, electrical, clocks
     - all passed, setup +25.3 ps at SS, hold +20.0 ps at FF
     - R22
   * - ``so-mut6``
     - none, the derivative's copy at ``03859a4``, ``--only mutants``
     - mutants
     - PASS, 100% and 90%, survivors 90 and 93, the draw of ``clean13``
     - R25
   * - ``so-mut6b``
     - none, the derivative's copy at ``f08a404``, ``--only mutants``
     - mutants
     - PASS, the same draw and verdicts as ``so-mut6``
     - R25
   * - ``so-fold``, ``so-fix``
     - none (``2edf736``, then the mended sources)
     - lock, design, bench
     - ``SIGNOFF PARTIAL``, 3 passed, bench 16 of 16 in each
     - R28
   * - ``so-mut``
     - none (``f403040``)
     - mutants
     - ``SIGNOFF PARTIAL``, 100% and 90%, survivors 92 and 110
     - R28
   * - ``so-rca-14c``
     - ``rca_14c``
     - whole, ``--record``
     - ``SIGNOFF FAIL``: electrical (ten pins over the slew limit); its
       rows were not kept
     - R28
   * - ``so-rca6-14``
     - ``rca6_14c``
     - whole, ``--record``
     - ``SIGNOFF PASS``, 30 passed, 52.761 mW, setup +25.148 ps, hold
       +20.172 ps
     - R28
   * - ``so-elec``, ``so-elec3``
     - ``rca_14d``, ``rca_14f``
     - electrical, slack
     - ``so-elec`` failed on two pins (357 ps against 320 ps);
       ``so-elec3`` passed both, setup +26.239 ps, hold +19.637 ps
     - R28
   * - ``so-rca-14f``
     - ``rca_14f``
     - whole, ``--record``
     - ``SIGNOFF PASS``, 30 passed, 51.637 mW, setup +26.239 ps, hold
       +19.637 ps
     - R28

The release runs from clean clones with the locked limits beside them,
at the pinned thread counts and with an empty HOME, are listed below.
``clean9`` (``make signoff-wake-cause`` with ``--release`` at
``d7691a6``) was cut off when its machine shut down and has no result.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
     - Record
   * - ``clean8``
     - ``c93dcbf``
     - ``make signoff SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca``, 31 passed, final DEF ``49f3bebe``, own checks
       passed
     - README
   * - ``clean10``
     - ``5778ba2``
     - ``make signoff-wake-cause SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca-wake-cause``, 32 passed, record compared,
       final DEF ``025bbc8c``, own checks passed, 88 min
     - R15
   * - ``clean11``
     - ``5778ba2``, the clone of ``clean10``
     - ``make signoff SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca``, 31 passed, final DEF ``49f3bebe``, own checks
       passed
     - R15
   * - ``clean12``
     - ``90f1718``
     - ``make signoff-rca6 SIGNOFF_FLAGS="--record -j 4"``
     - ``SIGNOFF FAIL rca6``, 29 passed, failed ``goals`` on ``power_mw``
       (53.12 against 53.1), 14 rows written, final DEF ``2413a608``
     - R21
   * - ``clean13``
     - ``fff0297``, the clone of ``clean12``
     - ``make signoff-rca6 SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF FAIL rca6``, 30 passed, record compared, failed only
       ``goals`` on ``power_mw``, which is open
     - R21
   * - ``clean14``
     - ``2c81224``
     - ``make signoff-wake-cause SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca-wake-cause``, 32 passed, record compared, final
       DEF ``025bbc8c``, own checks passed, 99 min
     - R27
   * - ``clean15``
     - ``2c81224``, the clone of ``clean14``
     - ``make signoff SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca``, 31 passed, record compared, final DEF
       ``49f3bebe``, own checks passed, 63 min
     - R27
   * - ``clean16``
     - ``2c81224``
     - ``make signoff-rca6 SIGNOFF_FLAGS="--record -j 4"``
     - ``SIGNOFF PASS rca6``, 30 passed, 14 rows written, final DEF
       ``3731f7ab``, own checks passed, 103 min
     - R27
   * - ``clean17``
     - ``092be83``, the clone of ``clean16``
     - ``make signoff-rca6 SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca6``, 31 passed, record compared, nothing pending,
       own checks passed, 69 min
     - R27
   * - ``clean19``
     - ``88f31c8``
     - ``make signoff-rca6 SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca6``, 31 passed, record compared, nothing pending,
       final DEF ``4acec196``, own checks passed, 165 min
     - R28
   * - ``clean18``
     - ``b43a61d`` (layout built at ``9ef8536``)
     - ``make signoff SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca``, 31 passed, record compared, nothing pending,
       final DEF ``7e69563c``, own checks passed, 106 min
     - R28
   * - ``ciD``
     - ``9ef8536``
     - ``.ci/run`` on a clean clone, empty HOME
     - 6 of 6 steps passed, 29 min beside two sign-off runs
     - R28
   * - ``ciE``
     - ``a71cb16``
     - ``.ci/run`` on a clean clone, empty HOME
     - 6 of 6 steps passed, 28 min beside a sign-off run
     - R28

``runs/signoff.csv`` holds the main figures of the last whole run. The
sign-off command writes it with ``--record`` and compares later whole runs
with it.

The runs of the project's own checks and scripts, and the testbench runs
that measured activity for power, are listed below with the input and
command of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Command
     - Result
     - Record
   * - ``ee1``
     - final DEFs ``49f3bebe`` (``route_run27``) and ``025bbc8c``
       (``wc3``), scripts of ``0b382cb``
     - ``make excepted-endpoints``
     - 32,430 excepted endpoints for release 1.2 and 32,480 for the
       change, each new one a destination bit's D pin or an SE pin
     - R15
   * - ``ee1-cases``
     - the same scripts, two bad inputs
     - ``make check-excepted-endpoints``
     - both failed as they must, on the expected figure 32,481 and on the
       change's DEF without ``spare_5_2_flop4`` (32,474)
     - R15
   * - ``act4``
     - RTL and testbench of release 1.2, ``9bed168``
     - workload run (``+test=workload``, seed 1) in the simulator, clock
       edge counters bound
     - ``BENCH PASS``, latency 3,124 cycles, 136,102 core cycles for 32
       decisions
     - R18
   * - ``act6``
     - the derivative's copy of ``8237a46``
     - the same
     - ``BENCH PASS``, latency 2,102 cycles against 2,144, 103,406 core
       cycles for 32 decisions
     - R18
   * - ``own6-checks``
     - ``fe9d785``, final netlist ``fb4e8b08`` and chain report
       ``4c62ae77`` of ``rca6_run2``, the copy's RTL and bench
     - ``make LEVEL=rca6 checks``
     - all five checks passed, SLVT share 6.52%
     - R19
   * - ``own6-cases``
     - as ``own6-checks``
     - ``make LEVEL=rca6 check-cases``
     - all five bad inputs rejected
     - R19
   * - ``own6-clock``
     - ``fe9d785``, final DEF ``e462b470``
     - ``make LEVEL=rca6 clock-figures``
     - clock figures of ``rca6``, 998 tree cells and 26,719.8 um of clock
       wire on 1,037 nets
     - R19
   * - ``own6-clock-case``
     - the SPEF of ``own6-clock`` without one leaf net
     - ``make LEVEL=rca6 case-clock-figures``
     - stopped as it must
     - R19
   * - ``own6-equiv``
     - ``fe9d785``, placed netlist ``cbdaee64`` without scan outputs, the
       copy's RTL
     - ``make LEVEL=rca6 THREADS=4 equiv``, placed DEF held old
     - equal, with ``scan_en`` held at 0
     - R19
   * - ``rca-before``
     - ``413a984``, rca's placed netlist ``61e56ec5`` and chain report
       ``113177d1``
     - ``make checks``, ``make check-cases``
     - all passed, all bad inputs rejected
     - R19
   * - ``rca-after``
     - ``fe9d785``, the same netlist and chain report
     - the same
     - the same as ``rca-before``
     - R19
   * - ``cf-rca``
     - ``fe9d785``, rca's final DEF ``49f3bebe`` (``route_run27``)
     - ``make clock-figures``
     - the figures of R14, 24,134.7 um of clock wire included
     - R19
   * - ``wp-record``, ``wp-third``, ``wp-new``
     - final DEFs ``2413a608``, ``239b5001`` and ``3731f7ab`` with the SPEF
       of each one's flow run, ``df98200``
     - ``make LEVEL=rca6 worst-paths``
     - ten worst setup paths at SS with clock arrivals, +42.2, +26.4 and
       +25.3 ps
     - R23
   * - ``wp-same-record``, ``wp-same-third``
     - ``2413a608`` and ``239b5001``, the 20 endpoints of both tables
     - ``make LEVEL=rca6 worst-paths WORST_TO=...``
     - the same endpoints on both layouts
     - R23
   * - ``bc-rca``, ``bc-record``, ``bc-new``, ``bc-third``
     - final DEFs ``49f3bebe``, ``2413a608``, ``3731f7ab`` and ``239b5001``,
       ``df98200``
     - ``make [LEVEL=rca6] buffer-count``
     - 16,411, 18,483, 17,341 and 19,057 top-level buffers
     - R23
   * - ``bc-cases``
     - ``2413a608``, two bad inputs
     - ``make LEVEL=rca6 case-buffer-count``
     - both failed as they must
     - R23
   * - ``si-hold``
     - ``2413a608``, its SPEF, the 6,247 SI pins behind hold buffers
     - hold paths in ``shift`` at FF
     - 5,976 links meet hold without their buffers (estimate)
     - R23
   * - ``edges6``, ``edges6-m090``
     - ``f08a404``, the derivative's copy and its mutant 90
     - ``make LEVEL=rca6 clock-edges``, ``make mutant-rca6-edges``
     - the copy passed, the mutant failed with 37,550 edges without work
       in lane 4
     - R25
   * - ``m093-miter``, ``m092-miter``
     - ``f08a404``, the derivative's copy and release 1.2.1's copy
     - ``make mutant-rca6-m093-miter``, ``make mutant-m092-miter``
     - eight slices proved in each, each window left out found the
       difference
     - R25
   * - ``ans-rca``
     - ``ff289ee``, ``rtl/``
     - ``make mutant-eco-cases mutant-m092-miter mutant-m090-cause
       mutant-eco-miter``
     - every answer of R13 holds on the new sources
     - R28
   * - ``ans-rca6``
     - ``ff289ee``, the derivative's copy
     - ``make mutant-rca6-cases mutant-rca6-edges mutant-rca6-m093-miter``
     - every answer of R25 holds on the new copy
     - R28
   * - ``so-bench``, ``so-bench6``, ``so-bench-fault2``
     - the bench of ``ff289ee`` on the mended RTL at four and six lanes,
       and on the RTL of ``2edf736``
     - ``signoff run ... --only lock,design,bench -j 4``
     - PASS on the mended RTL (16 of 16, 3,124 and 2,102 cycles); FAIL on
       ``2edf736`` in ``extremes`` and ``baseline``
     - R28
