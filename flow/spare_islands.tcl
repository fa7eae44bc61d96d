# Spare-cell islands: ties and spare flops

source $::env(MST_ROOT)/flow/spare_place.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
spare_rows_load $block

# Register groups that get dense islands with spare flops, with the number
# of islands each. The dense islands over the slot allocator are also the
# room that the plan keeps free beside the slot state.
set dense_groups {
  {^u_slot_allocator\.(underflow_count|refused_count)} 2
  {^u_slot_allocator\.} 4
}
set plain_columns $::spare_plain_columns
set plain_rows $::spare_plain_rows
set dense_spacing [expr {7 * $units}]
set search_radius [expr {30 * $units}]

# Pick dense centres where each group's registers are thickest
set centres [spare_dense_centres $block $dense_groups {} $plain_columns $plain_rows $dense_spacing]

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
