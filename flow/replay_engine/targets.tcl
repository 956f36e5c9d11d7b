# ======================================================================
# targets.tcl  Replay engine floorplan and scan targets
# ======================================================================

set target_utilization   0.58
set target_tolerance     0.02
set target_keepouts      {}
set target_pin_edges {
  south {job_* out_* core_clk rst_n scan_*}
  north {rd_*}
}
set target_macro_orients {}
set target_scan_chains   2
set target_scan_in       scan_in
set target_scan_out      scan_out
set target_scan_enable   scan_en
set target_sync_first    {}
set target_scan_through  {}
set target_signal_layers {Metal2 Metal4}
set target_supply_layer  Metal5

# Settings of setup.tcl that must equal the plan.
set target_settings {
  utilization   0.58
  signal_layers Metal2-Metal4
  supply_layer  Metal5
  scan_chains   2
}
