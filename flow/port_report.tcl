# Port timing report of wenc

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/icg_views.tcl
set_thread_count $thread_count

# Choose the database, the corner, the mode and the parasitics
# One corner and one mode a session, as sign-off times them. Setup is taken at the slow corner
# and hold at the fast one.
set report_db [file normalize $::env(PORT_DB)]
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
if {$corner ni {slow fast}} {
  error "port_report: PORT_CORNER must be slow or fast, not $corner"
}
if {$mode ni {func shift}} {
  error "port_report: PORT_MODE must be func or shift, not $mode"
}
foreach file [list $report_db $::env(PORT_SPEF)] {
  if {![file exists $file]} {
    error "port_report: no file $file"
  }
}

# Read the design with extracted parasitics
read_corners [list $corner]
read_db $report_db
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : "$project_dir/constraints/wenc_shift.sdc"}]
set_propagated_clock [all_clocks]
read_spef [file normalize $::env(PORT_SPEF)]
set check [expr {$corner eq "slow" ? "max" : "min"}]
puts "port_report: [file tail $report_db], $corner corner, $mode mode, [expr {$check eq "max" ? "setup" : "hold"}]"

# Report the worst path of each group of ports
set groups {
  "s_axis inputs"  from {s_axis_tdata* s_axis_tvalid s_axis_tlast}
  "s_axis_tready"  to   {s_axis_tready}
  "m_axis_tready"  from {m_axis_tready}
  "m_axis outputs" to   {m_axis_tdata* m_axis_tvalid m_axis_tlast}
  "s_axil inputs"  from {s_axil_aw* s_axil_w* s_axil_bready s_axil_ar* s_axil_rready s_axil_aresetn}
  "s_axil outputs" to   {s_axil_awready s_axil_wready s_axil_b* s_axil_arready s_axil_r*}
  "irq"            to   {irq}
  "rst_n"          from {rst_n}
  "ctrl_phase"     to   {ctrl_phase}
  "scan_in"        from {scan_in*}
  "scan_out"       to   {scan_out*}
}
set missing 0
foreach {name direction patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    set ports [concat $ports [get_ports $pattern]]
  }
  if {$direction eq "from"} {
    set ports [get_ports -filter "direction == input" $ports]
  } else {
    set ports [get_ports -filter "direction == output" $ports]
  }
  set paths [find_timing_paths -$direction $ports -path_delay $check -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts [format "port_report: %-15s no constrained path" $name]
    incr missing
    continue
  }
  set path [lindex $paths 0]
  puts [format "port_report: %-15s %+8.1f ps  %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$missing > 0} {
  error "port_report: $missing groups have no constrained path"
}
