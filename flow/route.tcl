# Detailed routing of wenc

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count

# Read the globally routed design
read_corners {slow fast}
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "route: $build_dir/5_1_grt.odb holds no global routes"
}

# The router lands V1 only inside a cell pin's M1 shape. A V1 pad (18 x 22 nm) that overhangs a
# pin, or splits one of its edges, leaves a short M1 edge under the manual's 25 to 31 nm
# (Table 3.12.1, S.2 to S.5), which the end-of-line rule does not see: run 26 had 3,648.
# flow/route.tcl and flow/eco.tcl route with the same setting.
set via_in_pin {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}

# Route
# The router stops after ten iterations. In run 09 it reached one marker in iteration 3, and
# iterations 4 to 63 (25 minutes) changed nothing: that marker comes from the floorplan (two
# abutting macros), which no further iteration can mend.
set reports $build_dir/reports
set start [clock seconds]
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build_dir/5_route_maze.log \
  {*}$via_in_pin -drc_report_iter_step 10 -droute_end_iter 10 -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]

# Save the database at once, and before extraction, which drops the router's patches
write_db $build_dir/5_route.odb
puts [format "route: wrote %s after %.1f minutes of detailed routing" $build_dir/5_route.odb $minutes]
check_antennas -report_file $reports/5_route_antennas.rpt

# Count the markers
# The router prints the wire length and the via count of each layer in its own summary. Markers
# that remain are written to the report and judged by sign-off's routing and DRC checks; the
# stage does not stop on them, so that the later stages and the whole sign-off run on the layout.
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set report [open $reports/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "route: $markers routing markers remain, listed in $reports/5_route_drc.rpt"

# Report timing on extracted parasitics
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_route_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_route_hold_$corner.rpt
}
report_corner_slack route
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_drv.rpt
