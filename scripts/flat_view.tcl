# ======================================================================
# flat_view.tcl  Top with its partition netlists, at one corner
# ======================================================================

# One corner a session: with several loaded, a view can take the slow
# corner's delays at the fast one.
set corner      $::env(CHECK_CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries   $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set out_dir     $::env(CHECK_OUT)
file mkdir $out_dir

read_liberty $libraries/sg13g2_stdcell_$corner_name.lib
read_liberty $libraries/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_BLOCK_NETLIST)
link_design $::env(CHECK_TOP)

set blocks [get_cells -filter "ref_name == $::env(CHECK_BLOCK)" *]
if {[llength $blocks] == 0} {
  error "flat view: no instance of $::env(CHECK_BLOCK) in $::env(CHECK_TOP_NETLIST)"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# Each partition's file describes its own nets, so it is read once for
# every instance, under that instance's path.
set parasitics none
if {$::env(CHECK_TOP_SPEF) ne ""} {
  set top_spef   [string map [list @corner@ $corner_name] $::env(CHECK_TOP_SPEF)]
  set block_spef [string map [list @corner@ $corner_name] $::env(CHECK_BLOCK_SPEF)]
  read_spef $top_spef
  foreach block $blocks {
    read_spef -path [get_full_name $block] $block_spef
  }
  set kinds {}
  foreach spef [list $top_spef $block_spef] {
    if {[file exists $spef.kind]} {
      lappend kinds [string trim [read [open $spef.kind]]]
    } else {
      lappend kinds "read from $spef"
    }
  }
  set parasitics "top [lindex $kinds 0], partition [lindex $kinds 1]"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Budgets that count from the mean clock arrival (the capture
# constraints) need the tree to be known as built when they are read.
set ::clock_tree_built $::env(CHECK_TREES)
read_sdc $::env(SDC_FILE)
if {$::env(CHECK_TREES)} {
  set_propagated_clock [all_clocks]
}

set view_note "stage top $::env(CHECK_TOP_STAGE), partition $::env(CHECK_BLOCK_STAGE), parasitics $parasitics,\
clocks [expr {$::env(CHECK_TREES) ? {propagated} : {ideal (a level has no clock tree)}}]"
puts "flat view: [llength $blocks] partitions, corner $corner_name, $view_note"
