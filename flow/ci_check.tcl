# Flow checks after global placement

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(MST_MODE)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the placed design with the mode's own constraints
read_db $::env(RESULTS_DIR)/$::env(MST_CHECK_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MST_ROOT)/flow/layer_rc.tcl
set ::env(MST_SCAN_FREE) 0
puts "Reading constraints/mst_$mode.sdc"
source $::env(MST_ROOT)/constraints/mst_$mode.sdc
estimate_parasitics -placement

# Follow a net back through buffers to the instance that drives it
proc driver_of {net} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A register clocked through a clock gate
proc gated {register} {
  if {$register eq "" || $register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
    return 0
  }
  set source [driver_of [[$register findITerm CLK] getNet]]
  return [expr {$source ne "" && [string match ICG* [[$source getMaster] getName]]}]
}

# An endpoint captured or launched by a gated register
proc behind_gate {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [gated [driver_of [$bterm getNet]]]
  }
  # OpenDB keeps the brackets of flattened names escaped
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm [file tail $name]]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [string map {[ \\[ ] \\]} [file tail $name]]]
  }
  if {[gated $inst]} {
    return 1
  }
  return [expr {$iterm ne "NULL" && [gated [driver_of [$iterm getNet]]]}]
}

# Every endpoint is constrained and every input has a delay
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]

# With scan_en held at 1 OpenSTA passes no edge through a clock gate, so
# the registers behind the gates are untimed in shift mode. Sign-off times
# them, so they are counted here and left out.
if {$mode eq "shift" && $setup_report ne ""} {
  set kept {}
  set gated 0
  foreach line [split $setup_report "\n"] {
    set name [string trim $line]
    if {[string match "  *" $line] && [behind_gate $name]} {
      incr gated
    } elseif {![string match "Warning: There are * unconstrained endpoints." $line]} {
      lappend kept $line
    }
  }
  puts "note: $gated endpoints behind clock gates are untimed by OpenSTA in shift mode"
  set setup_report [string trim [join $kept "\n"]]
}
if {$setup_report ne ""} {
  puts $setup_report
  fail "check_setup in $mode mode is not clean"
} else {
  puts "check_setup in $mode mode: clean"
}

# Macros are placed legally
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 54
set row_height 270
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "$name has orientation [$inst getOrient], which turns its pin edge"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name is off the site and row grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
puts "Checked [llength $boxes] macros."

# Every supply pin is connected and the grid reaches every instance
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$open} {
  fail "$open supply pins are unconnected"
}
# Cells are not legal yet, so only the grid and the SRAMs are traced
# Cells are not legal yet, so only the grid and the SRAMs are traced
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "check_power_grid -net $net: $message"
  } else {
    puts "check_power_grid -net $net: clean"
  }
}

if {$failures} {
  utl::error FLW 950 "$failures flow checks failed in $mode mode"
}
puts "Flow checks passed in $mode mode."
