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

The parameter ``LANES`` sets how many destination slots the scatter networks
and the merge resolve per cycle. The top sets it to 7, and the RTL also accepts
5, 6 and 8. The port widths never change with it. The block must deliver one
tile per ``floor(1400/LANES)`` cycles, which is 200 cycles at 7 lanes. Both
eyes of a 3,600x3,200 frame are 22,600 tiles, so that bound alone gives
3.07 ms a frame, and only 8 lanes (2.68 ms) keep it under the 3 ms frame time.
The sustained workload of the testbench measures 191 cycles a tile at 7 lanes,
which is 1,337 lane-cycles against the 1,400 allowed and 2.93 ms a frame.

We chose 7 lanes on the figures of the first synthesis record (First synthesis
and the choice of LANES, section After the pull parent was pipelined). At 8
lanes the block synthesizes to more than the 110,000 cells that one sign-off
level fits. Once the pull parent was pipelined, 5, 6 and 7 lanes lay within
2.6% of each other in cells, so 7 costs nothing that we can measure and keeps
the 200-cycle bound.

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
   find tile, row and segment, and the pacing controller feeds the segments
   into the pipeline. Both cameras advance the pipeline together, and nothing
   after the input stalls. The warp (``dhf_warp``) finds each source's offset
   by comparing its depth with thresholds prepared for the tile's gain. The
   scatter network (``dhf_scatter``) picks the winner of every destination slot
   among the 17 sources that can land on it. The merge (``dhf_merge``) combines
   the two cameras' winners, packs each row into 4-pixel words and writes them
   into a level-0 tile buffer.
#. Pull. The two pull quads (``dhf_pull_quad``) read the level-0 tile in Z
   order and form the 16x16 level 1, and the pull stream
   (``dhf_pull_stream``) forms levels 2 to 5 (8x8 down to 1x1) from level 1
   as it passes. The Z order makes four successive level-2 parents one
   level-3 quad.
#. Push. ``dhf_push`` pushes the pyramid from 1x1 back down to level 0 and
   sends the result to the eye port, 8 pixels a cycle in raster order.

The sequencer (``dhf_sequencer``) runs the three stages in lockstep on three
different tiles. At 7 lanes a tile spends about 170 cycles in scatter, 187 in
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

The RTL has no multiplier here. For a fixed gain the offset is a step function
of depth, and its magnitude reaches ``k`` (1 to 9) at a threshold depth
``t_k``. For a positive gain ``t_k = ceil((2k-1) * 32768 / gain)``, and for a
negative gain ``t_k = floor((2k-1) * 32768 / |gain|) + 1``. A threshold above
4095 is held at 4096, which no depth reaches, so a zero gain gives offset 0
everywhere. The offset magnitude of a source is the number of thresholds
``t_1`` to ``t_8`` that its depth reaches, with the sign of the gain, and a
source that reaches ``t_9`` is dropped. This is bit-exact to the rule above.
With the gain 0x0400 of the example the thresholds are 32, 96, 160 and so on
up to 480 and 544, so ``d = 512`` reaches eight of them. With -1024 the first
threshold is 33, which ``d = 32`` does not reach.

Scatter
-------

Slot ``x`` (0 to 31) of a row can only receive sources ``x`` to ``x+16``. Each
camera's scatter network picks, per slot, the candidate with the largest
inverse depth. Equal depths go to the lower source index. The slot result is a
valid bit and the winner's depth and RGB, with valid 0 when the slot has no
candidate.

The RTL needs no depth comparator for this. Within one tile and camera the
gain is fixed, so the offset never decreases as the depth rises for a positive
gain and never increases for a negative one. Two sources ``s < t`` that land on
one slot have offsets that differ by exactly ``t - s``, the lower index having
the larger offset. For a positive gain the lower index therefore has the larger
depth, and for a negative gain the higher index has it. Equal depths give equal
offsets, so they never meet on one slot. The winner is then a priority pick by
index among the slot's candidates, the lowest for a positive gain and the
highest for a negative one, which is exactly the rule above. For example, with
a gain of 0x0400, source 20 at depth 500 (offset 8) and source 24 at depth 280
(offset 4) both land on slot 20, and the lower index is the nearer one.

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
below, with the tile's own settings. A hole parent is stored as all zeros at
every level, depth included, even though push and the next level use only
its coverage.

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
needs one multiplier per colour. Push has three blend lanes, one for levels 4
to 2 and two for level 1, so 9 multipliers in all. That keeps up with one eye
beat a cycle. Level 0 is a select and has no multiplier.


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

A slot ends when pull and push are each done or empty and the scatter stage is
done (``fe_done``, the tile's last level-0 write). It also ends when its
scatter stage never started but pull or push held a tile, once those are done.
The sequencer decides the end from registered done flags, one cycle after the
last done pulse. With nothing in flight the slot does not end, and the
sequencer waits for a tile. At the end of a slot every tile moves one stage on
and the buffers rotate. The level-0 buffer just read by push becomes the next
scatter buffer (``S`` becomes ``S+1`` mod 3), and ``P`` toggles so that push
reads the levels that pull has just written. Tiles leave the eye port in the
order in which they entered.

A tile may enter the empty scatter stage of a slot that is already running.
This matters when the cameras leave a gap between tiles. At 7 lanes the
scatter stage takes 168 cycles and the slot 191, so a tile that arrives up to
about 23 cycles into a slot still ends its scatter stage before the slot would
have ended. Without this rule the slot would end with an empty scatter stage,
and the late tile would wait for a whole extra slot. The ``gaps`` run of the
testbench, with 30-cycle gaps between tiles, measures 191 cycles a tile.

Drain
-----

When the cameras stop, the sequencer keeps ending slots with an empty scatter
stage until the last tile has left the eye port. This takes two slots after the
last tile's scatter stage and needs no further input.

Snapshot
--------

Every setting that a stage reads is copied in the tile's ``fe_start`` cycle and
travels with the tile. The warps keep the thresholds of gain A and gain B and
the merge keeps THRESHOLD for the scatter stage, and the sequencer keeps
BG_SHIFT and the whole BG_TABLE until the tile reaches pull (``pull_bg_shift``,
``pull_bg_table``). Push reads no setting. A write that the core commits before
the ``fe_start`` cycle applies to the tile, and a later write applies from the
next tile. The window that this gives at the ports is stated in the interface
document, section Where requests meet.

The gains reach the scatter stage as thresholds. Each warp works out the
thresholds of its ``gain`` input (see Pixel arithmetic, Warp) with a small
divider, and it holds ``ready`` low until they are done, about 28 cycles after
the input changes. A tile starts only while both warps are ready, and each warp
copies its thresholds at ``fe_start``. The gain inputs change at every tile
start, because the eye alternates, and the next tile cannot start within 128
cycles in any case, so throughput does not suffer. A write to a gain register
of the next tile's eye just before that tile would start, or an ``enable_rise``
that returns ``next_eye`` to 0, delays the start by up to 28 cycles, and the
tile then uses the new gain.

Eye and gains
-------------

The sequencer holds ``next_eye``, the eye of the next tile to start. It is 0
after a core reset, returns to 0 on every write that sets CTRL.EN from 0 to 1
(``enable_rise``), and toggles at every ``fe_start``. If ``enable_rise`` and
``fe_start`` fall in the same cycle, the starting tile keeps the eye that it
had and the next tile gets eye 0.

Four gain registers hold one gain per camera per eye. The registers unit offers
``gain_a`` and ``gain_b`` from GAIN_A0 and GAIN_B0 when ``next_eye`` is 0 and
from GAIN_A1 and GAIN_B1 when it is 1, and the warps prepare their thresholds
from them. No other setting depends on the eye.

Enable and idle
---------------

CTRL.EN lets the cameras start new tiles. Clearing it stops the input only at a
tile boundary that both cameras have reached. Each camera input keeps a tile
parity bit that toggles when it accepts a beat 0. A camera whose count is 0
accepts beat 0 only while EN is 1 and the scatter stage is open (``fe_open``),
or while its parity differs from the other camera's. A differing parity means
that the other camera has already begun a tile that this one has not, and the
camera then follows it into that tile whatever EN and ``fe_open`` say. A camera
whose count is not 0 keeps accepting until the count returns to 0. Each camera
input holds at most two beats in its port entries, and the pipeline takes
segment pairs, so one camera can run at most two beats ahead of the other and
one parity bit each is enough. The ``ready`` outputs are registers, so each is
decided one cycle ahead, with a beat taken in that cycle counted.

A per-camera rule alone (accept at count 0 only while EN is 1) would hang. With
camera A at beat 1 of tile n+1 and camera B at beat 127 of tile n, clearing EN
lets B finish tile n and then refuses tile n+1, while A waits for B forever.

Accepted tiles drain without further input. STATUS.IDLE is 1 when EN is 0 and
no tile is anywhere in the block, which means both camera counts at 0, empty
port entries, empty slot stages and no beat waiting at the eye port. The next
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
0x02       TILES_OUT      15:0      read only, counted from ``tile_out``, with
                                    WRAPPED at 16 and a clearing write (1.4)
0x03       ID             31:0      read only, constant
0x04       GAIN_A0        15:0      front end, snapshot, eye 0
0x05       GAIN_B0        15:0      front end, snapshot, eye 0
0x06       GAIN_A1        15:0      front end, snapshot, eye 1
0x07       GAIN_B1        15:0      front end, snapshot, eye 1
0x08       THRESHOLD      11:0      merge, snapshot
0x09       BG_SHIFT       3:0       pull, snapshot
0x0A       HOLES_0        31:0      read only, hole counter of eye 0 (1.1)
0x0B       HOLES_1        31:0      read only, hole counter of eye 1 (1.1)
0x10+i     BG_TABLE_i     6:0       pull, snapshot (i = 0 to 15)
=========  =============  ========  ============================================


Hole counters
=============

Release 1.1 adds two read-only counters of level-0 holes, HOLES_0 and
HOLES_1, one for each eye. A hole is a level-0 pixel that the merge writes
with coverage 0, because neither camera had a candidate for its slot. These
are the pixels that pull and push fill, so the counters tell software how much
of each eye view was disoccluded.

Counting
--------

The hole counter unit (``dhf_hole_count``) watches the merge's write register,
which holds at most one even and one odd word a cycle, four pixels each. At
level 0 the coverage is 0 or 64, so bit 48 of a pixel's 64-bit slot (the top
bit of the coverage field) alone tells a hole. Three register stages count
them:

#. The 8 hole flags of both words (word valid and coverage bit 0), with the
   words' eye.
#. The population count of the flags, 0 to 8, with the eye.
#. The add into the counter of that eye.

A hole therefore reaches its counter three cycles after its word is written
to level 0. Both counters are 32 bits wide, wrap modulo 2^32 like TILES_OUT,
and are cleared by the core reset only. Stages 1 and 2 have no reset. The core
reset clears the write register's valid bits, so both stages hold zero from
the second cycle of a reset on, and a zero count adds nothing whatever eye it
carries.

For example, a cycle in which the even word has pixels 1 and 3 uncovered and
the odd word is not written adds 2 to the counter of the words' eye, three
cycles later. A tile in which neither camera sees anything adds 1,024.

Eye of a tile
-------------

A tile's holes count for the eye that the sequencer's ``next_eye`` gave at the
tile's ``fe_start``, which is also the eye whose gains the warps took. The
merge keeps one eye flop per tile in flight (``eye_q``), indexed by the start
tile like the THRESHOLD snapshot beside it, and loads it from ``next_eye`` at
``fe_start``. The eye then passes with the tile's words through the merged
pixel register (``mp_eye``) and, at 5 to 7 lanes, the packer's write register
(``word_eye``), and leaves the merge as ``wr_eye``, beside the write data.

A tile that starts in the cycle of an ``enable_rise`` counts for the eye that
``next_eye`` gives in that cycle, so it keeps the eye that it had (see Eye and
gains). Otherwise the first tile to start after EN is set counts for eye 0.
Tiles that drain while EN is cleared, or while it is set again, count for
their own eyes.

When a tile's holes are counted
-------------------------------

Every level-0 word of a tile is written in its scatter stage. Push starts on
the tile only once pull has taken its whole level 0 down to 1x1, which is long
after the last word's holes have reached the counter. Every hole of a tile is
therefore counted before the tile's first eye beat leaves, and a read
performed after TILES_OUT has counted a tile includes all of that tile's
holes. While a tile is in its scatter stage its eye's counter rises by up to
8 a cycle.

Reading the counters
--------------------

A read of HOLES_0 or HOLES_1 loads the counter into a read register of its own
(``holes_read``) in ``dhf_regs``, in the same cycle in which the read data
register (``rdata``) is loaded for the other registers. Each of the two
registers holds zero when the other one is read, and the read data is their
OR, so the counters do not pass through the read multiplexer. A read takes the
counter as it stands in the cycle in which ``access`` is high (step 1 of the
access table under Clocks and modes). Writes to 0x0A and 0x0B are ignored,
and reads have no side effect.

Width
-----

A counter must not pass a whole turn between two reads, so that software can
take the difference of two reads modulo 2^32.

===============================  ==================================  ==========
Quantity                         Derivation                          Value
===============================  ==================================  ==========
tiles per eye and frame          3,600 x 3,200 frame, 113 x 100      11,300
holes per eye and frame, most    11,300 x 1,024                      11,571,200
frames in one turn of 32 bits    4,294,967,295 / 11,571,200          371.2
===============================  ==================================  ==========

The difference of two reads is thus exact if software reads each counter at
least once in 371 frames. The counters neither clear on read nor saturate. A
counter cleared by its read was considered and rejected, because the holes
that arrive in the 35 to 41 core cycles between the read and the clear would
be lost, up to about 330 holes a frame.


Tile counter
============

TILES_OUT counts ``tile_out``, the push unit's ``done``, which is high for one
cycle after a tile's last eye beat is taken. Release 1.4 (ECO 3) makes a write
of TILES_OUT return the counter and clear it, and adds a wrap flag, WRAPPED, at
bit 16. ID then reads 0x000DF2 in place of 0x000DF1. The change is made in
metal on release 1.3's spare cells (see Metal-only fix, release 1.4), and the
other registers are those of release 1.3.

Why the counter clears on a write
---------------------------------

=====================================  ==================================  ==============
Quantity                               Derivation                          Value
=====================================  ==================================  ==============
tiles per stereo frame                 3,600 x 3,200, 113 x 100 per eye    22,600
stereo frames in one turn of 16 bits   65,536 / 22,600                     2.9
back-to-back register accesses         6 or 7 ``cfg_clk`` cycles           35 to 41 core
                                       (24 to 28 ns) at 678 ps             cycles
=====================================  ==================================  ==============

Before release 1.4 software takes a frame's tiles as the difference of two
reads modulo 2^16, and a turn that happens between two reads goes unseen. A
read followed by a clearing write would lose the tiles counted in the 35 to 41
core cycles between the two accesses, the same loss that ruled out a clearing
read for the hole counters (Hole counters, Width). We therefore take the value
and clear the counter in the same access, and flag a wrap so that software
sees when more than 65,535 tiles have passed since the previous write.

Counter and flag
----------------

``dhf_regs`` holds the count (``tiles_out_count``) and the flag
(``tiles_out_wrapped``) in one register block. ``tiles_out_clear`` decodes a
write to 0x02 in the access cycle. The block takes the first of these that
applies:

#. The core reset clears the count and the flag.
#. ``tiles_out_clear`` loads the count with ``tile_out`` (0 or 1) and clears
   the flag.
#. ``tile_out`` adds 1 to the count, and sets the flag when the count was
   0xFFFF.

The clear wins over the count, so a tile counted in the write's cycle lands
in the cleared counter and belongs to the next write. At a count of 0xFFFF
such a tile leaves 1 with the flag at 0, because the counter never wrapped.

The read multiplexer gives ``{tiles_out_wrapped, tiles_out_count}`` at 0x02.
The read data register (``rdata``) loads zero on every write except one to
0x02, where it loads the multiplexer's value. That happens at the same edge as
the clear, so the write returns the bits as they stood in its access cycle.
The hole counters' read register holds zero on a write, so the OR of the two
registers is the counter's value. For this write, step 2 of the access table
(Clocks and modes) both writes the register and registers the read data.

Timing
------

The core edges are counted from the first one after ``C0``, the ``cfg_clk``
edge that takes the request (interface document, section Register port).

===============================  ==========================================  =============================
Event                            Derivation                                  When
===============================  ==========================================  =============================
``tile_out`` high                ``done`` registered from the last accept    the cycle after the edge of
                                                                             the tile's last eye beat
count includes the tile          counter registered from ``tile_out``        one edge after ``tile_out``
                                                                             rises
synchronized request             two-flop synchronizer from ``C0``           2 (3)
``access`` high                  ``start`` registered as ``access_pending``  from 3 to 4 (4 to 5)
clear and read data              end of the access cycle                     4 (5)
latest clear after ``C0``        5 x 678 ps                                  3.39 ns, before ``C1`` at
                                                                             4.0 ns
===============================  ==========================================  =============================

The figures in parentheses hold when the synchronizer takes its extra cycle.
A tile whose last eye beat is taken at edge 2 or earlier has its count in the
counter by the start of the access cycle, and one taken at edge 4 or later
counts in the access cycle or after it. The outcomes at the ports, the resets
and the software sequence are given in the interface document, section Where
requests meet.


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

The register port is the only functional crossing between ``clk`` and
``cfg_clk``. Its
request level and acknowledge level each cross through a two-flop synchronizer
(``dhf_sync``). The 41 request bits (``reg_we``, ``reg_addr``, ``reg_wdata``)
are held in the front end and captured by the core on the synchronized request,
and the 32 read-data bits are held in the core and captured by the front end on
the synchronized acknowledge. Every crossing and asynchronous input has a
``set_max_delay`` of one core period (0.678 ns) with hold cut, and so has the
scan path from the lockup latch on ``cfg_clk`` into the next ``clk`` flop's
scan input (see Scan). The signed-off modes have no other timing exceptions,
and none inside the scatter networks.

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
``dhf_cam_in`` (x2)           port entries, framing by count, enable rule             south, at its camera's pins
``dhf_warp`` (x2)             thresholds per gain, offset code, drop beyond 8 pixels  south, per camera
``dhf_scatter`` (x2)          row window, priority winner of every slot               south-west and south-east
``dhf_merge``                 pacing, two-camera merge, row packer into words         south centre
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
its test enable on ``scan_en``) and ``dhf_sync``. The SRAM wrappers name the
macro instance ``u_ram``. The pacing controller (``dhf_fe_pace``) sits inside
the merge and decides which segment pair enters and which group issues.

Scatter and merge pipeline
--------------------------

The latency from the input register of the last segment that a slot needs to
the slot's merged pixel register is at most 7 cycles. A cycle in this table is
counted by the register at its end.

=====  ===================================================================
Cycle  Stage
=====  ===================================================================
0      segment in the input register (``seg_data`` of each camera input)
1      depth of each source against the nine warp thresholds
2      offset code and drop beyond 8 pixels, written into the row window
3      destination match and priority winner per slot
4      AND-OR select of 43 bits, slot register at the scatter (6 and 8
       lanes), or transport register at the merge (5 and 7 lanes)
5      transport register at the merge (6 and 8 lanes), or merge and merged
       pixel register (5 and 7 lanes)
6      merge and merged pixel register (6 and 8 lanes)
=====  ===================================================================

Cycles 1 and 2 work per segment, and cycles 3 onward per group of ``LANES``
slots, one group a cycle. Slots 0 to 7 need segment 1 last, slots 8 to 19
segment 2 and slots 20 to 31 segment 3. Groups are cut from slot 31 downward
and issued in ascending slot order, each in the cycle in which the last
segment it reads is registered or later. A slot whose group issues after its
own last segment waits, and the wait decides where the registers go. At 6 and
8 lanes no slot waits more than one cycle, so both the slot register and the
transport register are kept. At 5 and 7 lanes some slots wait two cycles (at 7
lanes slot 18 needs segment 2, but its group 18-24 waits for segment 3), so the
scatter's slot register is dropped there and the select feeds the transport
register directly. When a camera stalls, a group whose lower words need one
segment less than its upper words issues those words alone, and the rest when
the late segment comes, so that no slot waits on a segment it does not read.
The merge checks the bound with an assertion on every group.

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

The input is paced so that segments 1 to 3 are registered exactly 3 cycles
before their first group reaches cycle 3. Segment 0 of the next row enters as
soon as the last group that reads the old segment 0 is two groups behind the
current one, so that its row window bank is not overwritten while still read.
With ``T`` the cycle in which a row's first group reaches cycle 3, the segments
of that row are registered as follows in steady streaming, and the pattern
repeats every row.

=====  ==========  =========  =========  =========  =========
LANES  Row period  Segment 0  Segment 1  Segment 2  Segment 3
=====  ==========  =========  =========  =========  =========
8      4           T-4        T-3        T-2        T-1
7      5           T-4        T-3        T-2        T
6      6           T-4        T-3        T-1        T+1
5      7           T-5        T-3        T-1        T+1
=====  ==========  =========  =========  =========  =========

Cycle budget
------------

The slot lasts as long as its longest stage, and it ends two cycles after
that stage reports done, because the sequencer decides from registered flags
and registers its starts. Scatter rows take ``ceil(32/LANES)`` cycles against
4 input beats. Pull reads four level-0 quads a cycle at 8 lanes, leaving every
fifth read cycle empty for the level-3 parents, and two quads (one in each
half) at 5 to 7 lanes, because three quads a cycle cannot be split over the
two halves. Every parent engine has 10 stages, 4 in front and 6 of division at
2 quotient bits a stage, and the levels after the last read pass through them
in turn, which gives a tail of 58 to 59 cycles. Push sends its first eye
beat 19 cycles after its start and is done 150 cycles after it with
``eye_ready`` held high. The pull and push figures below are measured in their
unit testbenches, and the 7-lane slot in the testbench's ``workload`` run. The
scatter figures follow from the pacing. The other slots are estimates that add
two cycles to the longest stage.

=====  =================  =====  =====  ============  =======
LANES  Scatter and merge  Pull   Push   Slot          Target
=====  =================  =====  =====  ============  =======
8      128 + 8 fill       138    150    152           175
7      160 + 8            187    150    191           200
6      192 + 8            187    150    202           233
5      224 + 8            187    150    234           280
=====  =================  =====  =====  ============  =======

At 8 lanes push sets the slot, at 7 lanes pull, and at 5 and 6 lanes the
scatter stage. Where the scatter stage is shorter than the slot, the cameras
see ``ready`` fall between tiles for the difference, about 23 cycles at 7
lanes.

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
     - both counts 0, port entries and pipeline empty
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
     - sequencer, registers and merge (1.1)
     - eye of the next tile to start
   * - ``wr_eye``
     - merge, hole counters (1.1)
     - eye of the words in the write register
   * - ``holes_0``, ``holes_1``
     - hole counters, registers (1.1)
     - level-0 holes of each eye since the core reset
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
word is written once a tile, when its four pixels are merged. A group that
issues in two parts (see Scatter and merge pipeline) writes the words below
its split with the lower issue and only the rest with the upper issue.

Pull reads all four banks of one buffer at address ``{Y, k}``, which gives 16
children in rows 2Y and 2Y+1 and four level-1 parents, exactly one level-1
word. At 5 to 7 lanes each quad forms one parent a cycle, so the word reaches
the pull stream in two halves, pixels 0 and 2 first and pixels 1 and 3 in the
next cycle. The stream's word register takes each half only in the cycle in
which it arrives and holds it otherwise, and the whole word is written to the
level-1 SRAM in the cycle after the second half. Every level-1 and level-2 word
is written once a tile. Level 2 and above are formed from the level-1 results
while they pass, so levels 1 and 2 are written for push and never read back by
pull. Push computes levels 4 and 3 at tile start, a pushed level-2 row every
four output rows and a pushed level-1 row every two, holds them in line
buffers, and reads the two level-0 banks of the current row at 8 pixels a
cycle.


Floorplan
=========

Outline
-------

The outline is a rectangle of 1.4:1 with its long edge south. The core sits
inside the die with margins of 8 rows (2.16 um) on the south and north edges
and 52 sites (2.808 um) on the west and east. Utilization counts the cells and
the macros together. The plan started from an estimate of 80,000 cells; at RTL
freeze the outline was computed once from the synthesized netlist (97,175
cells at 7 lanes) and is now fixed in the layout settings.

==========================  ====================================  ================
Quantity                    Derivation                            Value
==========================  ====================================  ================
cells                       synthesized netlist, 97,175 cells     15,727 um2
64x256 macros               14 x 33.25 x 46.8 um                  21,785 um2
128x64 macros               2 x 16.72 x 21.6 um                   722 um2
core at 56%                 (15,727 + 22,507) / 0.56              68,275 um2
height                      sqrt(68,275 / 1.4), 817 rows          220.59 um
width                       5,727 sites of 0.054 um               309.258 um
core, as built              309.258 x 220.59                      68,219 um2
utilization                 38,234 / 68,219                       56.05%
die                         core and margins                      314.874 x 224.91 um
die aspect                  314.874 / 224.91                      1.4000
macro columns               6 x 33.25                             199.5 um
canyon width                (309.3 - 199.5) / 3                   36.6 um
level-0 column              3 x 46.8 + 2 x 1.0, from the north    142.4 um
logic strip under columns   220.6 - 142.4                         78.2 um
level-1 and 2 column        46.8 + 1.0 + 21.6, from the north     69.4 um
space beside a 128x64       33.25 - 16.72, joins the canyon       16.5 um
==========================  ====================================  ================

The height is the whole number of rows (0.27 um) nearest to 56% at 1.4:1. A
row of height matches exactly 7 sites of width (1.4 x 0.27 um = 7 x 0.054 um),
so the width follows in whole sites and the die keeps 1.4:1 exactly. Every
position below is computed from the core size by query and is never typed in.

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
MY, because a rotated one would put its pins on a horizontal edge. The macros
of a column stand 1 um apart, because their lowest pins lie 48 nm above the
macro edge and a wire to them would otherwise pass too close to the macro
below. Each macro is also lowered to the nearest position at which its M4 pins
sit on tracks. A level-0 column is therefore about 142.4 um tall and ends about
68.4 um above the core's south edge.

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
The pins are spread evenly over the core width, each on the first free M5
track (0.048 um pitch) at or after its even position. At the frozen width of
309.258 um the step is 0.242 um, so neighbouring pins are five or six tracks
apart (0.240 or 0.288 um). Camera A's pins then span about 0 to 125 um from
the core's west edge, the eye's 125 to 184 um and camera B's 184 to 309 um.

The west pins must stay below W1. They are placed on M4 tracks, spread evenly
from 2 um above the core's south edge to 2 um below a third of the die height,
in the order of the RTL port list from south to north. On the frozen outline
that is about 0.62 um from pin to pin. The floorplan check fails a
west pin above the southern third.


Power grid
==========

Standard-cell rails are on M1 and M2. The block's supply pins are vertical M9
straps, 0.4 um wide at a 2.7 um pitch, which cover the whole block. The rails
join them through M2 to M9 via stacks of at most two cut columns, kept narrow
so that they block few M3 to M7 tracks. Over each SRAM, M5 straps (0.12 um
wide, 4.8 um pitch) join its M4 supply pins, and horizontal M8 straps (0.544
um wide, 5.4 um pitch) join the M5 straps to M9. The M8 straps are no wider,
because the via stack from M5 to M8 leaves an M6 landing as tall as the strap
is wide, and M6 may be at most 0.64 um wide across its direction. Even a
128x64, 21.6 um tall, has several M8 pairs over it. Signals use M1 to M7 only.

Over a 64x256 the grid keeps clear of the pin edge. Nets to its pins climb
over the macro, where M6 is the only horizontal layer, and run along M6 to
the pin edge. A stack with seven rows of cuts left an M6 landing over most of
the nine M6 tracks of its gcell, and global routing overflowed there. So no
M5 strap stands within 7 um of a 64x256's pin edge (11 straps on an R0 macro,
10 on an MY one), and its M5 to M8 stacks have two rows of cuts. The 128x64s
keep straps over their whole width and full stacks, because with the same
change they dropped 45 mV at their pins.

M8 runs only over the SRAMs. Over the standard-cell rows it would lie parallel
to the rails, and a strap of one net would cut off every via stack of the
other net's rails beneath it. The rails therefore reach M9 directly, and there
is no full M8 mesh.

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

The gate of a level-0 pull engine is enabled while a read of its quad is on
its way to the engine or an item is in any stage of the engine, and is closed
at all other times outside reset. Pull reads in unbroken bursts, but a quad
takes a read in any cycle. A lone read keeps the gate open for 14 cycles, from
the cycle of the read to the one in which its parent leaves the engine.


Scan
====

Flip-flops are swapped for ASAP7 scan flops after the floorplan (SDFH, and
SDFL for a falling-edge flop). These have an inverting output only (QN), so
every link of a chain inverts the shifted data, and a flop whose logic needs
the true output gets an inverter behind it. A chain starts at its ``scan_in``
pin and ends at its ``scan_out`` pin on the west edge.

The 16 chains are stitched after the clock tree is built. The stitch walks the
tree from each clock source, taking the flops on one clock net in
nearest-neighbour order and then its branches, nearest first, and cuts the walk
into 16 chains whose lengths differ by at most one flop. Neighbours in a chain
then share a clock leaf, so that no shift path carries the derates of a long
unshared clock path into its hold check. Stitched by location after global
placement, only 37% of links shared a leaf and 7,287 scan inputs missed hold
at FF. Along the tree 94% of links share one.

Before the cut, the ``cfg_clk`` flops are put ahead of the ``clk`` flops, so
exactly one chain passes from one clock to the other. A DLLx1 lockup latch
on ``cfg_clk``, transparent while ``cfg_clk`` is low, stands at that passage.
Both clock ports carry the tester clock in shift, but the two trees differ in
depth, and the latch gives the hold margin.

No chain ends on a flop whose output feeds another flop's data input, such as
a synchronizer's first stage. That stage would then drive ``scan_out`` as well
as its second stage, and the crossing check would fail. Where the cut falls on
such a flop, the last flop of the chain that feeds no register is moved to the
end. ``scan_en`` reaches every scan flop and clock gate through a buffer tree.

The functional constraints bound the path from the lockup latch into the next
``clk`` flop's scan input by a ``set_max_delay`` of one core period with hold
cut, as for any crossing between the clocks, in the ``func`` mode and in the
layout flow alike. The ``shift`` mode times that path at its single tester
clock without an exception. The layout flow keeps ``scan_en`` timed, so that
the shift paths get hold repair, and it cuts every path from ``scan_en`` into
``cfg_clk`` and all setup from ``scan_en``, which changes only between shift
and capture. The signed-off modes hold ``scan_en`` by case analysis and do not
see these two cuts.


Cells
=====

Cells are LVT. SLVT may be used on at most 28% of all cells, for the leakage
budget of the always-on passthrough.


Speed grade 1.55 GHz
====================

Release 1.2 is release 1.1 closed at a core clock of 645 ps (1.55 GHz), for
frame rates 5.1% above those of the 1.475 GHz grade. The function is release
1.1's exactly, and the grade is made on release 1.1's routed database, so it
keeps the macros, ports, pins, pin order, outline, power grid, scan chains
and clock tree as released. Its logic changes only by cell sizes, Vt, buffers
and inverter pairs. Both grades stay in use, and each has its own views. Release 1.2.1, the
1.55 GHz release in production, is release 1.2 with the BG_TABLE fix (see
BG_TABLE fix, releases 1.4.1 and 1.2.1).

Targets
-------

Every target other than the core period is the block's.

=========================  ===========================  ==================
Target                     1.475 GHz (1.0, 1.1)         1.55 GHz (1.2)
=========================  ===========================  ==================
core period                678 ps                       645 ps
setup / hold uncertainty   20 / 8 ps                    20 / 8 ps
camera input budget        250 ps                       250 ps
eye output budget          270 ps                       270 ps
register port budget       1.8 ns of ``cfg_clk``        1.8 ns
crossing and reset bound   678 ps                       645 ps
``cfg_clk``, shift clock   4 ns, 5 ns                   4 ns, 5 ns
SLVT share                 at most 28% of cells         at most 28%
static IR drop             3% per rail                  3% per rail
=========================  ===========================  ==================

The port budgets are fixed in time, so the faster clock takes its whole 33 ps
from the paths behind and in front of the ports.

===============================  ===============================  ============
Quantity                         Derivation                       Value
===============================  ===============================  ============
register to register at SS       645 - 20                         625 ps
camera pin to register           645 - 250 - 20                   375 ps
register to eye pin              645 - 270 - 20                   355 ps
path into an SRAM                645 - 60 - 55 - 20               510 ps
port register spread             5% of 645 is 32 ps, 30 ps binds  30 ps
===============================  ===============================  ============

The constraints take the period from ``::dhf_clk_period`` when a caller sets
it, and the six bounds that follow the period (crossings, resets, lockup
latch, scan budgets) follow with it. The grade's stage writes its own
constraint files at 645 ps for every step that reads one, and stops unless
the core clock and the longest ``set_max_delay`` read 645 ps after loading.
No make variable carries the period, so releases 1.0 and 1.1 rebuild as they
were.

Release 1.1 at 645 ps
---------------------

Release 1.1's routed and extracted layout, timed at 645 ps with sign-off's
extraction, misses setup at SS only, by 12.4 ps at 103 endpoints (TNS
-330 ps). TT (+100.8 ps) and FF (+160.1 ps) meet, shift meets by 2.19 ns, and
hold is unchanged at +5.0 ps at FF.

=========================  =========  ==========  ==========
Group (endpoint)           Endpoints  Worst (ps)  Failing
=========================  =========  ==========  ==========
pull divider               17,387     -12.4       86
push blend                 6,497      -6.6        13
camera inputs              2,090      -5.9        1
merge                      3,013      -1.7        3
warps                      1,997      +0.1        0
hole counters              152        +8.9        0
eye port                   1,497      +11.0       0
scatter slot select        11,765     +39.9       0
SRAM inputs                2,682      +57.5       0
reset distribution         196        +107.3      0
register-port crossings    223        +213.7      0
=========================  =========  ==========  ==========

The misses are long carry chains in the pull dividers' work registers (full
adders, AO and OA gates), the push blend's pair arithmetic, the valid input of
camera B into its ready register, and three packer inputs of the merge. Of
the 873 cells on the failing paths, 604 are LVT gates (447 of size x1, 147 of
x2) and 47 are the registers that launch them. Every failing path holds at
least five LVT gates, and the worst holds 13. The SRAMs keep their margins
(estimates, on the fakeram's typical-only model): writes +57.5 ps of setup at
SS and +22.7 ps of hold at FF, reads +188.3 ps of setup at SS. The run record
of the grade gives the tables in full.

The layout's own extraction, on which the repairs run, reads 5 to 10% more
capacitance on small nets than sign-off's. Its slack is thus 1 to 10 ps lower
on most groups (4.6 ps at the median of the pull dividers) and up to 23 ps
lower on the hole counters' 25-gate path, which sign-off puts at +8.9 ps and
the layout at -9.6 ps. On the layout's extraction 352 endpoints lie under a
5 ps margin (294 pull divider, 24 push blend, 23 merge, 6 warps, 4 hole
counters, 1 camera input). Their paths hold 2,230 cells, of which 1,537 are
LVT gates and 108 are launch registers. At FF every one of their capture pins
has at least 25.8 ps of hold.

An SLVT gate is about 20% faster than its LVT twin at SS (0.81 of the delay
for FAx1, AO32x1 and AO22x1). A gate of 40 ps thus gains about 8 ps, and
three swaps take the worst path from -15.9 ps to the margin on the layout's
extraction. The routed database can therefore close at 645 ps without new
logic or placement, except where every gate of a path is SLVT already, as in
the hole counters, whose gates ECO 1 repaired in SLVT.

Plan of the grade
-----------------

The repairs follow the causes, on the layout's extraction at SS in both
modes, as the layout flow times them. That view cuts the setup paths from
``scan_en``, which changes only between shift and capture, so the scan enable
tree takes no repair.

#. Vt swaps on the failing paths. Each round takes the endpoints under a setup
   margin of 5 ps, worst first, and on each path swaps the LVT gate of largest
   delay that no earlier path of the round took to its SLVT twin. The twins
   share footprint and pins and differ only in their implant layers, so a
   swapped gate keeps its wires and its site. Registers, latches, clock gates
   and the clock tree's cells keep their cells, so the tree and its sinks stay
   as released, and no cell the layout does not use is taken. This closes the
   pull dividers, push blend, merge, warps and camera input paths.
#. Hold at FF is timed at once after the swaps. A swap speeds up every short
   path through its gate as well, by about a fifth of the gate's delay at FF,
   against at least 25.8 ps of hold at the capture pins of the swapped paths.
#. Sizing and buffering of what the swaps leave, on paths whose gates are all
   SLVT already (the hole counters). The full adder has one size only, so a
   carry chain can be swapped but not sized. A larger cell grows into fill,
   and any neighbour it pushes aside is counted as moved. Only the nets of
   resized, added or moved cells are routed again, incrementally on M1 to
   M7.
#. Hold at FF to the release's margin of 5 ps, should the swaps have taken it
   below. The hold repair may not take setup below its margin, and setup is
   timed again after it, so a buffer on a long path's capture pin shows in
   the final report and in CI's slack gate.

The plan's bounds, which the grade's sign-off configuration holds as goals,
are no cell of release 1.1 moved, at most 1,600 cells resized (the 1,537 LVT
gates on the paths under the margin, and the few sized gates), and at most
100 cells added. No capture pin of those paths has under 25.8 ps of hold at
FF, so the plan expects no hold buffer, and the bound allows two at each of
50 endpoints.

======================================  ===================================  ==========
Quantity                                Derivation                           Value
======================================  ===================================  ==========
cells of release 1.1                    placed, fill and decap aside         112,542
SLVT budget                             28% of the cells                     31,511
SLVT in release 1.1                     6.7% of the cells                    about 7,500
LVT gates on paths under the margin     the layout's extraction at SS        1,537
SLVT share if all of them are swapped   (7,500 + 1,537) / 112,542            8.0%
======================================  ===================================  ==========

The leakage that the swaps add is small beside the block's power. From the
libraries' state-independent leakage, each swap adds about 15 nW at TT and
87 nW at SS, so 600 swaps add about 9 uW and 52 uW. Dynamic power rises with
the clock, by 678 / 645, so the workload's 151.3 mW of release 1.1 should
become about 159 mW (estimates, on the fakeram's typical-only model). The IR
drop rises in the same ratio, from 1.67% to about 1.76% of VDD, against 3%.
The shift mode keeps its 5 ns clock and its bounds.

Should the swaps and sizes not close the routed database, a second attempt
lays out the patched RTL again at 645 ps on the frozen floorplan, outline,
pin order and macro places, with the block's floorplan script. That layout
restructures the logic and moves every cell, so it is signed off against
the grade's locked limits in a configuration of its own, which keeps only
ports, pins, pin order and outline of release 1.1 and takes its own
synthesized netlist. The patched synthesis holds 97,669 cells and release 1.1
placed 112,542, against the 160,000 that the limits allow, so a layout at 645
ps has room for the more cells that it will take. A miss after three
different attempts stays listed with its best figure and what limits it.

At 645 ps the other sections' cycle counts hold, and their times shrink by
645 / 678. The 32-cycle stretch of the core reset, for example, lasts 20.6 ns
in place of 21.7 ns.

What the SoC gives up for the faster grade is margin. The 1.475 GHz grade
meets setup with about 20 ps at SS, and the 1.55 GHz grade is closed to a few
picoseconds, with more SLVT cells and about 5% more power.


Spare cells and port buffers, release 1.3
=========================================

Release 1.3 is release 1.1 with spare cells spread over its logic and with
the first cell of each long port wire moved to its pin. Both changes are made
as ECO 2 on release 1.1's routed database, and release 1.3 is the base for
later metal-only fixes. The function, RTL, model, bench, constraints,
clocks, port budgets and limits are release 1.1's. Macros, ports, pins, pin
order, outline, power grid, scan chains and clock tree stay as released, and
no cell of release 1.1 moves except the port cells named below. Release 1.2
(the 1.55 GHz grade) stays as released, without spares.

Spare kinds
-----------

A metal-only fix is most often a change of control: a decode, an enable, a
counter bit. The spares therefore follow the cells of the control logic,
which we take as the fan-in of the control units' registers (register file,
register port, sequencer, reset stretcher, hole counters) in release 1.1's
synthesized netlist, traced back to the first register or port
(``scripts/spare_kinds.py``). Those 789 registers are DFFHQNx1 (one is
DFFHQNx2), placed as their scan twin SDFHx1, and their logic holds 2,047
cells.

=========  =====  =====
Function   Cells  Share
=========  =====  =====
INV        774    37.8%
AO32       570    27.8%
AO21       79     3.9%
NOR2       77     3.8%
OR2        47     2.3%
OA331      43     2.1%
AND2       42     2.1%
AND3       40     2.0%
OAI21      38     1.9%
XOR2       31     1.5%
=========  =====  =====

A fix of a few tens of gates also needs the common inverting gates and
parity. Each cluster holds 20 spares and one tie cell (``eco2/spares.csv``),
all LVT at the smallest size that the layout flow uses.

=====================  =====  =============================================
Cell                   Count  Use
=====================  =====  =============================================
INVx1                  3      the most used control cell
BUFx2                  1      a buffer for a longer fix wire
NAND2x1, NAND3x1       1, 1   decode
NOR2x1, NOR3x1         1, 1   decode
AND2x2, OR2x2          1, 1   enables
XOR2x1, XNOR2x1        1, 1   parity, compare
AOI21x1, OAI21x1       1, 1   set and clear terms
AOI22x1, OAI22x1       1, 1   two-way select
AO21x1                 1      the third most used control cell
AO32x1                 2      register write select, the second most used
SDFHx1                 1      a control register, scan flop of its kind
TIELOx1                1      the cluster's tie
=====================  =====  =============================================

Cluster pitch
-------------

A fix wires a spare between a driver and its loads, so the new wire runs out
to the spare and back. We take L, the longest wire that a spare can drive at
SS without a repeater, as the length at which one BUFx2 at its middle first
makes the path faster (``scripts/spare_pitch.py``, Elmore delays on the SS
libraries). A fix wire runs on M2 and M3, half on each, at 41.3 ohm/um and
0.169 fF/um. The weakest spare output (NAND3x1, AO32x1) drives 5.09 kOhm,
the BUFx2 2.56 kOhm after 25.1 ps.

=======================================  =====================================  ==========
Quantity                                 Derivation                             Value
=======================================  =====================================  ==========
L                                        repeater first helps                   76 um
delay of L at SS                         89.9 ps, 13.3% of the 678 ps period    --
reach of a cluster                       L / 2, the wire runs out and back      38 um
pitch                                    at most the reach on a square grid     32 um
clusters                                 56 grid places and 2 for cells         58
                                         out of reach
spare and tie cells                      58 x 21                                1,218
share of the placed cells                1,218 of the 113,830 of release 1.3    1.07%
leakage at SS (estimate)                 58 x 250.6 nW                          14.5 uW
leakage at TT (estimate)                 58 x 25.8 nW                           1.5 uW
=======================================  =====================================  ==========

On a square grid the worst Manhattan distance to the nearest point is the
pitch. A pitch of 32 um leaves 6 um of the 38 um reach for a cluster's
spread once its cells are legalized and for places that a keep-out moved.
The leakage is the mean of each cell's state leakage in the libraries, and
the clusters add about 0.4% to the block's leakage at SS.

Cluster places start on the 32 um grid over the core. A place moves to the
nearest allowed point within half a pitch, or is dropped, where it lies
within 5 um of an SRAM (its 2 um halo and a margin), in the densest 5% of the
10 um routing bins of release 1.1 (usage of the tracks on M2 to M7 at 0.304
and over, from ``scripts/route_density.py``: the channel east of the level-0
east SRAMs, the west canyon and parts of the south strip), or within 5 um of
release 1.1's one overflow edge (69.0, 59.3 um). A cluster is added at any
standard cell that lies beyond 34 um of every place. The cells of a cluster
start at its place, and legalization moves only them, with release 1.1's
cells locked, into the free sites that fill and decap left. Fill and decap
are placed again afterwards. The distance check measures every standard cell
against the nearest spare of every kind, since most kinds have one spare a
cluster.

Ties and clocks
---------------

Every input of a spare is tied to its cluster's TIELOx1, and every output is
left open. The spare flop's D, SI and SE are tied too, but its clock pin
goes to the nearest ungated leaf of ``clk``, found through the flop of
release 1.1 nearest it, as ECO 1 joined its flops. A flop whose clock pin is
tied would be an unclocked register to the timer, which sign-off's
``constrained`` check and CI's early run fail. The 58 clock pins add an
SDFHx1 clock load (0.46 fF) to 46 of the 255 ``clk`` leaves, three to a leaf
at most, and the spare
flops' clock arrives within 6 ps of their neighbours'. The frozen check
counts the new sinks as changes of the clock tree and of the logic, which
its ``except`` entry ``spare_*`` covers, so ``clock_tree`` and ``logic`` stay
on the keep list. Spares and tie nets are marked do-not-touch, so that repair
never splits a tie net into a tie cell for each input. Every spare and tie
instance is named ``spare_c<cluster>_<kind><n>`` or ``spare_c<cluster>_tielo``
and its tie net ``spare_c<cluster>_lo``, so every list names them by one
pattern.

Metal-only fixes
----------------

A metal-only fix on release 1.3 changes wires and vias only, on M1 to M7
for signals, and keeps every cell, fill and decap cell in its place, so the
base layers (diffusion, gate, implants and the cells' own shapes) stay as
released. A fix cuts the tie wire of each spare input that it uses, wires
the input to its new driver, and wires the spare's output to its loads. A
spare flop already has its clock. Should the fix need it on a scan chain, its
SI takes the previous chain flop's output, the next flop's SI takes its
output, and its SE moves from the tie to the nearest ``scan_en`` buffer, all
in metal. The flop goes beside its neighbour on the same leaf (the stage's
clock skew report names it), so that shift hold is the neighbour's, and the
chain report, the flush and shift hold at FF are renewed with the fix. A
constant 1 comes from a spare inverter on the tie. The spare flops are on
``clk``, so a fix in the ``cfg_clk`` front end of the register port would
have to move a spare flop's clock to a ``cfg_clk`` leaf, which changes the
clock tree and needs a crossing entry of its own. Sign-off proves such a fix with ``[frozen]`` keeping
``base_layers`` against release 1.3's final DEF, beside ``ports``, ``pins``,
``pin_order`` and ``outline``. Fill and decap cannot move in a metal-only
change, so the spares are placed before fill and decap.

Port buffers
------------

A timing model cannot hold a pin wire's resistance. Release 1.1's SS model
reads the hold of ``cam_a_data[153]`` 5.46 ps optimistic, against the
read-back's 5 ps bound, because 13.0 ps of wire lie between that pin and its
buffer. The bound on a pin wire's delay is therefore 13.0 ps x 5 / 5.46, or
11.9 ps. ``scripts/pin_wires.py`` measures each port's wire as its Elmore
delay on an extraction, with the first cell's pin capacitance, and gives the
capacitance and routed length beside it. The 13.0 ps of the model is the
timer's delay of a step at the pin, which is about 0.69 of that Elmore delay
(18.75 ps on the layout flow's extraction without the pin), so the bound of
11.9 ps on the Elmore delay is stricter than the read-back asks.

Release 1.1 on sign-off's SS extraction (FF gives the same 101 ports over the
bound):

=========  =====  ======  ======  ====================  =========  =========
Interface  Ports  Median  90%     Largest               Over 11.9  Over 9.5
=========  =====  ======  ======  ====================  =========  =========
camera A   518    0.12    1.31    18.22 (data[153])     4          9
eye        242    9.66    19.56   32.45 (data[90])      96         124
camera B   518    0.11    0.83    11.91 (data[430])     1          2
west       112    0.18    1.09    2.46 (scan_out[4])    0          0
=========  =====  ======  ======  ====================  =========  =========

Delays are in ps. The eye outputs leave their buffers beside the push
blend, up to 124 um from the south pins and over up to 129 um of routed wire
with up to 20 fF on M2 to M7. The layout flow's extraction reads up to 1.8 ps more on a pin wire than
sign-off's, so ECO 2 moves every port over 80% of the bound (9.5 ps) on
sign-off's extraction, 135 ports in all (``eco2/ports.txt``, generated by
``make eco2-ports``). The check then passes on either extraction.

Each port's first cell (an input buffer, an input's hold buffer or an output
buffer) goes to the free site nearest its pin, with every other cell locked.
Registers, clock gates, cells on clock nets, taps and do-not-touch cells
never move, and a port whose first cell is one of them, or that finds no
site within the bound, would be listed with its figure. The nets on both
sides of a moved cell are routed again. The wire moves to the cell's other
side, where the register or gate behind it now drives it, so the stage times
both modes at SS and FF on its extraction and repairs, with release 1.1's
cells held, first the slew, capacitance and fanout limits on the rerouted
nets (a register that now drives a long wire), then setup and hold where a
path falls under release 1.1's margins (10 ps of setup, 5 ps of hold). The
hold repair also pads endpoints that meet hold by less than its margin for
coupling, as release 1.1's own repair did. The south port registers do not move, so their skew is
release 1.1's.

Bounds
------

The sign-off configuration of release 1.3 holds the plan's bounds as goals.

=================  ======  ==================================================
Figure             Bound   Source
=================  ======  ==================================================
cells moved        135     one first cell for each port in the list, and no
                           other (the stage's moved cells are checked against
                           the list)
cells added        1,488   1,218 spares and ties, and 270 repair buffers, two
                           for each moved port cell, for the slew and hold
                           repair and the hold padding
cells resized      0       repair holds release 1.1's cells
cells removed      0       no cell of release 1.1 goes
=================  ======  ==================================================


Metal-only fix, release 1.4
===========================

Release 1.4 is release 1.3 with the TILES_OUT change of Tile counter made in
metal on 17 of its spares (ECO 3). Every cell, fill and decap included, keeps
its master and its place, so the base-layer masks are release 1.3's. The
constraints, clocks, port budgets and limits are release 1.3's. The reference
netlist is the patched RTL's synthesis (97,459 cells, one register more than
release 1.1's, the WRAPPED flop), proved equal to the patched RTL.

Points that differ
------------------

An equivalence run of release 1.4's routed netlist against release 1.3's,
registers paired by name with scan in both, finds 35 compare points that
differ and none undecided (``eco3/points.txt``, ``make eco3-points``).

==========================================  ======  ===========================================
Point                                       Count   Change
==========================================  ======  ===========================================
``u_regs.tiles_out_count[15:0]``            16      a write of TILES_OUT clears, the clear first
``u_regs.rdata[15:0]``                      16      a write of TILES_OUT returns the count;
                                                    bits 8 and 9 also carry the new ID
``u_regs.rdata[16]``                        1       WRAPPED on a read or write of TILES_OUT
``spare_c13_sdfh0``                         1       the WRAPPED register
``u_merge.even_pixels[12]``                 1       its scan input now follows the WRAPPED flop
==========================================  ======  ===========================================

Release 1.3 already carries most of what the fix needs. We found each signal
on the routed netlist by tracing the cones of these registers back to the
register port's fields, and checked the function of every candidate net over
all addresses.

=============================  =====================================================================
Signal                         Net of release 1.3
=============================  =====================================================================
address bits 3:0 are 2         ``_040870_`` (AND3 ``_118399_``)
address bits 7:4 are 0         ``net5557`` (buffered ``_040861_``)
write, low active              ``_000137_``, QN of ``u_reg_port.core_fields[40]``
core access                    ``net3812``, ``net3810`` (inverted ``access_pending``)
core reset, low active         ``net2832``, ``net2831`` (buffered ``u_reset.copies[13]``), 17 pins in
                               the counter's cone
count into bit 15              ``_061242_`` (``tile_out`` and bits 14:0 all 1)
counter bit 0 and bit 15       ``_000314_``, ``_000329_`` (QN of the counter flops)
TILES_OUT read select          NAND2 ``_118400_``, whose second input is read and bits 7:4 zero
read data write gating         ``_136518_`` A1 (bit 3), ``_136367_`` E (bit 0)
read data bit 16               OAI21 ``_156240_``, input B from ``net6114`` (read of ID)
ID bits 8 and 9                AO32 ``_136523_`` A3 (bit 8), OAI21 ``_155825_`` B (bit 9)
=============================  =====================================================================

Release 1.3 has no net for the whole TILES_OUT decode, so the fix makes it
from the two halves. The read data's write gating is shared by every bit and
every address. Forcing each gating pin under address 2 and a write showed that
only three pins decide the TILES_OUT bits: the read select ``_118400_`` and
the gating of bits 0 and 3. The read select needs no spare, because a write
of TILES_OUT must select the count just as a read does, so its input moves
from "read and bits 7:4 zero" to "bits 7:4 zero". Moving the shared gating net
itself put the decode in front of the ID bits' path and missed setup by
160 ps in a first trial.

Logic and spares
----------------

Every used spare lies within 38 um of the cells that it drives. The inverter
and AOI21 of cluster 10 sit by read data bit 16's register in the west corner,
and take the decode and WRAPPED over about 95 um from cluster 13, on a path
with over 50 ps of setup slack.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 56

   * - Spare
     - Cluster
     - Kind
     - Function
   * - ``spare_c13_and20``
     - 13
     - AND2
     - TILES_OUT decode (bits 3:0 are 2, bits 7:4 are 0)
   * - ``spare_c13_inv1``
     - 13
     - INV
     - write, from the write field's QN
   * - ``spare_c13_nand30``
     - 13
     - NAND3
     - no write of TILES_OUT: access, write and the decode
   * - ``spare_c13_inv0``
     - 13
     - INV
     - write of TILES_OUT (the clear)
   * - ``spare_c12_and20``
     - 12
     - AND2
     - counter kept (no core reset and no clear), on the 16 reset pins of bits 1 to 15 and the hold term
   * - ``spare_c13_or20``
     - 13
     - OR2
     - bit 0 loads the tile of the clear's cycle
   * - ``spare_c13_ao210``
     - 13
     - AO21
     - bit 3's gating: a read or a write of TILES_OUT keeps the value
   * - ``spare_c13_aoi210``
     - 13
     - AOI21
     - bit 0's gating: zero only for a write other than TILES_OUT
   * - ``spare_c12_inv1``
     - 12
     - INV
     - counter bit 15
   * - ``spare_c13_ao320``
     - 13
     - AO32
     - WRAPPED next: kept, and set by the count into bit 16 or held
   * - ``spare_c13_sdfh0``
     - 13
     - SDFHx1
     - WRAPPED, in the reference register's polarity
   * - ``spare_c13_inv2``
     - 13
     - INV
     - WRAPPED from the flop's QN
   * - ``spare_c13_nand20``
     - 13
     - NAND2
     - TILES_OUT decode and WRAPPED, low active
   * - ``spare_c10_inv0``
     - 10
     - INV
     - TILES_OUT decode and WRAPPED
   * - ``spare_c10_aoi210``
     - 10
     - AOI21
     - read data bit 16 term: a read of ID, or an access to TILES_OUT with WRAPPED
   * - ``spare_c12_inv0``
     - 12
     - INV
     - constant 1, input on its tie: bit 8 loses the ID term
   * - ``spare_c11_and20``
     - 11
     - AND2
     - bit 9 gains the ID term

Clusters 10 to 13 lie at y = 50 um, 32 um apart, beside the register file.
Where a shared net could be split so that one spare serves many pins, it is:
the counter's reset term feeds 16 pins from one AND2. WRAPPED is held in the
spare flop of cluster 13, already on the ``clk`` leaf ``clknet_leaf_142_clk``,
and joins scan chain 3 between ``u_merge.even_pixels[46]`` and
``u_merge.even_pixels[12]``, both on the same leaf, with its SE on their
``scan_en`` net. Chain 3 grows from 1,630 to 1,631 flops, and since every flop
shifts through QN, the chain's end-to-end polarity flips.

With 17 spares used, the reach to the unused spares is a figure and no
longer a bound. 1,172 of the 112,612 standard cells now lie beyond 38 um of an
unused spare of some kind, the farthest 46.47 um from its nearest AND2
(``_148346_`` at 64.8, 48.5 um). Only two kinds lost reach, AND2 for 1,008
cells and AOI21 for 164, all around clusters 10 to 13, since the fix uses the
only AND2 of clusters 11, 12 and 13 and the only AOI21 of clusters 10 and 13 (``make eco3-checks``,
which lists the cells).

The fix cuts 59 connections and makes 76, and one spare input stays on its
tie (``doc/eco3_connections.rst``, generated from ``eco3/fix.csv`` and the
stage's report).

.. include:: eco3_connections.rst

Stage and timing
----------------

``make eco3`` reads release 1.3's routed database, stops unless its final DEF
has release 1.3's checksum, makes the connections by name, takes up the wires
of the 23 nets that lose or gain pins, routes them and the 17 new nets
incrementally on M1 to M7, and stops on any router violation or on any cell
that moved, changed master, or was added or removed. The global route stores
no new congestion marker. Both databases hold the same 528 gcell edges over
the adjusted capacity, all with free tracks, from release 1.3's repair route
(``make eco3-congestion``).

Setup slack of the changed registers on the layout flow's extraction, worst
of each group, in the functional mode (``make eco3-timing``):

=====================  ===========  ===========  ===========  ===========
Group                  1.3 SS (ps)  1.4 SS (ps)  1.3 TT (ps)  1.4 TT (ps)
=====================  ===========  ===========  ===========  ===========
counter                120.4        51.9         286.0        230.0
read data              82.9         56.6         253.7        233.8
hole read registers    68.2         36.8         240.2        221.9
WRAPPED                -            98.7         -            265.9
whole block            17.3         17.3         133.7        133.7
=====================  ===========  ===========  ===========  ===========

Hold at FF is unchanged to within 0.4 ps on these groups, and the WRAPPED flop
has 41.0 ps in both modes. The hole read registers lose 31 ps because the new
write inverter adds wire to the write field's output. No path needed mending.

Bounds
------

The sign-off configuration of release 1.4 keeps ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against release 1.3's
final DEF with no exception, and bounds cells added, removed, moved and
resized at 0. Nets rerouted is recorded without a bound, because the router
also moves neighbours of the nets that it takes up. Sign-off's ``equiv``
matches the spare flop to the reference's WRAPPED register by behaviour, with
no rename and no entry in the configuration.


BG_TABLE fix, releases 1.4.1 and 1.2.1
======================================

Every release up to 1.4 saturates a BG_TABLE write on the whole 32-bit write
data, so a write with any of bits 31:7 set stores 64 and pull then weighs with
64. The interface says that unused bits are ignored, so the entry must be
``min(wdata[6:0], 64)``. The fix (ECO 4) compares the field alone,
``wdata[6:0] > 64``, and is made in metal on both releases in production.
Release 1.4.1 is release 1.4 with the fix, and release 1.2.1 is the 1.55 GHz
release 1.2 with it. Each keeps its release's constraints, limits, spares,
clock tree, scan chains, views of the ports, and every cell, fill and decap
in its place, so the base-layer masks are its release's. The reference
netlists are the syntheses of the patched RTL, proved equal to it: ECO 1's,
ECO 3's and ECO 4's patches for release 1.4.1 (97,981 cells) and ECO 1's and
ECO 4's for release 1.2.1 (98,600 cells).

The fix in the netlist
----------------------

Releases 1.2 and 1.4 keep release 1.0's gates for the table entry. The
saturation term, "bits 31:6 of the write data are all 0", is an AND tree of
the inverted outputs of the request field registers, ending in the AND5
``_118511_``. The repair buffer ``rebuffer8683`` takes it to the eleven gates
that form the seven entry bits: bit 6 of the entry is the inverse of the term,
and each of bits 5:0 is its field bit ANDed with the term. With the fix the
term is "bit 6 is 0" alone, since a field of 65 to 127 has bit 6 and a lower
bit set, and a field of 64 stores as itself. That is the inverted output of
the field register of bit 6, which already drives the AND5. So the fix moves
one pin and needs no spare, and the same two rows (``eco4/fix.csv``) serve
both releases.

=======================  ===================================  ==========================================
Pin                      Net at the start                     Net after the fix
=======================  ===================================  ==========================================
``rebuffer8683/A``       ``_040982_``, AND of bits 31:6       ``_000103_``, QN of
                                                              ``u_reg_port.core_fields[6]``
``_118511_/Y``           ``_040982_``                         open, and the net is removed
=======================  ===================================  ==========================================

The AND5 and the six gates of its tree stay in place and drive nothing.

Stage and timing
----------------

``make eco4`` and ``make grade-eco4`` read the routed databases of releases
1.4 and 1.2, stop unless their final DEFs have the releases' checksums
(4804cdca... and 5bac38a9...), make the connections by name, take up the
wires of the one net that gains a pin, route it incrementally on M1 to M7,
and stop on any router violation or on any cell that moved, changed master,
or was added or removed. Both routed with no violation, and each GDS differs
from its release's on M2, M3, V1 and V2 alone.

Setup at SS and hold at FF on the layout flow's extraction, worst of each
group, before and after the fix (``make eco4-timing``). The table entry's
registers are the 112 BG_TABLE flops, and the scan neighbour is
``u_reg_port.core_fields[11]``, whose scan input shares the net that gains
the buffer.

==============================  ==========  ==========  ==========  ==========
Group, check (ps)               1.4         1.4.1       1.2         1.2.1
==============================  ==========  ==========  ==========  ==========
whole block, setup, func SS     17.32       17.32       5.15        5.15
BG_TABLE, setup, func SS        160.97      161.39      126.80      129.86
whole block, hold, FF           9.68        9.68        5.37        5.37
BG_TABLE, hold, func FF         45.14       45.14       45.14       45.14
scan neighbour, hold, shift FF  24.36       24.36       24.42       24.42
==============================  ==========  ==========  ==========  ==========

The term now comes from one register instead of four levels of AND, so the
table entry gains a little setup, and nothing else moves.

Bounds
------

Each sign-off configuration keeps ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` against the final DEF of the
release that it mends, with no exception, and bounds cells added, removed,
moved and resized at 0. Nets rerouted is recorded without a bound.

Identification
--------------

The fix changes no ID, so release 1.4.1 reads 0x000DF207 and release 1.2.1
reads 0x000DF107 at 7 lanes, as their releases do. Software that must know
whether the fix is present can write 0x80 to a BG_TABLE entry and read it
back before it loads the table: a release with the fix returns 0, one
without it returns 64.


Speed grade, release 1.5
========================

Release 1.5 is release 1.4 at the 1.55 GHz grade's core clock of 645 ps, and
it takes over from release 1.2 as the 1.55 GHz product. It keeps release
1.4's function, spares, views and every mask but the Vt implants. In this kit
the LVT, SLVT and RVT twins of a cell share footprint, pins and drawn layers
and differ only in the implant layer (LVT drawing on layer 98, SLVT on 97, RVT
none). The grade is therefore made by swaps between twins on release 1.4's
routed database. No cell is added, removed, moved or sized to another drive,
and no wire changes, so a later metal-only fix can use one set of metal and
via masks for both grades. The constraints are release 1.2's at 645 ps (see
Speed grade 1.55 GHz, Targets), and every other limit is the block's. Release
1.2 stays buildable and signed off as released, but it is superseded.

The plan was made on release 1.4, before the BG_TABLE fix. Until release 1.5
is built, release 1.2.1 is the 1.55 GHz product. Release 1.5 must now start
from release 1.4.1, which differs from release 1.4 by one rewired buffer
input in the register block (see BG_TABLE fix, releases 1.4.1 and 1.2.1), and
its swap list must be checked again on release 1.4.1's parasitics.

The stage has not run yet. The analysis, the swap list (``grade2/swaps.csv``,
636 swaps from LVT to SLVT) and the stage's scripts exist, and every figure
in this section that follows the swaps is an estimate: release 1.4's database
with the listed swaps applied in the timer alone. The stage's own extraction
and timing, its slack gate and release 1.5's whole sign-off run decide.

Identification
--------------

Swaps change no logic, so release 1.5 reads the same ID as release 1.4,
0x000DF207 at the default 7 lanes. The block itself cannot tell the two grades
apart. Software and test tell them apart outside the block, for example by the
SoC's part identification or by the mask set at test.

How the figures were taken
--------------------------

Each timing run loads release 1.4's routed database
(``build/eco3/layout/results/6_final.odb``, final DEF sha256 4804cdca...) in a
session of four threads for one mode and one corner. It reads the grade's
constraints with ``::dhf_clk_period`` at 645 and times with propagated clocks
and the project's timer setting (``tools/views_timer.tcl``). Two extractions of
the same wires are used.

==========  =======================================================  ==========================
Name        Extraction                                               Use
==========  =======================================================  ==========================
flow        the layout flow's own                                    CI's slack gate of the
            (``build/eco3/layout/results/6_final.spef``)             stage
sign-off    sign-off's parasitics of release 1.4 from its whole      the choice of swaps
            sign-off run (run record 011), SS, TT and FF
==========  =======================================================  ==========================

ASAP7 has one set of RC rules, and sign-off's SS, TT and FF SPEF files are the
same file byte for byte (checked with ``cmp``). The run that wrote them read a
final DEF whose sha256 is 4804cdca..., release 1.4's. That run had not yet
written its ``report.json`` when these figures were taken (see Open problems).

The router's timer and sign-off's agree on these parasitics. At 678 ps, on
sign-off's SS parasitics, the router's timer read release 1.4's worst setup
slack as +20.46 ps against sign-off's +20.55 ps (run T1). On the 1,493
endpoints with less than 60 ps of slack the two differ by -0.26 to +1.12 ps
(median -0.02 ps). The router's timer is 37.5 ps more pessimistic on the 292
output ports (eye data and ready outputs), which all keep more than 80 ps, and
it differs on the 32 ``reg_rdata`` crossings of ``cfg_clk``, which keep over
500 ps. On input ports it is slightly optimistic, by 1.0 ps on camera B's valid
input at SS and by 3.45 ps on the hold of ``reg_wdata[13]`` in the shift mode
at SS (+22.50 ps against sign-off's +19.05 ps). Hold does not depend on the
core period, and it agrees at FF (+9.42 ps in both) and at TT (+14.22 ps
against +14.215 ps), in run A2 against sign-off's own timing reports of the
same sign-off run.

Release 1.4 at 645 ps
---------------------

Release 1.4 misses setup at SS only, as release 1.1 did. On sign-off's
parasitics it misses by 12.5 ps at 102 endpoints (TNS -334 ps), against
release 1.1's 12.4 ps at 103 endpoints (-330 ps, ``runs/008``). The port cells
that ECO 2 moved to their pins and ECO 3's spare logic changed almost nothing
at this period. Hold is +9.4 ps at FF. Setup in ps, runs A1 (flow) and A2
(sign-off):

=====  ======  =========  ========  ========  =========  ========  ========
Mode   Corner  WNS,       TNS,      Failing,  WNS,       TNS,      Failing,
               flow       flow      flow      sign-off   sign-off  sign-off
=====  ======  =========  ========  ========  =========  ========  ========
func   SS      -15.68     -1,009.2  214       -12.54     -334.1    102
func   TT      +100.68    0         0         +100.00    0         0
func   FF      +157.45    0         0         +160.26    0         0
shift  SS      +2,185.68  0         0         +2,190.64  0         0
shift  TT      +2,268.90  0         0         +2,272.98  0         0
shift  FF      +2,309.10  0         0         +2,312.92  0         0
=====  ======  =========  ========  ========  =========  ========  ========

Hold WNS in ps, from the same runs:

=====  ======  ========  ==========
Mode   Corner  Flow      Sign-off
=====  ======  ========  ==========
func   SS      +24.79    +24.58
func   TT      +14.38    +14.22
func   FF      +9.68     +9.42
shift  SS      +15.43    +22.50
shift  TT      +14.36    +14.22
shift  FF      +9.68     +9.42
=====  ======  ========  ==========

The failing endpoints of the functional mode at SS fall into the groups of
release 1.2's analysis, by start and end (slack and TNS in ps):

================================  ========  ======  ======  ========  ========  ========
Group                             Failing,  Worst,  TNS,    Failing,  Worst,    TNS,
                                  flow      flow    flow    sign-off  sign-off  sign-off
================================  ========  ======  ======  ========  ========  ========
pull divider                      180       -15.68  -853.8  85        -12.54    -279.7
push blend                        18        -10.89  -95.0   13        -6.54     -40.4
camera inputs (``cam_b_valid``)   1         -4.83   -4.8    1         -8.78     -8.8
merge                             7         -6.27   -22.6   3         -1.81     -5.1
warps                             5         -4.67   -15.3   0         +0.10     0
hole counters                     3         -10.94  -17.7   0         +8.05     0
eye port                          0         +10.07  0       0         +7.82     0
================================  ========  ======  ======  ========  ========  ========

The other groups keep more than 20 ps. The SRAM paths keep their margins,
with writes at +57.3 ps of setup at SS and +24.8 ps of hold at FF on the flow's
extraction. These are estimates on the fakeram's typical-only model.

Where the two extractions disagree
----------------------------------

The flow's extraction reads more capacitance on small nets than sign-off's, so
its slack is lower on most failing paths, by a median of 4.4 ps (90% within
6.9 ps) on the 625 endpoints under 12 ps on either. 112 endpoints are negative
on the flow's extraction and not on sign-off's, and none is negative on
sign-off's alone. The largest differences are on the hole counters, all of
whose gates ECO 1 built in SLVT.

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 12 12

   * - Endpoint
     - Start
     - Flow (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - ``u_hole_count.holes_0[24]``
     - ``u_hole_count.sum_eye``
     - -6.19
     - +15.22
     - 21.4
   * - ``u_hole_count.holes_0[18]``
     - ``u_hole_count.sum_eye``
     - -10.94
     - +8.05
     - 19.0
   * - ``u_hole_count.holes_0[23]``
     - ``u_hole_count.holes_0[0]``
     - -0.54
     - +16.62
     - 17.2
   * - ``u_merge.g_packer.mp_pixel[200]``
     - ``u_merge.near_a[193]``
     - -0.54
     - +11.69
     - 12.2
   * - ``u_pull_stream.u_engine.g_term[3].factor_q[2][19]``
     - ``...s1_value[2][31]``
     - -7.91
     - +0.39
     - 8.3
   * - ``u_merge.g_packer.mp_pixel[94]``
     - ``u_merge.near_b[87]``
     - -6.27
     - +0.40
     - 6.7

``build/grade2/analysis/report.md`` lists all 112 endpoints path by path (run
A5). Camera B's valid input runs the other way, since sign-off's extraction
reads it 4.0 ps slower than the flow's.

What swaps can reach
--------------------

On every failing path the LVT gates that a swap may take were listed, and the
endpoint was timed again with all of them swapped to SLVT, one path at a time
(run A3). A swap may not take a register, latch, clock gate, clock-tree cell,
tap, tie, fill, decap or spare (used or not), nor a twin that the don't-use
list refuses. The fractional sizes (``*xp*``, ``*x1p*``) are refused, so
``HB1xp67``, ``INVxp67``, ``NAND2xp67`` and the like stay LVT. The failing
paths on sign-off's parasitics, by group, with gates summed over the paths and
slack in ps:

==============  =====  ==========  ======  =======  =============
Group           Paths  Swappable   SLVT    Worst    Worst with
                       LVT gates   gates   now      the path's
                                                    gates swapped
==============  =====  ==========  ======  =======  =============
pull divider    85     813         549     -12.54   +9.58
push blend      13     173         20      -6.54    +18.84
camera inputs   1      3           7       -8.78    -0.25
merge           3      34          8       -1.81    +22.82
==============  =====  ==========  ======  =======  =============

The 102 failing paths on sign-off's parasitics hold 592 distinct LVT gates
that may be swapped and 15 that may not (fractional sizes). Each path holds at
least three swappable gates (median 10), and swapping them gains 8.5 to
64.8 ps (median 33.1 ps). Wire is a small part of these paths, with 2.5 ps at
the median and 15.1 ps at most (``u_merge.g_packer.mp_pixel[233]``). On the
flow's extraction the 214 failing paths hold 1,091 swappable LVT gates. The 15
worst paths on sign-off's parasitics follow.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Endpoint
     - Slack (ps)
     - Swappable LVT
     - Their delay (ps)
     - Wire (ps)
     - Swapped (ps)
     - Gain (ps)
   * - ``u_pull_stream.u_engine.s1_excess[0][11]``
     - -12.54
     - 13
     - 497.7
     - 1.7
     - +11.89
     - 24.4
   * - ``u_pull_east...g_channel[3].work[4][13]``
     - -10.11
     - 11
     - 328.9
     - 2.3
     - +50.89
     - 61.0
   * - ``u_pull_east...g_channel[3].work[4][14]``
     - -9.99
     - 11
     - 328.9
     - 2.3
     - +50.96
     - 61.0
   * - ``u_pull_stream.u_engine.g_channel[3].work[4][12]``
     - -9.24
     - 8
     - 244.7
     - 3.3
     - +10.70
     - 19.9
   * - ``u_cam_in_b.ready_q`` (from ``cam_b_valid``)
     - -8.78
     - 3
     - 97.1
     - 3.1
     - -0.25
     - 8.5
   * - ``u_pull_stream.u_engine.g_channel[2].work[3][13]``
     - -8.05
     - 7
     - 250.4
     - 4.6
     - +14.45
     - 22.5
   * - ``u_pull_stream.u_engine.g_channel[2].work[3][17]``
     - -7.59
     - 7
     - 250.1
     - 4.6
     - +15.06
     - 22.7
   * - ``u_pull_east...g_channel[3].work[4][17]``
     - -7.03
     - 11
     - 326.3
     - 2.2
     - +53.70
     - 60.7
   * - ``u_pull_east...g_channel[3].work[4][16]``
     - -6.69
     - 11
     - 326.1
     - 2.1
     - +54.01
     - 60.7
   * - ``u_pull_stream.u_engine.g_channel[3].work[3][25]``
     - -6.64
     - 11
     - 355.7
     - 3.9
     - +34.47
     - 41.1
   * - ``u_pull_east...g_channel[3].work[4][15]``
     - -6.59
     - 11
     - 325.9
     - 2.3
     - +54.06
     - 60.7
   * - ``u_push.u_upper_blend.pushed[9]``
     - -6.54
     - 11
     - 411.2
     - 2.2
     - +38.25
     - 44.8
   * - ``u_push.u_upper_blend.pushed[6]``
     - -6.08
     - 11
     - 396.9
     - 2.1
     - +36.74
     - 42.8
   * - ``u_pull_stream.u_engine.g_term[1].factor_q[0][17]``
     - -5.87
     - 12
     - 498.4
     - 4.5
     - +24.72
     - 30.6
   * - ``u_pull_east...g_channel[3].work[4][12]``
     - -5.75
     - 11
     - 329.0
     - 2.3
     - +55.12
     - 60.9

"Swapped" is the endpoint's slack once every swappable gate of its worst path
is SLVT. Another path to the same endpoint may then be the worst, as on camera
B's valid input, so the figure is a bound for that one path's gates, and it is
pessimistic for the endpoint where another path then limits. The choice below
goes further. ``build/grade2/analysis/{flow,signoff}/func_SS.paths.tsv`` lists
every failing path on the two extractions, with its cells in
``func_SS.path_cells.tsv``.

Paths that swaps alone cannot close
-----------------------------------

On sign-off's parasitics every failing path can be closed by swaps. On the
flow's extraction three cannot, since every gate on them is SLVT already. They
are the hole counters' paths from ``sum_eye`` and ``holes_0[0]``, which ECO 1
built in SLVT.

============================  =====  ====  ==========  =====  ======  ========
Endpoint                      Gates  SLVT  Gate delay  Wire   Flow    Sign-off
                                           (ps)        (ps)   (ps)    (ps)
============================  =====  ====  ==========  =====  ======  ========
``u_hole_count.holes_0[18]``  13     13    518.9       12.1   -10.94  +8.05
``u_hole_count.holes_0[24]``  13     13    510.4       14.2   -6.19   +15.22
``u_hole_count.holes_0[23]``  13     13    485.8       12.8   -0.54   +16.62
============================  =====  ====  ==========  =====  ======  ========

Release 1.2 closed them on the flow's extraction by sizing six gates, which
this release may not do. They meet on sign-off's parasitics by 8 ps or more,
so they stand in ``signoff/pending`` as project rows (see Release 1.5 by
estimate) and are not mended by any other kind of change.

Camera B's valid input
----------------------

Release 1.2 mended ``cam_b_valid`` into ``u_cam_in_b.ready_q`` by sizing its
port buffer ``input2428`` from ``HB1xp67`` to ``BUFx2``. Release 1.4 keeps
that buffer where release 1.0 placed it (the port is not among ECO 2's 135),
and the don't-use list refuses its SLVT twin. The path misses by 4.83 ps on
the flow's extraction and by 8.78 ps on sign-off's. Its other LVT gates
(``AND5x1``, ``AO32x1``, ``AND3x1``, and on a second path ``AO32x1`` and
``XOR2x2``) can be swapped, and the choice below takes five of them. The path
then meets by +7.08 ps on sign-off's parasitics and +9.31 ps on the flow's,
and its worst path keeps only the port buffer in LVT. Sign-off's timer reads
this path about 1 ps worse than the router's (run T1), so about +6 ps is
expected at sign-off.

Paths that ECO 2 and ECO 3 changed
----------------------------------

Worst setup at SS and hold at FF in the functional mode, before and after the
swaps, in ps (run A5):

=====================  ================  ================  ================  ================
Group                  Flow, before      Flow, after       Sign-off, before  Sign-off, after
=====================  ================  ================  ================  ================
ECO 2's 135 ports      +32.52 / +12.66   +32.52 / +12.66   +19.62 / +11.93   +19.62 / +11.93
``cam_b_valid``        -4.83 / +32.13    +9.31 / +32.13    -8.78 / +32.46    +7.08 / +32.46
TILES_OUT count        +18.87 / +39.85   unchanged         +36.76 / +39.42   unchanged
read data              +23.62 / +25.55   unchanged         +37.55 / +25.41   unchanged
hole reads             +3.80 / +38.85    unchanged         +24.44 / +37.86   unchanged
read held              +208.19 / +19.12  unchanged         +227.06 / +19.08  unchanged
WRAPPED                +65.68 / +41.02   unchanged         +76.79 / +39.27   unchanged
scan neighbours        +118.60 / +41.14  unchanged         +130.81 / +42.04  unchanged
=====================  ================  ================  ================  ================

No failing path runs through a port cell that ECO 2 moved or through a spare,
used or unused. The registers that ECO 3's fix reaches
(``eco3/timing_groups.txt``) meet at 645 ps. The closest, the hole reads, keep
+3.80 ps on the flow's extraction and +24.4 ps on sign-off's, and the swaps do
not touch their paths. The worst of ECO 2's ports is ``eye_data[28]`` at
+19.62 ps on sign-off's parasitics by the router's timer, which reads output
ports 37.5 ps pessimistically (sign-off's timer will read more), and the least
hold is ``cam_a_data[153]`` at +11.93 ps at FF.

The swaps
---------

The swaps are chosen on sign-off's parasitics at SS in the functional mode
(``make grade2-swaps``). Each round takes the endpoints under a setup margin,
worst first, and on each path swaps the swappable LVT gate of largest delay
that no earlier path of the round took. The choice is greedy, so it is not the
smallest set. Hold at FF is then timed in both modes, each in a session of its
own. A hold path under 5 ps would take its swapped gates back, slowest first,
and the next pass would choose without them. Here hold took none back, so one
pass was enough (run A4)::

    Release 1.4 at 645 ps: setup WNS -12.54 ps, TNS -334.07 ps, 102 failing endpoints
    Round 1: 436 endpoints under the margin, 434 swaps, 2 paths with no LVT gate to take
    Round 2: 110 endpoints under the margin, 108 swaps, 2 paths with no LVT gate to take
    Round 3: 50 endpoints under the margin, 48 swaps, 2 paths with no LVT gate to take
    Round 4: 27 endpoints under the margin, 25 swaps, 2 paths with no LVT gate to take
    Round 5: 18 endpoints under the margin, 15 swaps, 3 paths with no LVT gate to take
    Round 6: 7 endpoints under the margin, 4 swaps, 3 paths with no LVT gate to take
    Round 7: 4 endpoints under the margin, 1 swaps, 3 paths with no LVT gate to take
    Round 8: 4 endpoints under the margin, 1 swaps, 3 paths with no LVT gate to take
    Round 9: 3 endpoints under the margin, 0 swaps, 3 paths with no LVT gate to take
    636 gates swapped from LVT to SLVT
    After the swaps: setup WNS 7.08 ps, TNS 0.00 ps, 0 failing endpoints
    func: Before the swaps: hold WNS 9.42 ps, 0 endpoints under the 5 ps margin
    func: After the swaps: hold WNS 9.42 ps, 0 endpoints under the 5 ps margin
    shift: After the swaps: hold WNS 9.42 ps, 0 endpoints under the 5 ps margin

Setup margin
------------

The margin is 12 ps on sign-off's parasitics. CI's slack gate reads the flow's
extraction, which reads the failing paths up to 12.2 ps slower where they keep
a gate to swap (``mp_pixel[200]``). With 12 ps every such path meets on both
extractions, and only the three hole counter paths, which no swap reaches,
stay negative on the flow's. Release 1.2's 5 ps was tried too, as were 8 and
10 ps (run A6). Each margin is on sign-off's parasitics.

==========  =====  ========  ==============================================  ===========
Margin      Swaps  Sign-off  Negative on the flow's extraction               Leakage
                   WNS                                                       added at SS
==========  =====  ========  ==============================================  ===========
5 ps        296    +5.00 ps  12 (3 hole counters, 9 others from -1.09 to     26.0 uW
                             -0.01 ps)
8 ps        426    +7.08 ps  4 (3 hole counters, ``mp_pixel[200]``           37.5 uW
                             -0.54 ps)
10 ps       513    +7.08 ps  4 (the same)                                    44.8 uW
12 ps       636    +7.08 ps  3 (the hole counters)                           55.1 uW
==========  =====  ========  ==============================================  ===========

From 8 ps on, the worst endpoint on sign-off's parasitics is camera B's valid
input at +7.08 ps, behind its LVT port buffer. The 340 swaps beyond release
1.2's margin cost 29 uW of leakage at SS (0.7% of release 1.4's 4.09 mW) and
keep CI's gate to the three rows that swaps cannot close.

What was swapped
----------------

636 gates are swapped, all LVT to SLVT, and ``grade2/swaps.csv`` lists them
(generated by ``make grade2-swaps``).

=============  =====
Group          Swaps
=============  =====
pull divider   523
push blend     49
merge          34
warps          16
eye port       9
camera inputs  5
=============  =====

By cell they are FAx1 179, AO32x1 72, AO22x1 52, AO332x1 40, AO221x1 38,
XOR2x2 32, OA21x2 30, AO222x2 29, XNOR2x2 28, AO21x1 23, AO331x1 20, MAJx2
17, OA332x1 16, OA22x2 12, OA222x2 12 and 33 of other kinds. The nine eye port
swaps sit on ``eye_data`` outputs that the router's timer reads 37.5 ps more
pessimistically than sign-off's, so sign-off would not need them and the eye
port figures above are low. No RVT cell and no swap from SLVT to LVT is
needed, so the stage adds no library to any command line.

Three endpoints stay under the margin on sign-off's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 32 22 9 7 7 23

   * - Endpoint
     - Start
     - Slack (ps)
     - Gates
     - SLVT
     - LVT left, and why
   * - ``u_cam_in_b.ready_q``
     - ``cam_b_valid``
     - +7.08
     - 12
     - 11
     - ``input2428`` (``HB1xp67``, twin refused)
   * - ``u_hole_count.holes_0[18]``
     - ``u_hole_count.sum_eye``
     - +8.05
     - 13
     - 13
     - none
   * - ``u_cam_in_b.g_entry[1].u_gate.u_icg/ENA``
     - ``cam_b_valid``
     - +10.40
     - 6
     - 5
     - ``input2428`` (``HB1xp67``, twin refused)

Hold
----

A swap speeds up every short path through the gate as well. At FF, the
capture pins of the paths that fail setup at SS keep at least 28.5 ps of hold
on sign-off's parasitics (25.8 ps on the flow's), and the swappable LVT gates
on them at least as much (run A2, ``func_FF.hold_ends.tsv`` and
``func_FF.hold_margin.tsv``). Hold at FF through the 636 swapped gates on
sign-off's parasitics, in ps (run A4):

=====  =======  ===========  ===========  ==============  ==========
Mode   Swapped  Least hold   Least hold   Largest loss    Taken back
       gates    before       after        at one gate
=====  =======  ===========  ===========  ==============  ==========
func   636      +32.00       +29.98       9.96            0
shift  636      +32.00       +29.98       9.96            0
=====  =======  ===========  ===========  ==============  ==========

The block's hold is unchanged at every corner (+9.42 ps at FF on sign-off's
parasitics, +9.68 ps on the flow's), since no swapped gate lies on the block's
hold-critical paths. The hold margin of 5 ps at FF is the release's, and the
chooser holds it in both modes on sign-off's parasitics.

Release 1.5 by estimate
-----------------------

Release 1.4's layout with the 636 swaps applied in the timer, in ps (run A5):

=====  ======  =========  ========  =========  ========  ========  ========
Mode   Corner  Setup,     Failing,  Setup,     Failing,  Hold,     Hold,
               flow       flow      sign-off   sign-off  flow      sign-off
=====  ======  =========  ========  =========  ========  ========  ========
func   SS      -10.94     3         +7.08      0         +24.79    +24.58
func   TT      +105.35    0         +108.60    0         +14.38    +14.22
func   FF      +157.45    0         +160.26    0         +9.68     +9.42
shift  SS      +2,185.68  0         +2,190.64  0         +15.43    +22.50
shift  TT      +2,268.90  0         +2,272.98  0         +14.36    +14.22
shift  FF      +2,309.10  0         +2,312.92  0         +9.68     +9.42
=====  ======  =========  ========  =========  ========  ========  ========

The three endpoints negative on the flow's extraction are the hole counters'
paths above. The stage changes no wire, so its own extraction should read them
as these estimates do. CI's gate (``make grade2-slack``) then needs these rows
in ``signoff/pending``::

    grade2-slack  func_SS  setup  u_hole_count.holes_0[18]$_DFF_P_/D  flow -10.94 ps  sign-off +8.05 ps  every gate on the path is SLVT already, and the layout flow's extraction reads it 19.0 ps slower than sign-off's
    grade2-slack  func_SS  setup  u_hole_count.holes_0[24]$_DFF_P_/D  flow -6.19 ps  sign-off +15.22 ps  every gate on the path is SLVT already, and the layout flow's extraction reads it 21.4 ps slower than sign-off's
    grade2-slack  func_SS  setup  u_hole_count.holes_0[23]$_DFF_P_/D  flow -0.54 ps  sign-off +16.62 ps  every gate on the path is SLVT already, and the layout flow's extraction reads it 17.2 ps slower than sign-off's

The gate reads every endpoint of setup and hold in both modes at SS, TT and
FF. It fails on a negative endpoint that the file does not list, and on a
listed one whose flow figure is more than 1 ps off the stage's timing.

SLVT share and leakage
----------------------

==============  ================  ========================  ============
Figure          Release 1.4       Release 1.5 (estimate)    Bound
==============  ================  ========================  ============
SLVT cells      7,490             8,126
SLVT share      6.58%             7.14%                     at most 28%
leakage at SS   4.09 mW           4.15 mW (4.09 plus
                (sign-off's       55.1 uW from the
                estimate,         libraries)
                ``runs/010``)
==============  ================  ========================  ============

The share is of 113,830 cells, with taps, fill and decap left out, as the
project's floorplan check counts it (run A5, ``groups/*_SS.tsv``). The added
leakage is the SS libraries' leakage of each swapped cell's SLVT twin less
that of its LVT cell (the table of ``scripts/grade_report.py``). Release 1.2
added 38 uW at sign-off with 561 swaps and 8 sizes.

The stage
---------

The stage (``make grade2``) starts from
``build/eco3/layout/results/6_final.odb`` and stops unless
``build/eco3/layout/final.def`` has sha256 4804cdca.... It refuses any row of
the list that a swap may not take and swaps masters in the database. It then
compares every instance's place, orientation, status, master and footprint
and every net's pins, wires, vias and special wires with the start, and stops
on any difference but the listed swaps between twins. After the flow's final
report and GDS step it compares the final DEF with release 1.4's line by line.

The stage has not run. These trials ran without writing a database:

* The comparison, in the router with release 1.4's database in memory
  (``build/grade2/trials/trial_stage.tcl``, with the stage's own procedures).
  ``grade2/swaps.csv`` gave "636 swaps between Vt twins and no other
  difference from release 1.4". The same list with one more row resizing
  ``_113228_`` from ``INVx1`` to ``INVx2`` stopped::

      [WARNING FLW-2060] moved: _113228_ from 146286 51030 R180 to 146232 51030 R180
      [WARNING FLW-2060] footprint: _113228_ from INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
      [WARNING FLW-2060] master not a twin: _113228_ from INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L
      [ERROR FLW-2062] 3 differences from release 1.4 beside the 637 listed swaps, so the stage stops

  A trial that destroyed one net's wires after the swaps stopped with ``net
  wires: _000001_``.
* The stage script itself, through the flow's ``run`` target in a scratch
  folder whose start database was a link to release 1.4's, on the list with
  the resize, stopped with ``[ERROR FLW-2082] 1 rows of ... are refused``
  before any swap. Rows naming a used spare, an unused spare, a register, a
  clock-tree buffer, a tap and the ``HB1xp67`` port buffer were all refused
  (``trial_refused.tcl``), and none of the 636 rows of ``grade2/swaps.csv``
  was (``trial_list.tcl``).
* The final DEF comparison (``scripts/grade2_compare.py``) passed on a copy of
  release 1.4's DEF with the listed masters changed. It failed on one with an
  unlisted resize and on one with a wire moved by 54 nm.
* The slack gate (``scripts/grade2_slack.py``) passed on the estimate's timing
  with the three rows above. It failed with a row missing, with a row whose
  sign-off figure is negative, and with no pending file.
* The parasitics check (``scripts/grade2_inputs.py``) failed on a folder
  without SPEF files and on a run report that gives release 1.3's DEF
  checksum.
* The hold take-back ran once with a 33 ps hold margin on the flow's
  extraction, where it took one swap back. At 5 ps it had nothing to do.

Runs
----

The make targets below were run with ``-o $PWD/build/eco3/layout/final.def``,
so that make took release 1.4's layout as built and did not look at the chain
of layouts behind it while release 1.4's whole sign-off run was going. In runs
A2 to A5, ``GRADE2_PARASITICS`` named sign-off's parasitics of release 1.4
from its whole sign-off run (run record 011). Each session's log is beside its
output.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - Command
     - Output
   * - A1
     - ``make -o $PWD/build/eco3/layout/final.def grade2-analysis-flow``
     - ``build/grade2/analysis/flow/*.summary``, ``*.log``
   * - A2, A3, A4
     - ``make -s -o $PWD/build/eco3/layout/final.def GRADE2_PARASITICS=...
       grade2-analysis-signoff build/grade2/analysis/signoff/func_SS.paths.tsv
       grade2-swaps``
     - A2: ``build/grade2/analysis/signoff/``. A3:
       ``build/grade2/analysis/signoff/func_SS.paths.tsv``,
       ``func_SS.path_cells.tsv``. A4: ``grade2/swaps.csv``,
       ``build/grade2/choice/setup_1.log``, ``hold_func_1.log``,
       ``hold_shift_1.log``, ``choice.tsv``, ``stuck.tsv``, ``hold_*.tsv``
   * - A3 (flow)
     - ``make -o $PWD/build/eco3/layout/final.def
       build/grade2/analysis/flow/func_SS.paths.tsv``
     - ``build/grade2/analysis/flow/func_SS.paths.tsv``,
       ``func_SS.path_cells.tsv``
   * - A5
     - ``make -s -o $PWD/build/eco3/layout/final.def GRADE2_PARASITICS=...
       grade2-report`` (which runs ``grade2-analysis``, ``grade2-estimate``
       and ``grade2-groups``)
     - ``build/grade2/analysis/swapped-{flow,signoff}/``, ``groups/``,
       ``report.md``, ``pending.txt``
   * - A6
     - ``flow/grade2_swaps.tcl`` and ``flow/grade2_timing.tcl`` in the router
       with ``SETUP_MARGIN_PS`` at 8, 10 and 12 on sign-off's SS parasitics,
       each list then timed on the flow's extraction. The 5 ps row is the make
       run before the margin was raised.
     - ``build/grade2/trials/swaps_m*.log``, ``est_m*/``, ``choice_m5/``
   * - T1
     - ``flow/grade2_timing.tcl`` at ``PERIOD_PS=678`` on sign-off's SS
       parasitics, compared endpoint by endpoint with sign-off's own timing
       report of the functional mode at SS from the same sign-off run
     - ``build/grade2/trials/t678/``

Open problems
-------------

* Release 1.5 has not been built. Every figure after the swaps is an estimate,
  and the stage, its extraction and timing, the slack gate and sign-off's
  whole run decide. Release 1.5's steps are not yet in CI.
* Release 1.4's whole sign-off run had not written its ``report.json`` when the
  swaps were chosen, so the parasitics were matched to release 1.4 through the
  DEF that the run's layout export read (sha256 4804cdca...). Once the report
  is written, ``make grade2-swaps`` with the same ``GRADE2_PARASITICS`` checks
  it by the report and should write the same list.
* ``signoff/pending`` is not written, and the three rows above are proposed.
  They must be checked against the stage's timing.
* The hold take-back of the choice ran only in a trial. There is no branch
  from LVT to RVT, since hold never needed one. Should it ever, RVT's Liberty,
  LEF and GDS must join the stage's and views' command lines alone.
* The frozen layers of ``signoff/dhf_1g55_eco3.toml`` are named as the
  technology LEF names them (M1 to M9, V1 to V8). The trial of sign-off's
  ``frozen`` check that settles the names has not run.
* The interface and the integration notes do not yet cover release 1.5.
* No SRAM path has a view beyond the fakeram's typical-only model, so its
  figures are estimates, as in every release.
