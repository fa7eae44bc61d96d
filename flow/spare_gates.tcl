# Spare-cell islands: gates

# The gates are added after global placement with the pins, because that
# stage removes buffers first and a spare buffer has no load.
source $::env(MST_ROOT)/flow/spare_place.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
spare_rows_load $block
set gate_radius [expr {20 * $units}]
set area_range {75.0 100.0}
set cell_limit 1000

# Find each island by its ties, and whether it holds spare flops
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_i[0-9]+)_(tielo|tiehi|flop)_[0-9]+$} [$inst getName] -> island kind]} {
    dict set islands $island $kind $inst
    if {$kind eq "flop"} {
      dict set islands $island dense 1
    }
  }
}

# Add dense islands without flops over the ingress counters and the ring
# node's register bus, where those registers lie after this placement. In
# the first base with spares, whose dense islands all came from the
# placement without the pins, an ingress counter ended 14.6 um from the
# nearest complete island.
set late_groups {
  {^u_ingress\.(malformed_count|drop_count)} 3
  {^u_ring_node\.} 2
}
set existing {}
set last -1
dict for {island members} $islands {
  set box [[dict get $members tielo] getBBox]
  lappend existing [list plain [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  regexp {([0-9]+)$} $island -> number
  set last [expr {max($last, [scan $number %d])}]
}
foreach centre [spare_dense_centres $block $late_groups $existing $::spare_plain_columns $::spare_plain_rows [expr {5 * $units}]] {
  lassign $centre kind x y
  set island [format "spare_i%02d" [incr last]]
  set tielo [spare_create $block "${island}_tielo_0" tielo $x $y $gate_radius]
  set box [$tielo getBBox]
  set tiehi [spare_create $block "${island}_tiehi_0" tiehi [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $gate_radius]
  dict set islands $island tielo $tielo
  dict set islands $island tiehi $tiehi
  dict set islands $island dense 1
}

# Fill each island with its mix, nearest its ties first
set gates 0
foreach island [lsort [dict keys $islands]] {
  set tielo [dict get $islands $island tielo]
  set box [$tielo getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ties [dict create tielo [spare_tie_net $block $tielo] tiehi [spare_tie_net $block [dict get $islands $island tiehi]]]
  set mix [expr {[dict exists $islands $island dense] ? $::spare_dense_mix : $::spare_plain_mix}]
  foreach {kind count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set gate [spare_create $block "${island}_${kind}_$index" $kind $x $y $gate_radius]
      set tie [dict get $ties [dict get $::spare_tie_of $kind]]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      incr gates
    }
  }
}

# Connect the supplies, then hold the gates, ties and tie nets once every
# pin is connected. global_connect passes over dont_touch cells.
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^spare_i[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] && $kind ne "flop"} {
    $inst setDoNotTouch 1
  }
}
dict for {island members} $islands {
  foreach kind {tielo tiehi} {
    [spare_tie_net $block [dict get $members $kind]] setDoNotTouch 1
  }
}

# Stop on a mix that leaves the area or count budget
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_i* [$inst getName]]} {
    set master [$inst getMaster]
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
utl::info FLW 945 [format "Spare cells: %d in %d islands, %d gates, %.1f um2" $cells [dict size $islands] $gates $area]
if {$area < [lindex $area_range 0] || $area > [lindex $area_range 1] || $cells > $cell_limit} {
  utl::error FLW 946 [format "spare cells take %.1f um2 in %d cells, outside %s um2 or over %d cells" $area $cells $area_range $cell_limit]
}
