ECO 3: TILES_OUT read-and-clear in metal, release 1.4
=====================================================

Release 1.4 is release 1.3 with TILES_OUT made read-and-clear, WRAPPED at
bit 16 and the ID 0x000DF2, made in metal alone on 17 of release 1.3's spare
cells (specification, sections Tile counter and Metal-only fix, release 1.4).
Every cell, fill and decap included, keeps its master and place, and only
metal and via layers differ from release 1.3's GDS.

Reference and points that differ
--------------------------------

The patched RTL synthesizes to 97,459 cells with 275 registers in the
register file, one more than release 1.1's (``make eco3-synth``), and
eqcheck proves that netlist equal to the patched RTL (``make
eco3-equiv-synth``, EQUIVALENT). Release 1.4's routed netlist against release
1.3's, registers paired by name and scan in both, differs at exactly the 35
points of ``eco3/points.txt``: the 16 counter bits, read data bits 0 to 16,
the spare flop that holds WRAPPED and the chain flop after it
(``make eco3-points``)::

    Verdict: INCONCLUSIVE (exit 2): points-left under the pairs that names give, 35 compare points seem to
    differ and 0 are not decided
    PASS: the 35 points that differ are exactly the expected ones

Release 1.3 has no net for the whole TILES_OUT decode, and its read data
write gating is shared by every bit. Forcing each gating pin under address 2
and a write showed that only three pins decide the TILES_OUT bits. A first
trial moved the shared write gating net itself to the new decode and missed
setup by 159.8 ps at SS on read data bit 16, since the decode then sat in
front of the ID bits' path. A second one met setup on the changed registers but hung a
new wire to cluster 13 on the write field's smallest inverter (INVxp33) and
missed by 17.6 ps at the hole read registers behind it. The fix as released takes the write from the field's
QN through a spare inverter of its own, and splits only the nets that the
changed bits need.

The stage
---------

``make eco3`` (about 90 s) checks release 1.3's final DEF (ba729e34...),
makes the 77 connections of ``eco3/fix.csv``, takes up 23 nets and routes
them with the 17 new ones::

    [INFO ECO-0315] 59 connections cut, 76 made, 1 spare inputs kept on their tie, 17 spares used
    [INFO ECO-0316] 40 nets to route, wires of 23 taken up
    [INFO ECO-0317] 0 router violations
    [INFO ECO-0319] Cells moved 0, resized 0, added 0, removed 0
    [INFO ECO-0323] Spare flop spare_c13_sdfh0 joins scan chain 3

No clock net is among the nets taken up. The incremental global route
stored no congestion marker of its own (laypnr's GRT-1279), and the two
databases hold the same 528 gcell edges over the adjusted capacity, all with
free tracks, which release 1.3's routed repair left (``make
eco3-congestion``). Release 1.3's record counted only the one edge of
release 1.1's route, read from a report copied before that repair. The final
DEF has sha256 4804cdca..., the same in two runs of the stage. Spares used:

======================  ============================================================
Cluster (x, y in um)    Spares
======================  ============================================================
10 (18.7, 49.9)         INV, AOI21
11 (50.6, 50.1)         AND2
12 (82.4, 50.0)         AND2, INV (2, one of them the constant 1)
13 (114.5, 50.2)        AND2, NAND2, NAND3, OR2, AO21, AOI21, AO32, INV (3), SDFHx1
======================  ============================================================

.. figure:: ../doc/eco3_fix.png

   Release 1.4's south-west quarter: the used spares in red, the wires of the
   40 nets that the stage took up in blue (``make eco3-image``).

Timing on the layout flow's extraction
--------------------------------------

Worst slack of the groups of registers whose paths the fix changes, release
1.3 against 1.4 (``make eco3-timing``, one laypnr session a mode and corner):

=============  =====  =================  =================
Group          Mode   Setup SS (ps)      Hold FF (ps)
=============  =====  =================  =================
counter        func   120.4 / 51.9       39.5 / 39.9
read data      func   82.9 / 56.6        25.5 / 25.6
hole reads     func   68.2 / 36.8        38.8 / 38.9
WRAPPED        func   - / 98.7           - / 41.0
WRAPPED        shift  - / 4,320.7        - / 41.0
neighbours     shift  4,373.5 / 4,373.6  41.2 / 41.1
block          func   17.3 / 17.3        9.7 / 9.7
block          shift  2,185.6 / 2,185.7  9.7 / 9.7
=============  =====  =================  =================

No path needed mending, so no spare was used for repair.

Own checks on release 1.4
-------------------------

``make eco3-checks`` passed on the working tree's layout (the same final DEF
as the clean clone's below): floorplan (chains of 1,630 to 1,631 flops
counting the used flop, 57 unused spare flops on no chain, the used one on
chain 3 with SE on ``scan_en``), scan flush through all 16 chains (chain 0 to
3 of 1,631 flops inverting, 4 to 15 of 1,630 not inverting, 1,888 shift
cycles), the four-state reset run on the patched RTL and the reference
netlist, ``scan_en`` (26,148 SE pins, latest 1.694 ns, the used flop at
0.762 ns), the spare check (used spares off their ties, the constant-1
inverter on it, 1,172 of 112,612 cells beyond 38 um of an unused AND2 or
AOI21, farthest 46.47 um), the pin wires (largest 9.60 ps at
``cam_a_data[510]`` on the layout flow's extraction) and the masks::

    layers that differ: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5,
    60/0 M6, 65/0 V6, 70/0 M7
    gds_layers: PASS in 279 s

The mask comparison failed on release 1.3's GDS with one standard cell moved
(14 base layers and the placement differ) and with one SRAM moved, and
passed on two copies of release 1.3's.

Function
--------

Sign-off's bench, coverage and mutation draw on the patched design passed
before the whole run: 12 runs (the read-and-clear run follows the holes run
in one entry, since sign-off allows twelve), 30 writes of TILES_OUT of which
3 met a count in their own core cycle, lines 99.8% and branches 99.7%, 28 of
30 drawn mutants killed. The survivors are 1, 24, 94, 101 and 105, ECO 1's
known five renumbered by the draw, all killed by ``make eco3-unit``; none lies
in the changed logic. Sign-off's gate simulation passed on the reference and
routed netlists (26 of 26). Four bad RTL copies fail the top run (the count
winning over the clear, the clear losing the tile, a count taken twice, the
write returning the tile), and a fifth, WRAPPED not cleared by the write,
passes it and fails only the register unit testbench, since no top run can
reach a wrap (65,536 tiles are about 12.5 million core cycles). The routed
proof gave no proof (exit 2) on a netlist whose WRAPPED is set from bit 15's
output in place of the count into it.

The views of release 1.4 (``make eco3-views``) pass every read-back check:
the Liberty models lie -1.75 to +2.03 ps from the block at SS and -2.44 to
+2.36 ps at FF, as release 1.3's.

Whole sign-off run
------------------

From a clean clone of commit 3ba9d17, ``make signoff RECORD=1`` ran in its
own order in 227 minutes (13,629 s) and ended with exit 2. It rebuilt all five
layouts, each to its release's final DEF: release 1.0 (9a28cd8d..., 481 s),
1.1 (3821bd4e..., 360 s), 1.2 (5bac38a9..., 109 s), 1.3 (ba729e34..., 177 s)
and 1.4 (4804cdca..., 107 s). It then signed off releases 1.4 and 1.2 side by
side at three jobs each::

    sign-off of signoff/dhf_eco3.toml ended in 10724 s: SIGNOFF FAIL dhf_eco3 (not signed off): 22 passed;
    failed: gatesim, size, equiv, clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt,
    levels, faults, record
    sign-off of signoff/dhf_1g55.toml ended in 11042 s: SIGNOFF FAIL dhf_1g55 (not signed off): 25 passed;
    failed: clocks, sdc, constrained, exceptions; not applicable: antenna, rebuilt, levels, faults, record

Two causes, neither in the design:

* ``size``, ``equiv`` and ``gatesim`` of release 1.4 found no
  ``build/eco3/synth/dhf.v``: ``make signoff`` built release 1.4's layout but
  not its reference netlist, which the stage does not need. Fixed in commit
  dff4e3f (the build step makes ``eco3-synth``).
* ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` of both releases
  share the timing audit of the functional mode at SS, which sign-off stopped
  after 60 minutes (``openroad had not finished after 60 minutes (patience =
  3 triples every time-out)``), with two runs, their DRC windows and the
  mutation draws side by side. In ``runs/009`` the same audit finished within
  its time-out. Commit dff4e3f raises ``patience`` to 6 for both
  configurations.

What passed in release 1.4's run: ``lock``, ``design``, ``bench`` (12 runs),
``coverage`` (lines 99.8%, branches 99.7%), ``mutants`` (28 of 30), ``rtl``,
``structure``, ``crossings``, ``frozen`` (``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline``, ``clock_tree``, 6 of 6), ``placement``,
``macros``, ``grid``, ``routing`` (0 router violations), ``lvs``, ``drc`` (0
violations), ``power``, ``ir``, ``corners``, ``parasitics``, ``slack``,
``electrical`` and ``goals``. ``runs/signoff.csv`` was not renewed from these
runs, since neither passed.

==========================================  =================  =================
Sign-off figure                             release 1.3 (009)  release 1.4 (010)
==========================================  =================  =================
setup, functional, SS / TT / FF (ps)        +20.6 / +135 /     +20.6 / +133.9 /
                                            +193               +193.3
setup, shift, SS (ns)                       +2.19              +2.19
hold, functional and shift, FF (ps)         +9.4               +9.4
cells added / removed / moved / resized     1,288 / 0 / 135 /  0 / 0 / 0 / 0
                                            0
nets rerouted (sign-off's count)            573                45
placed cells                                113,830            113,830
power at the workload (estimate)            151.4 mW           151.1 mW
leakage at SS (estimate)                    4.09 mW            4.09 mW
static IR drop, VDD (estimate)              1.67%              1.67%
DRC violations                              0                  0
==========================================  =================  =================

Release 1.2 in the same run kept its figures of ``runs/008``: setup +6.3 ps
at SS at 645 ps, hold +5.0 ps at FF, 569 cells resized, 7 nets rerouted,
157.5 mW.

The own checks ran after both lanes, one release after another: ``checks``,
``eco-checks``, ``grade-checks`` and ``eco2-checks`` passed, and
``eco3-checks`` passed every check but the four-state run, which found no
reference netlist for the same reason as sign-off. With the netlist built in
the clone, ``check-xprop`` of release 1.4 passed on the patched RTL and the
reference netlist (TILES_OUT and WRAPPED known after the core reset, ID
0x000DF207).

Reruns
------

The failed checks were run again on the clean clone's layouts after commit
dff4e3f, with the reference netlist built there (``make eco3-synth``), each
release's in a run of its own (``signoff run --only``, own output folders,
``-j 2`` and ``-j 1``, beside the CI dry run)::

    PASS  size         2 of 2 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 708 s

The timing audits of both releases (``clocks``, ``sdc``, ``constrained``,
``exceptions``) had not ended after about 30 minutes, when the session stopped, so
their outcome is unknown, and ``gatesim`` of release 1.4 was not run again.
These are not a whole run: release 1.4 is signed off only by a whole
``make signoff``. In the CI clone, ``--early`` on release 1.4 passed its
``sdc`` audit of the placed layout in 692 s.

CI dry run
----------

A CI dry run of commit dff4e3f from a clean clone with an empty environment
(``env -i``, ``.ci/run``) ran on an idle machine but for two ``signoff run
--only`` reruns of one job each, and ended in 1,920 s (32 minutes) with 30 of
32 steps passed::

    patched sources and synthesis of ECO 1 and ECO 3 in 125 s
    build lane:  synth 64, layout 373, eco 325, eco2 150, eco3 96, grade 133 s, slacks 0 to 2 s
    proof lane:  equiv 137, equiv-routed 378, early-placed 510, eco-equiv 280, eco2-equiv 5,
                 eco3-equiv-routed 174, grade-equiv 5 s
    sim lane:    ci-dropped-inputs 0, unit 296, eco-unit 339, grade-bench 103, grade-early-made 217,
                 eco3-unit 370, eco3-bench 241, eco3-equiv-synth 93, eco3-points 9 s
    check lane:  checks 663, eco-checks 304, eco3-checks 617, grade-checks 211 s
    === eco3-slack failed in 0 s
    === eco3-early failed in 0 s
    30 passed, 2 failed in 1920 s

Each step's time counts from the end of the step before it in its lane, the
waits for a layout included. ``eco3-slack`` and ``eco3-early`` failed because
``eco3/signoff.mk`` named their prerequisite, release 1.4's final DEF, before
the variable that holds its folder was set (``No rule to make target
'/final.def'``). Commit d7bb2fe sets it in ``eco3/eco3.mk``; in the same
clone at that commit both steps then passed (``eco3-slack`` in 3 s,
``eco3-early`` as below). The lanes' own end times were printed wrongly and
are fixed in commit 894b999.

What failed or went unchecked
-----------------------------

* Release 1.4's whole sign-off run is not SIGNOFF PASS: seven checks failed
  for the two causes above, and no whole run after the fixes has yet been
  made. Release 1.2's whole run failed its four timing-audit checks the same
  way.
* No top testbench run reaches a wrap, so on netlists only the proofs see
  WRAPPED; a copy of the RTL that does not clear WRAPPED on a write passes
  the top run and fails the register unit testbench.
* The floorplan check would also accept a used spare flop on a chain that
  already had 1,631 flops; it does not compare the lengths with the chain
  report.
* The congestion figure is the markers stored in each database, not a fresh
  global route; a fresh route of a routed DEF did not route (0.7 s) and was
  dropped.
* Sign-off's mutation draw on the patched design drew no mutant in ECO 3's
  logic; the changed logic is covered by the top run, the unit testbench and
  the proofs.
