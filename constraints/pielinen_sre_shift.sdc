# ======================================================================
# pielinen_sre_shift.sdc  Top-level constraints, scan shift
# ======================================================================

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------
# Shift: every lane clock mux passes core_clk and every scan flop takes
# its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------
# The tester drives and strobes every port on core_clk at the pin.
set test_inputs [delete_from_list [all_inputs] [get_ports {core_clk rx_clk* scan_mode scan_en}]]
set_input_delay  -clock core_clk -max 10.0 $test_inputs
set_input_delay  -clock core_clk -min 0.0  $test_inputs
set_output_delay -clock core_clk -max 10.0 [all_outputs]
set_output_delay -clock core_clk -min 0.0  [all_outputs]

# ----------------------------------------------------------------------
# Lane inputs
# ----------------------------------------------------------------------
# The shift procedure holds every lane input at 0: in shift each scan
# flop takes its scan input, so a lane pin reaches no flop that shift
# can observe. The tester drives the lane pins only in capture, whose
# constraints time them.
set_case_analysis 0 [get_ports {lane*_data[*] lane*_frame}]
