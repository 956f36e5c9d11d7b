# ======================================================================
# flat_timing.tcl  Slack across the partition boundary, flat view
# ======================================================================

source [file join [file dirname [info script]] flat_view.tcl]

# Setup is judged at slow and hold at fast.
set side  [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

# ----------------------------------------------------------------------
# Boundary paths
# ----------------------------------------------------------------------
set boundary {}
foreach block $blocks {
  foreach pin [get_pins [get_full_name $block]/*] {
    if {[get_name $pin] ne "core_clk"} {
      lappend boundary $pin
    }
  }
}
set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 100000 \
             -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]

set worst_slack ""
set total_negative 0.0
set worst_path ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst_slack eq "" || $slack < $worst_slack} {
    set worst_slack $slack
    set worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  if {$slack < 0} {
    set total_negative [expr {$total_negative + $slack}]
  }
}

# ----------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------
set all_worst [sta::worst_slack -$side]
set all_total [sta::total_negative_slack -$side]
set all_path ""
set worst_all [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
if {[llength $worst_all]} {
  set path [lindex $worst_all 0]
  set all_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

set report $out_dir/flat_${check}_$corner.rpt
report_checks -path_delay $side -through $boundary -group_path_count 10 -digits 3 > $report
report_checks -path_delay $side -group_path_count 5 -digits 3 >> $report

# Rows for the verdict: kind, name, figure, unit, bound, limit, text.
set channel [open $out_dir/flat_${check}_$corner.tsv w]
puts $channel [join [list item boundary/$check/$corner \
  [expr {$worst_slack eq "" ? "none" : $worst_slack}] ns >= 0 \
  "[llength $paths] endpoints through [llength $boundary] partition pins, TNS [format %.3f $total_negative] ns, worst $worst_path"] \t]
puts $channel [join [list item all/$check/$corner $all_worst ns >= 0 \
  "TNS [format %.3f $all_total] ns, worst $all_path"] \t]
puts $channel [join [list note view "$corner_name: $view_note"] \t]
close $channel
puts "flat $check at $corner_name: boundary [llength $paths] endpoints, worst $worst_slack, total $total_negative;\
whole design worst $all_worst, total $all_total"
