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

  # Repair setup
  log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$options

  # Repair hold by endpoint class
  set same_leaf [mst_repair_hold $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$options]
  mst_report_hold_buffers $same_leaf
  report_worst_slack -min
}
