# ======================================================================
# abstract.tcl  Partition abstract and timing view of one corner
# ======================================================================

# Each corner's view is written in a session of its own. With several
# corners loaded, every view would take the slow clock-to-output time and
# hide hold misses at the top.
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/lib/kit.tcl

set corner   $::env(CORNER)
set view_dir $::env(ENGINE_VIEWS)
file mkdir $view_dir

read_liberty $::liberty_dir/sg13g2_stdcell_$corner.lib
read_db $::env(ENGINE_DB)
read_sdc $::env(ENGINE_SDC)
set_kit_rc
estimate_parasitics -placement

write_timing_model -library_name replay_engine_$corner $view_dir/replay_engine_$corner.lib
if {[string match slow* $corner]} {
  write_abstract_lef -bloat_occupied_layers $view_dir/replay_engine.lef
}
