# ======================================================================
# replay_engine_func.sdc  Replay engine constraints, functional mode
# ======================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------
create_clock -name core_clk -period 6.667 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, so
# the top sees the same window before and after the tree is built.
set core_edge [at_mean_arrival core_clk]

set data_inputs [get_ports {rst_n job_valid job_data[*] job_abort out_credit
                            rd_valid rd_word[*] scan_en scan_in[*]}]
set data_outputs [all_outputs]

# ----------------------------------------------------------------------
# Job, result and bank read links
# ----------------------------------------------------------------------
# Each input lands on a flop beside its pin and each output leaves a
# flop, so the engine keeps 2.08 ns of the cycle at an input and 2.58 ns
# at an output, and the top has the rest.
set_input_delay  {*}$core_edge -max 4.333 $data_inputs
set_input_delay  {*}$core_edge -min 0.00 $data_inputs
set_output_delay {*}$core_edge -max 3.833 $data_outputs
set_output_delay {*}$core_edge -min 0.00 $data_outputs
