# Scan chain stitching of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $build_dir/3_gpl.odb
set block [ord::get_db_block]

# Find the flops of the control domain
# They sit below the test clock mux, directly or behind a clock gate. In func the two clocks
# differ, so a chain hop between them is a hold path between clocks whose launch and capture
# trees are unrelated; the control domain gets a chain of its own to avoid such hops.
set control_flops {}
set mux [$block findInst u_clocking.u_ctrl_mux.u_mux]
if {$mux eq "NULL"} {
  error "scan_stitch: cannot find the test clock mux u_clocking.u_ctrl_mux.u_mux"
}
set clock_nets [list [[$mux findITerm Y] getNet]]
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set control_flops [$inst getName] 1
    } elseif {[string match ICG* $master] || [string match BUF* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend clock_nets [$output getNet]
        }
      }
    }
  }
}

# Collect the scan flops by location and domain
set core_items {}
set control_items {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set item [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    if {[dict exists $control_flops [$inst getName]]} {
      lappend control_items $item
    } else {
      lappend core_items $item
    }
  }
}
set chain_count 16
set chain_limit 500
set flop_count [expr {[llength $core_items] + [llength $control_items]}]
puts "scan_stitch: $flop_count flops, [llength $core_items] of the core and [llength $control_items] of the control domain"
if {[llength $control_items] == 0 || [llength $control_items] > $chain_limit} {
  error "scan_stitch: [llength $control_items] control flops do not fit one chain of at most $chain_limit"
}
if {[llength $core_items] > ($chain_count - 1) * $chain_limit} {
  error "scan_stitch: [llength $core_items] core flops do not fit [expr {$chain_count - 1}] chains of at most $chain_limit"
}

# Split the core flops into a 5 x 3 grid of regions of equal count
# Columns are cut by x and each column by y, so every region holds a fifteenth of the core
# flops wherever they crowd. The control flops form the sixteenth region.
proc split_even {items parts} {
  set pieces {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$count * $part / $parts}]
    set last [expr {$count * ($part + 1) / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}
set regions {}
foreach column [split_even [lsort -integer -index 0 $core_items] 5] {
  foreach region [split_even [lsort -integer -decreasing -index 1 $column] 3] {
    lappend regions $region
  }
}
lappend regions $control_items

# Order a region as a U from its north edge and back
# The western half runs south in bands 4.32 um (16 rows) high and the eastern half returns
# north, each band a serpentine in x, so both chain ends lie near the north edge with the scan
# pins.
proc serpentine {items descending} {
  set band_height [expr {round(4.32 * [ord::microns_to_dbu 1])}]
  set bands {}
  foreach item $items {
    dict lappend bands [expr {[lindex $item 1] / $band_height}] $item
  }
  set band_order [lsort -integer [dict keys $bands]]
  if {$descending} {
    set band_order [lreverse $band_order]
  }
  set order {}
  set eastward 1
  foreach band $band_order {
    set row [lsort -integer -index 0 [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}
proc mean_x {items} {
  set sum 0
  foreach item $items {
    incr sum [lindex $item 0]
  }
  return [expr {$sum / [llength $items]}]
}

# Keep each gated branch together within a region
# A region's flops are grouped by the clock net on their CLK pin, a root or register gate's
# output, and the groups follow each other west to east, each ordered as a U. Ordered by
# location alone, 2,055 of 4,545 hops left their gated net and 1,374 shared only the trunk with
# their neighbour, so the derate on the unshared clock path cost 0.93 hold cells per hop against
# 0.56 within a branch (runs/13).
set ordered_regions {}
foreach region $regions {
  set groups [dict create]
  foreach item $region {
    set clock_net [[[lindex $item 2] findITerm CLK] getNet]
    dict lappend groups [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}] $item
  }
  set group_keys {}
  dict for {net items} $groups {
    lappend group_keys [list $net [mean_x $items]]
  }
  set order {}
  foreach key [lsort -integer -index 1 $group_keys] {
    lassign [split_even [lsort -integer -index 0 [dict get $groups [lindex $key 0]]] 2] western eastern
    lappend order {*}[serpentine $western 1] {*}[serpentine $eastern 0]
  }
  lappend ordered_regions $order
}
puts "scan_stitch: chains follow the gated branches within each region"

# Keep the clock divider off the chain ends
# The divider's flop is clocked from the trunk, ahead of the tree's leaves (0.10 ns against a
# mean of 0.29 ns at SS in run 23), so as the first or last flop of a chain it becomes a port
# register of scan_in or scan_out and fails sign-off's port skew. In run 23 it headed chain 12.
# Every flop whose output reaches an input of the test clock mux through inverters and buffers
# moves to the middle of its chain.
set clock_sources {}
set frontier {}
foreach iterm [$mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend frontier [$iterm getNet]
  }
}
for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
  set next_frontier {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set clock_sources [$inst getName] 1
      } elseif {[regexp {^(INV|BUF)} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next_frontier [$input getNet]
          }
        }
      }
    }
  }
  set frontier $next_frontier
}
if {[dict size $clock_sources] == 0} {
  error "scan_stitch: no flop drives the test clock mux u_clocking.u_ctrl_mux.u_mux"
}
set moved_sources 0
set kept_regions {}
foreach order $ordered_regions {
  set ends {}
  foreach index [list 0 [expr {[llength $order] - 1}]] {
    if {[dict exists $clock_sources [[lindex $order $index 2] getName]]} {
      lappend ends $index
    }
  }
  foreach index [lsort -integer -decreasing -unique $ends] {
    set item [lindex $order $index]
    set order [lreplace $order $index $index]
    set order [linsert $order [expr {[llength $order] / 2}] $item]
    incr moved_sources
    puts "scan_stitch: [[lindex $item 2] getName] drives the clock mux and moves from a chain end to the middle"
  }
  lappend kept_regions $order
}
set ordered_regions $kept_regions
puts "scan_stitch: [dict size $clock_sources] flops drive the clock mux, $moved_sources moved off a chain end"

# Give each region the scan ports nearest to it
# Regions sorted by their mean x take the chain numbers whose scan_in pins are sorted by x.
set region_keys {}
for {set region 0} {$region < $chain_count} {incr region} {
  lappend region_keys [list $region [mean_x [lindex $ordered_regions $region]]]
}
set port_keys {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend port_keys [list $chain [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
}
set chain_of_region {}
foreach region_key [lsort -integer -index 1 $region_keys] port_key [lsort -integer -index 1 $port_keys] {
  dict set chain_of_region [lindex $region_key 0] [lindex $port_key 0]
}

# Remove a dead driver and what feeds only it
# A scan output loses its tie (and any port buffer) when it moves to the chain's last flop.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Stitch the chains
# SI of each flop takes the QN of the one before it, so every chain inverts at each flop. The
# design has no synchronizer, so no chain can end on a synchronizer's first stage.
set scan_tie [$block findNet scan_tie_low]
$scan_tie setDoNotTouch 0
set report [open $build_dir/reports/scan_chains.txt w]
set lengths {}
for {set region 0} {$region < $chain_count} {incr region} {
  set chain [dict get $chain_of_region $region]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set members [lindex $ordered_regions $region]
  puts $report "chain $chain length [llength $members]"
  foreach item $members {
    set flop [lindex $item 2]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_qn"]
      $output connect $previous
    }
    puts $report "  [$flop getName]"
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dead_drivers $old_net
  dict set lengths $chain [llength $members]
}
close $report
remove_dead_drivers $scan_tie

# Report
foreach chain [lsort -integer [dict keys $lengths]] {
  puts "scan_stitch: chain $chain has [dict get $lengths $chain] flops"
}
puts "scan_stitch: $flop_count flops in $chain_count chains, longest [tcl::mathfunc::max {*}[dict values $lengths]]"
write_db $build_dir/3_scan.odb
puts "scan_stitch: wrote $build_dir/3_scan.odb"
