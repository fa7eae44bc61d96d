# Flop threshold voltage by setup slack

# The platform gives every flop the first Vt named (LVT). An RVT scan flop
# draws 15% less internal power at its clock pin at TT, and the registers'
# clock pins are the block's largest share of power after the SRAMs
# (5.9 of 43.9 mW in R10). Flops whose every setup path through D, SI and
# QN keeps MST_FLOP_VT_SLACK at the slow corner on global routing wires
# are moved to RVT; the slower clock to output also adds to their hold
# slack. A swap that leaves the block under the flow's setup margin is
# undone.
set block [ord::get_db_block]
set threshold $::env(MST_FLOP_VT_SLACK)
set margin $::env(SETUP_SLACK_MARGIN)

# Find the flops with room
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDFH\w+)_ASAP7_75t_L$} [$master getName] -> base]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set worst ""
  foreach pin {D SI QN} {
    set slack [get_property [get_pins $name/$pin] slack_max]
    if {$slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq "" || $worst >= $threshold} {
    lappend candidates [list $inst ${base}_ASAP7_75t_R]
  }
}

# Swap them and check the block's setup
set db [ord::get_db]
foreach candidate $candidates {
  lassign $candidate inst target
  $inst swapMaster [$db findMaster $target]
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 980 [format "Moved %d flops to RVT; worst setup slack %.1f ps." [llength $candidates] $worst]
if {$worst < $margin} {
  utl::warn FLW 981 "Setup fell under the $margin ps margin; flops on the worst paths go back to LVT."
  foreach candidate $candidates {
    lassign $candidate inst target
    set name [string map {\\ {}} [$inst getName]]
    foreach pin {D SI QN} {
      if {[get_property [get_pins $name/$pin] slack_max] < $margin} {
        $inst swapMaster [$db findMaster [string map {_75t_R _75t_L} $target]]
        break
      }
    }
  }
  utl::info FLW 982 [format "Worst setup slack after the undo %.1f ps." [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
