# ==============================================================================
#  rca_wake_cause.toml  Sign-off of release 1.2.1, the WAKE_CAUSE change
# ==============================================================================
# Release 1.2.1 adds the five WAKE_CAUSE bits of LAST as a metal-only change
# on the routed layout of release 1.2. Its RTL, model and testbench are the
# patched copy that make eco-copy writes from eco/wake_cause/, and its layout
# is the one that make change CHANGE=wake_cause writes.
include = ["signoff/rca.limits.toml", "signoff/rca.sources.toml", "signoff/rca.design.toml"]
# The change records its own rows of runs/signoff.csv beside release 1.2's.
name = "rca-wake-cause"
design = "build/eco/wake_cause/design.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
# The reference netlist is the patched RTL synthesized with release 1.2's
# script and settings (make eco-synth).
[files]
synth = "build/eco/wake_cause/synth/rca.v"
def = "build/change/wake_cause/rca_change.def"
gds = "build/change/wake_cause/rca_change.gds"

# ------------------------------------------------------------------------------
#  Frozen layout
# ------------------------------------------------------------------------------
[frozen]
start = "build/flow/final/rca_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change keeps the cells, fill, pins, ports and outline of the routed layout of release 1.2, and wires the new field from its spares on M1 to M4, so V4 and everything above stay as released"

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------
# The spare flops of the five new bits of the status crossing's held word,
# as doc/generated/wake_cause_assignment.rst gives them.
[[crossing]]
scheme = "qualified"
from = ["spare_5_2_flop7", "spare_5_2_flop5", "spare_5_2_flop2", "spare_5_2_flop0", "spare_5_1_flop2"]
reason = "held word bits 606 to 610 (WAKE_CAUSE), captured with the rest of the word through the clock gate that the synchronized request toggle opens"

# ------------------------------------------------------------------------------
#  Goals
# ------------------------------------------------------------------------------
# The power and setup slack of release 1.2 hold for the change.
[[goal]]
figure = "power_mw"
max = 53.1

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# The change takes spares that stand in the layout already, so no cell is
# added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# ------------------------------------------------------------------------------
#  Faults
# ------------------------------------------------------------------------------
# The change's own fault patches the copy from the project's root.
[[fault]]
name = "wake_cause_swapped"
patch = "tests/faults/wake_cause_swapped.patch"
fails = "bench:run/test=workload"

# The faults of release 1.2 are planted on the patched copy, which the bench
# of this configuration reads, and not on rtl/.
[[fault]]
name = "det_clamp_removed"
build = "patch -s -p1 --forward -d build/eco/wake_cause < tests/faults/det_clamp_removed.patch"
fails = "bench:run/test=extremes"

[[fault]]
name = "lane_ignores_stall"
build = "patch -s -p1 --forward -d build/eco/wake_cause < tests/faults/lane_ignores_stall.patch"
fails = "bench:run/test=contention"

# The change's cause line stands between the wake line and the leading
# context of these two patches, so they apply with that context ignored
# (fuzz 3). Each still changes only the wake line.
[[fault]]
name = "fill_wake_removed"
build = "patch -s -p1 --forward --fuzz=3 -d build/eco/wake_cause < tests/faults/fill_wake_removed.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "first_wake_removed"
build = "patch -s -p1 --forward --fuzz=3 -d build/eco/wake_cause < tests/faults/first_wake_removed.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "decision_gate_in_reset"
build = "patch -s -p1 --forward -d build/eco/wake_cause < tests/faults/decision_gate_in_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "per_term_saturation"
build = "patch -s -p1 --forward -d build/eco/wake_cause < tests/faults/per_term_saturation.patch"
fails = "bench:run/test=extremes"

[[fault]]
name = "bank_gate_early"
build = "patch -s -p1 --forward -d build/eco/wake_cause < tests/faults/bank_gate_early.patch"
fails = "bench:run/test=workload"

# The scan shift check runs on the change's final netlist, with the change's
# own chain report, since the new flops join the chains. One clock gate's SE
# pin is tied low.
[[fault]]
name = "gate_test_enable_cut"
needs = ["build/change/wake_cause/rca_change.v", "build/change/wake_cause/scan_chains.txt"]
build = "python3 tests/faults/cut_test_enable.py build/change/wake_cause/rca_change.v build/change/wake_cause/rca_change.v"
command = "make scan-shift CHECK_NETLIST=build/change/wake_cause/rca_change.v CHAIN_REPORT=build/change/wake_cause/scan_chains.txt"
says = "SCAN FAIL"

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------
# make handoff-wake-cause writes the change's LEF abstract and Liberty
# models, and the copies committed under handoff/wake_cause/ must equal them.
[[rebuilt]]
committed = "handoff/wake_cause/rca.lef"
built = "build/change/wake_cause/handoff/rca.lef"

[[rebuilt]]
committed = "handoff/wake_cause/rca_*.lib"
built = "build/change/wake_cause/handoff/rca_*.lib"
