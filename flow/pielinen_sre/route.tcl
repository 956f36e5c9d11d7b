# ======================================================================
# route.tcl  Top-level global and detailed routing
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set step $::env(ROUTE_STEP)

# ----------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------
if {$step eq "global"} {
  load_stage 4_cts $macro_views
  set ::clock_tree_built 1
  read_test_modes

  # Partition pins
  puts "antenna: [protect_block_pins $engine_cell $antenna_cell] diodes at the partition pins"
  puts "antenna: [protect_macro_pins $bank_cell A_ADDR* $antenna_cell] diodes at the bank address pins"
  detailed_placement
  global_connect
  keep_off_partitions

  set_routing_adjustments
  global_route -congestion_report_file $reports_dir/5_1_grt_congestion.rpt

  estimate_parasitics -global_routing
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_placement
  check_placement
  global_connect
  global_route -start_incremental
  global_route -end_incremental

  estimate_parasitics -global_routing
  save_stage 5_1_grt
  report_stage 5_1_grt
  report_test_modes 5_1_grt
  report_top_clocks $reports_dir/5_1_grt.clocks
}

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
# The guides are made again from the saved layout, which takes seconds.
if {$step eq "detail"} {
  load_stage 5_1_grt $macro_views
  set ::clock_tree_built 1
  read_test_modes

  set_routing_adjustments
  global_route
  detailed_route -output_drc $reports_dir/5_2_route_drc.rpt
  filler_placement $fill_cells
  global_connect
  check_antennas

  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  save_stage 5_2_route
  report_stage 5_2_route
  report_test_modes 5_2_route
  report_top_clocks $reports_dir/5_2_route.clocks
}
