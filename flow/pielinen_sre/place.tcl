# ======================================================================
# place.tcl  Top-level global and detailed placement
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/spares.tcl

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

  # Spare cells
  # The top's logic stands in the south band, the crossbar band and the
  # channels beside the partitions. Each band gets a row of groups on
  # spare_columns columns across the die, at mid-height between the port
  # flop strip or the partitions' halos and the next macro halo, and each
  # channel one group at the middle of the partition row.
  set spare_columns 12
  set block [ord::get_db_block]
  set die_width [microns [[$block getDieArea] xMax]]
  set engines [instances_by_index $engine_cell]
  set engine_bottom [microns [[[lindex $engines 0] getBBox] yMin]]
  set engine_top [microns [[[lindex $engines 0] getBBox] yMax]]
  set bank_bottom [tcl::mathfunc::min {*}[lmap bank [instances_by_index $bank_cell] {
    microns [[$bank getBBox] yMin]
  }]]
  set south_y [expr {($port_strip_height + $engine_bottom - $engine_halo) / 2}]
  set crossbar_y [expr {($engine_top + $engine_halo + $bank_bottom - $bank_halo) / 2}]

  set points {}
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {($column + 0.5) * $die_width / $spare_columns}]
    lappend points [list 0 $column $x $south_y] [list 2 $column $x $crossbar_y]
  }
  set edges [list 0]
  foreach engine $engines {
    lappend edges [microns [[$engine getBBox] xMin]] [microns [[$engine getBBox] xMax]]
  }
  lappend edges $die_width
  set column 0
  foreach {west east} $edges {
    lappend points [list 1 $column [expr {($west + $east) / 2}] [expr {($engine_bottom + $engine_top) / 2}]]
    incr column
  }
  place_spares $points [[$block findBTerm core_clk] getNet]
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
