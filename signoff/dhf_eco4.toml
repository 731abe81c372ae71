# ECO 4 (BG_TABLE fix) as a metal-only rewire on release 1.4's routed database, released as 1.4.1
include = "signoff/dhf_eco4.limits.toml"
design = "build/eco4/design.json"
# Two sign-off runs go side by side in make signoff, as for release 1.4, so every tool's time-out is raised.
patience = 6

# The reference netlist is the patched RTL's synthesis
[files]
synth = "build/eco4/synth/dhf.v"
def = "build/eco4/layout/final.def"
gds = "build/eco4/layout/final.gds"

# The start is release 1.4's routed layout as make rebuilds it; make eco4 checks its checksum before it edits
# anything. The fix rewires cells of release 1.4 in metal, so every cell, fill and decap included, keeps its master
# and place.
[frozen]
start = "build/eco3/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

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

# ECO 4's own targets: a metal-only fix adds, removes, moves and sizes no cell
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
figure = "cells_resized"
max = 0

# The router also moves neighbours of the nets that the stage takes up, so the count is recorded, not bounded
[[goal]]
figure = "nets_rerouted"
