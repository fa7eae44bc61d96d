# Timing repair after the clock tree

# Clock each SRAM from its own buffer, fed from the tree ahead of the
# nearest clock gate. The SRAM is then clocked before the gated write and
# address registers around it, which covers its 50 ps of input hold. On a
# register leaf it was clocked after them and missed hold by 100 ps at the
# fast corner, and sharing a gate's net with other SRAMs gave 117 ps of wire.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    set box [$clock getBBox]
    lappend gates [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$clock getNet]]
  }
}

# Step up through the delay buffers that balance the gate's branch
proc tree_source {net} {
  for {set step 0} {$step < 16} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match delaybuf* [$driver getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set sram_pins {}
foreach iterm $::mst_sram_clock_pins {
  dict lappend sram_pins [[$iterm getInst] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set units [$block getDbUnitsPerMicron]
set index 0
dict for {name iterms} $sram_pins {
  set macro [[lindex $iterms 0] getInst]
  set pin [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach gate $gates {
    lassign $gate x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Place the buffer in the channel that the pins face
  set box [$macro getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - 2 * $units}]
  } else {
    set buffer_x [expr {[$box xMax] + 1 * $units}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [tree_source $best]
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $iterms {
    $iterm connect $clock_net
  }
  incr index
}
utl::info FLW 941 "Clocked $index SRAMs from own buffers ahead of the nearest clock gates."

# Drive each register leaf from a smaller buffer (MST_CLOCK_LEAF_BUFFER)
# The tree builder uses one buffer (CTS_BUF_LIST) at every level. A leaf
# drives about 20 clock pins over a 20 um cluster, 10 to 14 fF, where
# BUFx6f has the delay of BUFx12 (21.3 against 24.2 ps at 11.5 fF, TT) at
# half its internal power, and the same input capacitance (1.25 fF), so the
# levels above keep their loads. Swapping the 480 register leaves of run
# R11c's routed block in sign-off's TT extraction lowered the clock tree's
# power on the workload from 4.55 to 3.89 mW and raised the worst clock-pin
# slew from 45.1 to 49.1 ps (limit 60). The SRAMs' own buffers stay, and
# a leaf is a tree buffer whose loads are all registers or clock gates.
set leaf_master [[ord::get_db] findMaster $::env(MST_CLOCK_LEAF_BUFFER)]
if {$leaf_master eq "NULL"} {
  utl::error FLW 955 "Clock leaf buffer $::env(MST_CLOCK_LEAF_BUFFER) not found."
}
set tree_masters [split $::env(CTS_BUF_LIST)]
set leaves 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $tree_masters [[$inst getMaster] getName]] < 0 || [string match sram_clock_buffer* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [[[$iterm getInst] getMaster] getName]
    if {![string match SDF* $load] && ![string match ICG* $load]} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    $inst swapMaster $leaf_master
    incr leaves
  }
}
utl::info FLW 956 "Drove $leaves register leaves from $::env(MST_CLOCK_LEAF_BUFFER)."

# Read the constraints again with the tree built, so that port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(MST_SDC)
estimate_parasitics -placement

# Move each scan chain's ends to flops clocked at the mean arrival
source $::env(MST_ROOT)/flow/scan_ends.tcl
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold at both corners, then legalize
source $::env(MST_ROOT)/flow/repair_timing.tcl
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the tree and repair buffers
source $::env(MST_ROOT)/flow/connect_supplies.tcl
