# Global placement of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the design at the slow corner
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/2_scan.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Remove the synthesis buffers and split the tie nets
# The scan tie stays whole and unbuffered, because stitching replaces it after placement.
remove_buffers
set_dont_touch [get_nets scan_tie_low]
foreach {cell pin} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [get_lib_cells */$cell] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$pin
}

# Buffer the ports
buffer_ports
global_connect

# Place
# One site of padding beside each cell and a 55% target density leave room for the repair
# buffers now and the clock and hold buffers later. Routability mode is left off: global routing
# of the placed design peaks at 27% on M2 with no overflow, and that mode's cell inflation only
# made the placer diverge.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Report
report_tns
report_wns
report_design_area
write_db $build_dir/3_gpl.odb
puts "place: wrote $build_dir/3_gpl.odb"
