# Hold buffer census at FF

set root $::env(MST_ROOT)
set odb_file $::env(MST_CENSUS_ODB)
set out $::env(MST_CENSUS_OUT)
set parasitics $::env(MST_CENSUS_PARASITICS)
set macro_lib_dir $::env(MST_MACRO_LIB_DIR)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $root/scripts/corner_liberty.tcl

proc say {text} {
  puts "hold_census: $text"
  flush stdout
}

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

# Finite hold slack of a pin in ps, or "" where no hold check ends there
proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return ""
  }
  return $slack
}

# Endpoint class of a checked pin
proc pin_class {pin} {
  if {[$pin is_top_level_port]} {
    return output_port
  }
  set cell [get_property [$pin instance] ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match fakeregfile_* $cell]} {
    return sram_input
  }
  if {[string match SDF* $cell] && $port eq "SI"} {
    return scan_input
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $cell] && $port eq "D"} {
    return flop_data
  }
  if {[string match ICG* $cell]} {
    return gate_enable
  }
  return other_input
}

# Net name on the register clock pin of an instance
proc clock_leaf {inst} {
  global leaf_of
  set name [plain_name $inst]
  if {![info exists leaf_of($name)]} {
    set leaf_of($name) ""
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_register_clock]} {
        set net [$pin net]
        if {$net ne "NULL"} {
          set leaf_of($name) [plain_name $net]
        }
        break
      }
    }
  }
  return $leaf_of($name)
}

# Launching register of a pin, walked back through one-input cells.
# Returns {register INST}, {port NAME}, or {logic {}} where a cell with
# several inputs stops the walk.
proc launch_walk {pin} {
  global register
  for {set step 0} {$step < 64} {incr step} {
    set net [$pin net]
    if {$net eq "NULL"} {
      return {logic {}}
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[$candidate is_driver]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      set ports [get_ports -quiet -of_objects $net]
      if {[llength $ports] == 1} {
        return [list port [plain_name [lindex $ports 0]]]
      }
      return {logic {}}
    }
    if {[$driver is_top_level_port]} {
      return [list port [plain_name $driver]]
    }
    set inst [$driver instance]
    if {[info exists register([plain_name $inst])]} {
      return [list register $inst]
    }
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return {logic {}}
    }
    set pin [lindex $inputs 0]
  }
  return {logic {}}
}

# Delay added by hold buffers along a path, in ps: for each run of hold
# buffers, the arrival at the first pin after the run less the arrival at
# the run's first input
proc chain_delay {path_end} {
  global hold_buffer
  set delay 0.0
  set start ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set on_hold 0
    if {![$pin is_top_level_port] && [info exists hold_buffer([plain_name [$pin instance]])]} {
      set on_hold 1
    }
    if {$on_hold && $start eq ""} {
      set start [get_property $point arrival]
    } elseif {!$on_hold && $start ne ""} {
      set delay [expr {$delay + [get_property $point arrival] - $start}]
      set start ""
    }
  }
  return $delay
}

# Value at a fraction of a sorted list, by nearest rank
proc rank_value {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

proc histogram {values} {
  set bins {}
  foreach value $values {
    dict incr bins [expr {5 * int(floor($value / 5.0))}]
  }
  return $bins
}

if {[catch {

  # Refuse missing inputs
  if {$parasitics ni {estimate extracted}} {
    error "MST_CENSUS_PARASITICS must be estimate or extracted, not '$parasitics'"
  }
  set inputs [list $odb_file $root/constraints/mst_func.sdc $root/flow/layer_rc.tcl \
    $macro_lib_dir/fakeregfile_128x64.lib $macro_lib_dir/fakeregfile_64x64.lib]
  if {$parasitics eq "extracted"} {
    set spef_file $::env(MST_CENSUS_SPEF)
    set estimate_file $out/endpoint_slack_estimate.tsv
    lappend inputs $spef_file $estimate_file $out/estimate_source.txt
  }
  foreach file $inputs {
    if {![file readable $file]} {
      error "$file not found"
    }
  }
  file mkdir $out

  # Read the FF Liberty of the three Vt flavours and the SRAMs (scripts/corner_liberty.tcl)
  say "reading FF Liberty (LVT, RVT, SLVT) and the SRAM views"
  suppress_message STA 1212
  mst_read_corner_liberty $::env(FLOW_HOME) $macro_lib_dir FF

  say "reading $odb_file"
  read_db $odb_file

  # Find the hold buffers by the name that repair_timing gives them
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      set hold_buffer([string map {\\ {}} [$inst getName]]) 1
      dict incr masters [[$inst getMaster] getName]
    }
  }
  set hold_count [array size hold_buffer]
  if {$hold_count == 0} {
    error "no instance named hold* in $odb_file, so there is no hold buffer to classify"
  }
  dict for {master count} $masters {
    if {![string match BUF* $master]} {
      error "$count instances named hold* are $master, not buffers"
    }
  }
  say "$hold_count hold buffers by instance name hold*, masters: $masters"
  if {[llength [get_cells -quiet hold*]] != $hold_count} {
    error "the timer finds [llength [get_cells -quiet hold*]] cells named hold*, the database $hold_count"
  }

  # Time functional mode with scan_en held at 0, as sign-off does
  # MST_SCAN_FREE is unset here because the Makefile exports the flow's
  # setting, which would leave scan_en free.
  unset -nocomplain ::env(MST_SCAN_FREE)
  set ::clock_tree_built 1
  if {$parasitics eq "estimate"} {
    # Estimate wires as the hold repair after the tree did. The SDC is read
    # on both sides of the estimate, because the port budgets take the mean
    # clock arrival and the estimate needs the clocks for the clock wires.
    say "estimating parasitics from placement with flow/layer_rc.tcl"
    source $root/flow/layer_rc.tcl
    source $root/constraints/mst_func.sdc
    estimate_parasitics -placement
    source $root/constraints/mst_func.sdc
    estimate_parasitics -placement
  } else {
    # Read the SPEF before the SDC, whose port budgets take the mean clock
    # arrival, and again after it, so that no net keeps a reduced model made
    # before the port loads were set
    say "reading $spef_file"
    read_spef $spef_file
    source $root/constraints/mst_func.sdc
    say "reading $spef_file again after the constraints"
    read_spef $spef_file
  }

  # Hold slack of every checked endpoint
  say "timing every endpoint at FF on $parasitics parasitics"
  set unchecked 0
  set endpoints {}
  foreach pin [sta::endpoints] {
    set slack [hold_slack $pin]
    if {$slack eq ""} {
      incr unchecked
      continue
    }
    set name [plain_name $pin]
    set slack_of($name) $slack
    set pin_of($name) $pin
    lappend endpoints $name
  }
  if {![llength $endpoints]} {
    error "no endpoint has a hold check"
  }
  set worst [tcl::mathfunc::min {*}[lmap name $endpoints {set slack_of($name)}]]
  say [format "%d endpoints with a hold check, worst %.2f ps; %d without one" [llength $endpoints] $worst $unchecked]
  set handle [open $out/endpoint_slack_$parasitics.tsv w]
  puts $handle "endpoint\tslack_ps"
  foreach name $endpoints {
    puts $handle "$name\t$slack_of($name)"
  }
  close $handle
  say "wrote $out/endpoint_slack_$parasitics.tsv"

  # Stamp the estimate with its database, which the extracted session must share
  set stamp [list [file normalize $odb_file] [file size $odb_file] [file mtime $odb_file]]
  if {$parasitics eq "estimate"} {
    set handle [open $out/estimate_source.txt w]
    puts $handle $stamp
    close $handle
    say "PASS (estimate session)"
    exit 0
  }

  set handle [open $out/estimate_source.txt]
  set estimate_stamp [string trim [read $handle]]
  close $handle
  if {$estimate_stamp ne $stamp} {
    error "$estimate_file was made from another database ($estimate_stamp)"
  }

  # Class every instance for the power groups
  # CTS names its buffers clkbuf*, clkload* and delaybuf*, and the SRAM
  # clock buffers are sram_clock_buffer_*. A cell that drives a CLOCK net
  # under another name is counted in the clock tree too, and reported.
  say "classing every instance"
  set class_count {}
  set clock_basis {}
  set handle [open $out/instance_classes.tsv w]
  puts $handle "instance\tcell\tclass"
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set cell [$master getName]
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {[info exists hold_buffer($name)]} {
      set class hold_buffer
    } elseif {[$master isBlock]} {
      set class sram
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $cell]} {
      set class register
    } elseif {[string match ICG* $cell]} {
      set class clock_tree
      dict incr clock_basis ICG
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|sram_clock_buffer_)} $name -> prefix]} {
      set class clock_tree
      dict incr clock_basis $prefix
    } elseif {$drives_clock} {
      set class clock_tree
      dict incr clock_basis "other name on a CLOCK net"
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      set class physical
    } else {
      set class logic
    }
    dict incr class_count $class
    puts $handle "$name\t$cell\t$class"
  }
  close $handle
  say "instance classes: $class_count"
  say "clock tree by master or name: $clock_basis"

  # Registers for the walk back, as the timer sees them
  foreach inst [all_registers -cells] {
    set register([plain_name $inst]) 1
  }

  # Follow each hold buffer to the endpoints it serves, through further
  # hold buffers and, where it feeds logic, through up to six levels of it
  say "following $hold_count hold buffers to their endpoints"
  set buffers {}
  set truncated 0
  foreach inst [get_cells hold*] {
    set buffer [plain_name $inst]
    lappend buffers $buffer
    set reached {}
    set seen [dict create $buffer 1]
    set front [lmap pin [get_pins -of_objects $inst -filter "direction == output"] {list $pin 0}]
    set cut 0
    while {[llength $front]} {
      set next {}
      foreach item $front {
        lassign $item driver levels
        set net [$driver net]
        if {$net eq "NULL"} {
          continue
        }
        foreach port [get_ports -quiet -of_objects $net] {
          set name [plain_name $port]
          if {[info exists slack_of($name)] && ![dict exists $reached $name]} {
            dict set reached $name $levels
          }
        }
        foreach load [get_pins -quiet -of_objects $net] {
          set name [plain_name $load]
          if {[info exists slack_of($name)]} {
            if {![dict exists $reached $name] || [dict get $reached $name] > $levels} {
              dict set reached $name $levels
            }
            continue
          }
          if {[$load is_top_level_port] || ![$load is_load]} {
            continue
          }
          set cell [$load instance]
          set cell_name [plain_name $cell]
          if {[dict exists $seen $cell_name] || [info exists register($cell_name)]} {
            continue
          }
          dict set seen $cell_name 1
          if {[info exists hold_buffer($cell_name)]} {
            set depth $levels
          } elseif {$levels < 6} {
            set depth [expr {$levels + 1}]
          } else {
            set cut 1
            continue
          }
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend next [list $output $depth]
          }
        }
      }
      set front $next
    }
    incr truncated $cut
    set served($buffer) $reached
  }
  set served_endpoints {}
  foreach buffer $buffers {
    foreach name [dict keys $served($buffer)] {
      dict set served_endpoints $name 1
    }
  }
  set served_endpoints [dict keys $served_endpoints]
  if {![llength $served_endpoints]} {
    error "no hold buffer reaches an endpoint with a hold check, so none is classified"
  }
  say "[llength $served_endpoints] endpoints served; $truncated buffers meet logic deeper than six levels, which is not followed"

  # Walk back from every endpoint to its launching register
  say "walking back from [llength $endpoints] endpoints through buffers and inverters"
  set unresolved {}
  foreach name $endpoints {
    set pin $pin_of($name)
    set class_of($name) [pin_class $pin]
    set capture_leaf($name) ""
    if {![$pin is_top_level_port]} {
      set capture_leaf($name) [clock_leaf [$pin instance]]
    }
    lassign [launch_walk $pin] how what
    switch $how {
      register {
        set walked($name) 1
        set launch_of($name) [plain_name $what]
        set launch_leaf($name) [clock_leaf $what]
      }
      port {
        set walked($name) 1
        set launch_of($name) $what
        set launch_leaf($name) ""
      }
      default {
        lappend unresolved $name
      }
    }
  }
  say "[expr {[llength $endpoints] - [llength $unresolved]}] launches found by the walk, [llength $unresolved] behind logic"

  # Take the worst hold path of the rest and of the served endpoints
  set wanted [lsort -unique [concat $unresolved $served_endpoints]]
  say "finding the worst hold path to [llength $wanted] endpoints"
  # Read each path before the next search, which frees it
  set pins [lmap name $wanted {set pin_of($name)}]
  foreach path_end [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
    set name [plain_name [get_property $path_end endpoint]]
    if {![info exists start_of($name)]} {
      set start_of($name) [get_property $path_end startpoint]
      set worst_slack($name) [get_property $path_end slack]
      set worst_chain($name) [chain_delay $path_end]
    }
  }
  set pathless 0
  foreach name $unresolved {
    set launch_of($name) ""
    set launch_leaf($name) ""
    if {![info exists start_of($name)]} {
      incr pathless
      continue
    }
    set start $start_of($name)
    if {[$start is_top_level_port]} {
      set launch_of($name) [plain_name $start]
    } else {
      set launch_of($name) [plain_name [$start instance]]
      if {[info exists register($launch_of($name))]} {
        set launch_leaf($name) [clock_leaf [$start instance]]
      }
    }
  }
  if {$pathless} {
    error "$pathless endpoints with a hold slack gave no hold path"
  }

  # Compare the walk with the timer where both name a launch
  set agree 0
  set disagree 0
  foreach name $served_endpoints {
    if {![info exists walked($name)] || ![info exists start_of($name)]} {
      continue
    }
    set start $start_of($name)
    set start_name [expr {[$start is_top_level_port] ? [plain_name $start] : [plain_name [$start instance]]}]
    if {$start_name eq $launch_of($name)} {
      incr agree
    } else {
      incr disagree
    }
  }
  say "walk and worst hold path name the same launch for $agree served endpoints and differ for $disagree"

  # Class each endpoint by kind and by the leaves of its two registers
  foreach name $endpoints {
    set leaf_relation($name) n.a.
    if {$class_of($name) in {scan_input flop_data} && $launch_leaf($name) ne "" && $capture_leaf($name) ne ""} {
      set leaf_relation($name) [expr {$launch_leaf($name) eq $capture_leaf($name) ? "same leaf" : "other leaf"}]
    }
    switch $class_of($name) {
      scan_input {
        set kind($name) "scan input"
        set group_of($name) [expr {$leaf_relation($name) eq "n.a." ? "scan input, from port or logic" : "scan input, $leaf_relation($name)"}]
      }
      output_port {
        set kind($name) "output port"
        set group_of($name) "output port"
      }
      flop_data {
        set kind($name) "functional data"
        set group_of($name) "functional flop D"
      }
      sram_input {
        set kind($name) "functional data"
        set group_of($name) "SRAM macro input"
      }
      gate_enable {
        set kind($name) "functional data"
        set group_of($name) "clock gate enable"
      }
      default {
        set kind($name) "functional data"
        set group_of($name) "other register input"
      }
    }
  }
  set groups {{scan input, same leaf} {scan input, other leaf} {scan input, from port or logic} {functional flop D}
    {SRAM macro input} {output port} {clock gate enable} {other register input}}

  # Census of hold buffers by the kind and leaves of what they serve
  set census {}
  set through_logic 0
  set handle [open $out/hold_buffers.tsv w]
  puts $handle "buffer\tkind\tleaf\tlogic_levels\tendpoints"
  foreach buffer $buffers {
    set levels 99
    dict for {name depth} $served($buffer) {
      set levels [expr {min($levels, $depth)}]
    }
    set rows {}
    dict for {name depth} $served($buffer) {
      if {$depth == $levels} {
        dict set rows "$kind($name)|$leaf_relation($name)" 1
      }
    }
    if {[dict size $rows] == 0} {
      set row "none|n.a."
      set levels -
    } elseif {[dict size $rows] == 1} {
      set row [lindex [dict keys $rows] 0]
    } else {
      set row "mixed|mixed"
    }
    if {$levels ne "-" && $levels > 0} {
      incr through_logic
    }
    dict incr census $row
    lassign [split $row |] buffer_kind buffer_leaf
    puts $handle "$buffer\t$buffer_kind\t$buffer_leaf\t$levels\t[join [dict keys $served($buffer)] { }]"
  }
  close $handle
  set endpoint_census {}
  foreach name $served_endpoints {
    dict incr endpoint_census "$kind($name)|$leaf_relation($name)"
  }
  say "hold buffers and the endpoints they serve, by kind and clock leaf"
  say [format "  %-16s %-11s %12s %10s" kind leaf "hold buffers" endpoints]
  set handle [open $out/census.tsv w]
  puts $handle "kind\tleaf\thold_buffers\tendpoints"
  foreach row [lsort -unique [concat [dict keys $census] [dict keys $endpoint_census]]] {
    lassign [split $row |] row_kind row_leaf
    set buffer_count 0
    set endpoint_count 0
    if {[dict exists $census $row]} {
      set buffer_count [dict get $census $row]
    }
    if {[dict exists $endpoint_census $row]} {
      set endpoint_count [dict get $endpoint_census $row]
    }
    say [format "  %-16s %-11s %12d %10d" $row_kind $row_leaf $buffer_count $endpoint_count]
    puts $handle "$row_kind\t$row_leaf\t$buffer_count\t$endpoint_count"
  }
  close $handle
  say [format "  %-28s %12d %10d" total $hold_count [llength $served_endpoints]]
  say "  a buffer counts in the row of its nearest endpoints, or as mixed where they fall in several rows;"
  say "  $through_logic buffers reach their endpoints only through other logic"

  # Worst hold path through any hold buffer to each served endpoint
  say "finding the worst hold path through a hold buffer to each served endpoint"
  set pins [lmap name $served_endpoints {set pin_of($name)}]
  set hold_inputs [get_pins -of_objects [get_cells hold*] -filter "direction == input"]
  foreach path_end [find_timing_paths -path_delay min -through $hold_inputs -to $pins \
                      -group_path_count [llength $pins] -endpoint_path_count 1] {
    set name [plain_name [get_property $path_end endpoint]]
    if {![info exists through_slack($name)]} {
      set through_slack($name) [get_property $path_end slack]
      set through_chain($name) [chain_delay $path_end]
    }
  }

  # Slack of each served endpoint without its hold buffers. The wire up to
  # the first hold buffer stays as routed and the rest of the chain is
  # taken out, with no new extraction.
  say "estimating the slack of the served endpoints without their hold buffers"
  set handle [open $out/served_endpoints.tsv w]
  puts $handle "endpoint\tgroup\tslack_ps\tchain_ps\twithout_buffers_ps\tlaunch\tlaunch_leaf\tcapture_leaf"
  set off_path 0
  foreach name $served_endpoints {
    set chain $worst_chain($name)
    set without [expr {$worst_slack($name) - $chain}]
    if {$chain == 0.0} {
      incr off_path
    }
    if {[info exists through_slack($name)]} {
      set through_without [expr {$through_slack($name) - $through_chain($name)}]
      if {$through_without < $without} {
        set without $through_without
        set chain [expr {$slack_of($name) - $without}]
      }
    }
    set without_of($name) $without
    puts $handle [join [list $name $group_of($name) $slack_of($name) [format %.3f $chain] [format %.3f $without] \
      $launch_of($name) $launch_leaf($name) $capture_leaf($name)] \t]
  }
  close $handle
  say "$off_path served endpoints have a worst hold path that passes no hold buffer"

  # Histograms of the served endpoints in 5 ps bins
  say "hold slack at FF of the served endpoints, with the buffers and estimated without them"
  say "(without: the chain's delay taken out, wires kept as routed, not a re-extraction)"
  set handle [open $out/served_histogram.tsv w]
  puts $handle "group\tbin_ps\twith_buffers\twithout_buffers"
  foreach group $groups {
    set with {}
    set without {}
    foreach name $served_endpoints {
      if {$group_of($name) eq $group} {
        lappend with $slack_of($name)
        lappend without $without_of($name)
      }
    }
    if {![llength $with]} {
      continue
    }
    set missing 0
    foreach value $without {
      if {$value < 0} {
        incr missing
      }
    }
    say [format "  %s: %d endpoints, worst %.1f ps with buffers, worst %.1f ps without; %d would miss hold without them" \
      $group [llength $with] [tcl::mathfunc::min {*}$with] [tcl::mathfunc::min {*}$without] $missing]
    set with_bins [histogram $with]
    set without_bins [histogram $without]
    set edges [lsort -integer -unique [concat [dict keys $with_bins] [dict keys $without_bins]]]
    say [format "    %9s %8s %8s" "bin (ps)" with without]
    foreach edge $edges {
      set with_count [expr {[dict exists $with_bins $edge] ? [dict get $with_bins $edge] : 0}]
      set without_count [expr {[dict exists $without_bins $edge] ? [dict get $without_bins $edge] : 0}]
      say [format "    %4d..%-4d %8d %8d" $edge [expr {$edge + 5}] $with_count $without_count]
      puts $handle "$group\t$edge\t$with_count\t$without_count"
    }
  }
  close $handle

  # Extracted against estimated slack of every endpoint
  say "reading $estimate_file"
  set handle [open $estimate_file]
  gets $handle header
  if {$header ne "endpoint\tslack_ps"} {
    error "$estimate_file does not begin with the header endpoint, slack_ps"
  }
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      error "$estimate_file: cannot read the line '$line'"
    }
    set estimate_of([lindex $fields 0]) [lindex $fields 1]
  }
  close $handle
  set only_extracted 0
  set compared {}
  set handle [open $out/slack_difference.tsv w]
  puts $handle "endpoint\tgroup\testimate_ps\textracted_ps\tdifference_ps\tlaunch_leaf\tcapture_leaf"
  foreach name $endpoints {
    if {![info exists estimate_of($name)]} {
      incr only_extracted
      continue
    }
    set difference [expr {$slack_of($name) - $estimate_of($name)}]
    set difference_of($name) $difference
    lappend compared $name
    puts $handle [join [list $name $group_of($name) $estimate_of($name) $slack_of($name) [format %.3f $difference] \
      $launch_leaf($name) $capture_leaf($name)] \t]
  }
  close $handle
  set only_estimate [expr {[array size estimate_of] - [llength $compared]}]
  say "[llength $compared] endpoints timed on both; $only_extracted with a hold check only on extracted wires, $only_estimate only on the estimate"
  if {![llength $compared]} {
    error "no endpoint has a hold slack in both sessions"
  }

  say "extracted less estimated hold slack at FF (ps), by endpoint group; percentiles by nearest rank"
  say [format "  %-32s %6s %8s %8s %8s %8s %8s" group count min 0.1% 1% 5% median]
  set handle [open $out/slack_difference_summary.tsv w]
  puts $handle "group\tcount\tmin_ps\tp0.1_ps\tp1_ps\tp5_ps\tmedian_ps"
  foreach group [concat $groups [list "all endpoints"]] {
    set values {}
    foreach name $compared {
      if {$group eq "all endpoints" || $group_of($name) eq $group} {
        lappend values $difference_of($name)
      }
    }
    if {![llength $values]} {
      continue
    }
    set sorted [lsort -real $values]
    set row [list [llength $sorted] [lindex $sorted 0] [rank_value $sorted 0.001] [rank_value $sorted 0.01] \
      [rank_value $sorted 0.05] [rank_value $sorted 0.5]]
    say [format "  %-32s %6d %8.2f %8.2f %8.2f %8.2f %8.2f" $group {*}$row]
    puts $handle [join [concat [list $group] $row] \t]
  }
  close $handle

  say "the ten endpoints with the most negative difference"
  set ranked [lsort -real -stride 2 -index 1 [concat {*}[lmap name $compared {list $name $difference_of($name)}]]]
  foreach {name difference} [lrange $ranked 0 19] {
    say [format "  %7.2f ps  %s  (%s; estimate %.2f, extracted %.2f; launch leaf %s, capture leaf %s)" \
      $difference $name $group_of($name) $estimate_of($name) $slack_of($name) \
      [expr {$launch_leaf($name) eq "" ? "-" : $launch_leaf($name)}] [expr {$capture_leaf($name) eq "" ? "-" : $capture_leaf($name)}]]
  }

} message]} {
  say "FAIL: $message"
  exit 1
}

say "PASS"
exit 0
