# Remove or resize hold cells in a database: the procedures that the checks and the recovery
# share

# Each removed cell's output net joins its input net, which keeps its name. A cell that drives an
# output port keeps the port's net instead, and the input net's other pins join it. Returns a
# dictionary from each kept net to the cells removed into it, chains included.
proc remove_hold_cells {block names} {
  set merged_into [dict create]
  foreach name $names {
    set name [string trim $name]
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^hold[0-9]+$} $name]} {
      error "remove_hold_cells: $name is no hold cell of the database"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
      error "remove_hold_cells: $name has an open pin"
    }
    if {[llength [$out_net getBTerms]] && [llength [$in_net getBTerms]]} {
      error "remove_hold_cells: $name joins two ports and cannot be removed"
    }
    if {[llength [$out_net getBTerms]]} {
      set keep $out_net
      set gone $in_net
    } else {
      set keep $in_net
      set gone $out_net
    }
    set moving {}
    foreach iterm [$gone getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend moving $iterm
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    foreach iterm $moving {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    foreach iterm $moving {
      $iterm connect $keep
    }
    set into [list $name]
    foreach net [list $gone $keep] {
      if {[dict exists $merged_into [$net getName]]} {
        lappend into {*}[dict get $merged_into [$net getName]]
        dict unset merged_into [$net getName]
      }
    }
    dict set merged_into [$keep getName] $into
    odb::dbNet_destroy $gone
  }
  return $merged_into
}

# Read a list of changes: 'remove CELL' or 'resize CELL MASTER' a line. Returns a dictionary with
# the keys remove (a list of cells) and resize (a dictionary from cell to master).
proc read_hold_changes {path} {
  set changes [dict create remove {} resize {}]
  if {$path eq ""} {
    return $changes
  }
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} continue
    switch -- [lindex $words 0] {
      remove {
        if {[llength $words] != 2} { error "read_hold_changes: cannot read '$line' in $path" }
        dict lappend changes remove [lindex $words 1]
      }
      resize {
        if {[llength $words] != 3} { error "read_hold_changes: cannot read '$line' in $path" }
        dict set changes resize [lindex $words 1] [lindex $words 2]
      }
      default { error "read_hold_changes: cannot read '$line' in $path" }
    }
  }
  close $handle
  return $changes
}

# Give hold cells a smaller hold buffer of the same flavour, at the same origin
# Returns the list of the resized instances.
proc resize_hold_cells {block sizes} {
  set resized {}
  dict for {name master_name} $sizes {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^hold[0-9]+$} $name]} {
      error "resize_hold_cells: $name is no hold cell of the database"
    }
    if {![regexp {^HB[1-4]xp67_ASAP7_75t_(L|R|SL)$} $master_name]} {
      error "resize_hold_cells: $master_name is no hold buffer"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "resize_hold_cells: no master $master_name"
    }
    if {[$master getWidth] > [[$inst getMaster] getWidth]} {
      error "resize_hold_cells: $master_name is wider than [[$inst getMaster] getName] of $name"
    }
    $inst swapMaster $master
    lappend resized $inst
  }
  return $resized
}
