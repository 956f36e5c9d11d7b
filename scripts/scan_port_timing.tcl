# ======================================================================
# scan_port_timing.tcl  Shift timing of every scan port, flat view
# ======================================================================

source [file join [file dirname [info script]] flat_view.tcl]

# Setup is judged at slow and hold at fast.
set side  [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

# ----------------------------------------------------------------------
# Paths from and to each chain port
# ----------------------------------------------------------------------
set ports [concat [get_ports scan_in*] [get_ports scan_out*]]
if {[llength $ports] == 0} {
  error "scan port timing: no scan_in or scan_out port"
}

set report $out_dir/scan_port_${check}_$corner.rpt
set channel [open $out_dir/scan_port_${check}_$corner.tsv w]
file delete $report
foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $side $through [get_ports $port] -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $channel [join [list item $port/$check/$corner none ns >= 0 "no timed path"] \t]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  puts $channel [join [list item $port/$check/$corner $slack ns >= 0 $ends] \t]
  report_checks -path_delay $side $through [get_ports $port] -digits 3 >> $report
}
puts $channel [join [list note view "$corner_name, $::env(SDC_FILE): $view_note"] \t]
close $channel
puts "scan port $check at $corner_name: [llength $ports] ports written to $out_dir/scan_port_${check}_$corner.tsv"
