# Power over one activity window

# Read the typical corner, since power is judged at typical and the SRAMs have no other view
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set label $::env(POWER_LABEL)
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {LVT RVT SLVT} {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "power_window: no single $group $vt typical Liberty"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x34} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_db $::env(POWER_DB)
read_sdc $project_dir/constraints/wenc_func.sdc

# Take routed parasitics when given, else estimate them from placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power_window: $label parasitics from $::env(POWER_SPEF)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "power_window: $label parasitics estimated from placement"
}

# Annotate the window's activity
utl::redirectStringBegin
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set vcd_log [utl::redirectStringEnd]
puts $vcd_log
if {![regexp {Annotated (\d+) pin activities} $vcd_log -> annotated]} {
  error "power_window: read_vcd gave no annotation count"
}
set pin_count 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      incr pin_count
    }
  }
}
puts [format "power_window: %s annotated %d of %d connected pins (%.1f%%)" $label $annotated $pin_count \
  [expr {100.0 * $annotated / $pin_count}]]

# Report power by group
utl::redirectStringBegin
report_power -digits 6
set report [utl::redirectStringEnd]
puts $report
set groups {}
foreach line [split $report "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
         internal switching leakage total]} {
    dict set groups $group $total
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
    error "power_window: report_power has no $group line"
  }
}
set cells [expr {[dict get $groups Total] - [dict get $groups Macro]}]
puts [format "power_window: %s total %.6e W macros %.6e W cells %.6e W" $label [dict get $groups Total] \
  [dict get $groups Macro] $cells]
