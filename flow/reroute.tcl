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
