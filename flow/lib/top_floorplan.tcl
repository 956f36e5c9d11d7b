# ======================================================================
# top_floorplan.tcl  Top-level floorplan helpers
# ======================================================================

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Rounds down to a multiple of grid, so that a gap sized from it never
# grows past its limit.
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Width and height of a library master as its LEF gives them.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name in the views read"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc find_site {name} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name in the views read"
}

# Instances of one master, sorted by the first number in their names.
proc instances_by_index {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      error "[$inst getName] carries no index"
    }
    lappend found [list [scan $index %d] $inst]
  }
  set found [lsort -integer -index 0 $found]
  set indexes [lmap entry $found {lindex $entry 0}]
  if {[llength [lsort -unique $indexes]] != [llength $indexes]} {
    error "instances of $master_name share an index: $indexes"
  }
  return [lmap entry $found {lindex $entry 1}]
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Places ports west to east from x_start, one every pitch, on the south
# edge.
proc place_south_pins {ports x_start pitch layer} {
  set x $x_start
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Flops whose data input or output is wired straight to one of ports,
# or through the buffer that a port gets in placement.
proc port_flops {ports} {
  set block [ord::get_db_block]
  set flops {}
  foreach name $ports {
    set nets [list [[$block findBTerm $name] getNet]]
    foreach iterm [[lindex $nets 0] getITerms] {
      set inst [$iterm getInst]
      set pins [lmap term [$inst getITerms] {[$term getMTerm] getName}]
      if {[lsort $pins] eq {A VDD VSS X} && [[$iterm getMTerm] getName] in {A X}} {
        set other [expr {[[$iterm getMTerm] getName] eq "A" ? "X" : "A"}]
        lappend nets [[$inst findITerm $other] getNet]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {D Q} && [[$iterm getInst] findITerm CLK] ne "NULL"} {
          lappend flops [$iterm getInst]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# Keeps insts inside box. Other cells are kept out of it by the
# legalizer, so the box is drawn no larger than the flops need.
proc confine_cells {name insts box} {
  if {[llength $insts] == 0} {
    error "region $name holds no cell"
  }
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  return [llength $insts]
}

# Offset, width, spacing and pitch of a macro's supply stripes on one
# layer, along its pin edge, with power first.
proc supply_stripes {master_name layer power ground} {
  set master [[ord::get_db] findMaster $master_name]
  foreach net [list $power $ground] {
    set edges($net) {}
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend edges($net) [list [microns [$box xMin]] [microns [$box xMax]]]
        }
      }
    }
    set edges($net) [lsort -real -index 0 -unique $edges($net)]
  }
  lassign [lindex $edges($power) 0] first_power first_power_end
  lassign [lindex $edges($power) 1] second_power
  lassign [lindex $edges($ground) 0] first_ground
  set width   [expr {$first_power_end - $first_power}]
  set pitch   [expr {$second_power - $first_power}]
  set spacing [expr {$first_ground - $first_power_end}]
  return [list $first_power $width $spacing $pitch]
}

# x of the middle of a block pin on the die, for a block placed R0.
proc block_pin_x {inst pin_name} {
  set mterm [[$inst getMaster] findMTerm $pin_name]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lassign [$inst getLocation] x y
  return [microns [expr {$x + ([$box xMin] + [$box xMax]) / 2}]]
}
