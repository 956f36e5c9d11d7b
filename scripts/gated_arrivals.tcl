# ======================================================================
# gated_arrivals.tcl  Clock arrival of each gated group against the mean
# ======================================================================

set level $::env(LEVEL)
source [file join [file dirname [info script]] .. flow $level setup.tcl]
source [file join [file dirname [info script]] .. flow lib top_clock.tcl]

set stage $::env(STAGE)
if {$level eq "pielinen_sre"} {
  load_stage $stage $macro_views
} else {
  load_stage $stage
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_corner_parasitics gated_${stage} {slow fast}

# Flops below a net, through buffers and inverters only
proc sinks_below {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
                  && ![string match *lgcp* $master]} {
          lappend flops [get_pins [$inst getName]/CLK]
        }
      }
    }
    set nets $next
  }
  return $flops
}

set core_pins [all_registers -clock core_clk -clock_pins]
set means [dict create]
foreach scene {slow fast} {
  dict set means $scene [mean_arrival $core_pins $scene]
}

set channel [open $::env(OUT_FILE) w]
puts $channel [join {gate flops slow_ns fast_ns slow_offset_ns fast_offset_ns} \t]
puts $channel [join [list all_core_clk [llength $core_pins] \
  [format %.3f [dict get $means slow]] [format %.3f [dict get $means fast]] 0.000 0.000] \t]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set pins [sinks_below [$output getNet]]
  if {[llength $pins] == 0} {
    puts $channel [join [list [$inst getName] 0 - - - -] \t]
    continue
  }
  set row [list [$inst getName] [llength $pins]]
  set offsets {}
  foreach scene {slow fast} {
    set mean [mean_arrival $pins $scene]
    lappend row [format %.3f $mean]
    lappend offsets [format %+.3f [expr {$mean - [dict get $means $scene]}]]
  }
  puts $channel [join [concat $row $offsets] \t]
}
close $channel
puts "gated arrivals: $::env(OUT_FILE)"
