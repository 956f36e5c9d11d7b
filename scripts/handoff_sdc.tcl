# ======================================================================
# handoff_sdc.tcl  Timing session for the hand-off constraints
# ======================================================================

set design  $::env(HANDOFF_DESIGN)
set corners $::env(HANDOFF_CORNERS)
set spefs   $::env(HANDOFF_SPEFS)

# ----------------------------------------------------------------------
# Netlist, libraries and parasitics of every corner
# ----------------------------------------------------------------------
# All corners share one session, so that a budget counted from the mean
# clock arrival names one register for the three of them.
define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $::env(HANDOFF_LIBERTY) $corner] {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner [dict get $::spefs $corner]
  }
}
read_parasitics

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The budget procedures measure the routed clock tree. The timer keeps
# the net models of the first arrival asked for, so the parasitics are
# read again once the constraints stand.
set ::clock_tree_built 1
puts "handoff_sdc: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff_sdc: read"
read_parasitics

# Sign-off times the routed trees of every clock. Only the session that
# writes the file propagates them, so the file itself must say so when
# it is read back.
if {[info exists ::env(HANDOFF_WRITE)]} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  write_sdc -digits 6 -no_timestamp $::env(HANDOFF_WRITE)
}

# ----------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------
# Every endpoint and every port, worst over the corners, besides the
# worst and total slack of each corner.
proc slack {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.6f $value]
  }
  return none
}

set out [open $::env(HANDOFF_SLACKS) w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts $out "wns\t$check\t$corner\t[slack [expr {[sta::worst_slack_scene $scene $side] * 1e9}]]"
    puts $out "tns\t$check\t$corner\t[slack [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]"
  }
}
foreach pin [sta::endpoints] {
  puts $out "endpoint\t[get_full_name $pin]\t[slack [get_property $pin slack_max]]\t[slack [get_property $pin slack_min]]"
}
foreach port [get_ports *] {
  puts $out "port\t[get_full_name $port]\t[slack [get_property $port slack_max]]\t[slack [get_property $port slack_min]]"
}
close $out
puts "handoff_sdc: [sta::endpoint_count] endpoints"
