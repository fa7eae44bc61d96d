# Hand-off views of one corner

# Each corner runs in its own session, because with several corners loaded
# write_timing_model gives every view the slow corner's clock to output.
# MST_VIEW_TASK picks the work: model writes the parasitics, the timing
# model and at the slow corner the abstract; sdc writes one mode's
# self-contained SDC; check times that SDC afresh against the mode's own;
# block times the functional SDC without drivers and derates, as the timing
# model sees the block, with the edges at its inputs that MST_VIEW_EDGES
# names.
set corner $::env(MST_VIEW_CORNER)
set task $::env(MST_VIEW_TASK)
set out $::env(MST_VIEW_OUT)
set root $::env(MST_ROOT)
set revision $::env(MST_VIEW_REVISION)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
array set process {slow SS typical TT fast FF}
set tag $process($corner)
file mkdir $out
puts "views: $revision revision, corner $corner ($tag), task $task, from $::env(MST_VIEW_ODB)"

# Read the routed block and the corner's Liberty (scripts/corner_liberty.tcl)
read_db $::env(MST_VIEW_ODB)
source $root/scripts/corner_liberty.tcl
mst_read_corner_liberty $::env(FLOW_HOME) $::env(MST_MACRO_LIB_DIR) $tag

# Port slacks in ps, worst and by edge at the port, and the port's
# transitions, then the worst slacks of the block, as rows of a table
proc write_port_slacks {handle} {
  set rows {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output}} {
      set row [list port [get_full_name $port] $direction]
      foreach property {slack_max slack_min slack_max_rise slack_max_fall slack_min_rise slack_min_fall
                        slew_max_rise slew_max_fall} {
        lappend row [get_property $port $property]
      }
      lappend rows $row
    }
  }
  foreach row [lsort -index 1 $rows] {
    puts $handle [join $row \t]
  }
  foreach side {max min} {
    puts $handle [join [list worst $side [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]] \t]
  }
}

# Latest (max) or earliest (min) arrival of a clock's rising edge at a pin, in ps
proc edge_arrival {name clock side} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string first " $clock ^ (clock prop" [$path tag]] >= 0} {
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {[llength $arrivals] == 0} {
    error "views: $clock does not reach $name"
  }
  return [tcl::mathfunc::$side {*}$arrivals]
}

if {$task eq "sdc"} {
  set mode $::env(MST_VIEW_MODE)
  read_spef $out/mst_$corner.spef

  # Read the mode's constraints as the flow and sign-off do
  set ::clock_tree_built 1
  source $root/constraints/mst_$mode.sdc
  sta::worst_slack_cmd max

  # Record the port slacks that the written SDC must reproduce
  set table [open $out/ports_${mode}_$corner.tsv w]
  write_port_slacks $table

  # Resolve every reference pin into a plain delay
  # An input delay counts from the reference pin's clock arrival, late for
  # -max and early for -min, and an output delay's required time moves by
  # the same arrival. Both become numbers from the clock edge at the port.
  write_sdc -no_timestamp -digits 4 $out/mst_${mode}_$corner.raw
  set handle [open $out/mst_${mode}_$corner.raw]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  file delete $out/mst_${mode}_$corner.raw
  set body {}
  set references {}
  foreach line $lines {
    if {[string match "#*" $line]} {
      continue
    }
    if {![string match "*-reference_pin*" $line]} {
      lappend body $line
      continue
    }
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (-clock \[get_clocks \{(\S+)\}\] -(min|max) .*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$} \
            $line -> command delay options clock side pin ports]} {
      error "views: cannot resolve the reference pin in: $line"
    }
    if {![dict exists $references $clock $pin]} {
      dict set references $clock $pin [list [edge_arrival $pin $clock min] [edge_arrival $pin $clock max]]
    }
    set arrival [lindex [dict get $references $clock $pin] [expr {$side eq "max"}]]
    set resolved [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend body "$command [format %.4f $resolved] $options$ports"
  }
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      error "views: $clock has [dict size $pins] reference pins, expected one"
    }
    dict for {pin arrivals} $pins {
      puts $table [join [list reference $clock $pin {*}[lmap value $arrivals {format %.4f $value}]] \t]
    }
  }
  close $table

  # Write the SDC with a header that gives the resolved arrivals
  set handle [open $out/mst_${mode}_$corner.sdc w]
  puts $handle "# Monoceros-MST $mode mode at $tag, $revision revision"
  puts $handle "#"
  puts $handle "# Written by scripts/write_views.tcl from constraints/mst_$mode.sdc on the"
  puts $handle "# routed database with its $corner parasitics. The port budgets count from"
  puts $handle "# the mean clock arrival at the block's registers. Here they are plain"
  puts $handle "# delays from the clock edge at the clock port, for this corner only:"
  dict for {clock pins} $references {
    dict for {pin arrivals} $pins {
      puts $handle [format "#   %s reaches %s at %.1f ps (min) and %.1f ps (max)" $clock $pin {*}$arrivals]
    }
  }
  puts $handle "# Input delays add that arrival and output delays subtract it."
  puts $handle [join $body "\n"]
  close $handle
  puts "views: wrote mst_${mode}_$corner.sdc with [llength [dict keys $references]] clocks resolved"
  exit
}

if {$task eq "check"} {
  set mode $::env(MST_VIEW_MODE)
  set sdc $::env(MST_VIEW_SDC)
  read_spef $out/mst_$corner.spef

  # Refuse an SDC that still leans on the sign-off command's sdc.tcl
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach word {source -reference_pin at_mean_arrival} {
    if {[string first $word $text] >= 0} {
      error "views: $sdc still contains '$word'"
    }
  }
  read_sdc $sdc
  if {[info commands at_mean_arrival] ne ""} {
    error "views: reading $sdc defined at_mean_arrival"
  }
  sta::worst_slack_cmd max

  # Compare every row with the slacks of the mode's own SDC
  set expected {}
  set handle [open $out/ports_${mode}_$corner.tsv]
  foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      port - worst {dict set expected "[lindex $fields 0] [lindex $fields 1]" [lrange $fields 2 end]}
      reference {}
      default {error "views: cannot read '$line' in ports_${mode}_$corner.tsv"}
    }
  }
  close $handle
  if {[dict size $expected] == 0} {
    error "views: ports_${mode}_$corner.tsv holds no slacks"
  }
  set channel [file tempfile scratch]
  write_port_slacks $channel
  seek $channel 0
  set measured {}
  foreach line [split [string trimright [read $channel] "\n"] "\n"] {
    set fields [split $line \t]
    dict set measured "[lindex $fields 0] [lindex $fields 1]" [lrange $fields 2 end]
  }
  close $channel
  file delete $scratch
  set misses 0
  set largest 0.0
  dict for {key values} $expected {
    if {![dict exists $measured $key]} {
      puts "views: MISS $key is not in the written SDC's timing"
      incr misses
      continue
    }
    foreach want $values have [dict get $measured $key] {
      if {$want eq $have} {
        continue
      }
      if {[string is double -strict $want] && [string is double -strict $have] && "INF" ni [list $want $have]} {
        set apart [expr {abs($want - $have)}]
        set largest [expr {max($largest, $apart)}]
        if {$apart <= 0.01} {
          continue
        }
      }
      puts "views: MISS $key: [join $values /] with the mode's SDC, [join [dict get $measured $key] /] with $sdc"
      incr misses
      break
    }
  }
  if {$misses > 0} {
    error "views: $sdc differs from constraints/mst_$mode.sdc on $misses rows"
  }
  puts [format "views: %s gives the same slacks on %d rows, largest difference %.4f ps" \
    [file tail $sdc] [dict size $expected] $largest]
  exit
}

if {$task eq "block"} {
  set sdc $::env(MST_VIEW_SDC)
  set edges $::env(MST_VIEW_EDGES)
  read_spef $out/mst_$corner.spef

  # Drop the drivers and derates from the written SDC
  # write_timing_model leaves the derates out of every arc, and the model is
  # written without drivers, so the block is timed here the same way.
  set dropped {set_driving_cell 0 set_timing_derate 0}
  set kept {}
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    set command [lindex [regexp -inline {^\S+} $line] 0]
    if {[dict exists $dropped $command] && [string index $line end] eq "\\"} {
      error "views: cannot drop the continued line '$line' from $sdc"
    } elseif {[dict exists $dropped $command]} {
      dict incr dropped $command
    } else {
      lappend kept $line
    }
  }
  close $handle
  dict for {command count} $dropped {
    if {$count == 0} {
      error "views: no $command found in $sdc"
    }
  }
  set copy $out/mst_func_${edges}_$corner.sdc
  set handle [open $copy w]
  puts $handle [join $kept "\n"]
  close $handle
  read_sdc $copy
  file delete $copy

  # Give the clock or the data inputs the budget driver's transitions
  # The model's arcs do not change with the transition at a pin, but the
  # block's paths do. Its figures are therefore taken with ideal edges, with
  # the clock pins as slow as the budget driver makes them (later clock),
  # and with the data inputs that slow (later data).
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set driven 0
  if {$edges ne "ideal"} {
    set handle [open $out/ports_func_$corner.tsv]
    foreach line [split [string trimright [read $handle] "\n"] "\n"] {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "port" || [lindex $fields 2] ne "input"} {
        continue
      }
      set port [lindex $fields 1]
      if {($port in $clock_ports) == ($edges eq "clock_driven")} {
        lassign [lrange $fields end-1 end] rise fall
        set_input_transition -rise $rise [get_ports $port]
        set_input_transition -fall $fall [get_ports $port]
        incr driven
      }
    }
    close $handle
    if {$driven == 0} {
      error "views: no input of ports_func_$corner.tsv got a transition for $edges"
    }
  }
  sta::worst_slack_cmd max

  # Record the port slacks of the block
  set table [open $out/ports_${edges}_$corner.tsv w]
  write_port_slacks $table
  close $table
  puts "views: wrote ports_${edges}_$corner.tsv from [file tail $sdc] without its\
    [dict get $dropped set_driving_cell] driving cells and [dict get $dropped set_timing_derate] derates,\
    $driven inputs with the budget driver's transitions"
  exit
}

# Extract parasitics at this corner
source $root/flow/layer_rc.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/mst_$corner.spef
read_spef $out/mst_$corner.spef

# Time the functional mode without the input drivers
# write_timing_model counts a driving cell into every arc, so the view is
# written from a copy of the SDC without set_driving_cell, and the
# integrator adds the real drivers.
set ::clock_tree_built 1
set source [open $root/constraints/mst_func.sdc]
set copy [open $out/mst_func_views_$corner.sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
  } else {
    puts $copy $line
  }
}
close $source
close $copy
if {$dropped == 0} {
  error "views: no set_driving_cell found in constraints/mst_func.sdc"
}
source $out/mst_func_views_$corner.sdc
file delete $out/mst_func_views_$corner.sdc
write_timing_model -library_name mst_${revision}_$corner -cell_name mst_top $out/model_$corner.lib
puts "views: wrote mst_$corner.spef and model_$corner.lib"

# Stop here except at the slow corner, which writes the abstract
if {$corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $out/mst.lef

# Find the reserved M7 tracks
# The bloated abstract covers all of M7, which would keep the top level's
# buses off the tracks that the block leaves free for them. Each reserved
# track's blockage, widened by the M7 spacing on both sides, is cut out of
# the M7 obstruction.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set spacing [$m7 getSpacing]
set openings {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend openings [list [expr {[$box xMin] - $spacing - [$die xMin]}] [expr {[$box xMax] + $spacing - [$die xMin]}]]
  }
}
if {[llength $openings] == 0} {
  error "views: no reserved M7 track found in the database"
}

# Write M7 as strips between the openings
set height [expr {([$die yMax] - [$die yMin]) / double($units)}]
set strips "    LAYER M7 ;\n"
set left 0
foreach opening [lsort -integer -index 0 $openings] {
  lassign $opening start end
  if {$start > $left} {
    append strips [format "     RECT  %.3f 0 %.3f %.3f ;\n" [expr {$left / double($units)}] [expr {$start / double($units)}] $height]
  }
  set left $end
}
set width [expr {[$die xMax] - [$die xMin]}]
if {$left < $width} {
  append strips [format "     RECT  %.3f 0 %.3f %.3f ;\n" [expr {$left / double($units)}] [expr {$width / double($units)}] $height]
}
set handle [open $out/mst.lef]
set text [read $handle]
close $handle
if {[regsub {    LAYER M7 ;\n     RECT [^\n]*\n} $text $strips text] != 1} {
  error "views: the abstract has no single M7 obstruction to replace"
}
set handle [open $out/mst.lef w]
puts -nonewline $handle $text
close $handle
puts "views: wrote mst.lef with [llength $openings] reserved M7 tracks open"

# Count the SRAM instances for the notes
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile_* $master]} {
    dict incr srams $master
  }
}
if {[dict size $srams] == 0} {
  error "views: no SRAM instance found in the database"
}

# Write the notes that go with the views
set handle [open $out/notes.txt w]
puts $handle "Monoceros-MST hand-off views, $revision revision"
puts $handle ""
puts $handle "Written by make views-$revision (scripts/write_views.tcl) from"
puts $handle "$::env(MST_VIEW_ODB)."
puts $handle "See the guide Integrating Monoceros-MST, section Views."
puts $handle ""
puts $handle "The SRAM cells in mst.gds are empty. The kit has LEF and Liberty but no"
puts $handle "GDS for its SRAM macros, so the layout holds these instances as cells"
puts $handle "without shapes:"
dict for {master count} $srams {
  puts $handle "  $master, $count instances"
}
puts $handle "Replace them with real SRAM layout before the chip's DRC and LVS, which"
puts $handle "otherwise see no SRAM shapes. sram_cells.txt gives the shape count of"
puts $handle "each of these cells as read back from mst.gds."
puts $handle ""
puts $handle "mst_func_CORNER.sdc and mst_shift_CORNER.sdc need no other file. Their"
puts $handle "port delays count from the clock edge at the clock port and hold only"
puts $handle "at their own corner, so time each corner with its own SDC."
puts $handle ""
puts $handle "Read mst_CORNER.lib for setup (read_liberty -max) and mst_CORNER_min.lib"
puts $handle "for hold (read_liberty -min). They differ in the clock to output, which"
puts $handle "is the longest path in the max view and the shortest in the min view."
puts $handle "Both are written in the functional mode without input drivers or"
puts $handle "derates, so add the real drivers and your own derates at the top level."
puts $handle "Their arcs hold for any transition at an input pin between an ideal edge"
puts $handle "and the one that a BUFx2_ASAP7_75t_R gives it. ports_func_CORNER.tsv lists"
puts $handle "those transitions in its last two columns (rise, fall)."
close $handle
