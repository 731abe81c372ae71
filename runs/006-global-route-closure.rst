Global-route closure and sign-off of release 1.0
================================================

The layout of commit d32fdcc signed off (``runs/005``, run B) with 7 edges of
global-route overflow, each one track over the router's reserve. This record
covers the layouts that went after that overflow, the whole sign-off run on
the layout that came out of them, and the tests that now kill the four
mutants that the bench leaves alive.

Where the overflow was
----------------------

The router's congestion report names each edge and the nets over it. We read
the nets' guides and the power grid under each edge:

* Three edges lay 2 to 5 um inside the pin edge of an SRAM column. The SRAM
  covers M1 to M4, so over it M6 is the only horizontal layer. Nets to the
  SRAM pins climb over the macro, run along M6 to the pin edge and drop to
  M4 there. Every crossing of an M5 strap with an M8 strap of the same net
  held an M5 to M8 stack with seven rows of cuts, whose M6 landing (0.054 x
  0.522 um) took most of the nine M6 tracks of its gcell. With M5 straps
  every 2.4 um, one of these stood in nearly every gcell near the pins
  (capacity 1 on the edges at x 74.7, 77.0 and 239.4 um).
* Four edges lay by the south edge, where the slot select of each camera
  (the bank pixels of scatter A or B into the merge's transport register,
  AO32, AO221, AO332 and OR5 cells) packs at full density at the border
  between the scatter and the merge (x about 130 and 207 um).

Changes
-------

* SRAM grid (``flow/pdn.tcl``): over the level-0 and level-1 SRAMs, no M5
  strap within 7 um of the pin edge (a grid per orientation, R0 and MY), and
  M5 to M8 stacks of two rows of cuts. No SRAM edge was in the congestion
  reports that we read after it (T1 to T4, T6 and T8).
* Select padding (``flow/select_padding.tcl``): one free site on each side of
  the cells of the slot select (the fan-in of the merge's transport
  registers, 11,101 cells) and of the cells on the level-0 SRAM pins (3,072),
  at global placement and at every legalization after it.
* Placer routing target 0.85 in place of 0.9: after the first two changes the
  placer's hottest 1% of bins still ended at 1.06 of 0.9.
* The level-2 SRAMs (128x64) keep their original grid. With the first change
  applied to them too, they dropped 45 mV at their pins in sign-off's IR
  analysis (7.1% of 0.63 V, run T6 below), with only two straps a net left
  and stacks of two rows. No overflow was ever at their pin edges.

Layouts
-------

Each layout ran to global route from the netlist of commit 0e4c3b2's RTL
(97,864 cells), with eight threads. Overflow is in edges: after the first
route, after timing repair and after the last reroute of the stage, which is
what detailed routing takes.

====  ============================================================  ============  =====================  ================
Run   Change (cumulative where marked +)                            Overflow      Placed WNS at SS (ps)  Setup at GR (ps)
====  ============================================================  ============  =====================  ================
base  layout of commit d32fdcc                                      7 / 6 / 6     -32.2                  +11.4
T1    SRAM straps off the pin edges (one VDD strap 4.45 um from     2 / 2 / 2     -32.6                  +8.7
      the MY pin edge), two-row stacks
T2    T1 with that strap removed                                    9 / 4 / 4     -34.3                  +13.8
T3    T2 + select padding at placement                              3 / 5 / 4     -25.0                  +17.7
T4    T3, padding every merge register's fan-in                     17 / 10 / 10  -11.5                  +9.6
T5    T3, padding kept through tree and repair                      13 / 6 / 3    -25.0                  +7.8
T6    T5 + placer target 0.85                                       0 / 1 / 0     -25.1                  +9.1
T7    T6 + steeper cell swelling (coefficient 3)                    10 / 5 / 5    -19.2                  +24.3
T8    T6, level-2 SRAMs on their original grid                      2 / 1 / 1     -29.7                  +10.0
T9    T8 + padding of the pull quads' fan-in                        10 / 3 / 3    -20.3                  +10.3
T10   T8 + placer target 0.8                                        5 / 4 / 4     +21.1                  +9.1
T11   T8, level-2 straps off the edge, full stacks                  12 / 6 / 6    -1.0                   +10.6
====  ============================================================  ============  =====================  ================

T6 ended global routing with no overflow and routed with no violation, and
sign-off passed its setup, hold and electrical checks (``--only
slack,electrical,clocks,ir``, stopped in the clock audit once IR had
failed). Its IR drop failed at the level-2 SRAMs (VDD worst 0.585 V, 7.1%).
T8 fixes that, and it is the layout of commit 97ea2e5.

The SRAM change removed the cause at the pin edges for good. What remains
moves from layout to layout: each change, even one that only touches the
grid over two macros, gives a new placement, and the one or two edges left
land wherever the placement packs hardest. In T8 the one edge left lies at
(259.35, 104.31) um in the east canyon, capacity 17 against a demand of 18,
over the multiplier terms of the east level-0 pull engine, in a gcell that
holds an M2 to M9 stack of the core grid, as did the edges that we read in
T3. There the stacks take about a quarter of the horizontal tracks.
Padding the pull quads (T9), a steeper swelling (T7) and a lower target
(T10) each moved the hot spots rather than removing them.

Hold on the camera inputs
-------------------------

A whole sign-off run from a clean checkout of commit c79e297 (layout of
commit 97ea2e5) passed IR drop (VDD 10.5 mV, VSS 8.4 mV, 1.67% and 1.33%,
estimates) and every check that had ended by the half hour, but not hold::

    FAIL  slack   hold/func/FF: -0.001302 ns (at least 0), cam_a_data[29] to
                  u_cam_in_a.g_entry[0].held[29]$_DFF_P_/D; 3 of 54550
                  endpoints miss, by 0.002467 ns in all
                  hold/shift/FF: -0.00055 ns, the same path

The run was stopped there. Sign-off takes the input budget from
``u_pull_east.g_engine[0].u_parent.g_term[1].row_q[1][17]``, whose clock
arrives at 196.4 ps at FF, while the camera register's gated branch arrives
at 230.2 ps, and the input path is one buffer. The flow had picked its
reference register at global route, on estimated wires, and left this path
10 ps. So the routed block is now extracted in the flow, the constraints are
read again so that the reference registers follow the extracted tree, and
hold is repaired there (``tools/route_hold_eco.tcl``, sourced before the
router's violation check). On extracted wires the flow read the worst hold at
-3.7 ps, more pessimistic than sign-off's -1.3 ps, so the repair keeps 5 ps
in place of 10. It added 395 hold cells, resized 458 and rerouted clean; the
flow's final hold slack is +9.3 ps and setup +13.4 ps. At 10 ps it had added
1,089 cells and left two edges of overflow in its incremental route.

Sign-off: release 1.0, commit 7281303
-------------------------------------

``make signoff`` from a clean clone of commit 7281303 took 75 minutes in all
(synthesis and layout, the sign-off run with four jobs, then the checks)::

    make signoff
    signoff run -j 4 signoff/dhf.toml --out build/signoff/full
    PASS  lock, size, structure, design, placement, crossings, lvs, equiv,
          electrical, parasitics, slack, corners, grid, power, macros,
          coverage, bench, rtl, ir, routing, gatesim, exceptions,
          constrained, clocks, sdc, drc, mutants, goals, record
    N/A   frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=152.4 period_ns=0.678 setup_slack_ns=0.014829
             hold_slack_ns=0.009192 timed_endpoints=1.0969e+05 exceptions=14
             excepted_endpoints=156 tile_lane_cycles=1337
    SIGNOFF PASS dhf: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
    checks: all passed

Worst slack by mode and corner, in ns (setup / hold), against run B of
``runs/005`` (layout of commit d32fdcc):

=====  ====  ==================  ==================
Mode   Cor.  Run B               Release 1.0
=====  ====  ==================  ==================
func   SS    +0.0194 / +0.0204   +0.0148 / +0.0262
func   TT    +0.1345 / +0.0140   +0.1435 / +0.0142
func   FF    +0.1856 / +0.0070   +0.1961 / +0.0092
shift  SS    +2.19 / +0.0138     +2.190 / +0.0170
shift  TT    +2.27 / +0.0107     +2.273 / +0.0142
shift  FF    +2.31 / +0.0072     +2.313 / +0.0094
=====  ====  ==================  ==================

=================================  =================  =================
Figure                             Run B              Release 1.0
=================================  =================  =================
Global-route overflow (edges)      7                  1 (first route 2)
Placed WNS at SS before the tree   -32.2 ps           -29.7 ps
Port skew at SS, clk / cfg_clk     8.3 / 0.9 ps       10.7 / 1.2 ps
IR drop, VDD / VSS (estimates)     1.67% / 1.78%      1.67% / 1.33%
Power at the workload (estimate)   152.2 mW           152.4 mW
Cells after routing                112,014            111,719
SLVT share                         6.2%               6.4%
Mutation score, all / control      29/30, 17/20       29/30, 17/20
=================================  =================  =================

The project's checks after the run passed: floorplan and scan rules (16
chains of 1,623 to 1,624 flops, one lockup latch), the scan flush, the
four-state reset run and the ``scan_en`` timing (latest arrival 1.649 ns at a
scan flop and 0.938 ns at a clock gate, at SS on the run's extraction,
against a 5 ns shift cycle).

What went unchecked or rests on estimates, from the run's own notes: DRC ran
on 148 of the die's 736 windows, and 165,839 markers in 14 rules that stock
blocks break too are not judged; the SRAMs are black boxes taken as their LEF
pins in DRC; 50 of 82,545 compare points rest on 20,000 random cycles and not
on a proof; the equivalence of the routed netlist was compared with
``scan_en`` at 0 only; the fakeram's timing and power are typical only, so
every SRAM path, the power and the IR drop are estimates. The run was made
without ``--record``, so ``runs/signoff.csv`` still holds run B's figures,
which the record check compared this run against.

Mutants
-------

Sign-off's draw still counts mutants 23, 94, 100 and 104 as survivors,
because its benches see only the ports, and none of the four can reach them
(the reasons are in ``runs/005``). Each is now killed by a unit testbench that
checks the behaviour that the specification now states:

=======  ===================================================  ======================================
Mutant   Check                                                First failure
=======  ===================================================  ======================================
23       pull unit testbench: every hole word is all zeros    level 2 to 5 hole word 0004000000000
94       scatter and merge unit testbench: each word written  tile 1 row 2 word 4 written twice
         once a tile
100      pull quad unit testbench: the clock gate's enable    enable 0 with 1 reads in flight
         against the reads in flight, every cycle
104      pull unit testbench: the level-1 word register is    level-1 word pixel 1 written outside its
         written only by its own half                         half
=======  ===================================================  ======================================

``make unit`` applies each of the four to a copy of the RTL under ``build/``
and fails unless its testbench fails; CI runs it.

Views
-----

``make views`` and ``make views-check`` ran in the clean clone of commit
7281303 after its sign-off run. ``make views`` wrote every view (GDS, LEF,
both netlists, SS and FF Liberty and SPEF, both resolved SDC files, the pin
order file and the reference model). Every read-back passed but the Liberty
model's at SS, which fails its own 5 ps bound: the model lies 5.3 ps from the
block at the hold of ``reg_req`` and is up to 5.5 ps optimistic at a camera
input's hold. At FF it stays within 4.7 ps. The integration notes give the
figures. The fault run of the read-back
(one spoiled file per check) was last run on the views of commit d32fdcc.

CI
--

``.ci/run`` on a clean clone of commit 5d82896 (the code of 7281303 with
refreshed documents), with an empty environment and HOME, passed 9 of 9
steps in 22 min 55 s. Its layout's DEF had the same sha256 (9a28cd8d) as the
sign-off run's, and the routed netlist was proved equal to the RTL
(EQUIVALENT).
