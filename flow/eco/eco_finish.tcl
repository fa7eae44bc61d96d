# Finish the ECO's routed database: check it, fill, connect the supplies
#
# Reads the database in which flow/eco/hold_wires.py gave the kept nets
# their own wires back.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(MST_ECO_ROUTE_ODB)
set block [ord::get_db_block]

# Give back the flow's signal layers, which a metal-only ECO narrows for
# its own routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    utl::error FLW 994 "Signal net [$net getName] is still special after the held wires were restored."
  }
}
if {![design_is_routed]} {
  utl::error FLW 990 "The ECO leaves unrouted nets."
}

# The platform has no diode cell, so the base flow's antenna repair inserts
# nothing; the check is reported as the base flow does
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# A metal-only ECO keeps the base's fill as it is
if {![env_var_equals MST_ECO_KEEP_FILL 1]} {
  filler_placement $::env(FILL_CELLS)
}
check_placement
source $::env(MST_ROOT)/flow/connect_supplies.tcl
write_db $::env(RESULTS_DIR)/6_1_fill.odb
