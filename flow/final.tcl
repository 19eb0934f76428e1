# Final database, DEF, netlist, GDS and picture of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the last ECO pass
set final_input [file normalize $::env(FINAL_INPUT)]
read_db $final_input
puts "final: read $final_input"

# Write the database, the DEF and the netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build_dir/final.v
puts "final: wrote $build_dir/final.odb, final.def and final.v"

# Stream the GDS and draw the layout
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
} else {
  set python python3
}
file delete $build_dir/final.gds
puts [exec klayout -zz -r $flow_dir/gds.py -rd def_file=$build_dir/final.def -rd gds_file=$build_dir/final.gds 2>@1]
if {![file exists $build_dir/final.gds]} {
  error "final: no GDS was written"
}
puts [exec $python $flow_dir/layout_image.py $build_dir/final.def $build_dir/reports/final.png]
puts "final: wrote $build_dir/final.gds and $build_dir/reports/final.png"
