# ======================================================================
# top_modes.tcl  Scan modes timed beside the functional mode
# ======================================================================

# Scenes shift_slow, shift_fast, capture_slow and capture_fast, from the
# mode files beside the functional constraints. Repair then sees the
# test modes too. The first named mode takes the place of the default
# one and drops its constraints, so func is named and read again first.
proc read_test_modes {} {
  set_mode func
  read_constraints $::sdc_file
  set_propagated_clock [all_clocks]

  set slow [list $::liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
  set fast [list $::liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
  foreach {lef slow_view fast_view} $::macro_views {
    lappend slow $slow_view
    lappend fast $fast_view
  }
  foreach mode $::test_modes {
    set file [string map [list _func.sdc _$mode.sdc] $::sdc_file]
    read_sdc -mode $mode $file
    set_mode $mode
    set_propagated_clock [all_clocks]
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
  }
  set_mode func
}

# Worst setup at slow and hold at fast of each test mode, added to the
# stage summary.
proc report_test_modes {name} {
  set lines {}
  foreach mode $::test_modes {
    lappend lines [format "%-16s %.3f" ${mode}_setup_ns [sta::worst_slack -max -scene ${mode}_slow]]
    lappend lines [format "%-16s %.3f" ${mode}_hold_ns  [sta::worst_slack -min -scene ${mode}_fast]]
    report_checks -path_delay min -scenes ${mode}_fast -group_path_count 5 -digits 3 \
      >> $::reports_dir/$name.rpt
  }
  set channel [open $::reports_dir/$name.summary a]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
