# Flow settings shared by the stages

# Locate the checkout, the kit and the build
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(WENC_BUILD)]} {
  set build_dir [file normalize $::env(WENC_BUILD)]
} else {
  set build_dir $project_dir/build/wenc
}
file mkdir $build_dir/reports

# Use a fixed thread count so that runs repeat
if {[info exists ::env(NUM_CORES)]} {
  set thread_count $::env(NUM_CORES)
} else {
  set thread_count 4
}

# Physical views
# The technology LEF is the kit's with the design rule manual's end-of-line rules on M1 to M3,
# written by flow/tech_lef.py (make builds it before the floorplan). The GDS stream and the
# layout pictures read it through WENC_TECH_LEF.
set tech_lef $build_dir/platform/asap7_tech_wenc.lef
set ::env(WENC_TECH_LEF) $tech_lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_64x256 fakeram7_256x34}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Slow corner timing views (SS, 0.63 V, 100 C)
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
}

# Constraints
if {[info exists ::env(FLOW_SDC)]} {
  set flow_sdc [file normalize $::env(FLOW_SDC)]
} else {
  set flow_sdc $project_dir/constraints/wenc_flow.sdc
}
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc [file normalize $::env(FUNC_SDC)]
} else {
  set func_sdc $project_dir/constraints/wenc_func.sdc
}

# Cells kept out of synthesis and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_low_cell TIELOx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# Routing layers
# M1 holds only the cells' pins and rails, so the router starts on M2.
set signal_layers M2-M7
set clock_layers M4-M7
set power_only_layers {M8 M9}
set supply_pin_layer M9
