===========================================
S01: source checks, coverage and mutants
===========================================

The sign-off command's source checks (lock, design, bench, coverage and
mutants) were run on the RTL and bench after the bench's first faults were
fixed.

The first run, on commit b9f0d37, passed lock, design, bench (all twelve
runs) and coverage, and stopped in the mutant check before any mutant was
drawn:

::

   ERROR mutants      0 of 1 items passed, 157 s
     error run: with no mutant on, run test=workload of rca_tb does not pass
     on the RTL as Yosys reads it: decision 1: chains 1111 mcs 0 streams 0
     wake 1, expected chains 1111 mcs 5 streams 1 wake 1

Each unit's RTL was then simulated against the Verilog that Yosys writes of
it, under random stimulus. Only the estimator differed, from cycle 17 on
its factor codes. The factor write used a part-select at a variable
position, which the written Verilog turns into a select that starts below
bit 0, so only the first code was ever written and every hypothesis sum
came out zero. Each code is now formed per chain and written at a constant
position under a compare (commit 901ff43). Function is
unchanged: the old and new estimator agreed over 200,000 random cycles,
and all twelve runs pass on both readings.

The second run passed every check it ran:

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - bench
     - 16 of 16
     - 16 of 16
   * - coverage (lines, branches)
     - pass
     - pass
   * - mutants, all modules (bar 26 of 30)
     - not drawn
     - pass, 1 survivor
   * - mutants, control logic (bar 14 of 20)
     - not drawn
     - pass, 2 survivors

The survivors were a faded saved kind of one chain and subchannel
(``u_estimator.saved_kind[25]``), the configuration handshake's clock
gate no longer held open during the core reset, and the decision unit's
clock-gate enable stuck at 1. They go to the bench as cases for sharper
tests. The mutant check took 574 s on 6 cores.

The bench was then sharpened. The faded-record check now covers all 32
chain and subchannel records and catches survivor 16 on a hand-mutated
copy of the RTL. The other two are judged undetectable from the ports:
survivor 92 leaves the configuration gate always open, so the captured
word follows the held data only in a window where the interface allows
either configuration, and survivor 110 only keeps the decision unit's
clock running, while every register behind that gate holds or reloads
the same value. No formal proof was made of either argument, so both stay
listed as survivors.
