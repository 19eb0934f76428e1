# Floorplan of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the views and the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
} else {
  set netlist $build_dir/synth/1_synth.v
}
read_verilog $netlist
link_design wenc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Fix the die at the outline frozen with the RTL
# The outline was sized from the frozen netlist (cells and macros at 48% of the core, 1.6:1,
# 2.16 um margins) and is now a fixed figure, so that a change to the netlist no longer moves
# it. The utilization printed below shows how far a new netlist has drifted from 48%.
set die_width 221.184
set die_height 138.240
set margin 2.16
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um (aspect %.3f), core %.1f um2, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros
# Frame macro N (8f+s) is memories[N] in the interleaver, generator memory m is gen_memory[m]
# in the parity engine.
set gen_memories {}
set frame_memories {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      if {![regexp {gen_memory\\?\[(\d+)\\?\]} $name -> index]} {
        error "floorplan: cannot tell which generator memory $name is"
      }
      dict set gen_memories $index $inst
    }
    fakeram7_256x34 {
      if {![regexp {memories\\?\[(\d+)\\?\]} $name -> index]} {
        error "floorplan: cannot tell which frame memory $name is"
      }
      dict set frame_memories $index $inst
    }
  }
}
if {[dict size $gen_memories] != 2 || [dict size $frame_memories] != 16} {
  error "floorplan: found [dict size $gen_memories] generator and [dict size $frame_memories] frame memories, expected 2 and 16"
}

# Pull a macro flush to the core edge where the rows beside it would be too short
proc flush_to_core {x y width height} {
  global core_x0 core_y0 core_x1 core_y1
  set min_row 14.0
  if {$x - $core_x0 < $min_row} { set x $core_x0 }
  if {$core_x1 - ($x + $width) < $min_row} { set x [expr {$core_x1 - $width}] }
  if {$y - $core_y0 < $min_row} { set y $core_y0 }
  if {$core_y1 - ($y + $height) < $min_row} { set y [expr {$core_y1 - $height}] }
  return [list $x $y]
}

# Place the generator memories
# Both are mirrored so that their pins, on the west edge of the master, face east into the
# engine. Memory 0 (rings 0 and 2) is the northern one and memory 1 sits below it. The column
# starts a tenth of the core width in, which leaves the western rows to the input coder.
# Memory 0 stands one 2.16 um step above the middle, so that the two do not abut: abutting, the
# wire to memory 0's read_data[0] pin on M4 came within spacing of memory 1's corner and left
# one Metal Spacing marker that no router iteration could mend (runs/09). The step keeps both
# on the grid that rows, M4 tracks and the macro pins share.
set gen_width 33.25
set gen_height 46.8
set gen_gap 2.16
set gen_x [expr {$core_x0 + 0.1 * ($core_x1 - $core_x0)}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]
foreach index {0 1} {
  set y [expr {$index == 0 ? $middle_y + $gen_gap : $middle_y - $gen_height}]
  lassign [flush_to_core $gen_x $y $gen_width $gen_height] x y
  place_macro -macro_name [[dict get $gen_memories $index] getName] -location [list $x $y] -orientation MY
}

# Place the frame memories
# Slots 0 to 3 form the northern row and slots 4 to 7 the southern one, west to east, with the
# rows against the core's north, south and east edges. Frame A of a slot is mirrored and frame B
# is not, so both pin edges face the 10.8 um channel between them, which holds the slot's write
# mux and read gearbox. Neighbouring slots meet back to back, where neither has pins.
set frame_width 8.93
set frame_height 42.0
set channel 10.8
set pair_width [expr {2 * $frame_width + $channel}]
set rows_x0 [expr {$core_x1 - 4 * $pair_width}]
foreach slot {0 1 2 3 4 5 6 7} {
  set pair_x [expr {$rows_x0 + ($slot % 4) * $pair_width}]
  set y [expr {$slot < 4 ? $core_y1 - $frame_height : $core_y0}]
  lassign [flush_to_core $pair_x $y $frame_width $frame_height] x y
  place_macro -macro_name [[dict get $frame_memories $slot] getName] -location [list $x $y] -orientation MY
  set x [expr {$pair_x + $frame_width + $channel}]
  lassign [flush_to_core $x $y $frame_width $frame_height] x y
  place_macro -macro_name [[dict get $frame_memories [expr {8 + $slot}]] getName] -location [list $x $y] -orientation R0
}

# Keep cells out of a halo around each macro
# The 2.16 um halo leaves room for the endcaps and for the vias that join the macro's M5 straps
# and its M4 pins, and keeps cell pins out from under the pin escapes.
set halo 2.16
foreach inst [concat [dict values $gen_memories] [dict values $frame_memories]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - round($halo * $dbu), round($core_x0 * $dbu))}]
  set y0 [expr {max([$box yMin] - round($halo * $dbu), round($core_y0 * $dbu))}]
  set x1 [expr {min([$box xMax] + round($halo * $dbu), round($core_x1 * $dbu))}]
  set y1 [expr {min([$box yMax] + round($halo * $dbu), round($core_y1 * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1 $inst
  puts [format "floorplan: %s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Cut the rows at the halos and add taps
# Taps every 25 um in a checkerboard keep every cell well inside the 30 um well-tap rule, and
# the row ends beside macros get a tap as their endcap.
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo \
  -halo_width_y $halo

# Place the clock and reset pins at the south middle
# clk enters on the centre line, where the hand-built trunk starts. Both pins are one track wide
# (0.024 um): an M5 shape may not be an even multiple of the minimum width wide (ASAP7 Design Rule
# Manual, Table 3.14.1, M4.W.3 as it applies to M5), and the router's wire on the pin is 0.024 wide.
set middle_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle_x 0] -pin_size {0.024 0.384} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle_x + 4.32}] 0] -pin_size {0.024 0.384} -force_to_die_boundary

# Place the other pins by edge
# The user stream enters at mid height on the west and the write channel leaves from the band
# between the frame rows on the east. Control, interrupt and test pins share the north edge west
# of the frame rows, above the control unit.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}
set stream_span 40.0
set west_region [format "left:%.3f-%.3f" [expr {$middle_y - $stream_span / 2}] [expr {$middle_y + $stream_span / 2}]]
set east_region [format "right:%.3f-%.3f" [expr {$middle_y - $stream_span / 2}] [expr {$middle_y + $stream_span / 2}]]
set north_region [format "top:%.3f-%.3f" [expr {$gen_x}] [expr {$rows_x0 - $halo}]]
set_io_pin_constraint -pin_names [port_names s_axis_*] -region $west_region
set_io_pin_constraint -pin_names [port_names m_axis_*] -region $east_region
set_io_pin_constraint -pin_names [port_names {s_axil_* irq ctrl_phase scan_* test_mode}] -region $north_region
place_pins -hor_layers M4 -ver_layers M5

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M1 rails and M2 followpins feed the rows, M5 and M6 stripes spread the current, and straps on
# M7, M8 and M9 carry it from the M9 supply pins. M8 and M9 carry nothing else.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays from M6 up break the deck's cut spacing (45 nm on V6 and V7, 57 nm on
# V8), so the cut pitch is set for each.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build a grid over each macro
# M5 straps every 2.16 um cross every macro and drop onto its M4 supply pins, and the core's M6
# stripes join them from above.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Save the floorplan
write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb"
