# ======================================================================
# eco.tcl  Replay engine timing round on the routed design
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_route
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# ----------------------------------------------------------------------
# Repair and reroute
# ----------------------------------------------------------------------
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.03
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $reports_dir/5_route_eco_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

extract_parasitics -for_timing
save_stage 5_route_eco
report_stage 5_route_eco
