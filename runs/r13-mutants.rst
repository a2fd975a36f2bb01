===========================================================
R13: second mutant draw and the answers to its survivors
===========================================================

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and requires the testbench to catch 85% and 70% of them.
The default draw of release 1.2 meets both bars, and a second draw
(``--seed 2``) fell under the first one. This record answers each survivor
of the second draw, and mutants 92 and 110 of the default draw, on the
patched copy of release 1.2.1 (the ``WAKE_CAUSE`` change, ``make
eco-copy``). A survivor that changes a port or a status register gets a
check in the patched testbench that fails on it. One that changes neither
gets a clock-edge count or a proof.

1. Runs
=======

Every run used 4 threads, pinned, except the last three of the table, for
mutant 90 (section 6.1), which were not pinned. The sign-off runs are
``signoff run ... --only mutants -j 4`` with the configuration named, and
the two for mutant 90 used ``-j 3``. The table lists them.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration and sources
     - Result
   * - ``so-mutants-seed2``
     - ``signoff/rca.toml --seed 2``, RTL and testbench of release 1.2
       (``rtl/`` and ``tb/`` as in commit ``ecbb490``), commit ``25bb580``
     - FAIL, 76.7% of all modules, 423 s
   * - ``so-mutants-eco``
     - ``signoff/rca_wake_cause.toml``, patched copy of commit ``0ca6e0b``
     - PASS, 100% and 90%, 437 s
   * - ``so-mutants-eco-seed2``
     - ``signoff/rca_wake_cause.toml --seed 2``, the same copy
     - PASS, 90% and 90%, 414 s
   * - ``make mutant-eco-bench``, ``mutant-eco-edges``
     - targets of commit ``c10678a`` on a copy that the rule of ``make
       eco-copy`` wrote into the build folder from the patches of
       ``0ca6e0b``, in the simulator
     - each case failed as required (sections 3 and 4)
   * - ``make mutant-eco-miter``, ``mutant-proof``
     - targets of commit ``0757820``, the same copy
     - section 5
   * - ``make mutant-m092-miter``, ``mutant-m090-cause``
     - targets of commits ``b927683`` and ``794fddd`` in
       ``tests/mutants/proofs.mk``, which the Makefile does not include
       yet, run as ``make -f Makefile -f tests/mutants/proofs.mk``, the
       same copy
     - section 6
   * - ``so-m090-bench``
     - ``signoff/rca_wake_cause.toml --only lock,design,bench``, patched
       copy of commit ``8d81803``
     - PASS, 16 of 16 bench items, decision latency 3,124 cycles, 74 s
   * - ``so-m090-mutants-seed2``
     - ``signoff/rca_wake_cause.toml --only mutants --seed 2``, the same
       copy
     - PASS, 90% and 95%, 476 s
   * - ``make mutant-eco-bench``
     - target of commit ``dc4c09e`` on the copy of ``8d81803``, in the
       simulator
     - each of the five cases failed as required, 8 s

The release 1.2 draw under ``--seed 2`` gave 18 of 20 in control logic,
against 17 of 20 in the run of the same name in S04. That run was made
before the held-word clock gates changed ``rtl/rca_handshake.sv``, and its
list of survivors was not kept, so the tenth survivor of that run cannot be
named here.

2. Survivors
============

The table gives each survivor of ``so-mutants-seed2`` and mutants 92 and
110, what it changes, and how it is answered. Each is kept as a patch on the
patched RTL, ``tests/mutants/seed2_mNNN.patch``, ``m092.patch`` and
``m110.patch``. "Port or register" means a port of ``rca`` or a register
that the AHB-Lite slave reads, in some run that the interface allows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Port or register
     - Answer
     - Shown by
   * - 0
     - ``rca_estimator.sv:150``, ``beat_in_packet | beat2_valid`` stuck at
       1 in ``data_enable``: the datapath gate is always open
     - no
     - clock-edge count
     - ``mutant-eco-edges``: 101,772 edges without work
   * - 1
     - ``rca_store.sv:56``, ``ready_seen`` stuck at 1 in
       ``write_accepted``: a write is taken while ``store_ready`` is low
     - yes, the store takes a write that the interface ignores
     - baseline run: address 0 held on the port after a core reset
     - ``baseline`` fails, ``HYP1_0: expected 283084 (0x451cc), got 283117
       (0x451ed)``
   * - 6
     - ``rca_handshake.sv:59``, ``settle_count[3]`` inverted in the sum, in
       ``u_stat_xfer``: the count runs through other codes and reaches 16
       after the same 16 cycles
     - no
     - proof by an open miter, after the equivalence tool ended undecided
     - ``mutant-eco-miter``: proved in 56 s
   * - 19
     - ``rca_lane.sv:122``, ``exponent_q1[1]`` stuck at 0 in lane 1: of
       the exponents 0 to 5 only 2 and 3 change, and no run reached them
     - yes, ``HYP1`` and ``HYP2`` of subsets 1, 5 and 9
     - extremes run: full-scale rows at factor 2.95 take exponent 2
     - ``extremes`` fails, ``HYP1_1: expected 1149952 (0x118c00), got
       1018880 (0xf8c00)``
   * - 24
     - ``rca_clock_gate.sv:13``, ``scan_en`` inverted at the SE pin of lane
       1's gate: the gate is always open while ``scan_en`` is low
     - no, the lane's flops load only data that no valid stage reads
     - clock-edge count
     - ``mutant-eco-edges``: 37,478 edges without work in lane 1
   * - 26
     - ``rca_decision.sv:324``, bit 8 of ``forced + 16'(wake)`` stuck at 0
     - yes, ``CNT_A.FORCED`` after 255 forced wakes
     - decision run: 257 forced wakes under ``wake_period`` 1
     - ``decision`` fails, ``CNT_A.FORCED: expected 256 (0x100), got 0
       (0x0)``
   * - 31
     - ``rca_decision.sv:191``, bit 3 of subset 4's rate loaded as 0 (bit
       2 of the multiplexer, which leaves out the rate's constant bit 0)
     - yes, the decision where pair 4 leads with bit 3 of its rate set
     - decision run: pair 4 alone at rate 72 under margin 0
     - ``decision`` fails, ``decision 8: chains 1011 mcs 8 streams 0 wake
       0, expected chains 1010``
   * - 90
     - ``rca_store.sv:67``, ``sample_pending`` stuck at 1: completeness is
       sampled at every read of the passes, not only the first
     - yes, ``LAST.WAKE_CAUSE`` bit 13 when the store completes during the
       passes (section 6.1)
     - core reset run: after a core reset the store is refilled up to row
       1,022, and row 1,023 is accepted in the first pass
     - ``core_reset`` fails, ``LAST.WAKE_CAUSE of decision 2: expected
       01100, got 00100 (LAST[14:10], mask 11111)``
   * - 92, default draw
     - ``rca_handshake.sv``, ``!dst_reset_n`` stuck at 1 in the capture
       gate of ``u_cfg_xfer``: ``config_held`` follows the held word one
       clk edge after every load
     - only through a ``pkt_start`` accepted while a transfer is on its
       way, after a commit or a fabric reset (S02)
     - proof by an open miter that accepts no ``pkt_start`` in those
       windows
     - ``mutant-m092-miter``: proved in eight slices of the configuration,
       1,049 s, and the difference found in frame 57 or 80 with either
       window left out
   * - 100
     - ``rca_lane.sv:276``, the reset condition of lane 3's ``sum_done``
       inverted: the flag never rises, and lane 3 feeds no ``lane_done``
       that the decision unit reads
     - no, the gate shuts one cycle early at the end of a packet's passes
     - clock-edge count
     - ``mutant-eco-edges``: work in 32 cycles without an edge in lane 3
   * - 110
     - ``rca_decision.sv:57``, the first six terms of the decision gate's
       enable stuck at 1
     - no (S02, section 4)
     - clock-edge count
     - ``mutant-eco-edges``: 135,142 edges without work

3. Testbench checks
===================

The five checks are in the patched testbench (``eco/wake_cause/tb.patch``),
in existing runs, so the bench keeps its twelve runs. The first four came
with commit ``0ca6e0b`` and the last with commit ``8d81803``.

- Baseline run: after the core reset before the refresh from address 1,
  address 0 is held on the port with new data for the first 8 cycles, in
  which ``store_ready`` must stay low (else the bench reports a stimulus
  fault). The store must ignore it, so the refresh still leaves the store
  incomplete.
- Extremes run: the full-scale rows of the factor 1.0 case are repeated at
  factor code 90 (2.95) under the raised rate cap. The model reports
  exponent 2, so bit 1 of the exponent reaches lane 1 below the cap, which
  no run did before.
- Decision run: chains 1 and 3 are strong, so pair 4 leads the pairs.
  Every threshold but ``thr1[8]`` is set to 0xFFFF and ``thr1[8]`` to pair
  4's sum, and under margin 0 the decision must be pair 4 at MCS 8, one
  stream, rate 72, ahead of the triples at the same rate.
- Decision run: under ``wake_period`` 1 the run sends packets until 257
  decisions are forced. ``CNT_A.FORCED`` and ``LAST.DECISIONS`` are read
  after each decision, so both counters are checked past bit 8.
- Core reset run, at its end: after a core reset the store is refilled up
  to row 1,022 alongside one packet. In the next packet row 1,023 is
  written ``READ_START_MAX`` plus 512 cycles (612) after the ``fft_tlast``
  beat, which lies after the first store read and inside the first pass
  at any lane count. The decision is forced, and ``LAST.WAKE_CAUSE`` is
  checked against the model (01100, pass write and store incomplete), as
  for every decision. The packet after it must not be forced.

All twelve runs passed on the patched RTL of commit ``0ca6e0b`` in Verilator
and in the simulator. With the fifth check, ``so-m090-bench`` ran all twelve
in Verilator and passed, with the decision latency at 3,124 cycles as
before, and the simulator ran the core reset run alone, which passed. The
fourth check costs 256 packets and the fifth three packets. The table gives
the bench's time in sign-off's own Verilator runs (``bench0`` of the mutant
check).

.. list-table::
   :header-rows: 1

   * - Run
     - ``so-mutants-seed2`` (release 1.2 bench)
     - ``so-mutants-eco`` (patched bench)
   * - ``decision``
     - 66 us simulated, 0.59 s
     - 1 ms simulated, 7.05 s
   * - All twelve
     - 8.1 s
     - 13.6 s

The bench stays within its 40 s. The gate-level check repeats every run
from four starts on two netlists. The whole sign-off run ``so-wc1`` of
release 1.2.1, on the same patched copy, passed that check in 2,535 s, with
the decision run taking 56 to 65 s on the synthesized netlist and 245 to
278 s on the final one. That run was not started for this record, and its
figures were read from its folder.

4. Clock-edge count of the logic gates
======================================

The clock-edge test (``make clock-edges``, S04) counted only the SRAMs'
clock edges, so it did not see a gate in front of flip-flops alone. It now
also binds a counter into ``rca_estimator``, ``rca_decision`` and each
``rca_lane``. Each counter counts, from the core reset on, the edges of the
unit's gated clock, those of them in a cycle in which the unit has no work,
and the core cycles in which it has work. The test fails on an edge without
work and on a cycle with work but no edge. Work is taken as follows:

- estimator datapath and decision unit: the terms of the gate's enable,
  read by name, without the reset term,
- lane: a tone group of its subset on the broadcast input in this cycle or
  in the 9 cycles before, or the last group of a pass 10 cycles before.

The lanes' work therefore depends on the broadcast alone, which mutant 100
does not change. On the patched RTL (and on release 1.2's RTL) the test
passed with every count equal, seed 1, 32 packets:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles with work and edges
     - Edges without work
   * - ``u_estimator``
     - 34,330
     - 0
   * - ``u_decision``
     - 960
     - 0
   * - ``g_lane[0]`` to ``g_lane[2]``, each
     - 98,624
     - 0
   * - ``g_lane[3]``
     - 65,856
     - 0

``make mutant-eco-edges`` requires the workload run to pass and the test
to fail with the unit's own error on each of mutants 0, 24, 100 and 110,
and it did. ``make mutant-edges-cases`` (mutant 109 and ``bank_gate_open``
on release 1.2's RTL) still fails as before, with the new counters at zero
errors. One Verilator build of the test on the patched RTL also passed,
with each count 2 higher, as in S04.

5. Proofs
=========

Mutant 6 lies in ``u_stat_xfer`` (``SETTLE`` 16). Its count follows
``v -> (v xor 8) + 1`` from 0, which reaches 16 after 16 steps, as the
original does, and only ``settle_count == 16`` reads it. The equivalence
tool found no relation between the registers of the handshake with the
instance's parameters (``WIDTH`` 611, ``CLEAR`` 1), so it ended undecided
(exit 2) in 292 s, and also with ``mode: reset`` and with ``search: all``
at ``WIDTH`` 8. Its lines are kept in ``tools/mutant_proofs.txt``. An open
miter then stood in (``tests/mutants/miter_proof.py``): both handshakes
from all zeros, both clocks and resets free, latches and flops as logic of
one global clock, equal registers merged and PDR on the rest::

    Property proved.  Time =    55.82 sec
    MITER PROVED: the outputs agree in every reachable state

On the bad input ``settle_short`` (the status source live after 8 cycles)
the same miter ended ``MITER DIFFERS: an output differs in frame 17``.

Mutant 90 changes the store's ``complete`` output, so no unit below the
block can be proved. In release 1.2's decision unit ``complete`` feeds only
the wake term ``!store_complete``. It can differ from the original only
after a write changes ``fill`` between the first and the last read of the
passes. Reads are issued only in the passes state, and every write accepted
in the estimate or passes state is counted and sets ``pass_write``, which
forces the same wake until the next ``pkt_start``, and a ``pkt_start``
during the passes abandons the packet. The whole block was given to the
equivalence tool with both clocks and resets and the SRAM views (``make
mutant-eco-proofs``, second job, budget 1,200 s). It ended undecided after
933 s, with no relation found between the registers of the two designs
(``tools/mutant_proofs.txt``). A scratch miter of the whole block then stood
in, with every SRAM macro cut out. Each macro's read data became one input
shared by both designs, and its address, data, enables and clock became
outputs compared like the ports, so that equal pins give equal reads. PDR
reached frame 215 in 900 s and ended undecided, and the scratch miter was
not kept. The argument above misses the ``WAKE_CAUSE`` change, and section
6.1 shows mutant 90 at a register of the patched copy.

6. Mutants 90 and 92
====================

6.1 Mutant 90
-------------

The ``WAKE_CAUSE`` change loads ``!store_complete`` into bit 3 of
``last_cause`` at every decision, and the register file shows it as
``LAST.WAKE_CAUSE`` bit 13. The pass write forces the wake in both designs,
but the cause bits differ. The patched copy reports the store incomplete at
the packet's first store read, as the interface specification, section 5.4,
requires, and the mutant, which samples completeness again at the last
read, reports it complete. So neither the invariant of section 5 nor a
proof of the block can answer mutant 90 on the patched copy, and none was
run. On release 1.2, where the argument applies, it stays unproved.

The directed run ``tests/mutants/m090_cause_tb.sv`` shows it at the ports.
Both resets are held low for 20 ``hclk`` cycles, and after the defaults
arrive one packet of 1,024 beats is sent on all four chains. From beat 600
a refresh writes rows 0 to 1,023, one row a cycle. The passes start 1,129
cycles after the reset and the last row is accepted in cycle 1,712, during
the first pass. After the decision the bench reads ``LAST`` through the
AHB-Lite port. ``make mutant-m090-cause`` builds the patched copy and the
mutant in Verilator, runs both (15 s together) and requires bit 13 set on
the first and clear on the second. The table gives the run.

.. list-table::
   :header-rows: 1

   * - Design
     - Decision
     - ``LAST.WAKE_CAUSE``
   * - Patched copy
     - chains 1111, wake 1
     - 01101: first decision, pass write, store incomplete
   * - Mutant 90
     - chains 1111, wake 1
     - 00101: first decision, pass write

The patched bench checks ``LAST.WAKE_CAUSE`` on every decision, but up to
commit ``0ca6e0b`` none of its runs completed the store during the passes,
which is why the mutant survived. Commit ``8d81803`` adds that case to the
end of the core reset run (section 3). The store's fill restarts only at a
core reset, so the run resets the core, refills rows 0 to 1,022 with one
packet, and writes row 1,023 in the first pass of the next. The write's
offset from the ``fft_tlast`` beat depends on ``READ_START_MAX`` alone, and
not on the number of passes, so the case is meant to hold at six lanes as
well. ``make mutant-eco-bench`` (commit ``dc4c09e``) applies the mutant to a
copy of the patched RTL and requires the core reset run to fail with this
check's message. The core reset run in the simulator (seed 1) ended as
follows on the patched copy and on the mutant. The decision line is printed
from the model's causes, and the mismatch comes from the register read::

    79944.486 ns: decision 2 chains 1111 mcs 8 streams 1 wake 1 cause 01100 latency 3124
    83649.543 ns: decision 3 chains 0111 mcs 8 streams 1 wake 0 cause 00000 latency 3124
    BENCH PASS

    79944.486 ns: decision 2 chains 1111 mcs 8 streams 1 wake 1 cause 01100 latency 3124
    MISMATCH at 80034.064 ns: LAST.WAKE_CAUSE of decision 2: expected 01100, got 00100 (LAST[14:10], mask 11111)
    83649.543 ns: decision 3 chains 0111 mcs 8 streams 1 wake 0 cause 00000 latency 3124
    BENCH FAIL

The mismatch is the run's only one. In Verilator (``so-m090-bench``) the
same decision read ``cause 01100`` with ``mcs 9`` in place of 8, and each
run matched the model at every decision.

The sign-off mutant check of the second draw on the same copy
(``so-m090-mutants-seed2``) now counts mutant 90 as caught::

    90,control,caught,test=core_reset,.../rtl/rca_store.sv:67: u_store.sample_pending stuck at 1

6.2 Mutant 92
-------------

Mutant 92 (``m092.patch``) holds the capture gate of ``u_cfg_xfer`` open, so
``config_held`` copies the held word at every ``clk`` edge. It reaches the
ports only through the sequencer's ``config_active``, which takes
``config_held`` at an accepted ``pkt_start`` and in every cycle of a core
reset. The open miter ``tests/mutants/cut_miter.py`` reads both designs
whole from the patched copy and cuts each at the top before flattening.
``estimates_ready``, ``last_pass_done``, ``deciding`` and ``config_regs``
become inputs shared by both designs, so the lanes, the front end, the
store, the decision unit, the estimator's datapath and the configuration
registers fall away. What remains is the stream port, the sequencer, the
configuration handshake, the register file's transfer control, the readiness
synchronizer and both reset synchronizers. The cut signals depend on the
mutant only through ``config_active``, so equal ``config_active`` gives
equal ports. The active configuration is compared in eight slices of up to
64 bits, one proof each, since PDR did not close all 487 bits in one job.
Clocks and resets are free inputs of one global clock, and both designs
start from all zeros, as for mutant 6. The table lists what the miter
assumes.

.. list-table::
   :header-rows: 1

   * - Condition
     - In the miter
   * - Clocks
     - every ``hclk`` period holds 2 or 3 ``clk`` edges (893 ps against
       2.5 ns), ``scan_en`` held at 0
   * - Core reset
     - ``rst_n`` low for at least 2 ``clk`` edges (the integration notes,
       section 4.2, ask for 4); ``config_active`` compared while the core
       is out of reset
   * - Commit
     - no ``pkt_start`` accepted within the first 16 ``clk`` edges or the
       first 7 ``hclk`` edges from the start of a ``COMMIT`` write's data
       phase, which lies inside the 16 ``clk`` plus 8 ``hclk`` cycles of
       the interface specification, section 3.3, at any clock periods
   * - Fabric reset
     - no ``pkt_start`` accepted from a fabric reset until the first
       transfer loaded after it has been captured, since section 5.3 gives
       the defaults no arrival time

``make mutant-m092-miter`` runs the proof on every slice and then the same
miter on bits 63 to 0 with each window left out, which must find the
difference. The table gives the runs of commit ``b927683`` and the scratch
jobs before it. Frames are steps of the global clock, at least two to a
clock cycle, and for a proof the frame of the invariant.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Frames
     - Time
   * - Both windows, eight slices (the proof)
     - each proved, invariants of 3,543 to 8,109 clauses over 375 to 580
       registers left after merging
     - 36 to 54
     - 71 to 178 s each in PDR, 1,049 s for all eight, 18 min 19 s for the
       target
   * - Commit window left out
     - differs
     - 57
     - 11.5 s
   * - Fabric reset window left out
     - differs
     - 80
     - 37.6 s
   * - Both windows, bit 0 alone (scratch)
     - proved, 778 clauses over 134 registers
     - 44
     - 30.0 s
   * - Both windows, all 487 bits, registers kept (scratch)
     - undecided
     - 53
     - 1,200 s
   * - Both windows, all 487 bits, registers cut (scratch)
     - undecided
     - 29
     - 1,800 s

The traces of the bit 0 jobs with a window left out (frames 60 and 86) were
read back in a simulation of the miter. Without the commit window the
difference is a ``COMMIT`` held behind a transfer in flight, with a
``pkt_start`` accepted two ``clk`` edges after the second load, at the 11th
``clk`` edge and the 4th ``hclk`` edge from the start of the data phase.
Without the fabric reset window it is the transfer of the defaults after a
short fabric reset, with a ``pkt_start`` accepted between its load and its
capture, the third case of S02. The first scratch jobs compared
``config_active`` in every cycle and found it different in the first cycle
of a core reset, which led to the comparison outside reset. In that cycle
the lanes' rate registers and the decision unit's ``above1`` and ``above2``
load from the differing configuration. They have no reset, but they are read
only under valid flags that the reset clears and that rise only after they
have been loaded again, and every other use of the configuration waits for
such a flag. That step is argued, not proved.

7. Figures
==========

The table gives the draws against the bars of ``signoff/rca.toml``
and ``signoff/rca_wake_cause.toml``, which are the same.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (at least 85%)
     - Control logic (at least 70%)
     - Survivors
   * - ``so-mutants-seed2``, release 1.2
     - 76.7%, 23 of 30 (2 proved equivalent)
     - 90%, 18 of 20
     - 0, 1, 6, 19, 24, 26, 31, 90, 100
   * - ``so-mutants-eco``, patched copy
     - 100%, 30 of 30
     - 90%, 18 of 20 (109 set aside)
     - 92, 110
   * - ``so-mutants-eco-seed2``, patched copy
     - 90%, 27 of 30 (2 proved equivalent)
     - 90%, 18 of 20
     - 0, 6, 24, 90, 100
   * - ``so-m090-mutants-seed2``, patched copy of ``8d81803``
     - 90%, 27 of 30 (2 proved equivalent)
     - 95%, 19 of 20
     - 0, 6, 24, 100

The second draw on the patched copy is the same draw as on release 1.2, and
the bench now catches mutants 1, 19, 26 and 31. The sign-off check still
counts 0, 6, 24 and 100 as survivors, because their answers lie outside the
bench, and they meet the bars without them. Mutant 90 shows at
``LAST.WAKE_CAUSE`` on the patched copy, and the core reset run catches it
since commit ``8d81803`` (section 6.1). Survivor 92 of the default draw, the
configuration capture gate of S02, is proved equal at the ports outside the
windows that the interface leaves free (section 6.2).

8. Not run
==========

The gate-level simulation of the patched bench, coverage and the other
sign-off checks were not run for this record. The clock-edge test ran on the
workload with one seed, in the simulator and once in Verilator. The proof of
mutant 6 rests on the open miter, not on the equivalence tool. The bench
check of mutant 90 ran at four lanes only. The six-lane derivative's bench,
which adds its own patch to this one, was not built or run, so the check's
placement in the first pass at six lanes rests on its offset. The proof of
mutant 92 covers the functional mode's clock ratio and a start from all
zeros, and the first cycle of a core reset rests on the argument of section
6.2. The specification, section 7.2, says that after a fabric reset the core
takes the defaults at its next ``pkt_start``, but in both designs a
``pkt_start`` accepted before the transfer of the defaults is loaded keeps
the old configuration, and the interface gives the transfer no arrival time.
