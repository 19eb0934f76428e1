# Timing views of wenc for one corner and one mode

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/icg_views.tcl
set_thread_count $thread_count

# Read the final design, its parasitics and the mode's constraints
set corner $::env(VIEW_CORNER)
set sdc [file normalize $::env(VIEW_SDC)]
read_corners $corner
read_db [file normalize $::env(VIEW_DB)]
read_spef [file normalize $::env(VIEW_SPEF)]
set ::clock_tree_built 1
read_sdc $sdc
puts "view_mode: $corner corner, $sdc"

# Write the constraints as read
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
  puts "view_mode: wrote $::env(VIEW_SDC_OUT)"
}

# Write the timing model
if {[info exists ::env(VIEW_LIB)]} {
  set name [file rootname [file tail $::env(VIEW_LIB)]]
  write_timing_model -library_name $name -cell_name wenc $::env(VIEW_LIB)
  puts "view_mode: wrote $::env(VIEW_LIB)"
}
