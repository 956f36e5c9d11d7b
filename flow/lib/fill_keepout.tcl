# ======================================================================
# fill_keepout.tcl  Wires that metal fill keeps a wider space from
# ======================================================================

set results_dir $::env(RESULTS_DIR)
read_db $results_dir/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------
# The clock tree builder marks the nets that it builds as clock nets,
# the root net from the clock port included.
set kinds {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set kinds [$net getName] clock
  }
}

# A buffer or inverter in front of an output port carries the port's
# transition on its input net too.
proc single_input_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs {}
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] == 1} {
      return [[lindex $inputs 0] getNet]
    }
  }
  return NULL
}

set output_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  incr output_ports
  foreach item [list $net [single_input_driver $net]] {
    if {$item ne "NULL" && ![dict exists $kinds [$item getName]]} {
      dict set kinds [$item getName] output
    }
  }
}

# ----------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------
set lines {}
set counts {clock 0 output 0}
set unrouted {}
dict for {name kind} $kinds {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # A net inside one cell's pins, or a port wired by abutment, has no
    # routing; one with pins on two instances must have some.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  set paths  [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        continue
      }
      lappend lines [format "%s %s %.3f %.3f %.3f %.3f" $kind [[$shape getTechLayer] getName] \
        [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
        [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
      dict incr counts $kind
    }
  }
}

if {[llength $unrouted] > 0} {
  error "fill keep-out: [llength $unrouted] nets without routing, such as [lindex $unrouted 0]"
}
if {[dict get $counts clock] == 0} {
  error "fill keep-out: no routed clock net in [$block getName]"
}
if {$output_ports > 0 && [dict get $counts output] == 0} {
  error "fill keep-out: $output_ports output ports and no routed net on them"
}

set file $results_dir/6_fill_keepout.txt
set channel [open $file.tmp w]
puts $channel [join $lines \n]
close $channel
file rename -force $file.tmp $file
puts [format "fill keep-out: %d clock and %d output wire shapes, %d nets, %d output ports, %s" \
  [dict get $counts clock] [dict get $counts output] [dict size $kinds] $output_ports $file]
