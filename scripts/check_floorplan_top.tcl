# ======================================================================
# check_floorplan_top.tcl  Top-level banks, channels, pins and layers
# ======================================================================
#
# Runs in the layout tool on a saved database:
#   CHECK_DB=placed.odb CHECK_SETUP=flow/pielinen_sre/setup.tcl

source $::env(CHECK_SETUP)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failed 0

proc verdict {item passed text} {
  puts [format "%-4s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
  if {!$passed} {
    incr ::failed
  }
}

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

# ----------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------
# Bank t stands t-th from the west. Even banks face east and odd banks
# west, each pair across one pin channel, with every signal pin on the
# edge that faces it.
set banks [instances_by_index $bank_cell]
verdict bank_count [expr {[llength $banks] == $bank_count}] "[llength $banks] banks, planned $bank_count"

set west_edge -1
set ordered 1
foreach bank $banks {
  set x [microns [[$bank getBBox] xMin]]
  if {$x <= $west_edge} {
    set ordered 0
  }
  set west_edge $x
}
verdict bank_order $ordered "banks stand west to east in track order"

set track 0
foreach bank $banks {
  lassign [box_um [$bank getBBox]] x1 y1 x2 y2
  set facing [expr {$track % 2 ? "west" : "east"}]
  set planned [expr {$track % 2 ? "MXR90" : "R90"}]
  set edge [expr {$facing eq "east" ? $x2 : $x1}]
  set off_edge 0
  foreach iterm [$bank getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
    if {abs(($px1 + $px2) / 2 - $edge) > 1.0} {
      incr off_edge
    }
  }
  verdict bank_facing [expr {[$bank getOrient] eq $planned && $off_edge == 0}] \
    "[$bank getName] is [$bank getOrient], planned $planned, $off_edge signal pins off its $facing edge"
  incr track
}

foreach {even odd} $banks {
  set channel [expr {[microns [[$odd getBBox] xMin]] - [microns [[$even getBBox] xMax]]}]
  verdict pin_channel [expr {abs($channel - $bank_pin_channel) <= 1.0}] \
    [format "%s and %s face a %.2f um channel, planned %.0f um" [$even getName] [$odd getName] \
      $channel $bank_pin_channel]
}

# ----------------------------------------------------------------------
# Partition channels
# ----------------------------------------------------------------------
set engines [instances_by_index $engine_cell]
foreach west [lrange $engines 0 end-1] east [lrange $engines 1 end] {
  set channel [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]
  verdict engine_channel [expr {$channel > 0 && $channel <= $engine_channel + 1e-6}] \
    [format "%s to %s: %.2f um, at most %.0f um" [$west getName] [$east getName] $channel $engine_channel]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Every signal pin is on the south edge. West to east the four lane
# groups come first, each with its clock in the middle, then the clock,
# reset and links, and last the scan controls and every chain's ports.
set planned {}
foreach lane {0 1 2 3} {
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend planned "lane${lane}_data\[$bit\]"
  }
  lappend planned rx_clk$lane
  for {set bit 12} {$bit < 24} {incr bit} {
    lappend planned "lane${lane}_data\[$bit\]"
  }
  lappend planned lane${lane}_frame
}
lappend planned core_clk rst_n cmd_valid
for {set bit 0} {$bit < 32} {incr bit} {
  lappend planned "cmd_data\[$bit\]"
}
lappend planned cmd_ready res_valid
for {set bit 0} {$bit < 32} {incr bit} {
  lappend planned "res_data\[$bit\]"
}
lappend planned res_ready scan_mode scan_en
for {set chain 0} {$chain < 12} {incr chain} {
  lappend planned "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set south_edge [microns [[$block getDieArea] yMin]]
set placed {}
set off_south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {abs([microns [$box yMin]] - $south_edge) > 0.01} {
    lappend off_south [$bterm getName]
  }
  lappend placed [list [microns [$box xMin]] [$bterm getName]]
}
set order [lmap entry [lsort -real -index 0 $placed] {lindex $entry 1}]
verdict pin_edge [expr {[llength $off_south] == 0}] \
  "[llength $off_south] signal pins off the south edge[expr {[llength $off_south] ? ": [lrange $off_south 0 4]" : ""}]"

set first_wrong ""
foreach got $order want $planned {
  if {$got ne $want} {
    set first_wrong "$got where $want is planned"
    break
  }
}
verdict pin_order [expr {$first_wrong eq ""}] \
  "[llength $order] pins west to east[expr {$first_wrong ne "" ? ", first out of order: $first_wrong" : " in the planned order"}]"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
# Signals stay on Metal5 and below. Pins, wires and the router's layer
# range are all held to that.
lassign [split $signal_layers -] lowest highest
set top_level [[$tech findLayer $highest] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
set router_top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing_layers [expr {$high_pins == 0 && $high_wires == 0 && $router_top eq $highest}] \
  "signal pins above $highest: $high_pins, signal wires above it: $high_wires, router's top layer $router_top"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if {$failed} {
  puts "check: $failed top-level floorplan items fail"
  exit 1
}
puts "check: top-level floorplan items pass"
