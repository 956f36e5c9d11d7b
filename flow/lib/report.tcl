# ======================================================================
# report.tcl  Timing and design reports of a stage
# ======================================================================

# Setup is reported at slow and hold at fast, with the derates and
# uncertainty of the SDC.
proc report_stage {name} {
  set report $::reports_dir/$name.rpt
  set summary $::reports_dir/$name.summary

  report_checks -path_delay max -scenes slow -group_path_count 20 \
      -fields {fanout input_pin} -digits 3 > $report
  report_checks -path_delay min -scenes fast -group_path_count 5 \
      -digits 3 >> $report
  report_design_area >> $report
  report_worst_paths $::reports_dir/$name.paths 30

  set setup_wns [sta::worst_slack -max -scene slow]
  set setup_tns [sta::total_negative_slack -max -scene slow]
  set hold_wns  [sta::worst_slack -min -scene fast]
  set area      [rsz::design_area]
  set cells     [llength [[ord::get_db_block] getInsts]]

  set lines [list \
    [format "%-16s %s"   stage        $name] \
    [format "%-16s %.3f" setup_wns_ns $setup_wns] \
    [format "%-16s %.3f" setup_tns_ns $setup_tns] \
    [format "%-16s %.3f" hold_wns_ns  $hold_wns] \
    [format "%-16s %.1f" area_um2     [expr {$area * 1e12}]] \
    [format "%-16s %d"   instances    $cells]]
  set channel [open $summary w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# One line per endpoint: slack, logic levels, start and end, so that a
# long path can go back to the RTL. Levels count every cell between the
# launching flop or port and the capturing flop, buffers included.
# Paths between registers are listed apart, because the scan enable
# tree can fill the list of all paths.
proc report_worst_paths {file count} {
  set channel [open $file w]
  foreach {title from} [list "all paths" {} "register to register" [list -from [all_registers -clock_pins]]] {
    puts $channel "$title"
    puts $channel [format "%8s %6s  %s" slack levels "start -> end"]
    foreach path [find_timing_paths -path_delay max -scenes slow {*}$from -group_path_count $count -sort_by_slack] {
      set cells {}
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          lappend cells [get_full_name $cell]
        }
      }
      set start [get_property $path startpoint]
      set levels [expr {[llength [lsort -unique $cells]] - 1 - ([get_cells -quiet -of_objects $start] ne "" ? 1 : 0)}]
      puts $channel [format "%8.3f %6d  %s -> %s" [get_property $path slack] $levels \
        [get_full_name $start] [get_full_name [get_property $path endpoint]]]
    }
    puts $channel ""
  }
  close $channel
}

# ----------------------------------------------------------------------
# Stage checks
# ----------------------------------------------------------------------
# Stops the flow on an unconstrained endpoint or other gap in the
# constraints, an illegal placement and a supply pin off its net.
proc check_stage {supplies} {
  utl::redirectStringBegin
  check_setup -verbose
  set gaps [string trim [utl::redirectStringEnd]]
  if {$gaps ne ""} {
    puts $gaps
    error "check: the constraints leave gaps"
  }

  check_placement -verbose

  set block [ord::get_db_block]
  foreach net $supplies {
    check_power_grid -net $net
  }
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr open
      }
    }
  }
  if {$open} {
    error "check: $open supply pins are unconnected"
  }
  puts "check: constraints, placement and supplies are clean"
}
