# ======================================================================
# floorplan.tcl  Replay engine outline, pins and scan flops
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit_liberty
read_kit_lef
read_verilog $results_dir/1_synth.v
link_design $design
read_constraints $sdc_file
set_kit_rc
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
set swapped [scan_swap scan_en $scan_skip]
puts "scan: $swapped flops swapped to their scan twins"

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The core was sized at RTL freeze to hold the cells as they will be
# placed at the planned utilization, in the planned aspect ratio: the
# netlist with its scan twins, grown by the port, fanout and timing
# buffers of placement. The size that the netlist at hand would give is
# printed beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach library [[ord::get_db] getLibs] {
  if {[$library findSite CoreSite] ne "NULL"} {
    set site [$library findSite CoreSite]
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_area   [expr {$cell_area * (1 + $growth) / $utilization}]
set sites       $core_sites
set rows        $core_rows
puts [format "floorplan: cell area %.0f um2 wants a core of %.0f um2 at %.0f%%; fixed core %d rows of %d sites (%.2f x %.2f um)" \
  $cell_area $core_area [expr {100 * $utilization}] $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

lassign $core_margin bottom top left right
set core_right [expr {$left + $sites * $site_width}]
set core_top   [expr {$bottom + $rows * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 [expr {$core_right + $right}] [expr {$core_top + $top}]] \
  -core_area [list $left $bottom $core_right $core_top]
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $signal_layers

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Pins are spread over their whole edge so that the top's wires arrive
# at an even density. The least spacing is the length of the edge,
# without the corners, over the pin count of the busier edge.
set south [get_ports $south_pins]
set north [get_ports $north_pins]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set busiest [tcl::mathfunc::max [llength $south] [llength $north]]
set corner 10.0
set pin_spacing [expr {int(($die_width - 2 * $corner) / $busiest / 0.48)}]

set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers Metal3 -ver_layers $pin_layer \
  -min_distance $pin_spacing -min_distance_in_tracks -corner_avoidance $corner

save_stage 2_1_floorplan
