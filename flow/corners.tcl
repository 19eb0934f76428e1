# Timing corners of the routed stages

# List the fast corner views (FF, 0.77 V, 0 C)
# The macros have only their typical view, so it serves both corners.
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach master $macro_masters {
  lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}

# List the typical corner views (TT, 0.7 V, 25 C), for the hand-off views
set typical_libs {}
foreach vt {LVT RVT SLVT} {
  lappend typical_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach master $macro_masters {
  lappend typical_libs $platform_dir/lib/NLDM/$master.lib
}
set rcx_rules $platform_dir/rcx_patterns.rules

# Load the views of the named corners
proc read_corners {names} {
  global slow_libs fast_libs typical_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$names
  foreach corner $names {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Print the worst setup and hold slack of each corner, and return the worst of them
proc report_corner_slack {stage} {
  set worst {}
  foreach corner {slow fast} {
    set line "$stage: $corner corner"
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "$stage: no $check path at the $corner corner"
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend worst $slack
      append line [format ", %s WNS %.1f ps" $check $slack]
    }
    puts $line
  }
  return [tcl::mathfunc::min {*}$worst]
}
