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

# Rename the nets that share an instance's name
# The clock tree stage names its padding buffers and their output nets alike (clk_padN). In a
# SPEF, a node NAME:N of such a net reads as pin N of the instance NAME, so the ECO sessions
# dropped those nets' parasitics (STA-1652 on every clk_pad net, run 10) and timed the clock
# branches behind them on wrong wires; a Verilog netlist also cannot declare a net and an
# instance of one name. The net takes a suffix; no wire moves.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL"} {
      error "finish: cannot rename net $name, $new_name exists"
    }
    $net rename $new_name
    incr renamed
  }
}
puts "finish: renamed $renamed nets that shared an instance's name"

# Count the cells by kind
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
