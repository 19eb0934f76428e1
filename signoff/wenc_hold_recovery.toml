# Manaslu-WENC sign-off, release 1.2 (hold-cell recovery ECO on release 1.1)

# Release 1.2 is built and signed off at commit 397cbc1 ('make signoff' there). Later commits do not
# build release 1.1's database, which this ECO starts from.

include = "signoff/wenc.limits.toml"
# The same design, synthesized netlist and bench as release 1.1: the recovery changes no function.
design = "build/header_crc/src/design.json"
# A flat block of about 48,000 cells and 18 macros: every tool's time-out is tripled so that
# gate-level simulation, power and the decks finish at this size.
patience = 3

[files]
synth = "build/header_crc/synth/1_synth.v"
odb = "build/hold_recovery/final.odb"
gds = "build/hold_recovery/final.gds"

# Release 1.1's routed database is the start. Kept: ports, pins, pin order, outline, the clock
# tree, the logic (hold buffers removed, resized or added are buffers and sizes) and the placement
# of every start cell but the removed ones. Left out: netlist, since buffers go and come, and
# base_layers, since resized and new cells change the base layers.
[frozen]
start = "build/header_crc/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = [
  # removed hold cells: begin (written by eco/hold_recovery/except_list.py --write)
  "hold6209", "hold6212", "hold6215", "hold6216", "hold6218", "hold6221", "hold6224", "hold6225",
  "hold6230", "hold6231", "hold6236", "hold6239", "hold6245", "hold6248", "hold6249", "hold6251",
  "hold6254", "hold6255", "hold6263", "hold6266", "hold6271", "hold6272", "hold6276", "hold6280",
  "hold6281", "hold6286", "hold6288", "hold6289", "hold6292", "hold6293", "hold6295", "hold6296",
  "hold6299", "hold6300", "hold6303", "hold6307", "hold6310", "hold6311", "hold6313", "hold6314",
  "hold6317", "hold6318", "hold6323", "hold6327", "hold6328", "hold6330", "hold6332", "hold6336",
  "hold6337", "hold6346", "hold6347", "hold6354", "hold6356", "hold6358", "hold6364", "hold6366",
  "hold6368", "hold6370", "hold6372", "hold6374", "hold6376", "hold6378", "hold6380", "hold6382",
  "hold6384", "hold6388", "hold6392", "hold6398", "hold6404", "hold6416", "hold6418", "hold6426",
  "hold6432", "hold6436", "hold6452", "hold6455", "hold6465", "hold6479", "hold6516", "hold6517",
  "hold7503", "hold7834", "hold7923", "hold7962", "hold7994", "hold8018", "hold8039", "hold8043",
  "hold8068", "hold8071", "hold8086", "hold8104", "hold8116", "hold8126", "hold8214", "hold8240",
  "hold8263", "hold8311", "hold8317", "hold8392", "hold8457", "hold8465", "hold8516", "hold8550",
  "hold8635", "hold8648", "hold8666", "hold8670", "hold8686", "hold8714", "hold8729", "hold8743",
  "hold8777", "hold8798", "hold8812", "hold8813", "hold8831", "hold8832", "hold8838", "hold8839",
  "hold8845", "hold8851", "hold8860", "hold8863", "hold8872", "hold8873", "hold8877", "hold8881",
  "hold8895", "hold8906", "hold8908", "hold8909", "hold8911", "hold8928", "hold8935", "hold8943",
  "hold8945", "hold8947", "hold8948", "hold8961", "hold8962", "hold8969", "hold8972", "hold8976",
  "hold8985", "hold8989", "hold8994", "hold9004", "hold9005", "hold9006", "hold9007", "hold9009",
  "hold9012", "hold9013", "hold9016", "hold9018", "hold9019", "hold9021", "hold9026", "hold9028",
  "hold9036", "hold9044", "hold9064", "hold9067", "hold9071", "hold9073", "hold9076", "hold9077",
  "hold9078", "hold9080", "hold9083", "hold9084", "hold9085", "hold9087", "hold9090", "hold9102",
  "hold9116", "hold9118", "hold9126", "hold9127", "hold9128", "hold9130", "hold9136", "hold9144",
  "hold9146", "hold9148", "hold9152", "hold9173", "hold9174", "hold9175", "hold9180", "hold9181",
  "hold9184", "hold9185", "hold9186", "hold9192", "hold9193", "hold9194", "hold9208", "hold9209",
  # removed hold cells: end
]
reason = "the hold cells that the recovery removes, which no hold path needs; the list is the choice's, checked by make hold-recovery-except"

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

# steady state of the workload run, named with release 1.1's bench's cases argument
[power]
workload = "test=workload,cases=cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# goals of the recovery
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "cell_area_um2"
max = 5560

# release 1.1's power at the workload, 57.08 mW (run 18)
[[goal]]
figure = "power_mw"
max = 57.08

# size of the change
# The trial of the stage (run 19) added 96 cells (the ECO passes' hold and setup repair), removed
# 200 hold cells and rerouted 4,349 nets (the removed and resized cells' nets and the passes').
# Each bound is about twice that, so that a choice that moves with the database still passes and
# one that goes astray does not.
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 9000
