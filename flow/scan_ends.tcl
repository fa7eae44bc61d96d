# Scan chain ends at the mean clock arrival

# The scan ports are budgeted from the mean clock arrival, so each chain's
# first and last flop is a port register and must sit within 30 ps of the
# mean. Which flops do is known only once the tree is built: chain ends
# picked at stitching ran 44 ps (R1) and 55 ps from it. Here each chain's
# first and last flop are swapped for flops of the same chain that are
# clocked nearest the mean at both corners. Chain lengths do not change.
set block [ord::get_db_block]
set chain_report $::env(REPORTS_DIR)/scan_chains.txt

# Read the chains
set chains {}
set stream [open $chain_report]
foreach line [split [read $stream] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+) } $line -> number clock length]} {
    lappend chains [list $number $clock {}]
  } elseif {[regexp {^  (\S+)( synchronizer)?$} $line -> name synchronizer]} {
    set chain [lindex $chains end]
    lset chain 2 [concat [lindex $chain 2] [list [list $name [expr {$synchronizer ne ""}]]]]
    lset chains end $chain
  }
}
close $stream

# Clock arrival at every scan flop, slow and fast, and each clock's mean
set arrivals [dict create]
set means [dict create]
foreach clock {core_clk ring_clk} {
  set sum_slow 0.0
  set sum_fast 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    set slow [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    dict set arrivals [string map {\\ {}} [get_full_name $cell]] [list $slow $fast]
    set sum_slow [expr {$sum_slow + $slow}]
    set sum_fast [expr {$sum_fast + $fast}]
    incr count
  }
  dict set means $clock [list [expr {$sum_slow / $count}] [expr {$sum_fast / $count}]]
}

proc iterm_of {block name pin} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "scan flop $name not found"
  }
  return [$inst findITerm $pin]
}

# Remove a buffer left without loads by a moved scan input
proc drop_idle_buffer {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {[llength [$net getBTerms]] > 0 || $driver eq "" || ![[$driver getMaster] isCoreAutoPlaceable]} {
    return
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  drop_idle_buffer $input
}

# Move a flop of the chain between two positions by reconnecting scan inputs
# Taking the flop at index from its place joins its neighbours, and it then
# goes before the flop at target, or drives the scan output buffer.
proc move_flop {block names from to scan_out} {
  set moved [lindex $names $from]
  set moved_in [iterm_of $block $moved SI]
  set moved_qn [[iterm_of $block $moved QN] getNet]
  set before_net [$moved_in getNet]

  # Join the neighbours
  if {$from + 1 < [llength $names]} {
    set next_in [iterm_of $block [lindex $names [expr {$from + 1}]] SI]
    set old_net [$next_in getNet]
    $next_in disconnect
    $next_in connect $before_net
    drop_idle_buffer $old_net
  }
  set names [lreplace $names $from $from]

  if {$to < [llength $names]} {
    # Insert before the flop now at target
    set target_in [iterm_of $block [lindex $names $to] SI]
    set target_net [$target_in getNet]
    $moved_in disconnect
    $moved_in connect $target_net
    $target_in disconnect
    $target_in connect $moved_qn
    drop_idle_buffer $before_net
    return [linsert $names $to $moved]
  }

  # Append at the end: the flop takes over the scan output
  set last_qn [[iterm_of $block [lindex $names end] QN] getNet]
  $moved_in disconnect
  $moved_in connect $last_qn
  drop_idle_buffer $before_net
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 961 "[$scan_out getName] is not driven by an output buffer"
  }
  set buffer_in [$driver findITerm A]
  $buffer_in disconnect
  $buffer_in connect $moved_qn
  return [concat $names [list $moved]]
}

# Regroup each chain by clock leaf
# Stitching orders the flops by clock-gate branch and location before the
# tree exists, and the tree's leaves of 20 sinks then split that order: in
# run R11a 3,906 of 10,695 scan inputs were launched from another leaf,
# and at the hold margin that such paths need they took 3,412 hold buffers.
# Each chain keeps its flops, and the flops of one leaf are made
# consecutive, with the leaves in the order of their members' mean place in
# the chain. Within a leaf the flops follow the nearest neighbour from the
# previous one, because a long scan wire loads the flop's functional output.
proc flop_place {block name} {
  set box [[[$block findInst $name] findITerm CLK] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_order {block members} {
  set groups [dict create]
  set index 0
  foreach member $members {
    set leaf [[[iterm_of $block [lindex $member 0] CLK] getNet] getName]
    dict lappend groups $leaf [list $index $member [flop_place $block [lindex $member 0]]]
    incr index
  }
  set keyed {}
  dict for {leaf entries} $groups {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $entries]}] $entries]
  }
  set keyed [lsort -real -index 0 $keyed]
  set order {}
  set here [lindex $keyed 0 1 0 2]
  foreach item $keyed {
    set left [lindex $item 1]
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      for {set position 0} {$position < [llength $left]} {incr position} {
        lassign [lindex $left $position 2] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
      }
      set entry [lindex $left $best]
      lappend order [lindex $entry 1]
      set here [lindex $entry 2]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# Scan wire length of a chain order, flop to flop, in um
proc scan_length {block members} {
  set length 0
  set previous ""
  foreach member $members {
    lassign [flop_place $block [lindex $member 0]] x y
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return [expr {$length / double([$block getDbUnitsPerMicron])}]
}

proc leaf_crossings {block members} {
  set crossings 0
  set previous ""
  foreach member $members {
    set leaf [[iterm_of $block [lindex $member 0] CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
  }
  return $crossings
}

# Connect a chain's scan inputs in a new order, and its scan output buffer
proc restitch {block members order scan_out} {
  set first_net [[iterm_of $block [lindex $members 0 0] SI] getNet]
  set old_nets {}
  set previous $first_net
  foreach member $order {
    set input [iterm_of $block [lindex $member 0] SI]
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $previous
    set previous [[iterm_of $block [lindex $member 0] QN] getNet]
  }
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 965 "[$scan_out getName] is not driven by an output buffer"
  }
  set buffer_in [$driver findITerm A]
  lappend old_nets [[$buffer_in getNet] getName]
  $buffer_in disconnect
  $buffer_in connect $previous
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      drop_idle_buffer $net
    }
  }
}

set before 0
set after 0
set length_before 0
set length_after 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] number clock members
  set order [leaf_order $block $members]
  incr before [leaf_crossings $block $members]
  incr after [leaf_crossings $block $order]
  set length_before [expr {$length_before + [scan_length $block $members]}]
  set length_after [expr {$length_after + [scan_length $block $order]}]
  restitch $block $members $order [$block findBTerm "scan_out\[$number\]"]
  lset chains $index 2 $order
}
utl::info FLW 966 [format "Scan chains cross clock leaves %d times, %d before regrouping; flop to flop length %.0f um, %.0f um before." \
  $after $before $length_after $length_before]

# Pick each chain's ends and move them into place
set report [open $chain_report w]
foreach chain $chains {
  lassign $chain number clock members
  lassign [dict get $means $clock] mean_slow mean_fast
  set candidates {}
  set names {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] name synchronizer
    lappend names $name
    if {$synchronizer} {
      continue
    }
    set key [string map {\\ {}} $name]
    if {![dict exists $arrivals $key]} {
      utl::error FLW 964 "no clock arrival at scan flop $name"
    }
    lassign [dict get $arrivals $key] slow fast
    set offset [expr {abs($slow - $mean_slow) + abs($fast - $mean_fast)}]
    lappend candidates [list $offset $index $name]
  }
  set candidates [lsort -real -index 0 $candidates]
  if {[llength $candidates] < 2} {
    utl::error FLW 962 "chain $number has fewer than two flops for its ends"
  }
  set head [lindex $candidates 0 2]
  set tail [lindex $candidates 1 2]
  set scan_out [$block findBTerm "scan_out\[$number\]"]

  set names [move_flop $block $names [lsearch -exact $names $head] 0 $scan_out]
  set names [move_flop $block $names [lsearch -exact $names $tail] [expr {[llength $names] - 1}] $scan_out]
  utl::info FLW 963 [format "Chain %d ends on %s (%.1f ps) and %s (%.1f ps) from the mean, both corners summed." \
    $number $head [lindex $candidates 0 0] $tail [lindex $candidates 1 0]]

  puts $report "chain $number $clock [llength $names] scan_in\[$number\] scan_out\[$number\]"
  foreach name $names {
    set synchronizer [lindex [lsearch -inline -index 0 -exact $members $name] 1]
    puts $report "  $name[expr {$synchronizer ? { synchronizer} : {}}]"
  }
}
close $report
