Sign-off on the frozen outline
==============================

Two whole sign-off runs, both with six jobs and ``--record``, on layouts of
the frozen outline (die 314.874 x 224.91 um, core 309.258 x 220.59 um; see
the specification's floorplan section). Between ``runs/004`` and the first of
them the design gained:

* hold repair in the shift mode as well as the functional one, which the
  flow now loads as a second mode after the tree and at global route;
* scan input budgets taken against the clock of the flop that each scan input
  drives, and the lockup latch's passage bounded by the core period;
* the SRAM grid's M8 straps kept to 0.544 um, which removed the M6.W.2 and
  V7.M7.EN.1 markers at the SRAM pin edges;
* the outline frozen from the netlist of RTL freeze (56.0% starting
  utilization, 1.4000:1);
* a placement density of 0.55 in place of 0.65;
* the merge's front-end idle flag reset to 1, for the STATUS read held
  through a core reset that the testbench showed returning 0;
* the routed netlist proved equal to the RTL in CI, and the hand-off views.

Run A: layout of commit be8a6db
-------------------------------

Netlist of the RTL of commit 568e9d2 (97,864 cells in synthesis). The layout
reached GDS with setup met (+15.2 ps in the flow), no router violation and
22 edges of global-route overflow. Sign-off took 55 minutes::

    PASS  lock, size, structure, placement, design, grid, crossings, equiv,
          bench, lvs, parasitics, corners, coverage, rtl, macros, power,
          routing, ir, gatesim, drc, mutants, exceptions, clocks,
          constrained, goals
    FAIL  electrical   port_buffers: cam_a_valid meets logic with no buffer
    FAIL  slack        hold/func/FF -0.0007 ns, hold/shift/FF -0.0012 ns
                       (cam_b_data[304] into its input register)
    FAIL  sdc          input_delay/func: scan_in[0] [0, 0.2712] ns against
                       cfg_clk (max at least 1.6)
    FAIL  record       nothing fails under the pending row dhf:record
    figures: setup_slack_ns=0.022 hold_slack_ns=-0.0012 power_mw=152.47
             synth_cells=97848 core_area_um2=68219 die_area_um2=70818

Shift-mode hold and both DRC rules, which ``runs/004`` listed as pending,
passed. The constraint audit (sdc, exceptions, clocks, constrained), which
had not finished within its hour in an earlier partial run beside other
heavy jobs, ended 3,127 s into this run.

Causes and what followed
------------------------

* Port buffer: placement's timing repair left ``cam_a_valid`` straight on a
  NAND2 gate. The tree stage now gives every signal port without a buffer one
  (three ports: ``cam_a_data[3]``, ``cam_a_valid``, ``cam_b_data[476]``). In
  a first trial the repair at global route took the new buffer into a
  rebuilt cone again (an AND2 on ``cam_a_valid``), so the 1,388 signal port
  nets are now kept from repair after the tree (commit e001b6b).
* Hold at FF: sign-off counts an input's budget from the register that it
  picks at the mean arrival (197.0 ps at FF here), the flow's timer from
  another (191.6 ps), and the flow's routed slack on this path was only
  +1.2 ps. The hold margin of the flow's repair went from 5 to 10 ps
  (commit 0dc29db).
* Scan input budget: the limits give the functional mode's scan pins 40% of
  their clock's period, and ``scan_in[0]``, which enters cfg_clk flops, was
  budgeted at 40% of the core period. It now takes 40% of the cfg_clk period
  (commit da60fbd).
* Record: the pending list is empty (commit 6c5dfb6).

Global-route overflow
---------------------

No overflow is the target. Each overflowing edge lacks one track, all are
horizontal, and detailed routing is clean in every run. They sit in small
spots: the merge's select logic by the south edge (x 130 and 200 to 213 um,
y 25 to 47 um) and the SRAM pin edges of the east canyon (x 239 to 265 um,
y 103 to 124 um), with one in the west. Attempts, each judged at global
route on the same netlist (rows 011 and 012 of the run table are the two
trials on commit be8a6db, each with its one setting changed):

========================================  ========  ==========================
Change                                    Overflow  Outcome
========================================  ========  ==========================
Density 0.65 to 0.55 (commit d954d95)     35 to 22  kept
M6 reserve 10% to 20%                     22 to 20  M6 demand unchanged
                                                    (311,320 to 310,139
                                                    tracks); not kept
Placer routing target 1.0 to 0.9          22 to 14  kept (commit 0dc29db)
With the port and hold changes            13        layout of commit 6c5dfb6
With the domain-end stitch rule           7         layout of commit d32fdcc
========================================  ========  ==========================

The placer's estimate put its hottest 1% of bins at 0.95 of its target, so
before the change it inflated no cell there. The remaining spots are a few
gcells each, at the edges of the SRAM obstructions and in the merge's select
trees, and are not reached by a uniform layer reserve or density. On the
layout of commit d32fdcc each of the 7 edges exceeds only the router's
reserve (25% on most layers, 10% on M6) and still has free tracks; the router
ended its extra passes at the seventh of 30, and the tightest area, at the
pin edge of the east canyon's SRAM column (x 239.4 to 241.7 um, y 103.7 to
106.0 um), stands at 118% of what detailed routing can fill. Three of the 7 edges lie
2.1 to 4.9 um inside an SRAM column's pin edge (x 74.7, 77.0 and 239.4 um),
over the macro, where the SRAM grid's M5 straps and their via stacks to M8
stand beside the pins. Keeping those straps further from the pin edges is the
next change to try there; it has not been run. The four by the merge need a
local remedy. The target stays open with 7 edges as its best figure.

Layout of commit 6c5dfb6
------------------------

With these changes the layout reached GDS with setup +15.9 ps in the flow
and 13 edges of overflow. A second whole run on it was stopped after its
crossing check failed (208 s in): chain 0 now passed from cfg_clk to its
lockup latch at ``u_reg_port.u_cfg_rst_sync.stage1``, so the synchronizer's
first stage fed the latch as well as its second stage. The stitch kept its
end rule at a chain's end only; it now ends every stretch of one clock
domain on a flop that drives no register (commit d32fdcc), and the
project's floorplan check, which had passed that layout, fails on it with the
same finding (commit 746febe).

Run B: layout of commit d32fdcc
-------------------------------

Netlist as in run A. Placed WNS at SS -32.2 ps before the tree; after
routing setup +15.1 ps in the flow, 5,341 hold cells, 7 edges of
global-route overflow, no router violation, 112,014 cells (6.2% SLVT), 60.8%
of the core. Sign-off with six jobs and ``--record`` took 58 minutes, and
every check passed::

    PASS  lock, size, placement, structure, design, grid, crossings,
          coverage, bench, equiv, lvs, parasitics, electrical, slack,
          corners, power, rtl, macros, routing, ir, gatesim, drc, mutants,
          exceptions, clocks, constrained, sdc, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record
    figures: setup_slack_ns=0.0194 hold_slack_ns=0.0070 power_mw=152.22
             synth_cells=97848 cell_area_um2=18992 core_area_um2=68219
             die_area_um2=70818 wire_length_um=1.0671e+06
             tile_lane_cycles=1337 exceptions=14 excepted_endpoints=156
    SIGNOFF PASS dhf: 28 passed

Worst slack by mode and corner, in ns (setup / hold):

=====  ==================  ==================  ==================
Mode   SS                  TT                  FF
=====  ==================  ==================  ==================
func   +0.0194 / +0.0204   +0.1345 / +0.0140   +0.1856 / +0.0070
shift  +2.1946 / +0.0138   +2.2719 / +0.0107   +2.3110 / +0.0072
=====  ==================  ==================  ==================

The worst setup path is inside the pull engine's weighted sum; the worst hold
paths are camera inputs into their input registers at FF (``cam_a_data[304]``)
and the register port's address into the request fields in shift. Port skew
of the clk registers at the south ports is 8.3 ps at SS (at most 33.9 ps in
the limits, 30 ps in the specification), and 0.9 ps for the cfg_clk port
registers. Static IR drop is 1.67% on VDD and 1.78% on VSS (at most 3%).

What the checks left out, from their notes: the DRC deck ran on 148 of the
die's 736 windows and does not judge 14 rules that stock blocks also break;
ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins; the
routed netlist's comparison with the RTL rests on random cycles for 42 of
82,545 compare points (CI's own equivalence proof of the routed netlist
covers all of them); the crossing check searched the functional mode only;
the four mutant survivors 23, 94, 100 and 104 are noted and have no killing
test (see the README).

Mutant survivors
----------------

The mutation run passes, and four mutants survive it. Each was read against
the RTL, the specification and the model, and none can change the ports
under legal stimulus, by the reasoning below. This is no formal proof. A
copy of the RTL with all four applied (23 and 104 made a little wider)
passed all 11 bench runs, with counters showing that the mutated logic was
reached: 27 split issues in ``backpressure``, 298 hole parents in
``extremes`` and a read burst cut short by a core reset in ``after_reset``.

* 23 sets depth bit 8 in the all-zero word that the level-2 to level-5
  engine writes for a hole. Push reads only coverage and colours from the
  parent words, and the engine ranks a covered child above any depth, while
  a hole child's coverage of 0 gives it no weight.
* 94 lets the upper issue of a split group (groups 1 and 3 at 7 lanes)
  rewrite the lower word that the lower issue already wrote. The lower
  slots read only banks that the upper slots also read, no bank reloads
  between the two issues, and the threshold and sign are the same, so the
  data written again is the same.
* 100 inverts stage 5 in the busy term of the west level-0 engine. Busy is
  then wrongly 0 only with an item in stage 5 alone and no request, that is
  after a read burst of one cycle. The read burst is 128 unbroken cycles a
  tile at 7 lanes, and only a core reset cuts it short, which opens the
  clock gate and clears the pipeline.
* 104 forces the enable of one level-1 word. Every reader uses the word in
  the cycle after its legal write, so the extra writes land after the
  reads.

The fakeram views are typical only, so every SRAM path, the SRAM power and
the IR drop are estimates.
