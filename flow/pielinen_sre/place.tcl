# ======================================================================
# place.tcl  Top-level global and detailed placement
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set step $::env(PLACE_STEP)

# ----------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------
if {$step eq "global"} {
  load_stage 2_2_pdn $macro_views

  global_placement -timing_driven -density $place_density -random_seed 1

  set lengths [top_scan_stitch $scan_first_chain $scan_chains $scan_columns \
                 $scan_buffer $scan_lockup $scan_tie]
  puts "scan: top chains of $lengths flops"
  buffer_ports -buffer_cell sg13g2_buf_4
  global_placement -incremental -timing_driven -density $place_density -random_seed 1

  estimate_parasitics -placement
  repair_design
  global_connect

  save_stage 3_1_global_place
  report_stage 3_1_global_place
}

# ----------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------
if {$step eq "detail"} {
  load_stage 3_1_global_place $macro_views

  detailed_placement
  improve_placement
  check_placement

  estimate_parasitics -placement
  save_stage 3_2_place
  report_stage 3_2_place
  report_failing_paths -format tsv -max_count 200 -file $reports_dir/3_2_place.failing.tsv
  check_stage {VDD VSS}
}
