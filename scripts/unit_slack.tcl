# ======================================================================
# unit_slack.tcl  Worst setup slack of a stage by unit
# ======================================================================

# Endpoints are grouped by the instance that holds them: the first level
# of the hierarchy, with generate indices folded (g_bank[*].u_bank).
# Scan inputs of flops are left out, since functional mode holds
# scan_en low and the flow times it free.
source $::env(LEVEL_SETUP)
if {[info exists macro_views]} {
  load_stage $::env(STAGE) $macro_views
} else {
  load_stage $::env(STAGE)
}
if {$::env(STAGE) ne "3_2_place" && $::env(STAGE) ne "3_1_global_place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

proc unit_of {name} {
  set parts [split [regsub -all {\\} $name {}] .]
  if {[llength $parts] < 2} {
    return "(top)"
  }
  set unit [regsub -all {\[[0-9]+\]} [lindex $parts 0] {[*]}]
  if {[string match g_* $unit] && [llength $parts] > 2} {
    append unit . [regsub -all {\[[0-9]+\]} [lindex $parts 1] {[*]}]
  }
  return $unit
}

set worst [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  if {[string match */SCE $end] || [string match */SCD $end]} {
    continue
  }
  set unit [unit_of $end]
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name [get_property $path startpoint]] $end]
  }
}

set channel [open $::env(UNIT_SLACK) w]
puts $channel "unit\tslack_ns\tstart\tend"
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack start end
  puts $channel [format "%s\t%.3f\t%s\t%s" $unit $slack $start $end]
}
close $channel
puts "unit slack: [dict size $worst] units written to $::env(UNIT_SLACK)"
