# ======================================================================
# spares.tcl  Spare cell groups for metal-only changes
# ======================================================================

# ----------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------
# Every group holds the same gates and one scan flop, named
# spare_ROW_COLUMN_KIND. No tie net drives more than 8 pins, which is
# the Liberty fanout limit, so repair has no reason to buffer one.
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
    set net [odb::dbNet_create $block ${prefix}_$tie]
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
  set_dont_touch [get_nets spare_*_tie*]
  puts "spares: [llength $points] groups, $count cells, [llength [get_cells spare_*_flop]] flops on [$clock_net getName]"
  return $count
}

