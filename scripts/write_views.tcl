# Hand-off views of one corner

# Each corner runs in its own session, because with several corners loaded
# write_timing_model gives every view the slow corner's clock to output.
set corner $::env(MST_VIEW_CORNER)
set out $::env(MST_VIEW_OUT)
set root $::env(MST_ROOT)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
array set process {slow SS typical TT fast FF}
set tag $process($corner)
file mkdir $out
puts "views: corner $corner ($tag) from $::env(MST_VIEW_ODB)"

# Read the routed block and the corner's Liberty
read_db $::env(MST_VIEW_ODB)
foreach vt {LVT RVT SLVT} {
  foreach path [lsearch -all -inline -not [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] *FAKE*] {
    read_liberty $path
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
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
source $out/mst_func_views_$corner.sdc
file delete $out/mst_func_views_$corner.sdc
write_timing_model -library_name mst_$corner -cell_name mst_top $out/mst_$corner.lib
puts "views: wrote mst_$corner.spef and mst_$corner.lib"

# Write the corner-independent views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/mst.lef
  write_verilog $out/mst.v
  puts "views: wrote mst.lef and mst.v"
}
