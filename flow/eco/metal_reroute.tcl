# Metal-only ECO: blockages for the next routing round
#
# block:   the ECO's own nets named by a marker lose their wires, and each
#          marker gets a routing blockage, grown by MST_METAL_BLOCK_GROW um,
#          on its layer. The held nets keep their wires, so the next round
#          routes those nets around the spot.
# unblock: the blockages of the round are taken out again.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(MST_METAL_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

if {$::env(MST_METAL_MODE) eq "block"} {
  set grow [expr {round($::env(MST_METAL_BLOCK_GROW) * $units)}]
  set stream [open $::env(MST_ECO_REROUTE)]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set out [open $::env(MST_METAL_BLOCKS) w]
  set nets [dict create]
  set blocked [dict create]
  foreach line $lines {
    lassign $line name layer_name x1 y1 x2 y2
    set net [$block findNet $name]
    set layer [$tech findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL"} {
      utl::error FLW 1010 "Unreadable reroute line: $line"
    }
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 1011 "[$net getName] has no guides to route again"
    }
    dict set nets $name $net
    set box [list [expr {round($x1 * $units) - $grow}] [expr {round($y1 * $units) - $grow}] \
      [expr {round($x2 * $units) + $grow}] [expr {round($y2 * $units) + $grow}]]
    if {![dict exists $blocked "$layer_name $box"]} {
      odb::dbObstruction_create $block $layer {*}$box
      puts $out "$layer_name $box"
      dict set blocked "$layer_name $box" 1
    }
  }
  close $out
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 1012 "Blocked [dict size $blocked] marker spots and dropped the wires of [dict size $nets] nets."
} else {
  set stream [open $::env(MST_METAL_BLOCKS)]
  set wanted [dict create]
  foreach line [split [string trim [read $stream]] "\n"] {
    dict set wanted $line 1
  }
  close $stream
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[dict exists $wanted $key]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [dict size $wanted]} {
    utl::error FLW 1013 "Took out $removed of [dict size $wanted] blockages."
  }
  utl::info FLW 1014 "Took out $removed blockages."
}

write_db $::env(MST_METAL_OUT)
