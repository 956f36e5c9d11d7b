# ======================================================================
# floorplan.tcl  Top-level bands, macros, pins and scan flops
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

read_kit_liberty $macro_views
read_kit_lef $macro_views
read_verilog $results_dir/1_synth.v
link_design $design

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------
# The constraints are read after the swap, because the crossing
# exceptions hold the flops that it replaces.
set launch_flops [link_launch_flops]
set launch_names [lmap flop $launch_flops {$flop getName}]
set swapped [scan_swap scan_en $scan_skip $launch_names]
puts "scan: $swapped flops swapped to their scan twins"

# The port flops are clocked no earlier than the port skew bound allows,
# so the link outputs launch from plain flops, whose clock-to-output is
# shorter, with a scan mux ahead of each.
foreach flop $launch_flops {
  $flop swapMaster [[ord::get_db] findMaster $link_launch_flop]
}
puts "scan: [scan_mux_insert $launch_names scan_en $scan_mux] link output flops with a scan mux"

read_constraints $sdc_file
set_kit_rc
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------
# A bank is turned by 90 degrees, so its depth across the pin edge sets
# its width in the row and its length sets the row height.
lassign [master_size $bank_cell] bank_length bank_depth
lassign [master_size $engine_cell] engine_width engine_height
set site [find_site CoreSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The die is as wide as the wider of the bank row and the partition row,
# each with its side margins, and as tall as the bands stacked.
set pairs [expr {$bank_count / 2}]
set bank_row_width [expr {$bank_count * $bank_depth + $pairs * $bank_pin_channel \
                          + ($pairs - 1) * $bank_back_gap}]
set engines [instances_by_index $engine_cell]
set engine_pitch [snap_down [expr {$engine_width + $engine_channel}] $site_width]
set engine_row_width [expr {[llength $engines] * $engine_pitch - ($engine_pitch - $engine_width)}]
set die_width [snap_up [tcl::mathfunc::max [expr {$bank_row_width + 2 * $bank_side_margin}] \
                          [expr {$engine_row_width + 2 * $engine_side_margin}]] $site_width]
set engine_y [snap_up $south_band $row_height]
set bank_y [snap_up [expr {$engine_y + $engine_height + $crossbar_band}] $row_height]
set die_height [snap_up [expr {$bank_y + $bank_length + $north_margin}] $row_height]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
make_kit_tracks
set_routing_layers -signal $signal_layers -clock $signal_layers

# ----------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------
# The pitch is rounded down to the site grid, so every channel stays
# within its width.
set engine_x [snap_down [expr {($die_width - $engine_row_width) / 2}] $site_width]
foreach engine $engines {
  place_fixed $engine $engine_x $engine_y R0
  set engine_x [expr {$engine_x + $engine_pitch}]
}
set engine_top [expr {$engine_y + $engine_height}]

# ----------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------
# Track t is bank t, west to east. In each pair the even bank turns its
# pin edge east (R90) and the odd bank west (MXR90), so both face the
# pin channel between them with every pin at the same height.
set banks [instances_by_index $bank_cell]
if {[llength $banks] != $bank_count} {
  error "found [llength $banks] banks, expected $bank_count"
}
set bank_x [expr {($die_width - $bank_row_width) / 2}]
foreach {even odd} $banks {
  place_fixed $even [snap_down $bank_x $site_width] $bank_y R90
  set odd_x [expr {$bank_x + $bank_depth + $bank_pin_channel}]
  place_fixed $odd [snap_up $odd_x $site_width] $bank_y MXR90
  set bank_x [expr {$odd_x + $bank_depth + $bank_back_gap}]
}
set crossbar_height [expr {$bank_y - $engine_top}]

puts [format "floorplan: die %.2f x %.2f um, bank row %.2f um wide" \
  $die_width $die_height $bank_row_width]
puts [format "floorplan: south band %.2f, partition row %.2f, crossbar band %.2f, bank row %.2f, north margin %.2f um" \
  $engine_y $engine_height $crossbar_height $bank_length [expr {$die_height - $bank_y - $bank_length}]]
puts [format "floorplan: partition channel %.2f um" [expr {$engine_pitch - $engine_width}]]

# ----------------------------------------------------------------------
# Rows and blockages
# ----------------------------------------------------------------------
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
create_blockage -region [list 0 [expr {$bank_y + $bank_length}] $die_width $die_height]

# The channels and side margins beside the partitions carry the lane
# samples north. Global placement filled them with lane FIFO flops (336
# cells in the first layout with the scan ports east), whose wires then
# crowded the channel mouths and sent the clock round them. Soft
# blockages keep logic out and leave room for repeaters.
set block [ord::get_db_block]
set edges [list 0]
foreach engine $engines {
  set box [$engine getBBox]
  lappend edges [microns [$box xMin]] [microns [$box xMax]]
}
lappend edges $die_width
foreach {west east} $edges {
  if {$east - $west > 0} {
    set blockage [odb::dbBlockage_create $block [dbu $west] [dbu $engine_y] [dbu $east] [dbu $engine_top]]
    $blockage setSoft
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Each lane group has its clock in the middle and is centred on its own
# eighth of the west half. The clock, reset and links follow in the east
# half, and every scan port after them.
set half [expr {$die_width / 2}]
set lane_x [expr {$half / 8}]
foreach lane {0 1 2 3} {
  set group {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend group "lane${lane}_data\[$bit\]"
  }
  lappend group rx_clk$lane
  for {set bit 12} {$bit < 24} {incr bit} {
    lappend group "lane${lane}_data\[$bit\]"
  }
  lappend group lane${lane}_frame
  set start [snap_down [expr {$lane_x - ([llength $group] - 1) * $pin_pitch / 2}] $site_width]
  place_south_pins $group $start $pin_pitch $pin_layer
  set lane_ports($lane) $group
  set lane_x [expr {$lane_x + $half / 4}]
}

set group {core_clk rst_n cmd_valid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend group "cmd_data\[$bit\]"
}
lappend group cmd_ready res_valid
for {set bit 0} {$bit < 32} {incr bit} {
  lappend group "res_data\[$bit\]"
}
lappend group res_ready
set start [snap_down [expr {1.5 * $half - ([llength $group] - 1) * $pin_pitch / 2}] $site_width]
place_south_pins $group $start $pin_pitch $pin_layer
set link_ports $group

# Scan ports carry nothing in functional operation, so they may stand
# far from the partitions' scan pins. The shift period leaves ample time
# for the route.
set group {scan_mode scan_en}
for {set chain 0} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  lappend group "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set start [snap_up [expr {$start + ([llength $link_ports] + $scan_pin_gap) * $pin_pitch}] $site_width]
place_south_pins $group $start $pin_pitch $pin_layer

# ----------------------------------------------------------------------
# Port flops
# ----------------------------------------------------------------------
# The flops wired straight to the ports stand in a strip above their
# pins, so the lane capture flops see a short lane tree and the link
# flops reach their pins within the port budgets.
foreach {name ports} [list lane0 $lane_ports(0) lane1 $lane_ports(1) lane2 $lane_ports(2) \
                        lane3 $lane_ports(3) links $link_ports] {
  set xs {}
  foreach port $ports {
    lappend xs [microns [lindex [[[ord::get_db_block] findBTerm $port] getFirstPinLocation] 1]]
  }
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - $port_strip_margin}] 0 \
                [expr {[tcl::mathfunc::max {*}$xs] + $port_strip_margin}] $port_strip_height]
  puts "region $name: [confine_cells $name [port_flops $ports] $box] port flops"
}

save_stage 2_1_floorplan
