# ======================================================================
# views.tcl  Top-level abstract LEF and timing view of one corner
# ======================================================================

source [file join [file dirname [info script]] setup.tcl]

set view      $::env(VIEW)
set views_dir $results_dir/views
file mkdir $views_dir

# ----------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------
if {$view eq "lef"} {
  read_kit_lef $macro_views
  read_db $results_dir/6_final.odb
  write_abstract_lef $views_dir/$design.lef
  exit
}

# ----------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------
# Only this corner's libraries are loaded, so each view keeps its own
# clock-to-output times. The constraints come without set_driving_cell,
# which the model would count into every arc.
set corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
set bank_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $view]
read_liberty $view_liberty_dir/sg13g2_stdcell_$corner.lib
read_liberty $view_liberty_dir/${bank_cell}_$bank_corner.lib
read_liberty $engine_dir/${engine_cell}_$corner.lib
read_db $results_dir/6_final.odb
set_kit_rc

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
