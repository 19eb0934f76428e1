# Clock report of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Choose the database, the parasitics and the corner
# Each corner is judged in a session of its own, because the arrivals of several loaded corners
# mix. The slow corner gives insertion, skew and hold-buffer area, the typical one clock slew.
if {[info exists ::env(REPORT_DB)]} {
  set report_db [file normalize $::env(REPORT_DB)]
} else {
  set report_db $build_dir/4_cts.odb
}
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
} else {
  set corner slow
}
if {$corner ni {slow typical}} {
  error "clock_report: CLOCK_CORNER must be slow or typical, not $corner"
}
if {![file exists $report_db]} {
  error "clock_report: no database $report_db"
}

# Read the design under the functional constraints
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty [expr {$corner eq "slow" ? $lib : [string map {_SS_ _TT_} $lib]}]
}
read_db $report_db
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef [file normalize $::env(REPORT_SPEF)]
  set parasitics "SPEF [file tail $::env(REPORT_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock_report: [file tail $report_db], $corner corner, $parasitics"

set block [ord::get_db_block]
set failures 0

# Optional: CLOCK_FIGURES names a file that takes each figure, and CLOCK_REFERENCE the figures of an
# earlier release, against which each figure in ps may grow by CLOCK_REFERENCE_GROWTH ps at most.
# HOLD_SHARE_LIMIT tightens the hold-buffer share's limit (10% by the requirements).
set figures_file {}
if {[info exists ::env(CLOCK_FIGURES)]} {
  set figures_file [open [file normalize $::env(CLOCK_FIGURES)] w]
}
set reference [dict create]
if {[info exists ::env(CLOCK_REFERENCE)]} {
  set handle [open [file normalize $::env(CLOCK_REFERENCE)]]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      error "clock_report: cannot read '$line' in $::env(CLOCK_REFERENCE)"
    }
    dict set reference [lindex $fields 0] [lindex $fields 1]
  }
  close $handle
  if {[dict size $reference] == 0} {
    error "clock_report: no figures in $::env(CLOCK_REFERENCE)"
  }
}
set reference_growth [expr {[info exists ::env(CLOCK_REFERENCE_GROWTH)] ? $::env(CLOCK_REFERENCE_GROWTH) : 2.0}]
set hold_share_limit [expr {[info exists ::env(HOLD_SHARE_LIMIT)] ? $::env(HOLD_SHARE_LIMIT) : 10.0}]
proc judge {label value limit unit} {
  global failures figures_file reference reference_growth
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "clock_report: %-34s %8.1f %-3s limit %6.1f %s  %s" $label $value $unit $limit $unit $verdict]
  if {$figures_file ne ""} {
    puts $figures_file [format "%s\t%.3f" $label $value]
  }
  if {[dict size $reference] && $unit eq "ps"} {
    if {![dict exists $reference $label]} {
      incr failures
      puts "clock_report: FAIL no reference figure for $label"
      return
    }
    set bound [expr {[dict get $reference $label] + $reference_growth}]
    set verdict [expr {$value <= $bound ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "clock_report: %-34s %8.1f %-3s reference %6.1f + %.1f %s  %s" $label $value $unit \
      [dict get $reference $label] $reference_growth $unit $verdict]
  }
}
proc refuse {message} {
  global failures
  incr failures
  puts "clock_report: FAIL $message"
}

# Count the buffers between clk and the registers
# A database without a tree has none, and its figures would mean nothing.
set queue [list [[$block findBTerm clk] getNet]]
set seen {}
set tree_cells 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} continue
    set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
    set buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
    if {!$buffer && [$master findMTerm GCLK] eq "NULL" && [get_property [get_pins [$iterm getName]] is_clock] != 1} continue
    incr tree_cells $buffer
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "clock_report: $tree_cells buffers and inverters in the clock network"
if {$tree_cells == 0} {
  refuse "no clock tree in [file tail $report_db]"
}

# Sort each domain's clock pins into flops and macros
# The divider starts clk_ctrl, so it is no sink. It is found from the mux that clk_ctrl leaves,
# back through inverters. A register that clk_ctrl reaches belongs to clk_ctrl alone, although
# all_registers also lists it under clk_core, its master.
set mux [get_cells -of_objects [get_property [get_clocks clk_ctrl] sources]]
set divider ""
set net [get_nets -of_objects [get_pins -of_objects $mux -filter "lib_pin_name == B1"]]
for {set depth 0} {$depth < 4 && $divider eq ""} {incr depth} {
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set lib_cell [get_lib_cells -of_objects $driver]
  if {[get_property $lib_cell is_inverter] || [get_property $lib_cell is_buffer]} {
    set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  } else {
    set divider [get_full_name $driver]
  }
}
if {$divider eq ""} {
  refuse "no divider found ahead of [get_full_name $mux]"
}
puts "clock_report: clk_ctrl leaves [get_full_name $mux], divided by $divider"
set ctrl_pins {}
foreach pin [all_registers -clock clk_ctrl -clock_pins] {
  dict set ctrl_pins [get_full_name $pin] 1
}
proc sinks_of {clock} {
  global divider ctrl_pins
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] eq $divider} continue
    if {$clock ne "clk_ctrl" && [dict exists $ctrl_pins [get_full_name $pin]]} continue
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  return [list $flops $macros]
}
proc mid_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [expr {($late + $early) / 2}]
}
proc spread {times} {
  set sum [tcl::mathop::+ {*}$times]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {$sum / [llength $times]}]]
}

# Report insertion and skew at the slow corner
# Arrivals are taken midway between early and late, which removes the 5% derate.
set insertion_limits {clk_core 350.0 clk_ctrl 420.0}
set skew_limit 80.0
if {$corner eq "slow"} {
  foreach clock {clk_core clk_ctrl} {
    lassign [sinks_of $clock] flops macros
    if {![llength $flops]} {
      refuse "$clock reaches no flop"
      continue
    }
    set times {}
    set named {}
    foreach pin $flops {
      set time [mid_arrival $pin]
      if {$time eq ""} {
        refuse "$clock has no arrival at [get_full_name $pin]"
        continue
      }
      lappend times $time
      lappend named [list $time [get_full_name $pin]]
    }
    set named [lsort -real -index 0 $named]
    foreach item [concat [lrange $named 0 4] [lrange $named end-4 end]] {
      puts [format "clock_report: %s %.1f ps at %s" $clock {*}$item]
    }
    lassign [spread $times] early late mean
    puts [format "clock_report: %s flops %d, insertion min %.1f max %.1f mean %.1f ps" \
      $clock [llength $times] $early $late $mean]
    judge "$clock insertion at flops" $late [dict get $insertion_limits $clock] ps
    judge "$clock skew at flops" [expr {$late - $early}] $skew_limit ps
    if {[llength $macros]} {
      set macro_times [lmap pin $macros {mid_arrival $pin}]
      lassign [spread $macro_times] macro_early macro_late macro_mean
      puts [format "clock_report: %s macros %d, insertion min %.1f max %.1f mean %.1f ps" \
        $clock [llength $macros] $macro_early $macro_late $macro_mean]
      judge "$clock insertion at macros" $macro_late [dict get $insertion_limits $clock] ps
      judge "$clock macros off the flop mean" \
        [expr {max(abs($macro_early - $mean), abs($macro_late - $mean))}] $skew_limit ps
    }
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}

# Report the clock-pin slew at the typical corner
set slew_limit 60.0
if {$corner eq "typical"} {
  foreach clock {clk_core clk_ctrl} {
    lassign [sinks_of $clock] flops macros
    set worst 0.0
    set worst_pin ""
    foreach pin [concat $flops $macros] {
      set slew [get_property $pin slew_max_rise]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {$worst_pin eq ""} {
      refuse "$clock has no clock pin with a slew"
      continue
    }
    puts "clock_report: $clock worst clock-pin slew at $worst_pin"
    judge "$clock clock-pin slew" $worst $slew_limit ps
  }
}

# Report the hold-buffer share of standard-cell area
# Every repair stage (the tree, global route and the ECO passes) names its hold buffers holdN, so
# they are found by name; HOLD_CELLS may name a list instead. Fill, decap and tap cells are
# physical only and left out of the cell area.
if {$corner eq "slow"} {
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set by_name {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] ||
        [string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend by_name [$inst getName]
    }
  }
  if {[info exists ::env(HOLD_CELLS)]} {
    set hold_file [file normalize $::env(HOLD_CELLS)]
    if {![file exists $hold_file]} {
      refuse "no list of hold cells at $hold_file"
      set hold_names {}
    } else {
      set handle [open $hold_file]
      set hold_names [split [string trim [read $handle]] \n]
      close $handle
    }
    set source "listed in [file tail $hold_file]"
  } else {
    set hold_names $by_name
    set source "named holdN"
  }
  set hold_area 0.0
  set found 0
  foreach name $hold_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    incr found
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "clock_report: %d hold cells (%s), %.1f of %.1f um2 of standard cells" \
    $found $source $hold_area $cell_area]
  if {$found == 0} {
    refuse "no hold cells found in [file tail $report_db] ($source)"
  } else {
    judge "hold-buffer share of cell area" [expr {100 * $hold_area / $cell_area}] $hold_share_limit %
  }
}

# Exit non-zero on any failure
if {$figures_file ne ""} {
  close $figures_file
}
if {$failures} {
  puts "clock_report: $failures figures failed or could not be measured"
  exit 1
}
puts "clock_report: every figure within its limit"
