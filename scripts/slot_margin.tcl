# Slot-loop setup margin at SS

set root $::env(MST_ROOT)
set odb_file $::env(MST_SLOT_ODB)
set spef_file $::env(MST_SLOT_SPEF)
set out $::env(MST_SLOT_OUT)
set limit $::env(MST_SLOT_LIMIT_PS)
set macro_lib_dir $::env(MST_MACRO_LIB_DIR)

# Registers of the slot loop (flow/slot_loop.tcl), and those that a
# revision adds (MST_SLOT_EXTRA: the ECO revision's underflow hold flags).
# Each listed register must be found.
source $root/flow/slot_loop.tcl
source $root/scripts/corner_liberty.tcl
set extra_registers {}
if {[info exists ::env(MST_SLOT_EXTRA)]} {
  set extra_registers $::env(MST_SLOT_EXTRA)
}

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

proc unit_of {name} {
  if {[regexp {^(gen_stream\[\d+\]\.u_\w+|u_\w+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# Units of the named registers that feed a cell within three levels
proc fanin_units {inst depth} {
  set units {}
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    foreach net [get_nets -quiet -of_objects $input] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[$driver is_top_level_port]} {
          dict set units port 1
          continue
        }
        set source [$driver instance]
        set unit [unit_of [plain_name $source]]
        if {$unit ne ""} {
          dict set units $unit 1
        } elseif {$depth < 3} {
          set units [dict merge $units [fanin_units $source [expr {$depth + 1}]]]
        }
      }
    }
  }
  return $units
}

# Units along a path, in path order. Flat synthesis names only registers,
# clock gates and macros by unit, so an unnamed cell is given the units
# of the registers in its near fan-in, which are listed apart.
proc path_units {path_end} {
  set units {}
  set near {}
  set seen {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [plain_name $pin]
    if {[string first / $name] < 0} {
      set unit port
    } else {
      set unit [unit_of $name]
    }
    if {$unit eq ""} {
      set inst [$pin instance]
      set key [plain_name $inst]
      if {![dict exists $seen $key]} {
        dict set seen $key 1
        set near [dict merge $near [fanin_units $inst 1]]
      }
    } elseif {[lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  return [list [join $units " > "] [join [lsort [dict keys $near]] ", "] [dict size $seen]]
}

proc write_rows {file path_ends count} {
  set handle [open $file w]
  puts $handle "rank\tslack_ps\tstartpoint\tendpoint\tunits\tfanin_units\tunnamed_cells"
  set rank 0
  foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    incr rank
    set slack [format %.1f [get_property $path_end slack]]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    lassign [path_units $path_end] units near unnamed
    puts $handle "$rank\t$slack\t$start\t$end\t$units\t$near\t$unnamed"
    puts [format "slot_margin: %2d %7s ps  %s -> %s" $rank $slack $start $end]
    puts "slot_margin:               units $units; fan-in of $unnamed unnamed cells: $near"
  }
  close $handle
}

if {[catch {

  # Refuse missing inputs before the long reads
  foreach file [list $odb_file $spef_file $macro_lib_dir/fakeregfile_128x64.lib $macro_lib_dir/fakeregfile_64x64.lib] {
    if {![file readable $file]} {
      error "$file not found"
    }
  }
  file mkdir $out

  # Read the SS Liberty of the three Vt flavours and the SRAMs (scripts/corner_liberty.tcl)
  puts "slot_margin: reading SS Liberty (LVT, RVT, SLVT) and the SRAM views"
  suppress_message STA 1212
  mst_read_corner_liberty $::env(FLOW_HOME) $macro_lib_dir SS

  puts "slot_margin: reading $odb_file"
  read_db $odb_file

  puts "slot_margin: reading $spef_file"
  read_spef $spef_file

  # Source the functional constraints with the built tree, which carry the 5% OCV derates,
  # with scan_en held low as in sign-off's functional mode
  puts "slot_margin: reading constraints/mst_func.sdc"
  set ::clock_tree_built 1
  set ::env(MST_SCAN_FREE) 0
  read_sdc $root/constraints/mst_func.sdc

  # Split the slot allocator's register D pins into the loop and the rest
  set split [mst_slot_loop_pins $extra_registers]
  set loop_pins [dict get $split loop]
  set other_pins [dict get $split other]
  puts "slot_margin: [llength $loop_pins] slot-loop register D pins, [llength $other_pins] other D pins under u_slot_allocator"

  # Time the slot loop
  puts "slot_margin: timing the slot loop's endpoints at SS"
  set loop_ends [find_timing_paths -to $loop_pins -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $loop_ends]} {
    error "no constrained setup path ends at the slot loop's registers"
  }
  puts "slot_margin: worst 10 slot-loop endpoints"
  write_rows $out/slot_endpoints.tsv $loop_ends 10
  set loop_worst [get_property [lindex $loop_ends 0] slack]

  # Show the rest of the unit, which the ECO does not touch
  if {[llength $other_pins]} {
    set other_end [lindex [find_timing_paths -to $other_pins -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$other_end ne ""} {
      puts [format "slot_margin: worst other u_slot_allocator endpoint: %.1f ps, %s -> %s" [get_property $other_end slack] \
        [get_full_name [get_property $other_end startpoint]] [get_full_name [get_property $other_end endpoint]]]
    }
  }

  # Time the whole block
  puts "slot_margin: timing the ten worst endpoints of the block at SS"
  set block_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $block_ends]} {
    error "no constrained setup path found"
  }
  write_rows $out/worst_endpoints.tsv $block_ends 10
  set block_worst [get_property [lindex $block_ends 0] slack]

  puts "slot_margin: wrote $out/slot_endpoints.tsv and $out/worst_endpoints.tsv"
  puts [format "slot_margin: worst setup slack of the block at SS: %.1f ps" $block_worst]
  puts [format "slot_margin: worst setup slack of the slot loop at SS: %.1f ps (at least %s ps)" $loop_worst $limit]
  if {$loop_worst < $limit} {
    error "the slot loop has less than $limit ps of setup slack"
  }

} message]} {
  puts "slot_margin: FAIL: $message"
  exit 1
}

puts "slot_margin: PASS"
exit 0
