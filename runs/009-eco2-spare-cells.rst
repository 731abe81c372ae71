ECO 2: spare cells and port buffers at their pins, release 1.3
==============================================================

Release 1.3 is release 1.1 with 58 clusters of spare cells and with the
first cells of 135 long port wires moved to their pins, made as ECO 2 on
release 1.1's routed database (dalhousie-dhf specification, section Spare
cells and port buffers, release 1.3). ``make eco2`` starts from release
1.1's routed database as make rebuilds it and stops unless its final DEF has
sha256 3821bd4e..., release 1.1's. The stage takes about 90 s to GDS.

Analysis
--------

``make eco2-start-timing`` ran sign-off's timing on release 1.1's layout for
its SS and FF extraction, and ``scripts/pin_wires.py`` measured each port's
pin wire on it as Elmore delay with the first cell's pin capacitance
(``make eco2-ports``).

=========  =====  ======  ======  ====================  =========  =========
Interface  Ports  Median  90%     Largest               Over 11.9  Over 9.5
=========  =====  ======  ======  ====================  =========  =========
camera A   518    0.12    1.31    18.22 (data[153])     4          9
eye        242    9.66    19.56   32.45 (data[90])      96         124
camera B   518    0.11    0.83    11.91 (data[430])     1          2
west       112    0.18    1.09    2.46 (scan_out[4])    0          0
=========  =====  ======  ======  ====================  =========  =========

Delays are in ps, release 1.1, sign-off's SS extraction. At FF the same 101
ports are over the bound (``cam_a_data[153]`` 18.42 ps). The layout flow's
extraction puts 95 over it, and reads up to 1.8 ps more than sign-off's on a
pin wire (``cam_a_data[153]``), so ECO 2 moves every port over 9.5 ps, 135 in
all. ``cam_a_data[153]`` runs 90.1 um (M4 46.3, M2 35.7, M6 4.4, M5 3.1 um) to
its BUFx4 with 14.74 fF on sign-off's extraction and 16.46 fF on the layout
flow's. The 13.0 ps that release 1.1's model holds there is the timer's delay
of a step at the pin, ln 2 of the 18.75 ps Elmore delay on the layout flow's
extraction without the pin, so the bound of 11.9 ps on the Elmore figure is
stricter than the read-back asks. The eye outputs leave their buffers beside
the push blend, 101 to 124 um from the south pins, with up to 20 fF of wire.

The spare kinds come from the control logic (``scripts/spare_kinds.py``),
and ``scripts/spare_pitch.py`` gave L:

::

    weakest spare NAND3x1_ASAP7_75t_L: 5.09 kOhm; repeater BUFx2_ASAP7_75t_L: 2.56 kOhm, 25.1 ps, 0.52 fF in; load 0.60 fF
    L = 76 um: 89.9 ps without a repeater, 89.9 ps with one (13.3% of the 678 ps period)
    pitch at most L/2 = 38 um

The routing usage of release 1.1 in 10 um bins (``scripts/route_density.py``)
has a median of 0.114 and a 95th percentile of 0.304 of the tracks on M2 to
M7, the largest 0.466 in the channel east of the level-0 east SRAMs.

The stage
---------

::

    [INFO ECO-0001] 119155 cells of release 1.1 without fill and decap
    [INFO ECO-0006] 135 port cells go to their pins
    [INFO ECO-0021] Overflow edge of release 1.1 at 68.9700 59.2800 kept clear by 5 um
    [INFO ECO-0007] Spare keep-outs: SRAMs with 5 um, routing bins at usage 0.3044 and over, overflow edges
    [INFO ECO-0008] 56 cluster places on the 32.00 um grid
    [INFO ECO-0010] 2 cluster places added for cells out of reach, 58 clusters
    [INFO ECO-0012] 6938 flops of release 1.1 on ungated clk leaves
    [INFO ECO-0014] 1218 spare and tie cells in 58 clusters, 58 spare flops on clk leaves
    [INFO ECO-0015] Wires of 270 nets taken up
    [INFO ECO-0019] Largest clock skew of a spare flop to its neighbour 5.68 ps
    [INFO ECO-0020] Cells of release 1.1 moved 135, resized 0, removed 0; cells added 1288, of which 1218 spares and ties

The 119,155 cells count the 6,597 taps and 16 SRAMs beside the 112,542
placed cells.
Every moved cell is a listed port's first cell (``eco2_moved.rpt``), each to
its pin, 2.3 to 2.9 um from it where it was 61 to 124 um away. Global
routing ended with release 1.1's one overflow edge and no other, and
detailed routing with no violation. The first stage run gave every spare
input a tie cell of its own, because the repair split the tie nets; the
spares and their tie nets are now held from repair.

On the stage's own extraction, before repair, setup at SS read -93.7 ps (TNS
-1,191 ps) on the eye outputs, whose registers now drive the long wire, with
90 pins over their slew limit, and hold +5.18 ps. The repair inserted 30
buffers for slew on 30 of those nets and 40 hold buffers at endpoints that
met hold by less than the repair's margin for coupling, and ended at +17.40
ps of setup and +9.68 ps of hold. The final report gave +17.32 ps.

Port paths
----------

Worst slack of the paths through the moved ports (``make eco2-port-timing``,
sign-off's extraction of each release; functional mode):

=========  ======  =====  ===================  ===================
Interface  Corner  Ports  Setup (ps), 1.1/1.3  Hold (ps), 1.1/1.3
=========  ======  =====  ===================  ===================
camera A   SS      9      +156.4 / +91.8       +46.9 / +27.6
eye        SS      124    +147.7 / +52.4       +82.5 / +107.4
camera B   SS      2      +175.4 / +127.9      +53.0 / +81.8
camera A   FF      9      +274.4 / +247.3      +18.9 / +11.3
eye        FF      124    +256.4 / +221.2      +42.3 / +51.6
camera B   FF      2      +284.7 / +267.3      +18.5 / +33.2
=========  ======  =====  ===================  ===================

The camera inputs lose hold, because the data now reach their buffer with
less wire delay: the worst is ``cam_a_data[153]`` at +11.3 ps at FF, where the
group's worst in release 1.1 was +18.9 ps. The eye outputs lose setup,
since the register behind each now drives the long wire, but keep over
50 ps at SS, and gain hold. Every port path keeps its margin.

Sign-off
--------

From a clean clone of commit a2d208e, ``make signoff RECORD=1`` ran whole in
its own order in 247 minutes (``scripts/signoff_releases.sh``). It rebuilt
release 1.0 (final DEF sha256 9a28cd8d...) and started its sign-off run, made
ECO 1 on it (3821bd4e...) and started that run beside the first, then made
the grade (5bac38a9...) and ECO 2 (ba729e34...) on release 1.1. Each lane
took its second run when the first ended, at three jobs a run. The memory in
use peaked at 46.4 GB of 47 with both lanes in their heaviest checks, so
three jobs a run is the most that the machine carries::

    build of release: 275 s
    build of eco: 205 s
    build of grade: 79 s
    build of eco2: 90 s
    sign-off of signoff/dhf.toml ended in 5870 s: SIGNOFF PASS dhf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    sign-off of signoff/dhf_eco1.toml ended in 6476 s: SIGNOFF PASS dhf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    sign-off of signoff/dhf_1g55.toml ended in 7250 s: SIGNOFF PASS dhf_1g55: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    sign-off of signoff/dhf_eco2.toml ended in 7150 s: SIGNOFF PASS dhf_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

ECO 2's run passed ``frozen`` with ``ports``, ``logic``, ``clock_tree``,
``pins``, ``pin_order`` and ``outline`` kept::

    PASS  frozen       7 of 7 items passed, 528 s
            note: logic: frozen.except allows 58 changes
            note: clock_tree: frozen.except allows 58 changes
    PASS  goals        9 of 9 items passed, 0 s

The structure check reported nothing about the spares (open outputs and tied
inputs are neither undriven nets nor unread inputs to it), so no ``[[allow]]``
entry was needed. ``tb/pending`` is empty.

==========================================  =================  =================
Sign-off figure (this run)                  release 1.1        release 1.3
==========================================  =================  =================
setup, functional, SS / TT / FF (ps)        +20.7 / +135.9 /   +20.6 / +135.3 /
                                            +194.3             +193.1
hold, functional, SS / TT / FF (ps)         +16.4 / +9.5 /     +24.6 / +14.2 /
                                            +5.0               +9.4
setup / hold, shift, SS / FF                +2.191 ns / +5.0   +2.191 ns / +9.4
                                            ps                 ps
port skew at SS, clk (ps)                   12.1               12.2
mean clk arrival at SS (ps)                 339.1              339.2
static IR drop, VDD / VSS (estimate)        1.67% / 1.33%      1.67% / 1.33%
power at the workload (estimate)            151.25 mW          151.42 mW
of which leakage at SS (estimate)           4.081 mW           4.092 mW
cells placed                                112,542            113,830
cells added / removed / resized / moved     823 / 0 / 0 / 0    1,288 / 0 / 0 /
                                            (ECO 1)            135
nets rerouted                               1,274 (ECO 1)      573
signal wire length                          1,086,618 um       1,088,204 um
==========================================  =================  =================

Hold at FF rises from +5.0 to +9.4 ps because the repair padded the 40
endpoints closest to the margin, among them the scan inputs that set release
1.1's worst hold. Setup at SS stays within 0.1 ps of release 1.1's. Leakage
rises by 11 uW, against the plan's 14.5 uW for the spares, and power by
0.17 mW, the spares being static. The port registers' skew moves by 0.1 ps.
The spares are 1.07% of the placed cells, and the 1,288 added cells stay
under the bound of 1,488.

The own checks passed on all four layouts in the same run. On release 1.3
they are the floorplan and scan rules with the spare flops (58 on no chain,
D, SI and SE on spare ties, CLK on ungated ``clk`` leaves) and the SLVT
share, the scan flush through all 16 chains, the four-state reset run,
``scan_en`` settling (58 spare flops left out by name), the spare check
(58 clusters of the plan's 21 cells, every input on its cluster's tie, every
output open) and the pin wire check on sign-off's SS extraction, where the
largest pin wire is 9.33 ps (``cam_a_data[510]``) against 11.9 ps:

=========  =====  ======  ======  ====================
Interface  Ports  Median  90%     Largest (ps)
=========  =====  ======  ======  ====================
camera A   518    0.11    0.86    9.33 (data[510])
eye        242    0.02    6.83    9.28 (data[83])
camera B   518    0.11    0.83    8.82 (data[40])
west       112    0.18    1.13    2.46 (scan_out[4])
=========  =====  ======  ======  ====================

The run's commit measured the spare reach to the cluster centres. The reach
check kind by kind and the check of the moved cells came in later commits
and ran on the same layout (final DEF sha256 ba729e34..., the same in the
working tree and the clone): every standard cell lies at most 36.40 um from
a spare of every kind (``input1431``, cluster 0), against 38 um, and the 135
moved cells are exactly the listed ports' first cells. Each new check was
seen to fail once on a bad input: the pin wire check on a SPEF with one port
net's resistors scaled and on one with a port net deleted, the spare check
on clusters missing a cell, a spare output connected, a tie crossed between
clusters, a cluster removed (70 cells beyond 38 um) and one spare flop moved
60 um (565 cells beyond 38 um), the floorplan check on a spare flop clocked
from its tie, from a gated or ``cfg_clk`` leaf, or with SE on ``scan_en``,
the ``scan_en`` check on the last of these, the moves check on one extra
moved cell, and ``make eco2-equiv`` on a copy with one output buffer changed
into an inverter (NOT-EQUIVALENT).

Views
-----

``make eco2-views`` wrote release 1.3's views and read them back, and every
check passed. Pins (1,390 in order), GDS, the netlist with supply pins
(297,635 instances), SDC and SPEF pass. The Liberty models lie -1.75 to +2.03
ps from the block at SS and -2.44 to +2.36 ps at FF over all 2,770 budgeted
port checks, against the 5 ps bound. At the hold of ``cam_a_data[153]`` the
SS model now reads 0.02 ps from the block, where release 1.1's read 5.46 ps
optimistic: its buffer sits 2.5 um from the pin.

CI
--

The CI dry run (``.ci/run`` in a clean clone of commit e9931fd, empty
environment) passed 26 of 26 steps in 36 minutes, while the sign-off runs
above still used most of the machine. The simulation lane took 1,787 s
(bench 549, unit 192, eco-bench 593, eco-unit 231, grade-bench 89,
grade-early 133) and the build lane 2,118 s (synth 41, equiv 50, layout 224,
equiv-routed 53, early-placed 318, checks 125, eco 192, eco-equiv 149,
eco-checks 128, grade 79, grade-equiv 3, grade-checks 126, eco2 90,
eco2-equiv 4, eco2-early 362, eco2-checks 173, the slack gates under a
second). ECO 2's steps add 629 s to the build lane, most of it the early run
on the routed netlist.

What failed or went unchecked
-----------------------------

* ``make signoff`` took 247 minutes, not the three and a half hours
  aimed at. Two runs side by side at three jobs each took 98 to 121 minutes
  a run, and the memory in use peaked at 46.4 GB of 47, so neither a third
  lane nor more jobs a run fits.
* The CI dry run took 36 minutes beside the sign-off runs; on an idle
  machine it has not been timed with ECO 2's steps.
* Global-route overflow stays at release 1.1's one edge, best figure 1.
* Sign-off's mutation draw counts mutants 1, 24, 94, 100 and 104 as
  survivors, as on release 1.1 (``make eco-unit`` kills all five).
* The spare flops are on ``clk`` only, so a fix in the ``cfg_clk`` front end
  has no spare flop of its own clock (review row T4).
* The shift of release 1.1's own sinks on the 46 loaded ``clk`` leaves was
  not measured sink by sink. Sign-off's port skew moved by 0.1 ps and hold at
  FF rose (review row T2).
* No metal-only fix has been made on release 1.3, so the ``base_layers``
  proof of one is untried.
* The release's own updated spare and moves checks ran on the working tree's
  layout, identical to the clone's, not in the clone's ``make signoff``.
