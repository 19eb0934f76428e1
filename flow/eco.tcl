# Timing ECO pass on the routed wenc, one corner and one mode

source [file join [file dirname [info script]] settings.tcl]

# The router lands V1 only inside a cell pin's M1 shape. A V1 pad (18 x 22 nm) that overhangs a
# pin, or splits one of its edges, leaves a short M1 edge under the manual's 25 to 31 nm
# (Table 3.12.1, S.2 to S.5), which the end-of-line rule does not see: run 26 had 3,648.
# flow/route.tcl and flow/eco.tcl route with the same setting.
set via_in_pin {-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1}
source $flow_dir/corners.tcl
source $flow_dir/icg_views.tcl
set_thread_count $thread_count

# Choose the input, the output, the corner and the mode
# Each pass loads one corner, as sign-off does: with both corners in one session, clk_ctrl takes
# the slow corner's latency up to its divider at the fast corner too, and hold repair then pads
# paths that sign-off does not see (runs/07).
set eco_input [file normalize $::env(ECO_INPUT)]
set eco_output [file normalize $::env(ECO_OUTPUT)]
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
if {$corner ni {slow fast}} {
  error "eco: ECO_CORNER must be slow or fast, not $corner"
}
if {$mode ni {func shift}} {
  error "eco: ECO_MODE must be func or shift, not $mode"
}
# Margins of the repairs, in ps: 5 for releases 1.0 and 1.1; the hold-cell recovery of release
# 1.2 asks for more
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
# A pass mends nothing when its slacks reach these, in ps: 0 for releases 1.0 and 1.1
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0}]
set eco_dir [file dirname $eco_output]
set pass [file rootname [file tail $eco_output]]
set reports $eco_dir/reports
file mkdir $reports

# Extract a routed database in a session of its own
# Extraction drops the router's patches from the database in memory, so it never shares a
# session with a database that is written back.
proc extract {db spef} {
  global flow_dir thread_count
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  puts [exec openroad -no_init -exit -threads $thread_count $flow_dir/extract.tcl 2>@1]
}

# Print the worst setup and hold slack of the loaded corner and return the worst that the pass
# repairs: setup and hold at the slow corner, hold at the fast one
proc report_slack {label} {
  global corner mode pass
  set worst {}
  set line "eco: $pass $label, $mode at the $corner corner"
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "eco: no $check path in $mode at the $corner corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    set ::last_$check $slack
    append line [format ", %s WNS %.1f ps" $check $slack]
    if {$check eq "hold" || $corner eq "slow"} {
      lappend worst $slack
    }
  }
  append line [format ", hold TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  append line ", [sta::max_slew_violation_count] slew misses"
  puts $line
  return [tcl::mathfunc::min {*}$worst]
}

# Read the routed design with its parasitics at one corner
# The parasitics come before the constraints, as in sign-off: the port delays take as reference
# the register nearest the tree's mean arrival, and that register is chosen when the SDC is read.
# Read before the parasitics, the SDC chose it on estimated wires; the passes of run 09 then saw
# +39.8 ps of setup in func at the slow corner and +13.1 ps of hold in shift at the fast one,
# where sign-off saw -69.2 ps and -23.4 ps.
extract $eco_input $eco_dir/$pass.input.spef
read_corners $corner
read_db $eco_input
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells */HB*]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef $eco_dir/$pass.input.spef
set ::clock_tree_built 1
read_sdc $project_dir/constraints/wenc_$mode.sdc
puts "eco: $pass read $eco_input"
set worst [report_slack before]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: $pass before, $slew_misses slew and $cap_misses capacitance misses at the $corner corner"

# Copy the database when there is nothing to mend
if {$worst >= 0 && $slew_misses == 0 && $cap_misses == 0 && $::last_hold >= $hold_target &&
    ($corner ne "slow" || $::last_setup >= $setup_target)} {
  file copy -force $eco_input $eco_output
  puts "eco: $pass meets its checks, so $eco_output is an unchanged copy"
  exit
}

# Remove the fillers and open an incremental route
remove_fillers
global_route -start_incremental

# Record every instance's master
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# The margins are small because the parasitics are the routed ones. Slew is repaired at each
# corner, since the fast Liberty's limit is the same 320 ps and the scan-enable tree, repaired
# at the slow corner before routing, came out up to 328 ps at the fast one (runs/09).
if {$slew_misses > 0 || $cap_misses > 0} {
  repair_design -slew_margin 3 -cap_margin 3
}
# repair_design leaves nets that case analysis holds constant, and so the scan-enable tree in
# both modes: in run 10, 11 scan-enable pins on one net of 69 loads, driven by a BUFx6f, stood
# at up to 323 ps against 320 ps at SS after it. Each buffer that drives a pin still over its
# limit takes the next larger size.
set slew_misses [sta::max_slew_violation_count]
if {$slew_misses > 0} {
  set larger {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      error "eco: cannot find the pin $pin_name of a slew miss"
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
      puts "eco: $pass $name ($master) drives a slew miss and is no buffer, left to repair_design"
      continue
    }
    set index [lsearch -exact $larger $size]
    if {$index < 0 || $index + 1 >= [llength $larger]} {
      puts "eco: $pass $name ($master) drives a slew miss and has no larger size"
      continue
    }
    set new_master [[ord::get_db] findMaster [lindex $larger [expr {$index + 1}]]_ASAP7_75t_$flavour]
    if {$new_master eq "NULL"} {
      error "eco: no master [lindex $larger [expr {$index + 1}]]_ASAP7_75t_$flavour"
    }
    $inst swapMaster $new_master
    puts "eco: $pass $name from $master to [$new_master getName] for slew"
  }
}
# Setup is tried first with threshold-voltage swaps alone, which keep every wire, and only then
# with resizing and buffering. The hold cells are kept out of the swaps, because a swap may turn
# one into a plain buffer that the pass, timing one mode, cannot see it needs. In run 14 pass 5
# went from -68.9 ps to +6.6 ps with six swaps; with resizing its reroute stopped the router
# twice (DRT-1231).
if {$corner eq "slow"} {
  set hold_cells [get_cells -quiet hold*]
  if {[llength $hold_cells]} {
    set_dont_touch $hold_cells
  }
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_last_gasp
  if {[llength $hold_cells]} {
    unset_dont_touch $hold_cells
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  set swapped_slack [get_property [lindex $paths 0] slack]
  puts [format "eco: %s setup WNS %.1f ps after threshold-voltage swaps" $pass $swapped_slack]
  if {$swapped_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
}
repair_timing -hold -hold_margin $hold_margin

# Find the new and the resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name] || [dict get $before $name] ne $master} {
    lappend changed $inst
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $pass [llength $changed] new or resized cells, $removed removed"
# A repair that changed nothing leaves the routed database as it was: copy it rather than
# route the whole layout again for no change.
if {[llength $changed] == 0 && $removed == 0} {
  file copy -force $eco_input $eco_output
  puts "eco: $pass changed no cell, so $eco_output is an unchanged copy; misses left: see above"
  exit
}
set new_list [open $reports/$pass.cells.txt w]
foreach inst $changed {
  puts $new_list "[$inst getName] [[$inst getMaster] getName]"
}
close $new_list

# Keep the threshold-voltage swaps where they are
# The kit's R, L and SL views of a cell differ only in their implant layers, so a swap keeps the
# footprint and the pin shapes, and its wires stay. In run 14 pass 5 rerouted the nets of four
# such swaps with those of three resized cells, and the router stopped with DRT-1231 on a pin
# that none of them touched.
set moved {}
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [regsub {_ASAP7_75t_(R|L|SL)$} [dict get $before $name] {} ] eq
      [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]} {
    continue
  }
  lappend moved $inst
}
puts "eco: $pass [expr {[llength $changed] - [llength $moved]}] threshold-voltage swaps keep their wires, [llength $moved] cells to place and route"

# Place only the new and resized cells
# Every other cell is locked so that the legalizer moves nothing that is already routed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net on a new or resized cell
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Add the nets of the pins on which an earlier attempt of this pass stopped with DRT-1231
set reroute_file [expr {[info exists ::env(ECO_REROUTE_PINS)] ? $::env(ECO_REROUTE_PINS) : ""}]
if {$reroute_file ne "" && [file exists $reroute_file]} {
  set file [open $reroute_file]
  set pin_names [split [string trim [read $file]] \n]
  close $file
  foreach pin_name $pin_names {
    # The router writes the instance name with the database's escapes
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
      error "eco: $pass cannot read the pin name '$pin_name' in $reroute_file"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: $pass cannot find the instance $inst_name listed in $reroute_file"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: $pass cannot find the net on $pin_name listed in $reroute_file"
    }
    set net [$iterm getNet]
    dict set touched [$net getName] $net
    puts "eco: $pass net [$net getName] on $pin_name rerouted too, after DRT-1231 in an earlier attempt"
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Route again any net on a changed cell that has lost its wire
# The global router's callbacks strip the wires of a swapped cell's nets while the incremental
# route is open.
if {[llength $moved]} {
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "eco: $pass [dict size $touched] nets to reroute"

# Save a pass of swaps alone from a fresh copy of its input
# Its wires, fill and placement stand as they are. The copy is a database of its own, which the
# global router does not watch, so swapping the masters there keeps every wire; in the session's
# database the router's callbacks had stripped them, and run 14's first sign-off found 15 nets
# open.
set markers 0
if {[llength $moved] == 0} {
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $eco_input
  set copy_block [[$copy getChip] getBlock]
  foreach inst $changed {
    set master [$copy findMaster [[$inst getMaster] getName]]
    [$copy_block findInst [$inst getName]] swapMaster $master
  }
  odb::write_db $copy $eco_output
  puts "eco: $pass changed only threshold voltages, so $eco_output is its input with [llength $changed] swaps and no net rerouted"
} else {

  # Route the touched nets
  global_route -end_incremental -congestion_report_file $reports/$pass.grt_congestion.rpt
  # As in the route stage, ten iterations: the one marker that the floorplan leaves (runs/09)
  # kept the router busy for all 64 and 20 minutes otherwise.
  # The incremental router can stop with DRT-1231 on a pin of a net that the pass did not touch
  # (runs/21: u_interleaver.info_write_data[18]/D, 80 um from the nearest new cell), when a
  # worker rips that net up in a later iteration. The pass then writes the pin to the file that
  # ECO_REROUTE_PINS names and fails; make runs the pass again in a new session, which destroys
  # the wires of each listed pin's net with those of the touched nets (see above). A second
  # detailed_route in the session that stopped does not serve: in runs/22 it kept 280 markers
  # through all ten iterations. The router's messages go to a log that is printed afterwards,
  # so that the pin names can be read back.
  set route_log $reports/$pass.route.log
  utl::redirectFileBegin $route_log
  set failed [catch {
    detailed_route -output_drc $reports/$pass.route_drc.rpt {*}$via_in_pin -droute_end_iter 10 -verbose 1
  } message]
  utl::redirectFileEnd
  set file [open $route_log]
  set text [read $file]
  close $file
  puts -nonewline $text
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$reroute_file eq "" || [llength $pins] == 0} {
      error "eco: $pass detailed routing failed: $message"
    }
    set file [open $reroute_file a]
    foreach {match pin_name} $pins {
      puts $file $pin_name
      puts "eco: $pass DRT-1231 on $pin_name, written to $reroute_file for the next attempt"
    }
    close $file
    error "eco: $pass detailed routing stopped with DRT-1231"
  }
  if {[file exists $reports/$pass.route_drc.rpt]} {
    set report [open $reports/$pass.route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  puts "eco: $pass $markers routing markers after the incremental route"

  # Fill again and connect the supplies
  set fill_masters {}
  foreach vt {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_masters ${name}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_masters
  check_placement -verbose
  global_connect

  # Save the patched database
  write_db $eco_output
  puts "eco: $pass wrote $eco_output"
}

# Report timing on parasitics of the patched layout
extract $eco_output $eco_dir/$pass.output.spef
read_spef $eco_dir/$pass.output.spef
report_slack after
report_checks -path_delay min_max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/$pass.rpt
# Fail when the pass leaves more markers than the route stage did
set route_markers 0
set route_report $build_dir/reports/5_route_drc.rpt
if {[file exists $route_report]} {
  set report [open $route_report]
  set route_markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
} else {
  error "eco: no marker report of the route stage at $route_report"
}
if {$markers > $route_markers} {
  error "eco: $pass left $markers routing markers against $route_markers after routing, see $reports/$pass.route_drc.rpt"
}
puts "eco: $pass left $markers routing markers, as many as the route stage ($route_markers)"
