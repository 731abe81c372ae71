# ECO 1 (hole counters) on the routed database of release 1.0, released as 1.1
include = "signoff/dhf_eco1.limits.toml"
design = "build/eco/design.json"

# The synthesized netlist of the patched RTL, from which the ECO copies its cones, and the ECO's layout
[files]
synth = "build/eco/synth/dhf.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The start is release 1.0's routed layout as make rebuilds it from the release's scripts; make eco checks its
# checksum before it edits anything.
# Fill and decap cells (instances FILLER_*) are the only cells of release 1.0 that give way to the ECO's new cells,
# and they are placed again around them. The frozen check leaves such cells out of its comparison: with
# except = ["FILLER_*"] it failed on a name that matched no change, while 1,339 fill and decap cells had gone and
# 1,758 were new. So no except entry is needed for them.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dhf_func.sdc"]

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

# The ECO's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The plan of ECO 1 puts the change at 500 to 1,000 cells in all, buffers and hold cells included. The patch that
# make eco takes from the patched RTL's synthesis has 590 cells before the scan enable taps and the repair.
[[goal]]
figure = "cells_added"
max = 1000
