# Global routing of wenc

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count

# Read the clocked design at both corners
# The port delays follow the built tree, so the constraints are read with the tree flag set.
# Repair uses the functional constraints: the flow SDC leaves test_mode free, and under it the
# repair chased paths from scan_in into the control registers against clk_ctrl, which exist in
# neither mode (runs/06). Shift-mode hold is mended by the ECO stage.
if {[info exists ::env(ROUTE_INPUT)]} {
  set route_input [file normalize $::env(ROUTE_INPUT)]
} else {
  set route_input $build_dir/4_cts.odb
}
read_corners {slow fast}
read_db $route_input
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
puts "global_route: read $route_input"

# Set the layers and their capacity
# M2 is derated hardest because the cell pins and the followpin rails crowd it, and crowding
# there slows the detailed router most. With 0.45 on M2 and 0.30 on M3 the first detailed-route
# iteration took 48 minutes at four threads and left 6,947 markers, most of them on M2
# (runs/06), so M2 and M3 are derated further to push wire up to M4 and above.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20

# Route
set reports $build_dir/reports
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack global_route

# Repair with global route parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

# Legalize the repairs and reroute their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_repair_congestion.rpt
check_placement -verbose

# Report timing at each corner
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_grt_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/5_grt_hold_$corner.rpt
}
report_corner_slack global_route
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_drv.rpt

# Save the database with its guides
write_db $build_dir/5_1_grt.odb
write_guides $build_dir/5_1_grt.guide
puts "global_route: wrote $build_dir/5_1_grt.odb"
