# Timing repair after the clock tree

# Hang each SRAM clock pin on the leaf net of the nearest ungated register
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {!$gated} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
}
foreach iterm $::mst_sram_clock_pins {
  lassign [[$iterm getInst] getLocation] macro_x macro_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}
utl::info FLW 941 "Hung [llength $::mst_sram_clock_pins] SRAM clock pins on register leaf nets."

# Read the constraints again with the tree built, so that port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(MST_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
