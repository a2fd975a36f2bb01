# Warwickite-RCA

Warwickite-RCA is the receive chain-count adaptation engine of a
four-antenna Wi-Fi 7 client. On each packet it measures the four receive
chains over the legacy long training field, corrects a stored 4x2 channel
with those measurements, predicts the rate of all 11 subsets of two or
more chains, and tells the RF power controller which chains to keep awake
for the next packet. It is built as `rca`, a flat ASAP7 hard macro with
seven SRAM macros, clocked at 1.12 GHz (893 ps) at SS, 0.63 V, 100 C.

![Placed design](doc/figures/rca_placed.png)

The picture shows the placed design of run `route_run27` (release 1.2,
commit `16bc022`), from the rule of `make picture`: the L outline with
the channel estimator's quarter cut out (hatched), the L-LTF column and
the store's four banks in the west half with their two pin channels kept
free of cells, the register file, lanes 0 and 1, the front end and the
decision unit along the south band, and lanes 2 and 3 in the east arm.
`doc/figures/rca_routed.png` shows the same run after routing.

## Release 1.2.1

Release 1.2.1 adds `WAKE_CAUSE` to the status register `LAST` (bits
[14:10], one bit for each condition of a forced wake: first decision after
a core reset, packet counter expired, store write during the passes, store
not complete, no usable subset; interface specification, section 5.4) as a
metal-only change of release 1.2. Release 1.2's RTL, testbench, model and
the scripts that build its database stay as released, and make still
rebuilds its layout with the same final DEF.

- The change's RTL, model and testbench are the patches in
  `eco/wake_cause/`, which `make eco-copy` applies to a copy under
  `build/eco/wake_cause/`. The patched testbench checks the field on every
  decision of every run against the patched model, and fails on the
  released RTL. `make eco-synth` synthesises the patched RTL with release
  1.2's script; that netlist is the change's reference.
- `make change-wake-cause` wires the field from the spares of release
  1.2's routed database (`doc/changes.rst`, section 5): 15 flops, 52 gates
  and 18 repeaters, each within 25.4 um of what it joins
  (`doc/generated/wake_cause_assignment.rst`). The 180 touched nets route
  on M1 to M4 while every other net keeps its wires, so the changed masks
  are M1 to M4 and V1 to V3. No cell is added, removed, moved or resized,
  and the 15 new flops join the scan chains of their clocks (chains 7, 8,
  10 and 15 grow to 883, 883, 881 and 826 flops).
- `signoff/rca_wake_cause.toml` is the change's sign-off configuration:
  the same locked limits, the patched copy's sources, the resynthesised
  patch as `files.synth`, a `[frozen]` table against release 1.2's final
  DEF (base layers, pins, pin order, outline, ports, and V4 to M9), its
  own goals (setup slack at least 20 ps, power at most 53.1 mW, no cell
  added, removed, moved or resized) and nine planted faults, one of them
  in the new field.

The layout of record is run `wc3`, final DEF SHA-256
`025bbc8c84de64f3867f7ecdc85869ac6617706acff74ab9c7b8f80d5065840a`,
which `make change-wake-cause` rebuilt byte for byte in a clean clone. The
run record is `runs/r15-release-1-2-1.rst`, the answers to the second
mutant draw are in `runs/r13-mutants.rst`, and the clock figures of both
layouts on sign-off's extraction in `runs/r14-clock-figures.rst`.

![Change of release 1.2.1](doc/figures/rca_wake_cause_change.png)

The picture shows the change on the layout of run `wc3` (final DEF
`025bbc8c`) and was made by `make change-picture` with commit `225262c`.
The 180 touched nets are drawn in yellow over the other wires in grey, and
the 85 used spares (15 flops, 52 gates, 18 repeaters) are marked in cyan.
`doc/figures/rca_wake_cause_change_region.png` shows the region of the new
flops.

Both releases were built and signed off from clean clones with the
locked limits beside them, at 4 threads and with an empty HOME. Release
1.2 (run `clean6`, commit `af3c0d6`): `make gds handoff` rebuilt the same
final DEF (`49f3bebe`) and hand-off views, and `make signoff
SIGNOFF_FLAGS="--release -j 4"` gave `SIGNOFF PASS` with 31 checks passed,
nothing open, and the own checks passed. Release 1.2.1 (run `clean7`, the
same clone pulled to commit `5bab550`): `make signoff-wake-cause
SIGNOFF_FLAGS="--release -j 4"` made the change again with the same final
DEF (`025bbc8c`), its hand-off views and own checks (all passed), and gave
`SIGNOFF FAIL` with 31 checks passed and one item failed:
`record:excepted_endpoints`, 32,480 against release 1.2's 32,430, which
the record check holds to within 0.02. The 15 new flops add those
endpoints, and the change's configuration must compare with release 1.2's
`runs/signoff.csv` without rewriting it, so the item stands in
`signoff/pending` with a reason that starts with `tool:`, and release
1.2.1 is not signed off under the release bars. No own check stands in
for it yet. Every other figure of release 1.2 holds on the changed layout.

| Target | Specification | Release 1.2 (`whole8`) | Release 1.2.1 (`so-wc1`) |
|---|---|---|---|
| Power on the sustained workload, TT | at most 53.1 mW | 51.93 mW | 51.94 mW |
| Core clock at SS, 5% OCV, routed | 893 ps, and at least +20 ps of setup slack | +26.296 ps | +26.332 ps |
| Hold at SS and FF, routed | met | +44.2 ps at SS, +17.2 ps at FF | +43.7 ps at SS, +17.2 ps at FF |
| Scan shift mode | 100 MHz | setup +4.93 ns, hold +17.2 ps at FF | setup +4.93 ns, hold +17.2 ps at FF |
| Decision latency, sustained workload | at most 3,168 cycles | 3,124 cycles | 3,124 cycles |
| Frozen outline | die 47,703.3 to 47,703.5 um2 | 47,703.4 um2 | 47,703.4 um2 |
| Cells | about 50,000; planned-size setting 100,000, and the size check holds the synthesized cells to 1.5 times it (150,000) | 65,423 synthesized, 81,936 placed | 66,039 synthesized (the patch), 81,936 placed, 85 spares in use |
| Base layers, pins, outline | unchanged from release 1.2 | | 0 cells added, removed, moved or resized; V4 to M9 unchanged |
| SLVT share | at most 28% of cells | 13.05% | 13.05% |
| Static IR drop | at most 2% per rail | VDD 1.57%, VSS 1.33% | VDD 1.57%, VSS 1.33% |
| DRC and LVS | clean | no violation; LVS on the traced wiring | the same |
| Coverage | 90% of lines and branches | 99.2%, 98.3% | 99.5%, 98.7% |
| Mutants, default draw | 85% all, 70% control | 100%, 90% | 100%, 90% |
| Mutants, second draw (`--seed 2`) | 85% all, 70% control | 76.7%, 90% (`so-mutants-seed2`) | 90%, 90% (`so-mutants-eco-seed2`) |
| Planted faults | each caught | 8 of 8 | 9 of 9 |

SRAM paths, power and IR drop rest on typical-only SRAM views and are
estimates. The change moved the mean clock arrivals by 0.1 ps or less, and
the `haddr` setup arcs of the Liberty views by up to 49 ps at SS
(integration notes, section 1.2).

## Release 1.2

Release 1.2 makes the layout a base that the next release can change in
metal alone. It keeps the function, the testbench and reference model
released with 1.0, the clock, the outline and every target of release
1.1, and adds:

- Spare cells: 936 in 39 groups of 24 RVT cells (inverters, buffers,
  NAND2, NOR2, AO21, AO22, OA21, XOR2, two AO22 multiplexers, four scan
  flip-flops with their inputs tied, and tie cells) on a grid of about
  30 um over the L, 1.4% of the synthesized cells, with second groups over
  the decision unit, the status crossing and the register file
  (specification, section 8.3). A trial assignment of the planned
  `WAKE_CAUSE` change takes 15 flops, 29 gates and 14 repeaters from them,
  each within 20.7 um of what it joins (`doc/generated/spare_assignment.rst`).
- 20 ps of setup slack at SS in sign-off, a `[[goal]]` in
  `signoff/rca.toml`: the threshold recovery is gone, and a repair after
  detailed routing works on an extraction equal to sign-off's with 25 ps of
  setup margin (specification, section 8.4).
- Flow timing that agrees with sign-off's: the flow's routed views, the
  hand-off SPEF and Liberty, and the hand-off timing reports come from
  OpenROAD's extraction with the rules that sign-off uses, and the views
  are timed one mode and one corner a session with each mode's own
  constraints.
- A metal-only change stage (`make change CHANGE=NAME`, `doc/changes.rst`),
  tried on one spare buffer put into a net with slack, and judged by a
  sign-off configuration of its own with a `[frozen]` table against this
  layout. The trial is not released.

The layout of record is run `route_run27` (commit `16bc022`), built at 8
threads, final DEF SHA-256
`49f3bebeb89fd16f24805a2738868d59ff310fc3207d0c340c8e38019c5b923f`. The
run record is `runs/r12-release-1-2.rst`.

The whole sign-off run `whole8`, `signoff run signoff/rca.toml --record
-j 4` on `route_run27` with the sources of commit `15ff982`, gave `SIGNOFF
PASS` with 30 checks passed (frozen, antenna and levels not applicable,
record not compared because the run wrote it), with both goals of
`signoff/rca.toml` met: 51.93 mW against at most 53.1 mW, and +26.296 ps of
setup slack at SS against at least +20 ps. Release 1.2 then signed off from a clean clone of commit
`ecbb490` with the locked limits beside it (run `clean5`): `make gds
handoff` (19 min at 8 threads, beside another sign-off run) rebuilt the
same final DEF (the checksum above) and hand-off views equal to the
committed ones, and `make signoff SIGNOFF_FLAGS="--release -j 4"` gave
`SIGNOFF PASS` with 31 checks passed under the release bars, nothing open,
the record within 2% of `runs/signoff.csv` and both goals met, and the own
checks passed (four-state reset check on RTL and netlist, scan shift
through all 16 chains, SLVT share 13.05%, SRAM clock edges, clock figures
equal to those above), in 49 min. Release 1.2 is that commit; later
commits of its line change documents only. Release 1.1 (commit `0a567e9`)
stays buildable from its own commit.

The table gives each target against the figures of release 1.1 (run
`whole6` on `route_run22`, commit `3f7f4f0`) and release 1.2 (run `whole8`
on `route_run27`, commit `15ff982`). SRAM paths, power and IR drop rest on
typical-only SRAM views and are estimates.

| Target | Specification | Release 1.1 | Release 1.2 |
|---|---|---|---|
| Power on the sustained workload, TT | at most 53.1 mW | 51.6 mW | 51.9 mW |
| Core clock at SS, 5% OCV, routed | 893 ps, and at least +20 ps of setup slack (release 1.2) | setup slack +6.8 ps | setup slack +26.3 ps |
| Hold at SS and FF, routed | met | +35.7 ps at SS, +16.2 ps at FF | +44.2 ps at SS, +17.2 ps at FF |
| Fabric clock | 2.5 ns | met in the same slack figures | met in the same slack figures |
| Scan shift mode | 100 MHz | setup +4.97 ns, hold +16.2 ps at FF | setup +4.93 ns, hold +17.2 ps at FF |
| Decision latency, sustained workload | at most 3,168 cycles | 3,124 cycles | 3,124 cycles |
| Frozen outline | die 47,703.3 to 47,703.5 um2 | 47,703.4 um2 | 47,703.4 um2 |
| Cells | about 50,000; planned-size setting 100,000, and the size check holds the synthesized cells to 1.5 times it (150,000) | 65,423 synthesized, 78,667 routed | 65,423 synthesized, 81,936 routed (936 of them spares) |
| SLVT share | at most 28% of cells | 3.56% routed | 13.05% routed |
| Static IR drop | at most 2% per rail | VDD 1.73% (12.1 mV), VSS 1.55% (10.9 mV) | VDD 1.57% (11.0 mV), VSS 1.33% (9.3 mV) |
| Routing layers | signals on M1 to M7 | M2 to M7 | M2 to M7 |
| Global routing overflow | none (the flow's gate) | none | none |
| DRC and LVS | clean | no DRC violation; LVS passed on the traced wiring | the same |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.3% of branches | 99.2% of lines, 98.3% of branches |
| Mutants | 85% all, 70% control | 100% and 90% | 100% and 90% |
| Planted faults | each caught | 8 of 8 | 8 of 8 |
| Spare cells | about 1.3% of the cells | none | 936 (1.4%) |
| Flow against sign-off, setup at SS | within 3 ps | +10.9 (flow), +4.3 (hand-off reports), +6.8 ps (sign-off) | +26.3 (flow), +26.3 (hand-off reports), +26.3 ps (sign-off) |

Against release 1.1 the SLVT share rose from 3.56% to 13.05% (the
threshold recovery had raised thresholds on cells with slack), leakage at
TT from 1.0 to 1.04 mW, and the power by 0.36 mW, 0.11 mW of it in the
clock tree (3.86 mW against 3.74 mW); the rest was not split against
release 1.1. The routed repair inserted 2,294 hold buffers. IR drop fell, since the top of the strip east of the store, where
the worst drop of release 1.1 also lay, is now closed to placement. The
breakdown of `whole8` is in the run record, section 6, and the clock
figures by kind of sink in the specification, section 9.1.

## Release 1.1

Release 1.1 lowers the power of the sustained workload at the same clock,
outline, function and test. It starts from release 1.0.1 (commit
`14d3395`), and the testbench and reference model are those released with
1.0, unchanged. Three measures were taken, each judged by its saving in
the sign-off power check (TT, the workload's activity, the
specification's SRAM estimate of 33.0 mW unchanged):

| Measure | Saving | Record |
|---|---|---|
| A clock gate for each store bank, opened by the bank's chip enable of the same cycle | 9.27 mW (bank clock pins charged in 23.5% of the cycles instead of all) | `runs/r11-power-recovery.rst` |
| A clock gate for each crossing's held word, opened by its load | 1.55 mW, with the routing settings that came with it | `runs/r10-power-breakdown.rst`, R11 |
| Higher thresholds on cells with spare slack after routing (taken out in release 1.2) | 0.11 mW | R11 |

The breakdown of release 1.0 by unit, kind of cell and clock gate is in
`runs/r10-power-breakdown.rst`. The SRAM savings are figures of the SRAM
views, which charge the clock pin on every edge. A test outside the locked
files counts each SRAM's clock edges against its accesses on the workload
(`make clock-edges`, `runs/s04-clock-edges.rst`), since the locked
testbench cannot see a clock gate held open.

The layout of record is run `route_run22`, built from an empty layout
folder at 8 threads, with final DEF SHA-256
`a045319a6e2b9c71ac157b3d8cbc3540ed16455356d2875315ead885709bad9c`. The
outline is the frozen one of release 1.0: the outline script sized the L
from the netlist's area, which gave a smaller die for the smaller netlist,
so the die is now fixed (`FROZEN_DIE_HEIGHT`), and the L is 52.4% full
at the floorplan. Global routing ends with no overflow, and the route
gate's allowance is back at 0.

The whole sign-off run `whole6`, `signoff run signoff/rca.toml --record
-j 4` on `route_run22` with the sources of commit `4fe6985`, gave
`SIGNOFF PASS` with 30 checks passed (lock, goals, faults and rebuilt
among them; frozen, antenna and levels not applicable, and record not
compared because the run wrote it), with the power goal of at most
53.1 mW in `signoff/rca.toml`. Release 1.1 then signed off from a clean
clone of commit `3f7f4f0` with the locked limits beside it (run
`clean4`): `make gds handoff` (10 min at 8 threads) rebuilt the same
final DEF and hand-off views equal to the committed ones, and `make
signoff SIGNOFF_FLAGS="--release -j 4"` gave `SIGNOFF PASS` with 31 checks
passed under the release bars, nothing open, the record within 2% of
`runs/signoff.csv` and the three goals met, and the own checks passed,
the clock-edge test among them (48 min). Release 1.1 is commit `0a567e9`
(sources of `3f7f4f0`), which still builds and signs off as it stands;
release 1.2 took out its third measure, the threshold recovery.

The figures of release 1.1 stand beside those of release 1.2 in the
section Release 1.2; release 1.0's are in `runs/r07-closure.rst` and in
the history of this file.

## Release 1.0.1

Release 1.0.1 is commit `14d3395`. It changes the hand-off abstract and
the notes, and keeps the layout of release 1.0 (commit `d897d62`, RTL of
commit `901ff43`, flow of commit `98d9d4f`). The layout, the GDS, the netlist and the final DEF are
unchanged: the final DEF of run `route_run18` and of the rebuild `rb1`
have the SHA-256 sum `8fc7f975fdfadf281075abbcd2472adec770e82beb9bd435dc36a3df41af43d8`.

- The LEF states the L as a polygon on `OVERLAP`, draws its obstructions
  from the layout's shapes (the L and the 0.1 um band that the block takes
  in the quarter), and cuts the 140 store write pins out of them, so the
  chip can place the channel estimator in the quarter and route to those
  pins. `make handoff-quarter` shows each of the final GDS's 10,824
  shapes in the quarter covered, and the chip-level trial `make
  chip-trial` (run `trial5`) routes a stand-in estimator to every store
  write pin with no routing violation, no open and no DRC marker added.
  The same trial fails on the abstract of release 1.0 (`trial_r10`). The
  run record is `runs/r08-abstract.rst`.
- Every timing summary that the flow prints reads the constraints of its
  stage, so the summaries from the clock tree on no longer show the
  `scan_en` setup paths (-249.1 ps at `6_final`) that neither repair nor
  sign-off times (`runs/r09-worst-paths.rst`).
- The hand-off timing reports give the worst clock-gating checks, and the
  run records hold the worst paths and an analysis of the worst hold path
  at FF (`runs/r09-worst-paths.rst`).

Release 1.0.1 signed off from a clean clone of commit `49c1604` with the
locked limits beside it (run `clean3`): `make gds handoff` rebuilt the
layout with the same final DEF (the checksum above) and hand-off views
equal to the committed ones, and `make signoff SIGNOFF_FLAGS="--release -j
4"` gave `SIGNOFF PASS` with 31 checks passed under the release bars,
nothing open (lock, rebuilt, goals, faults and record among them; frozen,
antenna and levels not applicable), and the own checks passed. The flow
and hand-off took 6 min 2 s and the sign-off with the own checks 48 min
51 s at 8 threads. The chip-level trial (`trial5`) and the quarter check
ran on the same layout at commit `5eff5da`.

## Release 1.0

Release 1.0 is commit `d897d62`. Its layout of record is run
`route_run18`, built from an empty layout folder at 8 threads with the RTL
of commit `901ff43` and the flow of commit `98d9d4f`. The whole sign-off
run `whole5`, `signoff run signoff/rca.toml --record` on that layout,
gave `SIGNOFF PASS` with 30 checks passed. `make signoff` in a clean clone
of commit `ec32dc4` (run `clean2`) rebuilt the same layout, byte for byte
in its final DEF, and gave `SIGNOFF PASS` with 31 checks passed, and the
release run `release1` gave `SIGNOFF PASS` with 31 checks passed and
nothing open. The runs are described in `runs/index.rst` and the closure
in `runs/r07-closure.rst`.

## Closed and open

Closed in release 1.2.1:

- `WAKE_CAUSE` in `LAST[14:10]` as a metal-only change of release 1.2,
  signed off with its own configuration (section Release 1.2.1), with the
  base layers, pins, outline and V4 to M9 unchanged.
- The second mutant draw: each survivor of `so-mutants-seed2` but mutant
  90, and mutant 110, is answered by a test, a clock-edge count or a proof
  (`runs/r13-mutants.rst`), and the second draw on the patched copy
  reaches 90% and 90%.
- `make clock-figures` reads sign-off's extraction of any routed DEF, and
  the 21.6 ps by which the registers of `clk` arrive later than on
  `route_run22` is explained: with the spares in, the tree builder put the
  held word's clock gate 53 um from its registers and padded every other
  branch to match (`runs/r14-clock-figures.rst`).

Closed in release 1.2:

- Setup slack at SS in sign-off is at least 20 ps (goal in
  `signoff/rca.toml`): +26.3 ps in `whole8`. The threshold recovery,
  which lowered it to +6.8 ps for 0.11 mW, is gone with its script,
  settings and tools entry.
- The flow's routed timing, the hand-off views and the hand-off timing
  reports agree with sign-off's within 0.1 ps at SS and FF on
  `route_run27` and on `route_run22` (run record R12, section 3), since
  they read an extraction equal to sign-off's, each mode's constraints,
  and one corner a session in OpenROAD.
- Spare cells, the trial assignment of the planned change, and a change
  stage whose guards were seen to fail on two bad changes
  (`make check-change-guards`), tried on `route_run27` (`so-trial`).

Closed in release 1.1: the power on the workload (51.6 mW in `whole6`
against 53.1 mW), no global routing overflow with the route gate's
allowance at 0, hold at FF from +5.9 to +16.2 ps, and the frozen outline
for any netlist. Closed in release 1.0.1: the abstract with the quarter
free (the chip's technology LEF must define `OVERLAP` and its tools must
honour it, integration notes, section 2), the stage summaries that time
what repair and sign-off time, and the analysis of the worst hold path at
FF (`runs/r09-worst-paths.rst`). Closed in release 1.0: the route markers,
the port buffers, the scripted `scan_en` tree, the clock figures by
corner, the M8 strap positions, the list of timing exceptions, seven
planted faults and the hand-off views (`runs/r07-closure.rst`).

Open:

- Release 1.2.1 is not signed off under the release bars: its sign-off
  (`clean7`) fails only on `record:excepted_endpoints` (32,480 against
  32,430, section Release 1.2.1), which stands in `signoff/pending` as a
  `tool:` item. With the pending row the change's run should end `SIGNOFF
  OPEN`; no whole run was made with it, and no own check stands in for
  the item.
- Mutant 92 of the default draw lies in a window that the interface
  specification, section 3.3, leaves free (`runs/s02-mutants.rst`), and
  still survives on the patched copy. Mutants 0, 6, 24 and 100 of the
  second draw stay survivors in the sign-off count, since their answers
  (clock-edge counts and a proof) lie outside the testbench. Mutant 90 of
  the second draw (the store's completeness sampled at every read of the
  passes) is not answered: a test cannot reach it by the argument of
  `runs/r13-mutants.rst`, section 5, and the equivalence tool ended
  undecided on the whole block after 933 s, so it stays a survivor
  without a proof.
- The layout tool has no rule check of a routed design short of routing
  it, so the change stage checks the spliced wiring for opens only, and
  its design rules are judged by sign-off (routing and drc passed in
  `so-wc1`).
- The change's abstract writes the supply pins in another order than
  release 1.2's, since its database was read from a DEF; the shapes are
  the same.
- The change's Liberty views give `haddr` setup arcs up to 49 ps larger at
  SS than release 1.2's, and the chip must time its AHB paths again.
- The SRAM views are typical only, so SRAM paths, power and IR drop are
  estimates, and the SRAM savings are figures of these views. The kit
  has no LVS deck and no antenna rules, and the GDS holds the SRAMs as
  empty cells.
- The routed repair reached +17.2 ps of hold at FF on `route_run27`, not
  its 20 ps margin, where a hold buffer would have cost setup below its
  margin. Hold is met, with more in hand than the 4 to 6 ps by which hold
  inside a chip was seen to read worse than in the block alone.
- Four cells of the spare grid have no group: three beside the L-LTF
  column and one at the top of the arm beside the store, whose rows are
  more than 75% full. Their logic lies within about 40 um of a group.
- Each spare tie cell drives up to 16 inputs; the layout tool's repair
  reports 120 of them as too heavily loaded and leaves them (they carry
  constants, and sign-off's electrical check passes).
- The held word's clock gate lies 53 um from its registers on
  `route_run27` and costs `clk` about 21 ps of insertion delay; no layout
  with the gate placed by hand was built (`runs/r14-clock-figures.rst`).
- The placement step's own reports (`reports/.../3_*.rpt`) list `scan_en`
  setup paths, because placement times `scan_en` at the functional
  clocks. The project's summaries say so in their heading.
- The chip-level trial (`trial7` on `route_run27`) has no power grid,
  fills only a 4 um band of rows along the quarter's edges, and judges
  DRC against the block alone: the block has 552 markers of its own in the
  trial's window (220 in `trial6` on `route_run22`), of M4 and M5 spacing
  rules that stock blocks break too, none of them in the quarter, and the
  trial adds none. No flat timing of the block inside a chip was run.
- The writer of the abstract refuses an opening that another net's shape
  enters. That guard was seen to fail once while the openings were sized,
  and has no committed bad input.

## Hand-off views

`make handoff` writes the views from the routed design into
`build/handoff/`, with a list and checksums in `manifest.txt`, and reads
the LEF, the Liberty files and the netlist back, failing when their pins,
directions or bus widths disagree. `make handoff-update` copies the LEF
and Liberty files to `handoff/`, where sign-off's rebuilt check compares
them with the built ones. The integration notes (`doc/integration.rst`)
and `handoff/README.rst` describe them.

| File in `build/handoff/` | Content |
|---|---|
| `rca.gds` | Final GDS, merged with the kit's cells |
| `rca.lef` | Abstract: L on `OVERLAP`, pins, obstructions on M1 to M7 and the implants drawn from the layout with openings at the store pins, M7 supply straps |
| `rca_ss.lib`, `rca_tt.lib`, `rca_ff.lib` | Timing models of the `func` mode, one corner a session |
| `rca.v` | Scan-inserted netlist of the routed design |
| `rca_max.spef`, `rca_min.spef` | Parasitics for the slow and fast corner (one rule set in the kit) |
| `sdc/rca_func.sdc`, `sdc/rca_shift.sdc` | Constraints of each mode |
| `timing/` | Setup, hold, port budgets and clock-gating checks at SS and FF in both modes |

## Building and testing

The test command is `make ci`; continuous integration runs it through
`.ci/run`. It runs the sign-off command's source checks (lock, design,
bench, coverage, mutants), then the flow through placement with the SRAM
clock check and the floorplan check, the equivalence of the placed
netlist with the RTL and the early sign-off of the placed design, then
the project's own checks with their bad inputs, and ends with a line of
passed and failed steps. A further step makes the patched copy of release
1.2.1 (`make eco-copy`) and runs the source checks (lock, design, bench)
of its configuration on it (`make eco-source-checks`).
On a clean clone of commit `5bab550` with an empty HOME it passed 5 of 5
steps in 13 min 44 s at 8 threads (release 1.2: `206a58c`, 4 of 4 steps in
10 min 51 s).

Other targets:

| Target | What it builds or runs |
|---|---|
| `make synth` | The synthesized netlist |
| `make place` | Floorplan, power grid, scan stitch and placement |
| `make check-floorplan` | The floorplan and scan targets on the placed design |
| `make picture`, `make routed-picture` | The layout pictures |
| `make checks` | Four-state reset check, scan shift through every chain, SLVT share, SRAM clock edges |
| `make clock-figures` | Insertion delay and skew of both clock trees, one corner a session |
| `make route`, `make gds` | Clock tree, routing, fill and GDS |
| `make handoff`, `make handoff-update` | The hand-off views, and the committed copies of LEF and Liberty |
| `make handoff-case` | The read-back check of the views on a LEF with a narrowed bus |
| `make clock-edges`, `make case-clock-edges` | Each SRAM's clock edges against its accesses on the workload, and the check on the RTL with ungated banks |
| `make mutant-edges-cases` | The clock-edge test on the mutants that hold an SRAM's clock gate open |
| `make check-sram-clock-case` | The flow's stop on an SRAM clock net that reaches a register |
| `make power-breakdown POWER_RUN=DIR`, `make case-power-breakdown` | Power by unit, kind of cell and clock gate from a sign-off run's power report, and the check on a truncated report |
| `make handoff-quarter`, `make handoff-quarter-case` | The final GDS's shapes in the north-east quarter against the abstract, and the check on an abstract clipped to the L |
| `make eco-copy`, `make eco-synth`, `make eco-source-checks` | The patched copy of release 1.2.1, its synthesis with release 1.2's script, and its source checks |
| `make change-wake-cause` | The change of release 1.2.1 on release 1.2's routed database, with its guards and timing before and after |
| `make wake-cause`, `make signoff-wake-cause` | The change, the patched copy and its synthesis, the change's hand-off views and own checks, and then its sign-off |
| `make handoff-wake-cause`, `make check-wake-cause` | The change's hand-off views, and its own checks (scan shift with the new chain lengths and with the release's, four-state reset check, SLVT share, the wiring's bad case) |
| `make chip-trial` | The chip-level trial of the abstract: a stand-in estimator placed in the quarter, routed to the store write pins and checked for DRC on the merged GDS (about 21 min) |
| `make chip-trial-release-1-0` | The same trial on the abstract of release 1.0, which must fail |
| `make power-sources` | The supply feed points of the IR-drop check |
| `make spare-table`, `make spare-assignment`, `make check-spares` | The spares by region and kind, the trial assignment of the `WAKE_CAUSE` change to them, and that assignment's check with its bad input (generated into `doc/generated/`) |
| `make change CHANGE=NAME`, `make change-trial`, `make change-trial-signoff` | A metal-only change on the routed layout (`doc/changes.rst`), the trial of one spare buffer, and its own sign-off configuration |
| `make check-change-guards` | The change stage's guards on two bad changes |
| `make signoff` | GDS and hand-off views from a clean checkout, the whole sign-off, and the own checks on the final netlist; `SIGNOFF_FLAGS=--release` applies the release bars |

The layout depends on the thread count: `THREADS` defaults to 8, which
made the layout of record.

The tools that the project needs are the `signoff` command, which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, with OpenROAD, OpenROAD-flow-scripts
and its ASAP7 platform, Yosys, Verilator and KLayout as installed on the
build machine. Only `SIGNOFF PASS` from `make signoff` counts as signed
off.

## Contents

| Folder | Content |
|---|---|
| `doc/` | Specification, interface specification, design review, integration notes, the metal-only change stage |
| `rtl/` | The RTL, one module per file |
| `model/` | The reference model |
| `tb/` | The self-checking testbench and the SRAM simulation models |
| `tests/` | The four-state and scan shift benches, planted faults, mutants and bad inputs for the project's checks |
| `constraints/` | One SDC for each mode, and the layout's SDC |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing and hand-off scripts |
| `handoff/` | The committed LEF abstract and Liberty models |
| `tools/` | Tool-specific scripts and commands |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | The table of runs and a record of each run that decided something |
