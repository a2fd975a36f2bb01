==========================================================
R15: release 1.2.1, WAKE_CAUSE as a metal-only change
==========================================================

Release 1.2.1 adds ``WAKE_CAUSE`` to ``LAST[14:10]`` (interface
specification, section 5.4) on the routed layout of release 1.2
(``route_run27``, final DEF ``49f3bebe``, commit ``ecbb490``), wired in
metal from the spare cells that this layout holds. The plan is the
architecture's section 10.4, and the review cases are R22 and R24 of the
design review, section 4. The RTL, model and testbench of release 1.2 stay
as released. The change's own versions are the patches in
``eco/wake_cause/``, which ``make eco-copy`` applies to a copy under
``build/eco/wake_cause/``.

1. Runs
=======

The change runs name the variant ``change_wake_cause`` of the flow. Each
started from the base's final database.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Result
   * - ``wc1``
     - touched nets rerouted with the detailed router's top layer at M4
     - 166,056 violations: the router reports every wire above its top
       layer, in every net
   * - ``wc2``
     - touched nets with global routing guides on M2 to M4, all layers
       open to the detailed router
     - did not converge: 5 violations after the first pass, about 180
       after each later one, all between untouched nets around the
       repeaters at x = 100 to 140 um, y = 40 to 60 um, which the router
       had ripped up and could not route again
   * - ``wc3``
     - every untouched net held as special shapes in a scratch session,
       touched nets routed on M2 to M4, their wires spliced back
     - no violation (8 s of routing), guards passed, final DEF
       ``025bbc8c``
   * - ``so-wc1``
     - ``signoff run signoff/rca_wake_cause.toml -j 4`` on ``wc3``
     - see section 7

2. Patch and copy (R22)
=======================

``eco/wake_cause/rtl.patch`` adds five cause registers to the decision
unit (``last_cause``), loaded with the decision from the five terms of the
forced wake before ``first`` and the packet counter clear, five bits at
the top of the status word (``STATUS_WIDTH`` 611, so the crossing's
existing bits keep their indices), and the field in the read multiplexer
of ``LAST``. ``model.patch`` gives the reference model the same field, and
``tb.patch`` checks it against the model on every decision of every run,
with ``LAST[15]`` at 0 and the field at 0 after a core reset until the
first decision.

The patched testbench fails on the released RTL, as it must::

    MISMATCH at 4831.564 ns: LAST.WAKE_CAUSE of decision 1: expected 00001,
    got 00000 (LAST[14:10], mask 11111)

The patched RTL synthesised with the release's script (``make
eco-synth``) has 66,046 cells against 65,430, with the 15 new registers
``u_decision.last_cause[0..4]``, ``u_stat_xfer.held[606..610]`` and
``u_stat_xfer.dst_data[606..610]`` and none removed. About 60 of the 616
cells lie in the units that the patch touches. The rest is synthesis
choosing other structures in the lanes and the Gram front end. This
netlist is the change's ``files.synth``, and sign-off's equivalence check
compares the changed layout with it.

The review case's runs both passed:

==============================  ================================  =======================================
Run                             Configuration                     Result
==============================  ================================  =======================================
``so-r22-base``                 ``signoff/rca.toml``              lock 3/3, design 14/14, bench 16/16
``so-source``                   ``signoff/rca_wake_cause.toml``   lock 2/2, design 14/14, bench 16/16
==============================  ================================  =======================================

Both were ``--only lock,design,bench -j 4``. The base keeps its released
testbench, and the change's configuration runs the patched one on the
patched copy. ``make ci`` runs the second as its step
``eco-source-checks``.

3. Assignment
=============

``scripts/wake_cause_change.py`` reads the base's final DEF, finds the
nets that carry each condition by simulating the routed netlist over 4,096
random patterns, and assigns the change to the spares. The table of every
cell, spare, connection and distance is generated into
``doc/generated/wake_cause_assignment.rst``. The change takes 15 flops,
52 gates and 18 repeaters, each within 25.4 um of what it joins, against
the 30 um bound.

The assignment differs from the trial of release 1.2 (R12, section 4) in
three ways:

- Every new flop holds the polarity of its RTL register. A cause register
  loads ``NOR(!reset_n, deciding ? !cause : QN)``, a held bit takes its
  cause register's QN through an inverter, and a destination bit loads
  ``NOR(fabric reset, held QN)``. The equivalence check then pairs each
  flop with its RTL register directly.
- Only nets routed on M1 to M4 and on no port are tapped or rerouted. The
  terms of ``pass_write`` and ``store_complete`` reach the decision unit on
  M5 and above, so they are tapped beside the sequencer and the store and
  brought over by new nets of 188 and 199 um with three repeaters each. No
  net on those layers carries "no usable subset", so the AND5 gate that
  drives it is copied from its inputs (four AO21 gates used as AND gates).
- Each cause keeps its own select and reset inverters, so that its cells
  stay together.

Each new flop joins the chain ahead of a flop on its own clock leaf
(section 5). With the spares over the decision unit taken away (``make
check-wake-cause-assignment``), the script fails, with ``cause_4`` 33.8 um
from the decision unit's registers.

4. Wiring
=========

The change touches 180 nets. 85 are new and 95 existed: 8 clock leaves
(four of the decision unit's gate, two of the held word's and two of the
capture gate's), 9 scan enable nets, the scan links that the new flops
break into, the tie nets of the used spares, the 5 ``hrdata`` inputs and
the tapped condition nets. In ``wc2`` the detailed router ripped up untouched
neighbours of the new wires and left about 180 violations among them, in
every iteration. ``flow/change_held.tcl`` therefore reads the edited
design (the base with the edits, and the touched nets without wires) in a
scratch session, turns each of the other 87,699 nets into a special net
whose 1,569,257 wire and via shapes are special shapes, and routes the 180
touched nets with guides on M2 to M4. ``scripts/splice_def.py`` copies
their routed statements into the edited design, and
``flow/change_finish.tcl`` reads it, counts opens, restores the
``dont_touch`` flags that a DEF does not carry, and saves it for the flow's
final steps.

The guards of the change stage passed::

    cells compared: 189081, nets touched: 180, nets changed: 180
    layers of their wires: M1 M2 M3 M4
    CHANGE GUARD PASS

The untouched nets' statements are the same text in both final DEFs. The
touched nets use M1 to M4 and the vias VIA12, VIA23 and VIA34, so the
changed masks are M1 to M4 and V1 to V3. V4 to M9 are unchanged, and the
change's ``[frozen]`` table holds them (section 7). The change's final DEF
has the SHA-256
``025bbc8c84de64f3867f7ecdc85869ac6617706acff74ab9c7b8f80d5065840a`` and
its GDS ``0aaf1a47619e646f7739f94ee6e79cd62d8823e0758bee4f85457b8336786628``.

Figures 1 and 2 show where the change runs. The touched nets are drawn in
yellow over the other wires in grey, and every used spare is marked in
cyan. The cause registers stand in two groups over the decision unit at
the south edge, and the held and destination bits over the status crossing
about 30 and 55 um north of them. The cause bits run north to the held
bits in two columns, and the destination bits run west to the read
multiplexer beside the register file over two repeaters each. The taps
beside the sequencer and the store reach the decision unit along the
south of the L over three repeaters each.

.. figure:: ../doc/figures/rca_wake_cause_change.png

   Figure 1. The change on the layout of ``wc3``

.. figure:: ../doc/figures/rca_wake_cause_change_region.png

   Figure 2. The region of the 15 new flops

Both figures were made by ``make change-picture`` with commit ``225262c``
from the final DEF of ``wc3`` (``025bbc8c``). The rule reads the touched
nets from the change stage and the used spares from the assignment table,
and saves no picture unless it finds exactly 180 nets and 15 flops, 52
gates and 18 repeaters in the layout. With an empty list of nets it
stopped with ``CHANGE PICTURE FAIL: 0 touched nets, expected 180``, and
``make check-change-picture`` runs that case and a table without its last
spare.

5. Timing
=========

The change stage times the base and the change on their own extractions,
which equal sign-off's, in a session for each mode and corner. Figures
are in ps.

========  ==============  ==============  =============  =============
View      Setup, base     Setup, change   Hold, base     Hold, change
========  ==============  ==============  =============  =============
func SS   +26.3           +26.3           +44.2          +43.7
func FF   +210.7          +210.5          +17.2          +17.2
shift SS  +4929.6         +4929.5         +44.2          +43.7
shift FF  +5432.0         +5431.8         +17.2          +17.2
========  ==============  ==============  =============  =============

Through the touched nets, the worst setup slack at SS in ``func`` fell
from +102.7 to +88.9 ps (``u_decision._0826_``, an input of the copied
expiry term, which now drives two more pins), and the worst hold slack is
on the decision unit's clock leaf 40 at SS (+44.2 to +43.7 ps) and the
capture gate's leaf 24 at FF (+21.4 to +21.3 ps). No path needed a repair,
so no spare was spent on one.

The clock figures of both layouts on sign-off's extraction are in run
record R14. The new flops move the arrival of the registers on their own
eight leaves by +0.9 to +5.3 ps on average at SS, and no other register by
more than 0.9 ps.

6. Scan chains
==============

The change stage follows every chain from its ``scan_in`` port through SI
and QN, and through the buffers and inverter pairs on the links, to its
``scan_out`` port, and writes the chain report of the changed netlist
(``build/change/wake_cause/scan_chains.txt``). The five cause registers
and the five held bits join chains of ``clk`` through the decision unit
and the status crossing, and the five destination bits chain 15 of
``hclk``:

=====  ======  ==========  ==========
Chain  Clock   Release     Change
=====  ======  ==========  ==========
7      clk     879         883
8      clk     879         883
10     clk     879         881
15     hclk    821         826
=====  ======  ==========  ==========

No new flop is left off a chain. ``make check-wake-cause`` runs the scan
shift check on the changed netlist with these lengths (``SCAN PASS: 16
chains shift their patterns``) and again with the release's lengths, which
must fail (``SCAN FAIL: 2162 mismatches``).

7. Sign-off
===========

``so-wc1`` was ``signoff run signoff/rca_wake_cause.toml -j 4`` on
``wc3``, with the sources of commit ``44d5c65`` and the patched testbench
of commit ``0ca6e0b``. It passed 31 checks, antenna and levels were not
applicable, and the record check failed, because the configuration was
then named ``rca-wake-cause`` and ``runs/signoff.csv`` has rows only for
``rca``. The configuration now has the block's name, so that the record
check compares with release 1.2's rows without rewriting them, and
``--only record,power`` then passed (``so-wc1-record``). The main figures
against release 1.2's whole run:

==========================  =====================  =====================
Figure                      ``whole8``, 1.2        ``so-wc1``, 1.2.1
==========================  =====================  =====================
Setup slack, SS, ``func``   +26.296 ps             +26.332 ps
Hold slack, FF              +17.218 ps             +17.219 ps
Power, workload, TT         51.934 mW              51.938 mW
IR drop, VDD and VSS        1.572%, 1.33%          1.572%, 1.33%
Wire length                 761,465 um             763,530 um
Cells added, removed,       not judged             0, 0, 0, 0
moved, resized
Nets rerouted               not judged             180
Frozen layers V4 to M9      not judged             0 changes on each
Mutants, all and control    100%, 90%              100%, 90% (30 and 20
                                                   drawn on the patched
                                                   copy)
Lines and branches          99.2%, 98.3%           99.5%, 98.7%
Planted faults              8 of 8                 9 of 9
==========================  =====================  =====================

The equivalence check proved the changed netlist equal to the
resynthesised patch (6 of 6 items), the RTL check matched it to the
patched RTL (7 of 7, 1,603 of 42,722 compare points in the lanes resting
on random cycles), and the crossings check found the five new held bits
in the status crossing's qualified scheme. The faults are the change's
own ``wake_cause_swapped`` (two cause bits swapped in the patched decision
unit, caught by the workload run), release 1.2's seven RTL faults planted
on the patched copy, and the scan fault on the change's netlist with its
own chain report.

8. Mutants (R24)
================

Run record R13 answers each survivor of the second draw on release 1.2's
RTL (``so-mutants-seed2``) and mutant 110, with the runs that show each
answer. In short:

======  ========================================  =====================================
Mutant  Change                                    Answer
======  ========================================  =====================================
0       estimator datapath gate always open       clock-edge count (edges without work)
1       store write taken while not ready         test in the baseline run
6       status handshake's settle count recoded   proof by an open miter
19      lane exponent bit 1 stuck at 0            test in the extremes run
24      lane 1 gate's test enable inverted        clock-edge count
26      forced counter bit 8 stuck at 0           test in the decision run
31      bit 3 of pair 4's rate lost               test in the decision run
90      store completeness sampled at every read  test in the core reset run (R13)
100     lane 3's done flag never rises            clock-edge count (work without edges)
110     decision gate's enable held open          clock-edge count
======  ========================================  =====================================

Both draws on the patched copy meet the bars: the default draw
(``so-mutants-eco``) 100% and 90%, and the second draw
(``so-mutants-eco-seed2``) 90% and 90%, against 85% and 70%.

9. Clock figures
================

Run record R14 gives the clock figures of ``route_run27`` and of the
change on sign-off's extraction, and the cause of the 21.6 ps by which the
registers of ``clk`` arrive later than on ``route_run22``: the tree
builder placed the held word's clock gate 53 um from its registers once
the spares were in, that branch grew a level, and every other branch of
``clk`` was padded to match it. The change moves the mean arrival of each
clock and kind of sink by 0.1 ps or less.

10. Clean rebuild
=================

Both releases were built and signed off from clean clones with the locked
limits beside them, at 4 threads, with an empty HOME:

- ``clean6``, commit ``af3c0d6``: ``make gds handoff`` rebuilt release
  1.2's final DEF (``49f3bebe``) and hand-off views equal to the committed
  ones, and ``make signoff SIGNOFF_FLAGS="--release -j 4"`` gave ``SIGNOFF
  PASS`` with 31 checks passed, nothing open, the record within 2% of
  ``runs/signoff.csv``, and the own checks passed (four-state reset check
  on RTL and netlist, scan shift, SLVT share 13.05%, SRAM and logic-gate
  clock edges, clock figures).
- ``clean7``, commit ``5bab550`` (the same clone, pulled; the commits
  between change only the change's files and documents, none of which
  ``signoff/rca.toml`` reads): ``make signoff-wake-cause
  SIGNOFF_FLAGS="--release -j 4"`` made the change again with the same
  final DEF (``025bbc8c``), the patched copy and its synthesis, the
  change's hand-off views and its own checks (scan shift with the new
  lengths passed and failed as required with the release's, four-state
  reset check, SLVT share, the wiring's bad case), and
  the change's sign-off under ``--release`` gave ``SIGNOFF FAIL`` with 31
  checks passed and one item failed::

      FAIL  record       15 of 16 items passed, 0 s
              fail excepted_endpoints: 32480, recorded as 32430 (within 0.02)

The 15 new flops add 50 endpoints under exceptions (0.15%), and the
record check allows 0.02 on that figure. The change's configuration
compares with release 1.2's ``runs/signoff.csv`` and must not rewrite it,
so the command cannot serve this figure for a change that adds flops. The
item stood in ``signoff/pending`` with a ``tool:`` reason, and release
1.2.1 was not signed off under the release bars (section 12 records the
change and removes that row). Section 11 splits the 50
endpoints by flop, and no own check stands in for the item.
Every other figure of the record (15 of 16) lies within its bound of
release 1.2's.

Both releases were signed off again from clean clones after the record
of section 12. ``clean8`` (commit ``c93dcbf``) gave ``SIGNOFF PASS rca``
with 31 checks passed and the final DEF ``49f3bebe``. ``clean10`` (commit
``5778ba2``) made the change again with the same final DEF (``025bbc8c``)
and gave ``SIGNOFF PASS rca-wake-cause`` under ``--release`` with 32
checks passed, the record among them, nothing open, and the own checks
passed, in 88 min. ``clean11``, in the same clone, gave ``SIGNOFF PASS
rca`` under ``--release`` with 31 checks passed and the final DEF
``49f3bebe``. Release 1.2.1 is signed off by ``clean10``.

11. Excepted endpoints
======================

The record figure ``excepted_endpoints`` is 32,430 for release 1.2 and
32,480 for the change. ``make excepted-endpoints`` (``flow/endpoints.mk``)
lists the endpoints under each exception on both final DEFs and compares
them. ``scripts/excepted_endpoints.tcl`` opens a timer session for each mode
and corner (``func`` and ``shift``, SS and FF) with the constraints that
sign-off reads, keeps the file and line of each exception as the SDC is
read, and then searches the paths of each exception. A false path is taken
out for its search and set again, because the timer does not search it.
``scripts/excepted_difference.tcl`` counts the endpoints, compares the
counts with both figures and writes the table below. The runs were ``ee1``
(``make excepted-endpoints``) and ``ee1-cases`` (``make
check-excepted-endpoints``), with the scripts of commit ``0b382cb``,
on the final DEFs ``49f3bebe`` (``route_run27``) and ``025bbc8c``
(``wc3``) that ``make wake-cause`` rebuilt.

11.1 Counting
-------------

An endpoint counts once for each check that an exception covers in each
mode. Release 1.2 then has 1,132 endpoints in ``func`` and 15,083 in
``shift`` for each check, and (1,132 + 15,083) x 2 = 32,430, which is the
figure that sign-off recorded. R06 gives 16,209 x 2 = 32,418 for
``route_run16``. ``route_run27`` has one more endpoint from ``clk`` to
``hclk`` and five more from ``hclk`` to ``clk``, all in ``shift``.

The factor two is setup plus hold, and not the corners. Each exception of
the sign-off modes is one of a pair, a bound that covers the setup check
and a hold false path that covers the hold check of the same endpoints
(R06, section 1), and sign-off counts each line of the pair. Run
``ee-so1`` (``signoff run signoff/rca.toml --only exceptions -j 2`` on
``route_run27``, 2,176 s) shows this. It timed both modes at SS, TT and FF
but audited the exceptions at SS only, and its audit report
(``timing/MODE/SS/audit.tsv``) gives each line its own count of covered
endpoints. Its figures were ``excepted_endpoints=32430`` and
``exceptions=11``, and the exceptions check passed. The counts of each line
in ``rca_common.tcl`` are:

=======  ==============  =========================  =========================
Line     Command         ``func``, sign-off / ee1   ``shift``, sign-off / ee1
=======  ==============  =========================  =========================
90       set_max_delay   2 / 2                      2 / 2
91       set_false_path  2 / 2                      2 / 2
95       set_max_delay   609 / 609                  2,271 / 2,271
96       set_max_delay   489 / 489                  12,810 / 12,810
97       set_false_path  609 / 609                  2,271 / 2,271
98       set_false_path  489 / 489                  12,810 / 12,810
125      set_max_delay   16 / 16                    not set
126      set_max_delay   16 / 16                    not set
139      set_false_path  16 / 16                    not set
140      set_false_path  16 / 16                    not set
Sum                      2,264 / 2,264              30,166 / 30,166
=======  ==============  =========================  =========================

The sums add up to 32,430. A count over the corners would not have given
it, since an exception covers the same endpoints at every corner (SS and FF
give the same lists here) and sign-off times three.

11.2 The 50 new endpoints
-------------------------

The change adds 25 endpoints in a mode, each under the bound and the hold
false path of one direction of the clock crossing, which make the 50 of the
figure. No endpoint of release 1.2 left an exception, and no other endpoint
joined one. The table is generated into
``doc/generated/wake_cause_excepted_endpoints.rst``.

.. include:: ../doc/generated/wake_cause_excepted_endpoints.rst

Two reasons cover every new endpoint:

- The D pin of each destination bit (``dst_data[606..610]``, ``hclk``) is
  launched by its held bit (``held[606..610]``, ``clk``), in both modes.
  This is the status crossing's held word, captured through the clock gate
  that the synchronized request toggle opens, so the held bit is stable
  when it is captured. Only the delay is bounded (893 ps in ``func``, 10
  ns in ``shift``) and hold is not checked, as for the word's 606 existing
  bits. The crossings check of ``so-wc1`` found the five held bits in the
  qualified scheme (section 7).
- The SE pins of the 15 new flops are reached by ``scan_en`` in ``shift``.
  ``scan_en`` has an input delay against each clock in that mode, so its
  ``hclk`` arrival at the ten ``clk`` flops (cause and held bits) and its
  ``clk`` arrival at the five ``hclk`` flops fall under the crossing
  exceptions, like the SE pins of every other flop (R06, section 2). In
  ``func``, ``scan_en`` is held at 0 and no SE pin is excepted.

No functional path of the cause registers or of the held bits is under an
exception. Their D pins are in no list in either mode, and the comparison
fails on any new endpoint that is neither a destination bit fed by its held
bit nor an SE pin reached from ``scan_en``.

11.3 Bad inputs
---------------

``make check-excepted-endpoints`` runs the comparison on two bad inputs,
each of which must end with a ``FAIL`` line and a non-zero exit:

.. list-table::
   :header-rows: 1

   * - Input
     - Change's figure
     - Result
   * - Expected figure 32,481
     - 32,480
     - ``FAIL: change has 32480 excepted endpoints, expected 32481``
   * - Change's DEF without ``spare_5_2_flop4`` (``dst_data[606]``)
     - 32,474
     - ``FAIL: change has 32474 excepted endpoints, expected 32480``, and
       44 new endpoints against 50

Removing the destination flop of bit 606 takes away its D pin in both
modes and its SE pin in ``shift``, each for setup and hold (6).

12. Record of the change
========================

The change's configuration is named ``rca-wake-cause`` (commit
``0a83d16``), so that it keeps rows of its own in ``runs/signoff.csv``
beside release 1.2's, and the ``tool:`` row of section 10 was removed from
``signoff/pending`` in the same commit. The reason given there was wrong:
the record check holds a widening of the exceptions until the project
records it, and section 11 accounts for every new endpoint first. Run
``so-wc-record`` (``make signoff-wake-cause SIGNOFF_FLAGS="--record -j
4"``, commit ``aafddf8``, 84 min 38 s) made the change again with the same
final DEF (``025bbc8c``), passed 31 checks with ``antenna``, ``levels`` and
``record`` not applicable, and wrote the 14 rows. ``git diff`` of
``runs/signoff.csv`` shows only added lines. Its last line was::

    SIGNOFF PASS rca-wake-cause: 31 passed; not applicable: antenna, levels, record

The table compares each figure of the change's rows with release 1.2's
row (run ``whole8``).

==============================  ===========  ===============  ==========  ============================================
Figure                          Release 1.2  Release 1.2.1    Difference  Cause
==============================  ===========  ===============  ==========  ============================================
bench_decision_latency_cycles   3,124        3,124            0
cell_area_um2                   11,875.7     11,875.7         0           no cell added, removed or resized
core_area_um2                   46,707.3     46,707.3         0
die_area_um2                    47,703.4     47,703.4         0
excepted_endpoints              32,430       32,480           +50         the 15 new flops (section 11)
exceptions                      11           11               0
hold_slack_ns                   0.017218     0.017219         +0.000001   extraction of the changed M1 to M4 wires
max_delays_ns                   10.893       10.893           0
period_ns                       0.893        0.893            0
power_mw                        51.9338      51.9383          +0.0045     the 15 flops and 180 nets, not split
setup_slack_ns                  0.026296     0.026332         +0.000036   extraction of the changed M1 to M4 wires
synth_cells                     65,423       66,039           +616        the patched RTL's synthesis (section 2)
timed_endpoints                 71,445       71,520           +75         the 15 new flops' pins in both modes
wire_length_um                  761,465      763,530          +2,065      the 180 touched nets
==============================  ===========  ===============  ==========  ============================================

13. Not done
============

- The excepted endpoints were listed without parasitics and not at TT,
  since neither changes what an exception covers. For each endpoint and
  exception only the start of the worst path is listed. That the D pin of
  a destination bit has no other start from ``clk`` rests on its gate
  (section 3).
- ``ee-so1`` audited the exceptions of release 1.2 only. The change's
  32,480 rests on ``clean7``, ``ee1`` and ``so-wc-record``.
- The layout tool has no rule check of a routed design short of routing
  it, so the change stage checks the spliced wiring for opens only. The
  design rules of the change are judged by sign-off's routing and drc
  checks.
- No path of the change needed a repair, so the repair of a hold, slew or
  setup miss with spares was not exercised.
- ``wc2``'s violations were not analysed beyond their places and nets.
  Holding the other nets' wires removed them, and no router setting was
  tried.
- No whole run of the change was made with the pending row in place.
- The supply pins of the change's abstract come in another order than
  release 1.2's, since its database was read from a DEF. Their shapes
  and the rest of the abstract are the same.
