=============
Design review
=============

The plan was reviewed before any design work by reading it against the
requirements (the hand-off sheet for dalhousie-dhf) and nothing else. The
reading looked for concrete cases that fail, working them through the plan
step by step: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Budgets were recomputed rather than taken from the plan, and only
faults that could be shown with a failing case were kept. The plan was then
fixed, and the fixes are part of the specification. Rows 1 to 11 came from the
first reading. Rows a to d came from a second reading of the fixed plan, which
looked at mode changes, the tile slots and the resets.

The cell counts in row 3 are estimates by reasoning, not a synthesis result.
The outcome column is filled in as the runs land.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - 1
     - Slots 20 to 31 all need segment 3. With slot groups cut from slot 0,
       three groups wait on segment 3 at 5, 6 and 7 lanes (at 7 lanes 14-20,
       21-27 and 28-31), so the last merged pixel lands in cycle 8, one past
       the 7-cycle bound. At 5 lanes twelve slots need three groups however
       they are cut.
     - high
     - Groups are cut from slot 31 downward, so no more than two wait on one
       segment at 6 to 8 lanes. At 5 lanes the transport register is
       dropped. A segment is registered only when its first group can issue.
     - Latency assertion in the RTL. Scatter and merge unit testbench at 5,
       6, 7 and 8 lanes.
     - open
   * - 2
     - Cycle 1 carried the input register's clock-to-output, a 12 x 16-bit
       multiply, rounding, the 8-pixel test, the destination and the window
       write, in 658 ps less 5% OCV. A multiplier of that size is not
       expected to close at 678 ps within the 28% SLVT cap, and the latency
       table had no cycle to spare.
     - high
     - The pairwise depth order, which needs only raw depths, runs in cycle 1
       beside the first half of the multiply. Rounding, drop and destination
       finish in cycle 2, and the destination match joins the one-hot stage
       in cycle 3. The latency is unchanged.
     - Placed timing at SS on the scatter paths, in the first placement run
       record.
     - open
   * - 3
     - At 8 lanes the units come to about 100,000 to 130,000 synthesized
       cells (pull quads 40k, scatter 33k, warp 6k to 12k, push up to 18k
       with a multiplier per colour at level 0, the rest 26k). That is over
       the 80,000 placed cells planned and near the 110,000 that sign-off
       fits in one level. Hold buffers on about 3,840 SRAM inputs, five each,
       would add about 19,000 cells more.
     - high
     - Scatter, pull quad and push are synthesized alone first, and
       ``LANES`` is set nearest 80,000 placed cells and under 110,000
       synthesized. The level-0 push is a select, the upper levels use one
       multiplier per colour, and the SRAM clocks are tapped early to meet
       the fakeram's hold without buffer chains.
     - First synthesis record with a count per unit. Placed cell count and
       hold-buffer count in the runs table.
     - open
   * - 4
     - Every flop resets synchronously, but a closed clock gate gives no edge
       during reset. Camera A stalls after segment 2, the idle scatter is
       gated with its segment count at 3, and ``rst_n`` is asserted. After
       the reset the first beat of the next tile is framed as segment 3.
       Reset copies of unequal depth could also raise a camera ``ready``
       before the scatter has left reset.
     - medium
     - Each clock-gate enable is ORed with its unit's reset copy. The copies
       have equal depth, and the ports are driven from a copy of that depth.
     - Testbench run with a core reset while one camera is stalled mid-row
       and units are gated. Gate-level runs from random start states. The
       four-state reset simulation.
     - open
   * - 5
     - "While either domain is in reset ``reg_ack`` stays low" cannot hold at
       every phase. The core finishes a write and raises its acknowledge
       before its synchronizer shows ``rst_n``, so ``reg_ack`` can pulse
       about three ``cfg_clk`` cycles into the core reset for a write that
       the reset then clears. The camera ``ready`` outputs likewise stay
       high for a few cycles after ``rst_n`` falls.
     - medium
     - The specification and the interface state every reset rule from the
       synchronized reset with its latency in cycles, including the
       acknowledge that may still follow a reset and the state it leaves.
     - Testbench runs of each reset alone, with a request in flight at two
       clock phases, and an access in the first cycle after each reset ends.
     - open
   * - 6
     - Chains stitched by location end at the flops nearest the west scan
       pins, which sit beside the synchronizers. A chain that ends on a
       synchronizer's first stage makes that stage drive ``scan_out`` as
       well as the second stage, and the crossing check fails.
     - medium
     - Each first stage is stitched straight into its own second stage, so
       no chain ends on a synchronizer stage other than the last.
     - Crossing check in the first full sign-off run after scan insertion.
       The project's scan shift simulation.
     - open
   * - 7
     - BG_SHIFT was left out of the per-tile snapshot. Writing it from 0 to 4
       while pull is at quad 64 of 256 mixes two shifts in one tile, which no
       model reproduces.
     - medium
     - Every setting that a stage reads is taken into the snapshot that
       travels with the tile.
     - Testbench run with register writes during pull and during push.
     - open
   * - 8
     - Pull at ``floor(LANES/2)`` quads a cycle gives 3 quads at 6 and 7
       lanes, which cannot be split over the two halves, so one half runs
       128 cycles instead of 86.
     - medium
     - Pull reads 4 quads a cycle at 8 lanes and 2 (one per half) at 5 to 7,
       and the cycle budget was restated.
     - Sustained workload, ``tile_cycles`` at the chosen ``LANES``.
     - open
   * - 9
     - The plan added ``cam_a_last``, ``cam_b_last`` and ``eye_last``, which
       the required port list does not have. The router's pins are fixed, so
       these pins would be left unconnected or would break its order.
     - medium
     - The three pins are dropped, leaving 1,278 south pins, and tiles are
       framed by count.
     - The project's pin-order check against the required order.
     - open
   * - 10
     - The 128x64 level-2 macros (16.72 um wide) under the 33.25 um level-1
       macros left pockets of about 16.5 x 21.6 um. After halos their rows
       are about 12.5 um long, and rows under 14 um beside a macro get no
       taps. A fixed 30 um canyon also left a strip of 5.5 um.
     - medium
     - Each level-2 macro stands flush with the outer edge of its level-1
       macro, so the space joins the canyon. The canyon width is derived from
       the core width, and any short row left gets a placement blockage.
     - Tap rule of the early sign-off check on the placed floorplan. The
       project's placement check.
     - open
   * - 11
     - The skew bound at the port registers reads as 5% of the period or
       30 ps, and 5% of 678 ps is 34 ps.
     - low
     - The specification budgets 30 ps.
     - Clock checks in sign-off.
     - open
   * - a
     - Clearing EN in mid-tile was undefined. A camera that stopped at its own
       tile boundary could leave the other camera's tile unfinished, which
       hangs the drain, and later tiles could be misframed.
     - high
     - A cleared EN stops the input only when both cameras have completed
       every tile that either has begun. Accepted tiles drain, STATUS.IDLE
       then reads 1, and the next enable starts at beat 0 with eye 0.
     - Testbench run clearing EN mid-tile, with the cameras at equal and at
       different counts and one camera already in the next tile, then
       setting it again while tiles drain.
     - open
   * - b
     - The plan did not say what the eye selects, so both eyes could be
       rebuilt with the same gains.
     - high
     - Four gain registers hold one gain per camera per eye. The tile's eye
       picks the pair that goes into its snapshot, and no other setting
       depends on the eye.
     - Testbench run with four different gains over tiles of both eyes,
       checked against the reference model.
     - open
   * - c
     - A short gap between input tiles (30 cycles at 8 lanes) let a slot end
       with an empty scatter stage, so the late tile waited a whole slot, and
       the block gave about 252 cycles a tile against 175.
     - high
     - A tile may enter the empty scatter stage of a slot that is already
       running.
     - Sustained workload with gaps between tiles, ``tile_cycles`` against
       ``floor(1400/LANES)``.
     - open
   * - d
     - After a short core reset a register access that had already finished
       could be served again while the front end was sampling its read data,
       mixing old and new bits.
     - medium
     - The synchronized core reset is stretched to at least 32 core cycles
       (21.7 ns), longer than the front end needs to withdraw an acknowledged
       request.
     - Testbench run with the shortest core reset at several ``cfg_clk``
       phases while a read is acknowledged, checking one ``reg_ack`` and
       unmixed data.
     - open
