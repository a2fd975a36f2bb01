# Warwickite-RCA

Warwickite-RCA is the receive chain-count adaptation engine of a
four-antenna Wi-Fi 7 client. On each packet it measures the four receive
chains over the legacy long training field, corrects a stored 4x2 channel
with those measurements, predicts the rate of all 11 subsets of two or
more chains, and tells the RF power controller which chains to keep awake
for the next packet. It is built as `rca`, a flat ASAP7 hard macro with
seven SRAM macros, clocked at 1.12 GHz (893 ps) at SS, 0.63 V, 100 C.

![Placed design](doc/figures/rca_placed.png)

The picture shows the placed design of run `route_run16` (commit
`94c1c28`), from the rule of `make picture`: the L outline with the
channel estimator's quarter cut out (hatched), the L-LTF column and the
store's four macros in the west half, the register file, lanes 0 and 1,
the front end and the decision unit along the south band, and lanes 2
and 3 in the east arm. `doc/figures/rca_routed.png` shows the same run
after routing.

## Status

The whole sign-off command gives `SIGNOFF PASS` on the routed design.
Run `whole3`, `signoff run signoff/rca.toml --record` on the layout of
run `route_run16` with the sources of commit `0511f56`, passed 28 checks
in both modes (`func` and `shift`) and at the SS, TT and FF corners, with
frozen, antenna, rebuilt, levels and faults not applicable and the record
written to `runs/signoff.csv`. The project's own checks passed on the
final netlist of the same layout. `make signoff` from a clean checkout of
commit `05a64ea` (run `clean1`, 22 min at 8 threads) rebuilt the layout,
gave `SIGNOFF PASS` with the record check within its 2%, and passed the
own checks, so the design is signed off at that commit. The lock check
had no locked copy beside that checkout and was not applicable there.
It passed in `whole3`.

The table gives each target against its measured figure and the run that
gave it. The runs are described in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, routed | 893 ps | setup slack +22.2 ps | `whole3` |
| Hold at SS and FF, routed | met | +37.2 ps at SS, +14.8 ps at FF | `whole3` |
| Fabric clock | 2.5 ns | met in the same slack figures | `whole3` |
| Scan shift mode | 100 MHz | setup slack +5.23 ns, hold +14.8 ps at FF | `whole3` |
| Decision latency, sustained workload | at most 3,168 cycles | 3,124 cycles | `whole3`, run `workload` |
| Cells | about 50,000 (at most 100,000 in synthesis) | 66,792 synthesized, 79,447 routed | `whole3` |
| Utilization of the L at the start | 53% | 52.7% at the floorplan, 53.5% placed | `route_run16` |
| SLVT share | at most 28% of cells | 8.63% routed | `route_run16` |
| Static IR drop | at most 2% per rail | 1.77% (12.4 mV), 86 feed points a rail | `whole3` |
| Routing layers | signals on M1 to M7 | M2 to M7 | `whole3` |
| DRC and LVS | clean | no DRC violation; LVS passed on the traced wiring | `whole3` |
| Coverage | 90% of lines and branches | 99.5% of lines, 98.7% of branches | `whole3` |

Placement at `LANES` = 4 met the timing bar of the trial netlist: after
global placement the worst setup slack at SS was -149.3 ps (TNS
-27,250 ps), and after placement repair 0 ps (worst +48.5 ps) with hold at
+0.2 ps (run `route_run16`). The design is flat, so flat timing across a
hierarchy does not apply.

The clock trees, measured by `make clock-figures` on the routed
database with extracted wires at SS and 5% derates, give 190 to 480 ps of
insertion delay on `clk` (12,312 registers and the SRAM clock pins) and
132 to 315 ps on `hclk` (1,643 registers). The largest setup skew that the
script reports, 271 ps on `clk`, is to a clock-gate cell, which sits ahead
of its branch. Sign-off's own clock figures are 39.8 ps of skew, 20.3 ps
between the port registers and their mean arrival, and 26.4 ps of clock
slew.

## Open items and limits

- The Makefile has no target yet for the hand-off views (LEF, Liberty at
  each corner, SPEF and the SDC bundle). GDS, DEF, the final netlist and
  the SDCs are built.
- Two mutants survive, both clock-gate enables held open (the
  configuration capture gate and the decision unit's gate). They are
  judged undetectable at the ports in `runs/s01-source-checks.rst`,
  without a formal proof. The mutant bars are met.
- The SRAM views are typical only, so the paths through the SRAMs, their
  power and the IR drop are estimates. The SRAM power is the 6 mW and
  3 mW a macro of the specification.
- The kit has no LVS deck. The sign-off command traced the GDS's metal and
  vias to the cells' pins and extracted no device.
- Global routing leaves one overflowing place at a store macro's pin edge,
  which detailed routing clears, so the route gate allows one
  (`ROUTE_OVERFLOW_LIMIT`).
- The functional testbench no longer holds `scan_out` low, which is true
  only of the RTL. The scan shift simulation checks the port on the final
  netlist.

The RTL is frozen as it stands since commit `901ff43`. The outline that
the 53% utilization of the L produced is a die of 308.88 x 154.44 um
(47,703.4 um2) with the north-east quarter of 154.44 x 77.22 um cut out,
which leaves an L of 35,777.5 um2. The core box is 306.72 x 152.28 um
(46,707.3 um2), and its L holds 35,030.5 um2 of rows. A later RTL change
needs a reason from a report, a review or a failing test.

## Building and testing

The test command is `make ci`; continuous integration runs it through
`.ci/run`. It runs the sign-off command's source checks (lock, design,
bench, coverage, mutants), then the flow through placement with the
floorplan check, the equivalence of the placed netlist with the RTL and
the early sign-off of the placed design, then the project's own checks
with their bad inputs, and ends with a line of passed and failed steps.

Other targets:

| Target | What it builds or runs |
|---|---|
| `make synth` | The synthesized netlist |
| `make place` | Floorplan, power grid, scan stitch and placement |
| `make check-floorplan` | The floorplan and scan targets on the placed design |
| `make picture`, `make routed-picture` | The layout pictures |
| `make checks` | Four-state reset check, scan shift through every chain, SLVT share |
| `make clock-figures` | Skew and insertion delay of both clock trees |
| `make route`, `make gds` | Clock tree, routing, fill and GDS |
| `make power-sources` | The supply feed points of the IR-drop check |
| `make signoff` | GDS from a clean checkout, the whole sign-off, and the own checks on the final netlist |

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
| `tests/` | The four-state and scan shift benches, and bad inputs for the project's checks |
| `constraints/` | One SDC for each mode, and the layout's SDC |
| `flow/` | Floorplan, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | Tool-specific scripts and commands |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | The table of runs and a record of each run that decided something |
