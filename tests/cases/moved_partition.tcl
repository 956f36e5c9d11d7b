# ======================================================================
# moved_partition.tcl  Top database with one partition moved east
# ======================================================================
#
# Generates a case for the channel check, which must fail on it:
# CASE_FROM=top.odb CASE_TO=case.odb CASE_INSTANCE=u_engine1 CASE_SHIFT=12

read_db $::env(CASE_FROM)
set block [ord::get_db_block]
set inst [$block findInst $::env(CASE_INSTANCE)]
set shift [expr {round($::env(CASE_SHIFT) * [$block getDbUnitsPerMicron])}]

lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $shift}] $y

write_db $::env(CASE_TO)
puts "case: $::env(CASE_INSTANCE) moved $::env(CASE_SHIFT) um east"
