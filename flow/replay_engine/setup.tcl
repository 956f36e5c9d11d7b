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

# The partition's first layout at the grade (run 15, on 184 rows) grew
# 10.6% from the synthesized cells with scan twins to the final layout
# (tree, repair, spares and diodes), and its utilization check read
# 62.2% against 58 +- 3. The outline therefore takes that growth: the
# grade's 374,403 um2 want a core of 714,041 um2 at 58%. The width of
# 1993 sites is kept, so the die keeps its width and its pins, and the
# height is 198 rows (966.24 x 756.00 um).
set growth       0.106
set core_margin  {3.78 3.78 4.80 4.80}

set core_sites   1993
set core_rows    198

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
