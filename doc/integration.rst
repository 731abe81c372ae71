=================
Integration notes
=================

dalhousie-dhf is delivered as one flat ASAP7 hard macro, ``dhf``, that abuts
the fabric router on its south edge and takes its clocks, resets, register port
and scan on its west edge. Its north and east edges have no pins. The ports and
their behaviour are given in the interface document (dalhousie-dhf interface),
and the floorplan, power grid and clock tree in the specification
(dalhousie-dhf specification).


Hand-off views
==============

The views are written from the routed layout by ``make views``, into
``build/views``.

===============  =================================  ==============================================
View             File                               Contents
===============  =================================  ==============================================
GDS              ``dhf.gds``                        the merged layout of the block
LEF              ``dhf.lef``                        outline, pins with their layers, M9 supply
                                                    straps, and every layer in use blocked over
                                                    the whole block
Liberty, SS      ``dhf_ss.lib``                     0.63 V, 100 C, for setup and hold
Liberty, FF      ``dhf_ff.lib``                     the kit's fast corner, for hold
netlist          ``dhf.v``                          the routed Verilog netlist, scan chains
                                                    included
SPEF             ``dhf_ss.spef``, ``dhf_ff.spef``   parasitics of the routed block
SDC              ``dhf_func.sdc``,                  one file per mode, ``func`` and ``shift``
                 ``dhf_shift.sdc``
pin order file   ``dhf.pins``                       the south pins in order, generated from the
                                                    RTL port list
reference model  kept with the sources              the SystemVerilog model of the eye output
===============  =================================  ==============================================

Each Liberty view is written in a router session of its own, with only its
corner loaded. Both time the functional mode, so ``scan_en`` is held at 0 and
has no arcs. They are written from a copy of the functional constraints
without the input driving cell, so each arc starts at the block's pin and the
top adds its own driver. The kit's extraction rules hold a single model, so
the two SPEF files carry the same resistances and capacitances.
``build/views/work`` holds that copy of the constraints and the logs.

The SRAM macros come with a typical-only, abstract model. Every timing figure
that passes through an SRAM, in the Liberty views as in the block's own
reports, is therefore an estimate.


South edge
==========

The fabric router abuts the south edge and its pins are fixed, so the block
matches them one for one and never swaps a pin. The south pins run from west to
east as camera A, the eye port and camera B, each with its valid and ready pins
first and its lanes in order, bit 0 westmost. They sit on M5 in one row, spread
evenly over the core width with each pin on an M5 track, as derived in the
specification (section Pins). The exact positions are fixed with the outline at
RTL freeze and are those of the LEF and the pin order file, which the router
must follow.


Supply
======

The block's supply pins are its VDD and VSS straps on M9, 0.4 um wide at a
2.7 um pitch, which cover the whole block. The top connects its own grid to
them along their length.

Static IR drop inside the block stays within the specification's 3% per rail,
measured from the M9 pins. The top's own drop up to those pins adds to it, so
the chip's budget must be shared out between the two levels.


Clocks
======

=============  ==========  ==========================================================
Clock          Frequency   Source and notes
=============  ==========  ==========================================================
``clk``        1.475 GHz   core clock, the same one that times the fabric router's
                           ports, since all south ports are synchronous to it
``cfg_clk``    250 MHz     register fabric clock, asynchronous to ``clk``
tester clock   200 MHz     drives both ``clk`` and ``cfg_clk`` in scan shift
=============  ==========  ==========================================================

The ``clk`` tree starts at the west pin. Its insertion delay to the port
registers is given in the Liberty views, and the top must balance the router's
clock against it. Inside the block the port registers are balanced to a common
arrival (specification, section Clock tree).


Resets
======

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins, and
each is synchronized inside the block in its own domain. They may be asserted
and released at any time and in any order, and either domain may be reset
alone. Both clocks must run while their reset is asserted, because every
flip-flop resets synchronously. The minimum pulse and the latencies in cycles
are given in the interface document, section Resets.

After a core reset the block holds its camera ``ready`` outputs and
``eye_valid`` low until it has left reset, and register requests wait until
then. Every register is back at its reset value and CTRL.EN is 0. Software
then writes the gains, threshold and background table and sets EN. The camera
sources must start again with beat 0 of a tile, and the eye sink must drop any
tile that it had only partly received.

A configuration reset clears only the register port's front end. A request
that was in flight without ``reg_ack`` must be issued again.


Scan
====

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on
the west edge, balanced to within one flop. In shift, ``scan_en`` is 1 and one
tester clock of at most 200 MHz drives both clock pins. ``scan_en`` also forces
every clock gate open, and it must be 0 in functional mode. One chain passes
from ``cfg_clk`` flops to ``clk`` flops, through a lockup latch, so the chains
need no special clocking. Every scan flop has an inverting output, so the
shifted data inverts at each flop, and the test patterns must follow the chain
order of the routed netlist. Only the functional and shift modes are signed
off, so capture timing belongs to the chip's test plan.


What the top must budget
========================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Interface
     - Budget at the block's pins
   * - ``cam_*_data``, ``cam_*_valid``, ``eye_ready``
     - arrive by 250 ps after the ``clk`` edge
   * - ``eye_data``, ``eye_valid``, ``cam_*_ready``
     - the top keeps 270 ps before the next ``clk`` edge to capture them
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - arrive by 1.8 ns after the ``cfg_clk`` edge
   * - ``reg_ack``, ``reg_rdata``
     - the top keeps 1.8 ns before the next ``cfg_clk`` edge
   * - clocks, resets and scan pins
     - 40% of the clock period in and out

These budgets assume a BUFx2_ASAP7_75t_L driving each input and 3 fF on each
output. A stronger load or a weaker driver must be agreed before the views
are used.
