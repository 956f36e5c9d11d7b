# ======================================================================
# finish.tcl  Top-level final database, DEF and netlist
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(ROUTED_STAGE) $macro_views
set ::clock_tree_built 1
read_test_modes

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
check_placement
puts "finish: [free_partitions] routing obstructions over the partitions removed"
check_antennas -report_file $reports_dir/6_final_antenna.rpt

# ----------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------
# The netlist leaves out fill cells, which have no logic.
write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_*} $results_dir/6_final.v

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_corner_parasitics 6_final {slow fast}
report_stage 6_final
report_test_modes 6_final
report_top_clocks $reports_dir/6_final.clocks

# Lane capture windows
set channel [open $reports_dir/6_final.clocks a]
foreach lane {0 1 2 3} {
  set windows {}
  foreach pin [get_fanout -from [get_ports "lane${lane}_*"] -endpoints_only -flat] {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set data [clock_arrival $pin slow]
    set clock [clock_arrival $clock_pin slow]
    if {$data ne "" && $clock ne ""} {
      lappend windows [expr {$data - $clock}]
    }
  }
  puts $channel [format "%-28s %6d %8.3f %8s %8.3f %8.3f" "lane$lane data - clock" [llength $windows] \
    [tcl::mathfunc::min {*}$windows] "" [tcl::mathfunc::max {*}$windows] \
    [expr {[tcl::mathfunc::max {*}$windows] - [tcl::mathfunc::min {*}$windows]}]]
}
close $channel
report_power -scene slow > $reports_dir/6_final.power
