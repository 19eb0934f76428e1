# Scan flop swap of wenc

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Tie the scan inputs low until the chains are stitched after placement
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie]
set scan_tie [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $scan_tie

# Swap every flop for the scan flop of the same drive and flavour
# No flop is left out, the clocking unit's divider and reset copy included. In shift mode the
# test mux clocks clk_ctrl from clk, and the synchronous resets act only through D, so both can
# shift. The design has no synchronizer to leave out either. dbInst swapMaster refuses a master
# with more pins (ODB-0045), so each scan flop is created beside the old flop, takes over its
# nets and then its name.
set swapped 0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master ${flop_name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_tie
    dict incr counts "$name -> [$scan_master getName]"
    incr swapped
  } elseif {[regexp {^ICGx} $name]} {
    continue
  } else {
    error "scan_swap: [$inst getName] is a $name, which has no scan twin"
  }
}

# Open the register-level clock gates in shift mode
# Synthesis infers these gates with SE tied low. Joining SE to scan_en lets the flops behind
# them shift. The root gates already have scan_en on SE from the RTL.
set gates 0
set joined 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx} [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set enable_net [[$inst findITerm SE] getNet]
  if {$enable_net eq "NULL"} {
    error "scan_swap: clock gate [$inst getName] has SE unconnected"
  }
  set driver_master ""
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_master [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[regexp {^TIE(LO|HI)} $driver_master]} {
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $scan_enable
    incr joined
  }
}

# Drop the tie nets that lost all their loads
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# Connect the new cells to the supplies
global_connect

# Report
dict for {swap count} $counts {
  puts "scan_swap: $count x $swap"
}
puts "scan_swap: $swapped flops swapped, $joined of $gates clock gates joined to scan_en"
write_db $build_dir/2_scan.odb
puts "scan_swap: wrote $build_dir/2_scan.odb"
