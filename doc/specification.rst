===========================
dalhousie-dhf specification
===========================

dalhousie-dhf fills the disocclusions that coarse reprojection leaves in each
eye view of the headset. It rebuilds every eye view in 32x32 tiles from the two
cameras. Each source pixel is shifted horizontally by its residual parallax,
the shifted pixels of each camera are resolved per destination slot by depth,
the two cameras are merged, and the holes that remain are filled by a pull-push
pyramid that runs down to 1x1 and back up. One instance serves both eyes, tile
by tile. The block is hardened flat on ASAP7 as one level named ``dhf`` with
the top module ``dhf``, at 1.475 GHz (678 ps).

The parameter ``LANES`` (8 by default, 5 to 8 accepted) sets how many
destination slots the scatter networks and the merge resolve per cycle. The
port widths never change with it. The block must deliver one tile per
``floor(1400/LANES)`` cycles, which is 175 cycles at 8 lanes. Both eyes of a
3,600x3,200 frame are 22,600 tiles, so they take 2.68 ms at 8 lanes. Note that
the 3 ms frame time holds only at 8 lanes (7 lanes give 200 cycles a tile and
3.07 ms).

Everything seen at the ports and registers is specified in the interface
document (dalhousie-dhf interface). This document says how the block works
inside.


Data flow
=========

Both cameras deliver a tile as 128 beats of 12 source pixels. A tile row is 48
source pixels, the 32 pixels of the tile with an apron of 8 on either side, so
source ``s`` (0 to 47) sits at tile column ``s-8`` before the warp. A beat is a
segment of a row, four segments to a row. The port formats are given in the
interface document, section Lane and beat formats.

The tile then passes through three stages, each in its own tile slot.

#. Scatter and merge. Each camera input (``dhf_cam_in``) counts its beats to
   find tile, row and segment, and paces the segments into the pipeline. Both
   cameras advance the pipeline together, and nothing after the input stalls.
   The warp (``dhf_warp``) computes each source's offset and destination. The
   scatter network (``dhf_scatter``) picks the winner of every destination slot
   among the 17 sources that can land on it. The merge (``dhf_merge``) combines
   the two cameras' winners, packs each row into 4-pixel words and writes them
   into a level-0 tile buffer.
#. Pull. The two pull quads (``dhf_pull_quad``) read the level-0 tile and form
   the 16x16 level 1, and the pull stream (``dhf_pull_stream``) forms levels 2
   to 5 (8x8 down to 1x1) from level 1 as it passes.
#. Push. ``dhf_push`` pushes the pyramid from 1x1 back down to level 0 and
   sends the result to the eye port, 8 pixels a cycle in raster order.

The sequencer (``dhf_sequencer``) runs the three stages in lockstep on three
different tiles. At 8 lanes a tile spends about 140 cycles in scatter, 105 in
pull and 150 in push, so its first eye beat leaves roughly two slots after its
first camera beat was accepted.


Formats
=======

Inside the block a pixel is a 64-bit word. This format is used on the internal
buses and in every SRAM word.

============  ==========================================
Bits          Field
============  ==========================================
63:49         zero
48:42         coverage, 0 to 64
41:30         inverse depth, U12 (larger is nearer)
29:20         R
19:10         G
9:0           B
============  ==========================================

A hole is all zeros. A 256-bit SRAM word holds four pixels, pixel ``j`` (0 to
3) in bits ``64j+63:64j``.


Pixel arithmetic
================

The reference model implements exactly the rules of this section, and the RTL
must match it bit for bit.

Warp
----

A gain is a signed 16-bit two's complement number in units of 2^-16 pixels
per inverse-depth unit. The offset of a source with inverse depth ``d`` is
``(d * gain + 32768) >>> 16``. The shift is arithmetic, so a half rounds up
towards plus infinity.

Source ``s`` lands on destination ``s - 8 + offset``. It is a candidate only if
it is visible and its offset lies within -8 to 8. A destination outside 0 to 31
is dropped. For example, with a gain of 0x0400 (1/64 pixel per unit) a source
at ``s = 29`` with ``d = 512`` gets an offset of exactly 8 and lands on slot
29. With ``d = 32`` the product is exactly half a pixel and the offset is 1.
With a gain of -1024 and ``d = 32`` it is -0.5, which rounds up to 0.

Scatter
-------

Slot ``x`` (0 to 31) of a row can only receive sources ``x`` to ``x+16``. Each
camera's scatter network picks, per slot, the candidate with the largest
inverse depth. Equal depths go to the lower source index. The slot result is a
valid bit and the winner's depth and RGB, with valid 0 when the slot has no
candidate.

Whether source ``s`` beats source ``t`` depends only on their raw inverse
depths and indices, not on the warp. One comparator per source pair within 16
of each other therefore serves every slot whose window holds both, and it runs
as soon as the later of the two segments is registered.

Merge
-----

Let ``A`` and ``B`` be the two cameras' results for slot ``x`` and ``T`` the
THRESHOLD register. The merged pixel is formed as follows.

* Both valid and ``|dA - dB| <= T``. Each of R, G, B and depth is
  ``(a + b + 1) >> 1``.
* Both valid and further apart than ``T``. The one with the larger depth is
  taken.
* One valid. That one is taken.
* None valid. The pixel is a hole.

A merged pixel that is not a hole has coverage 64. For example, with ``T = 64``,
A = (depth 1000, R 400) and B = (depth 1040, R 401) merge to depth 1020 and
R 401.

Pull
----

Pull forms each parent from its 2x2 children, at (2X, 2Y), (2X+1, 2Y),
(2X, 2Y+1) and (2X+1, 2Y+1). The nearest child is the covered child (coverage
above 0) with the largest inverse depth. Each covered child gets the table
index ``min(15, (nearest - d) >> BG_SHIFT)`` and the weight
``coverage * BG_TABLE[index]``. An uncovered child has weight 0. With ``W`` the
sum of the weights, a parent with ``W = 0`` is a hole. Otherwise each of R, G,
B and depth is ``floor((2 * sum(w * v) + W) / (2 * W))``, which is the weighted
mean rounded to nearest with ties up, and the parent coverage is
``min(64, W >> 6)``. The same rule forms every level from 1 to 5 from the level
below, with the tile's own settings.

As an example take the default settings (``BG_SHIFT`` 4, table 64, 56, 48, ...)
and four level-0 children with depths 1000, 1000, 900 and a hole, and red 800,
600 and 100. The indices are 0, 0 and 6, so the weights are 4096, 4096 and
1024 and ``W`` is 9216. The parent gets red 633, depth 989 and coverage 64.

Push
----

Push works on R, G and B only. Level 5 keeps its pulled colour. For levels 4
down to 1, with ``c`` the pulled colour of the pixel, ``w`` its pulled coverage
and ``p`` the pushed colour of its parent, the pushed colour is
``(w*c + (64-w)*p + 32) >> 6``. At level 0 the coverage is 0 or 64, so the eye
pixel is the level-0 colour when its coverage is 64 and the pushed level-1
parent otherwise. For example, ``c = 500``, ``w = 16`` and ``p = 300`` give 350.

The RTL computes the upper levels as ``(64*p + w*(c-p) + 32) >> 6``, which
needs one multiplier per colour and lane. Level 0 is a select and has no
multiplier.


Tile flow
=========

Framing
-------

There are no framing wires, so tiles are framed by count. Each camera input
counts its own accepted beats from 0 to 127, beat ``b`` being row ``b >> 2``
and segment ``b & 3``. The count starts at 0 after a core reset and is never
reset otherwise. Beat ``n`` of camera A is always processed with beat ``n`` of
camera B, whatever their arrival times. Tile starts are shown to the sequencer
by ``fe_start``, which is pulsed in the cycle in which a tile's first segment
pair enters the pipeline.

Slots and buffer rotation
-------------------------

The sequencer runs three stages in lockstep, each with its own tile and
buffers.

=================  ======  =================  ==================================
Stage              Tile    Level-0 buffer     Levels 1 to 5
=================  ======  =================  ==================================
scatter and merge  n+2     ``S``              none
pull               n+1     ``S-1`` (mod 3)    writes set ``P``
push               n       ``S-2`` (mod 3)    reads set ``1-P``
=================  ======  =================  ==================================

A slot starts pull and push (``pull_start``, ``push_start``) on the tiles they
hold. The scatter stage has no start of its own. A tile may start in it at any
time while it is empty, which the sequencer shows on ``fe_open`` (a register,
so it follows the stage one cycle late). A tile that starts in the cycle in
which a slot ends belongs to the next slot. Its first level-0 write comes
several cycles later and goes to the next slot's buffer.

A slot ends when pull and push are each done or empty and the scatter stage
is done (``fe_done``, the tile's last level-0 write). It also ends when its
scatter stage never started but pull or push held a tile, once those are done.
The sequencer decides the end from registered done flags, one cycle after the
last done pulse. With nothing in flight the slot does not end, and the
sequencer waits for a tile. At the end of a slot every tile moves one stage on and the buffers
rotate. The level-0 buffer just read by push becomes the next scatter buffer
(``S`` becomes ``S+1`` mod 3), and ``P`` toggles so that push reads the levels
that pull has just written. Tiles leave the eye port in the order in which
they entered.

A tile may enter the empty scatter stage of a slot that is already running.
This matters when the cameras leave a gap between tiles. At 8 lanes, a tile
that arrives 30 cycles into a slot still ends its scatter stage about 170
cycles after the slot started, inside the 175-cycle target. Without this rule
the slot would end with an empty scatter stage, and the late tile would wait
for a whole extra slot.

Drain
-----

When the cameras stop, the sequencer keeps ending slots with an empty scatter
stage until the last tile has left the eye port. This takes two slots after the
last tile's scatter stage and needs no further input.

Snapshot
--------

Every setting that a stage reads is copied in the tile's ``fe_start`` cycle and
travels with the tile. The front end keeps gain A, gain B and THRESHOLD for the
scatter stage, and the sequencer keeps BG_SHIFT and the whole BG_TABLE until
the tile reaches pull (``pull_bg_shift``, ``pull_bg_table``). Push reads no
setting. A write that the core commits before the ``fe_start`` cycle applies to
the tile, and a later write applies from the next tile. The window that this
gives at the ports is stated in the interface document, section Where requests
meet.

Eye and gains
-------------

The sequencer holds ``next_eye``, the eye of the next tile to start. It is 0
after a core reset, returns to 0 on every write that sets CTRL.EN from 0 to 1
(``enable_rise``), and toggles at every ``fe_start``. If ``enable_rise`` and
``fe_start`` fall in the same cycle, the starting tile keeps the eye that it
had and the next tile gets eye 0.

Four gain registers hold one gain per camera per eye. The registers unit offers
``gain_a`` and ``gain_b`` from GAIN_A0 and GAIN_B0 when ``next_eye`` is 0 and
from GAIN_A1 and GAIN_B1 when it is 1, and the front end copies them at
``fe_start``. No other setting depends on the eye.

Enable and idle
---------------

CTRL.EN lets the cameras start new tiles. Clearing it stops the input only at a
tile boundary that both cameras have reached. Each camera input keeps a tile
parity bit that toggles when it accepts a beat 0. A camera whose count is 0
accepts beat 0 only while EN is 1 or while its parity differs from the other
camera's, which means that the other camera has already begun a tile that this
one has not. A camera whose count is not 0 keeps accepting until the count
returns to 0. The two cameras can never be a whole tile apart, because the
pipeline takes segment pairs and the skid buffers hold only a few beats, so one
parity bit each is enough.

A per-camera rule alone (accept at count 0 only while EN is 1) would hang. With
camera A at beat 1 of tile n+1 and camera B at beat 127 of tile n, clearing EN
lets B finish tile n and then refuses tile n+1, while A waits for B forever.

Accepted tiles drain without further input. STATUS.IDLE is 1 when EN is 0 and
no tile is anywhere in the block, which means both camera counts at 0, empty
skid buffers, empty slot stages and no beat waiting at the eye port. The next
write of EN to 1 starts the next tile at beat 0 with eye 0.


Registers
=========

The registers live in the core domain (``dhf_regs``) behind the register port
(``dhf_reg_port``). Their reset values, access rules and side effects are given
in the interface document, section Registers.

=========  =============  ========  ============================================
Index      Name           Bits      Read by
=========  =============  ========  ============================================
0x00       CTRL           0         camera inputs and sequencer, live
0x01       STATUS         0         read only, from the sequencer
0x02       TILES_OUT      15:0      read only, counted from ``tile_out``
0x03       ID             31:0      read only, constant
0x04       GAIN_A0        15:0      front end, snapshot, eye 0
0x05       GAIN_B0        15:0      front end, snapshot, eye 0
0x06       GAIN_A1        15:0      front end, snapshot, eye 1
0x07       GAIN_B1        15:0      front end, snapshot, eye 1
0x08       THRESHOLD      11:0      merge, snapshot
0x09       BG_SHIFT       3:0       pull, snapshot
0x10+i     BG_TABLE_i     6:0       pull, snapshot (i = 0 to 15)
=========  =============  ========  ============================================


Clocks, modes and resets
========================

Clocks and modes
----------------

============  ======  ========  =====================  ==============================
Clock         Mode    Period    Setup / hold unc.      Source
============  ======  ========  =====================  ==============================
``clk``       func    0.678 ns  20 / 8 ps              port ``clk``
``cfg_clk``   func    4.0 ns    120 / 8 ps             port ``cfg_clk``, asynchronous
``scan_clk``  shift   5.0 ns    120 / 8 ps             ports ``clk`` and ``cfg_clk``
============  ======  ========  =====================  ==============================

Two modes are signed off. In ``func`` ``scan_en`` is held at 0, and in
``shift`` it is held at 1 and one tester clock drives both clock ports. Timing
is checked at the SS corner (0.63 V, 100 C) with 5% OCV on cells and nets, and
hold also at FF.

The register port is the only crossing between ``clk`` and ``cfg_clk``. Its
request level and acknowledge level each cross through a two-flop synchronizer
(``dhf_sync``). The 41 request bits (``reg_we``, ``reg_addr``, ``reg_wdata``)
are held in the front end and captured by the core on the synchronized request,
and the 32 read-data bits are held in the core and captured by the front end on
the synchronized acknowledge. Every crossing and asynchronous input has a
``set_max_delay`` of one core period (0.678 ns) with hold cut. There are no
other timing exceptions, and none inside the scatter networks.

In the core, an access takes these cycles, counted from the edge at which the
synchronized request rises.

=========================================================  ==========
Step                                                       Core cycle
=========================================================  ==========
fields captured, ``access`` asserted                       1
register written, or read data registered                  2
read data held for the front end, acknowledge raised       3
=========================================================  ==========

The acknowledge falls one cycle after the synchronized request falls.

The cycle counts seen at the register port are given in the interface
document, section Register port.

Core reset
----------

Every flip-flop resets synchronously or not at all, because no ASAP7 scan flop
has an asynchronous reset. Control state is reset and datapath registers are
not. ``rst_n`` passes a two-flop synchronizer in the ``clk`` domain, whose
output we call the synchronized reset. A stretch counter keeps the reset
asserted until 32 cycles after the synchronized reset rises. A root register
follows, and then one registered copy per unit (``dhf_reset``), all of equal
depth. Each unit uses its copy as an active-high synchronous ``rst``.

=====================================================  ===========
Event                                                  Core cycles
=====================================================  ===========
root register set, after the synchronized reset falls  1
unit copies set, after the synchronized reset falls    2
root register cleared, after it rises                  33
unit copies cleared, after it rises                    34
shortest unit reset (synchronized reset low 1 cycle)   33
=====================================================  ===========

Each clock-gate enable
is ORed with its unit's copy, so that a gated unit still sees clock edges
during reset. The camera ``ready`` outputs and ``eye_valid`` are driven from a
copy of the same depth and are 0 in every cycle in which any copy is set.

The stretch exists for the register port. Once the front end has sampled the
core's acknowledge, it drops its request two ``cfg_clk`` edges later, and the
core sees the request fall within three more core cycles, about 10 ns in all.
The front end can only sample the acknowledge before the reset clears it, and
the core then stays in reset for another 32 cycles (21.7 ns). An access that
the front end has seen acknowledged is therefore withdrawn before the core
could serve it again, and its read data is never overwritten while the front
end samples it.

Configuration reset
-------------------

``cfg_rst_n`` passes a two-flop synchronizer in the ``cfg_clk`` domain. A
stretch counter keeps the front-end reset asserted until 4 cycles after the
synchronized reset rises, and a single register drives it. The core side of
the register port and the registers themselves are in the core domain and are
not touched.

=======================================================  ==========
Event                                                    cfg cycles
=======================================================  ==========
front-end reset set, after the synchronized reset falls  1
front-end reset cleared, after it rises                  5
shortest front-end reset                                 5
=======================================================  ==========

The front end drops its request level when it enters reset. The core may
still complete an access that it had already started, and its acknowledge can
stay high until 4.1 ns after the request fell. The four extra cycles let that
acknowledge fall and pass the synchronizer before the front end can take a new
request, so it is never taken for the new request's acknowledge.


Units and pipeline
==================

============================  ======================================================  ==================================
Unit                          Function                                                Location
============================  ======================================================  ==================================
``dhf_cam_in`` (x2)           skid buffer, framing by count, pacing, enable rule      south, at its camera's pins
``dhf_warp`` (x2)             offset, destination, drop beyond 8 pixels               south, per camera
``dhf_scatter`` (x2)          row window, winner of every slot                        south-west and south-east
``dhf_merge``                 two-camera merge, row packer into 4-pixel words         south centre
``dhf_l0_bank_half`` (x2)     6 level-0 SRAMs, writes, read muxes for pull and push   west and east canyons
``dhf_pull_quad`` (x2)        level 0 to level 1, one half of the quads each          west and east canyons
``dhf_pull_stream``           levels 2 to 5 from the level-1 stream, L1 and L2 SRAMs  centre
``dhf_push``                  pushed levels 4 to 1, level-0 select, eye output        centre and canyons
``dhf_sequencer``             slots, buffer rotation, eye, snapshot of pull settings  south centre
``dhf_regs``                  core registers                                          south-west
``dhf_reg_port``              ``cfg_clk`` front end and handshake                     south-west
``dhf_reset``                 core reset synchronizer, stretch, root and copies       south-west
============================  ======================================================  ==================================

Every macro and special cell sits behind a wrapper: ``dhf_sram_64x256``,
``dhf_sram_128x64``, ``dhf_clock_gate`` (the ASAP7 integrated clock gate, with
its test enable on ``scan_en``) and ``dhf_sync``.

Scatter and merge pipeline
--------------------------

The latency from the input register of the last segment that a slot needs to
the slot's merged pixel register is at most 7 cycles.

=====  ===================================================================
Cycle  Stage
=====  ===================================================================
0      segment in the input register
1      pairwise depth order, warp multiply (first half)
2      warp rounding, drop beyond 8 pixels, destination
3      destination match and one-hot winner per slot
4      AND-OR select of 43 bits, slot register at the scatter
5      transport register at the merge, both cameras aligned (not at 5 lanes)
6      merge, merged pixel register (cycle 5 at 5 lanes)
=====  ===================================================================

Cycles 1 and 2 work per segment, and cycles 3 onward per group of ``LANES``
slots, one group a cycle. Slots 0 to 7 need segment 1 last, slots 8 to 19
segment 2 and slots 20 to 31 segment 3. Groups are cut from slot 31 downward
and issued in ascending slot order. A group that waits behind another group on
the same segment is one cycle later, so at most two groups may wait on one
segment while the transport register is present. At 5 lanes three groups wait
on segment 3, which is why the transport register is dropped there and the
slot register feeds the merge directly.

=====  ========  =============================================  =============  =========
LANES  Groups    Groups, slot ranges in issue order             Last segment   Latest
       per row                                                                 merged
=====  ========  =============================================  =============  =========
8      4         0-7, 8-15, 16-23, 24-31                        1, 2, 3, 3     cycle 7
7      5         0-3, 4-10, 11-17, 18-24, 25-31                 1, 2, 2, 3, 3  cycle 7
6      6         0-1, 2-7, 8-13, 14-19, 20-25, 26-31            1, 1, 2, 2,    cycle 7
                                                                3, 3
5      7         0-1, 2-6, 7-11, 12-16, 17-21, 22-26, 27-31     1, 1, 2, 2,    cycle 7
                                                                3, 3, 3
=====  ========  =============================================  =============  =========

The input is paced so that a segment is registered exactly 3 cycles before its
first group reaches cycle 3, and segment 0 one cycle before segment 1. With
``T`` the cycle in which a row's first group reaches cycle 3, the segments of
that row are registered as follows, and the pattern repeats every row.

=====  ==========  =========  =========  =========  =========
LANES  Row period  Segment 0  Segment 1  Segment 2  Segment 3
=====  ==========  =========  =========  =========  =========
8      4           T-4        T-3        T-2        T-1
7      5           T-4        T-3        T-2        T
6      6           T-4        T-3        T-1        T+1
5      7           T-4        T-3        T-1        T+1
=====  ==========  =========  =========  =========  =========

Cycle budget
------------

The slot lasts as long as its longest stage. Pull reads four level-0 quads a
cycle at 8 lanes and two (one in each half) at 5 to 7 lanes, because three
quads a cycle cannot be split over the two halves. Push always sends 8 eye
pixels a cycle. The fill, tail and start figures are estimates until the RTL
runs.

=====  ====================  ==================  ==================  ======  =======
LANES  Scatter and merge     Pull                Push                Slot    Target
=====  ====================  ==================  ==================  ======  =======
8      128 + 10 fill         64 + 40 tail        128 + 20 start      148     175
7      160 + 10              128 + 40            128 + 20            170     200
6      192 + 10              128 + 40            128 + 20            202     233
5      224 + 10              128 + 40            128 + 20            234     280
=====  ====================  ==================  ==================  ======  =======

At 8 lanes the slot is set by push, so the cameras see ready fall for about 20
cycles between tiles. At 5 to 7 lanes it is set by scatter, whose rows take
``ceil(32/LANES)`` cycles against 4 input beats.

Unit interfaces
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Signal
     - From, to
     - Meaning
   * - ``fe_open``
     - sequencer, front end
     - a tile may start now
   * - ``fe_start``
     - front end, sequencer
     - first segment pair of a tile entered the pipeline
   * - ``fe_done``
     - front end, sequencer
     - last level-0 write of the tile done
   * - ``fe_idle``
     - front end, sequencer
     - both counts 0, skid buffers and pipeline empty
   * - ``wr_even_*``, ``wr_odd_*``
     - merge, west and east halves
     - valid, row (5 bits), word ``w[2:1]``, 256-bit data
   * - ``scatter_buf``, ``pull_buf``, ``push_buf``
     - sequencer, halves
     - level-0 buffer of each stage
   * - ``l12_buf``
     - sequencer, pull stream
     - set ``P`` written by pull
   * - ``pull_start``, ``pull_done``
     - sequencer, pull stream
     - one-cycle pulses
   * - ``push_start``, ``push_done``
     - sequencer, push
     - one-cycle pulses
   * - ``pull_rd``, ``pull_addr``, ``pull_sel``
     - pull stream, halves and quads
     - read of rows 2Y and 2Y+1, words 2k and 2k+1 at address ``{Y, k}``, data 2 cycles later
   * - ``push_rd``, ``push_row``, ``push_word``
     - push, halves
     - read of words 2k and 2k+1 of a row, data 2 cycles later
   * - ``push_l1_*``, ``push_l2_*``
     - push, pull stream
     - reads of set ``1-P``, data 2 cycles later
   * - ``push_l345``
     - pull stream, push
     - levels 3 to 5 of set ``1-P``, 21 pixels
   * - ``pull_bg_shift``, ``pull_bg_table``
     - sequencer, pull
     - settings of the tile in pull
   * - ``gain_a``, ``gain_b``, ``threshold``
     - registers, front end
     - settings for the next tile to start
   * - ``next_eye``
     - sequencer, registers
     - eye of the next tile to start
   * - ``enable``, ``enable_rise``
     - registers, front end and sequencer
     - CTRL.EN and its 0 to 1 write
   * - ``tile_out``
     - push, registers
     - a tile's last eye beat was accepted
   * - ``idle``
     - sequencer, registers
     - STATUS.IDLE
   * - ``access``, ``we``, ``addr``, ``wdata``, ``rdata``
     - register port, registers
     - one access, read data the cycle after ``access``

On ``push_l345`` pixel 0 to 15 is level 3 in raster order (``y*4+x``), 16 to 19
level 4 and 20 level 5. A BG_TABLE bus holds entry ``i`` in bits ``7i+6:7i``.


Memories
========

Every SRAM is single-ported, so each macro does exactly one thing in a slot.
Read data appears the cycle after the read and is registered before any logic,
so it is used 2 cycles after the read. The fakeram has no write mask, and only
whole words are written.

===================  ======================  =====================================  ===============================
Macros               Contents                Address                                Word
===================  ======================  =====================================  ===============================
12 x 64x256          level 0, three tile     bank ``{y[0], w[0]}``, address         4 pixels, ``w = x >> 2``,
                     buffers                 ``{y[4:1], w[2:1]}``                   pixel ``j = x[1:0]``
2 x 64x256           level 1, two sets       ``{y[3:0], x[3:2]}``                   4 pixels, ``j = x[1:0]``
2 x 128x64           level 2, two sets       ``{0, y[2:0], x[2:0]}``                1 pixel, upper 64 words unused
flops                levels 3 to 5, two      none                                   21 pixels
                     sets
===================  ======================  =====================================  ===============================

As an example, level-0 pixel (x 13, y 6) is in word 3 as pixel 1. It lives in
bank 1 (row parity 0, odd word) at address 13, bits 127:64. Level-0 banks with
even words form the west half and odd words the east half, each with six
macros (three buffers times two row parities). A quad never spans two halves,
so each half's pull reads and computes alone.

Merge writes two banks a cycle, the row's parity with both word parities. Each
word is written once, when its four pixels are merged. Pull reads all four
banks of one buffer at address ``{Y, k}``, which gives 16 children in rows 2Y
and 2Y+1 and four level-1 parents, exactly one level-1 word. Level 2 and above
are formed from the level-1 results while they pass, so levels 1 and 2 are
written for push and never read back by pull. Push computes levels 4 and 3 at
tile start, a pushed level-2 row every four output rows and a pushed level-1
row every two, holds them in line buffers, and reads the two level-0 banks of
the current row at 8 pixels a cycle.


Floorplan
=========

Outline
-------

The outline is a rectangle of 1.4:1 with its long edge south, the die and the
core being the same. Utilization counts the cells and the macros together. The
first cell figure is an estimate that synthesis replaces at RTL freeze, when
the outline is recomputed once and then fixed.

==========================  ====================================  ================
Quantity                    Derivation                            Value
==========================  ====================================  ================
cells                       80,000 x 0.154 um2 (estimate)         12,320 um2
64x256 macros               14 x 33.25 x 46.8 um                  21,785 um2
128x64 macros               2 x 16.72 x 21.6 um                   722 um2
core at 56%                 (12,320 + 22,507) / 0.56              62,192 um2
width                       sqrt(1.4 x 62,192)                    295.1 um
height                      295.1 / 1.4                           210.8 um
macro columns               6 x 33.25                             199.5 um
canyon width                (295.1 - 199.5) / 3                   31.9 um
level-0 column              3 x 46.8, from the north edge         140.4 um
logic strip under columns   210.8 - 140.4                         70.4 um
level-1 and 2 column        46.8 + 21.6, from the north edge      68.4 um
space beside a 128x64       33.25 - 16.72, joins the canyon       16.5 um
==========================  ====================================  ================

Width and height are rounded to the placement site (0.054 um) and the row
(0.27 um). Every position below is computed from the core size by query and is
never typed in.

Columns and canyons
-------------------

::

    north
    +------+--------+------+------+--------+------+------+--------+------+
    |  W1  |  west  |  W2  | L1a  | centre | L1b  |  E1  |  east  |  E2  |
    |  MY  | canyon |  R0  |  MY  | canyon |  R0  |  MY  | canyon |  R0  |
    |      |        |      +------+        +------+      |        |      |
    |      |        |      |L2a|              |L2b|      |        |      |
    |      |        |      +---+              +---+      |        |      |
    |      |        |      |  pull stream, push levels   |        |      |
    +------+        +------+-----------------------------+        +------+
    | regs |    scatter A      |  merge, sequencer,  |    scatter B       |
    | cdc  |                   |  eye output         |                    |
    +--------------------------------------------------------------------+
    south   camera A pins          eye pins              camera B pins

Six columns of macros hang from the north edge, flush with the core edge. W1
and W2 hold the west half of level 0 (row parity 0 and 1, buffers 0 to 2), E1
and E2 the east half, and L1a and L1b level 1 with level 2 below. Each macro
turns its pin edge (M4, all on one side) towards a canyon. A macro keeps R0 or
MY, because a rotated one would put its pins on a horizontal edge. The three
macros of a column abut, so a level-0 column is 140.4 um tall and ends 70.4 um
above the south edge.

Each 128x64 stands flush with the outer edge of its 64x256, so that the 16.5 um
beside it joins the centre canyon instead of forming a pocket. A pocket would
leave rows of about 12.5 um after halos, and rows under 14 um beside a macro
get no tap cells. Any row shorter than 14 um that still remains beside a macro
gets a placement blockage.

Scatter A sits under camera A's pins, scatter B under camera B's, and the merge
between them, above the eye pins. Merged even words travel west and odd words
east, up the canyons to the level-0 halves. The pull quads sit in the west and
east canyons, and the pull stream and upper push levels under the centre
columns.

Pins
----

=====  =====  =====================================================
Edge   Pins   Contents
=====  =====  =====================================================
south  1,278  cameras A and B (518 each) and the eye (242)
west   112    clocks, resets, register port (75) and scan (33)
north  0      none
east   0      none
=====  =====  =====================================================

The south pins are on M5 in the fabric router's order, west to east:
``cam_a_valid``, ``cam_a_ready``, camera A lanes 0 to 11, ``eye_valid``,
``eye_ready``, eye lanes 0 to 7, ``cam_b_valid``, ``cam_b_ready``, camera B lanes
0 to 11. The bits of a lane are adjacent with bit 0 westmost. The order is
generated from the RTL port list into the pin order file and is never swapped.
The pitch is the widest multiple of the M5 track (0.048 um) at which the row
fits the edge. Four tracks (0.192 um) give a row of 1,277 x 0.192 = 245.2 um,
five would need 306.5 um, so the pitch is 0.192 um and the row is centred with
25 um to each corner. Camera A's pins then span about 25 to 124 um, the eye's
124 to 171 um (under the centre canyon) and camera B's 171 to 270 um.

The west pins must stay below W1, in the southern 70.4 um. They are placed on
M4 at 0.48 um (ten tracks), 53.3 um in all, centred in that strip, in the
order of the RTL port list from north to south.


Power grid
==========

Standard-cell rails are on M1 and M2. The grid is a mesh of M8 (horizontal)
and M9 (vertical) straps, with stacked vias down to M2. M5 straps run over each
SRAM and join its M4 supply stripes to the mesh. Signals use M1 to M7 only,
and the block's supply pins are its M9 straps.

M8 pairs repeat at most every 20 um, with the two straps of a pair close
together. That is less than the 21.6 um height of a 128x64, so the M5 straps
over every SRAM meet both nets of at least one M8 pair.
M9 pairs repeat at most every 20 um as well. Strap widths are set by the IR
analysis.

Static IR drop must stay within 3% per rail at SS, which is 18.9 mV on VDD and
the same on VSS. The SRAMs count 1.5 mW per 64x256 and
0.8 mW per 128x64, 22.6 mW or 35.9 mA in all, of which each level-0 column
draws 7.1 mA. The cell power comes from the activity of the sustained
workload. These SRAM figures are typical-only estimates.


Clock tree
==========

The ``clk`` tree starts at the west pin and spans the die. Its wire is
modelled on M5 and M6 and buffered with LVT cells. The ``cfg_clk`` tree is
small and stays in the south-west corner.

SRAM clock pins join the register tree after it is built, tapped about 60 ps
ahead of the registers that drive them. The fakeram needs 50 ps of hold, 55 ps
with the 10% derate that we apply to a typical-only view, and 63 ps with the
8 ps hold uncertainty. The early tap meets this without a chain of hold
buffers on each of the 3,840 SRAM inputs, and the SRAM's 218 ps clock-to-output
(240 ps derated) gains the same 60 ps. The write side keeps
678 - 60 - 55 - 20 = 543 ps for the path into an SRAM. All SRAM timing figures
are estimates from the abstract typical-only model. At FF the early tap shrinks
with the tree, so some hold buffers may remain there.

Registers at the south port must lie within 30 ps of their mean clock arrival.
The bound for ASAP7 reads as 5% of the period or 30 ps, and we take the
tighter 30 ps (5% of 678 ps is 34 ps). The port-register groups therefore get
balanced branches along the south edge.
An output leaves 678 - 270 - 20 = 388 ps for clock arrival, clock-to-output and
the wire to the pin, so the mean arrival at the port registers should stay
under about 300 ps.

Clock gates sit at unit level, on the pull engines, the push line buffers, the
level-3 to level-5 flops and an idle scatter network. Each enable is ORed with
the unit's reset copy.


Scan
====

Flip-flops are swapped for ASAP7 SDFH scan flops after the floorplan. The 16
chains are balanced to within one flop and stitched by location after global
placement. A chain starts at its ``scan_in`` pin and ends at its ``scan_out``
pin on the west edge.

The ``cfg_clk`` flops sit at the head of one chain, and a lockup latch
transparent while ``cfg_clk`` is low follows them before the ``clk`` flops.
Both clock ports carry the tester clock in shift, but the two trees differ in
depth, and the latch gives the hold margin.

Each synchronizer's first stage is stitched straight into its own second
stage, whose data input is already on that net, so the first stage never
drives anything else. In particular no chain ends on a synchronizer stage other
than the last, because a first stage driving ``scan_out`` would fail the
crossing check. ``scan_en`` reaches every scan flop and clock gate through a
buffer tree.


Cells
=====

Cells are LVT. SLVT may be used on at most 28% of all cells, for the leakage
budget of the always-on passthrough.
