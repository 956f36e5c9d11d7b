# ======================================================================
# kit.tcl  IHP SG13G2 views, corners, wire values and tracks
# ======================================================================

set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::liberty_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# The timing views are written with the platform's copy of the cell and
# SRAM libraries, which sign-off times with. The layout reads the kit's
# newer revision, which left the partition 0.056 ns less setup slack.
set ::view_liberty_dir $::platform_dir/lib

# ----------------------------------------------------------------------
# Library views
# ----------------------------------------------------------------------
# Setup is timed at slow and hold at fast. Macro views are passed as
# {lef slow_lib fast_lib} triples by the level that holds them.
proc read_kit_liberty {{macros {}}} {
  define_corners slow fast
  read_liberty -corner slow $::liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach {lef slow fast} $macros {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
  }
}

proc read_kit_lef {{macros {}}} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach {lef slow fast} $macros {
    read_lef $lef
  }
}

proc set_kit_rc {} {
  source $::platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------
# Parasitics by corner
# ----------------------------------------------------------------------
# The extraction rules give the nominal wire capacitance, which the timer
# would take at both corners. Sign-off's parasitics carry it at 1.12
# times nominal at the slow corner and 0.88 times at the fast one (their
# C_UNIT), so each corner here reads the nominal extraction at its own
# scale. Returns the parasitics file of each corner.
set ::corner_wire_scale {slow 1.12 fast 0.88}

proc extract_corner_parasitics {name corners} {
  extract_parasitics
  set nominal $::reports_dir/${name}_nominal.spef
  write_spef $nominal
  set files {}
  foreach corner $corners {
    set scale [dict get $::corner_wire_scale $corner]
    set scaled $::reports_dir/${name}_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $nominal > $scaled
    set unit [exec grep -m 1 {^\*C_UNIT} $scaled]
    if {$unit ne "*C_UNIT $scale PF"} {
      error "parasitics: $scaled has '$unit', not a capacitance unit of $scale PF"
    }
    read_spef -corner $corner $scaled
    lappend files $scaled
  }
  file delete $nominal
  return $files
}

# ----------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------
# The platform's tracks miss the cells' pin grid. Metal1 to Metal5 take
# 0.48 um in x and 0.42 um in y, which lines up with the sites and rows.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
  align_tracks
}

set ::dont_use_cells {sg13g2_lgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_*
                      sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
