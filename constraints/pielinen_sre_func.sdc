# ======================================================================
# pielinen_sre_func.sdc  Top-level constraints, functional mode
# ======================================================================

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------
set core_period 6.667
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------
# rx_clk0 to rx_clk3
# ----------------------------------------------------------------------
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 12.5 [get_ports rx_clk$lane]
}
set_clock_uncertainty -setup 0.40 [get_clocks rx_clk*]
set_clock_uncertainty -hold  0.05 [get_clocks rx_clk*]

# ----------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------
# Functional clocking: each lane clock mux passes its own rx clock.
set_case_analysis 0 [get_ports scan_mode]

# The clock network search ignores that constant and would hang core_clk
# on the lane flops too, so the mux's core_clk arc is cut as well.
set_disable_timing -from A1 -to X [get_cells *u_clock_mux.u_cell]

# Shift enable is low in functional operation. Shift paths get their
# hold repair in the shift and capture modes.
set_case_analysis 0 [get_ports scan_en]

# The lockup latch at the end of each top chain hands the last core bit
# to the first lane flop's scan input. That path carries data only in
# shift, where both run on core_clk, so here it is bounded like the lane
# crossings.
set lane_scan_inputs [get_pins -quiet -of_objects [all_registers -clock [get_clocks rx_clk*]] \
                        -filter "name == SCD"]
if {[llength $lane_scan_inputs] > 0} {
  set_max_delay 6.5 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_scan_inputs
  set_false_path -hold -from [get_clocks core_clk] -to $lane_scan_inputs
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane${lane}_data[*] lane${lane}_frame"]
  set_input_delay -clock rx_clk$lane -max 6.5 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 2.0 $lane_inputs
}

# ----------------------------------------------------------------------
# Command link, result link and reset
# ----------------------------------------------------------------------
set core_inputs  [get_ports {rst_n cmd_valid cmd_data[*] res_ready}]
set core_outputs [get_ports {cmd_ready res_valid res_data[*]}]
# The format controller runs on core_clk, so its budgets are shares of
# the period: 45.0% at the inputs and 50.4% at the outputs.
set_input_delay  -clock core_clk -max [expr {0.450 * $core_period}] $core_inputs
set_input_delay  -clock core_clk -min 0.0  $core_inputs
set_output_delay -clock core_clk -max [expr {0.504 * $core_period}] $core_outputs
set_output_delay -clock core_clk -min 0.0  $core_outputs

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------
# No transfer crosses them in functional operation, so they get no
# budget beyond the edge itself. The shift constraints time them.
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  -clock core_clk 0.0 $scan_inputs
set_output_delay -clock core_clk 0.0 $scan_outputs

# The top's own chains end on lane flops, whose outputs reach scan_out
# in every mode. Those outputs are read only in shift, where the lane
# flops run on core_clk, so the lane clocks are cut from them.
set_false_path -from [get_clocks rx_clk*] -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Sample bank reads
# ----------------------------------------------------------------------
# A bank read is given two cycles, because the macro's read access is
# longer than the period. The macro is not accessed in the cycle after a
# read, so DOUT holds until its register loads at the end of that cycle.
# The assertions in sample_bank (no_access_after_read,
# dout_load_after_read) and bank_crossbar (no_back_to_back_read) make
# this true in every bench run. Each macro's DOUT registers are found
# from its DOUT pins.
foreach macro [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *] {
  set macro_clock    [get_pins -of_objects $macro -filter "name == A_CLK"]
  set dout_registers [get_fanout -from [get_pins -of_objects $macro -filter "name =~ A_DOUT*"] \
                        -endpoints_only -flat]
  set_multicycle_path 2 -setup -from $macro_clock -to $dout_registers
  set_multicycle_path 1 -hold  -from $macro_clock -to $dout_registers
}

# ----------------------------------------------------------------------
# Lane crossings
# ----------------------------------------------------------------------
# Gray pointers, the lane reset request and its status cross through
# sync_2ff, whose first stage is named stage1. The source flops are
# found from those stages.
set sync_inputs  [get_pins -of_objects [get_cells *.stage1*] -filter "name == D"]
set sync_sources [get_fanin -to $sync_inputs -startpoints_only -only_cells -flat]

# The FIFO words are rx-domain flops that the core domain reads through
# the read mux, once the synchronized write pointer shows them stable.
# Their ends are the core flops reached from an rx flop, other than the
# synchronizers.
set rx_registers [all_registers -clock [get_clocks rx_clk*]]
set rx_outputs   [get_pins -of_objects $rx_registers -filter "direction == output"]
set core_ends    [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -data_pins] {
  dict set core_ends [get_full_name $pin] 1
}
foreach pin $sync_inputs {
  dict unset core_ends [get_full_name $pin]
}
set word_ends {}
foreach pin [get_fanout -from $rx_outputs -endpoints_only -flat] {
  if {[dict exists $core_ends [get_full_name $pin]]} {
    lappend word_ends $pin
  }
}
set rx_cells [dict create]
foreach cell $rx_registers {
  dict set rx_cells [get_full_name $cell] 1
}
set word_sources {}
foreach cell [get_fanin -to $word_ends -startpoints_only -only_cells -flat] {
  if {[dict exists $rx_cells [get_full_name $cell]]} {
    lappend word_sources $cell
  }
}

# Both kinds of crossing are asynchronous. Their delay is bounded within
# one core period less margin, from source flop to destination pin
# without clock latency, and hold does not apply.
set_max_delay 6.5 -ignore_clock_latency -from $sync_sources -to $sync_inputs
set_false_path -hold -from $sync_sources -to $sync_inputs
set_max_delay 6.5 -ignore_clock_latency -from $word_sources -to $word_ends
set_false_path -hold -from $word_sources -to $word_ends
