# Cell mix and utilization

# Read the database named by CELL_MIX_DB
if {![info exists ::env(CELL_MIX_DB)] || ![file exists $::env(CELL_MIX_DB)]} {
  puts "cell_mix: FAIL: set CELL_MIX_DB to an existing database"
  exit 1
}
set database [file normalize $::env(CELL_MIX_DB)]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "cell_mix: $database"

set slvt_count_limit 25.0
set hold_area_limit 10.0
set failures 0

proc verdict {name passed text} {
  global failures
  if {$passed} {
    puts "cell_mix: $name PASS ($text)"
  } else {
    puts "cell_mix: $name FAIL ($text)"
    incr failures
  }
}

proc percent {part whole} {
  if {$whole == 0} {
    return 0.0
  }
  return [expr {100.0 * $part / $whole}]
}

# Sort the instances into macros, physical cells and logic cells by flavour
# Taps, fillers and decaps have no function, so they count towards utilization but not
# towards the threshold voltage shares.
set macro_area 0.0
set physical_area 0.0
set physical_count 0
set logic_area 0.0
set logic_count 0
set flavour_count {L 0 R 0 SL 0}
set flavour_area {L 0.0 R 0.0 SL 0.0}
set area_of {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set area_of [$inst getName] $area
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set physical_area [expr {$physical_area + $area}]
    incr physical_count
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  incr logic_count
  dict incr flavour_count $flavour
  dict set flavour_area $flavour [expr {[dict get $flavour_area $flavour] + $area}]
}
if {[llength $unknown] > 0} {
  puts "cell_mix: FAIL: [llength $unknown] cells of no known flavour, first [lrange $unknown 0 4]"
  exit 1
}
if {$logic_count == 0} {
  puts "cell_mix: FAIL: the database holds no logic cells"
  exit 1
}

# Report the shares
puts [format "cell_mix: %d logic cells, %.1f um2, and %d physical cells, %.1f um2" \
  $logic_count $logic_area $physical_count $physical_area]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "cell_mix: %-4s %6d cells (%5.1f%%), %9.1f um2 (%5.1f%%)" $label [dict get $flavour_count $flavour] \
    [percent [dict get $flavour_count $flavour] $logic_count] [dict get $flavour_area $flavour] \
    [percent [dict get $flavour_area $flavour] $logic_area]]
}
set slvt_share [percent [dict get $flavour_count SL] $logic_count]
verdict "SLVT share of cells" [expr {$slvt_share <= $slvt_count_limit}] \
  [format "%.1f%%, limit %.0f%%" $slvt_share $slvt_count_limit]

# Utilization of the core by cells, taps and macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [dict get $area_of [$inst getName]]}]
  }
}
set utilization [percent [expr {$logic_area + $tap_area + $macro_area}] $core_area]
set text [format "%.1f%% of %.1f um2 (cells %.1f, taps %.1f, macros %.1f um2)" \
  $utilization $core_area $logic_area $tap_area $macro_area]
if {[info exists ::env(CELL_MIX_UTILIZATION_MAX)]} {
  set limit $::env(CELL_MIX_UTILIZATION_MAX)
  verdict "utilization" [expr {$utilization <= $limit}] "$text, limit $limit%"
} else {
  puts "cell_mix: utilization $text"
}

# Count the hold buffers of the list in CELL_MIX_HOLD_LIST, one instance a line
if {[info exists ::env(CELL_MIX_HOLD_LIST)]} {
  set list_file $::env(CELL_MIX_HOLD_LIST)
  if {![file exists $list_file]} {
    puts "cell_mix: FAIL: no hold-buffer list $list_file"
    exit 1
  }
  set channel [open $list_file]
  set hold_count 0
  set hold_area 0.0
  set missing {}
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} {
      continue
    }
    # Accept Verilog names, whose brackets the database escapes
    if {![dict exists $area_of $name]} {
      set name [string map {[ \\[ ] \\]} $name]
    }
    if {![dict exists $area_of $name]} {
      lappend missing $name
      continue
    }
    incr hold_count
    set hold_area [expr {$hold_area + [dict get $area_of $name]}]
  }
  close $channel
  if {[llength $missing] > 0} {
    puts "cell_mix: FAIL: [llength $missing] listed hold buffers are not in the database, first [lrange $missing 0 4]"
    exit 1
  }
  set hold_share [percent $hold_area $logic_area]
  verdict "hold-buffer area" [expr {$hold_share <= $hold_area_limit}] \
    [format "%d buffers, %.1f um2, %.1f%% of cell area, limit %.0f%%" $hold_count $hold_area $hold_share $hold_area_limit]
} else {
  puts "cell_mix: no hold-buffer list given"
}

if {$failures > 0} {
  puts "cell_mix: FAIL ($failures checks)"
  exit 1
}
puts "cell_mix: PASS"
