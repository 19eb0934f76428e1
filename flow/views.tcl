# Hand-off views of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the final design
if {[info exists ::env(VIEWS_INPUT)]} {
  set views_input [file normalize $::env(VIEWS_INPUT)]
} else {
  set views_input $build_dir/final.odb
}
set views $build_dir/views
file mkdir $views
read_db $views_input
puts "views: read $views_input"

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $views/wenc.lef
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $views/wenc.v
puts "views: wrote $views/wenc.lef and $views/wenc.v"

# Run a script in a fresh session
proc run_session {script settings} {
  global flow_dir thread_count
  foreach {name value} $settings {
    set ::env($name) $value
  }
  puts [exec openroad -no_init -exit -threads $thread_count $flow_dir/$script 2>@1]
  foreach {name value} $settings {
    unset ::env($name)
  }
}

# Extract the parasitics
# The kit has one set of extraction rules, so every corner gets the same SPEF.
run_session extract.tcl [list EXTRACT_DB $views_input EXTRACT_SPEF $views/wenc.spef]
foreach kit_corner {SS TT FF} {
  file copy -force $views/wenc.spef $views/wenc_$kit_corner.spef
}
file delete $views/wenc.spef

# Write each mode's constraints as read at the slow corner
foreach mode {func shift} {
  run_session view_mode.tcl [list VIEW_CORNER slow VIEW_DB $views_input VIEW_SPEF $views/wenc_SS.spef \
    VIEW_SDC $project_dir/constraints/wenc_$mode.sdc VIEW_SDC_OUT $views/wenc_$mode.sdc]
}

# Write a timing model of each corner in a session of its own
# The model is written from a copy of the functional constraints without set_driving_cell,
# because the driver's delay would otherwise be counted into every arc.
set source [open $project_dir/constraints/wenc_func.sdc]
set model_sdc [open $views/model_func.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc

# Put clk_ctrl on clk as well for the model
# write_timing_model relates arcs only to those pins of a clock that are ports, so with clk_ctrl
# on the mux output alone the AXI4-Lite port, irq and scan chain 6 got no arcs. The copy of
# clk_ctrl on clk stops at the port, so its registers still see it through the divider.
set source [open $views/model_func.sdc]
set model_text [read $source]
close $source
set ctrl_clock {create_generated_clock -name clk_ctrl -source [get_ports clk] -divide_by 2 $ctrl_mux_out}
if {[string first $ctrl_clock $model_text] < 0} {
  error "views: no line '$ctrl_clock' in the functional constraints"
}
set ctrl_clock_on_clk {create_generated_clock -name clk_ctrl -source [get_ports clk] -divide_by 2 -add -master_clock clk_core [concat $ctrl_mux_out [get_ports clk]]
set_sense -type clock -stop_propagation -clocks [get_clocks clk_ctrl] [get_ports clk]}
set model_sdc [open $views/model_ctrl.sdc w]
puts -nonewline $model_sdc [string map [list $ctrl_clock $ctrl_clock_on_clk] $model_text]
close $model_sdc

# The plain model is kept only for the clock tree paths of clk, which write_timing_model writes
# only while a port carries one clock.
set plain_models $build_dir/plain_models
file mkdir $plain_models
foreach {corner kit_corner} {slow SS typical TT fast FF} {
  set lib wenc_$kit_corner.lib
  run_session view_mode.tcl [list VIEW_CORNER $corner VIEW_DB $views_input VIEW_SPEF $views/wenc_$kit_corner.spef \
    VIEW_SDC $views/model_func.sdc VIEW_LIB $plain_models/$lib]
  run_session view_mode.tcl [list VIEW_CORNER $corner VIEW_DB $views_input VIEW_SPEF $views/wenc_$kit_corner.spef \
    VIEW_SDC $views/model_ctrl.sdc VIEW_LIB $views/$lib]

  # Copy clk from the plain model
  set clock_pin {\n    pin\("clk"\) \{\n.*?\n    \}\n}
  set file [open $plain_models/$lib]
  set plain [read $file]
  close $file
  set file [open $views/$lib]
  set model [read $file]
  close $file
  if {![regexp -- $clock_pin $plain clock_group] || ![regexp -indices -- $clock_pin $model span]} {
    error "views: no pin clk in the $kit_corner models"
  }
  set file [open $views/$lib w]
  puts -nonewline $file [string replace $model {*}$span $clock_group]
  close $file
  puts "views: copied the clock tree paths of clk into $views/$lib"
}

# Write the clock report of the routed database
# Insertion, skew, the macros' offset and the hold-cell share come from the slow corner and
# clock-pin slew from the typical one, each in a session of its own on the extracted SPEF.
set clock_report [open $views/wenc_clock_report.txt w]
puts $clock_report "Clock report of [file tail $views_input], functional mode, extracted parasitics (wenc_SS.spef)"
foreach corner {slow typical} {
  set ::env(REPORT_DB) $views_input
  set ::env(REPORT_SPEF) $views/wenc_SS.spef
  set ::env(CLOCK_CORNER) $corner
  set code [catch {exec openroad -no_init -exit -threads $thread_count $flow_dir/clock_report.tcl 2>@1} output]
  unset ::env(REPORT_DB) ::env(REPORT_SPEF) ::env(CLOCK_CORNER)
  puts $output
  puts $clock_report ""
  foreach line [split $output \n] {
    if {[string match clock_report:* $line]} {
      puts $clock_report $line
    }
  }
  if {$code} {
    close $clock_report
    error "views: the clock report at the $corner corner failed"
  }
}
close $clock_report
puts "views: wrote $views/wenc_clock_report.txt"

# Copy the GDS beside the other views
file copy -force [file rootname $views_input].gds $views/wenc.gds
puts "views: wrote the views in $views"
