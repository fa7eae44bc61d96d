# Floorplan additions

# Reserve every third M7 track over the whole block for the router-to-PHY
# buses of the top level, which cross the block on M7
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved 0
for {set index 2} {$index < [llength $tracks]} {incr index 3} {
  set x [lindex $tracks $index]
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
utl::info FLW 910 "Reserved $reserved of [llength $tracks] M7 tracks."

# Swap flops for scan flops
source $::env(MST_ROOT)/flow/scan_swap.tcl
