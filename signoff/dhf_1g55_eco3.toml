# Speed grade of release 1.4 at 1.55 GHz (645 ps), made by Vt swaps alone on release 1.4's routed database, released
# as 1.5
include = "signoff/dhf_1g55_eco3.limits.toml"
design = "build/grade2/design.json"
# As for release 1.4: the timing audit of the functional mode at SS ran past sign-off's time-out of 60 minutes with
# two sign-off runs side by side (runs/010), so every tool's time-out is raised.
patience = 6

# The layout under judgement. The analysis times release 1.4's layout at 645 ps with -D layout=build/eco3/layout.
[vars]
layout = "build/grade2/layout"

# The function is release 1.4's, so the reference netlist is ECO 3's
[files]
synth = "build/eco3/synth/dhf.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The start is release 1.4's routed layout as make rebuilds it; make grade2 checks its checksum before it edits
# anything. A Vt twin has the footprint, pins and drawn layers of its cell, so every cell keeps its place and every
# routing and via layer keeps its wires, vias and fill.
[frozen]
start = "build/eco3/layout/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dhf_func.sdc"]
vars = { dhf_clk_period = "645" }

[[mode]]
name = "shift"
sdc = ["constraints/dhf_shift.sdc"]

# SRAMs, simulated by our own models
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level"]
reason = "The request level of the cfg_clk front end enters the core through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_level"]
reason = "The acknowledge level of the core returns to the front end through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_fields"]
gated_by = ["u_reg_port.u_req_sync.stage2"]
reason = "The 41 request fields are held while the request level is high and are captured only after that level has passed its synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_held"]
gated_by = ["u_reg_port.u_ack_sync.stage2"]
reason = "The 32 read data bits are held while the acknowledge level is high and are taken only after that level has passed its synchronizer."

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Both resets are asynchronous outside pins, and each enters a two-flop synchronizer of its own clock."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the flip-flops after the floorplan and the 16 chains are stitched along the built clock tree, so the RTL only declares the scan pins and holds scan_out at 0."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches stand where a scan chain passes from cfg_clk flops to clk flops, so that the shift through them is no hold race between the two clock trees."

# The grade's own targets: swaps between Vt twins only, so no cell is added, removed or moved and no net is routed
# again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Every swap counts as a resized cell. On the layout flow's extraction the failing paths hold 1,111 LVT gates; the
# bound leaves room for the choice on sign-off's parasitics and for hold's changes.
[[goal]]
figure = "cells_resized"
max = 3000
