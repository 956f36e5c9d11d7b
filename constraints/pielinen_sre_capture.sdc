# ======================================================================
# pielinen_sre_capture.sdc  Top-level constraints, scan capture
# ======================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------
# Capture: every lane clock mux passes core_clk. The lane crossings are
# then paths of one clock and keep no exception, so their setup and hold
# are checked in full.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free and timed as a tester input, because the tester
# switches it between the last shift edge and the capture edge and back.
# Its paths reach the scan enables of the flops, the test enables of the
# clock gates and the partitions' scan_en pins. With scan_en free every
# scan flop's functional and scan inputs are both timed here.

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
# The tester drives and strobes every port on core_clk. Capture has no
# port budget of its own, so its delays count from the mean clock
# arrival at the registers, and they follow the tester's capture cycle
# of 40 ns (integration datasheet, section 8.3): the inputs change at
# the capture edge at the earliest and are stable 10 ns after it, and
# the outputs are strobed in a window that opens 10 ns and closes 8 ns
# before the next capture edge, ahead of its clock pulse. An output
# launched by an edge is therefore read 10 ns before the next one
# (-max 10.0), and the value that it replaces was read until 8 ns before
# the launching edge itself (-min 8.0), so the outputs need no hold
# delay in capture.
set tester_edge [at_mean_arrival core_clk]
set lane_inputs [get_ports {lane*_data[*] lane*_frame}]
set test_inputs [delete_from_list [all_inputs] [get_ports {core_clk rx_clk* scan_mode lane*}]]
set_input_delay  {*}$tester_edge -max 10.0 $test_inputs
set_input_delay  {*}$tester_edge -min 0.0  $test_inputs
set_output_delay {*}$tester_edge -max 10.0 [all_outputs]
set_output_delay {*}$tester_edge -min 8.0  [all_outputs]

# The tester holds the lane inputs for 4 ns after the capture edge. Hold
# delay for a hold of 0 ns would break the lane inputs' functional setup.
set_input_delay  {*}$tester_edge -max 10.0 $lane_inputs
set_input_delay  {*}$tester_edge -min 4.0  $lane_inputs
