# ======================================================================
# stage.tcl  Loading and saving flow stages
# ======================================================================

# Each stage leaves NAME.odb for the next one, NAME.def for the open
# tools and sign-off, and NAME.v for equivalence and simulation.
proc save_stage {name} {
  write_db      $::results_dir/$name.odb
  write_def     $::results_dir/$name.def
  write_verilog $::results_dir/$name.v
}

proc load_stage {name {macros {}}} {
  read_kit_liberty $macros
  read_db $::results_dir/$name.odb
  read_constraints $::sdc_file
  set_kit_rc
  set_dont_use $::dont_use_cells
}

# A constraint that names nothing is only a warning to the timer. The
# flow stops on it, so a renamed port or register cannot drop a budget.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $message"
  }
  set allowed {}
  if {[info exists ::env(SDC_WARNINGS_ALLOWED)]} {
    set allowed $::env(SDC_WARNINGS_ALLOWED)
  }
  set warnings 0
  foreach {line id} [regexp -all -inline -line {^\[WARNING (STA-[0-9]+)\].*$} $text] {
    if {$id ni $allowed} {
      incr warnings
    }
  }
  if {$warnings} {
    error "constraints: $sdc gave $warnings warnings"
  }
}
