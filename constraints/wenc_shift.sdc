# Manaslu-WENC scan shift mode

# shift clock
create_clock -name clk_core -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# test ports
# Hold test_mode high so that the test mux clocks the control registers from clk.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high so that every clock gate is open and every chain shifts.
set_case_analysis 1 [get_ports scan_en]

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

# every port, half a shift period
set_input_delay {*}$core_outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$core_outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_outside -max 5000 [all_outputs]
set_output_delay {*}$core_outside -min 0 [all_outputs]
