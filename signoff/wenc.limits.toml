# Manaslu-WENC sign-off limits

kind = "block"
kit = "asap7"

# planned size ceiling
cells = 96000

# core clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

# AXI4-Lite clock, divided by two
[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.027]

# scan shift clock
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# The divided clock need not exist in shift, where the test mux bypasses the divider.
[[timing.clock]]
name = "clk_ctrl"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.027]
optional = true

# user data from the data-set buffer
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# write channel
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# AXI4-Lite
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# reset, interrupt, phase and scan ports
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[limits]
ir_drop_pct = 2.0

# macro power at full rate
[power]
macro_mw.fakeram7_256x34 = 1.2
macro_mw.fakeram7_64x256 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one codeword per 896 cycles at 8 information bits per cycle
[[goal]]
figure = "bench_cycles_per_codeword"
max = 896

# outline fixed at RTL freeze: 221.184 x 138.240 um, 1.6:1, from 48% utilization
[[goal]]
figure = "die_area_um2"
max = 30577
