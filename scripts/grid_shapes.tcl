# ======================================================================
# grid_shapes.tcl  Supply wires, vias and macro pins of a layout
# ======================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(CHECK_SHAPES) w]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.4f [expr {double($value) / $::dbu}]
  }
}

# ----------------------------------------------------------------------
# Wires and vias of every supply net
# ----------------------------------------------------------------------
# A via array is one shape in the database; its cuts are counted from
# the via's own boxes, so a current can be shared out per cut.
set wires 0
set vias  0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]

  # Sign-off turns the supply pins into wires before it solves the grid.
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[microns $box]] \t]
        incr wires
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[microns $box]] \t]
        incr wires
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cuts [dict create]
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          dict incr cuts [$layer getName]
        }
      }
      dict for {layer count} $cuts {
        puts $out [join [list via $name $layer {*}[microns $box] $count] \t]
        incr vias
      }
    }
  }
}

# ----------------------------------------------------------------------
# Supply pins of macros
# ----------------------------------------------------------------------
# The solver lays nodes along the supply pins of every macro, such as
# the SRAM banks' own Metal4 straps, which no wire of the layout covers.
set pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach terminal [$net getITerms] {
    set instance [$terminal getInst]
    if {![[$instance getMaster] isBlock]} {
      continue
    }
    set transform [$instance getTransform]
    foreach pin [[$terminal getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box isVia] || [[$box getTechLayer] getType] ne "ROUTING"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        puts $out [join [list pin $name [[$box getTechLayer] getName] {*}[microns $rect]] \t]
        incr pins
      }
    }
  }
}
close $out
puts "grid shapes: $wires wires, $vias via layers and $pins macro pins written to $::env(CHECK_SHAPES)"
