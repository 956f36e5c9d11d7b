# ======================================================================
# level_parasitics.tcl  Parasitics of one level for the flat view
# ======================================================================

set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $libraries/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHECK_DB)
source $platform/setRC.tcl

# A routed level is extracted from its wires. A placed one gets the
# placement estimate, which stands in until it is routed.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
  write_spef $::env(CHECK_SPEF)
  set kind "extracted from the routes"
} else {
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  set kind "placement estimate"
}

set channel [open $::env(CHECK_SPEF).kind w]
puts $channel $kind
close $channel
puts "parasitics of $::env(CHECK_DB): $kind, written to $::env(CHECK_SPEF)"
