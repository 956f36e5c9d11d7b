# ======================================================================
# setup.tcl  Top-level settings and views
# ======================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library {kit stage report scan top_floorplan top_scan top_clock top_modes top_route} {
  source $flow_dir/lib/$library.tcl
}

set design      pielinen_sre
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set sdc_file    $::env(SDC_FILE)
file mkdir $reports_dir

set_thread_count 4

# ----------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------
# The engine views are those written from the placed partition, one
# Liberty file per corner.
set bank_cell   RM_IHPSG13_1P_512x64_c2_bm_bist
set engine_cell replay_engine
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set engine_dir  $::env(ENGINE_DIR)

set macro_views [list \
  $sram_dir/lef/$bank_cell.lef \
  $sram_dir/lib/${bank_cell}_slow_1p08V_125C.lib \
  $sram_dir/lib/${bank_cell}_fast_1p32V_m55C.lib \
  $engine_dir/$engine_cell.lef \
  $engine_dir/${engine_cell}_slow_1p08V_125C.lib \
  $engine_dir/${engine_cell}_fast_1p32V_m40C.lib]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set south_band       180.0
set crossbar_band    170.0
set north_margin     25.0
set bank_side_margin 24.0
set engine_side_margin 30.0
set bank_pin_channel 100.0
set bank_back_gap    10.0
set engine_channel   30.0
set bank_halo        5.0
set engine_halo      5.0
set bank_count       16

set port_strip_height 40.0
set port_strip_margin 40.0

set pin_layer        Metal2
set pin_pitch        4.80
set scan_pin_gap     4

# ----------------------------------------------------------------------
# Routing and grid
# ----------------------------------------------------------------------
set signal_layers    Metal2-Metal5
set grid_pitch       50.40
set grid_width       4.00

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# First synchronizer stages stay plain, so no chain can end on one.
# Chains 0 to 7 belong to the engines, 8 to 11 to the top.
set scan_skip        {*.stage1*}
set scan_first_chain 8
set scan_chains      4
set scan_columns     4
set scan_buffer      sg13g2_buf_2
set scan_lockup      sg13g2_dllrq_1
set scan_tie         sg13g2_tiehi
set scan_mux         sg13g2_mux2_1
set link_launch_flop sg13g2_dfrbpq_2

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set place_density    0.55

# ----------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------
set cts_root_buffer      sg13g2_buf_16
set cts_buffers          {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_diameter 60
set cts_max_skew         0.3
set bank_clock_lead      1.0
set port_clock_buffer    sg13g2_buf_8
# The result link leaves 3.06 ns from the pin's clock edge to res_data,
# and the port flop's clock-to-output with its buffer takes about
# 0.5 ns, so the port flops must be clocked by about 2.4 ns with the 5%
# late derate, and within 0.5 ns of the core registers' mean. The branch
# is trimmed at the end of the tree stage to port_skew_goal. Sign-off
# read the port skew 0.005 ns below the tree stage's figure on layout
# T31 and 0.017 ns above it on T33, so the goal keeps 0.05 ns of room.
set port_clock_lead      0.45
set port_clock_early     0.35
set port_clock_tolerance 0.02
set port_pad_buffer      sg13g2_buf_2
set port_pad_slow_buffer sg13g2_buf_4
set port_pad_delay       0.105
set port_swap_delay      0.022
set port_skew_goal       0.45
set port_trim_tolerance  0.008
set port_trim_rounds     4
set link_output_buffer   sg13g2_buf_16
set clock_fanout         8
set engine_clock_target  1.0
set bank_clock_buffer    sg13g2_buf_8
set test_modes           {shift capture}
set setup_margin         0.05
set hold_margin          0.08

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
set partition_inset  2.0
set partition_blocked_layers {Metal2 Metal3 Metal4}
set antenna_cell     sg13g2_antennanp
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The bank pin channels and the crossbar band need every track of
# Metal2 to Metal5, so the usual reserve for the detailed router is kept
# on Metal2 in the south band and the partition row alone.
set layer_adjustment {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set logic_adjustment {Metal2 0.2}
