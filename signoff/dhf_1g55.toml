# Speed grade of release 1.1 at 1.55 GHz (645 ps), closed on release 1.1's routed database, released as 1.2
include = "signoff/dhf_1g55.limits.toml"
design = "build/grade/design.json"
# The timing audit of the functional mode at SS ran past sign-off's time-out of 60 minutes in the run of
# runs/010, with two sign-off runs side by side, so every tool's time-out is raised.
patience = 6

# The layout under judgement. The analysis of the grade times release 1.1's layout at 645 ps with
# -D layout=build/eco/layout.
[vars]
layout = "build/grade/layout"

# The function is release 1.1's, so the synthesized netlist is the ECO's
[files]
synth = "build/eco/synth/dhf.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The start is release 1.1's routed layout as make rebuilds it; make grade checks its checksum before it edits
# anything. No cell of release 1.1 moves and the clock tree keeps its cells, so placement and clock_tree are kept
# too. The frozen check leaves fill and decap out of its comparison.
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]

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

# The grade's own targets, from its plan (specification, section Speed grade 1.55 GHz)
# Cells of release 1.1 keep their sites: Vt twins share the footprint, and a larger cell grows into fill.
[[goal]]
figure = "cells_moved"
max = 0

# On the layout's extraction, on which the repairs run, the paths under the 5 ps margin hold 1,537 LVT gates, and the
# swaps take one gate a path a round. The bound adds room for the few gates that are sized where no LVT gate is left.
[[goal]]
figure = "cells_resized"
max = 1600

# No capture pin of the paths under the margin has under 25.8 ps of hold at FF, so the plan expects no hold buffer.
# The bound allows two at each of 50 endpoints, should the swaps take hold below the release's 5 ps margin.
[[goal]]
figure = "cells_added"
max = 100
