# SRAM clock pins off the tree

# Take the SRAM clock pins off the clock net before the tree is built.
# Otherwise the tree builder gives the SRAMs a macro tree of their own,
# clocked far ahead of the registers around them.
set block [ord::get_db_block]
set ::mst_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend ::mst_sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 940 "Held [llength $::mst_sram_clock_pins] SRAM clock pins off the tree."
