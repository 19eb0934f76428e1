# Clock tree of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the placed design at the slow corner
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/3_place.odb
# Balance in the functional mode, where clk_ctrl comes from the divider alone.
read_sdc $func_sdc
source $platform_dir/setRC.tcl
# Estimate clock wires on M5 rather than with the platform's 51 ohm/um, because the trunk and
# the upper levels of the tree route on M5 and M6.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
proc microns {value} {
  return [expr {double($value) / [ord::microns_to_dbu 1]}]
}

# Find the clock root, the test clock mux and the divider
set clk_net [[$block findBTerm clk] getNet]
set mux_pin [get_property [get_clocks clk_ctrl] sources]
set mux_iterm [$block findITerm [get_full_name $mux_pin]]
set mux [$mux_iterm getInst]
set ctrl_net [$mux_iterm getNet]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# The divider's QN reaches the mux through an inverter, which is sized up as a clock cell.
set divider ""
set source_path [list [$mux findITerm B1]]
set driver [driver_of [[$mux findITerm B1] getNet]]
while {$driver ne "" && $divider eq ""} {
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    set divider $inst
  } elseif {[string match INV* [[$inst getMaster] getName]]} {
    puts "cts: size [$inst getName] ([[$inst getMaster] getName]) to INVx4_ASAP7_75t_SL"
    replace_cell [get_cells [$inst getName]] INVx4_ASAP7_75t_SL
    lappend source_path [$inst findITerm A]
    set driver [driver_of [[$inst findITerm A] getNet]]
  } else {
    set driver ""
  }
}
if {$divider eq ""} {
  error "cts: no divider flop found ahead of [$mux getName]"
}

# Keep data loads off the source path of clk_ctrl
# The divider's output also feeds logic and a scan input. Hold repair would buffer those nets
# and so delay clk_ctrl, so the data loads move behind a buffer and the path is left untouched.
foreach keep $source_path {
  set net [$keep getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && $iterm ne $keep} {
      lappend others [get_pins [$iterm getName]]
    }
  }
  if {[llength $others]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [$net getName] -load_pins $others \
      -buffer_name clk_ctrl_data -net_name clk_ctrl_data
  }
  $net setDoNotTouch 1
  puts "cts: [$net getName] drives only [[$keep getInst] getName] and is not touched"
}
puts "cts: clk_ctrl leaves [$mux getName] ([$ctrl_net getName]), divided by [$divider getName]"

# Find the clock gates
# A gate is any cell with a GCLK output. The root gates hang on clk itself, and the register
# gates from synthesis sit below them.
proc gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      return $iterm
    }
  }
  return ""
}
set root_gates {}
set gate_nets {}
foreach inst [$block getInsts] {
  set output [gate_output $inst]
  if {$output eq ""} continue
  lappend gate_nets [$output getNet]
  if {[[$inst findITerm CLK] getNet] eq $clk_net && [string match *u_gate_* [$inst getName]]} {
    lappend root_gates $inst
  }
}
puts "cts: [llength $root_gates] root gates, [llength $gate_nets] gated nets"
if {[llength $root_gates] != 7} {
  error "cts: expected 7 root gates on clk, found [llength $root_gates]"
}

# Move every clock gate to the centre of its sinks
# The placer leaves a gate near the logic of its enable: the engine's register gates sat 30 um
# north of the registers that they clock, and the root gates near the control unit, so every
# branch began far from its loads. Register gates move first, so that the root gates then
# follow their moved sinks.
proc move_to_sinks {inst} {
  set xs {}
  set ys {}
  foreach iterm [[[gate_output $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} return
  set master [$inst getMaster]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
set register_gates {}
foreach net $gate_nets {
  set inst [[$net getFirstOutput] getInst]
  if {$inst ni $root_gates} {
    lappend register_gates $inst
  }
}
foreach inst [concat $register_gates $root_gates] {
  move_to_sinks $inst
}
detailed_placement
puts "cts: moved [llength $register_gates] register gates and [llength $root_gates] root gates to their sinks"

# Take the macro clock pins off branches that also clock registers
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the
# registers beside them. They are hung on their own gate's register tree once that is built.
set detached {}
foreach net $gate_nets {
  set macros {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macros $iterm
    } else {
      incr registers
    }
  }
  if {$registers == 0} continue
  foreach iterm $macros {
    puts "cts: take [[$iterm getInst] getName] off [$net getName]"
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# Find the root gates with more than 256 registers below them
# These branches are the deepest, so they hang on the hub and skip a tap stage.
set hub_gates {}
foreach gate $root_gates {
  set registers 0
  foreach iterm [[[gate_output $gate] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set output [gate_output [$iterm getInst]]
    if {$output eq ""} {
      incr registers
    } else {
      incr registers [expr {[llength [[$output getNet] getITerms]] - 1}]
    }
  }
  if {$registers > 256} {
    lappend hub_gates [$gate findITerm CLK]
    puts "cts: [$gate getName] with $registers registers hangs on the hub"
  }
}

# Group the other sinks of clk into west, middle and east by thirds of the core
set core [$block getCoreArea]
set third [expr {[$core dx] / 3.0}]
set groups {west {} middle {} east {}}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm in $hub_gates} continue
  lassign [$iterm getAvgXY] found x y
  set band [expr {min(2, int(($x - [$core xMin]) / $third))}]
  dict lappend groups [lindex {west middle east} $band] $iterm
}

# Build the trunk
# Each group gets a tap buffer at the centre of its sinks. A hub in line with the clk pin feeds
# the taps and the deep gates on M6, and a root buffer beside the pin drives the hub up M5.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffers {}
set tap_ys {}
foreach {group iterms} $groups {
  if {![llength $iterms]} continue
  set xs [lmap term $iterms {lindex [$term getAvgXY] 1}]
  set ys [lmap term $iterms {lindex [$term getAvgXY] 2}]
  set x [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set pins [lmap term $iterms {get_pins [$term getName]}]
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net [$clk_net getName] -load_pins $pins \
    -location [list $x $y] -buffer_name clk_tap_$group -net_name clk_tap_$group]
  lappend tap_buffers [get_full_name $buffer]
  lappend tap_ys $y
  puts [format "cts: tap %s at (%.1f, %.1f) drives %d sinks" $group $x $y [llength $iterms]]
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
# Put the hub level with the deep gates that hang on it, which keeps the trunk to them short.
set hub_ys [lmap iterm $hub_gates {microns [lindex [$iterm getAvgXY] 2]}]
set hub_y [expr {[tcl::mathop::+ {*}$hub_ys] / [llength $hub_ys]}]
set hub [get_full_name [insert_buffer -buffer_cell $trunk_buffer -net [$clk_net getName] \
  -load_pins [concat [lmap name $tap_buffers {get_pins $name/A}] [lmap iterm $hub_gates {get_pins [$iterm getName]}]] \
  -location [list $pin_x $hub_y] -buffer_name clk_hub -net_name clk_hub]]
set root_y [expr {[microns [$core yMin]] + 1.0}]
set root [get_full_name [insert_buffer -buffer_cell $trunk_buffer -net [$clk_net getName] \
  -load_pins [get_pins $hub/A] -location [list $pin_x $root_y] -buffer_name clk_root -net_name clk_root]]
puts [format "cts: hub at (%.1f, %.1f), root at (%.1f, %.1f)" $pin_x $hub_y $pin_x $root_y]

# Route the trunk at double spacing on M5 and M6
# The width stays the layers' own: their width tables allow only 0.024, 0.12 and up on M5 and
# 0.032, 0.16 and up on M6, and a double-width rule (0.048, 0.064) left 12 Rect Only markers on
# M5 and M6 that the detailed router could not clear (runs/08).
create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064}
set trunk_nets {}
foreach inst [concat $root $hub $tap_buffers] {
  set net [[[$block findInst $inst] findITerm Y] getNet]
  lappend trunk_nets [$net getName]
  assign_ndr -ndr clock_trunk -net [$net getName]
}
assign_ndr -ndr clock_trunk -net [$clk_net getName]
puts "cts: trunk nets [concat [$clk_net getName] $trunk_nets]"

# Build the register branches below the gates
# Every gated net and clk_ctrl is listed, because the tree builder leaves an unlisted net behind
# a gate unbuffered and would buffer the hand-built trunk again.
set frame_nets {}
set register_nets {}
foreach net [concat $gate_nets [list $ctrl_net]] {
  set macros 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macros
    } else {
      incr others
    }
  }
  if {$macros > 0 && $others == 0} {
    lappend frame_nets [$net getName]
  } else {
    lappend register_nets [$net getName]
  }
}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets [lsort -unique $register_nets] -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable

# Build the macro branches by hand
# A frame gate clocks only its eight macros, whose clock pins load 25 fF each. Every macro gets
# a leaf buffer beside its pin and each row of four a buffer at its middle. The tree builder
# stops with CTS-0065 when it is run a second time for these nets alone.
puts "cts: macro branches [lsort $frame_nets]"
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach name $frame_nets {
  set rows {north {} south {}}
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set leaf [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $name -load_pins [get_pins [$iterm getName]] \
      -location [list [microns $x] [microns [expr {$y - 1000}]]] -buffer_name ${name}_leaf -net_name ${name}_leaf]
    dict lappend rows [expr {$y > $middle_y ? "north" : "south"}] [list [get_full_name $leaf] $x $y]
  }
  foreach {row leaves} $rows {
    if {![llength $leaves]} continue
    set xs [lmap leaf $leaves {lindex $leaf 1}]
    set ys [lmap leaf $leaves {lindex $leaf 2}]
    set x [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net $name \
      -load_pins [lmap leaf $leaves {get_pins [lindex $leaf 0]/A}] \
      -location [list $x [expr {$y + ($row eq "north" ? -8 : 8)}]] -buffer_name ${name}_$row -net_name ${name}_$row
  }
}

# Pull leaf buffers to the middle of their registers
# Around the generator macros the tree builder can leave a leaf buffer 60 um from the registers
# it drives, which breaks the clock-pin slew limit. The long wire moves upstream, where it has a
# buffer input at its end.
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    if {![[$inst getMaster] isSequential] || [gate_output $inst] ne ""} {
      set leaf 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || ![llength $xs]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$driver getAvgXY] found driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 20]} {
    set inst [$driver getInst]
    puts [format "cts: move %s by %.1f um to its registers" [$inst getName] \
      [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
  }
}
detailed_placement

# Walk a branch down to its registers and macros
# Buffers, inverters and gates are followed. The divider and the test clock mux start
# clk_ctrl, so the walk from clk stops at them.
proc cell_kind {inst} {
  global mux divider kinds
  set master [$inst getMaster]
  set name [$master getName]
  if {$inst eq $mux || $inst eq $divider} {
    return stop
  }
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  if {[$master isBlock]} {
    set kind sink
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    set kind through
  } elseif {[$master isSequential]} {
    set kind sink
  } else {
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    set kind [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] ? "through" : "stop"}]
  }
  dict set kinds $name $kind
  return $kind
}
set kinds {}
proc walk_branch {root {through_gates 1}} {
  set parents [dict create [$root getName] ""]
  set sinks {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {!$through_gates && [[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
      switch [cell_kind $inst] {
        sink {
          lappend sinks [list $iterm [$net getName]]
        }
        through {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              dict set parents [[$output getNet] getName] [$net getName]
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }
  return [list $parents $sinks]
}

# Hang the macros on their own gate's register tree
# Each macro joins the leaf net of the nearest register below its gate, so that it is clocked
# with the registers that write and read it. The walk stops at the register-level gates that
# synthesis inferred below the root gate: a macro behind one of them would be clocked only when
# that gate's registers load, which the equivalence check of the first full pass caught on the
# generator memories (runs/09).
foreach entry $detached {
  lassign $entry iterm gate_net
  lassign [$iterm getAvgXY] found x y
  lassign [walk_branch [$block findNet $gate_net] 0] parents sinks
  set best ""
  set best_distance Inf
  foreach sink $sinks {
    lassign $sink sink_term leaf
    if {[[[$sink_term getInst] getMaster] isBlock]} continue
    lassign [$sink_term getAvgXY] found sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    error "cts: no register below $gate_net for [[$iterm getInst] getName]"
  }
  $iterm connect [$block findNet $best]
  puts [format "cts: hang %s on %s, %.1f um from its nearest register" \
    [[$iterm getInst] getName] $best [microns $best_distance]]

  # Give the macro a clock buffer of its own beside its pin
  # A macro clock pin loads 25 fF, fifty times a register's. Left on the leaf, both generator
  # macros slowed it to 208 ps of slew at TT, and their clock came 43.7 ps late (runs/11,
  # runs/12). The padding below then balances the leaf's registers without that load.
  set macro_name [[$iterm getInst] getName]
  set macro_pin [get_pins -quiet $macro_name/clk]
  if {[llength $macro_pin] != 1} {
    error "cts: cannot find the clock pin of $macro_name in the timer"
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $best -load_pins $macro_pin \
    -location [list [microns $x] [microns $y]] -buffer_name macro_clock_buffer -net_name macro_clock
  puts "cts: $macro_name gets its own clock buffer on $best"
}

# Pad the shallower branches to one latency per domain
# The arrival is taken midway between early and late, which removes the derate. A branch is
# padded where every register and macro below it is early by more than the threshold and its
# parent is not, so that one buffer serves the whole branch. The divider and the test mux keep
# their tap, because clk_ctrl starts there.
set_propagated_clock [all_clocks]
set targets [dict create clk_core 300.0 clk_ctrl 360.0]
set roots [dict create clk_core $clk_net clk_ctrl $ctrl_net]
set fixed_nets [list [$clk_net getName]]
foreach inst [list $root $hub] {
  lappend fixed_nets [[[[$block findInst $inst] findITerm Y] getNet] getName]
}
set pad_threshold 20.0
set pad_count 0
proc mid_arrival {iterm} {
  set pin [get_pins [$iterm getName]]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
proc branch_arrivals {root} {
  lassign [walk_branch $root] parents sinks
  set latest [dict map {net parent} $parents {expr {-Inf}}]
  set direct $latest
  set arrivals {}
  foreach sink $sinks {
    lassign $sink iterm net
    set time [mid_arrival $iterm]
    lappend arrivals [list $iterm $time]
    if {[dict get $direct $net] < $time} {
      dict set direct $net $time
    }
    while {$net ne ""} {
      if {[dict get $latest $net] < $time} {
        dict set latest $net $time
      }
      set net [dict get $parents $net]
    }
  }
  return [list $parents $latest $direct $arrivals]
}

# Put one buffer between a clock net and some of its loads, at their centre
proc pad_loads {net loads} {
  global block divider mux
  set pins {}
  set macro 0
  set xs {}
  set ys {}
  foreach iterm $loads {
    if {[$iterm getInst] eq $divider || [$iterm getInst] eq $mux} continue
    lappend pins [get_pins [$iterm getName]]
    set macro [expr {$macro || [[[$iterm getInst] getMaster] isBlock]}]
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $pins]} {
    return 0
  }
  set x [microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  set y [microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set cell [expr {[llength $pins] > 2 || $macro ? "BUFx12f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
  insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
    -buffer_name clk_pad -net_name clk_pad
  return 1
}
foreach clock {clk_core clk_ctrl} {
  estimate_parasitics -placement
  lassign [branch_arrivals [dict get $roots $clock]] parents latest direct arrivals
  foreach gate $root_gates {
    set name [[[gate_output $gate] getNet] getName]
    if {[dict exists $latest $name]} {
      puts [format "cts: %s branch %s deepest sink %.1f ps" $clock [$gate getName] [dict get $latest $name]]
    }
  }
  set deepest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
  set target [dict get $targets $clock]
  if {$deepest > $target} {
    puts [format "cts: %s deepest sink at %.1f ps, over the %.0f ps target, which moves to it" \
      $clock $deepest $target]
    set target $deepest
    dict set targets $clock $target
  }
  for {set round 1} {$round <= 24} {incr round} {
    set padded 0
    dict for {net time} $latest {
      if {$net in $fixed_nets || $time == -Inf} continue
      set parent [dict get $parents $net]
      set whole [expr {$target - $time >= $pad_threshold}]
      set parent_early [expr {$parent ne "" && $parent ni $fixed_nets && $target - [dict get $latest $parent] >= $pad_threshold}]
      if {$parent_early} continue
      set loads [lmap iterm [[$block findNet $net] getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      if {$whole} {
        incr padded [pad_loads $net $loads]
      } elseif {[dict get $direct $net] != -Inf && $target - [dict get $direct $net] >= $pad_threshold} {
        # Registers straight on a net whose other loads lead deeper get a buffer of their own.
        set sinks [lmap iterm $loads {expr {[cell_kind [$iterm getInst]] eq "sink" ? $iterm : [continue]}}]
        incr padded [pad_loads $net $sinks]
      }
    }
    incr pad_count $padded
    if {!$padded} break
    estimate_parasitics -placement
    lassign [branch_arrivals [dict get $roots $clock]] parents latest direct arrivals
  }
  set times [lmap item $arrivals {lindex $item 1}]
  puts [format "cts: %s padded in %d rounds, sinks %.1f to %.1f ps against %.1f ps" $clock $round \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]
}
puts "cts: $pad_count padding buffers"

# Delay the test input of the clock mux to match the divider
# In shift the control registers take clk through the mux's test input, which skips the
# divider's clock-to-output. Buffers on that input keep them in line with the core registers,
# so that chains crossing between the two sets of registers keep their hold margin.
set test_pin [$mux findITerm A1]
set function_pin [$mux findITerm B1]
for {set stage 0} {$stage < 12} {incr stage} {
  estimate_parasitics -placement
  set lag [expr {[get_property [get_pins [$function_pin getName]] arrival_max_rise] - \
    [get_property [get_pins [$test_pin getName]] arrival_max_rise]}]
  if {$lag < $pad_threshold} break
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [[$test_pin getNet] getName] \
    -load_pins [get_pins [$test_pin getName]] -location [lmap value [lrange [$test_pin getAvgXY] 1 2] {microns $value}] \
    -buffer_name clk_test_delay -net_name clk_test_delay
}
puts [format "cts: %d buffers on the test clock input, %.1f ps behind the divider" $stage $lag]
detailed_placement
estimate_parasitics -placement

# Report the tree and save it
report_clock_skew -digits 1
report_clock_latency -digits 1
write_db $build_dir/4_tree.odb
puts "cts: wrote $build_dir/4_tree.odb"
