===================================================
S02: surviving mutants and the configuration edges
===================================================

1. Survivors
============

Two control mutants of the sign-off mutant check survived the bench in
``whole3``, and both stood only on an argument in S01. Each is kept as a
patch on a copy of the RTL (``tests/mutants/m092.patch`` and
``tests/mutants/m110.patch``), so that it can be simulated and proved
without touching ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect in the RTL
   * - 92
     - ``!dst_reset_n`` stuck at 1 in the capture gate of ``u_cfg_xfer``
     - ``config_held`` follows the held word one clk edge after the
       fabric loads it, instead of at the capture 2 to 3 cycles later
   * - 110
     - The first six terms of the enable of ``u_cg_decision`` stuck at 1
     - The decision unit is clocked in every cycle

2. Mutant 92 and the interface
==============================

The core copies ``config_held`` into its active configuration only at an
accepted ``pkt_start`` and during its own reset. The mutant can therefore
show at a port only through a ``pkt_start`` accepted between the load of
the held word and its capture. The held word is loaded in four cases:

- After the data phase of a ``COMMIT`` write, or for a held commit when
  the transfer in flight ends. The Warwickite-RCA interface
  specification, section 3.3 (Configuration during a packet), lets a
  ``pkt_start`` within 16 clk plus 8 hclk cycles of the commit's data
  phase use either configuration, and both the load and the capture fall
  inside that window. In a simulator run of ``test=config`` (seed 1) with
  a probe on the handshake's update pulse, the capture came 6.6 ns after
  the start of the data phase, against a window of 34.3 ns. The probe was
  not kept.
- While the core is not ready, when no ``pkt_start`` is accepted
  (section 2 of the same document).
- After a fabric reset, with the defaults. Section 5.3 says that a fabric
  reset sends the defaults but gives no arrival time.
- Once more after the first transfer that follows a core reset, while
  ``CORE_READY`` crosses to the fabric. That transfer carries the current
  register values, and section 5.3 does not fix when they are read.

The last two cases rest on the interface leaving their timing open, not on
a stated window. Note that the mutant also samples the held word across
the clock boundary in every cycle, which no RTL simulation can show.

The equivalence tool was not run on mutant 92. The mutant differs at the
ports by construction, inside the window above, and the tool takes no
window of the interface as a constraint. The bench was instead given
checks at each edge that the interface does fix (section 3), and the
mutant passes all of them.

3. Bench checks
===============

The ``config`` run now ends with two rounds of four packets. Under
``wake_period`` 1 every decision is a forced wake. Under 0 none is while
the store is complete and no write falls in the passes, as in these
packets, so ``dec_wake`` shows which configuration a packet used. The rounds swap the
old and new configuration. The checks are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
   * - Packet after register writes without a commit
     - Old configuration
   * - ``pkt_start`` in the last clk cycle that ends before the ``COMMIT``
       data phase begins
     - Old configuration
   * - Packet after the transfer has arrived
     - New configuration
   * - ``pkt_start`` in the first clk cycle that ends at or after 16 clk
       plus 8 hclk cycles from the end of the data phase
     - New configuration

The bound is counted from the end of the data phase, the later of the two
readings, so that both readings require the new configuration there. The
bench's own window for other commits keeps its 5 ns of margin.

The decision outputs were already checked in every cycle between
decisions, but not during a core reset or in the 5 guard cycles after it.
A new check requires them to keep the last decision or read zero while
``rst_n`` is low, and to read zero with ``dec_valid`` low in the first 6
cycles after a reset of 3 or more edges. The internal reset is synchronous
and two edges late, so shorter resets are not judged. Decisions are still
judged only after the first core reset.

Each new check was run on a bad input with ``make mutant-bench-cases``,
which applies a patch to a copy of the RTL and runs one run of the bench
in the simulator. Every run failed with the check's own message.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First message of the new check
   * - ``bad_config_uncommitted``: every register write is sent
     - ``config``
     - dec_wake of the packet after register writes without a commit:
       expected 1, got 0
   * - ``bad_config_follows``: the active configuration follows every
       transfer
     - ``config``
     - dec_wake of the packet started just before the COMMIT data phase:
       expected 1, got 0
   * - ``bad_config_slow``: the transfer arrives 36 clk cycles late
     - ``config``
     - dec_wake of the packet started at the arrival bound of its
       transfer: expected 1, got 0
   * - ``bad_port_reset``: ``dec_chains`` resets to 1111
     - ``config``
     - decision port not zero 0 cycles after a core reset
   * - ``bad_port_reset``
     - ``core_reset``
     - decision outputs neither held nor zero during a core reset

The slow transfer was missed by the bench before this change. Its first
mismatch is the decision of the packet started at the bound. All 12 runs
pass in the simulator on the RTL and on both survivors.

4. Mutant 110 and the equivalence tool
======================================

The registers that load without the gate are ``above1``, ``above2``,
``map_subset`` and ``map_last``, which are read only while ``map_valid``
is high and are reloaded at the first enabled edge before it rises, and
``dec_valid``, which equals its twin ``decided``. Every other register of
the unit loads only under a term of the enable. A proof has to find that
conditional relation, and none of the jobs below found it. The table
lists each job with its verdict and wall time. The first two compared the
synthesized mutant of the whole block with the reference of the block's
RTL, clocks ``clk`` and ``hclk``, ``scan_en`` held at 0. The others
compared the mutated ``rca_decision`` alone with the reference of the
unit's RTL, clock ``clk``, from 2 cycles of ``reset_n`` low.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Time
   * - Block, no reset named
     - exit 2, no relation between the registers
     - 108 s
   * - Block, ``rst_n`` and ``hresetn`` low for 4 cycles
     - exit 2, budget used up
     - 1,208 s
   * - Unit
     - exit 2, budget used up
     - 682 s
   * - Unit, unreset registers chosen after the reset
     - exit 2, budget used up
     - 836 s
   * - Unit, as above, clock gates read as enables
     - exit 2, budget used up
     - 556 s
   * - ``make mutant-proof MUTANT=m110 MUTANT_WALL=900 CHECK_THREADS=4``
     - exit 2, budget used up
     - 735 s
   * - ``make mutant-proof-case CHECK_THREADS=4`` (``gate_short``)
     - exit 1, ``dec_valid`` differs
     - 3 s

The committed target stopped undecided when its search for a relation
between the registers used up its share of the budget, and its control, a
decision gate that closes one cycle early, ended non-equivalent on
``dec_valid``. The tool's own lines of both runs are kept with the tool
files in ``tools/``.

No counterexample was found either, so there is no bench test to add.

Open tools were then tried on a scratch miter of the two units in the
build folder, which was not kept. SymbiYosys with ``abc pdr`` reported 5 of
the 16 output assertions proved when its time limit of 1,500 s stopped it. SymbiYosys
with k-induction to depth 10, with the relation above written as
assertions, passed the base case and failed induction. In its trace the named
registers of both units agreed while ``dec_chains`` did not, which points
to state added by the multi-clock model, and this was not pursued. Mutant 110 is therefore still not
proved equivalent and stays a survivor on the argument above.

5. Sign-off runs
================

Run ``mutants1`` was ``signoff run signoff/rca.toml --only
bench,coverage,mutants -j 4`` on commit ``a42a299``. Run ``gatesim1`` was
``--only gatesim -j 4`` on the final netlist of ``route_run16`` with the
same bench. The table compares them with ``whole3``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``whole3``
     - ``mutants1`` and ``gatesim1``
   * - bench
     - 16 of 16
     - 16 of 16, 286 s
   * - gatesim
     - pass
     - 24 of 24, 619 s
   * - Coverage, lines and branches
     - 99.5% and 98.7%
     - 99.5% and 98.7%
   * - Mutants, all modules (at least 85%)
     - 100%
     - 100%, 30 of 30
   * - Mutants, control logic (at least 70%)
     - 90%, survivors 92 and 110
     - 90%, 18 of 20, survivors 92 and 110, 1 set aside
   * - Mutant check time
     - not recorded here
     - 738 s

The sign-off command set aside mutant 109 by its own rule, without proof,
and drew another in its place. No other check was run.
