# Scan chain trace

# Read the netlist, from a database or from Verilog with the kit's views
set netlist [file normalize $::env(SCAN_NETLIST)]
set output_dir [file normalize $::env(SCAN_OUTPUT)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set chain_count 16
set chain_limit 500
file mkdir $output_dir
if {[string match *.odb $netlist]} {
  read_db $netlist
  write_verilog $output_dir/netlist.v
  puts "scan_trace: read $netlist and wrote $output_dir/netlist.v"
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram7_256x34} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $netlist
  link_design wenc
  file copy -force $netlist $output_dir/netlist.v
  puts "scan_trace: read $netlist"
}
set block [ord::get_db_block]

# Find the driver of a net, a port or an output pin
proc driver_of {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  if {[llength $drivers] != 1} {
    error "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# Trace each chain back from scan_out
# Buffers pass the bit, and inverters and the scan flops' QN invert it. Any other cell on the
# path is an error.
set failures {}
set chain_of {}
set report [open $output_dir/chains.txt w]
set table [open $output_dir/chains.dat w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend failures "scan_out\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set flops {}
  set inversions 0
  set start ""
  set steps 0
  while {$start eq ""} {
    if {[incr steps] > 20 * $chain_limit} {
      lappend failures "chain $chain does not reach a scan input"
      break
    }
    if {[catch {driver_of $net} found]} {
      lappend failures "chain $chain: $found"
      break
    }
    lassign $found kind driver
    if {$kind eq "port"} {
      set start [$driver getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master] && [[$driver getMTerm] getName] eq "QN"} {
      set flops [linsert $flops 0 [$inst getName]]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      lappend failures "chain $chain passes through [$inst getName] ($master)"
      break
    }
    if {$net eq "NULL"} {
      lappend failures "chain $chain is open at [$inst getName]"
      break
    }
  }
  if {$start eq ""} {
    continue
  }
  if {$start ne "scan_in\[$chain\]"} {
    lappend failures "chain $chain starts at $start"
  }
  set length [llength $flops]
  if {$length == 0 || $length > $chain_limit} {
    lappend failures "chain $chain has $length flops, limit $chain_limit"
  }
  foreach flop $flops {
    if {[dict exists $chain_of $flop]} {
      lappend failures "$flop is on chains [dict get $chain_of $flop] and $chain"
    }
    dict set chain_of $flop $chain
  }
  puts "scan_trace: chain $chain from $start, $length flops, $inversions inversions"
  puts $report "chain $chain length $length inversions $inversions"
  foreach flop $flops {
    puts $report "  $flop"
  }
  puts $table "$chain $length [expr {$inversions % 2}]"
}
close $report
close $table

# Every flop must be on a chain
# Clock gates hold a latch but are not scanned, so only flops and latches count.
set flop_count 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    continue
  }
  incr flop_count
  if {![dict exists $chain_of [$inst getName]]} {
    lappend missing "[$inst getName] ([$master getName])"
  }
}
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] of $flop_count flops are on no chain, first [lrange $missing 0 4]"
}
if {$flop_count != [dict size $chain_of]} {
  lappend failures "$flop_count flops in the design, [dict size $chain_of] on chains"
}

foreach failure $failures {
  puts "scan_trace: ERROR: $failure"
}
if {[llength $failures] > 0} {
  puts "scan_trace: FAIL"
  exit 1
}
puts "scan_trace: $flop_count flops on $chain_count chains"
puts "scan_trace: PASS"
