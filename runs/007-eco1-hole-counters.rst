ECO 1: hole counters on the routed release 1.0
==============================================

ECO 1 adds HOLES_0 and HOLES_1 (register indices 0x0A and 0x0B) to release
1.0 as a functional ECO on its routed database, and the result is release
1.1. The released RTL, tests and layout scripts are unchanged. The RTL and
test change is ``eco/rtl.patch`` and ``eco/bench.patch``, which make applies
to a copy in ``build/eco/src``, and ``make eco`` edits the routed database
that make rebuilds from the release's scripts. The start's final DEF has
sha256 9a28cd8d..., the release's, and the ECO stops on any other.

Netlist patch
-------------

The patched RTL is synthesized with the block's script (97,685 cells, 114
registers more than release 1.0's 25,969). ``scripts/eco_patch.py`` pairs
the registers of that netlist with the routed netlist by name and simulates
both on the same random values of registers, macros and inputs (12,288
patterns in even, sparse and dense families). 114 registers are new and 32
are changed: the register port's ``read_held``, whose data is now the OR of
``rdata`` and the counter read register ``holes_read``. The new registers'
cones are copied, and 22 of their nets are taken from the release where a
routed net has the same values and reads the same registers and inputs.
The changed registers keep their routed gates. The input of each gate that
read ``rdata`` is rewired to the new OR (28 directly, 4 through a new
two-input gate, one ahead of an inverter of the repair), so no cell of the
release dies.

=======================================  =====
Patch                                    Cells
=======================================  =====
new scan flops (SDFHx1)                    114
logic copied from synthesis                394
one BUFx2 at each tap on a routed net       65
=======================================  =====

A first patch took a reset net of the release that also read a register
port address; the patterns never reached that address and sign-off's
equivalence check failed on 15 counter bits. The support test above closed
it, and equivalence then passed.

Placement, clock and scan
-------------------------

Fill and decap are removed, and every cell of the release is held in place
(locked and marked dont-touch) while the new cells are legalized, repaired
against the placement estimate with a 20 ps setup margin, routed and repaired
again. Each new cell starts at the middle of what it connects to and gets six
sites of padding on each side. Without the padding the counters packed into
a few gcells at (63-74, 52-59) um and global routing ended with 34 edges of
overflow; with it, 1 edge.

Each new flop hangs on the ``clk`` leaf of the nearest flop of the release
that sits behind buffers alone (no clock gate), and takes that flop's scan
enable through one BUFx2 for each scan enable net (18). The largest clock
skew of a new flop to that flop is 5.8 ps (``eco_clock_skew.rpt``). The 114
flops join the 16 chains in groups of 7 or 8, each between two neighbouring
core-clock flops of a chain, so the chains hold 1,630 or 1,631 flops and the
scan ports are unchanged. The clock leaves' wires are left as they are, since
taking them up in a first run made an old pull-stream path 40 ps later.

Routing and repair
------------------

Only the wires of nets that lost a pin are taken up (21). Global routing is
incremental, on M1 to M7, and detailed routing ends with no violation. The
whole block is then timed on extracted wires in both modes at SS and FF, and
repaired to the release's hold margin of 5 ps and a setup margin of 10 ps,
with the release's cells held, so only new cells are sized or added.

The routed repair had little left to do: setup at SS was +17.2 ps in the
router's own timing before it and after it, and hold +5.4 ps in both modes,
above the 5 ps margin, so it resized and buffered only new cells.

========================================  =======================  =======================
Layout (router's timing, both modes)      release 1.0              ECO 1
========================================  =======================  =======================
global-route overflow                     1 edge                   1 edge
router violations                         0                        0
setup / hold after the routed repair      +13.35 / +9.27 ps        +17.24 / +5.38 ps
cells of the release moved or removed     --                       0
cells added                               --                       823 (591 before repair)
chains                                    1,623 to 1,624 flops     1,630 to 1,631 flops
========================================  =======================  =======================

Sign-off
--------

``make eco-signoff RECORD=1`` in a clean clone of commit bca5937 rebuilt
release 1.0 (final DEF sha256 9a28cd8d...), ran the ECO (final DEF sha256
3821bd4e..., the same as the ECO in the working tree and in the CI dry run)
and signed it off in 74 minutes::

    PASS  frozen       5 of 5 items passed, 361 s
    PASS  equiv        6 of 6 items passed, 392 s
    PASS  slack        36 of 36 items passed, 830 s
    PASS  drc          3 of 3 items passed, 4273 s
    PASS  mutants      2 of 2 items passed, 4414 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dhf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. The project's own checks (``make eco-checks``)
passed on the ECO's layout: floorplan and scan rules, the scan flush through
all 16 chains, the four-state reset run on the patched RTL and its
synthesized netlist, and ``scan_en`` settling (1.694 ns latest at a scan
flop, 0.968 ns at a clock gate, on the placement estimate).

==========================================  ====================  ====================
Sign-off figure                             release 1.0           ECO 1 (release 1.1)
==========================================  ====================  ====================
setup, functional, SS / TT / FF (ns)        +0.0148 / +0.1435 /   +0.0207 / +0.1359 /
                                            +0.1961               +0.1943
hold, functional, SS / TT / FF (ns)         +0.0262 / +0.0142 /   +0.0164 / +0.0095 /
                                            +0.0092               +0.0050
setup, shift, SS (ns)                       +2.190                +2.191
hold, shift, SS / TT / FF (ns)              +0.0170 / +0.0142 /   +0.0164 / +0.0095 /
                                            +0.0094               +0.0050
port skew at SS, clk / cfg_clk (ps)         10.7 / 1.2            10.6 / 1.3
static IR drop, VDD / VSS (estimate)        1.67% / 1.33%         1.67% / 1.33%
power at the workload (estimate)            152.4 mW              151.3 mW
cells placed (synthesized netlist)          111,719 (97,848)      112,542 (97,669)
SLVT share of the placed cells              6.4%                  6.7%
cells added / removed / resized / moved     --                    823 / 0 / 0 / 0
nets rerouted                               --                    1,274
mutation score, all / control               29 of 30 / 17 of 20   28 of 30 / 17 of 20
==========================================  ====================  ====================

The IR drop and power rest on the fakeram's abstract, typical-only model and
are estimates. The FF hold of +5.0 ps is the margin that the routed repair
holds, where release 1.0 had kept +9.2 ps. Nets rerouted counts every net
whose wires differ from the start, so it includes the neighbours that the
incremental router moved.

Release 1.0 in the same clone
-----------------------------

``make signoff`` does release 1.0 first and the ECO after it; here its two
parts ran the other way round, as ``make eco-signoff RECORD=1`` and then
release 1.0's run with ``--record`` and ``make checks``. That run passed 26
checks with the same figures as ``runs/006`` (setup +0.0148 ns at SS, hold
+0.0092 ns at FF), and DRC and LVS ended in errors::

    ERROR drc          0 of 1 items passed, 192 s
    ERROR lvs          0 of 1 items passed, 192 s
    SIGNOFF FAIL dhf (not signed off): 26 passed; failed: drc, lvs; ...

The reason was ``there is no file build/layout/final.gds``: the ECO needs
release 1.0's database, DEF and netlist but not its GDS, so make had not
written it. After ``make layout`` wrote it (final DEF unchanged, 9a28cd8d),
``--only drc,lvs`` passed both (2 passed, 21 minutes), and ``make checks``
passed. The whole ``make signoff`` in its own order was not run again in
this session, so release 1.0's last whole passing run is still the one of
``runs/006``. ``runs/signoff.csv`` holds the figures of both runs of this
clone.

What failed or went unchecked
-----------------------------

* The hand-off views of release 1.1 read back in full except the Liberty
  check at SS: the model is 5.46 ps optimistic at the hold of one camera
  input (``cam_a_data[153]``), against the check's 5 ps bound. The writer
  now times each gate input on its own, which took the register port's
  5.31 ps at ``reg_req`` hold to 0.21 ps. What is left comes from the
  16.5 fF wire between that pin and its input buffer: the top times its
  driver into one lump of capacitance, where the block sees the wire's
  resistance, and no Liberty pin can carry that. It stays open.
* The draw of mutants on the patched design leaves mutants 1, 24, 94, 100
  and 104 alive at the ports (24 is release 1.0's 23). The unit testbenches
  of the patched copy kill all five in ``make eco-unit``.
* 33 of 82,887 compare points of the RTL check rest on 64 random runs of
  20,000 cycles (the push blend's sums), as in release 1.0.
* The DRC deck ran on 148 of the 736 windows, and 166,217 markers of the 14
  rules that stock blocks break are not judged.
* No tile of the top testbench starts in the same cycle as an EN rise.
