# ======================================================================
# thin_partition.tcl  Partition database with a third of its cells gone
# ======================================================================
#
# Generates a case for the utilization check, which must fail on it:
# CASE_FROM=final.odb CASE_TO=case.odb

read_db $::env(CASE_FROM)
set block [ord::get_db_block]

set removed 0
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]]
      || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  if {[incr index] % 3 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

write_db $::env(CASE_TO)
puts "case: $removed of $index logic cells removed"
