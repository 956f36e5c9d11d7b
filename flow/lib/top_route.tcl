# ======================================================================
# top_route.tcl  Partition pin diodes and routing reserve
# ======================================================================

# Puts an antenna diode on the net of iterm, placed beside its cell on
# the side of the pin, and returns it.
proc place_antenna {iterm cell_name name} {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] $name]
  [$diode findITerm A] connect [$iterm getNet]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  if {[[$inst getMaster] isBlock]} {
    # Below a south pin or above a north pin, clear of the partition
    if {$y - $bottom < $top - $y} {
      set y [expr {$bottom - 4000}]
    } else {
      set y [expr {$top + 500}]
    }
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set_dont_touch [get_cells [$diode getName]]
  return $diode
}

# The partition views carry no antenna areas, so the router cannot see
# how much gate or metal lies behind a partition pin. Each partition
# input and each gate that a partition output drives gets a diode.
proc protect_block_pins {block_cell diode_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_cell} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        place_antenna $iterm $diode_cell antenna_[incr count]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $inst} {
            place_antenna $load $diode_cell antenna_[incr count]
          }
        }
      }
    }
  }
  return $count
}

# The partition views obstruct only the partitions' own shapes, and a
# top wire that crosses a partition at minimum spacing to a wide shape
# inside it breaks the deck's wide-metal spacing (M4.e). Routing over the
# partitions is therefore blocked on the layers that they route on,
# partition_inset inside each outline so that the pins stay reachable.
# Metal5 stays open: blocked as well, it sent the clock trunk round the
# partitions and made their clock pins 0.11 ns later. The obstructions
# are taken off again once the routing is final.
proc keep_off_partitions {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set inset [dbu $::partition_inset]
  foreach engine [instances_by_index $::engine_cell] {
    set box [$engine getBBox]
    foreach layer $::partition_blocked_layers {
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] + $inset}] \
        [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
  }
}

proc free_partitions {} {
  set count 0
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] ne "NULL"
        && [[[$obstruction getBBox] getTechLayer] getName] in $::partition_blocked_layers} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  return $count
}

# Global routing reserve: layer_adjustment over the die, and on top of
# it logic_adjustment below the top edge of the partition row.
proc set_routing_adjustments {} {
  foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set tops {}
  foreach engine [instances_by_index $::engine_cell] {
    lappend tops [microns [[$engine getBBox] yMax]]
  }
  set width [microns [[[ord::get_db_block] getDieArea] xMax]]
  foreach {layer adjustment} $::logic_adjustment {
    set_global_routing_region_adjustment [list 0 0 $width [tcl::mathfunc::max {*}$tops]] \
      -layer $layer -adjustment $adjustment
  }
}

# The banks' address pins carry 8 to 14 um2 of Metal2 inside the macro
# for one gate, so the pin alone stands at a ratio of about 130 against
# the limit of 200, and a short wire on Metal4 breaks the rule (layout
# T25: 264.9 at bank 8). Each address pin gets a diode just outside the
# pin edge of its bank.
proc protect_macro_pins {macro_cell pin_pattern diode_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_cell} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![string match $pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - 4000}]
      } else {
        set x [expr {[$box xMax] + 500}]
      }
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] bank_antenna_[incr count]]
      [$diode findITerm A] connect [$iterm getNet]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      set_dont_touch [get_cells [$diode getName]]
    }
  }
  return $count
}
