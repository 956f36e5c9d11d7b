# ======================================================================
# abstract.tcl  Replay engine abstract LEF and timing views
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage     $::env(ABSTRACT_STAGE)
set view      $::env(ABSTRACT_VIEW)
set views_dir $::env(ABSTRACT_DIR)
file mkdir $views_dir

# ----------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------
if {$view eq "lef"} {
  read_kit_lef
  read_db $results_dir/$stage.odb
  write_abstract_lef $views_dir/$design.lef
  exit
}

# ----------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------
# Only this corner's library is loaded. With several corners in the
# session the fast view takes the slow clock-to-output and hides hold
# misses at the top. The constraints come without set_driving_cell,
# which the model would count into every arc.
set corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
read_liberty $view_liberty_dir/sg13g2_stdcell_$corner.lib
read_db $results_dir/$stage.odb
set_kit_rc

# A placed stage has an ideal clock and estimated wires.
set placed [string match 3_* $stage]
set ::clock_tree_built [expr {!$placed}]
read_constraints $sdc_file
if {$placed} {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
}

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
