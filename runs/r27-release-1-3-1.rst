=========================================
R27: release runs of release 1.3.1
=========================================

Release 1.3.1 was built and signed off from clean clones of the release
commits with the locked limits beside them, at the pinned thread counts (8
for ``rca``, 4 for ``rca6``), with an empty HOME and ``-j 4`` for the
sign-off command. Both clones ran side by side.

1. Runs
=======

The table gives the runs, in the order in which they ran in each clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - ``clean14``
     - ``2c81224``
     - ``make signoff-wake-cause SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca-wake-cause``: 32 passed, record compared, final
       DEF ``025bbc8c``, own checks passed, 99 min
   * - ``clean15``
     - ``2c81224`` (the same clone)
     - ``make signoff SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca``: 31 passed, record compared, final DEF
       ``49f3bebe``, own checks passed, 63 min
   * - ``clean16``
     - ``2c81224``
     - ``make signoff-rca6 SIGNOFF_FLAGS="--record -j 4"``
     - ``SIGNOFF PASS rca6``: 30 passed, record written, final DEF
       ``3731f7ab``, own checks passed, 103 min
   * - ``clean17``
     - ``092be83`` (the same clone, with the rows of ``clean16``
       committed)
     - ``make signoff-rca6 SIGNOFF_FLAGS="--release -j 4"``
     - ``SIGNOFF PASS rca6``: 31 passed, record compared, nothing
       pending, own checks passed, 69 min
   * - ``trial12``
     - ``092be83``, a third clone with the build folders of ``clean16``
       and ``rca``'s GDS of ``clean14``
     - ``make LEVEL=rca6 chip-trial``
     - passed: 140 store pins routed, no routing violation, no DRC marker added, 25 min

``clean16`` rebuilt the final DEF of run ``rca6_p6`` with the same
SHA-256 (``3731f7ab...``), and its hand-off views equal to those committed
at ``80ad879`` (``PASS rebuilt``). ``clean14`` and ``clean15`` rebuilt
``rca``'s final DEFs of releases 1.2 and 1.2.1 byte for byte
(``49f3bebe...`` and ``025bbc8c...``), so the per-level settings of this
release left ``rca`` as it was.

The last lines of ``clean17`` were::

    PASS  mutants      2 of 2 items passed, 3401 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 423 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rca6: 31 passed; not applicable: frozen, antenna, levels

Its goals read 2,102 cycles (at most 2,144), a die of 51,443 um2 (51,443
to 51,444), 52.584 mW (at most 53.1) and +25.306 ps (at least +20).

2. Figures
==========

``clean16`` wrote the rows below to ``runs/signoff.csv``, beside those of
release 1.3 (``clean12``). The rows of ``rca`` and ``rca-wake-cause`` did
not change, and ``clean14``, ``clean15`` and ``clean17`` read each row of
their level within its bound.

==============================  ====================  ====================
Figure                          1.3, ``clean12``      1.3.1, ``clean16``
==============================  ====================  ====================
bench_decision_latency_cycles   2,102                 2,102
synth_cells                     77,155                75,848
die_area_um2                    51,443.5              51,443.5
core_area_um2                   50,408.9              50,408.9
cell_area_um2                   13,587.2              13,497.1
wire_length_um                  810,268               811,038
power_mw                        53.1196               52.5839
setup_slack_ns                  0.042169              0.025306
hold_slack_ns                   0.020328              0.019951
timed_endpoints                 79,458                79,461
excepted_endpoints              35,668                35,670
exceptions                      11                    11
==============================  ====================  ====================

The timed endpoints rose by 3 and the excepted endpoints by 2, and these
were not traced to their registers.

``clean17`` read IR drops of 1.19% (8.31 mV) on VDD and 1.15% (8.08 mV)
on VSS, both at store bank 2, coverage of 99.5% of lines and 98.7% of
branches, and the default draw's mutants at 100% and 90% (18 of 20 in
control logic, survivors 90 and 93, as in R25). All nine planted faults
were caught. ``make power-breakdown`` on its power report gave the rows
of R22 for ``rca6_p6`` again (52.584 mW, the tree 744 cells and
3.710 mW).

3. Own checks
=============

``make signoff-rca6`` ran the own checks on the final netlist after the
sign-off. In ``clean16`` every one passed::

    XCHECK PASS: no unknown output after 8 reset cycles
    SCAN PASS: 16 chains shift their patterns
    VT SHARE PASS: SLVT 3.68% of 93085 cells, limit 28%
    CLOCK EDGES PASS

The SLVT share fell from 8.36% to 3.68% with the threshold recovery. The
clock figures on sign-off's extraction gave the insertion delays below, in
ps (earliest, mean, latest), with 744 tree cells (617 BUFx12f, 70 BUFx8,
57 BUFx4) and 26,326.5 um of clock wire.

=====  ===========  =====  ===================  ===================
Clock  Sinks        Count  SS                   FF
=====  ===========  =====  ===================  ===================
clk    registers    13905  358.6, 433.7, 452.7  187.3, 228.1, 240.4
clk    clock gates  21     172.8, 281.7, 363.1  93.2, 149.7, 194.2
clk    SRAMs        7      381.6, 446.1, 449.3  200.7, 235.8, 240.0
hclk   registers    1648   250.4, 303.7, 308.9  131.6, 160.5, 166.3
hclk   clock gates  19     92.4, 193.5, 234.7   47.8, 104.8, 125.2
=====  ===========  =====  ===================  ===================

The mean arrival at ``clk``'s registers is 25.7 ps earlier than in release
1.3 (459.4 ps), and the clock gates count 21 with the stream gate.

4. Chip-level trial
===================

``trial12`` ran ``make LEVEL=rca6 chip-trial`` in a third clone of
``092be83``, with the build folders of ``clean16`` and ``rca``'s GDS of
``clean14`` copied in, so that nothing was built again (25 min). It
passed::

    routing violations: 0
    unrouted nets: 0
    wiring faults: 0
    PASS: 280 stand-in cells in the quarter of rca6, 140 store pins routed
    cells: 324 cells are held by two blocks' GDS, and each is the same in both
    PASS: the trial adds no DRC marker, and the 184 markers in the window are the block's own

``trial11`` on the views of release 1.3 gave 333 shared cells and 185
markers of the block's own (R21). The markers are of M4 and M5 spacing
rules in the block's margin, none in the quarter.

In the same clone ``make LEVEL=rca6 routed-picture`` drew
``doc/figures/rca6_routed.png`` from the final DEF. ``make LEVEL=rca6
picture`` was run as well, and its placed picture was not committed, since
run record R17 shows the placed picture of release 1.3.

5. Not run
==========

- The floorplan check (``make LEVEL=rca6 check-floorplan``) was not run
  on the new placement before the release runs, and sign-off does not run
  it. Run ``ciB`` (``.ci/run`` on a clean clone of ``04bd545``) found that
  it fails on one rule: legalization put ``spare_9_0_flop2`` 3.19 um from
  the rest of its group at the south edge, against 3 um. The placed DEF of
  ``ciB`` has the same SHA-256 as that of ``clean16``. The miss is listed
  in the README, and ``scripts/ci.sh`` requires exactly that failure.
- The record of ``rca``'s levels was not written again. ``clean14`` and
  ``clean15`` compared their runs with the rows of release 1.2.1.
- ``trial12`` used build folders copied from ``clean16`` and ``clean14``
  into a third clone, not a build of its own.
- No flat timing of either block inside the chip was run.
