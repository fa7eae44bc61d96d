# Repair on extracted parasitics after routing

# The flow repairs slew and hold on estimated wires, and R4's sign-off
# still found 29 pins over the 320 ps slew limit (one BUFx10 driving 107
# loads of the ingress rotator's select), 13 clock pins over 60 ps at TT
# and one hold miss of 0.9 ps at FF. This stage times the routed wires from
# a SPEF extracted in an earlier session, repairs against them, places only
# the new and resized cells, and routes their nets again. It is sourced on
# the routed database, with the SPEF in MST_ECO_SPEF and the router's
# arguments in ::all_args.
set block [ord::get_db_block]

# Time the routed wires at both corners
# Do not extract in this session. extract_parasitics rewrites every net's wire
# as paths that the detailed router below reads back on the wrong layers.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(MST_ECO_SPEF)
}
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min

# Keep the placed cells where they are
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set masters [dict create]
set places [dict create]
foreach inst $locked {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# Note each routed net's pins
source $::env(MST_ROOT)/flow/reroute.tcl
set routed_pins [routed_net_pins $block]

# Upsize the leaf clock buffers whose sinks see too much slew
# Leaves of 17 sinks on long wires reached 62.9 ps of clock-pin slew at TT
# in R4 (limit 60 ps), after 48.6 ps at SS on placement wires.
global_route -start_incremental
set leaf_master [[ord::get_db] findMaster $::env(MST_ECO_CLOCK_BUFFER)]
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getInst] isCore]} {
      set pin [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  if {$driver ne "" && [string match BUFx12* [[$driver getMaster] getName]] && $worst > $::env(MST_ECO_CLOCK_SLEW_PS)} {
    $driver swapMaster $leaf_master
    incr upsized
  }
}
utl::info FLW 971 "Upsized $upsized leaf clock buffers over $::env(MST_ECO_CLOCK_SLEW_PS) ps of sink slew."

# Repair slew, capacitance and hold with margin on sign-off's limits
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin $::env(MST_ECO_HOLD_MARGIN) -verbose

# Place the new cells and let resized ones move
foreach inst $locked {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Drop the wires of nets whose pins changed or moved
set moved {}
foreach inst $locked {
  set name [$inst getName]
  if {[dict get $places $name] ne [$inst getLocation] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  }
}
set stale [stale_nets $block $moved $routed_pins]

# Drop the wires that end cut off on a global routing cell's edge too
set cut_off [add_cut_off_nets $block stale]

# Destroy the dropped wires
foreach name [dict keys $stale] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 970 "ECO moved or resized [llength $moved] cells and routes [dict size $stale] nets again, $cut_off of them for wires cut off on a cell edge."

# Route the changed nets again, and only those
# Nets that kept their wires lose their guides, so that track assignment
# and the router's first passes take up only the changed nets.
global_route -end_incremental
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
    $net clearGuides
    incr kept
  }
}
utl::info FLW 972 "Kept the wires of $kept nets."
detailed_route {*}$::all_args
source $::env(MST_ROOT)/flow/connect_supplies.tcl
