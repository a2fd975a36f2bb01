# Warwickite-RCA

Warwickite-RCA is the receive chain-count adaptation engine of a
four-antenna Wi-Fi 7 client. On each packet it measures the four receive
chains over the legacy long training field, corrects a stored 4x2 channel
with those measurements, predicts the rate of all 11 subsets of two or
more chains, and tells the RF power controller which chains to keep awake
for the next packet. It is built as flat ASAP7 hard macros with seven SRAM
macros, clocked at 1.12 GHz (893 ps) at SS, 0.63 V, 100 C: `rca`, with
four hypothesis lanes, and its derivative `rca6`, with six lanes and an
earlier decision.

![Placed design](doc/figures/rca_placed.png)

The picture shows the placed design of run `rca_14f` (release 1.4),
drawn by `make picture` at commit `88f31c8`: the L outline with
the channel estimator's quarter cut out (hatched), the L-LTF column and
the store's four banks in the west half with their two pin channels kept
free of cells, the register file, lanes 0 and 1, the front end and the
decision unit along the south band, and lanes 2 and 3 in the east arm.
`doc/figures/rca_routed.png` shows the same run after routing, and
`doc/figures/rca6_placed.png` and `doc/figures/rca6_routed.png` the placed
and routed layout of `rca6` in release 1.4 (run `rca6_14c`, drawn at
commit `ff289ee`).

## The blocks side by side

Both blocks present the same registers to the firmware, have the same
clocks, modes, port names and budgets, the same seven SRAMs, the same pin
edges and the notch for the channel estimator. The table gives each
target against the sign-off figures of release 1.4 (runs `so-rca-14f` for
`rca` and `so-rca6-14` for `rca6`), beside those of the releases that it
replaces, 1.2.1 of `rca` (run `so-wc-record`, commit `aafddf8`) and 1.3.1
of `rca6` (run `clean16`, commit `2c81224`). The release runs `clean18`
and `clean19` held each figure of release 1.4 within its bound (section
Sign-off runs). SRAM paths, power and IR drop rest on typical-only SRAM
views and are estimates.

| Target | Specification | `rca` 1.2.1 | `rca` 1.4 | `rca6` 1.3.1 | `rca6` 1.4 |
|---|---|---|---|---|---|
| Sign-off under the release bars | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |
| Power on the sustained workload, TT | at most 53.1 mW | 51.94 mW | 51.64 mW | 52.58 mW | 52.76 mW |
| Energy per decision | | 197.3 nJ | 196.1 nJ | 151.7 nJ | 152.3 nJ |
| Setup slack at SS, 5% OCV, routed, 893 ps | at least +20 ps | +26.3 ps | +26.2 ps | +25.3 ps | +25.1 ps |
| Hold slack, routed (worst of SS and FF) | met | +17.2 ps | +19.6 ps | +20.0 ps | +20.2 ps |
| Decision latency, sustained workload | 3,168 cycles (`rca`), 2,144 (`rca6`) | 3,124 cycles | 3,124 cycles | 2,102 cycles | 2,102 cycles |
| Lanes, passes | 4 to 6 | 4, 3 | 4, 3 | 6, 2 | 6, 2 |
| Frozen outline (die) | per block | 308.88 x 154.44 um, 47,703.4 um2 | the same | 320.76 x 160.38 um, 51,443.5 um2 | the same |
| Cells, synthesized (size check's bar) | 1.5 times the planned size | 66,039 (150,000) | 65,142 (150,000) | 75,848 (172,500) | 76,531 (172,500) |
| Cells, routed, with spares | | 81,936, 85 spares in use | 80,136, 936 spares | 93,085, 1,248 spares | 93,846, 1,248 spares |
| SLVT share | at most 28% | 13.05% | 7.75% | 3.68% | 3.60% |
| Static IR drop, VDD, VSS | at most 2% | 1.57%, 1.33% | 1.47%, 1.33% | 1.19%, 1.15% | 1.19%, 1.16% |
| Coverage, lines and branches | at least 90% | 99.5%, 98.7% | 99.5%, 98.3% | 99.5%, 98.7% | 99.5%, 98.3% |
| Mutants, default draw, all and control | 85%, 70% | 100%, 90% | 100%, 90% | 100%, 90% | 100%, 90% |
| Planted faults caught | all | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 |
| Routing | signals on M1 to M7 | M1 to M4 changed, none over | M2 to M7, one gcell over at global route | M2 to M7, one gcell over at global route | M2 to M7, three gcells over at global route |
| DRC and LVS | clean | clean, LVS on the traced wiring | the same | the same | the same |

The energy per decision is the power times the workload's cycles per
decision (4,253.2 for `rca`, 3,231.4 for `rca6`) times the period (run
record R18, section 6). `rca6` spends 23% less energy on a decision.

## Release 1.4: two repairs of the function, both blocks laid out again

Release 1.4 mends two faults of the function that `rca` and `rca6`
share, and gives both blocks new layouts in the outlines, pins and
abstracts of releases 1.2 and 1.3.1. Both give `SIGNOFF PASS` under the release bars from clean clones with
nothing pending (`clean18` for `rca`, `clean19` for `rca6`), and each
rebuilt its final DEF byte for byte.

- Two-stream rates: a lane limited the determinant to 32 bits and its
  log saturated at 2,047 while the logs of 1 + 2^E A and 1 + 2^E B did
  not, so strong subsets lost two-stream rate (full-scale rows at factor
  code 129 read `HYP2_0` = 1,571,840 and MCS 12 where 1,572,864 and MCS
  13 are due). The determinant is now kept whole in 47 bits and its log in
  12 bits, so no lane log saturates and every capped rate is the capped
  log2(1 + SINR) at every cap (specification, sections 4.2 and 4.6). The
  model changed with it.
- Factors: a refresh start accepted in the eight cycles in which the
  factor codes are formed (17 to 23 cycles after the `fft_tlast` beat)
  split a packet's factors between two baselines. Such a refresh start is
  now held until the codes are formed (specification, section 4.4;
  interface specification, section 4.3).
- Tests: the testbench's `extremes` run ends with `rate_cap` and its
  `baseline` run with `refresh_window`, which fail on the sources of
  releases 1.2.1 and 1.3.1 at four and six lanes and pass on release 1.4
  (run record R28, design review R32 and R33).
- Sources: `rtl/`, `model/` and `tb/` hold release 1.2.1's `WAKE_CAUSE`
  change, so `rca` builds from them directly, and `rca6`'s copy is taken
  from them with `eco/rca6/` on top. The metal-only change of release
  1.2.1 and its stages stay in the tree, outside the build and CI, and
  run at commit `5baa2b7` (section Building and testing).
- Layouts: the flow of release 1.3.1, with two changes. The global
  routes end with one gcell (`rca`, M6) and three (`rca6`, M4) each one
  track over the adjusted capacity, so the route gate allows 1 and 3, and
  detailed routing ends with no violation. `rca` repairs slews on its
  final routes (`ROUTED_SLEW_REPAIR_rca`), since its first layout,
  `rca_14c`, missed sign-off's slew limit on ten pins. `rca6`'s placement
  now passes the floorplan check. `rca` reads 51.64 mW and `rca6`
  52.76 mW on the workload, with +26.2 ps and +25.1 ps of setup slack at
  SS.
- Mutants: the default draws keep their survivors, 92 and 110 for `rca`
  and 90 and 93 for `rca6`, and every answer of run records R13 and R25
  was run again on the new sources and holds.
- Hand-off: the LEF abstracts are the files of releases 1.2 and 1.3.1,
  and the Liberty views are new (integration notes, section 1.3).
  The chip-level trial of `rca6` beside `rca` on the views of both
  layouts of record (`trial14`) passed: 140 store pins routed, no routing
  violation, no DRC marker added.

The layouts of record are run `rca_14f` (`rca`, final DEF SHA-256
`7e69563c726226bdc073076d81b336580067b2ca9a8cd801e5f708570192197f`)
and run `rca6_14c` (`rca6`, final DEF SHA-256
`4acec196e30ea4c37f396c871f9dc04910a65e0025bc7dcd4787df31cf3e6336`).
The run record is R28 (`runs/r28-release-1-4.rst`).

## Release 1.3.1: rca6 signed off

Release 1.3.1 brings `rca6` under the power budget with a new layout in
the outline, pins and abstract of release 1.3. The release run `clean17`
gives `SIGNOFF PASS rca6` under the release bars with nothing pending
(section Sign-off runs), and `rca`'s releases 1.2 and 1.2.1 keep their
final DEFs and their rows in `runs/signoff.csv`.

- Power: one RTL measure and one layout stage (run record R22). The
  derivative's power patch now also puts the stream data register
  `u_estimator.tdata_q` behind a clock gate opened by a valid beat, which
  took its row of `make power-breakdown` from 0.163 to 0.075 mW. After the
  routed repair, `rca6` alone runs a threshold recovery
  (`flow/power_recovery.tcl`, `POWER_RECOVERY_rca6`) that moves cells with
  slack to spare to a higher threshold down to the repair's 25 ps setup
  floor, 0.244 mW on the same routed design. The workload reads 52.584 mW
  against 53.12 mW in release 1.3 and at most 53.1 mW, and a decision
  takes 151.7 nJ against 197.3 nJ for `rca`. The tree was rebuilt once
  with the layout and is given by buffer size in R22.
- Status sent only when it changes was not taken (design review, R29).
  The derivative's bench has a case that reads `STATUS` and `LAST` after a
  fabric reset with the core idle, which fails on that change
  (`make mutant-rca6-cases`, run record R24).
- Margin: the +42.2 ps of release 1.3 against +26.4 ps on the layout
  before it came from two hold buffers on the FFT stream inputs and a
  longer squarer path, not from useful skew (run record R23, with the ten
  worst paths of both and of the new layout). The new layout reads
  +25.3 ps, the recovery's floor.
- Buffers: the top-level buffers outside the clock tree are counted by
  kind and the hold buffers by the pin that they drive (`make
  buffer-count`, R23). 6,680 of `rca6`'s 9,072 hold buffers of release
  1.3 drive scan inputs, and 96% of those links meet hold without them;
  they stay, since the goal was met without trimming them.
- Spares: `rca6` has its own spare pitch (`SPARE_PITCH_rca6` = 28 um, a
  grid of 12 by 6, 1,248 cells in 52 groups), and the trial wiring of the
  planned change from them passes, farthest repeater 26.4 um against
  30 um (`doc/generated/rca6_spare_assignment.rst`). Every setting that
  differs for `rca6` takes the per-level form, and `rca`'s final DEFs were
  rebuilt byte for byte (`clean14`, `clean15`). One spare flop misses the
  floorplan check's group rule by 0.19 um (section Closed and open).
- Route gate: the global route of `rca6` ends with one gcell one track
  over the adjusted capacity at the inner corner of the L, with no edge
  short of tracks, and `ROUTE_OVERFLOW_LIMIT_rca6` is 1. Detailed routing
  ends with no violation. `doc/figures/rca6_route_congestion.png` is the
  router's own usage by gcell (run record R26).
- Mutants: the default draw on the final RTL is release 1.3's, with the
  same verdicts. Mutant 90 fails `make mutant-rca6-edges`, and mutant 93
  is proved equal under the interface's window by `make
  mutant-rca6-m093-miter`, the proof of `rca`'s mutant 92 on `rca6`'s
  copy. `rca`'s mutant targets gave their former results (run record
  R25).
- Hand-off: the LEF is the file of release 1.3, the three Liberty views
  are new (commit `80ad879`), and the chip-level trial with both blocks'
  libraries passed in run `trial12`: 140 store pins routed, no routing
  violation, no DRC marker added (integration notes, section 7.5).

The layout of record is run `rca6_p6`, final DEF SHA-256
`3731f7ab33810db8f3e2bca5c0eba9631a42904e69f95cbe6dfeb3d5232e556a`,
rebuilt with the same checksum from a clean clone in `clean16`. The run
records are R22 (power), R23 (margin and buffers), R24 (bench case and
stream gate edges), R25 (mutants), R26 (congestion) and R27 (release
runs and chip-level trial), and the design review gives R29 to R31 with
the runs that cover them.

![Routed rca6](doc/figures/rca6_routed.png)

The picture shows the routed layout of release 1.3.1 (final DEF
`3731f7ab`), made by `make LEVEL=rca6 routed-picture` at commit `092be83`
on the build of run `clean16`, drawn as `doc/figures/rca_routed.png` is.
The channel estimator's quarter is the shaded rectangle at the
north-east.

## Release 1.3: rca6

`rca6` is release 1.2.1 with six hypothesis lanes: ceil(11/6) = 2 passes,
so the decision follows the last training tone within 2 x 1,024 + 96 =
2,144 cycles (1.91 us) instead of 3,168. It is a level of its own beside
`rca` (architecture, section 10.5), and `make` alone still builds `rca`.

- Sources: `make derivative-copy` takes release 1.2.1's patched copy and
  applies the derivative's patches in `eco/rca6/`: the top is renamed
  `rca6` with `LANES` = 6 and the testbench instantiates it with six lanes
  (`rtl.patch`, `tb.patch`), and the power measures (`power.patch`, with
  the report lines that called for them; two in release 1.3, the stream
  gate added in release 1.3.1). The reference model is used as
  released. `make derivative-synth` synthesizes the copy with release
  1.2's script and settings (run record R16).
- Outline and floorplan: the specification's rule (section 8.1) gives
  320.76 x 160.38 um, frozen in `flow/config.mk` and stated in the
  specification, section 8.2. The floorplan is `rca`'s placed relative to
  the outline, with lanes 0 to 2 west and 3 to 5 east of the front end
  (run record R17, with the placed timing, the broadcast and stall nets
  and the congestion reading; `doc/figures/rca6_congestion.png`).
- Flow: `make LEVEL=rca6 gds` builds into `build/rca6/` at 4 threads, with
  release 1.2's margins (setup 25 ps, hold 20 ps at FF), spares on the
  same grid (`doc/generated/rca6_spares.rst`) and leaf clock clusters of
  40 sinks within 60 um. Release 1.3's layout had the final DEF SHA-256
  `2413a6087e036f64022352030f17c9b12292eaa6687fbdd54d38e40b94da693e`
  (release 1.3.1 replaces it).
- Sign-off: `signoff/rca6.toml` includes the locked limits of `rca6`, the
  copy's sources, the planted faults of release 1.2.1 on the copy, and
  goals for setup slack (+20 ps) and power (53.1 mW). From release 1.3.1
  on, the locked limits hold the frozen die area. `make signoff-rca6`
  builds the copy, its netlist, the layout and
  hand-off views, runs the whole sign-off and then the own checks.
- Power: three measures took the figure from 54.09 to 53.12 mW (run
  record R19, section 3): the L-LTF buffer read once for each pair of
  tones with the store's port and write stage gated (53.84 mW), then
  leaf clock clusters of 32 (53.55 mW) and of 40 sinks (53.12 mW). The
  figure stayed 0.02 mW over the budget and stood in `signoff/pending`
  until release 1.3.1. The specification's fixed SRAM estimate is
  33.0 mW of it.
- Hand-off: `make LEVEL=rca6 handoff` writes every view under the name
  `rca6` into `build/rca6/handoff/`, and the LEF and Liberty views are
  committed in `handoff/rca6/`. The chip-level trial places both blocks in
  one chip, each bound by its own name (`make LEVEL=rca6 chip-trial`,
  run record R20; run `trial11` on the views of release 1.3's layout at
  commit `656b9ce`: 140 store pins routed, no routing violation, no DRC
  marker added).

The run records are R16 (sources and synthesis), R17 (outline and
placement), R18 (expected power), R19 (closure and power measures), R20
(hand-off views and chip-level trial) and R21 (release runs). The
integration notes, section 7, give both blocks side by side for the chip.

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
- `signoff/rca_wake_cause.toml` is the change's sign-off configuration,
  named `rca-wake-cause`, so that its figures stand in `runs/signoff.csv`
  beside release 1.2's: the same locked limits, the patched copy's
  sources, the resynthesised patch as `files.synth`, a `[frozen]` table
  against release 1.2's final DEF (base layers, pins, pin order, outline,
  ports, and V4 to M9), its own goals (setup slack at least 20 ps, power
  at most 53.1 mW, no cell added, removed, moved or resized) and nine
  planted faults, one of them in the new field.
- The 15 new flops add 50 endpoints under the exceptions (32,480 against
  release 1.2's 32,430), 25 in each mode, each at setup and hold. Each is
  listed with its mode, corner and the line of the constraints that
  covers it in `doc/generated/wake_cause_excepted_endpoints.rst` (`make
  excepted-endpoints`), and every one lies under the status crossing's
  exceptions for its held bits. None needed a change of the constraints
  (run record R15, section 11).

The layout of record is run `wc3`, final DEF SHA-256
`025bbc8c84de64f3867f7ecdc85869ac6617706acff74ab9c7b8f80d5065840a`.
Run `so-wc-record` (`make signoff-wake-cause SIGNOFF_FLAGS="--record -j
4"`, commit `aafddf8`) made the change again with that final DEF, gave
`SIGNOFF PASS` with 31 checks passed, and wrote the change's 14 rows; run
record R15, section 12, compares each with release 1.2's. The run record
is `runs/r15-release-1-2-1.rst`, the answers to the mutant draws are in
`runs/r13-mutants.rst`, and the clock figures of both layouts on
sign-off's extraction in `runs/r14-clock-figures.rst`.

![Change of release 1.2.1](doc/figures/rca_wake_cause_change.png)

The picture shows the change on the layout of run `wc3` (final DEF
`025bbc8c`) and was made by `make change-picture` with commit `225262c`.
The 180 touched nets are drawn in yellow over the other wires in grey, and
the 85 used spares (15 flops, 52 gates, 18 repeaters) are marked in cyan.
`doc/figures/rca_wake_cause_change_region.png` shows the region of the new
flops.

The change moved the mean clock arrivals by 0.1 ps or less, and the
`haddr` setup arcs of the Liberty views by up to 49 ps at SS (integration
notes, section 1.2).

## Sign-off runs

Each release was built and signed off from a clean clone with the locked
limits beside it, at the pinned thread counts (8 for `rca`, 4 for `rca6`),
with an empty HOME and `-j 4` for the sign-off command. The table gives
the runs of release 1.4 first, each layout's recording run and then its
release run, and below them those of the releases that it replaces.

| Run | Commit | Command | Final DEF | Result |
|---|---|---|---|---|
| `so-rca6-14` | `ff289ee`, working tree | `make signoff-rca6 SIGNOFF_FLAGS="--record -j 4"` | `4acec196` | `SIGNOFF PASS rca6`, 30 passed, wrote the 14 rows of `rca6`; own checks passed |
| `clean19` | `88f31c8` | `make signoff-rca6 SIGNOFF_FLAGS="--release -j 4"` | `4acec196` | `SIGNOFF PASS rca6`, 31 passed (record compared), nothing pending, own checks passed; 165 min with the layout |
| `so-rca-14f` | `9ef8536`, a second clone | `make signoff SIGNOFF_FLAGS="--record -j 4"` | `7e69563c` | `SIGNOFF PASS rca`, 30 passed, wrote the 14 rows of `rca`; own checks passed |
| `clean18` | `b43a61d` (layout built at `9ef8536`) | `make signoff SIGNOFF_FLAGS="--release -j 4"` | `7e69563c` | `SIGNOFF PASS rca`, 31 passed (record compared), nothing pending, own checks passed; 106 min for the sign-off |
| `clean8` | `c93dcbf` | `make signoff SIGNOFF_FLAGS="--release -j 4"` | `49f3bebe` | `SIGNOFF PASS rca`, 31 passed, own checks passed |
| `clean10` | `5778ba2` | `make signoff-wake-cause SIGNOFF_FLAGS="--release -j 4"` | `025bbc8c` | `SIGNOFF PASS rca-wake-cause`, 32 passed (record compared), nothing open, own checks passed; 88 min |
| `clean11` | `5778ba2` (the same clone) | `make signoff SIGNOFF_FLAGS="--release -j 4"` | `49f3bebe` | `SIGNOFF PASS rca`, 31 passed, nothing open, record compared, own checks passed |
| `clean12` | `90f1718` | `make signoff-rca6 SIGNOFF_FLAGS="--record -j 4"` | `2413a608` | `SIGNOFF FAIL rca6`, 29 passed, failed `goals` on `power_mw` (53.12 against 53.1); wrote the 14 rows of `rca6`; own checks passed |
| `clean13` | `fff0297` (the same clone) | `make signoff-rca6 SIGNOFF_FLAGS="--release -j 4"` | `2413a608` | `SIGNOFF FAIL rca6`, 30 passed (record compared), failed only `goals` on `power_mw` (53.12 against 53.1, open in `signoff/pending`); own checks passed |
| `clean14` | `2c81224` | `make signoff-wake-cause SIGNOFF_FLAGS="--release -j 4"` | `025bbc8c` | `SIGNOFF PASS rca-wake-cause`, 32 passed (record compared), nothing open, own checks passed; 99 min |
| `clean15` | `2c81224` (the same clone) | `make signoff SIGNOFF_FLAGS="--release -j 4"` | `49f3bebe` | `SIGNOFF PASS rca`, 31 passed (record compared), nothing open, own checks passed; 63 min |
| `clean16` | `2c81224` | `make signoff-rca6 SIGNOFF_FLAGS="--record -j 4"` | `3731f7ab` | `SIGNOFF PASS rca6`, 30 passed, wrote the 14 rows of `rca6`; own checks passed; 103 min |
| `clean17` | `092be83` (the same clone) | `make signoff-rca6 SIGNOFF_FLAGS="--release -j 4"` | `3731f7ab` | `SIGNOFF PASS rca6`, 31 passed (record compared), nothing pending, own checks passed; 69 min |

Run `clean9` (release 1.2.1 at commit `d7691a6`) was cut off when its
machine shut down, and `clean10` replaces it. The rows of `clean12` and
`clean13` are release 1.3's, which `clean16` and `clean17` replace for
`rca6`. `clean17` ran in the clone of `clean16` after the rows that
`clean16` wrote were committed there (`092be83`). The commits after
`092be83` change only the run records, the documents, the routed
picture of `rca6` and the CI script, none of which the layout or the
sign-off reads. The
release runs of 1.3.1 and the chip-level trial `trial12` are in run
record R27.

In release 1.4 `so-rca6-14` ran in the working tree and `so-rca-14f` in
a second clone, each recording its block's rows, which were then
committed (`7ab33d0`, `b43a61d`). `clean19` rebuilt `rca6`'s final DEF
byte for byte at `88f31c8`. `clean18` built `rca`'s layout at `9ef8536`,
again byte for byte, and its clone then moved to `b43a61d`, which adds
only `rca`'s rows, for the sign-off. The commits after `b43a61d` change
only the documents and run records, which neither the layout nor the
sign-off reads. The release runs of 1.4 are in run record R28.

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

Closed in release 1.4 (both blocks):

- The two-stream rates of strong subsets no longer depend on the
  saturation of the determinant's log, at every cap, and a refresh start
  while the factors form no longer splits a packet's factors (design
  review R32 and R33, run record R28), each with a test that fails
  before the mend and passes after it, at four and six lanes.
- Both blocks laid out again from the mended RTL, with `rca`'s slews
  repaired on the final routes, and signed off (`clean18`, `clean19`).
- `rca6`'s placement passes the floorplan check, so release 1.3.1's
  listed miss of `spare_9_0_flop2` is gone, and CI requires the check to
  pass.
- Release 1.2.1's `WAKE_CAUSE` change is part of `rtl/`, `model/` and
  `tb/`, and its metal-only change stages leave the build and CI.
- The survivors of both default draws are those of releases 1.2.1 and
  1.3.1, and their answers hold on the new sources (run record R28).

Closed in release 1.3.1 (`rca6`):

- Power on the workload: 52.58 mW against at most 53.1 mW, with the
  stream gate and the threshold recovery (run record R22), and `rca6`
  signed off under the release bars with nothing pending (`clean17`).
- The status crossing's change was not taken, and the bench case of R29
  catches it (run record R24).
- The +42.2 ps of release 1.3 explained by its paths, and the buffers
  counted by kind (run record R23).
- The trial wiring of a change from `rca6`'s spares passes on the spare
  grid of its outline (farthest repeater 26.4 um).
- The survivors of `rca6`'s default draw answered on the final RTL by a
  clock-edge case and a window proof run by make, with `rca`'s mutant
  results rerun and unchanged (run record R25).
- The congestion of `rca6`'s global route drawn from the router's own
  gcell grid (run record R26).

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

Closed in release 1.3 (`rca6`): the derivative's sources, synthesis,
outline, floorplan, layout, hand-off views and own checks, and every
sign-off check but the power goal (`clean13`). Closed in release 1.2.1
since `clean7`: the record of the change's own figures (`so-wc-record`),
the 50 new excepted endpoints accounted for one by one, release 1.2.1
signed off under the release bars (`clean10`), mutant 92 of the default
draw proved equal under the interface's window (`make mutant-m092-miter`)
and mutant 90 of the second draw caught by the extended core reset run
(`runs/r13-mutants.rst`).

Open:

- The global routes end with one gcell (`rca`, on M6 beside the west
  L-LTF macro) and three (`rca6`, on M4 at x = 119.7 um) each one track
  over the adjusted capacity, so the route gate allows 1 and 3
  (`ROUTE_OVERFLOW_LIMIT`). Reserves of 15 to 20% on M2 to M7 moved such
  single places about the die and removed none in release 1.3.1 (run
  record R22). Detailed routing ends with no violation on both.
- The hold buffers were not trimmed. Of the 6,680 that drove scan inputs
  on `rca6`'s layout of release 1.3, 96% of the links met hold without
  them (run record R23); the layouts of release 1.4 were not measured.
- Mutants 92 and 110 of `rca`'s default draw and 90 and 93 of `rca6`'s
  stay survivors in the sign-off count, since their answers (clock-edge
  counts and window proofs) lie outside the testbench.
- The routed repair of `rca6` leaves four slew violations by the layout
  tool's own count, before and after the recovery alike, which were not
  examined one by one. Sign-off's electrical check passes.
- The route congestion map counts the tracks that the layer adjustments
  keep back as used, and was not compared with detailed routing's own
  markers.
- `make worst-paths` has no bad-input case.
- Mutants 0, 6, 24 and 100 of `rca`'s second draw stay survivors in the
  sign-off count, since their answers (clock-edge counts and a proof) lie
  outside the testbench.
- The layout tool has no rule check of a routed design short of routing
  it, so the change stage checks the spliced wiring for opens only, and
  its design rules are judged by sign-off (routing and drc passed in
  `so-wc1`).
- The SRAM views are typical only, so SRAM paths, power and IR drop are
  estimates, and the SRAM savings are figures of these views. The kit
  has no LVS deck and no antenna rules, and the GDS holds the SRAMs as
  empty cells.
- The routed repair reached +19.6 ps of hold at FF on `rca`'s layout
  `rca_14f`, not its 20 ps margin, where a hold buffer would have cost
  setup below its margin. Hold is met, with more in hand than the 4 to
  6 ps by which hold inside a chip was seen to read worse than in the
  block alone.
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
- The chip-level trials have no power grid, fill only a 4 um band of
  rows along the quarter's edges, and judge DRC against the block alone.
  `trial14` placed `rca6` of release 1.4 beside `rca`'s views of release
  1.4; no trial with `rca`'s own quarter and stand-in ran on `rca_14f`.
  No flat timing of a block inside a chip was run.
- The writer of the abstract refuses an opening that another net's shape
  enters. That guard was seen to fail once while the openings were sized,
  and has no committed bad input.

- The two new runs of the testbench use one seed, sweep the refresh
  start over 1 to 40 cycles only, do not check `CNT_B.STALLS` for the
  packet whose writes fall 1 to 31 cycles after its `fft_tlast` beat, and
  stop at their first failure (run record R28).
- The integration notes give the changes of release 1.4 for the chip in
  section 1.3. Their other figures (port budgets, clock arrivals, power
  by block) name the earlier runs from which they come and were not
  taken again from the layouts of release 1.4.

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
passed and failed steps. Further steps build `rca6`'s copy and netlist
and run its source checks (lock, design, bench), and run `rca6`'s flow
through placement with the floorplan check. The whole layout, hand-off
and sign-off of each block run only in `make signoff` and `make
signoff-rca6`. Run `ciE`, `.ci/run` on a clean clone of commit
`a71cb16` with an empty HOME, passed 6 of 6 steps in 28 min beside a
sign-off run; the later commits change only documents and run records.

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
| `make spare-table`, `make spare-assignment`, `make check-spares` | The spares by region and kind, the trial assignment of the `WAKE_CAUSE` change to them, and that assignment's check with its bad input (generated into `doc/generated/`) |
| `make change CHANGE=NAME`, `make change-trial`, `make change-trial-signoff` | A metal-only change on the routed layout (`doc/changes.rst`), the trial of one spare buffer, and its own sign-off configuration |
| `make check-change-guards` | The change stage's guards on two bad changes |
| `make LEVEL=rca6 ...` | Any target of the flow, the hand-off and the own checks for `rca6`, built under `build/rca6/` |
| `make derivative-copy`, `make derivative-synth`, `make derivative-cases` | `rca6`'s patched copy, its netlist, and the checks of both on bad inputs |
| `make signoff-rca6` | `rca6`'s copy, netlist, layout, hand-off views, whole sign-off and own checks |
| `make net-timing` | Timing of the Gram broadcast and the store-write stall on the placed design |
| `make congestion-picture` | The wire-density map of the placed design |
| `make route-congestion-picture`, `make route-congestion-case` | The map of the global route's usage over capacity by gcell (run record R26), and its check on a missing database and a truncated data file |
| `make mutant-m092-miter`, `make mutant-m090-cause` | The proof of mutant 92 under the interface's window, and the directed run of mutant 90 |
| `make mutant-rca6-edges`, `make mutant-rca6-m093-miter` | The clock-edge test on mutant 90 of `rca6`, and the proof of its mutant 93 under the interface's window |
| `make mutant-rca6-cases` | The derivative's bench cases on their bad input, the status crossing that sends only on a change |
| `make buffer-count`, `make case-buffer-count` | The top-level buffers of a routed DEF by the step that named them and the hold buffers by the pin that they drive (run record R23), and the check on a renamed hold buffer and a DEF without nets |
| `make worst-paths` | The worst setup paths in `func` at SS with launch and capture clock arrivals |
| `make signoff` | GDS and hand-off views from a clean checkout, the whole sign-off, and the own checks on the final netlist; `SIGNOFF_FLAGS=--release` applies the release bars |

Release 1.2.1's metal-only change and its stages (`make eco-copy`, `make
eco-synth`, `make eco-source-checks`, `make change-wake-cause`, `make
wake-cause`, `make signoff-wake-cause`, `make handoff-wake-cause`, `make
check-wake-cause`, `make change-picture`, `make excepted-endpoints`) and
`signoff/rca_wake_cause.toml` stay in the tree, outside the build and CI.
Since release 1.4 `rtl/`, `model/` and `tb/` hold that change, so its
patches no longer apply, and these stages run at commit `5baa2b7`.

The layout depends on the thread count, so `THREADS` is pinned by level:
8 for `rca` and 4 for `rca6`, the counts that made the layouts of record.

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
