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

The cell counts in row 3 were estimates by reasoning, and the first synthesis
record has since replaced them. The outcome column names the run that covered
each row, and a row stays open until its run has happened.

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
     - Pass. The scatter and merge unit testbench gives a worst latency of
       7 cycles at 5, 6, 7 and 8 lanes. As built, the register dropped is the
       scatter's slot register, at 5 and 7 lanes.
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
     - Pass. After placement, before repair, the worst path is -2.1 ps with
       the sign-off constraints (layout records, commit f0ab1b9), and no
       scatter or warp path is among the failing ones. The warp multiply has
       since given way to threshold compares (C3).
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
     - Synthesis done in the first synthesis record, with a count per unit.
       The block gave 113,828 cells at 8 lanes, over 110,000, so ``LANES`` is
       7 (C1). After routing the block holds about 107,000 standard cells
       and 3,800 to 6,700 hold cells. In the first routed run one of the
       3,858 SRAM inputs needed a hold buffer (layout records).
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
     - Pass in the top testbench run ``core_reset``, in sign-off's
       gate-level runs of the synthesized and routed netlists from random
       and all-ones starts, and in the four-state reset run.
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
     - Pass in the top testbench runs ``cfg_reset``, ``reset_phase`` and
       ``after_reset``.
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
     - Pass in the whole sign-off runs on the layouts of commit d32fdcc and
       of release 1.0, commit 7281303 (run records). An earlier layout failed the crossing check where chain
       0 left cfg_clk through its lockup latch at the configuration reset
       synchronizer's first stage, so the rule of C6 now holds at the end of
       each clock domain's stretch of a chain as well as at the chain's end,
       and the floorplan check tests both. As built, that rule takes the
       place of this fix.
   * - 7
     - BG_SHIFT was left out of the per-tile snapshot. Writing it from 0 to 4
       while pull is at quad 64 of 256 mixes two shifts in one tile, which no
       model reproduces.
     - medium
     - Every setting that a stage reads is taken into the snapshot that
       travels with the tile.
     - Testbench run with register writes during pull and during push.
     - Pass in the top testbench run ``reg_writes``.
   * - 8
     - Pull at ``floor(LANES/2)`` quads a cycle gives 3 quads at 6 and 7
       lanes, which cannot be split over the two halves, so one half runs
       128 cycles instead of 86.
     - medium
     - Pull reads 4 quads a cycle at 8 lanes and 2 (one per half) at 5 to 7,
       and the cycle budget was restated.
     - Sustained workload, ``tile_cycles`` at the chosen ``LANES``.
     - The pull unit testbench takes 187 cycles a tile at 7 lanes.
       The ``workload`` run measures 190 cycles a tile against 200.
   * - 9
     - The plan added ``cam_a_last``, ``cam_b_last`` and ``eye_last``, which
       the required port list does not have. The router's pins are fixed, so
       these pins would be left unconnected or would break its order.
     - medium
     - The three pins are dropped, leaving 1,278 south pins, and tiles are
       framed by count.
     - The project's pin-order check against the required order.
     - Done. The pin order file is generated from the RTL port list with
       1,278 south pins, and the floorplan check compares the placed pins
       with it.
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
     - Pass. The early run on a placed DEF and the placement check of the
       first whole sign-off run passed the tap rule.
   * - 11
     - The skew bound at the port registers reads as 5% of the period or
       30 ps, and 5% of 678 ps is 34 ps.
     - low
     - The specification budgets 30 ps.
     - Clock checks in sign-off.
     - Pass in the whole sign-off run of release 1.0 (commit 7281303): the
       clk registers at the ports lie within 10.7 ps of their mean arrival
       at SS, and the shift mode's port skew is 11.2 ps at SS against
       250 ps, with the cfg_clk tree balanced to clk's (run records).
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
     - Pass in the top testbench run ``enable_clear``.
   * - b
     - The plan did not say what the eye selects, so both eyes could be
       rebuilt with the same gains.
     - high
     - Four gain registers hold one gain per camera per eye. The tile's eye
       picks the pair that goes into its snapshot, and no other setting
       depends on the eye.
     - Testbench run with four different gains over tiles of both eyes,
       checked against the reference model.
     - Pass in the top testbench run ``reg_writes``, checked against the
       reference model.
   * - c
     - A short gap between input tiles (30 cycles at 8 lanes) let a slot end
       with an empty scatter stage, so the late tile waited a whole slot, and
       the block gave about 252 cycles a tile against 175.
     - high
     - A tile may enter the empty scatter stage of a slot that is already
       running.
     - Sustained workload with gaps between tiles, ``tile_cycles`` against
       ``floor(1400/LANES)``.
     - Pass in the top testbench run ``gaps``, 190 cycles a tile with gaps of
       30 cycles, against 200 at 7 lanes.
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
     - Pass in the top testbench run ``reset_phase``, after the register port
       change that this run called for (C5).


Changes after the review
========================

Changes to the architecture made after the review, while the RTL and the flow
were written, are reviewed the same way. Each one needs a case that shows it
is safe, or the failing case that it avoids, and a run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - Row
     - Change
     - Case or reason
     - Covered by
   * - C1
     - ``LANES`` is 7 instead of 8. The RTL still accepts 5, 6 and 8.
     - At 8 lanes the block synthesizes to 113,828 cells, over the 110,000
       that one sign-off level fits. Once the pull parent was pipelined, 5 to
       7 lanes lay within 2.6% of each other, and 7 keeps 200 cycles a tile
       where 5 would need 280.
     - First synthesis record. Top testbench runs ``workload`` and ``gaps``,
       190 cycles a tile against 200.
   * - C2
     - The scatter picks each slot's winner by source index, the lowest
       candidate for a positive gain and the highest for a negative one, with
       no depth comparators.
     - Within a tile and camera the gain is fixed, so two sources ``s < t``
       on one slot have offsets that differ by ``t - s``. The lower index then
       has the larger depth for a positive gain, the higher index for a
       negative gain, and equal depths never meet. With gain 0x0400, source 20
       at depth 500 and source 24 at depth 280 both land on slot 20, and 20
       wins under either rule.
     - Scatter and merge unit testbench at 5 to 8 lanes and every top
       testbench run, checked against the reference model.
   * - C3
     - The warp has no multiplier. A small divider computes the nine depth
       thresholds of each gain, and each source compares its depth with them.
       A tile starts only when both warps are ready.
     - The offset is a step function of depth for a fixed gain, so the
       compares are bit-exact to ``(d * gain + 32768) >>> 16``. A tile that
       started within 28 cycles of a gain change would use the old gain's
       thresholds, so the warp holds ``ready`` low meanwhile. The gain input
       changes at every tile start and the next start is at least 128 cycles
       later, so only a gain write just before a start delays it.
     - Scatter and merge unit testbench with a gain per tile and camera. Top
       testbench runs ``workload`` and ``reg_writes``.
   * - C4
     - ``eye_ready`` is not registered on entry. The eye port is plain valid
       and ready with no ready latency, ``eye_data`` comes from flops and
       ``eye_valid`` is a flop ANDed with the port's reset copy.
     - A registered ``eye_ready`` would report a taken beat one cycle late,
       so the port could move a beat only every other cycle, and a tile's 128
       eye beats would take 256 cycles against 200. The synthesis estimate
       leaves 26 ps on this input path after its 250 ps budget.
     - Push unit testbench with back-pressure patterns, 150 cycles a tile with
       ``eye_ready`` high. Top testbench run ``backpressure``. Sign-off slack
       of release 1.0 (commit 7281303) passes; ``eye_ready`` is the worst
       setup path at FF, +0.196 ns, and at TT a camera input is, +0.144 ns.
   * - C5
     - The register port takes no request in the cycle of ``reg_ack``.
     - A short core reset right after an access cleared the acknowledge level
       so early that the front end, seeing it low, took the still-held
       request again. The core served it after the reset, which gave a second
       ``reg_ack`` and undid the reset of a written register.
     - Top testbench run ``reset_phase``, which found the case and passes
       now.
   * - C6
     - Scan chains are stitched after the clock tree is built, along the tree
       from each clock source, instead of by location after global placement.
       The 16 chains differ by at most one flop, and one DLLx1 lockup latch
       stands at the passage from ``cfg_clk`` to ``clk``.
     - Stitched by location, 37% of links shared a clock leaf, and 7,287
       scan inputs missed hold at FF. Along the tree 94% share one. The case
       of row 6 is kept away by a rule of its own, in that no chain ends, and
       no chain leaves a clock domain through its lockup latch, on a flop
       that feeds another flop's data input.
     - The layout flow's scan chain report. The project's scan flush
       simulation passes on the routed netlist, and the crossing check
       passes in the whole sign-off run of release 1.0 (commit 7281303).
   * - C7
     - The power grid has M8 straps only over the SRAMs. The rails join the
       M9 straps (0.4 um at a 2.7 um pitch), which are the supply pins,
       through narrow via stacks.
     - Over the standard-cell rows an M8 strap lies parallel to the rails, and
       a strap of one net cuts off every via stack of the other net's rails
       beneath it, so the full M8 mesh of the plan was left out.
     - Static IR analysis at SS in sign-off, 3% per rail: 1.67% on VDD and
       1.33% on VSS in the whole sign-off run of release 1.0, commit 7281303
       (estimates, with the SRAMs' abstract power).


ECO 1 review (release 1.1)
==========================

ECO 1 adds the hole counters of release 1.1, HOLES_0 and HOLES_1, to the
routed block of release 1.0. Its rows follow the first table, and a row stays
open until its run has happened.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - E1
     - The change took each tile's eye from a snapshot that does not exist.
       No unit keeps a tile's eye, and ``next_eye`` already names the next
       tile by the time a tile's words are written, so every tile would
       count into the other eye.
     - high
     - The merge keeps one eye flop per tile in flight, loaded from
       ``next_eye`` at ``fe_start`` beside the THRESHOLD snapshot, and
       carries the eye with the words to the hole counters' flag register.
     - Top testbench run ``holes``, which checks HOLES_0 and HOLES_1 against
       the model with the same gains for both eyes, far more holes in eye
       0's tiles than in eye 1's, and EN set again while tiles drain. Every
       other run reads the counters too, ``enable_clear`` among them. The
       scatter and merge unit testbench checks the eye of every level-0
       word at 5 to 8 lanes.
     - Pass. All 12 runs of the patched top testbench and the unit
       testbench pass. With the eye taken from ``next_eye`` at the merged
       pixel register instead, the runs ``holes``, ``workload``,
       ``reg_writes`` and ``enable_clear`` fail.
   * - E2
     - Timing repair on the new paths alone cannot hold the margins of
       release 1.0.
     - medium
     - One small buffer at each tap. The whole block is timed on extracted
       wires at SS and FF after routing, every path below the release's
       repair margins is repaired, and the run record reports the nets
       rerouted.
     - The ECO's run record (ECO 1: hole counters on the routed release
       1.0) and the ECO's whole sign-off run.
     - Pass. One BUFx2 at each of the 65 taps and the 18 scan enable taps.
       After routing the block was timed on extracted wires in both modes
       at SS and FF and repaired to 5 ps of hold and 10 ps of setup, with
       the release's cells held. Sign-off: setup +0.021 ns (functional, SS),
       hold +0.005 ns (functional, FF), 1,274 nets rerouted.
   * - E3
     - The ECO configuration's limits file must be locked, and keeping
       ``clock_tree`` frozen fails on every added flop.
     - medium
     - ``dhf_eco1.limits.toml`` is locked as a copy of the block's limits.
       ``[frozen]`` keeps ports, placement, pins, pin order and outline, but
       not the clock tree, with fill and decap under ``except`` and a
       written reason.
     - The lock and frozen checks of the ECO's whole sign-off run.
     - Pass. Lock and frozen pass (no change to ports, placement, pins, pin
       order or outline). The frozen check leaves fill and decap out of its
       comparison: with ``except = ["FILLER_*"]`` it failed because the name
       matched no change, so the configuration gives the reason in a comment
       and has no ``except``.
   * - E4
     - A register cleared by its read loses the holes that arrive between
       the read and the clear.
     - low
     - No clear and no saturation. The counters wrap like TILES_OUT, and
       software takes the difference of two reads modulo 2^32.
     - Counter reads in mid-traffic and at idle against the model in every
       run of the top testbench. The hole counter unit testbench counts
       across the wrap from values deposited near 2^32 in both counters.
     - Pass.
   * - E5
     - The width derivation gave 370 frames, but 4,294,967,295 / 11,571,200
       is 371.2, so software may read as seldom as once in 371 frames.
     - low
     - Figure corrected.
     - The specification's derivation of the width (dalhousie-dhf
       specification, section Hole counters, Width).
     - Pass.


Speed grade review (release 1.2)
================================

The 1.55 GHz grade closes release 1.1 at a 645 ps core clock on its routed
database (dalhousie-dhf specification, section Speed grade 1.55 GHz). Rows G1
to G5 were found in the plan before the work began, and rows R1 onwards by a
reading of the plan in the specification against the requirements by a
reader who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - G1
     - The ECO's stage loads the constraints that release 1.0's build wrote,
       all at 678 ps. A grade stage built the same way repairs at 678 ps,
       reads about +17 ps, passes CI's slack gate and fails sign-off at
       645 ps by about 12 ps.
     - high
     - make grade writes its own constraint files at 645 ps for the start,
       the shift mode and the final report, and stops unless the core clock
       and the longest ``set_max_delay`` read 645 ps after loading.
     - The stage's own stop, CI's slack gate on the grade, the grade's whole
       sign-off run.
     - Pass. The stage read back ``clk`` at 645 ps and five max delays, the
       longest 645 ps. Its final report gave +5.0 ps, CI's slack gate
       passed, and the whole sign-off run passed slack at 645 ps (+6.3 ps at
       SS).
   * - G2
     - The functional constraints set the period to 678 and derive six
       bounds from it. Creating ``clk`` again at 645 after reading them
       leaves those bounds at 678 ps. An edit of the file changes the
       content stamps of releases 1.0 and 1.1, and an exported make variable
       would reach their builds too.
     - medium
     - The period comes from ``::dhf_clk_period`` when a caller sets it, 678
       otherwise, in a commit of its own, and no make variable carries it.
       The grade runs the early sign-off in CI.
     - CI (final DEF checksums 9a28cd8d and 3821bd4e unchanged), the early
       run on the grade's configuration, the ``sdc`` check of the grade's
       sign-off.
     - Pass. make rebuilt both releases with final DEFs 9a28cd8d and
       3821bd4e after the edit, in the working tree, the CI dry run and the
       clean clone of the sign-off run. The grade's early run passed in CI,
       and its ``sdc`` check passed with a longest bound of 0.645 ns.
   * - G3
     - A second attempt that lays out the patched RTL again restructures the
       logic and moves every cell, so the grade's frozen logic check and its
       bounds on moved and added cells fail whatever its slack.
     - medium
     - A second attempt gets a configuration of its own, which keeps only
       ports, pins, pin order and outline and takes its own synthesized
       netlist, with its own CI and sign-off steps.
     - That configuration's whole sign-off run, if the attempt is made.
     - Not needed. The routed database closed, so no second layout was
       made.
   * - G4
     - Rerouting the pin access of every swapped cell would tear up much of
       the block, where the one overflow edge already lies.
     - medium
     - Swapped cells keep their wires. Only nets of resized, added or moved
       cells are routed again, and the record gives the nets rerouted.
     - The grade's run record (nets rerouted, overflow) and the frozen
       figures of its sign-off.
     - Pass. 561 swapped gates kept their wires. The router took up the 19
       nets of the 8 sized cells, and sign-off counts 7 nets rerouted. No
       new overflow edge.
   * - G5
     - CI is at about 26 minutes, and the grade's stage, proof, early run
       and own checks would take it past 35.
     - low
     - The grade's bench and early runs join the lanes where they fit, and
       each step's time is recorded.
     - The CI log with step times.
     - Pass. CI ran 22 steps in 24 minutes 20 seconds (simulation lane
       1,460 s, build lane 1,378 s), each step's time in the run record.
   * - R1
     - The bounds on resized cells and the SLVT figures were counted on the
       103 endpoints that fail at sign-off's extraction, while the swaps work
       on every endpoint under 5 ps on the layout's own extraction, which
       reads lower. The bound of 1,000 had no derivation for that set.
     - medium
     - The plan counts the paths under the margin on the layout's
       extraction (352 endpoints, 1,537 LVT gates) and derives the bound on
       resized cells (1,600) and the SLVT share (8.0% at most) from them.
     - The analysis tables in the grade's run record, the goal
       ``cells_resized`` of the grade's sign-off.
     - Pass. 569 cells resized (561 swaps, 8 sizes) against the bound of
       1,600; SLVT 7.2%.
   * - R2
     - The 47 registers of the plan are the failing paths' launch
       registers. Hold is checked at the capture pins, of which there are at
       least 103, so the bound on added cells was counted on the wrong set.
     - medium
     - The analysis times hold at FF at every capture pin of the paths under
       the margin (least 25.8 ps) and the bound on added cells is derived
       from them.
     - The analysis tables in the grade's run record, the goal
       ``cells_added``.
     - Pass. No hold buffer was needed: hold at FF stayed +5.0 ps at
       sign-off, and 0 cells were added against the bound of 100.
   * - R3
     - A hold buffer at a capture pin that the swaps have just closed for
       setup sits on the long path too, so setup reopens there, or the
       repair refuses the buffer and hold misses.
     - high
     - The hold repair may not take setup below its margin, setup is timed
       again after it, and CI's slack gate fails a negative result. Hold is
       also timed at once after the swaps, so that a repair runs only where
       hold fell under the margin.
     - The grade's final report and CI's slack gate, the grade's whole
       sign-off run.
     - Pass. The hold repair was not needed. Setup after the final routing
       was +5.0 ps on the layout's extraction and +6.3 ps at sign-off.
   * - R4
     - A swap speeds up every short path through its gate, also at
       endpoints outside the failing set, and three swaps on one path may
       take about 9 ps of hold at FF.
     - medium
     - Hold at FF is timed on the whole block right after the swaps, before
       any other step. A hold repair to 5 ps follows only if it is needed.
     - The grade's run record (hold before and after the swaps).
     - Pass. Hold at FF read +5.37 ps on the layout's extraction before and
       after the swaps, and +5.0 ps at sign-off, as in release 1.1.
   * - R5
     - The grade's locked limits hold no frozen table and none of the plan's
       goals, so sign-off would check neither.
     - medium
     - None needed. The grade's sign-off configuration includes the locked
       limits and adds the frozen table (release 1.1's final DEF, keeping
       ports, logic, placement, clock tree, pins, pin order and outline) and
       the three goals, which the project may add and never loosen.
     - The frozen and goals checks of the grade's whole sign-off run.
     - Pass. The grade's frozen check passed all 7 items and its goals all
       8.
   * - R6
     - A cell sized up in dense logic may push a neighbour aside, against
       the bound of no cell moved, and the full adder has one size only, so
       an all-SLVT carry chain cannot be sized.
     - medium
     - Every move is counted by the stage and bounded by the goal
       ``cells_moved``. The plan states that a carry chain can be swapped
       but not sized, and that sizing is for the hole counters' gates.
     - The stage's count of moved cells and the frozen placement check.
     - Pass. The stage counted 0 cells moved, and the frozen placement
       check passed.
   * - R7
     - Two swaps close the worst path at sign-off but not on the layout's
       extraction, the hole counters read above the margin at sign-off, the
       offset between the extractions was taken from one path, and the
       leakage was given for a count other than the table's.
     - low
     - The plan gives three swaps, the offset by group (1 to 10 ps, 23 ps
       on the hole counters' 25-gate path), and leakage for each swap.
     - The specification's plan of the grade.
     - Pass. Figures corrected.
   * - R8
     - The repairs run on the layout's view, in which ``scan_en`` is timed,
       so its tree might take swaps and buffers that sign-off never needs.
     - low
     - None needed. The layout's functional view cuts the setup paths from
       ``scan_en`` (it changes only between shift and capture), and the
       grade's sign-off times shift at every corner.
     - The shift mode of the grade's sign-off.
     - Pass. No swap or buffer went on the ``scan_en`` tree; shift passed at
       every corner (setup +2.19 ns, hold +5.0 ps at FF).
   * - R9
     - The plan's table had no SRAM paths, although the write budget falls
       from 543 to 510 ps and a swap in an SRAM's fan-in shortens its hold.
     - medium
     - The analysis times SRAM reads and writes at every corner (estimates)
       and the plan gives their margins. Hold at FF is timed on the whole
       block after the swaps, SRAM inputs included.
     - The analysis tables in the grade's run record, the grade's sign-off.
     - Pass. SRAM writes kept +57.5 ps of setup at SS and +22.7 ps of hold
       at FF before the grade (estimates); the grade's sign-off passed hold
       at FF at +5.0 ps over the whole block.
   * - R10
     - The second attempt was one attempt, with its limits and macro places
       left unclear and its cell count unestimated.
     - low
     - The plan states that a second layout would take the grade's locked
       limits, the block's floorplan script for the macro places, room for
       its cells (97,669 synthesized, 160,000 allowed), and that a miss
       after three attempts stays listed with its best figure.
     - The specification's plan of the grade.
     - Pass. Text corrected.


ECO 2 review (release 1.3)
==========================

ECO 2 adds spare cells and moves the first cells of long port wires to their
pins on release 1.1's routed database (dalhousie-dhf specification, section
Spare cells and port buffers, release 1.3). Rows S1 to S5 were found in the
plan before the work began, and rows T1 onwards by a reading of the plan in
the specification against the requirements by a reader who had no part in
it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - S1
     - A spare flop with its clock pin tied is a register that no clock
       reaches. The timer reports it unclocked and its pins unconstrained,
       so sign-off's ``constrained`` check and CI's early run fail.
     - high
     - Each spare flop's clock goes to the nearest ungated ``clk`` leaf, as
       ECO 1 joined its flops. D, SI and SE stay tied. The added sink load
       and the skew to the neighbour on the leaf are reported, and the
       frozen check's ``except`` covers the new sinks, so ``clock_tree``
       stays kept.
     - ``constrained`` in release 1.3's whole sign-off run, ``--early`` on
       release 1.3 in CI, the floorplan check's spare rule.
     - Pass. ``constrained`` passed in release 1.3's whole run (19 of 19) and in CI's early run; 58 spare flops on 46 leaves, skew to the neighbour at most 5.68 ps.
   * - S2
     - The ``scan_en`` settling check expects every scan flop's enable in
       ``scan_en``'s fan-out and stops when one is not, so it fails on the
       spare flops, whose enable is tied.
     - medium
     - The check leaves ``spare_*`` flops out by name, and fails if a
       spare's enable is not on a tie cell's net or a flop that is not a
       spare lacks ``scan_en``.
     - Own checks on release 1.3's layout. Seen to fail on a spare with SE
       on ``scan_en`` and on a flop of the chains renamed off them.
     - Pass. 58 spare flops left out by name, every other SE reached from ``scan_en``.
   * - S3
     - A pin wire bound in fF or um misses the wire's resistance. An M3 wire
       reaches the RC of ``cam_a_data[153]``'s M4 wire at about 11 fF, passes
       a bound of 15 fF and keeps the same gap.
     - medium
     - The bound is on the wire's delay from the extraction's resistances and
       capacitances (13.0 ps x 5 / 5.46, 11.9 ps), with capacitance and
       length reported beside it. The Liberty read-back at SS and FF stays
       the acceptance test.
     - Own pin wire check on release 1.3, ``make eco2-views``.
     - Pass. Largest pin wire 9.33 ps on sign-off's SS extraction against 11.9 ps; the views' Liberty read-back passed at SS and FF (within 2.44 ps).
   * - S4
     - A pitch that puts every cell within L of a cluster lets a fix that
       puts a spare between a driver and its load add 2L of wire, and on a
       square grid the worst distance is the pitch.
     - medium
     - Every standard cell lies within L/2 (38 um) of a cluster's centre.
       The pitch is 32 um, and clusters are added where a cell lies beyond
       34 um of every place.
     - Own spare check on release 1.3's layout (largest distance against
       38 um). Seen to fail with one cluster removed (70 cells beyond 38 um).
     - Pass. Every standard cell at most 36.40 um from a spare of every kind.
   * - S5
     - Freeing a site at a pin by moving neighbours can move a south port
       register, a clock buffer or a hold cell, which fails the frozen
       ``clock_tree`` keep or changes the port registers' skew.
     - medium
     - Only the port's first cell moves, into free sites, with every other
       cell locked. Registers, clock gates, cells on clock nets, taps and
       do-not-touch cells never move, and a port whose cell could not move
       would be listed with its figure.
     - ``frozen`` and ``clocks`` in release 1.3's sign-off run, the moved
       cells with their reasons in the stage's report.
     - Pass. ``frozen`` and ``clocks`` passed; the 135 moved cells are the listed ports' first cells; port skew 12.2 ps (release 1.1: 12.1 ps).
   * - T1
     - Once the port cells move, the register or gate behind each eye output
       drives up to 124 um of wire. The plan repaired only paths under the
       setup and hold margins, so the 90 pins over their slew limit that the
       stage's extraction showed before repair would fail ``electrical``.
       The repair also padded 40 endpoints of release 1.1 whose hold was
       already above 5 ps, outside the plan's count.
     - medium
     - The plan now orders the repair: slew, capacitance and fanout limits
       on the rerouted nets first, then setup and hold below release 1.1's
       margins, with the padding named. The cells added bound (1,488) holds
       the 70 repair buffers beside the 1,218 spares.
     - ``electrical`` and ``goals`` in release 1.3's sign-off run, the
       stage's repair lines.
     - Pass. ``electrical`` passed; 30 slew and 40 hold buffers, 1,288 cells added of 1,488.
   * - T2
     - The 58 spare flops hang on 46 ``clk`` leaves, some of which clock
       camera and eye port registers, and the router takes up and routes
       those leaves again. The stage reports only each spare's skew to one
       neighbour, so a shift of release 1.1's own sinks on those leaves, and
       its cost to hold at FF, is not measured.
     - medium
     - No change to the stage. Sign-off's port skew and hold at FF on
       release 1.3 are compared with release 1.1's in the run record.
     - ``clocks`` and hold at FF in both modes in release 1.3's sign-off
       run.
     - Port skew 12.2 ps (12.1 ps), hold at FF +9.4 ps (+5.0 ps); sink-by-sink shift not measured, listed.
   * - T3
     - The reach was measured to a cluster's centre, but 15 of 17 kinds have
       one spare a cluster, and legalization moved a spare flop 4.7 um from
       its place. A cell 37.9 um from a centre could lie 43 um from the only
       SDFHx1 near it.
     - low
     - The spare check measures every standard cell against the nearest
       spare of each kind.
     - Own spare check. Seen to fail with one spare flop moved 60 um (565
       cells beyond 38 um).
     - Pass (36.40 um).
   * - T4
     - The spare flops are all on ``clk``. A fix in the ``cfg_clk`` front end
       of the register port would have to move one to a ``cfg_clk`` leaf,
       which changes the clock tree and needs a crossing entry.
     - low
     - None in this release. The specification states it, and the
       integration notes list it.
     - Reading.
     - Open, listed.
   * - T5
     - Each cluster has only a tie to 0, so a spare used with an input held
       at 1 needs a constant 1.
     - low
     - A spare inverter on the tie gives the 1, as the specification now
       says.
     - Reading.
     - Stated in the specification.
   * - T6
     - A spare flop joined to a scan chain in metal lengthens the chain and,
       between flops of other leaves, leaves shift hold at FF untimed.
     - low
     - The specification says to join it beside its neighbour on the same
       leaf and to renew the chain report, the flush and shift hold at FF
       with the fix.
     - The fix's own checks, when one is made.
     - Stated in the specification.
   * - T7
     - The goals count the moved cells but not which ones, so a skipped port
       and another moved cell would pass.
     - low
     - A check in ``make eco2-checks`` requires the moved cells to be exactly
       the first cells of the listed ports.
     - Own check, seen to fail on one extra moved cell.
     - Pass (135 of 135).
   * - T8
     - Some figures disagreed: 1.4 against 1.8 ps between the extractions,
       129 um as a distance where it is a routed length, and a share whose
       count was not named.
     - low
     - Corrected in the specification and the make settings.
     - Reading.
     - Corrected.


ECO 3 review (release 1.4)
==========================

ECO 3 makes TILES_OUT read-and-clear, adds WRAPPED at bit 16 and changes the
ID, in metal on release 1.3's spares (dalhousie-dhf specification, sections
Tile counter and Metal-only fix, release 1.4). Rows M1 to M9 were found in the
plan before the work began, and rows N1 onwards by a reading of the plan, the
specification and the requirements by a reader who had no part in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - M1
     - A clear by a separate write loses the tiles counted between the read
       and the clear, about one frame end in five, and a write replayed after
       a configuration reset clears again.
     - high
     - One access reads and clears, the clear first. The interface states
       that a returned value is lost when a configuration reset cuts off the
       write's acknowledge.
     - Top testbench run ``tiles_clear``: values returned plus the last
       count equal the tiles that left, on RTL and netlists.
     - Pass. 30 writes, 3 met a count in their own cycle; four bad RTL
       copies fail the run. In the whole run of ``runs/011`` sign-off's
       bench (12 runs) and gate simulation (24 of 24) pass.
   * - M2
     - A bound on nets rerouted fails, because sign-off counts the
       neighbours that the router moves.
     - high
     - Nets rerouted is a goal without a bound, beside the stage's count of
       nets taken up; cells added, removed, moved and resized stay at 0.
     - ``goals`` and ``frozen`` in release 1.4's sign-off.
     - Pass. 40 nets taken up, 45 rerouted by sign-off's count, 0 cells
       changed; ``goals`` (9 of 9) and ``frozen`` (6 of 6) pass in the whole
       run of ``runs/011``.
   * - M3
     - CI cannot stay near 30 minutes with ECO 3's bench added.
     - high
     - The top bench runs of releases 1.0 and 1.1 leave CI, with a check on
       their unlocked inputs (row N10), and CI runs in four lanes.
     - CI dry run on an idle machine, each step timed.
     - CI dry run of commit dff4e3f: 32 minutes, 30 of 32 steps; the two failed steps' make variable fixed since. The dry run of commit 78c80fa (five lanes, ECO 3's bench out under the same guard) passed 31 of 31 steps in 25 minutes (``runs/011``).
   * - M4
     - A test that writes only in the cycle of a tile's last beat passes an
       RTL in which the clear simply wins.
     - medium
     - The top run writes at many phases and holds the last beat so that its
       count falls before, in and after the write's cycle; the unit bench
       writes in the wrap's cycle and the one before.
     - Top run ``tiles_clear``, register unit testbench.
     - Pass. A count-wins copy fails both.
   * - M5
     - A wrap flag in STATUS and the count in TILES_OUT need two reads, and a
       wrap between them gives a whole-turn error.
     - medium
     - WRAPPED is TILES_OUT bit 16, read and cleared with the count.
     - Register unit testbench across the wrap.
     - Pass.
   * - M6
     - The floorplan check fails any ``spare_*`` flop on a chain, so it fails
       release 1.4 if only the spare and ``scan_en`` checks learn the used
       spares.
     - medium
     - All three checks read one list, ``eco3/used_spares.csv``, generated
       from the connection table.
     - Own checks on release 1.4's layout.
     - Pass. The floorplan, spare and ``scan_en`` checks passed on release 1.4 in the clean clones' ``make signoff`` of ``runs/010`` and ``runs/011`` with the list of 17 used spares, and each failed on bad lists.
   * - M7
     - "Each used input off its tie" fails the inverter that gives a
       constant 1.
     - low
     - Constant-1 inverters are a use of their own in the list.
     - Spare check on release 1.4.
     - Pass. ``spare_c12_inv0`` is listed as ``constant_one`` and passes with its input on the tie.
   * - M8
     - Using a spare of cluster 0 leaves cells by the south-west corner about
       65 um from the next spare of that kind, so release 1.3's 38 um reach
       check would fail.
     - low
     - Reach over the unused spares is reported as a figure, with the cells
       that lost a kind listed, and is no longer a bound.
     - Spare check on release 1.4.
     - Reported: 1,172 cells beyond 38 um of an unused AND2 or AOI21, farthest 46.47 um; the check passes.
   * - M9
     - The used SDFHx1 lengthens its chain and flips its polarity while the
       documents keep the old length.
     - low
     - The stage writes the chain report with the flop on its chain; the
       flush, the interface's scan table and the integration notes give the
       new length and polarity.
     - Scan flush through all 16 chains on release 1.4.
     - Pass. Chain 3 has 1,631 flops and inverts end to end; the flush passed through all 16 chains.
   * - N1
     - The build lane, not the simulation lane, sets CI's time, and ECO 3
       adds to it.
     - high
     - CI runs four lanes: layouts, simulations, proofs and early runs, own
       checks. Each step that needs a layout waits for it, and release 1.4
       is built before the grade so that its proofs overlap the grade's
       build.
     - CI dry run, each lane's end time.
     - The build lane ended at about 21 minutes and the whole CI at 32 minutes (``runs/010``); with the build lane started at once and five lanes, 17 and 25 minutes (``runs/011``).
   * - N2
     - Only the equivalence proofs can see WRAPPED on a netlist, since no top
       run reaches a wrap, and the plan left the flop's match and polarity
       open.
     - medium
     - The spare flop holds WRAPPED in the reference's polarity, with no
       rename or exception. The routed proof was seen to fail on a netlist
       whose WRAPPED is set from bit 15's output in place of the count into
       it.
     - ``equiv`` in release 1.4's run, ``make eco3-equiv``.
     - Pass in the trial and in the whole run of ``runs/011`` (``equiv`` 6
       of 6); the faulty netlist gave no proof (exit 2).
   * - N3
     - A proof that strips every ``spare_*`` cell would strip the fix.
     - medium
     - The proofs take out only the unused spares, by the list of used ones,
       and the points of release 1.4 against release 1.3 must be exactly the
       35 of ``eco3/points.txt``.
     - ``make eco3-equiv-routed``, ``make eco3-points``.
     - Pass. EQUIVALENT; 35 points, exactly the expected ones; the points
       check fails on a list without one of them.
   * - N4
     - Chains of spares over several clusters can miss setup.
     - medium
     - The fix reuses release 1.3's decode halves and the count into bit 15,
       keeps its gates in clusters 10 to 13, and splits shared nets only where
       the changed bits need it. A first trial that gated all read data through
       the new decode missed by 160 ps and was replaced.
     - ``make eco3-timing``, sign-off's ``slack``.
     - Pass. The changed groups keep 36.8 ps or more at SS on the layout
       flow's extraction, and sign-off's ``slack`` passes with +20.6 ps at SS
       in the whole run of ``runs/011``.
   * - N5
     - The incremental router may move clock wiring, and no cell is allowed
       to mend a skew shift.
     - medium
     - No clock net loses or gains a pin, so none is taken up. Slack and port
       skew are judged in the whole run.
     - Sign-off's ``slack`` and ``clocks`` of release 1.4.
     - Pass. In the whole run of ``runs/011``, ``slack`` (+20.6 ps setup, +9.4 ps hold) and ``clocks`` (13 of 13) pass; the port registers of ``clk`` lie within 10.5 ps of their mean arrival at SS, as release 1.3's.
   * - N6
     - A cover point on the write's core cycle cannot see that cycle on a
       netlist.
     - medium
     - The bench derives the core edge of each access from the ports with
       constants taken from the RTL's synchronizers, and checks them on every
       exact access.
     - Top run on RTL and in sign-off's gate simulation.
     - Pass on both.
   * - N7
     - One write at each frame end gives a frame's tiles exactly only within
       one tile interval after the frame's last tile.
     - medium
     - The interface gives that window and states that the values always add
       up to the tiles that left.
     - Interface, Where requests meet.
     - Stated.
   * - N8
     - Rerouting near the south-west may lengthen camera A pin wires.
     - low
     - The pin wire check runs on release 1.4.
     - ``make eco3-checks``.
     - Pass. 9.60 ps largest, on the layout flow's extraction.
   * - N9
     - The link after the spare flop may cross to another leaf and lose
       shift hold at FF.
     - low
     - The flop joins chain 3 between two flops on its own leaf.
     - ``make eco3-timing`` (group ``wrapped`` and the neighbours).
     - Pass. 41.0 ps of hold at FF in the shift mode.
   * - N10
     - The lock does not hold every input of the bench runs that leave CI.
     - low
     - ``ci-dropped-inputs`` fails when the description, the sign-off
       configurations, the SRAM and clock gate models or ECO 1's make file
       change.
     - CI.
     - Seen to fail on a changed ``design.json``. Since ECO 3's bench left
       CI too, the list also holds ECO 3's configuration and make file, as
       they passed in the whole run of ``runs/011``.


Speed grade review (release 1.5)
================================

Release 1.5 is the 1.55 GHz grade of release 1.4, made by swaps between Vt
twins alone on release 1.4's routed database (dalhousie-dhf specification,
section Speed grade, release 1.5). Rows V1 to V9 were found in the plan before
the work began, and rows W1 to W8 by a reading of the plan, the specification
and the requirements by a reader who had no part in the plan. The stage has
not run yet, so a row whose run needs release 1.5's layout stays open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - V1
     - The hole counters' 25-gate path (``u_hole_count.sum_eye`` to
       ``holes_0[18]``) is SLVT already, as ECO 1 built it. At 645 ps the
       layout flow's extraction puts it at -9.8 ps (``holes_0[24]`` at
       -4.9 ps, ``holes_0[23]`` at -3.0 ps), and sign-off's at +8.8 ps.
       Release 1.2 closed it only by sizing six gates, which a grade of swaps
       alone may not do. CI's slack gate reads the flow's extraction, so CI
       could not pass with nothing pending.
     - high
     - The swaps are chosen on sign-off's parasitics of release 1.4, which
       hold exactly for release 1.5 because no wire changes, and are written
       to a committed, generated list that the stage applies. CI's gate keeps
       the flow's extraction. An endpoint negative there and not on
       sign-off's parasitics stands in ``signoff/pending`` under a project
       key with both figures. Release 1.5 is done only with no sign-off check
       pending.
     - Release 1.5's sign-off ``slack``, and the stage's timing on both
       extractions in its run record.
     - Swaps chosen on sign-off's parasitics with a 12 ps setup margin. Three
       hole-counter endpoints negative only on the flow's extraction are to
       stand as project rows with both figures. Open until the stage and
       sign-off run.
   * - V2
     - CI already takes more than 30 minutes before release 1.5 adds a step.
       The dry run of ``runs/010`` ended at 32 minutes with ``eco3-early``
       failing in 0 s, and that step's audit alone took 692 s once fixed, so
       the longest lane comes to about 43 minutes. Dropping release 1.2's
       steps saves about 211 s, and the grade stage's sizing branch runs only
       in release 1.2's steps.
     - high
     - CI is timed on an idle machine and trimmed before release 1.5's steps
       join it. ECO 3's bench patch is locked now, so duplicate early runs
       may leave, and long steps move lanes. Release 1.5's steps must keep CI
       near 30 minutes. A step of release 1.2 leaves CI only where release
       1.5's steps run the same scripts and branches.
     - CI dry runs before and after release 1.5's steps join, each step
       timed.
     - CI restructured (the build lane starts at once, five lanes,
       ``eco3-bench`` leaves). Release 1.5's steps are not yet in CI. Open.
   * - V3
     - ECO 3's mask comparison pairs cells by master and place, so a correct
       swap (``FAx1_ASAP7_75t_L`` to ``_SL``) is reported as a moved cell,
       and the implant layers 97/0 and 98/0 as changed base layers. The check
       fails on exactly the result that release 1.5 wants.
     - medium
     - Cells are paired by instance name, origin and orientation, a master
       may change only to its Vt twin, implant differences are accepted only
       inside swapped cells, and every other layer must be identical. The
       comparison must be seen to fail on one resized cell and on one moved
       wire, and must still pass releases 1.3 against 1.4.
     - Mask comparison of releases 1.4 and 1.5 (``make grade2-masks``).
     - The comparison's Vt-swap mode pairs by instance name and checks the
       swap list. Its self-test passes 14 of 14 cases on a cut of release 1.4
       (``make grade2-masks-selftest``). The full comparison of 1.4 and 1.5
       waits for the stage.
   * - V4
     - Adding RVT to the Vt list of the shared flow configuration appends
       RVT Liberty, LEF, GDS, fill and decap to every release's flow.
       Release 1.0's repair and fill then get new choices, its final DEF may
       change, and every stage after it stops on its start checksum.
     - medium
     - RVT, if a hold fix needs it, joins only release 1.5's stage and views,
       on their own command lines. Every earlier release's final DEF checksum
       is still checked.
     - Final DEF checksums of all releases in ``make signoff`` and CI.
     - No RVT cell needed (hold took no swap back), so no library joins any
       command line.
   * - V5
     - ECO 3's used spares are do-not-touch in release 1.4's database, and
       the spare check fails any spare whose master differs from the spare
       plan, so a grade that swaps them fails its own check.
     - low
     - Every spare, used or not, keeps its master.
     - Spare check on release 1.5's layout.
     - The stage and the chooser refuse every spare. The spare check on
       release 1.5 waits for the stage.
   * - V6
     - Without ``patience = 6`` the timing audit of release 1.5's sign-off
       configuration would meet the same 60-minute time-out as release 1.4's
       run of ``runs/010``.
     - low
     - The configuration sets ``patience = 6``.
     - Release 1.5's whole sign-off run.
     - ``patience = 6`` is set in ``signoff/dhf_1g55_eco3.toml``.
   * - V7
     - Reusing release 1.2's grade script changes release 1.2's stage inputs,
       and only its start checksum is checked, so its final DEF (5bac38a9)
       could drift unseen.
     - low
     - Release 1.2's stage stays as it is. A script shared with it must
       leave its final DEF at 5bac38a9, checked.
     - Final DEF checksums in ``make signoff``.
     - Release 1.2's stage files are untouched, and release 1.5 has its own
       scripts.
   * - V8
     - The stage's stop on any change other than a twin swap is never shown
       to fire.
     - low
     - The stop is seen to fire once, on a swap list that resizes one cell.
     - Stage test in the run record.
     - The stage's stop was seen to fire on a list that resizes one cell, in
       a timing-session trial with the stage's own procedures ("3 differences
       from release 1.4 beside the 637 listed swaps, so the stage stops"),
       and the stage script refused that row before any swap.
   * - V9
     - Release 1.2 sized the port buffer of ``cam_b_valid`` (``HB1xp67``,
       whose SLVT twin the flow's don't-use list refuses) to reach +3.15 ps,
       which a grade of swaps alone cannot do.
     - low
     - The analysis gives that port path as it stands in release 1.4. A path
       that swaps cannot close is listed with its figure and cause.
     - dalhousie-dhf specification, section Speed grade, release 1.5 (Camera
       B's valid input), and the run record.
     - ``cam_b_valid`` meets by +7.08 ps on sign-off's parasitics by estimate
       after five swaps. Its port buffer ``HB1xp67`` stays LVT (twin refused
       by the don't-use list).
   * - W1
     - The slack gates of the earlier stages (``grade-slack``,
       ``eco3-slack``, ``layout-slack``) read only the worst setup slack and
       TNS of the layout flow's final report. That report holds the
       functional mode only, reads one SPEF for every corner (its FF hold is
       about 6 ps off) and lists no endpoint, and the gates pass whenever
       ``tb/pending`` holds one blanket slack row. A gate of that kind passes
       a swap that takes hold at FF negative in either mode, cannot check the
       project rows of V1, and could let the hole counters through only by
       the blanket row, which hides every other negative endpoint and puts
       sign-off's ``slack`` in pending.
     - medium
     - Release 1.5 has a gate of its own. It reads the stage's endpoint
       reports of setup and hold in both modes at SS, TT and FF, with one
       SPEF read for each corner. It fails on a negative endpoint that
       ``signoff/pending`` does not name with its figure, and on a named one
       whose figure is off. No blanket row is used.
     - ``make grade2-slack`` on the stage's timing, and CI.
     - The slack gate reads every endpoint of setup and hold in both modes at
       SS, TT and FF, and fails on an unlisted one or on a row whose figure
       is off by over 1 ps (``scripts/grade2_slack.py``, seen to fail on a
       missing row, on a negative sign-off figure and on a missing pending
       file).
   * - W2
     - The analysis needs sign-off's parasitics of release 1.4, which take a
       sign-off run, while release 1.4's whole sign-off run goes on with room
       beside it for short timing runs of four threads only. In ``runs/009``
       two sign-off lanes of three jobs each peaked at 46.4 GB of the
       machine's 47 GB. One timing session of this block with SPEF peaks at
       about 0.9 to 2.3 GB, and a parasitics run needs more. Started during
       the lanes' heaviest checks, either can push a sign-off tool into the
       out-of-memory killer, and four more threads can push the functional
       timing audit at SS past its time-out again (over 60 minutes in
       ``runs/010``). Either way the run that decides release 1.4 is lost.
     - medium
     - No sign-off run starts while release 1.4's whole run goes on. The SS,
       TT and FF SPEF files are read from that run's own parasitics folder,
       and the timing sessions run one at a time, only while the machine log
       shows several GB free.
     - Memory log of release 1.4's whole sign-off run (run record 011).
     - No sign-off run was started during the whole run. The parasitics were
       read from that run's own folder, and timing ran one four-thread
       session at a time. Memory logged.
   * - W3
     - No setup margin is set for choosing swaps on sign-off's parasitics.
       The flow's extraction reads 1 to 10 ps lower on most groups (4.6 ps at
       the pull dividers' median), so every endpoint that the swaps leave
       between 0 and about +5 ps on sign-off's parasitics is negative in CI.
       In release 1.1 at 645 ps, 116 endpoints already lay at 0 to 5 ps
       beside the 103 that failed. That means one to several hundred project
       rows, each with both figures, and a later metal-only fix shared by
       both grades could worsen any listed endpoint and still pass CI.
     - medium
     - The margin on sign-off's parasitics covers the offset between the two
       extractions wherever a gate is left to swap. Rows are kept only for
       paths that swaps cannot close (V1's three), each with a figure that
       the gate enforces (W1).
     - The analysis's comparison of margins (run A6), ``make grade2-slack``.
     - Margin 12 ps (8, 10 and 12 ps compared in the analysis).
   * - W4
     - A swap changes no logic, so release 1.5 reads ID 0x000DF207 as
       release 1.4 does, and a later metal-only fix shared by both grades
       cannot separate them either. The integration notes are to say how
       software and test tell the grades apart, but the block offers no way.
       The interface (dalhousie-dhf interface, opening and ID row) still
       names release 1.2 as the 1.55 GHz grade and 0x000DF2 as release 1.4.
       Software that sets the core clock or frame timing from ID would run a
       1.55 GHz part as a 1.475 GHz one, and a verifier working from the
       interface would find release 1.5 wrong.
     - medium
     - The specification states that ID reads 0x000DF207 in both releases
       and that the grade is told apart outside the block (for example the
       SoC's part identification, or the mask set at test). The interface's
       grades paragraph and ID row, and the integration notes, say the same.
     - dalhousie-dhf specification, section Speed grade, release 1.5
       (Identification). Interface and integration notes of release 1.5.
     - Documented in the specification section. Interface and integration
       notes follow when release 1.5 is made.
   * - W5
     - The RVT fallback for hold fails where the plan does not look. The own
       checks simulate netlists with cell models built for LVT and SLVT
       only, so a netlist with RVT cells does not elaborate and the scan
       flush and four-state run fail, and adding RVT there changes a file
       that every release's checks share. The routed proof's Liberty list has
       no RVT. The RVT cells of 18 kinds (AO21x1, AO21x2, OAI21x1, AOI21x1,
       OA222x2, AO222x2 and BUFx10 among them) carry M1 pin texts that differ
       from their LVT twins', so the rule that every other layer stays
       identical fails on an RVT swap of any of them. The specification's
       Cells section names only LVT and SLVT.
     - medium
     - RVT stays out, and hold is mended only by taking swaps back to LVT.
       Should RVT ever be needed, the check models, the proof and sign-off
       libraries, the mask rule and the Cells section take it first.
     - The swap list (no RVT row), ``make grade2-swaps``.
     - RVT not used.
   * - W6
     - A mask comparison that only bounds where differences may lie passes a
       release 1.5 GDS identical to release 1.4's, or one with half the
       swaps, as a stale GDS or a wrong input would give. Nothing else in CI
       holds the GDS to the database, because sign-off's decks run only in
       ``make signoff``.
     - low
     - The comparison takes the committed swap list. The instances whose
       master changed must be exactly that list with the listed twins, and
       the implant differences must match those cells.
     - ``make grade2-masks-selftest``, ``make grade2-masks`` on release 1.5.
     - The mask check's swap list must match exactly (self-test cases with a
       short list and with no swaps fail).
   * - W7
     - The stage's stop and the mask rule both accept a twin swap of a
       register, latch, clock gate, clock-tree buffer, tie, tap, fill or
       decap. Sign-off's ``logic`` allows sizes and the grade's
       ``placement`` leaves fill and decap out, so only spares are caught
       (V5). A row taking ``SDFHx1_ASAP7_75t_L`` to ``_SL``, for example,
       shortens clock-to-Q on the shift paths from Q to SI, which have the
       least hold at FF (+9.4 ps worst), and no check fails.
     - low
     - The stage refuses a listed instance that is sequential, a clock gate,
       on a clock net, physical-only or a tie.
     - The stage's row check, with trials in the run record.
     - The stage refuses registers, latches, clock gates, clock-tree cells,
       taps, ties, fill, decap and spares (trial with rows of each refused).
   * - W8
     - No hold margin is set for taking swaps back or for the analysis. The
       timers disagree on hold by several ps (worst -3.7 ps in the layout
       flow against sign-off's -1.3 ps on one layout, and a camera input
       repaired with a 5 ps margin still missed hold at FF by 0.7 ps in
       sign-off), and the layout flow's final report reads FF hold about
       6 ps off. A swap set judged at 0 ps can
       miss sign-off's hold at FF.
     - low
     - Hold at FF of at least 5 ps in both modes on sign-off's parasitics,
       release 1.2's margin, for the choice and the analysis.
     - ``make grade2-swaps`` (hold at FF in both modes).
     - Hold margin 5 ps at FF on sign-off's parasitics in the chooser, both
       modes.


ECO 4 review (releases 1.4.1 and 1.2.1)
=======================================

ECO 4 makes a BG_TABLE write saturate on the field alone, in metal on both
releases in production (dalhousie-dhf specification, section BG_TABLE fix,
releases 1.4.1 and 1.2.1). Rows X1 to X8 were found before the stages ran and
while the bench was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Outcome
   * - X1
     - Release 1.2, the 1.55 GHz product, has no spares, so a fix that needs
       a gate could not be made in metal there, and the grade would keep the
       fault.
     - high
     - The fix needs no gate: the saturation term is moved to an existing
       net (the field register of bit 6), so one connection table serves
       both releases.
     - ``make grade-eco4``, the stage's cell count, sign-off's ``frozen``
       and ``goals``.
     - Both stages change no cell. Frozen passes on both.
   * - X2
     - The AND of bits 31:6 might also feed logic other than the table
       entry, which the move would then change.
     - high
     - The buffer that is moved drives only the eleven gates of the entry
       bits, and the routed netlists are proved against the patched RTL's
       synthesis.
     - ``make eco4-equiv``, ``make grade-eco4-equiv``, sign-off's
       ``equiv`` and ``gatesim``.
     - Both routed netlists EQUIVALENT to their reference netlists.
   * - X3
     - The new bench run could pass on the faulty RTL, since the first tile
       after the writes differs in only 7 pixels on release 1.4's stack.
     - medium
     - Every write is read back against ``min(field, 64)`` before the tiles,
       and the run must fail on both unfixed stacks.
     - ``make eco4-bench-unfixed`` in CI, and the register unit testbench,
       whose model now also saturates on the field alone.
     - Both unfixed stacks fail: 30 of 33 writes read 64. The unit testbench
       fails on release 1.4's RTL and passes on release 1.4.1's.
   * - X4
     - The ID does not change, so software cannot tell a release with the
       fix from one without it.
     - medium
     - The integration notes give a check by a write of 0x80 and a read
       back, and the interface tells drivers for older releases to write
       bits 31:7 as 0.
     - Interface, Registers; integration notes.
     - Documented.
   * - X5
     - The AND tree left in place (seven gates, one with its output open)
       could fail an electrical or structure check.
     - low
     - A gate with an open output is legal; the dead gates keep their inputs
       on the field registers.
     - Sign-off's ``structure``, ``electrical`` and ``lvs``.
     - Structure passes on both; the whole run decides the rest.
   * - X6
     - The field register of bit 6 gains a load, and its output also feeds
       the next scan flop's scan input, so shift hold could drop.
     - low
     - None needed: the load is one buffer input.
     - ``make eco4-timing``.
     - Shift hold of the neighbour at FF unchanged (24.36 and 24.42 ps).
   * - X7
     - The chained run of release 1.4.1 uses 62 of the bench's 64 tile-plan
       slots, so another chained test that plans tiles stops.
     - low
     - None now; a later test needs a run of its own or a larger plan.
     - The bench's own check ("no room in the tile plan").
     - Open, listed.
   * - X8
     - The table is written only with the block idle, BG_SHIFT only at 0 and
       with one seed, so a fault that shows only in the settings window or
       at other shifts is not seen by the new run.
     - low
     - None in this fix; the block's own runs cover mid-traffic writes with
       fields below 80 and upper bits 0.
     - Top testbench runs ``reg_writes`` and ``bg_fields``.
     - Open, listed.
