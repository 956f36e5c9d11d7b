# ======================================================================
# place.tcl  Replay engine global and detailed placement
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/spares.tcl

set step $::env(PLACE_STEP)

# ----------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------
if {$step eq "global"} {
  load_stage 2_2_pdn
  set_opt_config -spend_slack 1

  global_placement -timing_driven -density 0.65 -random_seed 1

  # Chains are stitched once the flops have places, then the scan
  # enable and the ports get their buffers before the cells settle. A
  # functional port flop cannot end a chain, because it is moved to its
  # own pin before the tree.
  set lengths [scan_stitch $scan_chains scan_in scan_out $scan_columns $scan_buffer \
                 [port_flop_names {core_clk scan_*}]]
  puts "scan: chains of $lengths flops"
  buffer_ports -buffer_cell sg13g2_buf_2

  # Each scan output buffer drives its pin alone and keeps its strength,
  # because the top times scan_out against its functional port budget.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_buffers {}
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![string match scan_out_buffer_* [[$iterm getInst] getName]]} {
        lappend port_buffers [[$iterm getInst] getName]
      }
    }
    if {[llength $port_buffers]} {
      remove_buffers $port_buffers
    }

    set buffer [$block findInst scan_out_buffer_scan_out_$chain]
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tail [$iterm getInst]
      }
    }
    lassign [$port getFirstPinLocation] found pin_x pin_y
    lassign [$tail getLocation] x y
    puts [format "scan: chain %d ends on %s, %.0f um from its pin" $chain [$tail getName] \
      [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]]
  }
  set_dont_touch [get_cells scan_out_buffer_*]

  global_placement -incremental -timing_driven -density 0.65 -random_seed 1

  estimate_parasitics -placement
  repair_design

  # Spare cells
  # The groups stand on a grid of 5 rows by 6 columns over the core,
  # created after the chains are stitched so that no chain takes a spare
  # flop.
  set spare_rows    5
  set spare_columns 6
  set core [$block getCoreArea]
  set points {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
      lappend points [list $row $column \
        [expr {([$core xMin] + ($column + 0.5) * ([$core xMax] - [$core xMin]) / $spare_columns) / $dbu}] \
        [expr {([$core yMin] + ($row + 0.5) * ([$core yMax] - [$core yMin]) / $spare_rows) / $dbu}]]
    }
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
  load_stage 3_1_global_place
  set_opt_config -spend_slack 1

  detailed_placement
  improve_placement
  optimize_mirroring
  check_placement

  estimate_parasitics -placement
  save_stage 3_2_place
  report_stage 3_2_place
  check_stage {VDD VSS}
}
