# ======================================================================
# power_estimate.tcl  Workload power of a stage before routing
# ======================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/lib/kit.tcl
source $flow_dir/lib/stage.tcl

set design      $::env(POWER_DESIGN)
set stage       $::env(POWER_STAGE)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir

# ----------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------
# Power is judged at the typical corner, which the layout stages never
# load, so the stage is read here with its own views.
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $::liberty_dir/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
if {$design eq "pielinen_sre"} {
  read_liberty $::env(ENGINE_DIR)/replay_engine_typ_1p20V_25C.lib
}

set database $::env(POWER_DATABASE)
if {![file exists $database]} {
  error "power: no database $database"
}
read_db $database
read_constraints $::env(SDC_FILE)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
set_kit_rc
if {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------
# The RTL's hierarchy is flattened by synthesis into names joined with
# dots, which read_saif does not follow. Each net of the file is found
# here by its flat name and its activity set on the pins that drive it.
# Output pins of kit cells and macros that the RTL instantiates (clock
# gates, banks, partitions) are matched by instance and pin name.
proc saif_time_seconds {text} {
  set scale {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
  if {![regexp {^\s*([0-9]+)\s*([a-z]+)\s*$} $text -> count unit] || ![dict exists $scale $unit]} {
    error "power: cannot read the SAIF time scale '$text'"
  }
  return [expr {$count * [dict get $scale $unit]}]
}

proc set_net_activity {flat path name density duty} {
  set net [get_nets -quiet $flat]
  if {$net ne ""} {
    set port [get_ports -quiet $flat]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density $density -duty $duty
      return 1
    }
    set pins [get_pins -quiet -of_objects $net]
    if {$pins ne ""} {
      set_power_activity -pins $pins -density $density -duty $duty
      return 1
    }
  }
  if {$path ne ""} {
    set pin [get_pins -quiet "[join $path .]/$name"]
    if {$pin ne "" && [get_property $pin direction] eq "output"} {
      set_power_activity -pins $pin -density $density -duty $duty
      return 1
    }
  }
  return 0
}

proc read_flat_saif {file scope} {
  set channel [open $file]
  set stack {}
  set seconds 0
  set duration 0
  set matched 0
  set nets 0
  set time_unit [sta::unit_scale time]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\(TIMESCALE\s+(.*)\)$} $line -> text]} {
      set seconds [saif_time_seconds $text]
    } elseif {[regexp {^\(DURATION\s+([0-9]+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> instance]} {
      lappend stack [string map {\\ {}} $instance]
    } elseif {[regexp {^\(NET$} $line]} {
      lappend stack {}
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX [0-9]+\) \(TC ([0-9]+)\)} \
                 $line -> name t0 t1 toggles]} {
      set path [lsearch -all -inline -not -exact $stack {}]
      if {[lrange $path 0 [llength $scope]-1] ne $scope} {
        continue
      }
      if {$seconds == 0 || $duration == 0} {
        error "power: $file gives no time scale or duration before its nets"
      }
      set path [lrange $path [llength $scope] end]
      set name [string map {\\ {}} $name]
      set density [expr {$toggles / ($duration * $seconds) * $time_unit}]
      set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.0}]
      incr nets
      incr matched [set_net_activity [join [concat $path [list $name]] .] $path $name $density $duty]
    }
  }
  close $channel
  if {$matched == 0} {
    error "power: no net of $file under [join $scope .] is in the netlist"
  }
  puts "power: activity of $matched of $nets nets set from $file"
  return [expr {$duration * $seconds * 1e9}]
}

# The timer gives every pin of a clock network the clock's own activity,
# which would count gated and stopped clocks as running. The clocks are
# deleted, so those pins take the simulated toggles as data pins do. The
# cells that drive clock pins are kept aside for the clock group.
set clock_cells {}
foreach pin [get_pins -quiet -filter "is_clock == 1 && is_register_clock == 0 && direction == input" */*] {
  lappend clock_cells [get_full_name [get_cells -of_objects $pin]]
}
set clock_cells [lsort -unique $clock_cells]
delete_clock [all_clocks]

set window_ns [read_flat_saif $::env(POWER_SAIF) [split $::env(POWER_SCOPE) .]]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
proc read_report {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc group_mw {groups group {column total}} {
  set number {([-+0-9.eE]+)}
  set pattern [format {"%s": \{\s*"internal": %s,\s*"switching": %s,\s*"leakage": %s,\s*"total": %s} \
                 $group $number $number $number $number]
  if {![regexp $pattern $groups -> internal switching leakage total]} {
    error "power: no group $group in the power report"
  }
  return [expr {[set $column] * 1e3}]
}

proc column_sum_mw {rows column} {
  set sum 0.0
  foreach {match value} [regexp -all -inline [format {"%s": ([-+0-9.eE]+)} $column] $rows] {
    set sum [expr {$sum + $value * 1e3}]
  }
  return $sum
}

set report $reports_dir/power_${stage}.rpt
report_power -digits 4 > $report
report_power -digits 4 -format json > $reports_dir/power_${stage}.json
set groups [read_report $reports_dir/power_${stage}.json]

set total_mw   [group_mw $groups Total]
set clock_mw   [group_mw $groups Clock]
set seq_mw     [group_mw $groups Sequential]
set comb_mw    [group_mw $groups Combinational]
set macro_mw   [group_mw $groups Macro]
set leakage_mw [group_mw $groups Total leakage]

# clock group
if {[llength $clock_cells] > 0} {
  foreach kind {sequential combinational} flag {1 0} {
    set cells [get_cells -quiet -filter "is_sequential == $flag" $clock_cells]
    set ${kind}_clock_mw 0.0
    if {[llength $cells] > 0} {
      report_power -digits 4 -format json -instances $cells > $reports_dir/power_${stage}_clock.json
      set ${kind}_clock_mw [column_sum_mw [read_report $reports_dir/power_${stage}_clock.json] total]
    }
  }
  set clock_mw [expr {$sequential_clock_mw + $combinational_clock_mw}]
  set seq_mw   [expr {$seq_mw - $sequential_clock_mw}]
  set comb_mw  [expr {$comb_mw - $combinational_clock_mw}]
}

# The partitions' timing views carry leakage alone, so their instances
# are taken out of the macro group and the partition's own estimate is
# added for each of them.
set added ""
if {$design eq "pielinen_sre"} {
  set engines [get_cells -quiet -filter "ref_name == replay_engine" *]
  if {[llength $engines] == 0} {
    error "power: no replay_engine instance in $database"
  }
  report_power -digits 4 -format json -instances $engines > $reports_dir/power_${stage}_partitions.json
  set rows [read_report $reports_dir/power_${stage}_partitions.json]
  if {[llength [regexp -all -inline {"name":} $rows]] != [llength $engines]} {
    error "power: the partition instances are missing from the power report"
  }
  set engine_mw         [column_sum_mw $rows total]
  set engine_leakage_mw [column_sum_mw $rows leakage]
  set own_mw     [expr {$total_mw - $engine_mw}]
  set macro_mw   [expr {$macro_mw - $engine_mw}]
  set leakage_mw [expr {$leakage_mw - $engine_leakage_mw}]

  set partition_file $::env(POWER_PARTITION)
  if {![file exists $partition_file]} {
    error "power: no partition estimate $partition_file"
  }
  set channel [open $partition_file]
  gets $channel partition_line
  close $channel
  if {![regexp {power_mw ([0-9.]+)} $partition_line -> partition_mw]} {
    error "power: cannot read the partition estimate in $partition_file"
  }
  set partition_stage [lindex $partition_line 1]
  set count [llength $engines]
  set total_mw [expr {$own_mw + $count * $partition_mw}]
  set added [format "  own %.2f + %d x partition %.2f (%s, added)" $own_mw $count $partition_mw $partition_stage]
}

set line [format "%s %s power_mw %.2f clock %.2f sequential %.2f combinational %.2f macro %.2f leakage %.3f  window %.0f ns%s" \
            $design $stage $total_mw $clock_mw $seq_mw $comb_mw $macro_mw $leakage_mw $window_ns $added]
set summary [open $::env(POWER_SUMMARY) w]
puts $summary $line
close $summary
puts $line
