# Placement repair of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the stitched design at the slow corner
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/3_scan.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffer the scan outputs
# Stitching joins each scan_out port to its chain's last flop after buffer_ports ran, so the
# port had no buffer of its own (sign-off's port_buffers, runs/09). Each gets a BUFx2 inside the
# core next to its pin; the legalizer below puts it on a row.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set inset [expr {round(1.0 * $dbu)}]
set scan_buffers 0
foreach port [get_ports scan_out*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $port -buffer_name scan_out_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr scan_buffers
}
if {$scan_buffers != 16} {
  error "place_repair: buffered $scan_buffers scan outputs, expected 16"
}
puts "place_repair: buffered $scan_buffers scan outputs"

# Buffer the scan inputs
# Stitching joins each scan_in port straight to its chain's first SI pin, so the port had a
# buffer only where hold repair later put a hold cell there; in run 23 scan_in[12] had none and
# failed sign-off's port_buffers. Each gets a BUFx2 inside the core next to its pin.
set scan_buffers 0
foreach port [get_ports scan_in*] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "place_repair: [get_full_name $port] has no net"
  }
  set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"]
  if {[llength $loads] != 1} {
    error "place_repair: [get_full_name $port] drives [llength $loads] pins, expected the first SI of its chain"
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name scan_in_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr scan_buffers
}
if {$scan_buffers != 16} {
  error "place_repair: buffered $scan_buffers scan inputs, expected 16"
}
puts "place_repair: buffered $scan_buffers scan inputs"

# Repair slew, capacitance and fanout
# The 20% margins leave room for the wire that routing adds to the placement estimate.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Repair setup
# The 30 ps margin covers the step from placement estimates to routed parasitics.
repair_timing -setup -setup_margin 30
detailed_placement

# Join the new buffers to the supplies
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# Report timing under the flow constraints
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Report area, utilization and the threshold voltage mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] && ![string match TAPCELL* [$master getName]]} {
    dict incr flavours $flavour
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "place_repair: cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "place_repair: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]

# Save the database and a picture
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
puts "place_repair: wrote $build_dir/3_place.odb"
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
} else {
  set python python3
}
puts [exec $python $flow_dir/layout_image.py $build_dir/3_place.def $reports/3_place.png]
