# ======================================================================
# route.tcl  Replay engine routing
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------
# Metal2 is held back most, because a crowded Metal2 slows detailed
# routing on this kit. Metal5 carries only the grid.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
global_route -congestion_report_file $reports_dir/5_route_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03
repair_antennas
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
detailed_route -output_drc $reports_dir/5_route_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
save_stage 5_route
report_stage 5_route
