==========================================================
R16: sources and first synthesis of the derivative rca6
==========================================================

Release 1.3 is the six-lane derivative ``rca6`` of release 1.2.1 (the
architecture, section 10.5). Its RTL, model and testbench are release
1.2.1's patched copy with a patch of the derivative's own on top, made by
``make derivative-copy`` under ``build/eco/rca6/``. Review cases R25 and
R27 of the design review, section 5, are covered by the source checks and
the size check below. The sources are those of commit ``8237a46``, the
synthesis script that of ``af2d65e`` and the sign-off configuration that of
``e138f0c``.

1. Sources (R25)
================

``eco/rca6/rtl.patch`` renames the top module ``rca6`` and sets the default
of ``LANES`` to 6. ``eco/rca6/tb.patch`` sets the bench's own ``LANES`` to
6, which fixes its pass timing and latency bound (2 x 1,024 + 96 = 2,144
cycles), and instantiates ``rca6`` as ``dut`` without a parameter override.
Nothing else differs, and the reference model is used as patched for
release 1.2.1. The top stays in the copy's ``rtl/rca.sv``, so the file lists
keep their entries and only move from ``build/eco/wake_cause/`` to
``build/eco/rca6/``. The bench keeps its top ``rca_tb`` and the instance
``dut``, so the hierarchical names of the clock-edge counters in
``tests/edges`` still hold. ``scripts/eco_design.py`` writes the copy's
design description with ``--top rca6`` and fails when no RTL file of the
copy declares the top. The release's ``rtl/``, ``tb/``, ``model/`` and
``constraints/`` are unchanged.

The synthesis script takes the top as an optional word (``rca`` by
default). Release 1.2's netlist was synthesized before and after that
change in the same build, and both are byte for byte the same (SHA-256
``4b330534...faf3e``, 65,430 cells). Release 1.2.1's netlist from ``make
eco-synth`` is also the same before and after. Since the content stamp of
the release's synthesis covers the script, the main build will synthesize
``rca`` once more and get the same netlist.

``make derivative-cases`` runs each new check on a bad input, and each
failed as it must:

::

   ECO DESIGN FAIL: no RTL file in build/eco/rca6 declares the top module rca
   FAIL: rca6 has 76722 cells by unit against 76723 in its report
   FAIL: no abstract of DFFHQNx9_ASAP7_75t_R

The first is the copy described without its new top, the second a
netlist with one flop taken out, and the third a cell list in which the
flops have a name that no abstract holds.

2. Synthesis
============

``make derivative-synth THREADS=4`` synthesized the copy with release
1.2's script and settings (SS, RVT and LVT, registers kept) into
``build/eco/rca6/synth/rca6.v`` in 41 s, and set it beside release 1.2's
synthesis and release 1.2.1's copy. Cells are counted by the RTL path of
each instance. The table below gives them in the rows of the first
synthesis (R01), whose six-lane column was made before the specification
review.

==========================================  ==========  ==========  ==========  ==========
Module                                      R01,        Release     Release     ``rca6``
                                            6 lanes     1.2         1.2.1
==========================================  ==========  ==========  ==========  ==========
``rca_estimator``                           17,585      16,433      16,371      16,149
``rca_gram``                                14,418      14,044      14,142      14,257
``rca_lane``, all                           31,633      22,136      22,656      33,376
``rca_decision``                            4,665       4,202       4,233       4,194
Handshakes                                  6,111       3,845       3,861       3,855
``rca_ahb``, ``rca_sequencer``,             4,439       3,555       3,561       3,567
``rca_store``
Top level and reset synchronizers           not listed  1,215       1,222       1,325
Total                                       78,901      65,430      66,046      76,723
==========================================  ==========  ==========  ==========  ==========

Against release 1.2.1 the derivative has 10,677 cells more (16.2%), of
which 10,720 are in the lanes. The six lanes hold 5,043 to 6,222 cells
each (5,563 on average) against 5,475 to 5,944 in release 1.2.1 (5,664).
The estimator, the front end, the decision unit, the handshakes and the
small units lie within 1.4% of release 1.2.1, and the top level's own
cells grow by 103.

Against R01's six-lane column the derivative has 2,178 cells fewer. Its
lanes have 1,743 more and the rest 3,921 fewer. Release 1.2.1 differs from
R01's four-lane column in the same way (lanes 1,357 more, the rest 4,009
fewer), so the difference comes from the RTL's changes since the first
synthesis, among them the factor codes and the shared Gram exponent that
R01 names. The plan's estimate of about 76,000 cells holds.

The totals and areas are given below. Areas come from the kit's abstracts,
which the outline script also reads, and the scan swap replaces every flop
by its SDFH twin (0.0729 um2 more each).

=====================================  =============  =============  =============
Figure                                 Release 1.2    Release 1.2.1  ``rca6``
=====================================  =============  =============  =============
Cells                                  65,430         66,046         76,723
Registers                              13,948         13,963         15,553
Area, macros included (um2)            17,165.6       17,218.1       18,702.8
Standard cells (um2)                                                 11,135.1
Scan swap (um2)                                                      1,133.8
Standard cells after the swap (um2)                                  12,268.9
Macros (um2)                                                         7,724.6
Placed area after the swap (um2)                                     19,993.5
=====================================  =============  =============  =============

The derivative adds 1,590 registers, all in the lanes. A lane registers
the whole 256-bit Gram word, and synthesis removed the 64 bits of each
chain that none of a lane's subsets uses: one chain in lanes 0, 2 and 3
and two in lane 5, which has a subset only in the first pass. These 320
registers are the only ones removed, where release 1.2 removes none. The
synthesis estimate meets 893 ps with no time to spare (1 ps for release
1.2), and its latest path runs from the estimator's ``fft_tready``
register to the port.

3. Source checks
================

``so-rca6-source`` was ``signoff run signoff/rca6.toml --only
lock,design,bench -j 4 --out build/so-rca6-source``:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 93 s
   figures: bench_decision_latency_cycles=2102
   SIGNOFF PARTIAL rca6 (not signed off): 3 passed; ...

All twelve runs passed, the contention run among them, and the design
check found no override of the design's parameters. The workload's 32
decisions each came 2,102 cycles after the last training tone, against the
bound of 2,144. The contention run's decisions took 2,102 to 2,116 cycles,
and the bench takes the stalled cycles off before it compares. Release 1.2
recorded 3,124 cycles against 3,168 in ``runs/signoff.csv``. The time past
the passes grows from 52 to 54 cycles, because the decision maps the last
pass's hypotheses one a cycle, five of them instead of three.

4. Size (R27)
=============

``so-rca6-size`` was ``--only size -j 4`` on the same netlist, with the
configuration of ``e138f0c``. It counted 76,716 cells (the report's 76,723
less the seven SRAM macros) and held 76,458 of them, buffers and ties
aside, to the bar of 172,500, which is 1.5 times the locked setting of
115,000. The check passed.

5. Faults
=========

``so-rca6-faults`` was ``--only faults -j 4`` with the configuration of
``e138f0c``. Every patch of ``tests/faults`` applied to the derivative's
copy as it stands, so no derivative version was needed. The two patches of
the forced wake apply with fuzz 3, as on release 1.2.1's copy, and
``wake_cause_swapped``, which names its file under release 1.2.1's copy,
applies with four parts of its path stripped. All eight were caught by the
run that the configuration names, in 455 s:

==========================  ================  =====================================
Fault                       Run               First failure
==========================  ================  =====================================
``det_clamp_removed``       ``extremes``      decision 4, MCS 13 against 7
``lane_ignores_stall``      ``contention``    ``HYP1_5``, 565,636 against 565,118
``fill_wake_removed``       ``core_reset``    decision 2 without the full wake
``first_wake_removed``      ``core_reset``    decision 1 without the full wake
``decision_gate_in_reset``  ``core_reset``    decision 1 without the full wake
``per_term_saturation``     ``extremes``      decision 7, streams 1 against 0
``bank_gate_early``         ``workload``      ``HYP1_0``, 339,296 against 339,593
``wake_cause_swapped``      ``workload``      ``WAKE_CAUSE`` of decision 17, 00100
                                              against 00010
==========================  ================  =====================================

In six lanes the last lane has a subset only in the first pass, so
``lane_ignores_stall`` acts in that pass alone. The contention run still
catches it, on subset 5.

6. Not run
==========

- Coverage, mutants, the gate-level simulation, equivalence, the RTL and
  structure checks, crossings and every layout and timing check of
  ``rca6``. The 320 removed lane registers have not yet met the RTL
  check.
- The configuration leaves out the layout files, the goals of slack,
  power and area, and the scan fault ``gate_test_enable_cut``, which needs
  the derivative's final netlist and chain report.
- The benches of the four-state reset check and the scan shift check
  (``tests/xcheck``, ``tests/scan``) and the equivalence reference of the
  flow still name the top ``rca``. They need the derivative's top before
  they run on its netlists.
- The hand-off views named ``rca6`` (R28) and the outline are the layout's
  work, and no floorplan was run here.
