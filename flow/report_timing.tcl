# Functional timing report of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read a placed database at the slow corner under the functional constraints
# The flow constraints leave scan_en and test_mode free, so this session reads the func mode's
# own file to give the figures that sign-off judges.
if {[info exists ::env(REPORT_DB)]} {
  set report_db [file normalize $::env(REPORT_DB)]
} else {
  set report_db $build_dir/3_place.odb
}
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $report_db
read_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Report setup at SS with OCV and uncertainty
set stage [file rootname [file tail $report_db]]
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_func_setup.rpt
puts "report_timing: $stage under $func_sdc, slow corner, placement parasitics"
foreach clock {clk_core clk_ctrl} {
  set path [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]]
  if {[llength $path] == 0} {
    puts "report_timing: $clock has no constrained path"
    continue
  }
  puts [format "report_timing: %s worst slack %.1f ps, endpoint %s" $clock \
    [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] endpoint]]]
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_func_drv.rpt
puts "report_timing: wrote $reports/${stage}_func_setup.rpt"
