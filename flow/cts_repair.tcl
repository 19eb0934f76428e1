# Timing repair after the clock tree of wenc

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/icg_views.tcl
set_thread_count $thread_count

# Choose the mode
# The functional pass repairs the tree's database. The shift pass follows it and repairs the
# hold misses that only scan shift has, on the chains and at the ports that the shift SDC times.
if {[info exists ::env(REPAIR_MODE)]} {
  set mode $::env(REPAIR_MODE)
} else {
  set mode func
}
switch $mode {
  func {
    set input_db $build_dir/4_tree.odb
    set mode_sdc $func_sdc
  }
  shift {
    set input_db $build_dir/4_cts.odb
    set mode_sdc $project_dir/constraints/wenc_shift.sdc
  }
  default {
    error "cts_repair: REPAIR_MODE must be func or shift, not $mode"
  }
}

# Read the tree at the slow and fast corners
# The clock gates come from the copies that sign-off's timing agrees with, since with the kit's
# views and scan_en held at 1 every gated register drops out of shift timing. The SRAM views are
# typical only, so the same view serves both corners.
read_corners {slow fast}
read_db $input_db
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Constrain the mode on the built tree
# The port delays follow the mean arrival of the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report timing at each corner
set reports $build_dir/reports
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    puts [format "cts_repair: %s %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
      $::mode $label $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] \
      [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
  }
}
report_corners "before repair"

# List the control registers, which clk_ctrl clocks in the functional mode
set control_registers {}
if {$mode eq "func"} {
  foreach cell [all_registers -clock clk_ctrl -cells] {
    dict set control_registers [get_full_name $cell] 1
  }
}

# Repair slew, capacitance, fanout and setup in the functional mode
# The 20 ps margin covers the step from placement estimates to routed parasitics.
if {$mode eq "func"} {
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 20
  report_corners "after setup repair"
}

# Free the delay cells for hold repair
# The kit's HB1xp67 to HB4xp67 are barred with the other xp cells, but they give more delay for
# their area than BUFx2. With them the functional pass needed 3,815 new cells instead of 7,960.
unset_dont_use [get_lib_cells */HB*]

# Repair hold at both corners and keep the names of the new cells
# The SRAM pins need about 50 ps of hold, so the margin is kept small to hold the buffer count
# down. The list lets the clock report find the hold buffers.
set block [ord::get_db_block]
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 15

# Leave the endpoints that hold repair cannot reach to the ECO stage
# repair_timing stops with RSZ-0064 on a few endpoints, such as the scan input behind the
# divider, whose output net is kept untouched, and paths between the clocks that look worse here
# than in a session of one corner, because with both corners loaded clk_ctrl takes the slow
# latency up to its divider at the fast corner too. A loop that mended them with delay cells
# crashed OpenSTA (signal 11 in Path::vertex, from get_property on a path after repair), so the
# ECO stage, which times one corner at a time on extracted parasitics, mends what is real.

# Write the list of new cells
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend hold_cells [$inst getName]
  }
}
set hold_list [open $reports/4_cts_hold_cells.txt [expr {$mode eq "func" ? "w" : "a"}]]
if {[llength $hold_cells]} {
  puts $hold_list [join $hold_cells \n]
}
close $hold_list
puts "cts_repair: $mode [llength $hold_cells] cells from hold repair, listed in $reports/4_cts_hold_cells.txt"

# Legalize and report
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_${mode}_setup.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_${mode}_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_${mode}_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_${mode}_drv.rpt

# Save the database
write_db $build_dir/4_cts.odb
puts "cts_repair: wrote $build_dir/4_cts.odb"
