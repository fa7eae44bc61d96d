# Detailed routing of the ECO's changed nets, with every kept wire held
#
# Reads the database that flow/eco/hold_wires.py wrote, in which each kept
# net is a special net whose wire shapes are special wires. The router
# reroutes no special net and treats its shapes as fixed, so it routes only
# the nets without a wire: the new nets and those whose pins changed or
# moved. With the kept wires left as regular wires on R6's database, the
# router's first pass went over the whole block (40 minutes, 1,501 markers,
# run E2), and that trial was stopped.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(MST_ECO_HELD_ODB)
set block [ord::get_db_block]

set to_route 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} {
    incr to_route
  }
}
utl::info FLW 993 "ECO routes $to_route nets around the held wires."

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -verbose 1 -drc_report_iter_step 5]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0

# End after a few passes: a marker that stays is one that the router can't
# clear without moving a held wire. On R6's database the markers fell from
# 520 to 3 in nine passes, and the last three (shorts on M2, each between a
# held wire and a routed one) stood from the ninth pass to the twelfth,
# where that trial was stopped; such passes took two to three minutes each,
# and the router's default end is the 64th.
lappend route_args -droute_end_iter $::env(MST_ECO_ROUTE_END_ITER)

# Keep a metal-only ECO below the frozen layers
if {[env_var_exists_and_non_empty MST_ECO_TOP_LAYER]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MST_ECO_TOP_LAYER)
}

file delete -force $::env(REPORTS_DIR)/5_eco_route_drc.rpt
detailed_route {*}$route_args

# Report the markers that the router left
set report ""
if {[file exists $::env(REPORTS_DIR)/5_eco_route_drc.rpt]} {
  set stream [open $::env(REPORTS_DIR)/5_eco_route_drc.rpt]
  set report [read $stream]
  close $stream
}
set markers [regexp -all -line {^violation type} $report]
utl::info FLW 991 "Detailed routing left $markers markers."

# Name the held nets that a marker names, for flow/eco/hold_wires.py to
# release before the next round. They are then routed again from their own
# guides. The last round keeps its markers for sign-off to judge.
if {$markers > 0} {
  set held {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend held [$net getName]
    }
  }
  set held [lsort -unique $held]
  if {[llength $held] && ![env_var_equals MST_ECO_LAST_ROUND 1]} {
    set stream [open $::env(MST_ECO_RELEASE) w]
    puts $stream [join $held "\n"]
    close $stream
    utl::info FLW 995 "Markers name [llength $held] held nets, listed in $::env(MST_ECO_RELEASE), for the next round to route again."
  } else {
    utl::warn FLW 996 "The ECO's routing keeps $markers markers, [llength $held] of them on held nets."
  }
}

write_db $::env(MST_ECO_ROUTED_ODB)
