# Nets to route again after an edit of a routed block

# Sorted pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Pins of every routed net, by name
proc routed_net_pins {block} {
  set routed [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set routed [$net getName] [net_pins $net]
    }
  }
  return $routed
}

# Nets on the given cells, and routed nets whose pins changed
proc stale_nets {block cells routed} {
  set stale [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set stale [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getWire] ne "NULL" && [dict exists $routed $name] && [dict get $routed $name] ne [net_pins $net]} {
      dict set stale $name 1
    }
  }
  return $stale
}

# Add the nets whose kept wire ends cut off on a global routing cell's edge
# The router leaves a few wires split at a worker's edge with a truncated
# end. Its next pass over the kept wires takes such an end for a pin and
# stops with DRT-1231 on an untouched pin (on R4, the D pin of stream 0's
# prefetch flop gen_entry[5].entry_data[11], net _16058_), so these nets are
# routed again from their own guides. Returns the number added.
proc add_cut_off_nets {block stale_name} {
  upvar 1 $stale_name stale
  set grid [$block getGCellGrid]
  set edge_x [dict create]
  set edge_y [dict create]
  foreach x [$grid getGridX] {
    dict set edge_x $x 1
  }
  foreach y [$grid getGridY] {
    dict set edge_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set added 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $stale [$net getName]]} {
      continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
        if {$ext == 0 && ([dict exists $edge_x $x] || [dict exists $edge_y $y])} {
          dict set stale [$net getName] 1
          incr added
          break
        }
      }
    }
  }
  return $added
}
