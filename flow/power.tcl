# Power grid: Metal1 rails, Metal5 straps across cells and SRAMs, TopMetal1 straps and supply pins

source flow/common.tcl
open_stage pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer Metal5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH -pitch $PDN_TM1_PITCH -offset $PDN_TM1_OFFSET
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The strips bring their supplies up on Metal4 stripes, which the core grid's Metal5 straps cross.
define_pdn_grid -macro -name sram -cells [join $MACROS |] -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
