# ======================================================================
# replay_engine_shift.sdc  Replay engine constraints, scan shift mode
# ======================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Shift mode holds the scan enable high. The layout flow reads only the
# functional file, where it is left free so that shift paths get hold
# repair at the functional clock.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core_edge [at_mean_arrival core_clk]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------
set_input_delay  {*}$core_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min  0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min  0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------
# They still reach the pin flops, whose capture is a scan test too, so
# they keep the shift budgets of the scan ports.
set_input_delay  {*}$core_edge -max 10.0 [get_ports {rst_n job_valid job_data[*] job_abort
                                                     out_credit rd_valid rd_word[*]}]
set_input_delay  {*}$core_edge -min  0.0 [get_ports {rst_n job_valid job_data[*] job_abort
                                                     out_credit rd_valid rd_word[*]}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {job_credit out_valid out_data[*] rd_req
                                                     rd_bank[*] rd_addr[*]}]
set_output_delay {*}$core_edge -min  0.0 [get_ports {job_credit out_valid out_data[*] rd_req
                                                     rd_bank[*] rd_addr[*]}]
