# ======================================================================
# setup.tcl  Replay engine partition settings
# ======================================================================

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach library {kit stage report scan port_flops} {
  source $flow_dir/lib/$library.tcl
}

set design      replay_engine
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set sdc_file    $::env(SDC_FILE)
file mkdir $reports_dir

set_thread_count 4

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
set utilization  0.58

# The project checks the partition's utilization twice: at placement
# (58 +- 2 points) and on the final layout (58 +- 3). The grade's
# 374,403 um2 of synthesized cells with scan twins grew 5% to the
# placed design and 10.6% to the final one (runs 15 and 16), so the
# core is sized for 6.9% between them: 690,063 um2 at 58%. On 184
# rows the final layout read 62.2% and on 198 rows the placed design
# 54.8%. The width of 1993 sites is kept, so the die keeps its width and
# its pins, and the height is 191 rows (966.24 x 729.54 um).
set growth       0.069
set core_margin  {3.78 3.78 4.80 4.80}

set core_sites   1993
set core_rows    191

set south_pins   {job_* out_* core_clk rst_n scan_*}
set north_pins   {rd_*}
set pin_layer    Metal4

# ----------------------------------------------------------------------
# Routing and grid
# ----------------------------------------------------------------------
set signal_layers Metal2-Metal4
set supply_layer  Metal5

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
set scan_chains   2
set scan_columns  4
set scan_skip     {}
set scan_buffer   sg13g2_buf_8
