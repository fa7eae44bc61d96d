# Stage report after the clock tree and after routing

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(MST_REPORT_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $stage]
source $::env(MST_ROOT)/flow/layer_rc.tcl

# Time the functional mode as sign-off does, with scan_en held at 0
set ::env(MST_SCAN_FREE) 0
set ::clock_tree_built 1
source $::env(MST_SDC)

# Read the extracted parasitics at both corners, or estimate them
set spef $::env(RESULTS_DIR)/6_final.spef
if {[string match 6_* [file tail $stage]] && [file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "Parasitics: $spef at both corners"
} else {
  estimate_parasitics -placement
  puts "Parasitics: placement estimate"
}

# Count cells without taps, fill and SRAMs
set block [ord::get_db_block]
set cells 0
set area 0
set slvt 0
set flops 0
set clock_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr flops
  }
  if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]] || [string match sram_clock_buffer* [$inst getName]]} {
    incr clock_buffers
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts [format "%s: cells %d, scan flops %d, clock buffers %d, hold buffers %d, SLVT %.1f%%, cell area %.0f um2" \
  $stage $cells $flops $clock_buffers $hold_buffers [expr {100.0 * $slvt / $cells}] $area]

# Setup at the slow corner, hold at the fast one
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay min -corner slow -format end
report_clock_skew -setup
report_clock_skew -hold

# The slot decision: every register of the slot allocator
set slot_pins [get_pins -quiet u_slot_allocator.*/D]
puts "Slot allocator endpoints: [llength $slot_pins]"
report_checks -path_delay max -corner slow -to $slot_pins -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -to $slot_pins -fields {slew cap fanout} -digits 1
foreach state {acc avail read_entry read_slot decision} {
  set pins [get_pins -quiet "u_slot_allocator.${state}*/D"]
  if {[llength $pins]} {
    puts "slot state $state: [llength $pins] endpoints"
    report_checks -path_delay max -corner slow -to $pins -format summary
  }
}

# The worst endpoints of the block
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock arrival at the port registers against the mean of all registers
set clock_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend clock_pins $pin
  }
}
set port_registers {}
foreach cell [get_fanout -from [get_ports {ingress_* timestamp_* lane_ready}] -endpoints_only -only_cells -flat] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports {ingress_ready lane_valid lane_data*}] -startpoints_only -only_cells -flat] {
  dict set port_registers [get_full_name $cell] 1
}
set scan_registers {}
for {set chain 0} {$chain < 15} {incr chain} {
  set scan_in [get_ports "scan_in\[$chain\]"]
  set scan_out [get_ports "scan_out\[$chain\]"]
  if {[llength $scan_in] != 1 || [llength $scan_out] != 1} {
    error "scan ports of chain $chain not found"
  }
  foreach cell [get_fanout -from $scan_in -endpoints_only -only_cells -flat] {
    dict set scan_registers [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to $scan_out -startpoints_only -only_cells -flat] {
    dict set scan_registers [get_full_name $cell] 1
  }
}
foreach {property corner} {arrival_max_rise slow arrival_min_rise fast} {
  set sum 0.0
  set low 1e9
  set high -1e9
  foreach pin $clock_pins {
    set arrival [get_property $pin $property]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  set mean [expr {$sum / [llength $clock_pins]}]
  set line [format "core_clk arrival at %s: %d registers, mean %.1f ps, range %.1f to %.1f ps" \
    $corner [llength $clock_pins] $mean $low $high]
  foreach {label registers} [list "port registers" $port_registers "scan chain ends" $scan_registers] {
    set worst 0.0
    set worst_name ""
    foreach name [dict keys $registers] {
      set pin [get_pins -quiet "$name/CLK"]
      if {$pin eq ""} {
        continue
      }
      set offset [expr {[get_property $pin $property] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    append line [format "; %d %s, worst %+.1f ps (%s)" [dict size $registers] $label $worst $worst_name]
  }
  puts $line
}

# Clock-pin slew at the slow corner, which bounds the typical one
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "worst clock-pin slew at slow: %.1f ps (%s)" $worst_slew $worst_pin]

# Cell density over the slot allocator, where the ECO places its cells
set low_x 1e12
set low_y 1e12
set high_x -1e12
set high_y -1e12
foreach inst [$block getInsts] {
  if {[string match u_slot_allocator.* [$inst getName]]} {
    set box [$inst getBBox]
    set low_x [expr {min($low_x, [$box xMin])}]
    set low_y [expr {min($low_y, [$box yMin])}]
    set high_x [expr {max($high_x, [$box xMax])}]
    set high_y [expr {max($high_y, [$box yMax])}]
  }
}
set region_area 0
set filled 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set box [$inst getBBox]
  set width [expr {min($high_x, [$box xMax]) - max($low_x, [$box xMin])}]
  set height [expr {min($high_y, [$box yMax]) - max($low_y, [$box yMin])}]
  if {$width > 0 && $height > 0} {
    set filled [expr {$filled + double($width) * $height}]
  }
}
set units [$block getDbUnitsPerMicron]
set region_area [expr {double($high_x - $low_x) * ($high_y - $low_y)}]
puts [format "slot allocator region: %.1f x %.1f um at (%.1f, %.1f), cells fill %.1f%%" \
  [expr {($high_x - $low_x) / double($units)}] [expr {($high_y - $low_y) / double($units)}] \
  [expr {$low_x / double($units)}] [expr {$low_y / double($units)}] [expr {100.0 * $filled / $region_area}]]
