# ======================================================================
# synth.tcl  Synthesis of one level for the layout flow
# ======================================================================
#
# gatesyn tools/synth.tcl TOP OUTDIR SDC RTL...

lassign $argv top out_dir sdc_file
set rtl_files [lrange $argv 3 end]
set threads   [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set kit       $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set macros    [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : {}}]
set boxes     [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : {}}]

file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------
# Library views
# ----------------------------------------------------------------------
# The cell library comes first, since it sets the units. SRAMs and
# hardened partitions follow as macros.
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $macro
}
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef

# Scan twins are swapped in after the floorplan, so synthesis maps plain
# flops only. Clock gates come from the RTL wrapper alone.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_dl* sg13g2_sighold
              sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------
# The sign-off rtl check pairs registers by name, so none is merged,
# dropped for a constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# An always-enabled gate would otherwise be folded into the clock net.
set_dont_touch [get_cells -hierarchical *u_cell -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat

write_netlist $out_dir/1_synth.v
write_register_record $out_dir/1_synth.registers
