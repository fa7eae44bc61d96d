# Netlist and places of the base database

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

# Write ports, then every instance with its signal pins
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $out "T\t[$bterm getName]\t[$bterm getIoType]\t$name"
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  puts $out "I\t[$inst getName]\t[$master getName]\t$x\t$y\t[$inst getPlacementStatus]\t[$master getWidth]\t[$master getHeight]"
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "P\t[[$iterm getMTerm] getName]\t[[$iterm getMTerm] getIoType]\t$name"
  }
}
close $out
utl::info FLW 980 "Wrote [llength [$block getInsts]] instances of [$block getName]."
