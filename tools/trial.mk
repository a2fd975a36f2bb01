# ==============================================================================
#  trial.mk  Layout tool commands of the chip-level trial
# ==============================================================================

# Session of the chip-level trial, and its count of opens
TRIAL_TOOL   = laypnr -exit -no_splash
TRIAL_WIRING = tools/trial_wiring.tcl
