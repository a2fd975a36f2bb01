=============================================
S04: SRAM clock edges against accesses
=============================================

1. Test
=======

Release 1.1 puts each store bank behind its own clock gate
(``u_store.u_cg_bank_0`` to ``u_cg_bank_3``), whose enable is the bank's
chip enable of the same cycle or the core reset. A gate held open changes
only power, so the testbench cannot see it. The clock-edge test counts,
for each of the seven SRAM macros, the rising edges at its clock pin
against its accesses on the bench's ``workload`` run.

A counter module is bound into both SRAM wrappers and into
``rca_clock_gate`` (``tests/edges/rca_clock_edges.sv``), so the locked
bench and the RTL are compiled unchanged. Counting starts when the core
reset ends, because every gate is held open in reset. Each macro reports
three counts:

- the core clock cycles in which its chip enable is high,
- the rising edges at its clock pin,
- the edges at which its chip enable is high (accesses).

``make clock-edges`` runs the workload in the simulator (seed 1, 32
packets) and ``scripts/clock_edges.py`` prints the table. The test fails
when any macro has an edge without an access, a cycle with its chip
enable high and no edge, or no access at all, and when an L-LTF macro's
edges differ from the cycles in which ``u_estimator.u_cg_ltf`` is open. It
also fails when the run does not end with ``BENCH PASS``, and when a
counter is missing or a line cannot be read. The counters name
``rca_tb.dut.clk`` and ``rca_tb.dut.core_reset_n``, so the test runs only
under the testbench's own hierarchy.

2. Results
==========

The same test was run on the RTL of release 1.0 (commit ``d897d62``) and
on the RTL with the bank gates (commit ``17b74f8``). The table gives the
counts of each macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Cycles enabled
     - Edges, release 1.0
     - Edges, bank gates
     - Accesses, both
   * - ``u_store.u_bank_0`` to ``u_bank_3``, each
     - 32,000
     - 136,102
     - 32,000
     - 32,000
   * - ``u_estimator.u_ltf_ram_0`` to ``u_ltf_ram_2``, each
     - 24,576
     - 24,576
     - 24,576
     - 24,576

On release 1.0 every bank is clocked in each of the 136,102 cycles after
reset, and the test failed::

    ERROR: store bank u_store.u_bank_0 has 104102 edges without an access
    ERROR: store bank u_store.u_bank_1 has 104102 edges without an access
    ERROR: store bank u_store.u_bank_2 has 104102 edges without an access
    ERROR: store bank u_store.u_bank_3 has 104102 edges without an access
    CLOCK EDGES FAIL: 4 errors

With the bank gates it passed::

    gate u_store.u_cg_bank_0: open in 32000 of 136102 cycles
    CLOCK EDGES PASS

Each bank gate is open in 23.5% of the cycles, against the 23% of
bank-cycles in the plan. The L-LTF gate was open in 24,576 cycles, equal to
each L-LTF macro's edges and accesses. The bench passed in both runs with
a decision latency of 3,124 cycles.

``make case-clock-edges`` applies ``tests/cases/clock_edges/ungated_banks.patch``
to a copy of the RTL, which puts the four banks back on the free-running
clock as in release 1.0, and requires the test to fail with bank 0's
error. It gave the same four errors as release 1.0.

3. Mutants
==========

Run ``so-mutants`` was ``signoff run signoff/rca.toml --only mutants -j 4``
with the RTL of commit ``17b74f8``. The table compares it with
``mutants1`` of S02.

.. list-table::
   :header-rows: 1

   * - Check
     - ``mutants1``
     - ``so-mutants``
   * - All modules (at least 85%)
     - 100%, 30 of 30
     - 100%, 30 of 30
   * - Control logic (at least 70%)
     - 90%, 18 of 20
     - 90%, 18 of 20
   * - Survivors
     - 92, 110
     - 92, 110
   * - Set aside without proof
     - 109
     - 109
   * - Time
     - 738 s
     - 326 s

No mutant of the draw fell on the new lines of ``rtl/rca_store.sv``.
Mutant 109 was set aside, without proof, by the command's rule for a change
seen only at a RAM's pins while it is idle::

    rtl/rca_estimator.sv:102: '!reset_n' stuck at 1 in 'ltf_enable | !reset_n',
    in the logic of u_estimator.u_cg_ltf.enable

It holds the L-LTF gate open and passes all twelve bench runs. It is kept
as ``tests/mutants/m109.patch``, with ``bank_gate_open.patch``, the same
change on ``u_cg_bank_0``. ``make mutant-edges-cases`` requires the bench's
workload run to pass and the clock-edge test to fail on each. The table
shows how each mutant was caught.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench, 12 runs
     - Clock-edge test
   * - 109, L-LTF gate held open
     - all pass
     - FAIL, 111,526 edges without an access on each L-LTF macro
   * - ``bank_gate_open``, bank 0 gate held open
     - all pass
     - FAIL, 104,102 edges without an access on ``u_bank_0``
   * - 92, capture gate of ``u_cfg_xfer``
     - all pass (S02)
     - PASS, not caught
   * - 110, decision unit's gate held open
     - all pass (S02)
     - PASS, not caught

The test does not catch mutants 92 and 110, because neither changes an
SRAM's clock. They stay survivors on the arguments of S02. Mutant 110
holds a clock gate open too, but that gate drives only flip-flops of the
decision unit, which the test does not watch.

A second draw, run ``so-mutants-seed2`` (the same command with ``--seed
2``), gave 76.7% of all modules (23 of 30, 2 proved equivalent), below the
85% bar, and 85% of control logic (17 of 20). Its ten survivors lie in the
estimator's datapath gate enable, the store's write acceptance and fill
sampling, the status handshake, a lane's exponent, a lane's reset, a lane
gate's test enable and the decision unit's rate and wake counter. None changes an SRAM's
clock, and the clock-edge test was not run on them. The sign-off bars are
judged on the default draw, but the second draw shows that the testbench
leaves these places open.

4. Review case R16
==================

The planted fault ``bank_gate_early`` (``tests/faults/bank_gate_early.patch``)
drives each bank gate from a register loaded a cycle ahead from the write
in W0 and the tone-group counter. The register ignores ``passes_start``,
so bank 0 is gated at the first read of each packet. In the simulator all
twelve bench runs failed on it, and the workload run reported first::

    MISMATCH at 4831.564 ns: HYP1_0: expected 339593 (0x52e89), got 339296 (0x52d60)

It stands in the sign-off configuration with ``bench:run/test=workload``.
Run ``so-faults`` was ``signoff run signoff/rca.toml --only faults -j 4``
on commit ``74e05fd``. It caught the new fault and the six RTL faults of
S03, each by its named run::

    bank_gate_early: caught by bench:run/test=workload: HYP1_0: expected
    339593 (0x52e89), got 339296 (0x52d60)

The clock-edge test also fails on this fault. Bank 0 shows 32 cycles with
its chip enable high and no edge, one a packet, and 32 edges without an
access, where the register opens the gate after the last read of a packet.

5. Limits of the runs
=====================

The ``so-faults`` run ended in ``ERROR``, 7 of 8 items, because the fault
``gate_test_enable_cut`` needs the final netlist, which was not built for
these runs, so ``make scan-shift`` failed on the clean copy (``FAIL: no
netlist at build/flow/orfs/results/asap7/rca/base/6_final.v``). That fault
was not judged here. Run ``so-bench``, ``--only lock,design,bench -j 4``
on the same commit, passed all three checks with 16 of 16 bench runs and a
latency of 3,124 cycles.

The clock-edge test ran on the RTL with one seed, and not on a netlist.
Its make targets use the simulator. One Verilator build by hand of the same
file list, on the RTL with the bank gates, gave the same counts for every
macro and ``CLOCK EDGES PASS``, with 136,103 cycles after reset against
136,102. It was not run in Verilator on the bad input or the mutants. ``make
checks`` and ``make check-cases`` now include the test and its bad input,
but were not run as a whole, because their other checks need a layout.
``make xcheck-rtl`` passed on the RTL with the bank gates. No power figure
was taken.
