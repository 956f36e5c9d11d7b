# ======================================================================
# top_scan.tcl  Top-level chains with lane flops behind lockup latches
# ======================================================================

# The lane whose clock mux clocks a flop, found back through clock gates
# and buffers, or -1 for a core_clk flop.
proc clock_lane {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return -1
    }
    set cell [$driver getInst]
    if {[$cell findITerm A0] ne "NULL" && [$cell findITerm S] ne "NULL"} {
      foreach port [[[$cell findITerm A0] getNet] getBTerms] {
        if {[regexp {^rx_clk(\d+)$} [$port getName] -> lane]} {
          return $lane
        }
      }
      error "clock mux [$cell getName] has no lane clock on A0"
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      error "cannot follow the clock of [$inst getName] through [$cell getName]"
    }
    set net [$input getNet]
  }
  return -1
}

# Stitches the top's own flops into chains first_chain and up. Core
# flops are split by x into equal chains; the flops of lane c then end
# chain c, behind a lockup latch that holds the last core bit for half a
# cycle of the core flop's clock.
proc top_scan_stitch {first_chain chains columns buffer latch_cell tie_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set core {}
  for {set lane 0} {$lane < $chains} {incr lane} {
    set lane_flops($lane) {}
  }
  foreach inst [$block getInsts] {
    if {[scan_input $inst] eq ""} {
      continue
    }
    set lane [clock_lane $inst]
    if {$lane < 0} {
      lappend core [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
    } else {
      lappend lane_flops($lane) $inst
    }
  }
  set core [lsort -integer -index 0 [lsort -dictionary -index 1 $core]]
  set total [llength $core]

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [scan_order [lmap entry [lrange $core $first $last] {lindex $entry 2}] $columns]
    set lane_members {}
    if {[llength $lane_flops($chain)] > 0} {
      set lane_members [scan_order $lane_flops($chain) 2]
    }
    set port [expr {$first_chain + $chain}]
    scan_stitch_chain [concat $members $lane_members] "scan_in\[$port\]" "scan_out\[$port\]" $buffer

    if {[llength $lane_members] > 0} {
      set tail [lindex $members end]
      set head [lindex $lane_members 0]
      set shifted [[scan_input $head] getNet]
      [scan_input $head] disconnect

      set latch [odb::dbInst_create $block [$db findMaster $latch_cell] "scan_lockup_$port"]
      set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "scan_lockup_tie_$port"]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_${port}_net"]
      set held [odb::dbNet_create $block "scan_lockup_${port}_net"]
      [$latch findITerm D] connect $shifted
      [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm Q] connect $held
      [scan_input $head] connect $held
      lassign [$tail getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
    }
    lappend lengths [expr {[llength $members] + [llength $lane_members]}]
  }
  return $lengths
}
