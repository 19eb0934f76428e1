# Final database, DEF, netlist, GDS and picture of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the last ECO pass
set final_input [file normalize $::env(FINAL_INPUT)]
read_db $final_input
puts "final: read $final_input"

# Rename the nets that share an instance's name
# The clock tree stage names its padding buffers and their output nets alike (clk_padN), and a
# Verilog netlist cannot declare a net and an instance of one name in one scope, so simulators
# refuse it. The net takes a suffix; no wire moves.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      error "final: cannot rename net $name, $new_name exists"
    }
    $net rename $new_name
    incr renamed
  }
}
puts "final: renamed $renamed nets that shared an instance's name"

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
