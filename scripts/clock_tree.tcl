# ======================================================================
# clock_tree.tcl  Insertion delay, skew and lane skew, flat view
# ======================================================================

source [file join [file dirname [info script]] flat_view.tcl]

set core_insertion_limit 5.1
set core_skew_limit      0.8
set lane_insertion_limit 2.7
set lane_skew_limit      0.5
set lane_spread_limit    0.6

set channel [open $out_dir/clock_tree_$corner.tsv w]
proc row {args} {
  puts $::channel [join $args \t]
}

if {!$::env(CHECK_TREES)} {
  row fail tree/$corner "no clock tree to measure: top at $::env(CHECK_TOP_STAGE), partition at\
    $::env(CHECK_BLOCK_STAGE); both levels need 4_cts or later"
  close $channel
  puts "clock tree: not built"
  exit 0
}

# Tree figures are the nominal delays, without the OCV derates that the
# SDC sets for timing.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

# ----------------------------------------------------------------------
# core_clk at the partition flops
# ----------------------------------------------------------------------
set block_names [lmap block $blocks {get_full_name $block}]
foreach name $block_names {
  set arrivals($name) {}
}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set name [lindex [split [get_full_name $pin] /] 0]
  if {[info exists arrivals($name)]} {
    lappend arrivals($name) [clock_arrival $pin]
  }
}
set every {}
foreach name $block_names {
  if {[llength $arrivals($name)] == 0} {
    row fail core_clk/$name/$corner "no core_clk register found in $name"
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals($name)]
  set earliest [tcl::mathfunc::min {*}$arrivals($name)]
  row item core_clk/insertion/$name/$corner $latest ns <= $core_insertion_limit \
    "[llength $arrivals($name)] flops, earliest [format %.3f $earliest] ns"
  lappend every {*}$arrivals($name)
}
if {[llength $every]} {
  set skew [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]
  row item core_clk/skew/$corner $skew ns <= $core_skew_limit \
    "[llength $every] flops of [llength $block_names] partitions together"
}

# ----------------------------------------------------------------------
# rx_clk0 to rx_clk3
# ----------------------------------------------------------------------
set lane_report [open $out_dir/lane_skew_$corner.rpt w]
set register_data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set register_data_pins [get_full_name $pin] 1
}
puts $lane_report "Lane skew at $corner_name, nominal delays in ns from the pin edge\n"
foreach clock [lsort [lmap object [get_clocks rx_clk*] {get_full_name $object}]] {
  set lane [string range $clock end end]
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  if {[llength $sinks] == 0} {
    row fail $clock/$corner "no register is clocked by $clock"
    continue
  }
  set lane_arrivals [lmap pin $sinks {clock_arrival $pin}]
  set latest [tcl::mathfunc::max {*}$lane_arrivals]
  set earliest [tcl::mathfunc::min {*}$lane_arrivals]
  row item $clock/insertion/$corner $latest ns <= $lane_insertion_limit "[llength $sinks] flops"
  row item $clock/skew/$corner [expr {$latest - $earliest}] ns <= $lane_skew_limit \
    "earliest [format %.3f $earliest] ns"

  # Lane skew: each lane pin to its first flop, against the lane clock
  # at that flop. The input delays are set to zero so that the arrival
  # counts from the pin edge.
  set ports [get_ports "lane${lane}_data[*] lane${lane}_frame"]
  set_input_delay -clock [get_clocks $clock] 0 $ports
  set offsets_late {}
  set offsets_early {}
  set captures 0
  puts $lane_report [format "%-6s %-18s %-48s %9s %9s %9s" lane pin "first flop" data clock offset]
  foreach port $ports {
    # The fan-out ends at register data pins and at every other leaf
    # load, such as an antenna diode. Only a register captures the lane.
    set first_flops {}
    foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
      if {[dict exists $register_data_pins [get_full_name $endpoint]]} {
        lappend first_flops $endpoint
      }
    }
    if {[llength $first_flops] == 0} {
      row fail lane$lane/[get_full_name $port]/$corner "[get_full_name $port] reaches no register"
      continue
    }
    foreach data_pin $first_flops {
      set flop [get_cells -of_objects $data_pin]
      set clock_pin [get_pins -of_objects $flop -filter "is_clock"]
      if {[llength $clock_pin] != 1} {
        row fail lane$lane/[get_full_name $data_pin]/$corner "the first flop of [get_full_name $port] has no single clock pin"
        continue
      }
      set reference [clock_arrival $clock_pin]
      set late [tcl::mathfunc::max [get_property $data_pin arrival_max_rise] [get_property $data_pin arrival_max_fall]]
      set early [tcl::mathfunc::min [get_property $data_pin arrival_min_rise] [get_property $data_pin arrival_min_fall]]
      lappend offsets_late [expr {$late - $reference}]
      lappend offsets_early [expr {$early - $reference}]
      incr captures
      puts $lane_report [format "%-6s %-18s %-48s %9.3f %9.3f %9.3f" $lane [get_full_name $port] \
        [get_full_name $flop] $late $reference [expr {$late - $reference}]]
    }
  }
  if {$captures == 0} {
    row fail lane$lane/spread/$corner "no flop is reached from the pins of lane $lane"
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$offsets_late] - [tcl::mathfunc::min {*}$offsets_early]}]
  puts $lane_report [format "lane %s spread %.3f ns, limit %.1f ns\n" $lane $spread $lane_spread_limit]
  row item lane$lane/spread/$corner $spread ns <= $lane_spread_limit \
    "[llength $ports] pins to $captures flops, data minus clock from\
     [format %.3f [tcl::mathfunc::min {*}$offsets_early]] to [format %.3f [tcl::mathfunc::max {*}$offsets_late]] ns"
}

row note view "$corner_name: $view_note, no OCV derate"
close $channel
close $lane_report
puts "clock tree: figures written to $out_dir/clock_tree_$corner.tsv"
