# ======================================================================
# top_clock.tcl  Top-level clock taps and clock arrival reports
# ======================================================================

# Late arrival of the rising clock edge at a pin in one scene, in ns.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $line -> clock early late]} {
      return $late
    }
  }
  return ""
}

# The lowest net of the clock tree above net whose driver's clock edge
# arrives by target and that can take one more load. The walk goes
# toward the root, and a start net behind a clock gate is refused, so a
# tap never lies on a gated branch.
proc clock_tap {net target scene} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      error "clock tap: [$net getName] lies behind the clock gate [$inst getName]"
    }
    set time [clock_arrival [get_pins [$inst getName]/[[$driver getMTerm] getName]] $scene]
    if {$time ne "" && $time <= $target && [$net getITermCount] <= $::clock_fanout} {
      return $net
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
}

# Removes the buffers of a clock branch that drive nothing any more,
# from net upwards.
proc prune_clock_branch {net} {
  while {[$net getITermCount] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Pad buffers in front of a branch root, from the tap to the root.
proc clock_pads {root} {
  set pads {}
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match port_clock_pad_* [$driver getName]]} {
      break
    }
    set pads [linsert $pads 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $pads
}

# Adds a pad buffer of buffer_cell right in front of root.
proc add_clock_pad {root buffer_cell} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst port_clock_pad_$index] ne "NULL"} {
    incr index
  }
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] port_clock_pad_$index]
  set pad_net [odb::dbNet_create $block port_clock_pad_net_$index]
  $pad_net setSigType CLOCK
  set feed [[$root findITerm A] getNet]
  [$root findITerm A] disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm X] connect $pad_net
  [$root findITerm A] connect $pad_net
  lassign [$root getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $pad
}

# Takes out the pad buffer right in front of root.
proc remove_clock_pad {root} {
  set pad [lindex [clock_pads $root] end]
  set pad_net [[$pad findITerm X] getNet]
  set feed [[$pad findITerm A] getNet]
  [$root findITerm A] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  [$root findITerm A] connect $feed
}

# Sets the pads in front of root to count buffers, the first slow_count
# of them of the slow cell.
proc port_pad_configuration {root count slow_count} {
  while {[llength [clock_pads $root]] < $count} {
    add_clock_pad $root $::port_pad_buffer
  }
  while {[llength [clock_pads $root]] > $count} {
    remove_clock_pad $root
  }
  set index 0
  foreach pad [clock_pads $root] {
    set cell [expr {$index < $slow_count ? $::port_pad_slow_buffer : $::port_pad_buffer}]
    if {[[$pad getMaster] getName] ne $cell} {
      $pad swapMaster [[ord::get_db] findMaster $cell]
    }
    incr index
  }
}

# Earliest late arrival over pins in one scene.
proc min_arrival {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no clock arrival at [llength $pins] pins"
  }
  return [tcl::mathfunc::min {*}$times]
}

# Mean late arrival over pins in one scene.
proc mean_arrival {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    error "no clock arrival at [llength $pins] pins"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Hangs a clock pin on net through a buffer of its own, placed at the
# pin, and returns the buffer.
proc hang_clock_pin {iterm net buffer_cell name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  set tap [odb::dbNet_create $block ${name}_net]
  $tap setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $tap
  $iterm connect $tap
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  # Keep the buffer out of the macro, on the side of the pin.
  if {$x - $left < $right - $x} {
    set x [expr {$left - [[$buffer getMaster] getWidth] - 2000}]
  } else {
    set x [expr {$right + 2000}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ----------------------------------------------------------------------
# Clock reports
# ----------------------------------------------------------------------
# One line per group of clock pins: count, least, mean and greatest
# late arrival at the slow corner.
proc report_clock_groups {file groups scene} {
  set channel [open $file w]
  puts $channel [format "%-28s %6s %8s %8s %8s %8s" group pins min mean max spread]
  foreach {name pins} $groups {
    set times {}
    foreach pin $pins {
      set time [clock_arrival $pin $scene]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      puts $channel [format "%-28s %6d" $name 0]
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%-28s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $times] \
      $low $mean $high [expr {$high - $low}]]
  }
  close $channel
  puts [exec cat $file]
}

# Insertion delay of a hardened block's own tree, as its Liberty view
# gives it (the first entry of the late table).
proc view_insertion {liberty} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  if {![regexp {max_clock_tree_path;.*?values\("([-0-9.]+)[,"]} $text -> delay]} {
    return 0.0
  }
  return $delay
}

# Names of the ports of the command link, result link and reset.
proc link_port_names {} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[string match {cmd_*} $name] || [string match {res_*} $name] || $name eq "rst_n"} {
      lappend names $name
    }
  }
  return $names
}

# Registers wired to the link and reset ports through buffers and
# logic, which launch the outputs or capture the inputs.
proc link_port_registers {} {
  set cells {}
  foreach name [link_port_names] {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set found [get_fanout -from $port -endpoints_only -only_cells -flat]
    } else {
      set found [get_fanin -to $port -startpoints_only -only_cells -flat]
    }
    foreach cell $found {
      set inst [sta::sta_to_db_inst $cell]
      if {![get_property $cell is_macro] && [$inst findITerm CLK] ne "NULL"} {
        dict set cells [get_full_name $cell] $inst
      }
    }
  }
  return [dict values $cells]
}

# Flops that drive the link outputs, found back from each output port
# through buffers.
proc link_launch_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach name [link_port_names] {
    set port [$block findBTerm $name]
    if {[$port getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$port getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "link output $name has no driver"
      }
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
        break
      }
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        error "link output $name is driven by [$inst getName], not by a flop"
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return $flops
}

# Clock pins of the top's own core_clk registers, macros left out.
proc core_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the top's groups: core registers, port flops, partition
# and bank clock pins, DOUT registers and each lane, at the slow corner.
# A partition's flops are its clock pin plus the insertion of its view.
proc report_top_clocks {file} {
  set block [ord::get_db_block]
  set core [core_register_pins]
  set port_pins [lmap inst [link_port_registers] {get_pins [$inst getName]/CLK}]
  set engine_pins [get_pins u_engine*/core_clk]
  set groups [list \
    "core_clk registers" $core \
    "port flops" $port_pins \
    "partition clock pins" $engine_pins \
    "bank clock pins" [get_pins *.u_macro/A_CLK] \
    "DOUT registers" [get_pins -of_objects [get_cells *.u_bank.read_data*] -filter "name == CLK"]]
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend groups "rx_clk$lane registers" [all_registers -clock rx_clk$lane -clock_pins]
  }
  report_clock_groups $file $groups slow

  # Partition flops and the capture window of each lane
  set channel [open $file a]
  set insertion [view_insertion [lindex $::macro_views 4]]
  set times [lmap pin $engine_pins {expr {[clock_arrival $pin slow] + $insertion}}]
  puts $channel [format "%-28s %6d %8.3f %8s %8.3f %8.3f" "partition flops (+$insertion)" [llength $times] \
    [tcl::mathfunc::min {*}$times] "" [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  for {set lane 0} {$lane < 4} {incr lane} {
    set ports {}
    foreach port [$block getBTerms] {
      if {[string match "lane${lane}_*" [$port getName]]} {
        lappend ports [$port getName]
      }
    }
    set windows {}
    foreach inst [port_flops $ports] {
      set data [clock_arrival [get_pins [$inst getName]/D] slow]
      set clock [clock_arrival [get_pins [$inst getName]/CLK] slow]
      if {$data ne "" && $clock ne ""} {
        lappend windows [expr {$data - $clock}]
      }
    }
    if {[llength $windows]} {
      puts $channel [format "%-28s %6d %8.3f %8s %8.3f %8.3f" "lane$lane data - clock" [llength $windows] \
        [tcl::mathfunc::min {*}$windows] "" [tcl::mathfunc::max {*}$windows] \
        [expr {[tcl::mathfunc::max {*}$windows] - [tcl::mathfunc::min {*}$windows]}]]
    }
  }
  close $channel
  puts [exec tail -5 $file]
}
