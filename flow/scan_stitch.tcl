# Scan chain stitching

set block [ord::get_db_block]
set core_chains 15
set ring_chain 15

# Trace a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {$next eq "" || [[$iterm getMTerm] getName] eq "CLK"} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Find the synchronizer instances in the RTL
set synchronizers {}
foreach file $::env(MST_RTL_FILES) {
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach {match module instance} [regexp -all -inline {\m(mst_sync|mst_reset_sync)\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend synchronizers $instance
  }
}
set synchronizers [lsort -unique $synchronizers]
utl::info FLW 930 "Synchronizer instances: [join $synchronizers {, }]"

proc is_synchronizer {name synchronizers} {
  foreach part [split $name .] {
    if {[lsearch -exact $synchronizers $part] >= 0} {
      return 1
    }
  }
  return 0
}

# Sort the scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [clock_port $clock_net]
  lassign [$inst getLocation] x y
  set ungated [expr {[llength [$clock_net getBTerms]] > 0}]
  set entry [list $x $y $inst [is_synchronizer [$inst getName] $synchronizers] [$clock_net getName] $ungated]
  switch -- $port {
    core_clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { utl::error FLW 931 "[$inst getName] is clocked from '$port', not core_clk or ring_clk" }
  }
}

# Order a group of flops up its west half and back down its east half
proc serpentine {entries} {
  set entries [lsort -integer -index 0 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [lsort -integer -increasing -index 1 [lrange $entries 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
  return [concat $west $east]
}

# Order one column of flops by clock net, then by location
# Neighbours in a chain on different clock-gate branches arrive up to 80 ps
# apart after the tree, and P2 needed 5,725 hold buffers on such scan
# inputs. Keeping each branch's flops together crosses branches a few times
# per chain instead.
proc column_order {entries} {
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [lindex $entry 4] $entry
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach item [lsort -integer -index 0 $keyed] {
    set order [concat $order [serpentine [lindex $item 1]]]
  }
  return $order
}

# Put ungated flops at both ends of a chain
# The scan ports budget from the mean clock arrival, and gated branches
# settle up to 44 ps from it after routing (run R1), against the 30 ps
# allowed at port registers. Ungated leaves track the functional port
# registers, so each chain starts and ends on the two ungated flops
# nearest the south edge, where the scan pins are. Neither end is a
# synchronizer flop.
proc end_candidates {order} {
  set candidates {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set entry [lindex $order $index]
    if {[lindex $entry 5] && ![lindex $entry 3]} {
      lappend candidates [list [lindex $entry 1] $index]
    }
  }
  return [lsort -integer -index 0 $candidates]
}

proc ungated_ends {order} {
  set candidates [end_candidates $order]
  if {[llength $candidates] < 2} {
    utl::error FLW 935 "a scan chain has fewer than two ungated flops for its ends"
  }
  set head_index [lindex $candidates 0 1]
  set tail_index [lindex $candidates 1 1]
  set head [lindex $order $head_index]
  set tail [lindex $order $tail_index]
  set middle {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {$index != $head_index && $index != $tail_index} {
      lappend middle [lindex $order $index]
    }
  }
  return [concat [list $head] $middle [list $tail]]
}

# Split the core_clk flops into columns from west to east
set orders {}
set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend orders [column_order [lrange $core_flops $first $last]]
}

# Lend ungated flops to columns that hold too few, nearest column first
# A column of grouped FIFO entries can be gated throughout.
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set need [expr {2 - [llength [end_candidates [lindex $orders $chain]]]}]
  set donors {}
  for {set donor 0} {$donor < $core_chains} {incr donor} {
    if {$donor != $chain} {
      lappend donors [list [expr {abs($donor - $chain)}] $donor]
    }
  }
  foreach item [lsort -integer -index 0 $donors] {
    if {$need <= 0} {
      break
    }
    set donor [lindex $item 1]
    set donor_order [lindex $orders $donor]
    set spare [lrange [end_candidates $donor_order] 2 end]
    set taken [lrange $spare 0 [expr {$need - 1}]]
    foreach index [lsort -integer -decreasing [lmap candidate $taken {lindex $candidate 1}]] {
      lset orders $chain [concat [lindex $orders $chain] [list [lindex $donor_order $index]]]
      set donor_order [lreplace $donor_order $index $index]
      incr need -1
    }
    lset orders $donor $donor_order
    if {[llength $taken] > 0} {
      utl::info FLW 936 "Chain $chain takes [llength $taken] ungated flops from chain $donor for its ends."
    }
  }
}

set chains {}
foreach order $orders {
  lappend chains [ungated_ends $order]
}
lappend chains [ungated_ends [column_order $ring_flops]]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "port $name not found"
  }
  return $bterm
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  puts $report "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"

  set scan_in [port_net $block "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach entry $order {
    set inst [lindex $entry 2]
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [output_net $block $inst]
    puts $report "  [$inst getName]"
  }

  # Drive scan_out from the last flop and drop the RTL's tie
  set scan_out [port_net $block "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  utl::info FLW 934 "Chain $chain on $clock: [llength $order] flops."
}
close $report
