# Timing views of the clock gates as sign-off reads them

# The kit's SEQ views give each clock gate's CLK to GCLK arc the condition
# when : "(ENA) + (!ENA * SE)". With SE or ENA held at 1 by case analysis, as scan_en is in
# shift, OpenSTA then passes no clock edge through the gate, so every register behind a gate
# drops out of timing and out of the mean clock arrival that the port budgets count from.
# Sign-off times through the gates with copies of the views whose condition line is blank. In
# run 10 the ECO session read the kit's views and saw shift hold at FF at +8.5 ps with a mean
# arrival of 206.0 ps; with the copies it saw sign-off's -28.6 ps and 191.2 ps. The sessions
# that must agree with sign-off read such copies, written at run time into the build folder.
proc icg_views {libs} {
  global build_dir
  set copies {}
  file mkdir $build_dir/liberty
  foreach lib $libs {
    if {![string match "asap7sc7p5t_SEQ_*.lib" [file tail $lib]]} {
      lappend copies $lib
      continue
    }
    set source [open $lib]
    set text [read $source]
    close $source
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count == 0} {
      error "icg_views: no clock-gate condition found in $lib"
    }
    set copy $build_dir/liberty/[file tail $lib]
    set sink [open $copy.tmp w]
    puts -nonewline $sink $text
    close $sink
    file rename -force $copy.tmp $copy
    lappend copies $copy
  }
  return $copies
}
set slow_libs [icg_views $slow_libs]
set fast_libs [icg_views $fast_libs]
set typical_libs [icg_views $typical_libs]
