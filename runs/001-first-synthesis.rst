First synthesis and the choice of LANES
=======================================

We synthesized the scatter, one pull quad and push alone, and then the whole
block at every accepted ``LANES`` value, on the RTL of commit 8c45470. Every
run is at the slow corner with LVT and SLVT cells. The figures below are
synthesis estimates: wires are estimated, clocks are ideal and the fakeram
views are typical only. The unit runs have the core clock alone, with 100 ps
kept at each port for the neighbouring unit's register.

Units alone
-----------

``make synth-units`` gives one instance of each unit at 8 lanes.

==============  ======  =========  ==========  =============  =====
Unit            Cells   Registers  Area (um2)  Slack (ps)     SLVT
==============  ======  =========  ==========  =============  =====
Scatter         10,250  3,306      1,814       +5             0.2%
Pull quad       16,055  1,946      2,178       0              29.1%
Push            13,367  3,253      1,952       0              2.7%
==============  ======  =========  ==========  =============  =====

The scatter is far below the plan's 33,000, because one comparator per source
pair serves every slot of the window. The pull quad is heavier than expected,
and two of them at 8 lanes hold about 32,000 cells.

Whole block
-----------

``make synth-lanes`` builds the flat block at each value. The cell area leaves
out the 16 macros (21,932 um2).

=====  =======  =========  ===============  ==========  =====  ===============
LANES  Cells    Registers  Cell area (um2)  Slack (ps)  SLVT   Cycles per tile
=====  =======  =========  ===============  ==========  =====  ===============
5      92,516   22,939     14,656           +1          15.3%  280
6      95,816   23,582     15,045           +1          14.1%  233
7      97,051   23,253     15,067           -2          16.0%  200
8      113,828  25,566     17,372           +1          17.6%  175
=====  =======  =========  ===============  ==========  =====  ===============

The main build (``make synth``, LANES 8 from the RTL default) gives the same
netlist as the LANES 8 trial::

    cells 113828
    registers 25566
    macros 16
    slvt_share 0.176
    area_um2 39303.386

To see where the cells go, we built the block once more with every module kept
and logic still optimised across the borders. That count moves logic between
the scatter and the merge, so the two are given together.

=========================  ========  ========  ========
Unit                       LANES 5   LANES 7   LANES 8
=========================  ========  ========  ========
Scatter (2) and merge      23,698    26,055    26,804
Pull quads (2)             17,077    16,467    32,354
Pull stream                21,657    21,811    21,010
Push                       13,454    13,715    13,475
Warp (2)                   5,879     5,956     5,912
Camera inputs (2)          4,247     4,250     4,250
Level-0 halves (2)         3,205     3,204     3,193
Control and glue           3,149     3,159     3,059
Total                      92,366    94,617    110,057
=========================  ========  ========  ========

Only the pull quads and, a little, the scatter follow ``LANES``. The pull
stream, push, warp and camera inputs make up about 45,000 cells at any value.

Placed cells
------------

A first placement of an earlier 116,511-cell netlist held 133,057 instances
after repair, so the layout adds about 16,500 cells before the clock tree:
6,834 endcaps and taps, 1,176 tie cells, 1,356 port buffers and the repair
buffers. The clock tree and hold buffers come on top and are not known yet.
This gives about 109,000 placed cells at 5 lanes, 114,000 at 7 and 130,000 at
8, before the tree.

No value reaches the planned 80,000 placed cells. Note that the locked limits
give ``cells = 160000`` as the planned size, twice the requirements' estimate
of about 80,000, so the size check (1.5 times that) does not bind here. The
bound that does is the 110,000 synthesized cells that one sign-off level fits
on this machine.

LANES
-----

LANES 8 is out at 113,828 synthesized cells. Of the rest, 5 comes nearest to
80,000 placed cells, 4,500 cells below 7, so on these figures the plan's rule
points to ``LANES = 5``. The price is throughput: 280 cycles per tile against
200 at 7 lanes, or 4.3 ms for a 3,600x3,200 stereo frame against 3.1 ms.
Small changes of the settings moved one build by up to 3% during these trials,
so the order of 5 and 6 is not firm. The next section settles the choice.

After the pull parent was pipelined
-----------------------------------

The pull parent then gained a pipeline stage in its weighted sum, and the RTL
default became ``LANES = 7``. We repeated the trials on that working tree,
before it was committed:

=====  =======  =========  ==========  =====
LANES  Cells    Registers  Slack (ps)  SLVT
=====  =======  =========  ==========  =====
5      92,820   24,146     +2          6.2%
6      95,463   24,789     +4          6.5%
7      95,202   24,460     0           8.3%
8      113,473  27,593     +1          9.7%
=====  =======  =========  ==========  =====

One pull quad alone now has 16,888 cells and 2,766 registers, with 13.2%
SLVT. LANES 8 is still over 110,000. Values 5 to 7 now lie within 2.6% of
each other, about the spread that small changes gave, so 7 costs nothing that
we can measure and keeps 200 cycles per tile. We recommend ``LANES = 7``,
which is now the RTL default. The build of the block at the default gives 94,866 cells at
7.4% SLVT, met by 2 ps in the estimate, and it was proved equal to its RTL.

Settings
--------

The first whole builds put 33 to 34% of the cells into SLVT, over the 28%
cap. Two things drove it. The estimated tree depth was taken from every port
path, so the eye and camera handshakes looked 150 ps shorter than they will be
once the port budgets count from the mean clock arrival. And the default
leakage price let SLVT in wherever it saved area. We made the clocks ideal in
synthesis and raised the leakage price from 0.04 to 0.15. On the same RTL at 7
lanes:

==========================  ======  ==========  ==========  =====
Settings                    Cells   Area (um2)  Slack (ps)  SLVT
==========================  ======  ==========  ==========  =====
Tree at ports, price 0.04   97,060  37,135      -6          26.4%
Ideal clocks, price 0.15    97,051  36,998      -2          16.0%
==========================  ======  ==========  ==========  =====

The synthesis rule now fails when the SLVT share passes 28%.

Latest paths
------------

The latest path at 8 lanes runs through the pull parent, from the stage-2
table entry to the weighted sum (about 20 cells, 1 ps to spare). At 5 to 7 lanes it
is the same path. The second is ``eye_ready`` into the eye skid buffer, which
fans out to every entry's enable after the 250 ps input budget (26 ps to
spare). Both leave no room for placement, so they are the first to watch.
After the pull parent was pipelined, the latest path moved into the first half
of the split sum, in the pull stream's own engine, with 2 ps to spare.

What was checked
----------------

The constraints passed the early sign-off run on the LANES 8 netlist in both
modes (lock, sdc, constrained, exceptions), and again on a first placed DEF
with its scan chains and taps. On that DEF the crossing check found the 77
crossings of the register port and the two resets, each with its listed
scheme. The netlist was proved equal to
the RTL, with ``scan_en`` held at 0. An earlier netlist had failed that proof
because a pacing stamp in the merge was read but never driven, which the RTL
then fixed. Another proof stayed open because the pull parent changed between
synthesis and the writing of the reference, so synthesis now takes a copy of
the sources and the proof reads that copy. The placed cell counts above are estimates, and no timing after
placement was run for this record. The top-level testbench did not pass yet
on this RTL, so no netlist simulation was run.
