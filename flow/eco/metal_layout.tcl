# Metal-only ECO on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MST_ECO_BASE_ODB)
read_sdc $::env(MST_ECO_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(MST_ROOT)/flow/reroute.tcl

# Note every cell's master and place, fill included
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set base_places [cell_places]
set routed_pins [routed_net_pins $block]

# Route the changed nets on M2 to the top layer only, with the base flow's
# adjustments
source $::env(MST_ROOT)/flow/grt_adjust.tcl
set_routing_layers -signal M2-$::env(MST_METAL_TOP_LAYER)
global_route -start_incremental

# Free the spares and their tie nets for the edits
set spare_nets {}
foreach inst [$block getInsts] {
  if {[string match spare_i* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend spare_nets $net
      }
    }
  }
}

# Apply the edits: new nets and connections only
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "metal edit names a missing instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1002 "metal edit names a missing net $name"
  }
  return $net
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1003 "$name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net]
}

foreach command {eco_cell eco_remove eco_port eco_drop_net} {
  proc $command {args} "utl::error FLW 1004 \"a metal-only ECO can't run $command \$args\""
}

source $::env(MST_ECO_EDITS)

# Hold the spares and tie nets again
foreach inst [$block getInsts] {
  if {[regexp {^spare_i[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] && $kind ne "flop"} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# Stop on any cell that was added, removed, moved or resized
set changed 0
set final_places [cell_places]
dict for {name place} $base_places {
  if {![dict exists $final_places $name] || [dict get $final_places $name] ne $place} {
    incr changed
  }
}
if {$changed || [dict size $final_places] != [dict size $base_places]} {
  utl::error FLW 1005 "the metal edits changed $changed cells"
}
utl::info FLW 1006 "Metal edits: [dict size $base_places] cells unchanged."

# Drop the wires of nets whose pins changed
set stale [stale_nets $block {} $routed_pins]
foreach name [dict keys $stale] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# List the nets to route: the changed ones and the new ones
set to_route 0
set stream [open $::env(RESULTS_DIR)/metal_nets.txt w]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    puts $stream [$net getName]
    incr to_route
  }
}
close $stream
utl::info FLW 1007 "Metal ECO routes $to_route nets, [dict size $stale] of them with changed pins."

global_route -end_incremental
set ::env(MST_ECO_TOP_LAYER) $::env(MST_METAL_TOP_LAYER)
source $::env(MST_ROOT)/flow/eco/fold_guides.tcl
write_db $::env(RESULTS_DIR)/5_eco_grt.odb
