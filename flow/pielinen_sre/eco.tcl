# ======================================================================
# eco.tcl  Top-level timing round on the routed design
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_2_route $macro_views
set ::clock_tree_built 1
read_test_modes

# Each corner reads the extraction at its own wire capacitance, as
# sign-off does (flow/lib/kit.tcl). The nominal extraction had read a
# crossbar path 0.2 ns better than sign-off (layout T19).
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_corner_parasitics eco_start {slow fast}
set hold_cell_delay 0.25
set post_route_setup_margin 0.3

# ----------------------------------------------------------------------
# Repair and reroute
# ----------------------------------------------------------------------
remove_fillers
set_routing_adjustments
global_route -start_incremental

# Lane input hold cells
# Repair at global route padded the lane inputs for a hold need that
# later rounds took away, and the padding now costs their setup. Cells
# are taken off each chain as far as the least hold slack over all
# scenes allows, at the delay of a cell at the fast corner.
set spare_cells {}
foreach port [get_ports {lane*_data[*] lane*_frame}] {
  set chain {}
  set net [get_nets -of_objects $port]
  while {1} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set cell [get_cells -of_objects $loads]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [get_pins -of_objects $cell -filter "direction == input"]] != 1 || [llength $outputs] != 1} {
      break
    }
    if {[string match hold* [get_full_name $cell]]} {
      lappend chain [get_full_name $cell]
    }
    set net [get_nets -of_objects $outputs]
  }
  set ends [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $chain] == 0 || [llength $ends] != 1} {
    continue
  }
  set slack [get_property $ends slack_min]
  set count [expr {min([llength $chain], int(floor(($slack - $hold_margin) / $hold_cell_delay)))}]
  if {$count > 0} {
    lappend spare_cells {*}[lrange $chain 0 [expr {$count - 1}]]
  }
}
puts "eco: [llength $spare_cells] hold cells taken off the lane inputs"
if {[llength $spare_cells] > 0} {
  remove_buffers {*}$spare_cells
}

# Sign-off's extraction reads a few long nets over their slew and load
# limits where the estimate does not, so repair keeps a margin. A bank
# read net that the flow saw below 80% of its driver's limit read 340 fF
# against 300 in sign-off, hence the wider load margin.
repair_design -slew_margin 20 -cap_margin 40

# Sign-off's extraction read a register path 0.03 ns short that the
# flow saw met by its margin of 0.05 ns, so this round aims further.
repair_timing -setup -setup_margin 0.12

# Weak drivers on long nets
# The flow reads about a tenth less wire capacitance than sign-off, and
# a size-1 or size-2 cell on a long net turns that into delay (0.56 ns on
# one crossbar path). Slow drivers near failing paths go to size 4 where
# the library has it. The second pass takes the cells that now drive
# the larger inputs.
set sizes {}
foreach lib_cell [get_lib_cells */sg13g2_*] {
  set name [get_name $lib_cell]
  if {[regexp {^(sg13g2_.+)_([0-9]+)$} $name -> base size]
      && ![llength [lmap pattern $::dont_use_cells {if {[string match $pattern $name]} {set pattern} else continue}]]} {
    dict set sizes $base $size 1
  }
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc size_weak_drivers {drive_slew drive_slack} {
  set sized 0
  foreach pass {1 2} {
    set changes {}
    foreach pin [get_pins -of_objects [get_cells -filter "is_hierarchical == 0"] -filter "direction == output"] {
      set slew [get_property $pin slew_max]
      set slack [get_property $pin slack_max]
      if {$slew eq "" || $slack eq "" || $slew < $drive_slew || $slack > $drive_slack} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set inst [[ord::get_db_block] findInst $name]
      if {[dict exists $::registers $name] || [$inst isDoNotTouch]
          || ![regexp {^(sg13g2_.+)_([0-9]+)$} [get_property $cell ref_name] -> base size]
          || ![dict exists $::sizes $base]} {
        continue
      }
      set larger [lsort -integer [lmap option [dict keys [dict get $::sizes $base]] {
        if {$option > $size} {set option} else continue
      }]]
      if {![llength $larger]} {
        continue
      }
      set target [lindex $larger end]
      foreach option $larger {
        if {$option >= 4} {
          set target $option
          break
        }
      }
      dict set changes $name ${base}_$target
    }
    dict for {name lib_cell} $changes {
      replace_cell $name $lib_cell
    }
    incr sized [dict size $changes]
  }
  return $sized
}
puts "eco: [size_weak_drivers 0.5 1.0] weak drivers sized up"

repair_timing -hold -hold_margin $hold_margin

# Output hold cells
# Hold repair pads the outputs for capture, whose budgets count from the
# mean clock arrival. Sign-off reads their setup about 0.2 ns worse and
# their capture hold about 0.1 ns better than the flow, so the padding
# is taken back to output_hold_margin, counted at the fast corner.
set output_slack 0.5
set output_hold_margin 0.03
set output_buffer sg13g2_buf_2
set trimmed {}
set restored 0
foreach port [get_ports -filter "direction == output" *] {
  set slack [get_property $port slack_min]
  if {$slack eq "" || [get_property $port slack_max] > $output_slack} {
    continue
  }
  set cells {}
  set net [get_nets -of_objects $port]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] > 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    if {[string match hold* [get_full_name $cell]]} {
      lappend cells [list [get_full_name $cell] \
        [expr {[get_property $driver arrival_min] - [get_property $inputs arrival_min]}]]
    }
    set net [get_nets -of_objects $inputs]
  }

  # Hold repair may size a port's output buffer to a delay cell, whose
  # slow output edge cost scan_out its flat setup. Where the hold margin
  # allows, the buffer goes back to its own cell.
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set master [get_property $buffer ref_name]
  # Where hold needs a delay cell, the shortest one that holds it is kept.
  if {[string match sg13g2_dlygate* $master]} {
    foreach candidate [list $output_buffer sg13g2_dlygate4sd1_1 $master] {
      replace_cell [get_full_name $buffer] $candidate
      if {$candidate eq $master || [get_property $port slack_min] >= $output_hold_margin} {
        break
      }
    }
    if {$candidate ne $master} {
      incr restored
      set slack [get_property $port slack_min]
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $cells] {
    lassign $entry name delay
    if {$slack - $delay >= $output_hold_margin} {
      lappend trimmed $name
      set slack [expr {$slack - $delay}]
    }
  }
}
puts "eco: [llength $trimmed] hold cells taken off the outputs, $restored output buffers restored"
if {[llength $trimmed] > 0} {
  remove_buffers {*}$trimmed
}

# Output buffers on tight ports
# Flat timing through the partitions read the scan outputs 0.015 ns
# short where the flow saw 0.1 ns to spare, so a small output buffer on
# a port within output_setup_margin goes to the next size.
set output_setup_margin 0.3
set upsized 0
foreach port [get_ports -filter "direction == output" *] {
  set slack [get_property $port slack_max]
  if {$slack eq "" || $slack > $output_setup_margin} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  set buffer [get_cells -of_objects $driver]
  set master [get_property $buffer ref_name]
  if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [get_full_name $buffer] sg13g2_buf_4
    if {[get_property $port slack_min] < $output_hold_margin} {
      replace_cell [get_full_name $buffer] $master
    } else {
      incr upsized
    }
  }
}
puts "eco: $upsized output buffers sized up"

# Lane capture windows
# Each bit of a lane is padded until its earlier edge lies within
# lane_window of the lane's latest edge, rise and fall both counted as
# in the lane skew report. It comes after hold repair, whose cells would
# widen the window again, and a bit is padded only while its later edge
# stays behind the latest one by a pad cell's delay.
set lane_window     0.25
set lane_pad_cell   sg13g2_dlygate4sd1_1
set lane_pad_delay  0.27
set lane_fine_cell  sg13g2_buf_1
set lane_fine_delay 0.1

proc edge_arrivals {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\^\) r [^:]+:(\S+) f [^:]+:(\S+)} $text -> rise fall]} {
    error "eco: no rise and fall arrival at [get_full_name $pin]"
  }
  return [list [expr {min($rise, $fall)}] [expr {max($rise, $fall)}]]
}

set padded 0
foreach lane {0 1 2 3} {
  set windows {}
  foreach pin [get_fanout -from [get_ports "lane${lane}_*"] -endpoints_only -flat] {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    if {[llength $clock_pin] == 1} {
      set clock [clock_arrival $clock_pin slow]
      lassign [edge_arrivals $pin] early late
      lappend windows [list $pin $clock [expr {$early - $clock}] [expr {$late - $clock}]]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $windows {lindex $entry 3}]]
  foreach entry $windows {
    lassign $entry pin clock early late
    # The window is narrower than a delay cell, so a bit that a delay
    # cell would carry past the latest edge takes small buffers instead.
    foreach {cell delay} [list $lane_pad_cell $lane_pad_delay $lane_fine_cell $lane_fine_delay] {
      for {set step 0} {$step < 20 && $early < $latest - $lane_window
                        && $late + $delay <= $latest} {incr step} {
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name lane_pad -net_name lane_pad_net
        incr padded
        lassign [edge_arrivals $pin] early late
        set early [expr {$early - $clock}]
        set late [expr {$late - $clock}]
      }
    }
    if {$early < $latest - $lane_window} {
      puts [format "eco: lane %d %s left %.3f ns outside the window" $lane [get_full_name $pin] \
              [expr {$latest - $lane_window - $early}]]
    }
  }
}
puts "eco: $padded cells pad the lane inputs"

# Lane paths kept
# The post-route hold repair and sizing once resized lane 3's cells
# after its window was set (0.336 to 0.503 ns at T20), so every cell and
# net from a lane pin to its capture flop is kept as padded.
set kept_cells 0
set kept_nets 0
foreach port [get_ports {lane*_data[*] lane*_frame}] {
  set net [get_nets -of_objects $port]
  while {1} {
    set_dont_touch $net
    incr kept_nets
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set cell [get_cells -of_objects $loads]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [get_pins -of_objects $cell -filter "direction == input"]] != 1 || [llength $outputs] != 1} {
      break
    }
    set_dont_touch $cell
    incr kept_cells
    set net [get_nets -of_objects $outputs]
  }
}
puts "eco: $kept_cells cells and $kept_nets nets of the lane paths kept"

detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt

# Post-route round
# Nets that this round built or rerouted were judged on estimates. On
# their detailed routes sign-off read a bank read net at 329 fF against
# 300, so repair runs again on the routed wires. Its setup margin covers
# the metal fill, which took up to 0.28 ns of a crossbar path through
# size-1 gates with 1.5 ns edges in the fill estimate (layout T18); the
# gates have no larger size. Hold is repaired again after it down to the
# outputs' own margin, since the full margin padded the trimmed outputs
# once more.
extract_corner_parasitics eco_routed {slow fast}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 40
repair_timing -setup -setup_margin $post_route_setup_margin
puts "eco: [size_weak_drivers 0.4 0.4] weak drivers sized up after routing"
repair_timing -hold -hold_margin $output_hold_margin

# Scan enable tree
# scan_en is constant in every mode, so the timer gives its tree no
# slew and repair leaves it alone. Sign-off read 2.76 ns against 2.51 at
# flop SCE pins behind a size-1 buffer, so each buffer and inverter of
# the tree is sized one step up, to size 8 at most.
set tree_sizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                sg13g2_inv_1 sg13g2_inv_4 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8}
set tree_nets [get_nets -of_objects [get_ports scan_en]]
set tree_sized 0
while {[llength $tree_nets] > 0} {
  set next {}
  foreach net $tree_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
      }
      if {[dict exists $tree_sizes $master]} {
        replace_cell [get_full_name $cell] [dict get $tree_sizes $master]
        incr tree_sized
      }
      lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  set tree_nets $next
}
puts "eco: $tree_sized buffers and inverters of the scan enable tree sized up"
detailed_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt

# Rerouted nets can break the antenna rules again.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas $antenna_cell -ratio_margin 30
  detailed_route -output_drc $reports_dir/5_3_eco_drc.rpt
  incr antenna_rounds
}

filler_placement $fill_cells
global_connect
check_antennas

extract_corner_parasitics eco_final {slow fast}
save_stage 5_3_eco
report_stage 5_3_eco
report_test_modes 5_3_eco
report_top_clocks $reports_dir/5_3_eco.clocks
