# ======================================================================
# finish.tcl  Replay engine final database, DEF and netlist
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(ROUTED_STAGE)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check_placement
check_antennas -report_file $reports_dir/6_final_antenna.rpt

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------
# The netlist leaves out fill cells, which have no logic.
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_*} $results_dir/6_final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 6_final
report_clock_latency -scenes slow > $reports_dir/6_final.latency
report_clock_latency -scenes fast >> $reports_dir/6_final.latency
report_power -scene slow > $reports_dir/6_final.power
