# Check the ECO's routing round on the block with the held wires restored
#
# The router checks its new wires against the held (special) wires less
# fully than against other nets' wires: run E3a's routing ended with no
# marker, yet sign-off's check of the restored block found 72 violations,
# each between a held wire and a new wire or cell. This step runs the
# router's rule checker (drt::check_drc) on the restored block, where every
# net is a regular net again, in boxes around the guides of the nets that
# the ECO routed, and names each held net that a marker pairs with a routed
# net or a cell, for flow/eco/hold_wires.py to release before the next
# round. This is a step of the flow; sign-off's own checks judge the result.
#
# Inputs (environment):
#   MST_ECO_CHECK_ODB  restored block of this round
#   MST_ECO_HELD_LIST  held nets (hold_wires.py's HELD.txt)
#   MST_ECO_RELEASE    list of nets to release; held nets found here are added
#   MST_ECO_LAST_ROUND 1 in the last round: report only, release nothing
#   MST_ECO_CHECK_TILE tile edge in database units (boxes are runs of tiles)

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(MST_ECO_CHECK_ODB)
set block [ord::get_db_block]

# Give back the flow's signal layers, which a metal-only ECO narrows for
# its own routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tile $::env(MST_ECO_CHECK_TILE)

# Net names are compared without escapes, as the router's report may
# write them either way; the held list keeps its own spelling
proc plain_name {name} {
  return [string map {\\ {}} $name]
}
set held [dict create]
set stream [open $::env(MST_ECO_HELD_LIST)]
foreach line [split [read $stream] "\n"] {
  set fields [split [string trim $line] " "]
  if {[llength $fields] == 2} {
    dict set held [plain_name [lindex $fields 0]] [lindex $fields 0]
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 982 "Unreadable line in the held list: $line"
  }
}
close $stream

# Tiles touched by a guide of a net that the ECO routed (a regular net
# with a wire that is not held), each guide grown by one tile's quarter
set grow [expr {$tile / 4}]
set die [$block getDieArea]
set columns [expr {[$die xMax] / $tile + 1}]
set rows [expr {[$die yMax] / $tile + 1}]
set marked [dict create]
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $held [plain_name [$net getName]]]} {
    continue
  }
  incr routed
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set i1 [expr {max(0, ([$box xMin] - $grow) / $tile)}]
    set i2 [expr {min($columns - 1, ([$box xMax] + $grow) / $tile)}]
    set j1 [expr {max(0, ([$box yMin] - $grow) / $tile)}]
    set j2 [expr {min($rows - 1, ([$box yMax] + $grow) / $tile)}]
    for {set j $j1} {$j <= $j2} {incr j} {
      for {set i $i1} {$i <= $i2} {incr i} {
        dict set marked $i,$j 1
      }
    }
  }
}
if {$routed == 0} {
  utl::error FLW 989 "No routed net outside the held list: nothing for the ECO check to look at."
}

# One box per run of marked tiles in a row
set boxes {}
for {set j 0} {$j < $rows} {incr j} {
  set start -1
  for {set i 0} {$i <= $columns} {incr i} {
    set on [expr {$i < $columns && [dict exists $marked $i,$j]}]
    if {$on && $start < 0} {
      set start $i
    } elseif {!$on && $start >= 0} {
      lappend boxes [list [expr {$start * $tile}] [expr {$j * $tile}] \
        [expr {min([$die xMax], $i * $tile)}] [expr {min([$die yMax], ($j + 1) * $tile)}]]
      set start -1
    }
  }
}
utl::info FLW 988 "ECO check: $routed routed nets, [dict size $marked] tiles of $tile units in [llength $boxes] boxes."

# Check each box and read its markers
set report $::env(REPORTS_DIR)/5_eco_check.rpt
set out [open $report w]
set markers 0
set paired 0
set held_only 0
set release [dict create]
set reroute {}
set index 0
foreach box $boxes {
  set file $::env(REPORTS_DIR)/5_eco_check_box.rpt
  file delete -force $file
  drt::check_drc -box $box -output_file $file
  if {![file exists $file]} {
    utl::error FLW 987 "The router's checker wrote no report for box $box."
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  puts $out "# box $index: $box"
  puts -nonewline $out $text
  incr index
  foreach {match type srcs bbox layer} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = (.*) on Layer (\S+)$} $text] {
    incr markers
    set held_nets {}
    set routed_nets {}
    set other 0
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {[string match net:* $src]} {
        set name [plain_name [string range $src 4 end]]
        if {[dict exists $held $name]} {
          lappend held_nets [dict get $held $name]
          continue
        }
        set net [$block findNet [string range $src 4 end]]
        if {$net eq "NULL"} {
          set net [$block findNet $name]
        }
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {$net ne "NULL"} {
          lappend routed_nets [$net getName]
        }
      }
      incr other
    }
    if {[llength $held_nets] == 0} {
      continue
    }
    if {$other} {
      incr paired
      foreach name $held_nets {
        dict set release $name 1
      }
      lappend reroute [list $routed_nets $layer $bbox]
    } else {
      incr held_only
    }
  }
}
close $out
# Every marker in the report must have been read
set stream [open $report]
set counted [regexp -all -line {^violation type} [read $stream]]
close $stream
if {$counted != $markers} {
  utl::error FLW 986 "The ECO check read $markers markers of $counted in $report."
}
utl::info FLW 985 "ECO check: $markers markers, $paired pairing a held net with a routed net or a cell, $held_only on held nets alone (not released)."

# A metal-only ECO releases no held net. It routes its own nets in each
# marker again around a blockage over the marker instead.
if {[env_var_exists_and_non_empty MST_ECO_REROUTE]} {
  set stream [open $::env(MST_ECO_REROUTE) w]
  foreach entry $reroute {
    lassign $entry nets layer bbox
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $bbox -> x1 y1 x2 y2]} {
      utl::error FLW 981 "Unreadable marker box: $bbox"
    }
    if {[llength $nets] == 0} {
      utl::warn FLW 980 "A marker at $bbox on $layer pairs a held net with a cell and no routed net."
    }
    foreach name $nets {
      puts $stream "$name $layer $x1 $y1 $x2 $y2"
    }
  }
  close $stream
  utl::info FLW 979 "ECO check names [llength $reroute] markers for the routed nets to go round."
} elseif {[dict size $release]} {
  if {[env_var_equals MST_ECO_LAST_ROUND 1]} {
    utl::warn FLW 984 "The last round leaves [dict size $release] held nets in markers with routed nets or cells: [dict keys $release]"
  } else {
    set names [dict keys $release]
    if {[file exists $::env(MST_ECO_RELEASE)]} {
      set stream [open $::env(MST_ECO_RELEASE)]
      foreach line [split [read $stream] "\n"] {
        if {[string trim $line] ne ""} {
          lappend names [string trim $line]
        }
      }
      close $stream
    }
    set stream [open $::env(MST_ECO_RELEASE) w]
    puts $stream [join [lsort -unique $names] "\n"]
    close $stream
    utl::info FLW 983 "ECO check releases [dict size $release] held nets: [dict keys $release]"
  }
}
