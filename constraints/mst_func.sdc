# Monoceros-MST functional mode

source /opt/signoff/sdc.tcl

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode
# The flow sets MST_SCAN_FREE to leave scan_en free, so that placement and
# hold repair also see the shift paths, at speed. A free scan_en gets no
# input delay, so no path from it is timed. It is a constant in both
# sign-off modes, and a budget from the mean clock arrival would hold its
# tree of 11,000 enable pins to one core_clk cycle.
set scan_free [expr {[info exists ::env(MST_SCAN_FREE)] && $::env(MST_SCAN_FREE)}]
if {!$scan_free} {
  # Hold scan_en low, which selects the functional data input of every flop
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Give the SRAMs 10% because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Ingress and timestamp, west
set ingress_inputs [get_ports {ingress_valid ingress_data[*] ingress_sop ingress_eop ingress_empty[*] timestamp_valid timestamp_value[*]}]
set_input_delay {*}$core_outside -max 400 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 400 [get_ports ingress_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ingress_ready]

# Lane bus, east
set_input_delay {*}$core_outside -max 550 [get_ports lane_ready]
set_input_delay {*}$core_outside -min 0 [get_ports lane_ready]
set lane_outputs [get_ports {lane_valid lane_data[*]}]
set_output_delay {*}$core_outside -max 550 $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs

# Register ring, north
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Scan, south
# The chains hold their functional budget here, so that the ports keep a
# timed path when scan_en is free.
for {set chain 0} {$chain < 16} {incr chain} {
  set outside [expr {$chain < 15 ? $core_outside : $ring_outside}]
  set budget [expr {$chain < 15 ? 400 : 4000}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# Each reset pin is timed from its own clock only to give it an arrival.
# The pins are asynchronous and enter only through the two reset
# synchronizers, so they get a bound of one core_clk period in place of a
# clocked budget.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Drop the hold check on the reset pins, which the synchronizers make moot.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# Bound every ring-to-core path to one core_clk period. These paths are the
# request synchronizer, the ring reset state synchronizer and the held
# address and data, which stay stable until the synchronized request has
# passed two flops, so one period keeps them settled before they are used.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound every core-to-ring path (acknowledge, core reset state and held read
# data, qualified the same way) to the same period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop hold from ring_clk to core_clk, because the two clocks are
# asynchronous and every such path ends at a synchronizer or a held word.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop hold from core_clk to ring_clk for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
