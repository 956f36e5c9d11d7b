# ======================================================================
# wrong_pin_edge.tcl  Placed database with one pin on the wrong edge
# ======================================================================
#
# Generates a case for scripts/check_floorplan.tcl, which must fail on
# it: CASE_FROM=placed.odb CASE_TO=case.odb CASE_PIN=rd_req

read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set die [$block getDieArea]

set bpin [lindex [[$block findBTerm $::env(CASE_PIN)] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box dx]
set height [$box dy]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]

write_db $::env(CASE_TO)
puts "case: $::env(CASE_PIN) moved to ([expr {double($x) / [$block getDbUnitsPerMicron]}], 0) on the south edge"
