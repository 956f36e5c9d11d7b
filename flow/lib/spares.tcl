# ======================================================================
# spares.tcl  Spare cell groups for metal-only changes
# ======================================================================

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------
# Every group holds the same gates and one scan flop, named
# spare_ROW_COLUMN_KIND. No tie net drives more than 8 pins, which is
# the Liberty fanout limit, so repair has no reason to buffer one. A tie
# net takes its cell's name with _net added, because a net and a cell of
# one name stop the netlist readers of sign-off.
set ::spare_cells {
  inv0   sg13g2_inv_2
  inv1   sg13g2_inv_2
  nand   sg13g2_nand2_1
  nor    sg13g2_nor2_1
  mux    sg13g2_mux2_1
  aoi    sg13g2_a21oi_1
  buf    sg13g2_buf_2
  flop   sg13g2_sdfrbpq_1
  tielo0 sg13g2_tielo
  tielo1 sg13g2_tielo
  tiehi  sg13g2_tiehi
}

set ::spare_ties {
  tielo0 {inv0/A inv1/A nand/A nand/B nor/A nor/B buf/A mux/S}
  tielo1 {mux/A0 mux/A1 aoi/A1 aoi/A2 aoi/B1 flop/D flop/SCD flop/SCE}
  tiehi  {flop/RESET_B}
}

# Cells of a group stand in rows no wider than the flop, so that a group
# also fits in a partition channel.
set ::spare_group_width 16.8

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Creates one group centred on x y (um), its flop clocked from
# clock_net, for detailed placement to legalize. Returns its cells.
proc place_spare_group {row column x y clock_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix spare_${row}_${column}

  foreach {kind master_name} $::spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set cells($kind) [odb::dbInst_create $block $master ${prefix}_$kind]
  }

  foreach {tie pins} $::spare_ties {
    set net [odb::dbNet_create $block ${prefix}_${tie}_net]
    foreach iterm [$cells($tie) getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin $pins {
      lassign [split $pin /] kind name
      [$cells($kind) findITerm $name] connect $net
    }
  }
  [$cells(flop) findITerm CLK] connect $clock_net

  # Rows of cells, centred on the grid point
  set limit [expr {int(round($::spare_group_width * $dbu))}]
  set rows {}
  set line {}
  set width 0
  foreach {kind master_name} $::spare_cells {
    set cell_width [[$cells($kind) getMaster] getWidth]
    if {$width > 0 && $width + $cell_width > $limit} {
      lappend rows [list $width $line]
      set line {}
      set width 0
    }
    lappend line $cells($kind)
    incr width $cell_width
  }
  lappend rows [list $width $line]

  set height [[$cells(flop) getMaster] getHeight]
  set bottom [expr {int(round($y * $dbu)) - [llength $rows] * $height / 2}]
  foreach entry $rows {
    lassign $entry width line
    set left [expr {int(round($x * $dbu)) - $width / 2}]
    foreach cell $line {
      $cell setLocation $left $bottom
      $cell setPlacementStatus PLACED
      incr left [[$cell getMaster] getWidth]
    }
    incr bottom $height
  }
  return [lmap {kind master_name} $::spare_cells {set cells($kind)}]
}

# Places a group at every point of a list of {row column x y}, then
# keeps the gates, the ties and the tie nets from repair. The flops stay
# free, because the tree builder cannot hang a dont_touch sink.
proc place_spares {points clock_net} {
  set count 0
  foreach point $points {
    lassign $point row column x y
    incr count [llength [place_spare_group $row $column $x $y $clock_net]]
  }
  set_dont_touch [get_cells spare_*]
  unset_dont_touch [get_cells spare_*_flop]
  set_dont_touch [get_nets spare_*_net]
  puts "spares: [llength $points] groups, $count cells, [llength [get_cells spare_*_flop]] flops on [$clock_net getName]"
  return $count
}

# ----------------------------------------------------------------------
# Picture marks
# ----------------------------------------------------------------------
# The viewer has no highlight without its window, so each group is
# outlined in cyan on the saved image of area (um), and drawn at
# least 8 pixels across so that it shows on the top's picture too.
proc mark_spare_groups {image area} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  lassign $area x0 y0 x1 y1
  lassign [exec identify -format "%w %h" $image] width height
  set x_pixels [expr {$width / ($x1 - $x0)}]
  set y_pixels [expr {$height / ($y1 - $y0)}]

  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_\w+$} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] left bottom right top
      set edges [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
                      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
    }
    dict set groups $group $edges
  }

  set marks {}
  dict for {group edges} $groups {
    lassign $edges left bottom right top
    set centre_x [expr {(($left + $right) / 2.0 / $scale - $x0) * $x_pixels}]
    set centre_y [expr {$height - (($bottom + $top) / 2.0 / $scale - $y0) * $y_pixels}]
    set half_x [expr {max(4.0, ($right - $left) / 2.0 / $scale * $x_pixels + 2)}]
    set half_y [expr {max(4.0, ($top - $bottom) / 2.0 / $scale * $y_pixels + 2)}]
    lappend marks [format "rectangle %.1f,%.1f %.1f,%.1f" [expr {$centre_x - $half_x}] \
      [expr {$centre_y - $half_y}] [expr {$centre_x + $half_x}] [expr {$centre_y + $half_y}]]
  }
  if {[llength $marks]} {
    exec convert $image -fill none -stroke cyan -strokewidth 2 -draw [join $marks " "] $image
  }
  return [llength $marks]
}
