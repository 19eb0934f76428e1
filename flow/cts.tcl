# Clock tree of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the placed design at the slow corner
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/3_place.odb
# Balance under the functional constraints, where clk_ctrl comes from the divider alone
read_sdc $func_sdc
source $platform_dir/setRC.tcl
# Estimate clock wires on M5 rather than with the platform's 51 ohm/um, because the trunk and
# the upper levels of the tree route on M5 and M6.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [ord::microns_to_dbu 1]}]
}

# Find the clock root, the test clock mux and the divider
set clk_net [[$block findBTerm clk] getNet]
set mux_pin [get_property [get_clocks clk_ctrl] sources]
set mux_iterm [$block findITerm [get_full_name $mux_pin]]
set mux [$mux_iterm getInst]
set ctrl_net [$mux_iterm getNet]
# The divider's QN reaches the mux through an inverter, which is sized up as a clock cell.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set divider ""
set mux_net [[$mux findITerm B1] getNet]
set driver [driver_of $mux_net]
while {$driver ne "" && $divider eq ""} {
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    set divider $inst
  } elseif {[string match INV* [[$inst getMaster] getName]]} {
    puts "cts: size [$inst getName] ([[$inst getMaster] getName]) to INVx4_ASAP7_75t_SL"
    replace_cell [get_cells [$inst getName]] INVx4_ASAP7_75t_SL
    set driver [driver_of [[$inst findITerm A] getNet]]
  } else {
    set driver ""
  }
}
if {$divider eq ""} {
  error "cts: no divider flop found ahead of [$mux getName]"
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

# Group the sinks of clk into west, middle and east by thirds of the core
set core [$block getCoreArea]
set third [expr {[$core dx] / 3.0}]
set groups {west {} middle {} east {}}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set band [expr {min(2, int(($x - [$core xMin]) / $third))}]
  dict lappend groups [lindex {west middle east} $band] $iterm
}

# Build the trunk
# Each group gets a tap buffer at the centre of its sinks. A hub in line with the clk pin feeds
# the taps on M6, and a root buffer beside the pin drives the hub up M5.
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
set hub_y [expr {[tcl::mathop::+ {*}$tap_ys] / [llength $tap_ys]}]
set hub [get_full_name [insert_buffer -buffer_cell $trunk_buffer -net [$clk_net getName] \
  -load_pins [lmap name $tap_buffers {get_pins $name/A}] \
  -location [list $pin_x $hub_y] -buffer_name clk_hub -net_name clk_hub]]
set root_y [expr {[microns [$core yMin]] + 1.0}]
set root [get_full_name [insert_buffer -buffer_cell $trunk_buffer -net [$clk_net getName] \
  -load_pins [get_pins $hub/A] -location [list $pin_x $root_y] -buffer_name clk_root -net_name clk_root]]
puts [format "cts: hub at (%.1f, %.1f), root at (%.1f, %.1f)" $pin_x $hub_y $pin_x $root_y]

# Route the trunk at double width and double spacing on M5 and M6
create_ndr -name clock_trunk -width {M5 0.048 M6 0.064} -spacing {M5 0.048 M6 0.064}
set trunk_nets {}
foreach inst [concat $root $hub $tap_buffers] {
  set net [[[$block findInst $inst] findITerm Y] getNet]
  lappend trunk_nets [$net getName]
  assign_ndr -ndr clock_trunk -net [$net getName]
}
assign_ndr -ndr clock_trunk -net [$clk_net getName]
puts "cts: trunk nets [concat [$clk_net getName] $trunk_nets]"

# Build the branches below the gates
# Every gated net and clk_ctrl is listed, because the tree builder leaves an unlisted net behind
# a gate unbuffered and would buffer the hand-built trunk again.
set branch_nets [lsort -unique [concat [lmap net $gate_nets {$net getName}] [$ctrl_net getName]]]
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -clk_nets $branch_nets -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable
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
proc walk_branch {root} {
  set parents [dict create [$root getName] ""]
  set sinks {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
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
# with the registers that write and read it.
foreach entry $detached {
  lassign $entry iterm gate_net
  lassign [$iterm getAvgXY] found x y
  lassign [walk_branch [$block findNet $gate_net]] parents sinks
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
}
