# ======================================================================
# picture.tcl  Layout picture of a DEF
# ======================================================================

source [file join [file dirname [info script]] spares.tcl]

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] \
               [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]

# Fill cells hide the placement, so they are left out.
save_image -area $area -width $::env(PICTURE_WIDTH) \
  -display_option {{Instances/Physical/Fill cell} false} $::env(PICTURE_FILE)
puts "picture: [mark_spare_groups $::env(PICTURE_FILE) $area] spare groups marked"
