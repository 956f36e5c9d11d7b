# ======================================================================
# place.tcl  Replay engine global and detailed placement
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set step $::env(PLACE_STEP)

# ----------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------
if {$step eq "global"} {
  load_stage 2_2_pdn

  global_placement -timing_driven -density 0.65 -random_seed 1

  # Chains are stitched once the flops have places, then the scan
  # enable and the ports get their buffers before the cells settle.
  set lengths [scan_stitch $scan_chains scan_in scan_out $scan_columns $scan_buffer]
  puts "scan: chains of $lengths flops"
  buffer_ports -buffer_cell sg13g2_buf_2
  global_placement -incremental -timing_driven -density 0.65 -random_seed 1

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
  load_stage 3_1_global_place

  detailed_placement
  improve_placement
  optimize_mirroring
  check_placement

  estimate_parasitics -placement
  save_stage 3_2_place
  report_stage 3_2_place
  check_stage {VDD VSS}
}
