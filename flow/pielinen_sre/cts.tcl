# ======================================================================
# cts.tcl  Top-level clock trees and timing repair
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_2_place $macro_views

# ----------------------------------------------------------------------
# Bank and test clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder would put the banks on one macro tree with the
# partitions, and would build the lane trees from core_clk through the
# test input of each lane clock mux. Both are hung on the register tree
# once it stands.
set block [ord::get_db_block]
set banks [instances_by_index $bank_cell]
foreach bank $banks {
  [$bank findITerm A_CLK] disconnect
}
set lane_muxes {}
foreach inst [$block getInsts] {
  if {[string match {*u_clock_mux.u_cell} [$inst getName]]} {
    [$inst findITerm A1] disconnect
    lappend lane_muxes $inst
  }
}

# ----------------------------------------------------------------------
# Port flop branch
# ----------------------------------------------------------------------
# The flops of the links and the reset get a branch of their own, which
# is moved to an early tap once the tree stands.
set port_root [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] port_clock_root]
set port_net [odb::dbNet_create $block port_clock]
$port_net setSigType CLOCK
set port_registers [link_port_registers]
[$port_root findITerm A] connect [[[lindex $port_registers 0] findITerm CLK] getNet]
[$port_root findITerm X] connect $port_net
foreach flop $port_registers {
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $port_net
}
lassign [[$block findBTerm core_clk] getFirstPinLocation] found x y
$port_root setLocation $x [dbu $port_strip_height]
$port_root setPlacementStatus PLACED
detailed_placement

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------
# The fanout limit of 8 in Liberty binds the tree too. The partitions'
# clock pins are balanced against their own insertion from the views.
# Gates are not copied, so the port branch keeps a single root.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size 8 -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -no_gate_clones
global_connect

# Every sink hangs below the tree's first buffers, down to the first one
# that branches. The builder may size one of them for a lighter load
# than its net ends with (a buf_8 on 0.17 pF cost every sink 0.15 ns),
# and the port branch, which follows the core mean, then misses its
# output budget. Each buffer on that common trunk gets the root's cell.
set trunk_net [[$block findBTerm core_clk] getNet]
set trunk_sized 0
while {1} {
  set loads [lmap iterm [$trunk_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    break
  }
  set buffer [[lindex $loads 0] getInst]
  set output [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || $output eq ""} {
    break
  }
  if {[[$buffer getMaster] getName] ne $cts_root_buffer} {
    puts "clock: trunk buffer [$buffer getName] sized from [[$buffer getMaster] getName] to $cts_root_buffer"
    $buffer swapMaster [[ord::get_db] findMaster $cts_root_buffer]
    incr trunk_sized
  }
  set trunk_net [$output getNet]
}
puts "clock: $trunk_sized trunk buffers sized, trunk ends at [$trunk_net getName]"
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Bank clock taps
# ----------------------------------------------------------------------
# Each bank is clocked from a tap that leads its DOUT register by
# bank_clock_lead, so the read access gains that much and hold into the
# bank inputs eases by the same amount.
foreach bank $banks {
  regexp {^(.*)\.u_macro$} [$bank getName] -> wrapper
  set gate [$block findInst $wrapper.u_dout_gate.u_cell]
  set registers [get_pins -of_objects [get_cells $wrapper.read_data*] -filter "name == CLK"]
  set target [expr {[mean_arrival $registers slow] - $bank_clock_lead}]
  set tap [clock_tap [[$gate findITerm CLK] getNet] $target slow]
  hang_clock_pin [$bank findITerm A_CLK] $tap $bank_clock_buffer ${wrapper}_clock_tap
}

# ----------------------------------------------------------------------
# Early port branch
# ----------------------------------------------------------------------
# The branch is hung ahead of the mean arrival of the core registers by
# port_clock_lead. Sign-off holds every port register within 0.5 ns of
# that mean, and res_data must leave the port flops by about 2.4 ns, so
# the window is narrow. A tap lands up to one tree level (up to 0.4 ns
# on the trunk) ahead of its target, so the branch is hung a level early
# and brought to the target by pad buffers in front of its root.
set core_mean [mean_arrival [core_register_pins] slow]
set port_pins [lmap flop $port_registers {get_pins [$flop getName]/CLK}]
set port_target [expr {$core_mean - $port_clock_lead}]
set branch [expr {[mean_arrival $port_pins slow] - [clock_arrival [get_pins port_clock_root/A] slow]}]
set tap [clock_tap [[$port_root findITerm A] getNet] [expr {$port_target - $branch - $port_clock_early}] slow]
[$port_root findITerm A] disconnect
[$port_root findITerm A] connect $tap
puts [format "clock: port branch %.3f ns below its root, hung on %s" $branch [$tap getName]]

estimate_parasitics -placement
set port_mean [mean_arrival $port_pins slow]
set pads 0
while {$port_mean < $port_target - $port_clock_tolerance && $pads < 12} {
  add_clock_pad $port_root $port_pad_buffer
  incr pads
  estimate_parasitics -placement
  set port_mean [mean_arrival $port_pins slow]
}
puts [format "clock: port flops at %.3f ns with %d pad buffers, target %.3f ns, core mean %.3f ns" \
  $port_mean $pads $port_target $core_mean]

# ----------------------------------------------------------------------
# Lane test clock taps
# ----------------------------------------------------------------------
# In the scan modes a lane runs from core_clk through its mux. The test
# input is hung where the lane registers then land near the core
# registers, which spares hold cells on the crossings in capture.
foreach mux $lane_muxes {
  regexp {g_lane\\?\[(\d+)\\?\]} [$mux getName] -> lane
  set lane_latency [expr {[mean_arrival [all_registers -clock rx_clk$lane -clock_pins] slow] \
                          - [clock_arrival [get_pins [$mux getName]/A0] slow]}]
  foreach inst [$block getInsts] {
    if {[regexp "^g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_capture\\.u_write_pointer_sync\\." [$inst getName]]} {
      set anchor [[$inst findITerm CLK] getNet]
      break
    }
  }
  set tap [clock_tap $anchor [expr {$core_mean - $lane_latency}] slow]
  [$mux findITerm A1] connect $tap
}

# ----------------------------------------------------------------------
# Link output buffers
# ----------------------------------------------------------------------
# A link output flop also feeds its own enable logic and the next scan
# flop, which the placer keeps by it, up to 300 um from its pin. With the
# port buffer at the pin, the flop's own output drove that whole wire
# (62 fF on res_data[28] in layout T17). Each output buffer therefore
# stands by its flop, above the port flop strip, and drives the wire to
# the pin at a size that the wire and the pin load need. They move once
# the trees stand, so that the trees are built on the placement as it
# was.
set moved 0
foreach name [link_port_names] {
  set port [$block findBTerm $name]
  if {[$port getIoType] ne "OUTPUT"} {
    continue
  }
  set buffer [[[$port getNet] getFirstOutput] getInst]
  set flop [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  if {[$flop findITerm CLK] eq "NULL"} {
    error "link output $name: [$buffer getName] is not driven by a flop"
  }
  $buffer swapMaster [[ord::get_db] findMaster $link_output_buffer]
  lassign [$flop getLocation] x y
  $buffer setLocation $x [dbu $port_strip_height]
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "link outputs: $moved port buffers moved beside their flops"

global_connect
detailed_placement

# ----------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------
# Port budgets count from the clock pin, so the constraints are read
# again with the tree built. Scan capture is timed beside func, because
# the lane crossings are plain paths of core_clk there.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_test_modes

estimate_parasitics -placement
report_top_clocks $reports_dir/4_1_tree.clocks

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------
# Port branch trim
# ----------------------------------------------------------------------
# The repairs above move the core mean after the branch was hung (by
# 0.054 ns on layout T31), and one pad moves the branch by about 0.1 ns,
# so the earliest port flop could land anywhere in a window of 0.15 ns.
# The pads are set last, by count and by cell: sg13g2_buf_4 adds about
# 0.02 ns to a pad of sg13g2_buf_2. Each round predicts the port skew of
# every choice from the step sizes, applies the nearest, and measures.
estimate_parasitics -placement
set core_mean [mean_arrival [core_register_pins] slow]
set pad_step  $port_pad_delay
set swap_step $port_swap_delay
set trials {}
for {set round 0} {$round < $port_trim_rounds} {incr round} {
  set pads [clock_pads $port_root]
  set count [llength $pads]
  set slow_pads [llength [lsearch -all [lmap pad $pads {[$pad getMaster] getName}] $port_pad_slow_buffer]]
  set skew [expr {$core_mean - [min_arrival $port_pins slow]}]
  lappend trials [list [expr {abs($skew - $port_skew_goal)}] $count $slow_pads $skew]
  puts [format "clock: trim round %d, %d pads (%d slow), port skew %.3f ns, goal %.3f ns" \
    $round $count $slow_pads $skew $port_skew_goal]
  if {abs($skew - $port_skew_goal) <= $port_trim_tolerance} {
    break
  }
  set choice {}
  for {set new_count [expr {max(1, $count - 2)}]} {$new_count <= $count + 2} {incr new_count} {
    for {set new_slow 0} {$new_slow <= $new_count} {incr new_slow} {
      set predicted [expr {$skew - ($new_count - $count) * $pad_step - ($new_slow - $slow_pads) * $swap_step}]
      set error [expr {abs($predicted - $port_skew_goal)}]
      if {$choice eq "" || $error < [lindex $choice 0] - 1e-9} {
        set choice [list $error $new_count $new_slow]
      }
    }
  }
  lassign $choice error new_count new_slow
  port_pad_configuration $port_root $new_count $new_slow
  estimate_parasitics -placement

  # A step measured on this layout replaces the library's estimate.
  set later [expr {$skew - ($core_mean - [min_arrival $port_pins slow])}]
  if {$new_count != $count && $new_slow == $slow_pads} {
    set measured [expr {$later / ($new_count - $count)}]
    if {$measured > 0.05} {
      set pad_step $measured
    }
  } elseif {$new_count == $count && $new_slow != $slow_pads} {
    set measured [expr {$later / ($new_slow - $slow_pads)}]
    if {$measured > 0.005} {
      set swap_step $measured
    }
  }
}

# The nearest measured choice stands.
set best [lindex [lsort -real -index 0 $trials] 0]
lassign $best error count slow_pads skew
port_pad_configuration $port_root $count $slow_pads
estimate_parasitics -placement
set port_pins_min [min_arrival $port_pins slow]
puts [format "clock: port branch trimmed to %d pads (%d of %s), earliest port flop %.3f ns, core mean %.3f ns, port skew %.3f ns" \
  $count $slow_pads $port_pad_slow_buffer $port_pins_min $core_mean [expr {$core_mean - $port_pins_min}]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_test_modes 4_cts
report_top_clocks $reports_dir/4_cts.clocks
