# ==============================================================================
#  rca.toml  Sign-off configuration of the rca hard macro
# ==============================================================================
include = ["signoff/rca.limits.toml", "signoff/rca.sources.toml", "signoff/rca.design.toml"]
design = "design.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
[files]
synth = "build/flow/synth/rca.v"
def = "build/flow/final/rca_final.def"
gds = "build/flow/final/rca_final.gds"

# ------------------------------------------------------------------------------
#  Goals
# ------------------------------------------------------------------------------
# Release 1.1 draws at most 85% of release 1.0's 62.5 mW on the workload.
[[goal]]
figure = "power_mw"
max = 53.1

# Release 1.2 keeps 20 ps of setup slack at SS for later metal-only changes.
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# ------------------------------------------------------------------------------
#  Faults
# ------------------------------------------------------------------------------
[[fault]]
name = "det_clamp_removed"
patch = "tests/faults/det_clamp_removed.patch"
fails = "bench:run/test=extremes"

[[fault]]
name = "lane_ignores_stall"
patch = "tests/faults/lane_ignores_stall.patch"
fails = "bench:run/test=contention"

# The cause line stands between the wake line and the leading context of
# these two patches (fuzz 3).
[[fault]]
name = "fill_wake_removed"
build = "patch -s -p1 --forward --fuzz=3 < tests/faults/fill_wake_removed.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "first_wake_removed"
build = "patch -s -p1 --forward --fuzz=3 < tests/faults/first_wake_removed.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "decision_gate_in_reset"
patch = "tests/faults/decision_gate_in_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "per_term_saturation"
patch = "tests/faults/per_term_saturation.patch"
fails = "bench:run/test=extremes"

[[fault]]
name = "bank_gate_early"
patch = "tests/faults/bank_gate_early.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "wake_cause_swapped"
patch = "tests/faults/wake_cause_swapped.patch"
fails = "bench:run/test=workload"
# The scan shift check runs on the final netlist, in which one clock gate's
# SE pin is tied low.
[[fault]]
name = "gate_test_enable_cut"
needs = ["build/flow/orfs/results/asap7/rca/base/6_final.v"]
build = "python3 tests/faults/cut_test_enable.py build/flow/orfs/results/asap7/rca/base/6_final.v build/flow/orfs/results/asap7/rca/base/6_final.v"
command = "make scan-shift CHECK_NETLIST=build/flow/orfs/results/asap7/rca/base/6_final.v"
says = "SCAN FAIL"

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------
# make handoff writes the LEF abstract and the Liberty models, and the copies
# committed under handoff/ must equal them.
[[rebuilt]]
committed = "handoff/rca.lef"
built = "build/handoff/rca.lef"

[[rebuilt]]
committed = "handoff/rca_*.lib"
built = "build/handoff/rca_*.lib"
