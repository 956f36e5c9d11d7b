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
report_stage 5_route_eco_start

# Pins and places of every net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set key {}
    foreach iterm [$net getITerms] {
      lappend key [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
# Cells that stand before the repair are locked, so that legalizing moves
# only new and resized cells.
remove_fillers
set before [net_pins]
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.06
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Wires of touched nets are removed so that the router lays them anew.
set block [ord::get_db_block]
set after [net_pins]
set touched 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets touched"
global_route -end_incremental

# ----------------------------------------------------------------------
# Reroute and fill
# ----------------------------------------------------------------------
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_connect
global_route -end_incremental

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
  -output_drc $reports_dir/5_route_eco_drc.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_antennas -report_file $reports_dir/5_route_eco_antenna.rpt

save_stage 5_route_eco

extract_parasitics -for_timing
report_stage 5_route_eco
