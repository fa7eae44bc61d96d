# Registers of the slot allocator's decision loop
#
# Shared by the flow's setup repair (flow/repair_timing.tcl), which gives
# these registers a larger setup margin, and by the slot-margin check
# (scripts/slot_margin.tcl), which times them from sign-off's parasitics.
#
# The registers that the slot decision writes: per-stream slot state, the
# underflow counters, the decision register and the owner lookahead, and
# those that a revision adds (the ECO revision's underflow hold flags).

set ::mst_slot_loop_registers {acc avail read_entry read_slot words secondary_head_word packet_open bytes_left half
  underflow_count decision_* video_slot_sent slot owner owner_stream}

# Split the D pins of the slot allocator's registers into the loop and the
# rest. Returns a dict with the keys loop, other and found (registers of the
# list with the number of D pins found for each).
proc mst_slot_loop_pins {{extra {}}} {
  set registers [concat $::mst_slot_loop_registers $extra]
  set loop_pins {}
  set other_pins {}
  set found [dict create]
  foreach pin [all_registers -data_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![string match u_slot_allocator.* $name] || [get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set base ""
    regexp {^u_slot_allocator\.(\w+)[\[$]} $name -> base
    set register ""
    foreach candidate $registers {
      if {[string match $candidate $base]} {
        set register $candidate
        break
      }
    }
    if {$register ne ""} {
      lappend loop_pins $pin
      dict incr found $register
    } else {
      lappend other_pins $pin
    }
  }
  foreach register $registers {
    if {![dict exists $found $register]} {
      error "no register u_slot_allocator.$register found"
    }
  }
  return [dict create loop $loop_pins other $other_pins found $found]
}
