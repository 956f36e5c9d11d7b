# ======================================================================
# cts.tcl  Replay engine clock tree and timing repair
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_2_place

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------
# The fanout limit of 8 in Liberty binds the tree as well, so clusters
# stay at 8 sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
global_connect

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again once it stands.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
