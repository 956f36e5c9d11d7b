# ======================================================================
# route.tcl  Replay engine routing
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts
set_opt_config -spend_slack 1
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------
# Metal2 is held back most, because a crowded Metal2 slows detailed
# routing on this kit. Metal3 stays at 0.15 since Metal5 carries only
# the grid.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
global_route -congestion_report_file $reports_dir/5_route_congestion.rpt

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 5_1_grt
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.06
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# Diodes keep 30% below the ratio limit, because the detailed routes
# come out longer than their guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_connect
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
  -output_drc $reports_dir/5_route_drc.rpt

# Plain fill cells only, because decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas -report_file $reports_dir/5_route_antenna.rpt

# Extraction drops the router's patches, so the stage is saved first.
save_stage 5_route

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 5_route
