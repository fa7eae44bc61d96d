# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(MST_ROOT)/flow/layer_rc.tcl
source $::env(MST_SDC)
estimate_parasitics -placement

# Count cells without taps, end caps and SRAMs
set block [ord::get_db_block]
set cells 0
set area 0
set slvt 0
set flops 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "cells %d, scan flops %d, SLVT %.1f%%, cell area %.0f um2, SRAM area %.0f um2" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $area $macro_area]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] \
  [expr {100.0 * ($area + $macro_area) / ([$core dx] * [$core dy] / 1e6)}]]

# Setup at the slow corner, hold at the fast one
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min

# The ten worst endpoints and the worst path
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format summary
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format summary

# Estimate congestion with a global route
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/mst_place_congestion.rpt
