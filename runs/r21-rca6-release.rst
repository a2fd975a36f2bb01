=============================
R21: release runs of rca6
=============================

1. Runs
=======

``rca6`` was built and signed off from a clean clone with the locked
limits beside it, with an empty HOME, at its pinned 4 threads and with
``-j 4`` for the sign-off command. The table gives the runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - ``clean12-build``
     - ``5778ba2``
     - ``make derivative-copy derivative-synth`` and ``make LEVEL=rca6 gds
       handoff``
     - final DEF ``2413a608``, the layout of ``so-rca6-p4`` (R19); LEF equal
       to the committed one, Liberty views not, so they were committed
       (``90f1718``); 19 min
   * - ``clean12``
     - ``90f1718`` (the same clone)
     - ``make signoff-rca6 SIGNOFF_FLAGS="--record -j 4"``
     - ``SIGNOFF FAIL rca6``: 29 passed, failed ``goals`` on
       ``power_mw``; wrote the 14 rows of ``rca6``; own checks passed
   * - ``clean13``
     - ``fff0297`` (the same clone)
     - ``make signoff-rca6 SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF FAIL rca6``: 30 passed, record compared, failed only
       ``goals`` on ``power_mw``, which is open; own checks passed

The last lines of ``clean13`` were::

    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 53.12 (at most 53.1)
    PASS  faults       9 of 9 items passed, 393 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL rca6 (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels

2. Figures
==========

The table gives the figures that ``clean12`` wrote to ``runs/signoff.csv``
beside those of release 1.2.1 (``so-wc-record``). ``clean13`` read each
within its bound.

==============================  ==================  ===============
Figure                          ``rca-wake-cause``  ``rca6``
==============================  ==================  ===============
bench_decision_latency_cycles   3,124               2,102
synth_cells                     66,039              77,155
die_area_um2                    47,703.4            51,443.5
core_area_um2                   46,707.3            50,408.9
cell_area_um2                   11,875.7            13,587.2
wire_length_um                  763,530             810,268
power_mw                        51.9383             53.1196
setup_slack_ns                  0.026332            0.042169
hold_slack_ns                   0.017219            0.020328
timed_endpoints                 71,520              79,458
excepted_endpoints              32,480              35,668
exceptions                      11                  11
==============================  ==================  ===============

IR drop read 1.19% (8.33 mV) on VDD and 1.16% (8.1 mV) on VSS, both at
store bank 2. Coverage was 99.5% of lines and 98.7% of branches, the
mutants of the default draw 100% and 90% (18 of 20 in control logic), and
all nine planted faults were caught.

3. Power
========

``make power-breakdown`` on the power report of ``clean12`` gave the
totals below, in mW.

==================  ======  ========  =========  =======  ======
Kind                 Cells  Internal  Switching  Leakage   Total
==================  ======  ========  =========  =======  ======
SRAM macro               7     4.175      0.035    0.902   5.112
flip-flop            15725     7.799      0.391    0.043   8.233
clock gate              39     0.018      0.006    0.000   0.024
clock buffer           994     1.422      2.312    0.000   3.734
hold/repair buffer   18483     0.215      0.556    0.020   0.791
other logic          59975     0.892      1.272    0.061   2.226
SRAM estimate            7                                33.000
Total               214704    14.521      4.571    1.027  53.120
==================  ======  ========  =========  =======  ======

The figure is 0.02 mW over the goal after the three measures of R19,
section 3, and ``rca6:goals:power_mw`` stands in ``signoff/pending``. The
energy per decision is 153.3 nJ for ``rca6`` (53.12 mW, 3,231.4 cycles a
decision, 893 ps) against 197.3 nJ for release 1.2.1 of ``rca`` (51.94 mW,
4,253.2 cycles, ``so-wc-record``), by the rule of R18, section 6.

4. Own checks
=============

``make signoff-rca6`` ran the own checks on the final netlist after each
sign-off. In ``clean12`` every one passed::

    XCHECK PASS: no unknown output after 8 reset cycles
    SCAN PASS: 16 chains shift their patterns
    VT SHARE PASS: SLVT 8.36% of 95216 cells, limit 28%
    CLOCK EDGES PASS

The clock figures on sign-off's extraction gave the insertion delays
below, in ps (earliest, mean, latest), with 994 tree cells (175 BUFx12f,
717 BUFx8, 102 BUFx4) and 26,335.6 um of clock wire.

=====  ===========  =====  ===================  ===================
Clock  Sinks        Count  SS                   FF
=====  ===========  =====  ===================  ===================
clk    registers    13905  382.7, 459.4, 471.1  204.1, 242.3, 252.3
clk    clock gates  20     181.9, 301.2, 378.2  96.5, 160.1, 203.2
clk    SRAMs        7      394.2, 463.1, 470.5  206.5, 242.4, 246.8
hclk   registers    1648   295.9, 353.1, 359.8  155.6, 186.6, 191.7
hclk   clock gates  19     102.0, 237.1, 278.4  52.9, 128.0, 149.2
=====  ===========  =====  ===================  ===================

5. Chip-level trial
===================

``make LEVEL=rca6 chip-trial`` (``trial11``, commit ``656b9ce``, 24 min)
ran the trial of R20 on the views of the layout of record beside
``rca``'s::

    routing violations: 0
    unrouted nets: 0
    PASS: 280 stand-in cells in the quarter of rca6, 140 store pins routed
    cells: 333 cells are held by two blocks' GDS, and each is the same in both
    PASS: the trial adds no DRC marker, and the 185 markers in the window are the block's own

6. Not run or open
==================

- The power goal is missed by 0.02 mW, so ``rca6`` is not signed off
  under the release bars.
- The two survivors of the default draw are mutant 90 (lane 4's clock
  gate held open outside reset) and mutant 93 (the configuration capture
  gate held open, the function of ``rca``'s mutant 92). A clock-edge run
  on mutant 90 failed as it must (37,550 edges without work in lane 4),
  but that run is not yet a make target of the project. The proof of
  mutant 92 was not run on ``rca6``'s copy.
