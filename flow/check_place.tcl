# Placed design checks

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs {
  read_liberty $lib
}
if {[info exists ::env(PLACED_DB)]} {
  set placed_db [file normalize $::env(PLACED_DB)]
} else {
  set placed_db $build_dir/3_place.odb
}
read_db $placed_db
set block [ord::get_db_block]
puts "check_place: $placed_db"

set failures 0

# Print one item and count it when it fails.
proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "check_place: $name PASS"
    return
  }
  incr failures
  puts "check_place: $name FAIL ([llength $problems])"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}

# constraints that match nothing
utl::redirectStringBegin
read_sdc $flow_sdc
set sdc_log [utl::redirectStringEnd]
verdict "every constraint matches" [regexp -all -inline -line {^\[WARNING STA-.*$} $sdc_log]

# unconstrained endpoints, unclocked registers, ports without delays
utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]
verdict "every endpoint is constrained" [regexp -all -inline -line {^Warning: .*$} $setup_log]

# macros fixed inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] leaves the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set one [[lindex $macros $i] getBBox]
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] != 18} {
  lappend problems "[llength $macros] macros, not 18"
}
verdict "18 macros are legal" $problems

# standard cells legal against the rows and the macros
set problems {}
if {[catch {check_placement -verbose} message]} {
  lappend problems $message
}
verdict "placement is legal" $problems

# supply pins of every instance
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a supply"
    }
  }
}
verdict "every supply pin is connected" $problems

if {$failures > 0} {
  puts "check_place: $failures checks failed"
  exit 1
}
puts "check_place: all checks passed"
