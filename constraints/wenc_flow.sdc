# Manaslu-WENC flow constraints

# core clock
create_clock -name clk_core -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# control clock
# Create clk_ctrl on the output of the test clock mux rather than on the divider flop, because a
# clock on the flop's own output stops the tree builder. The layout is read flat, so the mux is
# found by its leaf instance name.
set ctrl_mux [get_cells -hierarchical *u_mux]
set ctrl_mux_out [get_pins -of_objects $ctrl_mux -filter "direction == output"]
create_generated_clock -name clk_ctrl -source [get_ports clk] -divide_by 2 $ctrl_mux_out
set_clock_uncertainty -setup 27 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 10 [get_clocks clk_ctrl]

# test ports
# Leave test_mode and scan_en free, unlike the functional mode, so that placement and repair
# also see the shift paths.

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM Liberty views are typical only, so their cells take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# port environment
# A mid-size buffer (BUFx4) in the neighbouring block drives each input, clk included.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# Each output sees one BUFx2 input (0.52 fF) of the neighbour and about 8 um of wire.
set_load 2 [all_outputs]

# measure port delays from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]

# user data stream
set stream_in [get_ports -filter "direction == input" s_axis_*]
set stream_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core_outside -max 410 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 410 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out

# write channel
set channel_in [get_ports -filter "direction == input" m_axis_*]
set channel_out [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$core_outside -max 360 $channel_in
set_input_delay {*}$core_outside -min 0 $channel_in
set_output_delay {*}$core_outside -max 360 $channel_out
set_output_delay {*}$core_outside -min 0 $channel_out

# AXI4-Lite, reset included
set control_in [get_ports -filter "direction == input" s_axil_*]
set control_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$ctrl_outside -max 900 $control_in
set_input_delay {*}$ctrl_outside -min 0 $control_in
set_output_delay {*}$ctrl_outside -max 900 $control_out
set_output_delay {*}$ctrl_outside -min 0 $control_out

# interrupt, half a control period
set_output_delay {*}$ctrl_outside -max 909 [get_ports irq]
set_output_delay {*}$ctrl_outside -min 0 [get_ports irq]

# core reset, phase, scan and test ports, half a core period
set core_in [get_ports {rst_n scan_en test_mode scan_in[*]}]
set core_out [get_ports {ctrl_phase scan_out[*]}]
set_input_delay {*}$core_outside -max 454.5 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 454.5 $core_out
set_output_delay {*}$core_outside -min 0 $core_out
