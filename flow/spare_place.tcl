# Spare-cell placement procedures

# Island contents by kind: master and count. Dense islands also hold the
# spare flops.
set ::spare_masters {
  inv INVx1 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1
  xor2 XOR2x1 buf BUFx2 delay HB1xp67 flop SDFHx1 tiehi TIEHIx1 tielo TIELOx1
}
set ::spare_plain_mix {inv 2 nand2 1 nor2 1 aoi21 1 oai21 1 aoi22 1 xor2 1 buf 1 delay 1}
set ::spare_dense_mix {inv 4 nand2 3 nor2 2 aoi21 2 oai21 3 aoi22 1 xor2 1 buf 2 delay 2}
set ::spare_dense_flops 3
set ::spare_plain_columns 10
set ::spare_plain_rows 6

# Inputs of an unused gate go to the tie that leaves its output defined
set ::spare_tie_of {inv tielo nand2 tiehi nor2 tielo aoi21 tiehi oai21 tielo aoi22 tiehi xor2 tielo buf tielo delay tielo}

proc spare_master {kind} {
  set master [[ord::get_db] findMaster "[dict get $::spare_masters $kind]_ASAP7_75t_L"]
  if {$master eq "NULL"} {
    utl::error FLW 940 "no master for spare kind $kind"
  }
  return $master
}

# Occupied intervals of every row: fixed cells and placement blockages
proc spare_rows_load {block} {
  set ::spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient] {}]
  }
  set shapes {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lappend shapes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend shapes [$blockage getBBox]
  }
  foreach box $shapes {
    spare_rows_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc spare_rows_mark {x0 y0 x1 y1} {
  set index 0
  foreach row $::spare_rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$ry0 < $y1 && $y0 < $ry1 && $rx0 < $x1 && $x0 < $rx1} {
      set used [lindex $row 6]
      lappend used [list $x0 $x1]
      lset ::spare_rows $index 6 [lsort -integer -index 0 $used]
    }
    incr index
  }
}

# Nearest legal free spot for a cell of width w to (cx, cy), within radius
proc spare_spot {width cx cy radius} {
  set best {}
  set best_distance {}
  set index 0
  foreach row $::spare_rows {
    lassign $row rx0 ry0 rx1 ry1 step orient used
    set dy [expr {abs(($ry0 + $ry1) / 2.0 - $cy)}]
    if {$dy > $radius} {
      incr index
      continue
    }
    set start $rx0
    foreach interval [concat $used [list [list $rx1 $rx1]]] {
      lassign $interval u0 u1
      set gap_end [expr {min($u0, $rx1)}]
      if {$gap_end - $start >= $width} {
        set low [expr {$rx0 + int(ceil(double($start - $rx0) / $step)) * $step}]
        set high [expr {$rx0 + int(floor(double($gap_end - $width - $rx0) / $step)) * $step}]
        if {$high >= $low} {
          set x [expr {$rx0 + int(round(($cx - $width / 2.0 - $rx0) / double($step))) * $step}]
          set x [expr {max($low, min($high, $x))}]
          set distance [expr {hypot($x + $width / 2.0 - $cx, $dy)}]
          if {$distance <= $radius && ($best_distance eq "" || $distance < $best_distance)} {
            set best [list $x $ry0 $orient]
            set best_distance $distance
          }
        }
      }
      set start [expr {max($start, $u1)}]
    }
    incr index
  }
  return $best
}

# Create one spare cell at the free spot nearest to (cx, cy)
proc spare_create {block name kind cx cy radius} {
  set master [spare_master $kind]
  set spot [spare_spot [$master getWidth] $cx $cy $radius]
  if {$spot eq ""} {
    utl::error FLW 944 "no free site for $name"
  }
  lassign $spot x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  spare_rows_mark $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
  return $inst
}

# Tie output net of a placed tie cell
proc spare_tie_net {block inst} {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_net"]
    $output connect $net
  }
  return $net
}

# Dense centres for each group of registers: the middle of the group's
# registers in each bin of half the plain pitch, thickest first, at least
# spacing apart from each other and from the given centres
proc spare_dense_centres {block groups existing columns rows spacing} {
  set core [$block getCoreArea]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match spare_i* [$inst getName]]} {
      set box [$inst getBBox]
      lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set bin_width [expr {[$core dx] / (2 * $columns)}]
  set bin_height [expr {[$core dy] / (2 * $rows)}]
  set centres {}
  foreach {pattern quota} $groups {
    set bins [dict create]
    foreach register $registers {
      lassign $register name x y
      if {[regexp $pattern $name]} {
        set key [list [expr {int(($x - [$core xMin]) / $bin_width)}] [expr {int(($y - [$core yMin]) / $bin_height)}]]
        dict lappend bins $key [list $x $y]
      }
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
      foreach centre [concat $existing $centres] {
        if {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y) < $spacing} {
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
  return $centres
}
