# ECO placement and routing on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MST_ECO_BASE_ODB)
read_sdc $::env(MST_ECO_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(MST_ROOT)/flow/reroute.tcl

# Note each cell's master, place and input drivers, and each routed net's pins
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName].[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return "-"
}

proc cell_states {} {
  set drivers [dict create]
  set states [dict create]
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      set driver "-"
      if {$net ne "NULL"} {
        set name [$net getName]
        if {![dict exists $drivers $name]} {
          dict set drivers $name [net_driver $net]
        }
        set driver [dict get $drivers $name]
      }
      lappend inputs "[[$iterm getMTerm] getName]=$driver"
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $inputs]
  }
  return $states
}

set base_cells [cell_states]
set routed_pins [routed_net_pins $block]

# Take out the fill and open incremental global routing, with the base
# flow's layer adjustments
remove_fillers
source $::env(MST_ROOT)/flow/grt_layers.tcl
global_route -start_incremental

# Apply the edits, noting every cell that they name
set edited [dict create]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "ECO edit names a missing instance $name"
  }
  dict set ::edited [$inst getName] 1
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 982 "ECO edit names a missing net $name"
  }
  return $net
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master x y} {
  set library_cell [$::db findMaster $master]
  if {$library_cell eq "NULL"} {
    utl::error FLW 983 "no master $master for $name"
  }
  set inst [odb::dbInst_create $::block $library_cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_connect {name pin net} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 984 "$name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net]
}

proc eco_port {name net} {
  set bterm [$::block findBTerm $name]
  $bterm disconnect
  $bterm connect [find_net $net]
}

proc eco_remove {name} {
  odb::dbInst_destroy [find_inst $name]
}

proc eco_drop_net {name} {
  set net [find_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    utl::error FLW 985 "net $name still has pins"
  }
  odb::dbNet_destroy $net
}

source $::env(MST_ECO_EDITS)
source $::env(MST_ROOT)/flow/connect_supplies.tcl

# Lock the base cells of unchanged size, so that only new and resized cells move
proc lock_base {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $::base_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Place the new cells
set locked [lock_base]
detailed_placement
unlock $locked
check_placement -verbose

# Check that the edits changed no base cell that they do not name
set patched_cells [cell_states]
dict for {name state} $base_cells {
  if {[dict exists $patched_cells $name] && [dict get $patched_cells $name] ne $state && ![dict exists $edited $name]} {
    utl::error FLW 992 "$name changed, though no ECO edit names it"
  }
}

# Repair the paths through the patch
# The patch's gates come at the sizes that synthesis chose without the
# base's loads. On R6's globally routed database they left the slot loop
# 54 ps short at SS on placement wires, where the base had 31 ps in hand.
# The repair works on the same estimate with a setup margin of 20 ps,
# which takes up only paths that the patch made slower. The base flow's own
# margin of 40 ps was met on global routing wires, and on this estimate 35
# base endpoints of R11c sat below it. Sizes, Vt swaps and buffers are its
# moves: pin swaps, cloning and buffer removal would rewire or remove base
# cells for no gain here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp -verbose

# Nets of the ECO: every signal net that touches a new cell or a cell that
# an ECO edit names. The repairs below work on these only: every other
# signal net is held (dont_touch) for the length of a repair, because the
# base's nets met hold, slew and capacitance in the base's sign-off.
proc eco_design_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && ![dict exists $::edited $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

# Hold every signal net outside the ECO's and return the held nets
proc eco_hold_base_nets {what} {
  set eco_nets [eco_design_nets]
  set held {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  utl::info FLW 997 "ECO $what on [dict size $eco_nets] nets, [llength $held] base nets held."
  return $held
}

proc eco_release_nets {held} {
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Repair hold below 15 ps on the same estimate, on the ECO's nets
# A flag flop's scan output drives the next flop of its chain directly, on
# a leaf that can arrive 28 ps later (10 ps of hold on R6's estimate).
# Scan inputs launched from their own clock leaf keep the base's smaller
# margin, as in the base flow (flow/repair_timing.tcl); at 15 ps R11c's
# ECO buffered 281 of them. Release 1.1's ECO (run R15) repaired the
# whole block and put 13 hold buffers on base paths that met hold in the
# base's sign-off, five of them on ingress_data inputs, which moved those
# ports' setup and hold by up to 31 ps in the ECO's views; so the base's
# nets are held here as for the slew repair. The repair then names the
# base endpoints below the margin on this estimate and leaves them
# (RSZ-0064): in trial E4b, 13 at 12.5 ps or more, all of which met hold
# in sign-off.
source $::env(MST_ROOT)/flow/repair_timing.tcl
set held [eco_hold_base_nets "hold repair"]
mst_repair_hold 15 -verbose
eco_release_nets $held

# Repair slew and capacitance on the ECO's own nets
# Run R14's patch hung eco_cell_49 on the output of the flop
# u_slot_allocator.avail[4] (SDFHx1), whose net also carries a scan wire,
# and sign-off read 327.0 ps at SS there against the specification's
# 320 ps, 72 ps above this estimate. The base's nets were repaired by the
# base flow and met the limit in sign-off, so they are held while
# repair_design works with the base flow's margins. Its buffers are
# listed with the timing repair's in the frozen exceptions below.
set held [eco_hold_base_nets "slew repair"]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
eco_release_nets $held
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Place the repair's buffers and resized cells
set locked [lock_base]
detailed_placement
unlock $locked
check_placement -verbose

# Count added, removed, moved and resized cells
set final_cells [cell_states]
set added 0
set moved {}
set reshaped {}
set resized 0
dict for {name state} $final_cells {
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {$master ne [lindex $state 0]} {
    incr resized
    if {[regsub {_ASAP7_75t_[A-Z]+$} $master ""] ne [regsub {_ASAP7_75t_[A-Z]+$} [lindex $state 0] ""]} {
      lappend reshaped [$block findInst $name]
    }
  }
  if {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} {
    lappend moved [$block findInst $name]
  }
}
set removed 0
foreach name [dict keys $base_cells] {
  if {![dict exists $final_cells $name]} {
    incr removed
  }
}
utl::info FLW 986 "ECO cells: $added added, $removed removed, [llength $moved] moved, $resized resized."

# Write the changes as exceptions of the ECO's frozen base
# Changes from the edits and from the repair are listed apart, each group
# with the reason that the sign-off configuration gives.
proc write_group {stream title names} {
  if {[llength $names] == 0} {
    return
  }
  puts $stream "  # $title"
  foreach name [lsort $names] {
    puts $stream "  \"[string map {\\ {}} $name]\","
  }
}

set gone {}
set rewired {}
set repaired {}
dict for {name state} $base_cells {
  if {![dict exists $patched_cells $name]} {
    lappend gone $name
  } elseif {[dict get $patched_cells $name] ne $state} {
    lappend rewired $name
  } elseif {![dict exists $final_cells $name] || [dict get $final_cells $name] ne $state} {
    lappend repaired $name
  }
}
set flops {}
set buffers {}
dict for {name state} $final_cells {
  if {[dict exists $base_cells $name] || [string match eco_cell_* $name]} {
    continue
  }
  if {[dict exists $patched_cells $name]} {
    lappend flops $name
  } else {
    lappend buffers $name
  }
}
set stream [open $::env(RESULTS_DIR)/frozen.toml w]
puts $stream "# Exceptions to the ECO's frozen base, written by flow/eco/eco_layout.tcl (make eco-frozen)"
puts $stream "\[frozen\]\nexcept = \["
write_group $stream "Base gates that the rewiring leaves without loads" $gone
write_group $stream "Base gates whose inputs the patch rewires, and the scan inputs that the flag flops take over" $rewired
write_group $stream "Flag flops, on existing clock leaves" $flops
puts $stream "  # Gates of the patch\n  \"eco_cell_*\","
write_group $stream "Base cells that the timing repair resized, moved or buffered" $repaired
write_group $stream "Buffers of the timing repair" $buffers
puts $stream "\]"
close $stream

# Drop the wires of nets whose pins changed or moved
# A swap to another Vt keeps the cell's pin shapes, so its nets keep their
# wires. Any other new size counts as a move.
set stale [stale_nets $block [concat $moved $reshaped] $routed_pins]

# Destroy the stale wires
# A net whose pins did not change is not global routed again on its own,
# so one of its pins is taken off and put back to give it new guides.
foreach name [dict keys $stale] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
utl::info FLW 987 "ECO reroutes [dict size $stale] nets whose pins changed or moved, and the new ones."

# Global route the changed nets and write the database for detailed
# routing, which flow/eco/hold_wires.py and flow/eco/eco_route.tcl do
# with every kept wire held in place
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_eco_grt.odb
