# Fill of the routed wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the routed design
if {[info exists ::env(FINISH_INPUT)]} {
  set finish_input [file normalize $::env(FINISH_INPUT)]
} else {
  set finish_input $build_dir/5_route.odb
}
read_db $finish_input
puts "finish: read $finish_input"

# Fill every row, decap first
# Each gap takes the flavour of its neighbours, so fillers of all three are offered. They have
# no Liberty view and add nothing to timing or power.
set fill_masters {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose

# Connect the supplies of the new cells
global_connect

# Count the cells by kind
set block [ord::get_db_block]
set counts {decap 0 filler 0}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    DECAP* { dict incr counts decap }
    FILLER* { dict incr counts filler }
  }
}
puts "finish: [dict get $counts decap] decap and [dict get $counts filler] filler cells"

# Write the filled database, which the ECO passes take up
write_db $build_dir/6_finish.odb
puts "finish: wrote $build_dir/6_finish.odb"
