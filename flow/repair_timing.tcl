# Timing repair with hold margins by endpoint class

# Replaces the platform's repair_timing_helper, which the clock tree hook
# and the global route step call. Setup is repaired first. Hold is then
# repaired in two passes: every endpoint to MST_HOLD_MARGIN_LEAF, then every
# endpoint except the scan inputs whose launching flop shares their clock
# leaf to HOLD_SLACK_MARGIN. A shift path within one leaf has no logic and
# sees the same leaf wire at launch and capture, so its slack moves little
# from the flow's estimate to sign-off's extraction; see the record of
# run R10 for the measured differences by class.

# Scan inputs launched from a flop on the same clock leaf
proc mst_same_leaf_scan_inputs {} {
  set block [ord::get_db_block]
  set pins {}
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
      continue
    }
    set launch [mst_launching_flop [$scan_input getNet]]
    if {$launch eq ""} {
      continue
    }
    set capture_leaf [[$inst findITerm CLK] getNet]
    set launch_leaf [[$launch findITerm CLK] getNet]
    if {$capture_leaf ne "NULL" && $capture_leaf eq $launch_leaf} {
      lappend pins "[string map {\\ {}} [$inst getName]]/SI"
    }
  }
  return $pins
}

# Step back through buffers to the flop that drives a net
proc mst_launching_flop {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {![string match BUF* [[$driver getMaster] getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Count the hold buffers on each class of endpoint
proc mst_report_hold_buffers {same_leaf} {
  set block [ord::get_db_block]
  set counts [dict create scan_same_leaf 0 scan_other_leaf 0 other 0]
  set leaf_inputs [dict create]
  foreach pin $same_leaf {
    dict set leaf_inputs $pin 1
  }
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set kind other
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
          if {[string match hold* [$load getName]]} {
            set next [[$load findITerm Y] getNet]
          } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            set pin "[string map {\\ {}} [$load getName]]/SI"
            set kind [expr {[dict exists $leaf_inputs $pin] ? "scan_same_leaf" : "scan_other_leaf"}]
          }
        }
      }
      if {$next eq "" || $kind ne "other"} {
        break
      }
      set net $next
    }
    dict incr counts $kind
  }
  utl::info FLW 950 "Hold buffers by endpoint: [dict get $counts scan_same_leaf] scan same leaf,\
    [dict get $counts scan_other_leaf] scan other leaf, [dict get $counts other] functional and ports."
}

# Repair hold on every endpoint to the same-leaf margin, then on every
# endpoint but the same-leaf scan inputs to the given margin
proc mst_repair_hold {margin args} {
  set same_leaf [mst_same_leaf_scan_inputs]
  utl::info FLW 951 "[llength $same_leaf] scan inputs share their launching flop's clock leaf."
  log_cmd repair_timing -hold -hold_margin $::env(MST_HOLD_MARGIN_LEAF) {*}$args
  if {[llength $same_leaf] > 0} {
    set_false_path -hold -to [get_pins $same_leaf]
  }
  log_cmd repair_timing -hold -hold_margin $margin {*}$args
  if {[llength $same_leaf] > 0} {
    unset_path_exceptions -hold -to [get_pins $same_leaf]
  }
  return $same_leaf
}

# Larger setup margins for two classes of endpoint, set as setup
# uncertainty on their registers' clock pins for the length of the repair
# and removed after it, so that the written constraints are unchanged.
# - The slot loop's registers (flow/slot_loop.tcl): the ECO revision adds
#   logic to the loop and needs the base's slot-loop slack at SS from
#   sign-off's parasitics to be at least the specification's 106 ps (slot
#   margin). Run R11c repaired every endpoint to 40 ps and left the loop at
#   87.0 ps in sign-off (xy[31] to read_entry[6]).
# - Registers fed from the ingress inputs: in run R11c the path from
#   ingress_valid through two fanout buffers of 64 loads to fifo_tail had
#   +40.1 ps at global route and +22.1 ps in sign-off's extraction, the
#   block's worst endpoint and its ten worst.
# MST_SETUP_MARGIN_LOOP and MST_SETUP_MARGIN_INGRESS are the extra margins in ps.
# Endpoints of setup paths from the given ports with less than 200 ps of
# slack, which the tree's first repair cannot leave above the margins
proc mst_setup_ends_from {ports} {
  set ends {}
  foreach path_end [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
    lappend ends [get_property $path_end endpoint]
  }
  return $ends
}

proc mst_setup_margin_pins {} {
  source $::env(MST_ROOT)/flow/slot_loop.tcl
  set loop_ends [dict get [mst_slot_loop_pins] loop]

  # The constraints' setup uncertainty, read from one loop register's slack
  # with and without an uncertainty of zero on its clock pin
  set probe_end [lindex $loop_ends 0]
  set probe_clock [get_pins "[get_full_name [get_cells -of_objects $probe_end]]/CLK"]
  set slack [get_property $probe_end slack_max]
  set_clock_uncertainty -setup 0 $probe_clock
  set base [expr {[get_property $probe_end slack_max] - $slack}]
  unset_clock_uncertainty -setup $probe_clock
  if {$base < 1} {
    utl::error FLW 954 "Setup uncertainty of [get_full_name $probe_clock] read as $base ps."
  }

  set pins {}
  foreach {class extra endpoints} [list \
    loop $::env(MST_SETUP_MARGIN_LOOP) $loop_ends \
    ingress $::env(MST_SETUP_MARGIN_INGRESS) [mst_setup_ends_from [get_ports {ingress_*}]]] {
    # Clock pins of the registers among the endpoints (not ports or SRAMs)
    set clock_pins {}
    foreach endpoint $endpoints {
      if {[catch {get_cells -of_objects $endpoint} inst] || $inst eq ""} {
        continue
      }
      set clock_pin [get_pins -quiet "[get_full_name $inst]/CLK"]
      if {$clock_pin ne "" && [string match SDF* [get_property $inst ref_name]]} {
        lappend clock_pins $clock_pin
      }
    }
    if {[llength $clock_pins] == 0} {
      utl::error FLW 953 "No register found for the $class setup margin."
    }
    utl::info FLW 952 "Setup uncertainty of [format %.1f [expr {$base + $extra}]] ps on [llength $clock_pins] registers ($class)."
    set_clock_uncertainty -setup [expr {$base + $extra}] $clock_pins
    lappend pins {*}$clock_pins
  }
  return $pins
}

proc ::repair_timing_helper {args} {
  set options {}
  append_env_var options SETUP_MOVE_SEQUENCE -sequence 1
  append_env_var options TNS_END_PERCENT -repair_tns 1
  append_env_var options SKIP_PIN_SWAP -skip_pin_swap 0
  append_env_var options SKIP_GATE_CLONING -skip_gate_cloning 0
  append_env_var options SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
  append_env_var options SKIP_LAST_GASP -skip_last_gasp 0
  append_env_var options SKIP_VT_SWAP -skip_vt_swap 0
  append_env_var options SKIP_CRIT_VT_SWAP -skip_crit_vt_swap 0
  append_env_var options MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  lappend options {*}$args -verbose

  # Repair setup, with the larger margins kept through hold repair
  set margin_pins [mst_setup_margin_pins]
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$options

  # Repair hold by endpoint class
  set same_leaf [mst_repair_hold $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$options]
  mst_report_hold_buffers $same_leaf
  unset_clock_uncertainty -setup $margin_pins
  report_worst_slack -max
  report_worst_slack -min
}
