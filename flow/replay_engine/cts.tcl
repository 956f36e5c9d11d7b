# ======================================================================
# cts.tcl  Replay engine clock tree and timing repair
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_2_place

# Placement and repair give the slack beyond their target back for area
# at every stage, so that the outline fixed at RTL freeze keeps the
# utilization target on the final layout. Without it the final layout
# read 62.2% on that outline (partition run 15).
set_opt_config -spend_slack 1

# ----------------------------------------------------------------------
# Port flops
# ----------------------------------------------------------------------
# Placement pulls port flops toward their logic, up to 900 um from their
# pins. They are moved beside their pins before the tree is built, so
# that the port windows hold only the pin's buffer and the tree reaches
# them at the edges. The long wires move inside, onto whole cycles. Each
# chain's last flop and its scan output buffer go to the scan_out pin in
# the same way.
set moved [place_port_flops {core_clk scan_in* scan_en}]
puts "ports: $moved flops and buffers moved beside their pins"
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The fanout limit of 8 in Liberty binds the tree too, so no leaf buffer
# drives more than 8 sinks. A leaf of 8 sinks within 60 um needs no more
# than sg13g2_buf_2, which saves 5,600 um2 against the sg13g2_buf_4 that
# the builder picks. The skew bound keeps the builder from
# spending skew on timing, since the top balances four copies on the
# latency of one.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15 \
  -sink_clustering_buffer sg13g2_buf_2
global_connect

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
# Both corners are repaired in one pass. A hold margin of 0.03 ns was
# used up by sign-off's extraction on this kit, so 0.06 ns is kept.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.06
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_clock_latency -scenes slow > $reports_dir/4_cts.latency
report_clock_latency -scenes fast >> $reports_dir/4_cts.latency
