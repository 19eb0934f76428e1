# Timing ECO on the routed wenc

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl
set_thread_count $thread_count

# Choose the input and the output folder
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input [file normalize $::env(ECO_INPUT)]
} else {
  set eco_input $build_dir/final.odb
}
if {[info exists ::env(ECO_BUILD)]} {
  set eco_dir [file normalize $::env(ECO_BUILD)]
} else {
  set eco_dir $build_dir/eco
}
set reports $eco_dir/reports
file mkdir $reports

# Extract a routed database in a session of its own
proc extract {db spef} {
  global flow_dir thread_count
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  puts [exec openroad -no_init -exit -threads $thread_count $flow_dir/extract.tcl 2>@1]
}

# Get the parasitics of each corner
# Sign-off's own SPEF files are used where they are given.
set spef_files {}
foreach corner {slow fast} {
  set name ECO_SPEF_[string toupper $corner]
  if {[info exists ::env($name)]} {
    dict set spef_files $corner [file normalize $::env($name)]
  }
}
if {[dict size $spef_files] == 0} {
  extract $eco_input $eco_dir/eco_input.spef
  dict set spef_files slow $eco_dir/eco_input.spef
  dict set spef_files fast $eco_dir/eco_input.spef
} elseif {[dict size $spef_files] != 2} {
  error "eco: give both ECO_SPEF_SLOW and ECO_SPEF_FAST, or neither"
}

# Read the routed design
read_corners {slow fast}
read_db $eco_input
# Time the functional mode as sign-off does. The flow constraints leave test_mode free, so they
# show scan-in paths into the control registers against the divided clock, which never run, and
# repair_timing would pad them.
if {[info exists ::env(ECO_SDC)]} {
  set eco_sdc [file normalize $::env(ECO_SDC)]
} else {
  set eco_sdc $func_sdc
}
set ::clock_tree_built 1
read_sdc $eco_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {corner spef} $spef_files {
  read_spef -corner $corner $spef
}
puts "eco: read $eco_input under $eco_sdc"
set worst [report_corner_slack eco_before]

# Stop here when there is nothing to do
# The database is copied byte for byte, and its DEF, netlist and GDS are written unchanged.
if {![info exists ::env(ECO_EDITS)] && $worst >= 0} {
  puts "eco: setup and hold are met at both corners and no edits are listed, so nothing is changed"
  file copy -force $eco_input $eco_dir/final.odb
  write_def $eco_dir/final.def
  write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $eco_dir/final.v
  puts [exec klayout -zz -r $flow_dir/gds.py -rd def_file=$eco_dir/final.def -rd gds_file=$eco_dir/final.gds 2>@1]
  puts "eco: wrote an unchanged copy of $eco_input to $eco_dir"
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

# Apply the listed edits, or repair timing
if {[info exists ::env(ECO_EDITS)]} {
  puts "eco: applying $::env(ECO_EDITS)"
  source $::env(ECO_EDITS)
} else {
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 5
}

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
puts "eco: [llength $changed] new or resized cells, $removed removed"

# Place only the changed cells
# Every other cell is locked so that the legalizer moves nothing that is already routed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net on a changed cell
set touched {}
foreach inst $changed {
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
puts "eco: [dict size $touched] nets to reroute"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/eco_grt_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set report [open $reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $markers routing markers after the incremental route"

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

# Save the patched database, its DEF and netlist
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $eco_dir/final.v
puts "eco: wrote $eco_dir/final.odb"

# Report timing on parasitics of the patched layout
extract $eco_dir/final.odb $eco_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/final.spef
}
report_corner_slack eco_after
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay min_max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/eco_$corner.rpt
}

# Stream the patched GDS
puts [exec klayout -zz -r $flow_dir/gds.py -rd def_file=$eco_dir/final.def -rd gds_file=$eco_dir/final.gds 2>@1]
if {$markers > 0} {
  error "eco: $markers routing markers remain, see $reports/eco_route_drc.rpt"
}
