# ======================================================================
# route.tcl  ECO 2 routes of one pass, every other wire held
# ======================================================================
#
# Reads ECO_ROUTE_DEF and routes the nets of pass ECO_ROUTE_GROUP in
# ECO_ROUTE_NETS on Metal2 and Metal3 alone. Every other net, the
# routes of earlier passes included, becomes a special net whose wires
# are held as they are, so the router can neither move nor rip them. A
# branch net gets a pin at its tap point on the net that it joins, and
# that net's Metal2 and Metal3 are cut away around it in this session
# alone. The routes are written to ECO_ROUTED_DEF.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_lef
read_lef $::env(ENGINE_DIR)/replay_engine.lef
read_def $::env(ECO_ROUTE_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------
# Nets of this pass and their tap points
# ----------------------------------------------------------------------
# Each line: PASS NET, or PASS BRANCH PARENT LAYER X Y
set route_nets {}
set taps {}
set channel [open $::env(ECO_ROUTE_NETS) r]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line group name parent layer x y
  if {$group != $::env(ECO_ROUTE_GROUP)} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name"
  }
  lappend route_nets $name
  if {$parent ne ""} {
    dict set taps $parent [list $name $layer $x $y]
  }
}
close $channel
if {[llength $route_nets] == 0} {
  error "eco route: pass $::env(ECO_ROUTE_GROUP) has no net"
}

# The window is that of the patch script's reader (TAP_WINDOW). Cuts in
# it stay held, so no new via lands on an old one.
set window 600
set clipped_layers {Metal2 Metal3}

foreach parent [dict keys $taps] {
  lassign [dict get $taps $parent] name layer x y
  set bterm [odb::dbBTerm_create [$block findNet $name] ${name}_tap]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - 100}] [expr {$y - 100}] \
    [expr {$x + 100}] [expr {$y + 100}]
  $bpin setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------
# A rectangle less the window, as up to four rectangles.
proc clip {x1 y1 x2 y2 wx1 wy1 wx2 wy2} {
  if {$x2 <= $wx1 || $x1 >= $wx2 || $y2 <= $wy1 || $y1 >= $wy2} {
    return [list [list $x1 $y1 $x2 $y2]]
  }
  set pieces {}
  if {$x1 < $wx1} { lappend pieces [list $x1 $y1 $wx1 $y2] }
  if {$x2 > $wx2} { lappend pieces [list $wx2 $y1 $x2 $y2] }
  set mx1 [expr {max($x1, $wx1)}]
  set mx2 [expr {min($x2, $wx2)}]
  if {$y1 < $wy1} { lappend pieces [list $mx1 $y1 $mx2 $wy1] }
  if {$y2 > $wy2} { lappend pieces [list $mx1 $wy2 $mx2 $y2] }
  return $pieces
}

proc hold_rect {swire layer x1 y1 x2 y2 cut} {
  if {$cut eq "" || [$layer getName] ni $::clipped_layers} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    return
  }
  foreach piece [clip $x1 $y1 $x2 $y2 {*}$cut] {
    odb::dbSBox_create $swire $layer {*}$piece NONE
  }
}

set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $route_nets [$net getName]] >= 0} {
    continue
  }
  set cut {}
  if {[dict exists $taps [$net getName]]} {
    lassign [dict get $taps [$net getName]] name layer x y
    set cut [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      incr shapes
      if {[$shape isVia]} {
        lassign [$shape getViaXY] vx vy
        set via [$shape getTechVia]
        if {$cut ne "" && $via ne "NULL"} {
          foreach box [$via getBoxes] {
            hold_rect $swire [$box getTechLayer] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}] $cut
          }
        } elseif {$via eq "NULL"} {
          odb::dbSBox_create $swire [$shape getVia] $vx $vy NONE
        } else {
          odb::dbSBox_create $swire $via $vx $vy NONE
        }
      } else {
        hold_rect $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $cut
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: pass $::env(ECO_ROUTE_GROUP), $held nets held with $shapes shapes,\
[llength $route_nets] nets to route, [dict size $taps] taps"

# ----------------------------------------------------------------------
# Routes on Metal2 and Metal3
# ----------------------------------------------------------------------
set_routing_layers -signal Metal2-Metal3
global_route -verbose
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal3 \
  -output_drc $::env(ECO_REPORTS_DIR)/eco2_route_$::env(ECO_ROUTE_GROUP)_drc.rpt -verbose 1

# The held wires served the router only. Some pieces of them are odd
# in size and cannot be written as special wires, and the next step
# takes the routed nets alone.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
  }
}
write_def $::env(ECO_ROUTED_DEF)
