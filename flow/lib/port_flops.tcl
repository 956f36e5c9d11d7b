# ======================================================================
# port_flops.tcl  Port flops and buffers placed beside their pins
# ======================================================================

# Cells between a port and its flop: port buffers and hold delays.
proc port_path_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]}]
}

proc port_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

# Cells that an input reaches through buffers up to the D pin of its
# flops, or that an output is driven from back to its flop.
proc port_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[port_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend cells $inst
          } elseif {[port_path_cell $inst] && [llength $cells] < 8} {
            lappend cells $inst
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set nets $next
    }
  } else {
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lappend cells $driver
      if {[port_flop $driver] || ![port_path_cell $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $cells
}

# Names of the flops that place_port_flops moves beside their pins.
proc port_flop_names {skip} {
  set names {}
  foreach bterm [port_terms $skip] {
    foreach inst [port_cells $bterm] {
      if {[port_flop $inst]} {
        lappend names [$inst getName]
      }
    }
  }
  return [lsort -unique $names]
}

# Signal ports but those that match a pattern of skip.
proc port_terms {skip} {
  set terms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set skipped [expr {[$bterm getSigType] ne "SIGNAL"}]
    foreach pattern $skip {
      if {[string match $pattern [$bterm getName]]} {
        set skipped 1
      }
    }
    if {!$skipped} {
      lappend terms $bterm
    }
  }
  return $terms
}

# Moves the cells of every port but those that match a pattern of skip
# to its pin, on the row at the core's edge, for detailed placement to
# legalize.
proc place_port_flops {skip} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [port_terms $skip] {
    lassign [$bterm getFirstPinLocation] found x y
    foreach inst [port_cells $bterm] {
      set master [$inst getMaster]
      set left [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
      if {$y < ([$core yMin] + [$core yMax]) / 2} {
        set bottom [$core yMin]
      } else {
        set bottom [expr {[$core yMax] - [$master getHeight]}]
      }
      $inst setLocation $left $bottom
      incr moved
    }
  }
  return $moved
}
