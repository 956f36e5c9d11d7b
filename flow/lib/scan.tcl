# ======================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ======================================================================

set ::scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------
# Replaces every flop by its scan twin, keeping its name and nets, and
# ties the twin's scan enable to the enable port. Instances that match a
# pattern of skip (synchronizer first stages) stay plain, as do those
# named in plain, which get a scan mux instead. It runs before the grid,
# whose global connection then joins the twins' supply pins.
proc scan_swap {enable_port {skip {}} {plain {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
      continue
    }
    set name [$inst getName]
    set kept [expr {$name in $plain}]
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }

    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] ${name}__scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
  }
  return $swapped
}

# Mux scan flops
# A flop named in names keeps its plain cell, and a mux ahead of its D
# pin takes the scan input (A1) while the enable is high. The plain
# flop's clock-to-output is about 0.07 ns shorter at the slow corner
# than its scan twin's, which the link outputs need.
proc scan_mux_insert {names enable_port mux_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL" || [$flop findITerm D] eq "NULL"} {
      error "scan: no plain flop $name for a scan mux"
    }
    set data [$flop findITerm D]
    set mux [odb::dbInst_create $block [$db findMaster $mux_cell] ${name}__scan_mux]
    set net [odb::dbNet_create $block ${name}__scan_d]
    [$mux findITerm A0] connect [$data getNet]
    [$mux findITerm S] connect $enable
    [$mux findITerm X] connect $net
    $data disconnect
    $data connect $net
  }
  return [llength $names]
}

# The pin that takes a flop's scan input: its own SCD, or A1 of the mux
# ahead of a plain flop. Empty for a flop outside scan.
proc scan_input {inst} {
  set pin [$inst findITerm SCD]
  if {$pin ne "NULL"} {
    return $pin
  }
  set mux [[ord::get_db_block] findInst [$inst getName]__scan_mux]
  if {$mux ne "NULL"} {
    return [$mux findITerm A1]
  }
  return ""
}

# ----------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------
# Orders flops in a serpentine of upright columns from west to east. An
# even number of columns starts and ends each chain on the south edge,
# next to its scan pins.
proc scan_order {flops columns} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [$flop getLocation] 0]
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [expr {[tcl::mathfunc::max {*}$xs] + 1}]
  set step [expr {double($east - $west) / $columns}]

  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {int(($x - $west) / $step)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height [$flop getName] $flop]
  }
  set keyed [lsort -dictionary -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 3}]
}

# Connects one ordered list of flops from scan_in to scan_out. The
# scan output gets a buffer of its own, and whatever tied it low before
# is removed.
proc scan_stitch_chain {flops in_port out_port buffer} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set previous [[$block findBTerm $in_port] getNet]
  foreach flop $flops {
    [scan_input $flop] connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$flop getName]__scan_q"]
    }
    set previous [$q getNet]
  }

  set port [$block findBTerm $out_port]
  set out_net [$port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        set others 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            incr others
          }
        }
        if {$others == 0} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  if {[llength [$out_net getBTerms]] > 1} {
    $port disconnect
    set out_net [odb::dbNet_create $block "${out_port}__scan"]
    $port connect $out_net
  }

  set tail [odb::dbInst_create $block [$db findMaster $buffer] "scan_out_buffer_[string map {[ _ ] {}} $out_port]"]
  [$tail findITerm A] connect $previous
  [$tail findITerm X] connect $out_net
  lassign [[lindex $flops end] getLocation] x y
  $tail setLocation $x $y
  $tail setPlacementStatus PLACED
}

# Picks the flop that ends the chain at out_port: the one nearest its
# pin whose output has a single load, outside fixed. Flops named in
# fixed are moved to pins of their own later.
proc scan_tail {flops out_port fixed} {
  lassign [[[ord::get_db_block] findBTerm $out_port] getFirstPinLocation] found pin_x pin_y
  set tail ""
  foreach flop $flops {
    if {[$flop getName] in $fixed} {
      continue
    }
    set loads 0
    set net [[$flop findITerm Q] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads != 1} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$tail eq "" || $distance < $best} {
      set tail $flop
      set best $distance
    }
  }
  if {$tail eq ""} {
    error "scan: no flop can end the chain at $out_port"
  }
  return $tail
}

# Splits the scan flops by x into equal chains, orders each by location
# and stitches it between scan_in[c] and scan_out[c]. The last flop of
# each chain is taken first, from all flops, so that it stands near its
# scan_out pin, and the chains keep their lengths.
proc scan_stitch {chains in_base out_base columns buffer {fixed {}}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_input $inst] ne ""} {
      lappend flops [list [lindex [$inst getLocation] 0] [$inst getName] $inst]
    }
  }
  set flops [lsort -integer -index 0 [lsort -dictionary -index 1 $flops]]
  set total [llength $flops]

  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set tail [scan_tail [lmap entry $flops {lindex $entry 2}] "${out_base}\[$chain\]" $fixed]
    lappend tails $tail
    set flops [lsearch -all -inline -not -index 1 -exact $flops [$tail getName]]
  }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains - $chain}]
    set last [expr {($chain + 1) * $total / $chains - $chain - 2}]
    set members [lmap entry [lrange $flops $first $last] {lindex $entry 2}]
    set ordered [concat [scan_order $members $columns] [list [lindex $tails $chain]]]
    scan_stitch_chain $ordered "${in_base}\[$chain\]" "${out_base}\[$chain\]" $buffer
    lappend lengths [llength $ordered]
  }
  return $lengths
}
