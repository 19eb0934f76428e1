# Manaslu-WENC sign-off, release 1.3

include = "signoff/wenc.limits.toml"
design = "build/wenc/src/design.json"
# A flat block of about 48,000 cells and 18 macros: every tool's time-out is tripled so that
# gate-level simulation, power and the decks finish at this size.
patience = 3

# The netlist synthesized from the patched copy of the RTL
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

# steady state of the workload run, named with the patched bench's cases argument
[power]
workload = "test=workload,cases=cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# own rule deck
# The flow's deck drops the tip-to-side and tip-to-tip markers of M1 to M3 (ASAP7 Design Rule
# Manual, Table 3.12.1, S.2 to S.5); this deck measures those gaps by the lengths of the two edges.
# tests/short_edges.py holds it to a layout with one gap under and one at each limit.
[decks]
own = ["signoff/rules/short_edges.drc"]
