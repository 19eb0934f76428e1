# Macro clock check and mend on the routed wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Choose the input and the output
set eco_input [file normalize $::env(ECO_INPUT)]
set eco_output [file normalize $::env(ECO_OUTPUT)]
set eco_dir [file dirname $eco_output]
set pass [file rootname [file tail $eco_output]]
set reports $eco_dir/reports
file mkdir $reports
source $flow_dir/corners.tcl
read_corners slow
read_db $eco_input
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco_macro_clocks: $pass read $eco_input"

# Classify a clock-network cell: a clock gate, a buffer or inverter, or anything else
proc kind {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
    return buffer
  }
  return other
}

# Walk up from a net through buffers and return the first instance that is not a buffer
proc driver_above {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [kind $driver] ne "buffer"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Walk down from a net through buffers only and return the leaf nets with a register on them
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      switch [kind $inst] {
        buffer {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
        other {
          if {[$master isSequential]} {
            lappend leaves [list $net $iterm]
          }
        }
      }
    }
  }
  return $leaves
}

# Check each macro's clock
# A macro must hang on the register tree of a root gate, the gate whose clock comes from the
# trunk. A macro behind a register-level gate that synthesis inferred below the root gate is
# clocked only when that gate's registers load (runs/09).
set mended {}
set moves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "eco_macro_clocks: [$inst getName] has no clock net"
  }
  set first_gate [driver_above [$clock_pin getNet]]
  if {$first_gate eq "" || [kind $first_gate] ne "gate"} {
    error "eco_macro_clocks: no clock gate above [$inst getName]"
  }
  set above [driver_above [[$first_gate findITerm CLK] getNet]]
  if {$above eq "" || [kind $above] ne "gate"} {
    puts "eco_macro_clocks: [$inst getName] hangs below root gate [$first_gate getName]"
    continue
  }
  # The macro sits behind a register-level gate: move it to the nearest register leaf of the
  # root gate above.
  set root_net [[$above findITerm GCLK] getNet]
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  set best_distance Inf
  foreach leaf [register_leaves $root_net] {
    lassign $leaf net iterm
    lassign [$iterm getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "eco_macro_clocks: no register leaf below [$above getName] for [$inst getName]"
  }
  lappend moves [list $inst $best]
  puts [format "eco_macro_clocks: %s hangs behind %s on %s; it moves to %s below root gate %s, %.1f um from its register" \
    [$inst getName] [$first_gate getName] [[$clock_pin getNet] getName] [$best getName] [$above getName] \
    [expr {double($best_distance) / $dbu}]]
}

# Find the macros that share their clock net with other sinks
# A macro's clock pin loads its net with 25 fF, fifty times a register's. In run 10 both generator
# macros hung on the leaf of ten engine registers, 35 and 64 um away, and those registers' clock
# pins reached 179 ps of slew at TT against the 60 ps limit. Such a macro gets a clock buffer of
# its own beside its pin.
set own_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set sinks 0
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  foreach move $moves {
    if {[lindex $move 0] eq $inst} {
      set sinks 2
    }
  }
  if {$sinks > 1} {
    lappend own_buffers $inst
    puts "eco_macro_clocks: [$inst getName] shares its clock net with [expr {$sinks - 1}] other sinks"
  }
}

# Copy the database when every macro is right
if {[llength $moves] == 0 && [llength $own_buffers] == 0} {
  file copy -force $eco_input $eco_output
  puts "eco_macro_clocks: $pass every macro hangs alone below a root gate, so $eco_output is an unchanged copy"
  exit
}

# Open an incremental route and make the changes
remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach move $moves {
  lassign $move inst best
  set clock_pin [$inst findITerm clk]
  set old_net [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $best
  lappend mended $old_net $best
  puts "eco_macro_clocks: moved [$inst getName] from [$old_net getName] to [$best getName]"
}
foreach inst $own_buffers {
  set clock_pin [$inst findITerm clk]
  set old_net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found x y
  set pin [get_pins -quiet "[$inst getName]/clk"]
  if {[llength $pin] != 1} {
    error "eco_macro_clocks: cannot find the clock pin of [$inst getName] in the timer"
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pin -buffer_name macro_clock_buffer \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend mended $old_net [$clock_pin getNet]
  puts "eco_macro_clocks: [$inst getName] gets its own clock buffer on [[$clock_pin getNet] getName], fed from [$old_net getName]"
}

# Pad the registers that share a leaf with a macro
# The tree stage balanced those registers with the macros' 25 fF on their leaf, and so left them
# early: in run 10 the registers of the engine leaf that both generator macros shared were at
# 192.2 to 212.2 ps against a clk_core mean of 282.6 ps at SS, and the clock report's skew at
# flops was 107.1 ps against 80. With the macros on buffers of their own the leaf drives less and
# is earlier still, so its registers get four BUFx4f padding buffers in series (about 20 ps
# each at SS, as the tree stage's padding buffers), which brings them near the mean. The macros
# stay ahead of the padding.
# Each insertion goes between the previous pad and the registers, so the last pad drives all of
# them. In run 11 that last pad was a BUFx4f, 30 and 45 um from the two farthest registers, whose
# clock pins reached 61.9 and 64.5 ps of slew at TT against the 60 ps limit. On run 11's routed
# wires and extracted parasitics, a BUFx12f in its place gave 45.8 and 49.0 ps (BUFx6f 52.9 and
# 55.8 ps, BUFx16f 44.7 and 47.9 ps), so the last pad is a BUFx12f.
set pad_count 4
set last_pad_cell BUFx12f_ASAP7_75t_SL
set padded_leaves {}
foreach inst $own_buffers {
  set buffer_net [[$inst findITerm clk] getNet]
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [[[$iterm getInst] findITerm A] getNet]
      dict set padded_leaves [$leaf getName] $leaf
    }
  }
}
dict for {leaf_name leaf} $padded_leaves {
  set registers {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
      lappend registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $registers]} continue
  set x [expr {double($sum_x) / [llength $registers] / $dbu}]
  set y [expr {double($sum_y) / [llength $registers] / $dbu}]
  for {set i 0} {$i < $pad_count} {incr i} {
    set pins [get_pins [lmap name $registers {string map {\\ {}} $name}]]
    if {[llength $pins] != [llength $registers]} {
      error "eco_macro_clocks: found [llength $pins] of [llength $registers] register clock pins on $leaf_name"
    }
    set old_net [[[ord::get_db_block] findITerm [lindex $registers 0]] getNet]
    set pad_cell [expr {$i == $pad_count - 1 ? $last_pad_cell : "BUFx4f_ASAP7_75t_SL"}]
    insert_buffer -buffer_cell $pad_cell -load_pins $pins -buffer_name macro_leaf_pad -location [list $x $y]
    lappend mended $old_net [[[ord::get_db_block] findITerm [lindex $registers 0]] getNet]
  }
  puts "eco_macro_clocks: [llength $registers] registers on $leaf_name padded by $pad_count buffers, the last a $last_pad_cell"
}

# Place the new buffers; every other cell is locked
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  puts "eco_macro_clocks: [$inst getName] ([[$inst getMaster] getName]) placed at [$inst getLocation]"
}

# Reroute the nets that changed
foreach net [lsort -unique $mended] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/$pass.grt_congestion.rpt
detailed_route -output_drc $reports/$pass.route_drc.rpt -droute_end_iter 10 -verbose 1
set markers 0
if {[file exists $reports/$pass.route_drc.rpt]} {
  set report [open $reports/$pass.route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set route_report $build_dir/reports/5_route_drc.rpt
if {![file exists $route_report]} {
  error "eco_macro_clocks: no marker report of the route stage at $route_report"
}
set report [open $route_report]
set route_markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report

# Fill again and save
set fill_masters {}
foreach vt {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
write_db $eco_output
puts "eco_macro_clocks: $pass wrote $eco_output with $markers routing markers"
if {$markers > $route_markers} {
  error "eco_macro_clocks: $pass left $markers routing markers against $route_markers after routing"
}
