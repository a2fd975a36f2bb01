# ==============================================================================
#  pdn.tcl  Power grid of rca, M1 to M7
# ==============================================================================

# ------------------------------------------------------------------------------
#  Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------
# The M7 straps are the block's supply pins. The chip's M8 straps cross them,
# so nothing of the block lies above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
# M6 is the only horizontal layer over the SRAMs, so its straps take the
# pitch of the M7 straps above them.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays break the via spacing rule of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
#  SRAM grid
# ------------------------------------------------------------------------------
# The macros' supply pins are M4 bars, which the M5 straps take over.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
