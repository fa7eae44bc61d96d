# Liberty of one process corner: the three Vt flavours of the standard
# cells and the SRAM views
#
# Shared by scripts/write_views.tcl, scripts/hold_census.tcl and
# scripts/slot_margin.tcl. The file names are those of the platform's
# corner lists, because a glob would also take a second, later copy of the
# fast SIMPLE RVT library. A missing file stops the caller.

proc mst_read_corner_liberty {flow_home macro_lib_dir tag} {
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  if {[lsearch -exact {SS TT FF} $tag] < 0} {
    error "unknown process corner '$tag' (SS, TT or FF)"
  }
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    lappend files $macro_lib_dir/$macro.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      error "$file not found"
    }
  }
  foreach file $files {
    read_liberty $file
  }
}
