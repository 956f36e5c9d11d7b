# ======================================================================
# load.tcl  ECO 2 patched DEF into a database
# ======================================================================

source [file join [file dirname [info script]] .. pielinen_sre setup.tcl]

read_kit_lef $macro_views
read_def $::env(ECO_DEF)
write_db $results_dir/6_eco.odb
