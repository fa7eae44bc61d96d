# Spare-cell islands: ties and spare flops

source $::env(MST_ROOT)/flow/spare_place.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
spare_rows_load $block

# Register groups that get dense islands, with the number of islands each.
# The dense islands over the slot allocator are also the room that the plan
# keeps free beside the slot state.
set dense_groups {
  {^u_slot_allocator\.(underflow_count|refused_count)} 2
  {^u_ingress\.(malformed_count|drop_count)} 3
  {^u_ring_node\.} 2
  {^u_slot_allocator\.} 4
}
set plain_columns 10
set plain_rows 6
set dense_spacing [expr {7 * $units}]
set search_radius [expr {30 * $units}]

# Register centres after placement without the pins
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Pick dense centres where each group's registers are thickest, on a grid
# of half the plain pitch
set cell_width [expr {[$core dx] / (2 * $plain_columns)}]
set cell_height [expr {[$core dy] / (2 * $plain_rows)}]
set centres {}
foreach {pattern quota} $dense_groups {
  set bins [dict create]
  foreach register $registers {
    lassign $register name x y
    if {![regexp $pattern $name]} {
      continue
    }
    set key [list [expr {int(($x - [$core xMin]) / $cell_width)}] [expr {int(($y - [$core yMin]) / $cell_height)}]]
    dict lappend bins $key [list $x $y]
  }
  set ranked {}
  dict for {key points} $bins {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set count [llength $points]
    lappend ranked [list $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set taken 0
  foreach candidate [lsort -integer -decreasing -index 0 $ranked] {
    lassign $candidate count x y
    if {$taken == $quota || $count < 4} {
      break
    }
    set clear 1
    foreach centre $centres {
      if {[lindex $centre 0] eq "dense" && hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y) < $dense_spacing} {
        set clear 0
      }
    }
    if {$clear} {
      lappend centres [list dense $x $y]
      incr taken
    }
  }
  utl::info FLW 941 "Dense spare islands for $pattern: $taken"
}

# Plain centres on a regular grid over the core
for {set row 0} {$row < $plain_rows} {incr row} {
  for {set column 0} {$column < $plain_columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / $plain_columns)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / $plain_rows)}]
    lappend centres [list plain $x $y]
  }
}

# Place each island's ties at the free spot nearest its centre, and the
# spare flops of dense islands beside them. A grid point over a macro moves
# to the nearest free rows, and is dropped when another island is closer
# than half the plain pitch there.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm core_clk] getNet]
set merge_distance [expr {min([$core dx] / $plain_columns, [$core dy] / $plain_rows) / 2}]
set placed {}
set island 0
set flops 0
foreach centre $centres {
  lassign $centre kind x y
  set master [spare_master tielo]
  set spot [spare_spot [$master getWidth] $x $y $search_radius]
  if {$spot eq ""} {
    utl::warn FLW 942 "no free rows within 30 um of the spare island at ([expr {$x / $units}], [expr {$y / $units}])"
    continue
  }
  set spot_x [expr {[lindex $spot 0] + [$master getWidth] / 2}]
  set spot_y [expr {[lindex $spot 1] + [$master getHeight] / 2}]
  set near 0
  foreach other $placed {
    if {hypot([lindex $other 0] - $spot_x, [lindex $other 1] - $spot_y) < $merge_distance} {
      set near 1
    }
  }
  if {$near && $kind eq "plain"} {
    continue
  }
  set name [format "spare_i%02d" $island]
  set tielo [spare_create $block "${name}_tielo_0" tielo $spot_x $spot_y $search_radius]
  set tiehi [spare_create $block "${name}_tiehi_0" tiehi $spot_x $spot_y $search_radius]
  set low [spare_tie_net $block $tielo]
  spare_tie_net $block $tiehi
  if {$kind eq "dense"} {
    for {set index 0} {$index < $::spare_dense_flops} {incr index} {
      set flop [spare_create $block "${name}_flop_$index" flop $spot_x $spot_y $search_radius]
      [$flop findITerm D] connect $low
      [$flop findITerm CLK] connect $clock
      [$flop findITerm SE] connect $scan_enable
      incr flops
    }
  }
  lappend placed [list $spot_x $spot_y]
  incr island
}
utl::info FLW 943 "Spare islands: $island, with $flops spare flops."
