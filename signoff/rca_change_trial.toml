# ==============================================================================
#  rca_change_trial.toml  Sign-off of the change stage's trial
# ==============================================================================
# make change-trial puts one free spare buffer into a net with slack on the
# routed release layout, as a metal-only change. This configuration judges
# the result against that layout: the cells, fill and their places (the base
# layers), the pins and the outline must be the release's. The trial has no
# function and is not released.
include = ["signoff/rca.limits.toml", "signoff/rca.sources.toml", "signoff/rca.design.toml"]
name = "rca-change-trial"
design = "design.json"

[files]
synth = "build/flow/synth/rca.v"
def = "build/change/trial/rca_change.def"
gds = "build/change/trial/rca_change.gds"

[frozen]
start = "build/flow/final/rca_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change keeps the base layers, pins and outline of the routed release layout"
