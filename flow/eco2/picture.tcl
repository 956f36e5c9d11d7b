# ======================================================================
# picture.tcl  Picture of the ECO 2 top with its used spares marked
# ======================================================================

source [file join [file dirname [info script]] .. lib spares.tcl]

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set x0 [expr {[$die xMin] / $scale}]
set y0 [expr {[$die yMin] / $scale}]
set x1 [expr {[$die xMax] / $scale}]
set y1 [expr {[$die yMax] / $scale}]
set width $::env(PICTURE_WIDTH)
set height [expr {int(round($width * ($y1 - $y0) / ($x1 - $x0)))}]

# Fill cells and the supply grid hide the placement, so they are left out.
save_image -area [list $x0 $y0 $x1 $y1] -width $width \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(PICTURE_FILE)
puts "picture: [mark_spare_groups $::env(PICTURE_FILE) [list $x0 $y0 $x1 $y1]] spare groups marked"

# The spare cells that the patch uses are drawn over it as white rings. The
# viewer has no highlight without its window, so they are drawn on the
# image at the die's scale.
set channel [open $::env(PICTURE_CELLS)]
set marks {}
foreach name [split [string trim [read $channel]] "\n"] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name in $::env(PICTURE_DEF)"
  }
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $scale - $x0) * $width / ($x1 - $x0)}]
  set y [expr {$height - (([$box yMin] + [$box yMax]) / 2.0 / $scale - $y0) * $height / ($y1 - $y0)}]
  lappend marks "circle [format %.1f $x],[format %.1f $y] [format %.1f [expr {$x + 6}]],[format %.1f $y]"
}
close $channel
if {[llength $marks] == 0} {
  error "picture: $::env(PICTURE_CELLS) names no cell"
}
exec convert $::env(PICTURE_FILE) -fill none -stroke white -strokewidth 2 -draw [join $marks " "] $::env(PICTURE_FILE)
puts "picture: [llength $marks] used spare cells marked"
