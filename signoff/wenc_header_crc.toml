# Manaslu-WENC sign-off, release 1.1 (header CRC ECO)

# Release 1.1 is built and signed off at commit 397cbc1 ('make signoff' there). Later commits do not
# build release 1.0's database, which this ECO starts from.

include = "signoff/wenc.limits.toml"
design = "build/header_crc/src/design.json"
# A flat block of about 48,000 cells and 18 macros: every tool's time-out is tripled so that
# gate-level simulation, power and the decks finish at this size.
patience = 3

# The resynthesized netlist of the patched RTL, so that equiv proves the ECO's netlist against it
[files]
synth = "build/header_crc/synth/1_synth.v"
odb = "build/header_crc/final.odb"
gds = "build/header_crc/final.gds"

# Release 1.0's routed database is the start of the ECO.
# Left out: logic and netlist, since the CRC changes the function of four registers' fan-in, and
# base_layers, since the new cells go into the base layers.
[frozen]
start = "build/wenc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_54132_", "_54133_", "_54134_", "_54135_", "_54136_", "_54137_", "_54138_", "_54139_",
  "_54140_", "_54141_", "_54142_", "_54143_", "_54144_", "_54145_", "_54146_", "_54147_",
  "_54148_", "_54149_", "_54150_", "_54151_", "_54152_", "_54153_", "_54154_", "_54155_",
  "_62624_", "_62625_", "_62626_", "_62627_", "_62628_", "_62629_", "_62630_", "_62631_",
]
reason = "the 32 XNOR2 cells are the old check nibble's gates, which the patch removes as dead"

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

# size of the change
# At synthesis the new cone of the four check registers has 101 cells, and 32 gates of the old
# check nibble are left dead in release 1.0's database; the patch routes 179 nets. Each bound is
# about twice that, to leave room for the hold and setup repair that follows.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 64

[[goal]]
figure = "nets_rerouted"
max = 360
