# ECO 2 (spare cells and port buffers at their pins) on the routed database of release 1.1, released as 1.3
include = "signoff/dhf_eco2.limits.toml"
design = "build/eco/design.json"

# The function is release 1.1's, so the synthesized netlist is ECO 1's
[files]
synth = "build/eco/synth/dhf.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/layout/final.gds"

# The start is release 1.1's routed layout as make rebuilds it; make eco2 checks its checksum before it edits
# anything. The spare clusters and their tie cells are new cells outside the function, and the spare flops hang on
# clk leaves as new sinks, so every instance named spare_* is left out of the comparison. The first cells of the
# ports over the pin wire bound move to their pins, so placement is not kept; cells_moved bounds those moves.
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "The spare cells, their tie cells and the spare flops' clock pins on clk leaves are new and carry no function of release 1.1."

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

# ECO 2's own targets, from its plan (specification, section Spare cells and port buffers, release 1.3)
# No cell of release 1.1 is removed or sized: the repair, should one be needed, only adds buffers.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Only the first cells of the 135 ports in eco2/ports.txt move, one cell a port.
[[goal]]
figure = "cells_moved"
max = 135

# The 58 clusters of 21 spare and tie cells (1,218), and up to two repair buffers for each of the 135 moved port
# cells, whose wires now run on the cell's other side (270)
[[goal]]
figure = "cells_added"
max = 1488
