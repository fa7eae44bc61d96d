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
  set entry [list $x $y $inst [is_synchronizer [$inst getName] $synchronizers] [$clock_net getName]]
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

# Keep a synchronizer flop off the end of a chain
proc safe_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![lindex $order $index 3]} {
      set entry [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $entry]]
    }
  }
  utl::error FLW 932 "a scan chain holds only synchronizer flops"
}

# Split the core_clk flops into columns from west to east
set chains {}
set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [safe_end [column_order [lrange $core_flops $first $last]]]
}
lappend chains [safe_end [column_order $ring_flops]]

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
    if {[lindex $entry 3]} {
      puts $report "  [$inst getName] synchronizer"
    } else {
      puts $report "  [$inst getName]"
    }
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
