# ======================================================================
# pdn.tcl  Top-level power grid
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan $macro_views

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
# The banks' array supply joins the core supply at the top.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Rails on Metal1, upright straps on TopMetal1 and flat straps on
# TopMetal2, which are the supply pins. Metal2 to Metal5 stay free for
# signals but for the vias of the stacks.
define_pdn_grid -name core_grid -voltage_domains Core -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $grid_width -pitch $grid_pitch \
  -offset [expr {$grid_pitch / 4}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $grid_width -pitch $grid_pitch \
  -offset [expr {$grid_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------
# A turned bank has its Metal4 supply pins running east to west, one
# every half pitch, power and ground in turn. Metal5 straps lie on each
# of them, so the TopMetal1 straps reach them by short stacks. Width,
# pitch and offset come from the bank's own pins.
lassign [supply_stripes $bank_cell Metal4 VDD! VSS!] strap_offset strap_width strap_spacing strap_pitch
define_pdn_grid -name bank_grid -macro -cells $bank_cell -grid_over_boundary
add_pdn_stripe -grid bank_grid -layer Metal5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------
# A partition's supply pins are its Metal5 straps, reached from the
# TopMetal1 straps that cross it.
define_pdn_grid -name engine_grid -macro -cells $engine_cell -grid_over_boundary
add_pdn_connect -grid engine_grid -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_2_pdn
