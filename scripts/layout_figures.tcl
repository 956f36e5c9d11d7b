# ======================================================================
# layout_figures.tcl  Core area, cell area and macro outlines
# ======================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(CHECK_FIGURES) w]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.4f [expr {double($value) / $::dbu}]
  }
}

puts $out [join [list die {*}[microns [$block getDieArea]]] \t]
puts $out [join [list core {*}[microns [$block getCoreArea]]] \t]

# ----------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------
# Fill, decap, tap and antenna cells are no logic and stay out of the
# utilization, as in the placed floorplan check.
set areas [dict create logic 0.0 physical 0.0 macro 0.0]
set counts [dict create logic 0 physical 0 macro 0 unplaced 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macro
    puts $out [join [list macro [$inst getName] $name [$inst getOrient] {*}[microns [$inst getBBox]]] \t]
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}
            || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    set kind physical
  } else {
    set kind logic
  }
  if {![$inst isPlaced]} {
    dict incr counts unplaced
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
foreach kind {logic physical macro} {
  puts $out [join [list cells $kind [dict get $counts $kind] [format %.3f [dict get $areas $kind]]] \t]
}
puts $out [join [list unplaced [dict get $counts unplaced]] \t]
close $out
puts "layout figures written to $::env(CHECK_FIGURES)"
