# Warwickite-RCA

Warwickite-RCA is the receive chain-count adaptation engine of a
four-antenna Wi-Fi 7 client. On each packet it measures the four receive
chains over the legacy long training field, corrects a stored 4x2 channel
with those measurements, predicts the rate of all 11 subsets of two or
more chains, and tells the RF power controller which chains to keep awake
for the next packet. It is built as `rca`, a flat ASAP7 hard macro with
seven SRAM macros, clocked at 1.12 GHz (893 ps) at SS, 0.63 V, 100 C.

![Placed design](doc/figures/rca_placed.png)

The picture shows the placed design of run `route_run22` (release 1.1),
from the rule of `make picture`: the L outline with the channel
estimator's quarter cut out (hatched), the L-LTF column and the store's
four banks in the west half with their two pin channels kept free of
cells, the register file, lanes 0 and 1, the front end and the decision
unit along the south band, and lanes 2 and 3 in the east arm.
`doc/figures/rca_routed.png` shows the same run after routing.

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
| Higher thresholds on cells with spare slack after routing | 0.11 mW | R11 |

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
the clock-edge test among them (48 min). Release 1.1 is the commit that
carries this README; later commits of its line change documents only.

The table gives each target against the figures of release 1.0 (run
`whole5` on `route_run18`) and release 1.1 (run `whole6` on
`route_run22`). SRAM paths, power and IR drop rest on typical-only SRAM
views and are estimates.

| Target | Specification | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Power on the sustained workload, TT | at most 53.1 mW (release 1.1) | 62.5 mW | 51.6 mW |
| Core clock at SS, 5% OCV, routed | 893 ps | setup slack +20.9 ps | setup slack +6.8 ps |
| Hold at SS and FF, routed | met | +27.9 ps at SS, +5.9 ps at FF | +35.7 ps at SS, +16.2 ps at FF |
| Fabric clock | 2.5 ns | met in the same slack figures | met in the same slack figures |
| Scan shift mode | 100 MHz | setup +4.86 ns, hold +5.9 ps at FF | setup +4.97 ns, hold +16.2 ps at FF |
| Decision latency, sustained workload | at most 3,168 cycles | 3,124 cycles | 3,124 cycles |
| Frozen outline | die 47,703.3 to 47,703.5 um2 | 47,703.4 um2 | 47,703.4 um2 |
| Cells | about 50,000 (at most 100,000 in synthesis) | 66,792 synthesized, 79,314 routed | 65,423 synthesized, 78,667 routed |
| SLVT share | at most 28% of cells | 7.60% routed | 3.56% routed |
| Static IR drop | at most 2% per rail | VDD 1.78% (12.5 mV), VSS 1.42% | VDD 1.73% (12.1 mV), VSS 1.55% (10.9 mV) |
| Routing layers | signals on M1 to M7 | M2 to M7 | M2 to M7 |
| Global routing overflow | none (the flow's gate) | 3 places allowed | none |
| DRC and LVS | clean | no DRC violation; LVS passed on the traced wiring | the same |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.7% of branches | 99.2% of lines, 98.3% of branches |
| Mutants | 85% all, 70% control | 100% and 90% | 100% and 90% |
| Planted faults | each caught | 7 of 7 | 8 of 8 |

The SLVT share is that of `make vt-share` on each final netlist. The clock
trees of `route_run22`, measured one corner a session by `make
clock-figures`, put the registers of `clk` at 357 to 449 ps at SS (mean
435 ps) and 192 to 241 ps at FF, the SRAMs 7.8 ps after the registers'
mean at SS, and the registers of `hclk` at 263 to 326 ps at SS. The
specification, section 9.1, gives the figures by kind of sink. The worst
clock-gating check of the bank gates has +31.0 ps of setup at SS (bank 3)
in the hand-off timing reports.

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

Closed in release 1.1:

- The power on the workload is 51.6 mW in run `whole6`, against the goal
  of at most 53.1 mW (section Release 1.1).
- Global routing ends with no overflow, and the route gate allows none
  (`ROUTE_OVERFLOW_LIMIT` = 0). The held-word gates had raised the count
  to 17 places. A 10 um cell-free strip under the store and 20% of M2 to
  M4 kept back cleared them, after six trials judged at global routing
  (`runs/r11-power-recovery.rst`, section 3).
- Hold at FF grew from +5.9 ps to +16.2 ps. The SRAM clock pins now
  hang on their own clock gates beside the pins, in place of the copied
  leaf buffers of release 1.0, and the SRAMs are clocked 7.8 ps after the
  registers' mean at SS instead of 13.1 ps.
- The outline script keeps the frozen outline for any netlist.

Closed in release 1.0.1: the abstract with the quarter free (the chip's
technology LEF must define `OVERLAP` and its tools must honour it,
integration notes, section 2), the stage summaries that time what repair
and sign-off time, and the analysis of the worst hold path at FF
(`runs/r09-worst-paths.rst`). Closed in release 1.0: the route markers,
the port buffers, the scripted `scan_en` tree, the clock figures by
corner, the M8 strap positions, the list of timing exceptions, seven
planted faults and the hand-off views (`runs/r07-closure.rst`).

Open:

- The threshold recovery saves 0.11 mW but lowers the setup slack at SS
  that sign-off reads, since the flow's extraction and sign-off's do not
  agree on which paths the swaps slow (+23.5 ps without it and +11.2 ps
  with it on `route_run21`; +6.8 ps on `route_run22`, where the flow read
  +13.2 ps without it and +10.9 ps with it). The
  recovery step is one line of `flow/config.mk` (`POST_DETAIL_ROUTE_TCL`).
  Its guards against a moved, resized or added cell were never seen to
  fail on a bad input.
- A second draw of the sign-off mutants (`--seed 2`) gave 76.7% of all
  mutants caught, under the 85% bar, while the default draw gives 100%
  and 90% (`runs/s04-clock-edges.rst`). Its ten survivors were not
  analysed and point to a weakness of the bench that the default draw
  does not show.
- Mutant 110 (the decision unit's clock-gate enable stuck at 1) has no
  proof, and the clock-edge test does not see it, since that gate drives
  no SRAM. Mutant 92 lies in a window that the interface specification,
  section 3.3, leaves free (`runs/s02-mutants.rst`).
- The SRAM views are typical only, so SRAM paths, power and IR drop are
  estimates, and the SRAM savings are figures of these views. The kit
  has no LVS deck and no antenna rules, and the GDS holds the SRAMs as
  empty cells.
- The placement step's own reports (`reports/.../3_*.rpt`) list `scan_en`
  setup paths, because placement times `scan_en` at the functional
  clocks. The project's summaries say so in their heading.
- The chip-level trial (`trial6` on `route_run22`, whose abstract is that
  of release 1.0.1) has no power grid, fills only a 4 um band of rows
  along the quarter's edges, and judges DRC against the block alone: the
  block has 220 markers of its own in the trial's window, of rules that
  stock blocks break too, none of them in the quarter, and the trial adds
  none. No flat timing of the block inside a chip was run.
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
passed and failed steps.
On a clean clone of commit `3f7f4f0` with an empty HOME it passed 4 of 4
steps in 9 min 59 s at 8 threads.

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
| `make chip-trial` | The chip-level trial of the abstract: a stand-in estimator placed in the quarter, routed to the store write pins and checked for DRC on the merged GDS (about 21 min) |
| `make chip-trial-release-1-0` | The same trial on the abstract of release 1.0, which must fail |
| `make power-sources` | The supply feed points of the IR-drop check |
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
| `doc/` | Specification, interface specification, design review, integration notes |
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
