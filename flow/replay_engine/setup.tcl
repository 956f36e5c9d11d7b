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
set growth       0.03
set core_margin  {3.78 3.78 4.80 4.80}

# The outline is fixed at the 150 MHz grade's RTL freeze: its first
# synthesis gave 374,403 um2 of cells with scan twins, which wants a
# core of 664,889 um2 at 58% with the growth above. The width of 1993
# sites is kept, so that the die and its pins keep their width, and the
# height is 184 rows (966.24 x 703.08 um). The project checks the
# utilization at placement (58 +- 2 points) and on the final layout
# (58 +- 3), which the clock tree and the repairs hold to 61% only with
# the slack beyond their targets given back for area (cts.tcl).
set core_sites   1993
set core_rows    184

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
