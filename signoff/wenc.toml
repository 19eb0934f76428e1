# Manaslu-WENC sign-off, release 1.0

# Release 1.0 is built and signed off at commit 397cbc1 ('make signoff' there). Later commits build
# release 1.3 into build/wenc, so on them this file would judge release 1.3's layout against release
# 1.0's sources.

include = "signoff/wenc.limits.toml"
design = "design.json"
# A flat block of about 48,000 cells and 18 macros: every tool's time-out is tripled so that
# gate-level simulation, power and the decks finish at this size.
patience = 3

[files]
synth = "build/wenc/synth/1_synth.v"
odb = "build/wenc/final.odb"
gds = "build/wenc/final.gds"

# generator memories
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# frame memories
[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

# port environment
# A BUFx4 of the neighbouring block drives every input, and every output sees one BUFx2 input
# and about 8 um of wire (2 fF), as the SDC states.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_out is tied low in the RTL"

# inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "AXI4-Lite protection is ignored and registers are word aligned, as the interface states"

[[mode]]
name = "func"
sdc = ["constraints/wenc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wenc_shift.sdc"]

# steady state of the workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
