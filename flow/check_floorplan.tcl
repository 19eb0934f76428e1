# Floorplan and scan check of wenc

source [file join [file dirname [info script]] settings.tcl]

set passed 0
set failed 0
proc item {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

# Read both databases
# Utilization is judged on the floorplan as sized from the netlist, everything else on the
# placed and stitched design.
if {[info exists ::env(FLOORPLAN_DB)]} {
  set floorplan_file $::env(FLOORPLAN_DB)
} else {
  set floorplan_file $build_dir/2_floorplan.odb
}
if {[info exists ::env(PLACED_DB)]} {
  set placed_file $::env(PLACED_DB)
} else {
  set placed_file $build_dir/3_place.odb
}
if {[catch {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db [file normalize $floorplan_file]
  set floorplan [[$floorplan_db getChip] getBlock]
  read_db $placed_file
  set block [ord::get_db_block]
} message]} {
  puts "FAIL read: $message"
  exit 1
}
puts "check_floorplan: floorplan $floorplan_file, placed design $placed_file"
set dbu [$block getDbUnitsPerMicron]

# Check utilization at the floorplan
# The die height moves in steps of 2.16 um, which shifts utilization by up to 0.8 points, so
# 48% is held to within 1 point. Taps are left out, as they are added to the floorplan.
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$floorplan getCoreArea]
set utilization [expr {100 * $used / ([$core dx] * double([$core dy]))}]
item utilization [expr {abs($utilization - 48.0) <= 1.0}] [format "%.2f%% of the core, target 48 +- 1" $utilization]

# Check the outline against the one frozen with the RTL
# Die 221.184 x 138.240 um with a core inset by 2.16 um, on the floorplan and on the placed design.
set frozen_die {0 0 221.184 138.240}
set frozen_core {2.16 2.16 219.024 136.080}
proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}]
}
foreach {label db_block} [list floorplan $floorplan placed $block] {
  set die [box_um [$db_block getDieArea]]
  set core [box_um [$db_block getCoreArea]]
  set frozen 1
  foreach value [concat $die $core] target [concat $frozen_die $frozen_core] {
    if {abs($value - $target) > 0.0005} {
      set frozen 0
    }
  }
  item "outline $label" $frozen "die ($die), core ($core), frozen die ($frozen_die), core ($frozen_core)"
}
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
item aspect [expr {abs($aspect - 1.6) <= 0.01}] [format "die %.3f x %.3f um, %.3f:1 east-west, target 1.6 +- 0.01" $die_width $die_height $aspect]

# Find the macros and the edge that carries their pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      incr west
    } elseif {[$pin xMax] == [$box xMax]} {
      incr east
    } else {
      return other
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  }
  if {$east > 0 && $west == 0} {
    return east
  }
  return mixed
}
set gen_memories {}
set frame_memories {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      regexp {gen_memory\\?\[(\d+)\\?\]} $name -> index
      dict set gen_memories $index $inst
    }
    fakeram7_256x34 {
      regexp {memories\\?\[(\d+)\\?\]} $name -> index
      dict set frame_memories $index $inst
    }
  }
}
item macros [expr {[dict size $gen_memories] == 2 && [dict size $frame_memories] == 16}] \
  "[dict size $gen_memories] generator and [dict size $frame_memories] frame memories found by name, expected 2 and 16"

# Check the generator column
# Both face east into the engine, memory 0 above memory 1, across the middle of the west half.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach index {0 1} {
  if {![dict exists $gen_memories $index]} {
    item "generator memory $index" 0 "missing"
    continue
  }
  set inst [dict get $gen_memories $index]
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set west_half [expr {[$box xMax] <= $middle_x}]
  set side [expr {$index == 0 ? [$box yMin] >= $middle_y - 1 : [$box yMax] <= $middle_y + 1}]
  item "generator memory $index" [expr {$edge eq "east" && $west_half && $side}] \
    "[$inst getOrient], pins on the $edge edge, [expr {$west_half ? "west half" : "not in the west half"}], [expr {$side ? "on its side of the middle" : "on the wrong side of the middle"}]"
}

# Check the frame memory pairs
# Slot s has frame A in macro s and frame B in macro 8 + s. They share a row with A to the
# west, and their pin edges face each other across the channel.
for {set slot 0} {$slot < 8} {incr slot} {
  if {![dict exists $frame_memories $slot] || ![dict exists $frame_memories [expr {8 + $slot}]]} {
    item "frame slot $slot" 0 "a macro is missing"
    continue
  }
  set frame_a [dict get $frame_memories $slot]
  set frame_b [dict get $frame_memories [expr {8 + $slot}]]
  set box_a [$frame_a getBBox]
  set box_b [$frame_b getBBox]
  set same_row [expr {[$box_a yMin] == [$box_b yMin]}]
  set channel [expr {double([$box_b xMin] - [$box_a xMax]) / $dbu}]
  set edges "[pin_edge $frame_a] [pin_edge $frame_b]"
  set row [expr {$slot < 4 ? "north" : "south"}]
  set flush [expr {$slot < 4 ? [$box_a yMax] == [$core yMax] : [$box_a yMin] == [$core yMin]}]
  item "frame slot $slot" [expr {$same_row && $channel > 0 && $edges eq "east west" && $flush}] \
    [format "A %s pins %s, B %s pins %s, channel %.2f um, %s row%s" [$frame_a getOrient] [lindex $edges 0] \
      [$frame_b getOrient] [lindex $edges 1] $channel $row [expr {$flush ? " against the core edge" : " away from the core edge"}]]
}

# Check the halos
# Each macro needs a placement blockage reaching at least 2 um past it on every side that is
# not the core edge, and no row may enter that halo.
set halo [expr {round(2.0 * $dbu)}]
set missing {}
foreach inst [concat [dict values $gen_memories] [dict values $frame_memories]] {
  set box [$inst getBBox]
  set want_x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set want_y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set want_x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set want_y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $want_x0 && [$area yMin] <= $want_y0 && [$area xMax] >= $want_x1 && [$area yMax] >= $want_y1} {
      set covered 1
    }
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $want_x1 && [$area xMax] > $want_x0 && [$area yMin] < $want_y1 && [$area yMax] > $want_y0} {
      set covered 0
    }
  }
  if {!$covered} {
    lappend missing [$inst getName]
  }
}
item halos [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] == 0 ? "every macro has a 2 um keep-out free of rows" : "no keep-out or a row inside it: $missing"}]

# Check the pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set wrong {}
set stream_band [expr {0.25 * [$die dy]}]
set clock_x ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set box [$bterm getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set mid_height [expr {abs($center_y - [$die dy] / 2) <= $stream_band}]
  if {[string match s_axis_* $name]} {
    set ok [expr {$side eq "west" && $mid_height}]
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {$side eq "east"}]
  } elseif {[regexp {^(s_axil_|irq$|ctrl_phase$|scan_|test_mode$)} $name]} {
    set ok [expr {$side eq "north"}]
  } elseif {$name in {clk rst_n}} {
    set ok [expr {$side eq "south" && abs($center_x - [$die dx] / 2) <= 0.1 * [$die dx]}]
    if {$name eq "clk"} {
      set clock_x [expr {double($center_x - [$die dx] / 2) / $dbu}]
    }
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend wrong "$name ($side)"
  }
}
item "pin sides" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] == 0 ? "stream west at mid height, channel east, control and test north, clock and reset south middle" : "misplaced: [lrange $wrong 0 9]"}]
item "clock pin" [expr {$clock_x ne "" && abs($clock_x) <= 5.0}] \
  [expr {$clock_x eq "" ? "no clk pin" : [format "%.2f um from the centre line, limit 5" $clock_x]}]

# Check the routing layers
# The flow settings and the database must keep signals and clocks on M7 and below, and M8 and
# M9 must hold only supply straps, with the supply pins on M9.
set tech [$block getTech]
set max_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set max_clock [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
set config_max ""
set config [open $flow_dir/config.mk]
foreach line [split [read $config] "\n"] {
  regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> config_max
}
close $config
set settings_ok [expr {[lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7" && $config_max eq "M7"}]
item "layer settings" [expr {$settings_ok && $max_signal eq "M7" && $max_clock eq "M7"}] \
  "settings signal $signal_layers, clock $clock_layers, config.mk MAX_ROUTING_LAYER $config_max, database signal up to $max_signal, clock up to $max_clock"
set high_signal {}
set routed 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $power_only_layers && !$supply} {
        lappend high_signal [$net getName]
      }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend pin_layers supply $layer
      } elseif {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high_signal [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique [expr {[dict exists $pin_layers supply] ? [dict get $pin_layers supply] : {}}]]
# Routed signal wires are not read here, so a routed database fails this item.
if {$routed > 0} {
  item "power layers" 0 "$routed signal nets are routed, and this check reads only placed designs"
} else {
  item "power layers" [expr {[llength $high_signal] == 0 && $supply_layers eq $supply_pin_layer}] \
    [expr {[llength $high_signal] == 0 ? "M8 and M9 carry supply nets only, supply pins on $supply_layers" : "signals on M8 or M9: [lrange [lsort -unique $high_signal] 0 9]"}]
}

# Follow a net through buffers to the pins and ports it reaches
proc reach {net} {
  set pins {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $ports]
}

# Trace the scan chains
# Each chain runs from scan_in[i] through SI and QN to scan_out[i].
set chain_count 16
set chain_limit 500
set on_chain {}
set lengths {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    lassign [reach $net] pins ports
    set next {}
    foreach iterm $pins {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      if {"scan_out\[$chain\]" ni $ports} {
        lappend broken "chain $chain stops after $length flops"
      }
      break
    }
    if {[llength $next] > 1} {
      lappend broken "chain $chain forks after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend broken "chain $chain meets [$flop getName] again"
      break
    }
    dict set on_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend broken "chain $chain ends on an open QN at [$flop getName]"
      break
    }
  }
  lappend lengths $length
}
set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    lappend plain [$inst getName]
  }
}
set longest [expr {[llength $lengths] > 0 ? [tcl::mathfunc::max {*}$lengths] : 0}]
item "scan chains" [expr {[llength $broken] == 0 && [llength $lengths] == $chain_count && $longest <= $chain_limit}] \
  [expr {[llength $broken] == 0 ? "$chain_count chains of $lengths flops, longest $longest, limit $chain_limit" : [join $broken ", "]}]
item "scan coverage" [expr {[dict size $on_chain] == $flops && [llength $plain] == 0 && $flops > 0}] \
  "[dict size $on_chain] of $flops scan flops on a chain, [llength $plain] flops without scan"

# Check that scan_en reaches every scan flop and clock gate
lassign [reach [[$block findBTerm scan_en] getNet]] pins ports
set enabled {}
foreach iterm $pins {
  if {[[$iterm getMTerm] getName] eq "SE"} {
    dict set enabled [[$iterm getInst] getName] 1
  }
}
set gates 0
set closed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|ICG)} $master]} {
    if {[string match ICG* $master]} {
      incr gates
    }
    if {![dict exists $enabled [$inst getName]]} {
      lappend closed [$inst getName]
    }
  }
}
item "scan enable" [expr {[llength $closed] == 0}] \
  [expr {[llength $closed] == 0 ? "scan_en reaches SE of $flops flops and $gates clock gates" : "[llength $closed] SE pins not on scan_en, first [lrange $closed 0 4]"}]

# Summarize
puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
