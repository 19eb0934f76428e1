# Hold-cell recovery on release 1.1's routed database: remove the chosen hold cells and give
# others a smaller hold buffer, route the nets that changed, fill
#
# Environment:
#   RECOVER_START    release 1.1's final database
#   RECOVER_CHANGES  the changes, 'remove CELL' or 'resize CELL MASTER' a line (choose.py's
#                    changes.txt)
#   RECOVER_OUTPUT   the database to write

set recovery_dir [file dirname [file normalize [info script]]]
source [file join $recovery_dir .. .. flow settings.tcl]
source $flow_dir/corners.tcl
source $recovery_dir/remove.tcl
set_thread_count $thread_count

set start_db [file normalize $::env(RECOVER_START)]
set output [file normalize $::env(RECOVER_OUTPUT)]
set reports [file dirname $output]/reports
file mkdir $reports
set changes [read_hold_changes [file normalize $::env(RECOVER_CHANGES)]]
set names [dict get $changes remove]

read_corners slow
read_db $start_db
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
puts "recover: read $start_db, $cells_before instances, [llength [$block getNets]] nets"

# Remove the fillers and open an incremental route
remove_fillers
set fillers [expr {$cells_before - [llength [$block getInsts]]}]
global_route -start_incremental

# Remove the cells, resize the others at their origin, and route the nets that they joined or
# whose pins moved
# A smaller hold buffer is narrower than HB4xp67, so at the same origin it stays inside the old
# cell's sites and no other cell moves; its pins do, so both its nets are routed again.
set merged_into [remove_hold_cells $block $names]
set touched [dict create]
dict for {name cells} $merged_into {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "recover: the merged net $name is missing"
  }
  dict set touched $name $net
}
set resized [resize_hold_cells $block [dict get $changes resize]]
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $reports/recover_nets_routed.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "recover: removed [llength $names] hold cells and resized [llength $resized]; [dict size $touched] nets to route, listed in $reports/recover_nets_routed.txt"
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/recover_grt_congestion.rpt

# Route to convergence: the router's own stop, no iteration limit
set start [clock seconds]
detailed_route -output_drc $reports/recover_route_drc.rpt -verbose 1
set markers 0
if {[file exists $reports/recover_route_drc.rpt]} {
  set report [open $reports/recover_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts [format "recover: %d routing marks after %.1f minutes of incremental routing" $markers \
  [expr {([clock seconds] - $start) / 60.0}]]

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
write_db $output
puts "recover: wrote $output, [llength [$block getInsts]] instances ($fillers fillers before)"
if {$markers > 0} {
  error "recover: $markers routing marks remain, see $reports/recover_route_drc.rpt"
}
