# ======================================================================
# eco_paths.tcl  Slack of the paths that ECO 2 changes, one corner
# ======================================================================
#
# Reads a sign-off run's final netlist and parasitics of the top, with
# the partition's and banks' timing views, and writes the worst setup
# (slow) or hold (fast) slack through each point that the change
# touches. Run once on the base top and once on the ECO level.

set corner      $::env(PATHS_CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set run         $::env(PATHS_SIGNOFF)

read_liberty $libraries/sg13g2_stdcell_$corner_name.lib
read_liberty $libraries/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(ENGINE_DIR)/replay_engine_$corner_name.lib
read_verilog $run/layout/final.v
link_design pielinen_sre
read_spef $run/parasitics/$corner_name.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------
# Each row: name and the pins whose worst slack it takes.
set points {
  {push_entry            {_16921_/A}}
  {queue_gate_enables    {u_cmd.g_entry*.u_gate.u_cell/GATE}}
  {cmd_ready             {u_cmd.cmd_ready$_DFF_P_/D}}
  {ready_copy            {u_cmd.ready_copy$_DFF_P_/D}}
  {queue_count           {u_cmd.queue_count*$_DFF_P_/D}}
  {write_pointer         {u_cmd.write_pointer*$_DFF_P_/D}}
  {queue_word            {u_cmd.queue*$_DFF_P_/D}}
  {queue_word_bit17      {u_cmd.queue[17]$_DFF_P_/D u_cmd.queue[49]$_DFF_P_/D u_cmd.queue[81]$_DFF_P_/D u_cmd.queue[113]$_DFF_P_/D}}
  {queue_word_bit18      {u_cmd.queue[18]$_DFF_P_/D u_cmd.queue[50]$_DFF_P_/D u_cmd.queue[82]$_DFF_P_/D u_cmd.queue[114]$_DFF_P_/D}}
  {queue_word_bit24      {u_cmd.queue[24]$_DFF_P_/D u_cmd.queue[56]$_DFF_P_/D u_cmd.queue[88]$_DFF_P_/D u_cmd.queue[120]$_DFF_P_/D}}
  {queue_word_bit25      {u_cmd.queue[25]$_DFF_P_/D u_cmd.queue[57]$_DFF_P_/D u_cmd.queue[89]$_DFF_P_/D u_cmd.queue[121]$_DFF_P_/D}}
  {answer_word_select    {_18859_/A}}
  {scheduler_state       {u_scheduler.state*$_DFFE_PP_/D}}
  {capture_end_request   {u_scheduler.capture_end_request$_DFFE_PP_/D}}
  {abort_waiting         {u_result.abort_waiting$_DFFE_PP_/D}}
}

set property [expr {$corner eq "slow" ? "slack_max" : "slack_min"}]
set channel [open $::env(PATHS_OUT) w]
puts $channel "point\tpins\t[expr {$corner eq "slow" ? "setup" : "hold"}]_slack_ns"
foreach point $points {
  lassign $point name patterns
  set pins [get_pins $patterns]
  if {[llength $pins] == 0} {
    error "eco paths: no pin for $name ($patterns)"
  }
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco paths: no path through $name"
  }
  puts $channel [format "%s\t%d\t%.3f" $name [llength $pins] $worst]
}
close $channel
puts "eco paths: [llength $points] points at $corner_name from $run"
