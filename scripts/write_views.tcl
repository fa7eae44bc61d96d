# Hand-off views of one corner

# Each corner runs in its own session, because with several corners loaded
# write_timing_model gives every view the slow corner's clock to output.
set corner $::env(MST_VIEW_CORNER)
set out $::env(MST_VIEW_OUT)
set root $::env(MST_ROOT)
set revision $::env(MST_VIEW_REVISION)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
array set process {slow SS typical TT fast FF}
set tag $process($corner)
file mkdir $out
puts "views: $revision revision, corner $corner ($tag), from $::env(MST_VIEW_ODB)"

# Read the routed block and the corner's Liberty
# The file names are those of the platform's corner lists. A glob would also
# take a second, later copy of the fast SIMPLE RVT library.
read_db $::env(MST_VIEW_ODB)
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $::env(MST_MACRO_LIB_DIR)/$macro.lib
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
write_timing_model -library_name mst_${revision}_$corner -cell_name mst_top $out/mst_$corner.lib
puts "views: wrote mst_$corner.spef and mst_$corner.lib"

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
