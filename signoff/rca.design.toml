# ==============================================================================
#  rca.design.toml  What every sign-off configuration of rca shares
# ==============================================================================
# The release configuration (rca.toml), the configurations of metal-only
# changes on its layout and that of the six-lane derivative (rca6.toml)
# include this file, and add their own design list and built files. The
# derivative keeps every instance name that the crossings give.
patience = 3

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/rca_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rca_shift.sdc"]

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
# The kit's fakeram model ORs writes into the array, so the bench and the gate
# simulations use the project's models of the same pins.
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
#  Structure
# ------------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] selects a transfer"

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "each raw reset enters only its domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_xfer.request", "u_cfg_xfer.acknowledge", "u_stat_xfer.request", "u_stat_xfer.acknowledge", "u_sequencer.core_ready"]
reason = "toggle request and acknowledge of both handshakes, and the core's ready level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_xfer.held", "u_stat_xfer.held"]
reason = "held words, captured through a clock gate that the synchronized request toggle opens"

# ------------------------------------------------------------------------------
#  Power
# ------------------------------------------------------------------------------
# The feed points of both rails stand in signoff/rca.sources.toml, which
# make power-sources writes from the final DEF.
[power]
mode = "func"
workload = "test=workload"
