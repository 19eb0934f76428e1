# Hold-cell recovery: time release 1.1's routed database in one mode at one corner, with and
# without a set of hold cells removed or resized
#
# Each session loads one corner and one mode, as sign-off does (with several corners loaded,
# clk_ctrl takes the slow corner's latency up to its divider at the fast corner too). The
# parasitics are those extracted from the routed database. A removed cell's nets are merged in
# the session, and the merged net keeps no parasitics: its driver then sees the pins' capacitance
# without the wire, so the session reads hold on it pessimistically (less delay) and setup
# optimistically. A resized cell keeps its nets' parasitics. Setup after the changes is judged on
# the rerouted layout.
#
# Environment:
#   RECOVERY_DB       routed database
#   RECOVERY_SPEF     its extracted parasitics
#   RECOVERY_CORNER   slow, typical or fast
#   RECOVERY_MODE     func or shift
#   RECOVERY_OUT      prefix of the reports
#   RECOVERY_TARGET   hold slack in ps below which an endpoint is reported after the removal
#   RECOVERY_REMOVE   optional file of changes to make in the session: 'remove CELL' or
#                     'resize CELL MASTER' a line
#   RECOVERY_BASELINE 1 to write each hold cell's slack and delay before the removal

set recovery_dir [file dirname [file normalize [info script]]]
source [file join $recovery_dir .. .. flow settings.tcl]
source $flow_dir/corners.tcl
source $flow_dir/icg_views.tcl
set_thread_count $thread_count

foreach name {RECOVERY_DB RECOVERY_SPEF RECOVERY_CORNER RECOVERY_MODE RECOVERY_OUT RECOVERY_TARGET} {
  if {![info exists ::env($name)]} {
    error "scenario: $name is not set"
  }
}
set corner $::env(RECOVERY_CORNER)
set mode $::env(RECOVERY_MODE)
if {$corner ni {slow typical fast}} {
  error "scenario: RECOVERY_CORNER must be slow, typical or fast, not $corner"
}
if {$mode ni {func shift}} {
  error "scenario: RECOVERY_MODE must be func or shift, not $mode"
}
set out $::env(RECOVERY_OUT)
set target $::env(RECOVERY_TARGET)
file mkdir [file dirname $out]

read_corners $corner
read_db [file normalize $::env(RECOVERY_DB)]
source $platform_dir/setRC.tcl
read_spef [file normalize $::env(RECOVERY_SPEF)]
set ::clock_tree_built 1
read_sdc $project_dir/constraints/wenc_$mode.sdc
set block [ord::get_db_block]

proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "scenario: no [expr {$delay eq "max" ? "setup" : "hold"}] path"
  }
  return [get_property [lindex $paths 0] slack]
}

proc is_hold_cell {name} {
  return [regexp {^hold[0-9]+$} $name]
}

# The database net of a pin on a path, a port's included
proc point_net {block pin} {
  set name [get_full_name $pin]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {[llength $net] == 1 ? [get_full_name $net] : ""}]
}

# Hold cells on a path, in order
proc path_hold_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} continue
    set name [get_full_name $cell]
    if {[is_hold_cell $name] && [lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

set setup_before [worst max]
set hold_before [worst min]
set summary [open $out.summary w]
puts $summary [format "before\t%s\t%s\tsetup\t%.2f\thold\t%.2f" $corner $mode $setup_before $hold_before]

# Baseline: every hold cell's worst slack through its output and its delay on the worst hold
# path through it, and the hold cells on the worst paths
set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell [$inst getName]]} {
    lappend hold_cells $inst
  }
}
if {[info exists ::env(RECOVERY_BASELINE)] && $::env(RECOVERY_BASELINE) eq "1"} {
  set table [open $out.cells.tsv w]
  puts $table "cell\tmaster\tslack_min\tslack_max\tdelay_min\tinput_net\toutput_net\tdriver\tloads\tpath_hold_cells"
  foreach inst $hold_cells {
    set name [$inst getName]
    set y [get_pins $name/Y]
    set a [get_pins $name/A]
    set slack_min [get_property $y slack_min]
    set slack_max [get_property $y slack_max]
    set delay 0.0
    set on_path {}
    set paths [find_timing_paths -through $y -path_delay min]
    if {[llength $paths]} {
      set on_path [path_hold_cells [lindex $paths 0]]
      set at_a {}
      set at_y {}
      foreach point [get_property [lindex $paths 0] points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {$pin_name eq "$name/A"} { set at_a [get_property $point arrival] }
        if {$pin_name eq "$name/Y"} { set at_y [get_property $point arrival] }
      }
      if {$at_a ne {} && $at_y ne {}} {
        set delay [expr {$at_y - $at_a}]
      }
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    # the driver of the input net: a port, or an instance's pin
    set driver {}
    foreach bterm [$in_net getBTerms] { set driver [$bterm getName] }
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    set loads [expr {[llength [$out_net getITerms]] + [llength [$out_net getBTerms]] - 1}]
    puts $table [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%s\t%s\t%s\t%d\t%s" $name [[$inst getMaster] getName] \
      $slack_min $slack_max $delay [$in_net getName] [$out_net getName] $driver $loads [join $on_path ,]]
  }
  close $table
  set paths_file [open $out.paths.tsv w]
  puts $paths_file "check\tslack\tstartpoint\tendpoint\thold_cells"
  foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
      puts $paths_file [format "%s\t%.2f\t%s\t%s\t%s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [join [path_hold_cells $path] ,]]
    }
  }
  close $paths_file
}

# Remove the listed cells
source $recovery_dir/remove.tcl
set changes [read_hold_changes [expr {[info exists ::env(RECOVERY_REMOVE)] ? $::env(RECOVERY_REMOVE) : ""}]]
set removed [dict get $changes remove]
set merged_into [remove_hold_cells $block $removed]
set resized [dict create]
foreach inst [resize_hold_cells $block [dict get $changes resize]] {
  dict set resized [$inst getName] 1
}

set setup_after [worst max]
set hold_after [worst min]
puts $summary [format "after\t%s\t%s\tsetup\t%.2f\thold\t%.2f\tremoved\t%d\tresized\t%d" $corner $mode $setup_after \
  $hold_after [llength $removed] [dict size $resized]]
close $summary

# Endpoints under the target after the removal, with the removed cells on their worst path
set fails [open $out.fail.tsv w]
puts $fails "endpoint\tslack\tremoved_on_path"
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
  set on_path {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1 && [dict exists $resized [get_full_name $cell]] &&
        [lsearch -exact $on_path [get_full_name $cell]] < 0} {
      lappend on_path [get_full_name $cell]
    }
    set net_name [point_net $block $pin]
    if {$net_name eq ""} continue
    if {[dict exists $merged_into $net_name]} {
      foreach cell [dict get $merged_into $net_name] {
        if {[lsearch -exact $on_path $cell] < 0} { lappend on_path $cell }
      }
    }
  }
  puts $fails [format "%s\t%.2f\t%s" [get_full_name [get_property $path endpoint]] [get_property $path slack] [join $on_path ,]]
  incr count
}
close $fails
puts [format "scenario: %s %s, %d cells removed, %d resized, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, %d endpoints under %s ps" \
  $mode $corner [llength $removed] [dict size $resized] $setup_before $setup_after $hold_before $hold_after $count $target]
