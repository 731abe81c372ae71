=================
Integration notes
=================

dalhousie-dhf is delivered as one flat ASAP7 hard macro, ``dhf``, that abuts
the fabric router on its south edge and takes its clocks, resets, register port
and scan on its west edge. Its north and east edges have no pins. The ports and
their behaviour are given in the interface document (dalhousie-dhf interface),
and the floorplan, power grid and clock tree in the specification
(dalhousie-dhf specification).

Each figure below names its source. The views, and the figures read from them
or from the layout's own reports, come from the layout of release 1.0 (commit
7281303), which repairs hold on the routed and extracted block. The figures
that only sign-off measures (IR drop, power, mean clock arrivals, port skew,
DRC coverage and the equivalence points left to random cycles) come from the
whole sign-off run of release 1.0 (run record Global-route closure and
sign-off of release 1.0), which passed every check that applies to the
block, as do the results of the ``make checks`` that followed it.


Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, which adds two read-only registers,
HOLES_0 (0x0A) and HOLES_1 (0x0B), that count the level-0 holes of each eye
modulo 2^32 (interface document, registers section). Before the ECO both
indices read 0. Nothing else changes at the boundary: the ports, pin shapes,
pin order, outline and supply straps are release 1.0's, and so is the place
and orientation of every cell. The ECO added 823 cells in free sites, where
only fill and decap gave way (run record ECO 1: hole counters on the routed
release 1.0).

The views of release 1.1 are written from the ECO's layout (``make views
VIEWS_LAYOUT=build/eco/layout VIEWS_DIR=build/eco/views
VIEWS_MODEL=build/eco/src/model/dhf_model.sv``; final DEF sha256
3821bd4e...), with the patched reference model. Their read-back gave:

* pins, GDS, netlist with supply pins, SDC and SPEF pass, as for release
  1.0: 1,390 signal pins in order, 114 VDD and 115 VSS straps, 295,758
  instances in ``dhf_pg.v``, the same GDS file as sign-off's;
* the Liberty model at FF lies -5.30 to +4.80 ps from the block over all
  2,770 port checks (the check's script run on the read-back's tables after
  the SS failure had stopped it);
* the Liberty model at SS fails by 0.46 ps: it is 5.46 ps optimistic at the
  hold of ``cam_a_data[153]``, against the 5 ps bound. The cause is given
  under Read-back below and is the same as on release 1.0's layout.

Figures that sign-off measures on release 1.1 (its whole run of the ECO's
configuration): setup +0.021 ns (functional, SS), hold +0.005 ns (functional,
FF), port skew at SS 10.6 ps (clk) and 1.3 ps (cfg_clk), mean clock arrival
at SS 339.1 ps (clk) and 350.1 ps (cfg_clk), static IR drop 1.67% (VDD) and
1.33% (VSS) and 151.3 mW at the workload, the last two estimates. The rest of
these notes gives release 1.0's figures unless a line names release 1.1.

Release 1.2 (1.55 GHz)
======================

Release 1.2 is the 1.55 GHz grade of release 1.1: the same function, ports,
pin shapes, pin order, outline, supply straps, clock tree and scan chains,
closed at a 645 ps core clock (dalhousie-dhf specification, section Speed
grade 1.55 GHz). No cell of release 1.1 moved and none was added. 561 gates
went from LVT to their SLVT twins and 8 cells were sized (run record Speed
grade 1.55 GHz). The SoC picks one grade for its clock and takes that
grade's views. Both grades stay valid.

=====================================  ====================  ====================
Figure                                 1.475 GHz (1.1)       1.55 GHz (1.2)
=====================================  ====================  ====================
core period                            678 ps                645 ps
setup at SS, functional (sign-off)     +20.7 ps              +6.3 ps
hold at FF, functional (sign-off)      +5.0 ps               +5.0 ps
port skew at SS, clk                   12.1 ps               12.1 ps
power at the workload (estimate)       151.3 mW              157.5 mW
leakage at SS (estimate)               4.08 mW               4.12 mW
static IR drop, VDD / VSS (estimate)   1.67% / 1.33%         1.74% / 1.39%
SLVT share of the placed cells         6.7%                  7.2%
final DEF sha256                       3821bd4e...           5bac38a9...
=====================================  ====================  ====================

The views of release 1.2 are written from the grade's layout at 645 ps
(``make grade-views``, into ``build/grade/views``), with release 1.1's
reference model. Their Liberty models time the block at 645 ps, and the
resolved SDC sets ``clk`` to 645 ps with every bound that follows the
period (the register-port crossings, the resets and the lockup latch at
645 ps, the scan budgets at 258 ps). The views of the two grades must not be
mixed. A top that closes at 678 ps with release 1.2's views is correct but
runs the block slower than it can, and one that takes release 1.1's views at
645 ps misses setup inside the block.

The read-back of release 1.2's views gave the same results as release
1.1's: pins, GDS, netlist with supply pins, SDC and SPEF pass, the Liberty
model at FF lies -5.30 to +4.80 ps from the block, and the Liberty model at
SS is 5.46 ps optimistic at the hold of ``cam_a_data[153]`` against the 5 ps
bound. The grade moved no cell, so that input's buffer stays 16.5 fF of wire
from its pin and the cause given under Read-back is unchanged.

What the SoC gives up for the faster grade is margin and power. Release 1.2
meets setup at SS by +6.3 ps where release 1.1 keeps +20.7 ps, so a later
change of the block has less to spend, and the workload draws 4.1% more
power, most of it dynamic. The port budgets are the same in ps, so the top's
paths to and from the block lose the same 33 ps of period that the block
lost.

The figures of the table come from the whole ``make signoff`` run of commit
fad413a (run record Speed grade 1.55 GHz), the estimates resting on the
fakeram's typical-only model.


Release 1.3 (spare cells)
=========================

Release 1.3 is release 1.1 with 58 clusters of spare cells and with the
first cells of 135 long port wires moved to their pins (dalhousie-dhf
specification, section Spare cells and port buffers, release 1.3). The
function, ports, pin shapes, pin order, outline, supply straps, clock tree
and scan chains are release 1.1's, and so is every port budget. It is the
release for masks and the base for later metal-only fixes.

=====================================  ====================  ====================
Figure                                 release 1.1           release 1.3
=====================================  ====================  ====================
setup at SS, functional (sign-off)     +20.7 ps              +20.6 ps
hold at FF, functional (sign-off)      +5.0 ps               +9.4 ps
port skew at SS, clk                   12.1 ps               12.2 ps
power at the workload (estimate)       151.3 mW              151.4 mW
leakage at SS (estimate)               4.08 mW               4.09 mW
static IR drop, VDD / VSS (estimate)   1.67% / 1.33%         1.67% / 1.33%
largest pin wire delay at SS (Elmore)  32.45 ps              9.33 ps
placed cells                           112,542               113,830
final DEF sha256                       3821bd4e...           ba729e34...
=====================================  ====================  ====================

Spare map
---------

Every cluster holds the same 21 cells: INVx1 (3), BUFx2, NAND2x1, NAND3x1,
NOR2x1, NOR3x1, AND2x2, OR2x2, XOR2x1, XNOR2x1, AOI21x1, OAI21x1, AOI22x1,
OAI22x1, AO21x1, AO32x1 (2), SDFHx1 and TIELOx1, all LVT. Each instance is
named ``spare_c<cluster>_<kind><n>`` (``spare_c07_nand20``,
``spare_c07_inv2``), the tie ``spare_c<cluster>_tielo`` and its net
``spare_c<cluster>_lo``. Every standard cell lies within 38 um of a spare of
every kind. Places are the centres of the clusters' cells.

.. include:: spare_map.rst

Metal-only fixes
----------------

A fix on release 1.3 changes wires and vias on M1 to M7 only. It cuts the
tie wire of each spare input it uses and wires the input to its driver, and
wires the spare's output, which is open, to its loads. A spare flop is
already clocked from the ``clk`` leaf in the table; it joins a scan chain
beside its neighbour on that leaf, with its SE moved from the tie to
``scan_en``'s nearest buffer. A constant 1 comes from a spare inverter on
the tie. A fix in the ``cfg_clk`` front end has no spare flop of its clock.
The fix is signed off with a configuration whose ``[frozen]`` start is
release 1.3's final DEF, keeping ``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline``, so that every cell, fill and decap cell stays
in its place.

Releases and their views
------------------------

=======  ==========  ======  ==================================================
Release  Grade       Spares  Views
=======  ==========  ======  ==================================================
1.0      1.475 GHz   none    ``make views`` (``build/views``)
1.1      1.475 GHz   none    ``make views VIEWS_LAYOUT=build/eco/layout ...``
1.2      1.55 GHz    none    ``make grade-views`` (``build/grade/views``)
1.3      1.475 GHz   58      ``make eco2-views`` (``build/eco2/views``)
1.4      1.475 GHz   58      ``make eco3-views`` (``build/eco3/views``)
1.2.1    1.55 GHz    none    ``make grade-eco4-views`` (``build/grade-eco4/views``)
1.4.1    1.475 GHz   58      ``make eco4-views`` (``build/eco4/views``)
=======  ==========  ======  ==================================================

Release 1.2 carries no spares, and its SS model keeps the 5.46 ps read-back
miss at ``cam_a_data[153]``, since the grade moved no cell. Release 1.3's views (``make eco2-views``) pass every read-back check: the
Liberty models lie -1.75 to +2.03 ps from the block at SS and -2.44 to +2.36
ps at FF, and the hold of ``cam_a_data[153]`` now reads 0.02 ps from the
block, since its buffer sits 2.5 um from the pin. The figures of the table
come from the whole ``make signoff`` run of commit a2d208e (run record ECO 2:
spare cells and port buffers at their pins), the estimates resting on the
fakeram's typical-only model.


Release 1.4 (TILES_OUT read-and-clear)
======================================

Release 1.4 is release 1.3 with one change of function, made in metal alone
on 17 of its spares (dalhousie-dhf specification, sections Tile counter and
Metal-only fix, release 1.4). It is the 1.475 GHz release for masks. Release
1.2, the 1.55 GHz grade, stays without the change.

For software, a write of TILES_OUT now returns bits 16:0 as they stood and
clears them, and bit 16, WRAPPED, tells that the 16-bit count passed 0xFFFF
since the previous such write. One write of TILES_OUT at each frame end gives
the tiles since the last one, and the values of all writes add up to the
tiles that left the block. ID reads 0x000DF2 in bits 31:8 (0x000DF207 at 7
lanes), so a driver can tell release 1.4 from the earlier releases, whose
writes of TILES_OUT return 0 and clear nothing. A write of TILES_OUT whose
``reg_ack`` a configuration reset cuts off is issued again, and the value of
the first, if the core performed it, is lost (interface, Where requests
meet).

For test, the WRAPPED flop joins scan chain 3, which grows from 1,630 to 1,631
flops and now inverts end to end (interface, Scan). Patterns for release 1.4
must use its chain report; those of releases 1.1 to 1.3 do not fit chain 3.

For masks, release 1.4's GDS differs from release 1.3's on M2 to M7 and V1 to
V6 only (``make eco3-masks``). Every base layer, the placement of every cell
and M1, M8 and M9 are release 1.3's, so a mask shop can reuse release 1.3's
base-layer and M1 masks.

Releases 1.4.1 and 1.2.1 (BG_TABLE fix)
=======================================

Releases 1.4.1 and 1.2.1 are the two releases in production: release 1.4 and
the 1.55 GHz release 1.2, each with the BG_TABLE fix made by moving one
buffer input in metal (dalhousie-dhf specification, section BG_TABLE fix,
releases 1.4.1 and 1.2.1). A BG_TABLE write now stores ``min(wdata[6:0],
64)`` whatever bits 31:7 hold. Earlier releases store 64 whenever any of bits
31:7 is set, so drivers that may meet them write those bits as 0.

The ports, pins, timing views, scan chains and test patterns are those of
release 1.4 or 1.2, since no cell and no port wire changed. The netlist, the
SPEF and the GDS are new. Each GDS differs from its release's on M2, M3, V1
and V2 alone (``make eco4-masks``, ``make grade-eco4-masks``), so a mask shop
reuses the base-layer and M1 masks, and the masks above M3, of release 1.4 or
1.2.

The ID is unchanged (0x000DF207 and 0x000DF107 at 7 lanes), so the block
cannot tell a release with the fix from one without it. A driver that must
know writes 0x80 to a BG_TABLE entry and reads it back before it loads the
table: 0 means the fix is present, 64 that it is not.

Spares left
-----------

Of the 1,218 spare cells, 17 are used, in clusters 10 to 13 beside the
register file: 10 of cluster 13's 19 logic cells and its flop, 3 of cluster
12's, 1 of cluster 11's and 2 of cluster 10's. The other 54 clusters are
whole. Around clusters 10 to 13 the nearest unused AND2 and AOI21 now lie up
to 46.5 um away, beyond the 38 um of the plan, for 1,172 cells
(``make eco3-checks`` lists them). A later fix there takes an AND2 from
cluster 10, 3 or 20 to 23, and an AOI21 from cluster 11 or 12.


Hand-off views
==============

``make views`` writes the views from the routed layout into ``build/views``
(about 5 minutes). It takes whatever layout lies in ``build/layout`` and
never rebuilds it, and it writes the views again whenever that layout's
content changes.

===============  =================================  ==============================================
View             File                               Contents
===============  =================================  ==============================================
GDS              ``dhf.gds``                        the GDS that sign-off reads, with the standard
                                                    cells' layouts merged in
LEF              ``dhf.lef``                        outline, signal pins, the M9 straps as the
                                                    supply pins ``VDD`` (``USE POWER``) and
                                                    ``VSS`` (``USE GROUND``), and obstructions
netlist          ``dhf.v``                          the routed netlist, scan chains included
netlist for LVS  ``dhf_pg.v``                       the same netlist with ``VDD`` and ``VSS``
                                                    ports, every cell's supply pins connected, and
                                                    the tap, fill and decap cells
Liberty, SS      ``dhf_ss.lib``                     functional mode at 0.63 V, 100 C
Liberty, FF      ``dhf_ff.lib``                     functional mode at the kit's fast corner
SPEF             ``dhf_ss.spef``, ``dhf_ff.spef``   parasitics of the routed block
SDC              ``dhf_func.sdc``,                  the constraints of each mode, resolved so that
                 ``dhf_shift.sdc``                  a tool reads them alone
pin order file   ``dhf.pins``                       the south and west pins in order, generated
                                                    from the RTL port list
reference model  ``dhf_model.sv``                   the SystemVerilog model of the eye output
===============  =================================  ==============================================

The SRAMs are empty cells in the GDS, because the kit has no layout for the
fakeram macros. The top must bring their layouts under the same cell names
(``fakeram7_64x256`` and ``fakeram7_128x64``).

The LEF blocks M1 to M7 over the whole die. M8 is blocked only where the
block draws it, which is the SRAM straps and the landings of the via stacks
that join the rails to each M9 strap (59,561 rectangles on the layout of
release 1.0, commit 7281303). M9 holds nothing but the supply pins, so it has
no obstruction. The cut layers have none either.

The SDC views are written in an OpenROAD session after it has read the
project's constraints on the routed layout, with SS and FF loaded together. They
contain clocks, uncertainties, derates, case analysis, drivers, loads,
exceptions and every port delay as a plain number, and they source nothing.
Each port delay keeps the ``-reference_pin`` of the register that the budget
counts from (one register per clock, nearest the mean clock arrival at both
corners), so the budget holds at every corner. That pin is an inner pin of
the netlist, so the files are read with ``dhf.v``. Times are in ps and loads
in fF, as in the kit's libraries, and the files have no ``set_units``.

The Liberty views are written in one router session per corner, from the
resolved functional constraints without the input driving cells, so each arc
starts at the block's pin and the top adds its own driver. The router times
each input of a gate on its own there, as OpenSTA does in sign-off and in the
read-back. By default it counts a gate whose inputs switch together on one
signal as faster, and on the layout of release 1.0 the SS view then asked up
to 11 ps more hold of the register port's inputs than the block needs.
``scan_en`` is
held at 0 and has no arcs. Each view has setup and hold arcs for every
budgeted input, clock-to-output arcs for every budgeted output, and the
shortest and longest clock tree paths of ``clk`` and ``cfg_clk``. The
clock-to-output arcs carry no derate, so the top must set the 5% early and
late derates that the block's constraints set. The setup and hold arcs
already include the block's derates. The kit's extraction rules hold a single
model, so the two SPEF files carry the same resistances and capacitances.

The SRAM macros come with a typical-only, abstract model. Every timing figure
that passes through an SRAM, in the Liberty views as in the block's own
reports, is therefore an estimate.

Another routed layout is named on the command line, with a folder of its own
for the views and its own reference model. The ECO of release 1.1, for
example, takes::

   make views views-check VIEWS_LAYOUT=build/eco/layout VIEWS_DIR=build/eco/views \
     VIEWS_MODEL=build/eco/src/model/dhf_model.sv VIEWS_SIGNOFF=signoff/dhf_eco1.toml

The layout folder must hold ``results/6_final.odb``, ``final.def``,
``final.v`` and ``final.gds``. ``VIEWS_SIGNOFF`` names the sign-off
configuration whose GDS the GDS view must equal, and ``VIEWS_PINS`` the pin
order file (``flow/dhf.pins`` by default). The read-back then writes into a
folder named after the views folder with ``-check`` added
(``build/eco/views-check``).

Read-back
---------

``make views-check`` reads every view back in a fresh session of the router,
the timer or KLayout, and fails on any mismatch (about 4 minutes, four
sessions at a time, into ``build/views-check``). The results below are from
the views that commit b238750 wrote from the layout of release 1.0 (commit
7281303). Every check passed except the Liberty check at SS, which fails by
0.46 ps at one camera input.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Check
     - What is compared
     - Result
   * - pins
     - The LEF in the router beside the layout, the GDS in KLayout, and the
       netlist in the timer. Names and directions of the pins, LEF pin shapes
       against the layout's, supply pins against the layout's M9 straps, a
       GDS label on each LEF pin over a pin shape, obstructions, and the pin
       order of both edges against the pin order file.
     - 1,390 signal pins in all three views, with the same directions.
       ``VDD`` has 114 straps and ``VSS`` 115, as in the layout. All 1,392
       pins are labelled. No M8 shape lies outside the obstructions, and no
       signal is routed on M8 or M9. 1,278 south and 112 west pins are in
       order.
   * - GDS
     - The view against sign-off's GDS file, and every placed cell for a
       drawn cell in the GDS.
     - The same file. 192 of the 194 placed cells are drawn, and the two
       SRAM cells are empty.
   * - netlist for LVS
     - ``dhf_pg.v`` in the router, against the layout and against ``dhf.v``.
     - 294,538 cells, as placed. 589,076 supply pins, every one on ``VDD``
       or ``VSS``. The 111,735 cells of ``dhf.v`` have the same masters and
       signal connections, and the other 182,803 are taps, fill and decap.
   * - SDC
     - Each resolved SDC read alone with ``dhf.v``. Each mode timed at SS
       and FF with the SPEF, under the resolved and under the project's
       constraints.
     - No warning and no error. The project's constraints choose the
       reference register again at each corner, so all ports of a clock move
       together by at most 0.9 ps at SS and 0.5 ps at FF (``scan_clk`` in
       shift at both). The bound is 5 ps. The worst setup and hold slacks
       differ by at most 0.61 ps. The worst hold slack of the functional
       mode at FF is +9.6 ps under the resolved constraints and +9.4 ps
       under the project's (``reg_addr[4]``).
   * - SPEF
     - Each SPEF read with ``dhf.v`` in the timer.
     - No unmatched name. 1,182 driver pins have no SPEF net, and none of
       them has a load (unused SRAM read bits and adder outputs).
   * - Liberty
     - Each view in place of the block under the same budgets, with the
       reference register's clock arrival added to each port delay, against
       the block with its SPEF at the same corner. The worst port of each of
       17 port groups is compared, for setup and for hold.
     - Every budgeted port has its arcs. The 34 compared slacks differ by
       at most 1.6 ps at SS (the hold of ``cam_b_data[33]``) and 1.0 ps at
       FF. At SS the check fails, because at one of the 2,770 budgeted
       checks the model is 5.46 ps more optimistic than the block, against
       a bound of 5 ps (the hold of ``cam_a_data[153]``, 50.4 ps in the
       block). The check stops at the first corner that fails, so FF was
       compared afterwards with the same script on the timer's FF results.
       Over all budgeted checks the model lies from 3.6 ps more pessimistic
       to 5.5 ps more optimistic than the block at SS, and from 5.3 ps more
       pessimistic to 4.8 ps more optimistic at FF.

The camera input's gap comes from its wire. ``cam_a_data[153]`` reaches its
input buffer over 16.5 fF of wire. In the block the BUFx2 of the budget
drives that wire as a resistive net, and the buffer sees a 109 ps falling
edge 50.3 ps after the driver's input switches (SS, early). The top's timer
puts the same capacitance on the driver as one lump (39.4 ps, with an 85 ps
edge at the pin) and then adds the wire's delay that the view holds (13.0 ps,
with a 129 ps edge at the buffer). The data therefore reach the buffer 2.1 ps
later and with a slower edge, which costs the buffer another 3.1 ps, so hold
at this port reads 5.5 ps better than it is, and setup 3.6 ps worse.
A timing model cannot hold the resistance of a pin's wire, so only a shorter
wire between the pin and its buffer closes this gap.

``make views-check-faults`` runs each check on a copy of the views with one
spoiled file (about 8 minutes), and on the views of commit b238750 every
check rejected its fault. The faults are a LEF without one pin, a GDS
with one standard cell emptied, a supply netlist with one tap's ``VDD`` left
open, an SDC with a misspelled port, an SDC with one budget moved by 10 ps, a
SPEF without one net, and an SS model with one port's setup 20 ps later.

Some things are not read back. No LVS compares ``dhf_pg.v`` with the GDS
outside sign-off, no top has been placed and routed against the LEF, and the
shift mode has no timing model to compare. The SPEF is checked for names and
annotation, not against sign-off's own extraction. On the layout of release
1.0 the views give an SS setup slack of 13.3 ps and the whole sign-off run
14.8 ps, since sign-off extracts the layout again itself, with via
resistances of its own.


Outline and pins
================

The block is a rectangle of 1.4:1 with its long edge south, frozen at RTL
freeze. Its pins sit on the south and west edges only, each a 0.024 um wide
shape that reaches 0.084 um into the block from the die edge.

==========================  ============================================
Item                        Value
==========================  ============================================
die                         314.874 x 224.910 um, origin at the
                            south-west corner
core                        309.258 x 220.590 um, 2.808 um in from west
                            and east, 2.160 um from south and north
south pins                  1,278 on M5, from x 2.928 to 311.976 um,
                            0.240 or 0.288 um apart (five or six M5
                            tracks of 0.048 um)
west pins                   112 on M4, from y 4.464 to 72.696 um,
                            0.576 or 0.624 um apart
north and east edges        no pins
signal layers inside        M1 to M7
==========================  ============================================

The figures are read from the LEF view of the layout of release 1.0 (commit
7281303). The derivation of the outline and the pin spacing is in the
specification (dalhousie-dhf specification, sections Outline and Pins).

The fabric router abuts the south edge with fixed pins, so the block matches
them one for one. From west to east the south pins run in the router's order:

===========================  =====  ==========================================
Group                        Pins   Order
===========================  =====  ==========================================
camera A                     518    ``cam_a_valid``, ``cam_a_ready``, lanes 0
                                    to 11 of ``cam_a_data``
eye                          242    ``eye_valid``, ``eye_ready``, lanes 0 to 7
                                    of ``eye_data``
camera B                     518    ``cam_b_valid``, ``cam_b_ready``, lanes 0
                                    to 11 of ``cam_b_data``
===========================  =====  ==========================================

The bits of a lane are adjacent with bit 0 westmost. The order is generated
from the RTL port list into the pin order file and is never swapped, neither
by the block's router nor by the top, because each pin meets its partner on
the router by position. The floorplan check of ``make checks`` compares every
south pin with the pin order file and found all 1,278 in order on the layout
of release 1.0 (commit 7281303), after its whole sign-off run. The west pins
follow the RTL port list from south to north, from ``clk``, ``rst_n``, ``cfg_clk`` and ``cfg_rst_n``
through the register port to ``scan_out[15]``, and stay within the southern
third of the edge.


Supply
======

The block's supply pins are its M9 straps, vertical, 0.4 um wide, running
over the core from y 2.12 to 222.76 um. Each net has one strap every 2.7 um,
and the VDD and VSS straps alternate 1.35 um apart.

======  =======  ===================  =======================
Net     Straps   First and last x     Pitch
======  =======  ===================  =======================
VDD     114      4.633 to 309.733 um  2.7 um
VSS     115      3.283 to 311.083 um  2.7 um
======  =======  ===================  =======================

The LEF view blocks M1 to M7 over the whole die. On M8 it blocks only what
the block draws (see Hand-off views), so the top can route across the block
on the M8 tracks between those shapes, and M9 carries only the supply pins.
The top places nothing over the block. It connects its own grid to the straps
from above, through V9 from the Pad layer, along their length. The straps end
at the core edge, short of the die edge, so they cannot be joined by
abutment.

The specification allows 3% static IR drop per rail at SS (18.9 mV at
0.63 V). Sign-off measures the block's drop from its M9 pins, and the top's
own drop up to those pins adds to it, so we split the 3% between the two
levels.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Share
     - VDD
     - VSS
     - Source
   * - specification's limit, whole chip
     - 3% (18.9 mV)
     - 3% (18.9 mV)
     - specification, section Power grid
   * - block, measured from its M9 pins (estimate)
     - 1.67% (10.5 mV)
     - 1.33% (8.4 mV)
     - whole sign-off run of release 1.0, static, with ideal supplies at
       the M9 pins
   * - block's budget
     - 2.0% (12.6 mV)
     - 2.0% (12.6 mV)
     - this document
   * - top, from its supply to the M9 pins
     - 1.0% (6.3 mV)
     - 1.0% (6.3 mV)
     - this document

The drop rests on the SRAMs' typical-only power figures, so it is an
estimate, and the block's budget keeps at least 0.3% above it for that and
for a later layout. The top must show a drop of at most 1.0% per rail at the
block's M9 pins with the block drawing its workload power (152.4 mW in the
whole sign-off run of release 1.0, also an estimate).


Clocks
======

=============  ==========  =========================================================
Clock          Frequency   Notes
=============  ==========  =========================================================
``clk``        1.475 GHz   678 ps, the core clock and the clock of every south port,
                           which the fabric router's ports share
``cfg_clk``    250 MHz     4.0 ns, the register port's clock
tester clock   200 MHz     5.0 ns, drives both ``clk`` and ``cfg_clk`` in scan shift
=============  ==========  =========================================================

``clk`` and ``cfg_clk`` are asynchronous. The register port carries every
crossing through two-flop synchronizers inside the block, so the top declares
the two clocks asynchronous and never balances one against the other. In
scan shift both pins carry the same tester clock. For that the layout flow
delays the ``cfg_clk`` root until its mean insertion at SS is close to that of
``clk``, and the lockup latch covers the rest (specification, section Scan).

Each clock tree starts at its west pin. The top balances its own clock tree
(for ``clk``, the fabric router's clock) against the block's insertion delay.
The Liberty views give it as the shortest and longest clock path from the pin
to a clock pin inside, and the top's timer reads them from there. The table
gives them for a rising edge with 20 ps of transition at the pin, beside the
mean clock arrival at the registers that sign-off measured.

===========  ======  ==================  ==================  ==================
Clock        Corner  Shortest path       Longest path        Mean at registers
                     (Liberty view)      (Liberty view)      (sign-off)
===========  ======  ==================  ==================  ==================
``clk``      SS      223 ps              340 ps              339 ps
``clk``      FF      146 ps              223 ps              213 ps
``cfg_clk``  SS      323 ps              331 ps              350 ps
``cfg_clk``  FF      192 ps              197 ps              202 ps
===========  ======  ==================  ==================  ==================

The Liberty figures are from the SS and FF views (``dhf_ss.lib`` and
``dhf_ff.lib``) of the layout of release 1.0 (commit 7281303), and the means
from the functional mode of the whole sign-off run of release 1.0.
Sign-off's figure includes the BUFx2 that the constraints put in front of each
input, which the views leave to the top. Inside the block the south port
registers lie within 10.7 ps of their mean arrival at SS (the same run).


Port timing
===========

The block's constraints budget each port against the mean clock arrival at
its registers, as the specification's limits require. These budgets hold the
block's own paths, and the top must meet them from outside.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Budget at the block's pins, from the mean clock arrival
   * - ``cam_*_data``, ``cam_*_valid``, ``eye_ready``
     - arrive at most 250 ps and at least 0 ps after the ``clk`` edge
   * - ``eye_data``, ``eye_valid``, ``cam_*_ready``
     - the top keeps 270 ps before the next ``clk`` edge to capture them, and
       needs no hold time after the edge
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - arrive at most 1.8 ns and at least 0 ns after the ``cfg_clk`` edge
   * - ``reg_ack``, ``reg_rdata``
     - the top keeps 1.8 ns before the next ``cfg_clk`` edge
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 40% of the ``clk`` period in functional mode (``scan_in[0]``, which
       meets ``cfg_clk`` flops, 40% of the ``cfg_clk`` period), and 40% of
       the tester clock's period in shift
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous, and the block bounds its own path from each pin to its
       synchronizer by one ``clk`` period

The budgets assume a BUFx2_ASAP7_75t_L driving each input and 3 fF on each
output. A weaker driver or a larger load must be agreed before the views are
used.

The top's timer reads the Liberty views, which count from the clock pin
instead. The table gives the worst entries of each port group, at 20 ps of
transition on clock and data and at the smallest load of the tables (about
5 fF), beside the budget that each one serves. A negative setup lets the data
arrive after the edge.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports and arc from the clock pin
     - SS
     - FF
     - Budget it meets
   * - camera inputs and ``eye_ready``, setup
     - at most -6 ps
     - at most -19 ps
     - arrive by 250 ps
   * - camera inputs and ``eye_ready``, hold
     - at most 271 ps
     - at most 175 ps
     - 0 ps minimum
   * - eye outputs and camera ``ready``, clock to output
     - 420 to 534 ps
     - 257 to 315 ps
     - 270 ps kept by the top
   * - register port inputs, setup
     - at most 38 ps
     - at most 5 ps
     - arrive by 1.8 ns
   * - register port inputs, hold
     - at most 272 ps
     - at most 168 ps
     - 0 ns minimum
   * - ``reg_ack`` and ``reg_rdata``, clock to output
     - 448 to 537 ps
     - 258 to 303 ps
     - 1.8 ns kept by the top

These come from the views of the layout of release 1.0 (commit 7281303) and
agree with the budgets at every port and both corners. The tightest is the
hold of ``reg_addr[4]`` at FF, with 9.5 ps to spare in the FF view. For
example, with the mean arrival of 339 ps at SS that the whole sign-off run of
release 1.0 measured, a camera input that arrives 250 ps after it reaches the
pin 589 ps after the ``clk`` edge, which the view's setup of -6 ps allows up
to 684 ps. Its hold of up to 271 ps after the pin edge lies before the mean
arrival, where the budget's 0 ps minimum counts from. The long
hold times come from the block's clock tree. Once the top balances its own
tree against the block's insertion delay, the router launches its data about
that much after the edge at the block's pin, which covers them. Both views
time the functional mode only, with ``scan_en`` held at 0, so ``scan_en`` has
no arcs in them.


Resets
======

``rst_n`` resets the core and ``cfg_rst_n`` the register port's front end.
Both are active low and asynchronous at the pins, and each passes a two-flop
synchronizer in its own clock domain. They may be asserted and released at
any time and in any order, and either domain may be reset alone. Every
flip-flop resets synchronously, so both clocks must run while their reset is
asserted. The latencies are given in the interface document (dalhousie-dhf
interface, section Resets), counted from the synchronized reset, which changes
at the second clock edge after the pin.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Reset
     - Minimum pulse
     - What it alone does
     - First access after it
   * - ``rst_n``
     - 2 ``clk`` cycles, ``clk`` running
     - Returns every register to its reset value, clears CTRL.EN, sets every
       camera count to 0 and empties the block. The camera ``ready`` outputs
       and ``eye_valid`` are 0 from 2 cycles after the synchronized reset
       falls until 34 cycles after it rises. The register port's front end is
       not touched.
     - A request held through the reset is performed 36 core cycles after
       the synchronized reset rises. The core acknowledges it at 37 cycles,
       and ``reg_ack`` follows at the third or fourth ``cfg_clk`` edge after
       that.
   * - ``cfg_rst_n``
     - 2 ``cfg_clk`` cycles, ``cfg_clk`` running
     - Clears only the register port's front end. Registers, tiles in flight
       and the streaming ports go on. A request not yet acknowledged gets no
       ``reg_ack``, and the core may or may not have performed it.
     - A request held high is taken 6 ``cfg_clk`` cycles after the
       synchronized reset rises, and its ``reg_ack`` follows 3 or 4 cycles
       later.

At power-up both resets are asserted with both clocks running, and released in
any order. Software then reads ID (0x000DF207 at 7 lanes in release 1.4,
0x000DF107 in earlier releases) to see the port answer, writes the gains, threshold and background table, and sets CTRL.EN.
The cameras must start again with beat 0 of a tile after every core reset,
and the eye sink must drop any tile that it had only partly received. A
request that was in flight without ``reg_ack`` during a configuration reset
must be issued again.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Value
     - Source
   * - chains
     - 16, ``scan_in[i]`` to ``scan_out[i]`` on the west edge
     - layout of release 1.0 (commit 7281303)
   * - chain lengths
     - chain 0 1,624 flops, chains 1 to 15 1,623 flops, 25,969 in all
     - scan chain report of the layout of release 1.0 (commit 7281303)
   * - lockup latch
     - one DLLx1 on ``cfg_clk``, transparent while ``cfg_clk`` is low, where
       chain 0 passes from the ``cfg_clk`` flops to ``clk`` flops
     - the same report
   * - shift clock
     - one tester clock of at most 200 MHz on both ``clk`` and ``cfg_clk``
     - constraints of the shift mode
   * - ``scan_en`` latest arrival at SS
     - 1.649 ns at a scan flop, 0.938 ns at a clock gate, all 26,033 SE pins
       reached
     - ``make check-scan-en`` on the layout of release 1.0 (commit 7281303)
       with the SS extraction of its whole sign-off run
   * - ``scan_en`` settling time
     - 3.0 ns before the first capture edge after a shift and before the
       first shift edge after a capture, and no change until 1 ns after the
       edge before it
     - interface, section Switching scan_en

In shift ``scan_en`` is 1, and it also forces every clock gate open. It must
be 0 in functional mode. Every scan flop has an inverting output, so the
shifted data inverts at each flop, and the patterns must follow the chain
order and cell names of the routed netlist. Only the functional and shift
modes are signed off, so capture timing belongs to the chip's test plan.


What the views rest on
======================

The whole sign-off run of release 1.0, on the layout behind the views,
passed every check that applies to the block. Its worst hold is +9.2 ps at FF (``reg_addr[4]`` into the
register port's request fields) and its worst setup +14.8 ps at SS. Several
of its checks ran on less than the whole block or on models, and the top
inherits those limits.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - What it means for the top
   * - SRAM model
     - The fakeram has an abstract, typical-only model. Every path through
       an SRAM, in the Liberty views as in the block's reports, the SRAMs'
       power, the block's 152.4 mW and its IR drop are estimates. The
       block's constraints give the SRAM arcs a 10% derate in place of 5% for
       this.
   * - DRC
     - The deck ran on 148 of the die's 736 windows. Its 165,839
       markers in 14 rules that stock blocks also break were not judged. The
       SRAMs are black boxes taken as their LEF pins. The GDS was compared
       with the layout database in full.
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
       cells' pins (no opens, no shorts) and extracted no device, with
       the SRAMs as black boxes.
   * - Antenna
     - The kit has no antenna rules, so none were checked.
   * - Equivalence
     - Sign-off proves the routed netlist equal to the synthesized one with
       ``scan_en`` at 0, and its comparison with the RTL rests on random
       cycles for 50 of 82,545 compare points. CI's equivalence proof
       of the routed netlist against the RTL covers them all, with scan held
       off and the scan outputs left out. The chains are checked by the
       project's scan flush simulation of the routed netlist.
   * - Crossings
     - Sign-off searched the functional mode only.
   * - ``scan_en``
     - Timed at SS on its late side only, by ``make check-scan-en``. Its
       early side and the FF corner are not timed.
   * - Global routing
     - One edge of global-route overflow remains on the layout of release 1.0
       (commit 7281303), one track over the router's reserve. The first route
       left 2, timing repair and the last reroute 1 each, and the hold repair
       on the routed block rerouted incrementally and reported 1 edge again.
       The layout of commit d32fdcc ended with 7. Detailed routing has no
       violation.
   * - Power grid
     - M8 runs over the SRAMs only, and the rails reach M9 without a full
       M8 mesh (specification, section Power grid).
