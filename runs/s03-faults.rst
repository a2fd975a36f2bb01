=====================================
S03: planted faults
=====================================

1. Faults
=========

The sign-off command's faults check plants each ``[[fault]]`` of the
sign-off configuration in a copy of the project and requires a named
check to fail that passes on a clean copy. Before this run the
configuration had no fault, so run ``whole3`` reported the check as not
applicable. Six faults now plant the serious cases of the design review in
the RTL, and one damages the final netlist for the scan shift check.

The table lists each fault, the review case that it reopens and what it
changes.

.. list-table::
   :header-rows: 1

   * - Fault
     - Review case
     - Change
   * - ``det_clamp_removed``
     - R1
     - The lane takes the cross term A B - C^2 - D^2 without the clamp at
       zero, so a negative term wraps and the determinant saturates.
   * - ``lane_ignores_stall``
     - Specification, section 5
     - The last lane takes every cycle from the first to the last tone
       group of its pass, so it sums the bubble of a store stall that the
       front end and the other lanes skip.
   * - ``fill_wake_removed``
     - S2
     - An incomplete store no longer forces a wake.
   * - ``first_wake_removed``
     - R2, S2
     - The first decision after a core reset is no longer a forced wake.
   * - ``decision_gate_in_reset``
     - R2
     - The decision unit's clock gate is no longer held open during the
       core reset.
   * - ``per_term_saturation``
     - S5, V1
     - The shared exponent is fixed at 0, and each Gram term is rounded
       and saturated to 16 bits on its own.
   * - ``gate_test_enable_cut``
     - Specification, section 9
     - The SE pin of the estimator's datapath clock gate
       (``u_estimator.u_cg_datapath``) is tied to 0 in the final netlist.

The RTL faults are patches under ``tests/faults/``, and the bench is run
on the patched sources. The netlist fault is made by
``tests/faults/cut_test_enable.py``, which replaces the final netlist of
the copy by one with the cut pin, and its command is ``make scan-shift``
on that netlist.

2. Results
==========

Run ``faults3`` was ``signoff run signoff/rca.toml --only faults -j 4`` on
commit ``4465294``, with the final netlist of ``route_run16``. The table
gives the check named for each fault and the first failure that it
reported.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - First failure
   * - ``det_clamp_removed``
     - ``bench:run/test=extremes``
     - decision 4: chains 0011 mcs 13 streams 1, expected mcs 7 streams 0
   * - ``lane_ignores_stall``
     - ``bench:run/test=contention``
     - HYP1_3: expected 596884, got 597432
   * - ``fill_wake_removed``
     - ``bench:run/test=core_reset``
     - decision 2: chains 0111 wake 0, expected chains 1111 wake 1
   * - ``first_wake_removed``
     - ``bench:run/test=core_reset``
     - decision 1: chains 0111 wake 0, expected chains 1111 wake 1
   * - ``decision_gate_in_reset``
     - ``bench:run/test=core_reset``
     - decision 1: chains 0111 wake 0, expected chains 1111 wake 1
   * - ``per_term_saturation``
     - ``bench:run/test=extremes``
     - decision 7: chains 0011 mcs 13 streams 1, expected streams 0
   * - ``gate_test_enable_cut``
     - ``make scan-shift``, prints ``SCAN FAIL``
     - 1,677 mismatches, in chains 3, 4 and 6

The verdict was::

    PASS  faults       7 of 7 items passed, 353 s

The scan shift check passed on the clean copy with all 16 chains
shifting their patterns. On the damaged netlist it reported::

    SCAN chain  3  clk    879 flops  1990 bits compared  119 mismatches
    SCAN chain  4  clk    879 flops  1990 bits compared  1305 mismatches
    SCAN chain  6  clk    879 flops  1990 bits compared  253 mismatches
    SCAN FAIL: 1677 mismatches

Runs ``faults1`` and ``faults2`` had the same result on the first six
faults, before ``decision_gate_in_reset`` was added.

The table compares the check before and after.

.. list-table::
   :header-rows: 1

   * - Run
     - Faults
     - Result
   * - ``whole3``
     - none
     - not applicable
   * - ``faults3``
     - 7
     - 7 caught

Before the configuration was written, each RTL patch was simulated by hand
against all twelve bench runs. Every run passed on the clean sources. The
table shows which runs failed with each patch.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing runs
   * - ``det_clamp_removed``
     - all but ``ahb``
   * - ``lane_ignores_stall``
     - ``contention``
   * - ``fill_wake_removed``
     - ``core_reset``, ``baseline``
   * - ``first_wake_removed``
     - all twelve
   * - ``decision_gate_in_reset``
     - ``core_reset``, ``baseline``
   * - ``per_term_saturation``
     - ``extremes``

3. Limits of the run
====================

The bench caught every fault, so no test was added. Two faults are caught
by one run only: the stall of one lane by ``contention``, through the sums
of subsets 3 and 7 in the status registers, and the per-term saturation
by ``extremes``. The RTL faults were simulated on the RTL only, not
synthesized or taken to a netlist. The netlist fault cuts one of the 29
clock gates, and the synthesized netlist was not damaged in the same way.
