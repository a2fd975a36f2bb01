# ==============================================================================
#  rca6.toml  Sign-off configuration of the six-lane derivative rca6
# ==============================================================================
# The derivative's RTL, model and testbench are the copy that make
# derivative-copy writes from rca's rtl/, model/ and tb/ and eco/rca6/.
include = ["signoff/rca6.limits.toml", "signoff/rca6.sources.toml", "signoff/rca.design.toml"]
name = "rca6"
design = "build/eco/rca6/design.json"

# ------------------------------------------------------------------------------
#  Built files
# ------------------------------------------------------------------------------
# The copy synthesized with rca's script and settings (make
# derivative-synth)
[files]
synth = "build/eco/rca6/synth/rca6.v"
def = "build/rca6/final/rca6_final.def"
gds = "build/rca6/final/rca6_final.gds"

# ------------------------------------------------------------------------------
#  Goals
# ------------------------------------------------------------------------------
# The block's power budget and setup margin are release 1.2's.
[[goal]]
figure = "power_mw"
max = 53.1

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# ------------------------------------------------------------------------------
#  Faults
# ------------------------------------------------------------------------------
# rca's faults are planted on the derivative's copy, which the
# bench of this configuration reads. Each patch applies there as it stands.
[[fault]]
name = "det_clamp_removed"
build = "patch -s -p1 --forward -d build/eco/rca6 < tests/faults/det_clamp_removed.patch"
fails = "bench:run/test=extremes"

# In six lanes the last lane has a subset only in the first pass, so this
# fault acts in that pass alone.
[[fault]]
name = "lane_ignores_stall"
build = "patch -s -p1 --forward -d build/eco/rca6 < tests/faults/lane_ignores_stall.patch"
fails = "bench:run/test=contention"

# As in rtl/, the cause line stands between the wake line and
# the leading context of these two patches (fuzz 3).
[[fault]]
name = "fill_wake_removed"
build = "patch -s -p1 --forward --fuzz=3 -d build/eco/rca6 < tests/faults/fill_wake_removed.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "first_wake_removed"
build = "patch -s -p1 --forward --fuzz=3 -d build/eco/rca6 < tests/faults/first_wake_removed.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "decision_gate_in_reset"
build = "patch -s -p1 --forward -d build/eco/rca6 < tests/faults/decision_gate_in_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "per_term_saturation"
build = "patch -s -p1 --forward -d build/eco/rca6 < tests/faults/per_term_saturation.patch"
fails = "bench:run/test=extremes"

[[fault]]
name = "bank_gate_early"
build = "patch -s -p1 --forward -d build/eco/rca6 < tests/faults/bank_gate_early.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "wake_cause_swapped"
build = "patch -s -p1 --forward -d build/eco/rca6 < tests/faults/wake_cause_swapped.patch"
fails = "bench:run/test=workload"

# The scan shift check runs on the final netlist, in which one clock gate's
# SE pin is tied low.
[[fault]]
name = "gate_test_enable_cut"
needs = ["build/rca6/orfs/results/asap7/rca6/base/6_final.v"]
build = "python3 tests/faults/cut_test_enable.py build/rca6/orfs/results/asap7/rca6/base/6_final.v build/rca6/orfs/results/asap7/rca6/base/6_final.v"
command = "make LEVEL=rca6 scan-shift CHECK_NETLIST=build/rca6/orfs/results/asap7/rca6/base/6_final.v"
says = "SCAN FAIL"

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------
# make LEVEL=rca6 handoff writes the LEF abstract and the Liberty models, and
# the copies committed under handoff/rca6/ must equal them.
[[rebuilt]]
committed = "handoff/rca6/rca6.lef"
built = "build/rca6/handoff/rca6.lef"

[[rebuilt]]
committed = "handoff/rca6/rca6_*.lib"
built = "build/rca6/handoff/rca6_*.lib"
