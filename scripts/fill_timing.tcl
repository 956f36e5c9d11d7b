# ======================================================================
# fill_timing.tcl  Slack by endpoint and wire capacitance with GDS fill
# ======================================================================
#
# Runs as a layout step on a level's 6_final.odb, with FILL_LEVEL,
# FILL_CORNER (slow or fast) and FILL_GDS beside the flow's variables.

set level  $::env(FILL_LEVEL)
set corner $::env(FILL_CORNER)
set fill_gds [file normalize $::env(FILL_GDS)]
source [file join [file dirname [info script]] .. flow $level setup.tcl]

# ----------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------
# Setup is read at slow and hold at fast, as in the flow's reports.
set corner_views {
  slow {1 sg13g2_stdcell_slow_1p08V_125C.lib max}
  fast {2 sg13g2_stdcell_fast_1p32V_m40C.lib min}
}
if {![dict exists $corner_views $corner]} {
  error "fill timing: no corner $corner"
}
lassign [dict get $corner_views $corner] view_index stdcell_lib path_delay
if {![info exists macro_views]} {
  set macro_views {}
}

define_corners $corner
read_liberty -corner $corner $liberty_dir/$stdcell_lib
foreach {lef slow fast} $macro_views {
  read_liberty -corner $corner [lindex [list $lef $slow $fast] $view_index]
}
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_kit_rc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Fill shapes
# ----------------------------------------------------------------------
# The fill of the top cell alone is read, by the platform's layer map.
# Fill in the instances is left to the level that owns it.
set map_file $platform_dir/sg13g2.map
set shape_file $reports_dir/fill_timing_shapes.txt
set python_code {
import sys
import pya

gds, cell_name, map_file, out_file = sys.argv[1:5]
layout = pya.Layout()
layout.read(gds)
cell = layout.cell(cell_name)
if cell is None:
    sys.exit(f"no cell {cell_name} in {gds}")
with open(map_file) as handle, open(out_file, "w") as out:
    for line in handle:
        fields = line.split()
        if len(fields) != 4 or fields[1] != "FILL":
            continue
        index = layout.find_layer(int(fields[2]), int(fields[3]))
        if index is None:
            continue
        region = pya.Region(cell.shapes(index))
        for polygon in region.each():
            for piece in polygon.decompose_trapezoids(0):
                box = piece.bbox()
                out.write(f"{fields[0]} {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
                          f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f}\n")
}
exec $::env(PYTHON_EXE) - $fill_gds [$block getName] $map_file $shape_file << $python_code >@ stdout 2>@ stderr

set channel [open $shape_file r]
set shape_lines [split [string trim [read $channel]] \n]
close $channel
if {[llength $shape_lines] == 0} {
  error "fill timing: no fill in the top cell of $fill_gds"
}

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------
# Each extraction is read at the corner's own wire capacitance, as
# sign-off reads it (flow/lib/kit.tcl). Returns the worst slack, each
# net's total capacitance in the SPEF in pF, and each endpoint's worst
# slack in ns.
proc extract_and_time {name} {
  set spef [lindex [extract_corner_parasitics fill_timing_${::corner}_$name [list $::corner]] 0]

  set channel [open $spef r]
  set scale 0.0
  set totals {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set scale [expr {$value * [dict get {PF 1.0 FF 1e-3} [string toupper $unit]]}]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
      dict set totals $net [expr {$total * $scale}]
    }
  }
  close $channel
  if {$scale == 0.0 || [dict size $totals] == 0} {
    error "fill timing: $spef holds no nets"
  }
  report_checks -path_delay $::path_delay -group_path_count 5 -digits 3 \
    > $::reports_dir/fill_timing_${::corner}_$name.rpt
  return [list [sta::worst_slack -$::path_delay] $totals [endpoint_slacks]]
}

# Pins are named as the timer prints them, which is how sign-off lists
# its endpoints. An unconstrained endpoint gets the slack INF.
proc endpoint_slacks {} {
  set slacks {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$::path_delay]
    if {$slack eq "" || abs($slack) > 1e20} {
      set slack INF
    }
    dict set slacks [get_full_name $pin] $slack
  }
  if {[dict size $slacks] == 0} {
    error "fill timing: no endpoint"
  }
  return $slacks
}

set_extraction_rules_file $platform_dir/rcx_patterns.rules
lassign [extract_and_time bare] bare_slack bare_caps bare_ends

# The fill goes in as wires of one grounded special net, which the
# extractor counts as ground beside the signal wires, as it does the
# supply grid. Real fill floats and adds less, so this is an upper bound.
set fill_net [odb::dbNet_create $block FILL_GROUND]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set shape_counts {}
foreach line $shape_lines {
  lassign $line layer_name x1 y1 x2 y2
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "fill timing: no layer $layer_name in the technology"
  }
  odb::dbSBox_create $fill_wire $layer \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] NONE
  dict incr shape_counts $layer_name
}
dict for {layer_name count} $shape_counts {
  puts [format "fill timing: %-10s %8d shapes" $layer_name $count]
}

lassign [extract_and_time fill] fill_slack fill_caps fill_ends

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
# Each net must keep its capacitance or gain some, and some must gain,
# or the extractor did not see the fill.
set bare_total 0.0
set fill_total 0.0
set risen 0
set fallen 0
dict for {net bare_cap} $bare_caps {
  if {![dict exists $fill_caps $net]} {
    error "fill timing: net $net missing from the extraction with fill"
  }
  set fill_cap [dict get $fill_caps $net]
  set bare_total [expr {$bare_total + $bare_cap}]
  set fill_total [expr {$fill_total + $fill_cap}]
  if {$fill_cap > $bare_cap * 1.0001} {
    incr risen
  } elseif {$fill_cap < $bare_cap * 0.9999} {
    incr fallen
  }
}

set lines [list \
  [format "%-22s %s"       level                $level] \
  [format "%-22s %s"       corner               $corner] \
  [format "%-22s %s"       check                [dict get {max setup min hold} $path_delay]] \
  [format "%-22s %.3f"     slack_bare_ns        $bare_slack] \
  [format "%-22s %.3f"     slack_fill_ns        $fill_slack] \
  [format "%-22s %.3f"     slack_change_ns      [expr {$fill_slack - $bare_slack}]] \
  [format "%-22s %.2f"     wire_cap_bare_pf     $bare_total] \
  [format "%-22s %.2f"     wire_cap_fill_pf     $fill_total] \
  [format "%-22s %.2f"     wire_cap_change_pct  [expr {100.0 * ($fill_total - $bare_total) / $bare_total}]] \
  [format "%-22s %d"       nets                 [dict size $bare_caps]] \
  [format "%-22s %d"       nets_risen           $risen] \
  [format "%-22s %d"       nets_fallen          $fallen]]
set channel [open $reports_dir/fill_timing_$corner.summary w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$risen == 0 || $fallen > 0} {
  error "fill timing: $risen nets gained and $fallen lost capacitance with the fill"
}

# ----------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------
# The table is written only after the fill was seen, so a failed
# estimate leaves none behind.
set check_name [dict get {max setup min hold} $path_delay]
set table $reports_dir/fill_endpoints_${check_name}_$corner.tsv
if {[dict size $fill_ends] != [dict size $bare_ends]} {
  error "fill timing: [dict size $bare_ends] endpoints without fill, [dict size $fill_ends] with it"
}
set channel [open $table w]
puts $channel [join [list level $level] \t]
puts $channel [join [list corner $corner $check_name] \t]
set timed 0
dict for {pin bare} $bare_ends {
  if {![dict exists $fill_ends $pin]} {
    error "fill timing: endpoint $pin missing from the timing with fill"
  }
  set fill [dict get $fill_ends $pin]
  if {$bare eq "INF" && $fill eq "INF"} {
    puts $channel [join [list unconstrained $pin] \t]
  } elseif {$bare eq "INF" || $fill eq "INF"} {
    error "fill timing: endpoint $pin is constrained in one extraction only"
  } else {
    puts $channel [format "endpoint\t%s\t%.4f\t%.4f" $pin $bare $fill]
    incr timed
  }
}
close $channel
puts "fill timing: $timed of [dict size $bare_ends] endpoints timed for $check_name, table $table"
