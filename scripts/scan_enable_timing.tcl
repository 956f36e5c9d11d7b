# ======================================================================
# scan_enable_timing.tcl  Capture timing of scan_en, flat view
# ======================================================================

source [file join [file dirname [info script]] flat_view.tcl]

set port [get_ports -quiet scan_en]
if {[llength $port] == 0} {
  error "scan enable timing: no scan_en port"
}

set report  $out_dir/scan_enable_$corner.rpt
set channel [open $out_dir/scan_enable_$corner.tsv w]
file delete $report

# ----------------------------------------------------------------------
# Worst setup and hold from the pin
# ----------------------------------------------------------------------
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -from $port -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $channel [join [list item scan_en/$check/$corner none ns >= 0 "no timed path"] \t]
    continue
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  puts $channel [join [list item scan_en/$check/$corner $slack ns >= 0 \
    "to [get_full_name [get_property $path endpoint]]"] \t]
  report_checks -path_delay $side -from $port -digits 3 >> $report
}

# ----------------------------------------------------------------------
# Every pin that scan_en reaches is timed
# ----------------------------------------------------------------------
# The ends are the scan enables of the flops, in the partitions too, and
# the test enables of the clock gates. One path to each end is asked
# for, so an end without a path shows as a gap between the two counts.
# Antenna diodes on the enable nets are ends without a timing check.
set ends [get_fanout -from $port -endpoints_only -flat]
set reached [dict create]
foreach pin $ends {
  if {[string match *antenna* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  dict set reached [get_full_name $pin] 1
}
foreach {side check} {max setup min hold} {
  if {[dict size $reached] == 0} {
    puts $channel [join [list item scan_en/untimed_ends/$check/$corner none ends <= 0 "no end reached"] \t]
    continue
  }
  set paths [find_timing_paths -path_delay $side -from $port -group_path_count [dict size $reached] \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed [dict create]
  foreach path $paths {
    dict set timed [get_full_name [get_property $path endpoint]] 1
  }
  set missing {}
  dict for {name flag} $reached {
    if {![dict exists $timed $name]} {
      lappend missing $name
    }
  }
  set example [expr {[llength $missing] ? "such as [lindex [lsort $missing] 0]" : "none"}]
  puts $channel [join [list item scan_en/untimed_ends/$check/$corner [llength $missing] ends <= 0 \
    "[dict size $reached] ends reached, [dict size $timed] timed, untimed $example"] \t]
}

puts $channel [join [list note view "$corner_name, $::env(SDC_FILE): $view_note"] \t]
close $channel
puts "scan enable timing at $corner_name: [dict size $reached] ends written to $out_dir/scan_enable_$corner.tsv"
