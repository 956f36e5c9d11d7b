# ======================================================================
# pdn.tcl  Replay engine power grid
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------
# Rails on Metal1, upright straps on Metal4 and flat straps on Metal5.
# The Metal5 straps are the supply pins that the top joins from
# TopMetal1, so no signal of the partition may use Metal5.
define_pdn_grid -name core_grid -voltage_domains Core -pins $supply_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width 1.20 -pitch 50.40 -offset 12.60
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.00 -pitch 37.80 -offset 9.45
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_2_pdn
