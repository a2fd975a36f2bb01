# ==============================================================================
#  config.mk  Layout settings of rca and rca6
# ==============================================================================

LEVEL ?= rca
export DESIGN_NAME     = $(LEVEL)
export DESIGN_NICKNAME = $(LEVEL)
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
#  Libraries and corners
# ------------------------------------------------------------------------------
export ASAP7_USE_VT    = RVT LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export MACRO_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export DONT_USE_LIST   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------
export SDC_FILE        = constraints/rca_flow.sdc
export FLOW_SDC_FILE   = constraints/rca_flow.sdc

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------
export L_UTILIZATION     = 53
# Each outline is frozen once its RTL is, so that later netlists move only
# the utilization. A level without an entry is sized from its netlist.
FROZEN_DIE_HEIGHT_rca    = 154.44
FROZEN_DIE_HEIGHT_rca6   = 160.38
export FROZEN_DIE_HEIGHT = $(FROZEN_DIE_HEIGHT_$(LEVEL))
export CORE_MARGIN       = 1.08
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL     = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL   = flow/macros.tcl
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2
export STORE_NOTCH_STRIP     = 9
export STORE_CHANNEL         = 10
export STORE_BACK_GAP        = 1.08
export STORE_WIRE_STRIP      = 10
export LTF_WEST_STRIP        = 12
export LTF_GAP               = 3.78
export LTF_CHANNEL           = 10
export POST_MACRO_PLACE_TCL  = flow/regions.tcl
export REGION_DENSITY        = 0.6
export REGISTER_FILE_DENSITY = 0.5

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------
export PDN_TCL      = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_check.tcl

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = flow/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL         = flow/spares.tcl
export PRE_DETAIL_PLACE_TCL             = flow/channels_close.tcl
export EAST_STRIP_TOP_KEEPOUT           = 8
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/channels_open.tcl
export DONT_BUFFER_PORTS             = 1
# rca6's outline is 320.76 um wide, so it takes a pitch of at most 29.16 um
# for 12 columns of 26.7 um, square with its 6 rows. rca keeps its 30 um.
SPARE_PITCH_rca                      = 30
SPARE_PITCH_rca6                     = 28
export SPARE_PITCH                   = $(SPARE_PITCH_$(LEVEL))
export SPARE_TIE_FANOUT              = 16
export SPARE_DENSITY_LIMIT           = 0.75
# A second spare group goes over each unit named here, in the grid cell that
# holds most of its cells. The status crossing's held word gets it in grid
# cell 5,2, which also holds the east half of the destination copy. A second
# group at the destination copy's own fullest cell (1,3, its west half)
# stood among the cells whose wires cross the store on M6, and global
# routing overflowed by one track at bank 0's west edge.
export SPARE_DENSE_UNITS             = u_decision u_decision u_stat_xfer.held u_ahb

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/pre_clock_tree.tcl
# rca6 clusters more sinks on each leaf buffer, since its clock buffers drew
# 4.46 mW of the 53.8 mW in run so-rca6-p2 and its setup slack has room.
CTS_CLUSTER_SIZE_rca          = 24
CTS_CLUSTER_SIZE_rca6         = 40
CTS_CLUSTER_DIAMETER_rca      = 40
CTS_CLUSTER_DIAMETER_rca6     = 60
CTS_BUF_LIST_rca              = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
CTS_BUF_LIST_rca6             = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export CTS_CLUSTER_SIZE       = $(CTS_CLUSTER_SIZE_$(LEVEL))
export CTS_CLUSTER_DIAMETER   = $(CTS_CLUSTER_DIAMETER_$(LEVEL))
export CTS_BUF_LIST           = $(CTS_BUF_LIST_$(LEVEL))
export POST_CTS_TCL           = flow/clock_tree.tcl
export HOLD_SLACK_MARGIN      = 20

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/route_repair.tcl
export ROUTED_SETUP_MARGIN   = 25
export ROUTED_HOLD_MARGIN    = 20
# rca6 takes higher threshold voltages on cells with slack to spare after
# the routed repair (flow/power_recovery.tcl), down to ROUTED_SETUP_MARGIN of
# setup slack. rca's layouts of record were built without it.
POWER_RECOVERY_rca           = 0
POWER_RECOVERY_rca6          = 1
export POWER_RECOVERY        = $(POWER_RECOVERY_$(LEVEL))
# rca repairs slews on the extracted routes before the timing repair, to 5%
# inside the limit. rca6's layout of record meets sign-off's slew limit
# without it.
ROUTED_SLEW_REPAIR_rca       = 1
ROUTED_SLEW_REPAIR_rca6      = 0
export ROUTED_SLEW_REPAIR    = $(ROUTED_SLEW_REPAIR_$(LEVEL))
export ROUTED_SLEW_MARGIN    = 5
