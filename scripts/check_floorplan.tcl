# ======================================================================
# check_floorplan.tcl  Placed layout against floorplan and scan targets
# ======================================================================
#
# Runs in the layout tool on a saved database:
#   CHECK_DB=placed.odb CHECK_TARGETS=targets.tcl CHECK_SETUP=setup.tcl

set target_scan_through {}
source $::env(CHECK_TARGETS)
source $::env(CHECK_SETUP)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failed 0

proc verdict {item passed text} {
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
  if {!$passed} {
    incr ::failed
  }
}

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc is_physical_only {master} {
  expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}
        || [string match sg13g2_fill_* [$master getName]]
        || [string match sg13g2_decap_* [$master getName]]}
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------
foreach {name value} $target_settings {
  if {![info exists ::$name]} {
    verdict setting 0 "$name is not set by the flow"
  } else {
    verdict setting [expr {[set ::$name] eq $value}] "$name is [set ::$name], planned $value"
  }
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical_only $master]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$cell_area / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $target_tolerance + 1e-9}] \
  [format "%.1f%% of a %.1f x %.1f um core, planned %.0f +- %.0f points" \
     [expr {100 * $utilization}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
     [expr {100 * $target_utilization}] [expr {100 * $target_tolerance}]]

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------
set outside 0
set inside_keepout 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr outside
    continue
  }
  set box [$inst getBBox]
  if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock]} {
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
  foreach keepout $target_keepouts {
    lassign [lmap value $keepout {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr inside_keepout
    }
  }
}
verdict keepouts [expr {$outside == 0 && $inside_keepout == 0}] \
  "$outside cells unplaced or off the core, $inside_keepout in [llength $target_keepouts] keep-out boxes"

# ----------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------
set die [$block getDieArea]
set wrong {}
set unplanned {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned ""
  foreach {edge patterns} $target_pin_edges {
    foreach pattern $patterns {
      if {$planned eq "" && [string match $pattern $name]} {
        set planned $edge
      }
    }
  }
  if {$planned eq ""} {
    lappend unplanned $name
    continue
  }
  incr counted
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on [dict create \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
        west  [expr {[$box xMin] == [$die xMin]}] east  [expr {[$box xMax] == [$die xMax]}]]
      if {![dict get $on $planned]} {
        lappend wrong "$name ([microns [$box xMin]], [microns [$box yMin]])"
      }
    }
  }
}
verdict pin_edges [expr {[llength $wrong] == 0 && [llength $unplanned] == 0}] \
  "$counted pins checked, off their edge: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}], without a plan: [expr {[llength $unplanned] ? [join $unplanned {, }] : {none}}]"

# ----------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------
set macros 0
set misturned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set allowed ""
  foreach {pattern orients} $target_macro_orients {
    if {$allowed eq "" && [string match $pattern [$inst getName]]} {
      set allowed $orients
    }
  }
  if {[$inst getOrient] ni $allowed} {
    lappend misturned "[$inst getName] [$inst getOrient]"
  }
}
verdict macros [expr {[llength $misturned] == 0}] \
  "$macros macros, turned against the plan: [expr {[llength $misturned] ? [join $misturned {, }] : {none}}]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# A chain is followed from its scan input through buffers and inverter
# pairs, as repair leaves them, and through the cells that the targets
# allow (lockup latches), to the scan data pin of each flop in turn,
# until it reaches its scan output. An odd number of inverters on the
# way is a fault.
proc scan_loads {net} {
  set loads {}
  set seen {}
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    lassign $current net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::target_scan_out\\\[*" [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)_} $master kind]} {
        set flip [expr {[string match *inv* $kind] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [list [$output getNet] $flip]
          }
        }
      } else {
        foreach {pattern input output} $::target_scan_through {
          if {[string match $pattern $master] && [[$iterm getMTerm] getName] eq $input
              && [[$inst findITerm $output] getNet] ne "NULL"} {
            lappend todo [list [[$inst findITerm $output] getNet] $inverted]
          }
        }
      }
    }
  }
  return $loads
}

# Spare flops belong to no chain.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[regexp {^spare_\d+_\d+_\w+$} [$inst getName]]} {
    incr spare_flops
  } else {
    dict set scan_flops [$inst getName] 0
  }
}

set chains_ok 1
set lengths {}
set tails {}
for {set chain 0} {$chain < $target_scan_chains} {incr chain} {
  set in_port [$block findBTerm "$target_scan_in\[$chain\]"]
  set out_name "$target_scan_out\[$chain\]"
  if {$in_port eq "NULL" || [$block findBTerm $out_name] eq "NULL"} {
    verdict scan_chain 0 "chain $chain has no $target_scan_in/$target_scan_out port"
    set chains_ok 0
    continue
  }
  set net [$in_port getNet]
  set length 0
  set tail "none"
  set ended ""
  while {$ended eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set ended "branches to [llength $loads] scan loads after [expr {$tail eq {none} ? {the port} : $tail}]"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    if {$inverted} {
      set ended "inverts before [expr {$kind eq {port} ? $object : [$object getName]}]"
      break
    }
    if {$kind eq "port"} {
      set ended [expr {$object eq $out_name ? "ok" : "reaches $object"}]
      break
    }
    set tail [$object getName]
    if {[dict get $scan_flops $tail]} {
      set ended "passes $tail twice"
      break
    }
    dict set scan_flops $tail [expr {$chain + 1}]
    incr length
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      set ended "stops at $tail, whose Q is open"
    }
  }
  set first_stage 0
  foreach pattern $target_sync_first {
    if {[string match $pattern $tail]} {
      set first_stage 1
    }
  }
  set passed [expr {$ended eq "ok" && !$first_stage}]
  verdict scan_chain $passed "chain $chain: $length flops from $target_scan_in\[$chain\] to $out_name, last $tail[expr {$ended eq {ok} ? {} : ", $ended"}][expr {$first_stage ? ", a synchronizer first stage" : ""}]"
  set chains_ok [expr {$chains_ok && $passed}]
  lappend lengths $length
}

set loose [lmap {name chain} $scan_flops {expr {$chain ? [continue] : $name}}]
verdict scan_chains [expr {$chains_ok && [llength $lengths] == $target_scan_chains && [llength $loose] == 0}] \
  "[llength $lengths] of $target_scan_chains chains, [dict size $scan_flops] scan flops and $spare_flops spares, [llength $loose] on no chain[expr {[llength $loose] ? ": [join [lrange $loose 0 4] {, }]" : ""}]"

# The enable must reach every scan flop through a buffer tree, never as
# one net with all of them on it.
set enable_net [[$block findBTerm $target_scan_enable] getNet]
set enable_loads [llength [$enable_net getITerms]]
set unbuffered 0
foreach name [dict keys $scan_flops] {
  if {[[[$block findInst $name] findITerm SCE] getNet] eq $enable_net} {
    incr unbuffered
  }
}
verdict scan_enable [expr {$enable_loads <= 8}] \
  "$target_scan_enable drives $enable_loads pins, $unbuffered scan flops straight from the port"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
lassign $target_signal_layers lowest highest
set top_level [[$tech findLayer $highest] getRoutingLevel]
set set_min [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set set_max [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing_layers [expr {$set_min eq $lowest && $set_max eq $highest}] \
  "signals set to $set_min-$set_max, planned $lowest-$highest"

set high_pins {}
set supply_pins_off 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $target_supply_layer} {
          incr supply_pins_off
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
verdict layer_use [expr {[llength $high_pins] == 0 && $high_wires == 0 && $supply_pins_off == 0}] \
  "signal pins above $highest: [llength $high_pins], signal wires above $highest: $high_wires, supply pin shapes off $target_supply_layer: $supply_pins_off"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if {$failed} {
  puts "check: $failed items failed"
  exit 1
}
puts "check: all items passed"
