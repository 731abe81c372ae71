=======================
dalhousie-dhf interface
=======================

dalhousie-dhf takes two camera streams and sends one eye stream, all three on
its south edge in the ``clk`` domain, and it is programmed through a register
port on its west edge in the ``cfg_clk`` domain. This document gives what can
be seen at those ports, enough to verify the block from. The pixel arithmetic
that decides the eye pixels is given in the specification (dalhousie-dhf
specification, section Pixel arithmetic), and the reference model follows it
exactly.

The block comes in two speed grades with the same ports: 1.475 GHz (678 ps)
and 1.55 GHz (645 ps). Release 1.4.1 of the first and release 1.2.1 of the
second are in production. They are releases 1.4 and 1.2 with the BG_TABLE fix
(see BG_TABLE_i under Registers), so release 1.4.1 has every feature marked
1.1 or 1.4 below, and release 1.2.1 those marked 1.1. Cycle counts are the
same in both grades, and every port budget is the same in ps.


Ports
=====

``eye_data``, ``reg_ack`` and ``reg_rdata`` come straight from flops. The
camera ``ready`` outputs and ``eye_valid`` are each a flop ANDed with a copy of
the core reset, so they are forced low during a core reset. Camera data is
captured straight into the camera input's port entries. ``cam_a_valid``,
``cam_b_valid`` and ``eye_ready`` are not registered on entry. ``eye_ready``
drives the eye port's handshake and shift directly, because a registered ready
would report a taken beat one cycle late, and the port could then move a beat
only every other cycle.

================================  ===  =====  ========  ==============================================
Port                              Dir  Width  Clock     Meaning
================================  ===  =====  ========  ==============================================
``clk``                           in   1                core clock, 678 ps (645 ps in releases 1.2 and 1.2.1)
``rst_n``                         in   1      async     core reset, active low
``cfg_clk``                       in   1                configuration clock, 4.0 ns, asynchronous
``cfg_rst_n``                     in   1      async     configuration reset, active low
``cam_a_data``, ``cam_b_data``    in   516    clk       12 lanes of 43 bits
``cam_a_valid``, ``cam_b_valid``  in   1      clk       beat on ``cam_*_data``
``cam_a_ready``, ``cam_b_ready``  out  1      clk       beat taken when ``valid`` is also high
``eye_data``                      out  240    clk       8 lanes of 30 bits
``eye_valid``                     out  1      clk       beat on ``eye_data``
``eye_ready``                     in   1      clk       beat taken when ``eye_valid`` is also high
``reg_req``                       in   1      cfg_clk   request, held until ``reg_ack``
``reg_we``                        in   1      cfg_clk   1 for a write, 0 for a read
``reg_addr``                      in   8      cfg_clk   register index
``reg_wdata``                     in   32     cfg_clk   write data
``reg_ack``                       out  1      cfg_clk   one-cycle pulse per request
``reg_rdata``                     out  32     cfg_clk   read data, valid with ``reg_ack``, 0 otherwise
``scan_en``                       in   1                1 in scan shift, 0 in functional mode
``scan_in``                       in   16     scan_clk  one bit per chain
``scan_out``                      out  16     scan_clk  one bit per chain
================================  ===  =====  ========  ==============================================

In scan shift one tester clock (``scan_clk``, 5.0 ns) drives both ``clk`` and
``cfg_clk``. ``scan_en`` also forces every clock gate open.


Lane and beat formats
=====================

A camera lane ``l`` (0 to 11) occupies bits ``43l+42:43l`` of ``cam_*_data``.
An eye lane ``l`` (0 to 7) occupies bits ``30l+29:30l`` of ``eye_data``.

======  ============  ===============================  ======  ======
Field   Camera bits   Meaning                          Eye     Width
======  ============  ===============================  ======  ======
V       42            visible                          none    1
D       41:30         inverse depth, U12, larger is    none    12
                      nearer
R       29:20         red                              29:20   10
G       19:10         green                            19:10   10
B       9:0           blue                             9:0     10
======  ============  ===============================  ======  ======

A tile is 128 beats on each camera and 128 beats on the eye port.

* Camera beat ``b`` carries row ``b >> 2``, segment ``k = b & 3``, and lane
  ``l`` holds source pixel ``s = 12k + l`` of that row. A row has 48 source
  pixels (0 to 47), the 32 tile columns with 8 pixels of apron on either side,
  so source ``s`` sits at tile column ``s - 8``.
* Eye beat ``e`` carries row ``e >> 2``, and lane ``l`` holds pixel
  ``8 * (e & 3) + l`` of that row. The eye beats follow raster order.

As an example, camera beat 6 of a tile is row 1, segment 2, with sources 24 to
35. Its lane 5 is source 29 (tile column 21 before the warp) in bits 257:215. A
visible pixel with inverse depth 512, R 0x3FF, G 0x200 and B 0x001 is the lane
value 0x4803FF80001. Eye beat 6 is row 1, pixels 16 to 23, and its lane 3 is
pixel 19 in bits 119:90.


Handshakes
==========

Camera and eye ports
--------------------

The camera and eye ports use plain valid and ready with no ready latency. A
beat moves at every rising ``clk`` edge at which both are high. The sender
holds valid and data until then, and a ready never depends on the valid of the
same port in the same cycle. Each port may be stalled at any time by either
side. Once ``eye_valid`` is high it stays high, with ``eye_data`` unchanged,
until the beat is taken, except at a core reset.

The two cameras are independent ports. Their beats are paired by count, so
beat ``n`` of camera A is always used with beat ``n`` of camera B whatever
their timing. A camera can take at most two beats more than the other, and its
``ready`` then stays low until the other catches up.

Register port
-------------

The register port is a request and acknowledge handshake on ``cfg_clk``,
which the block carries to the core as a four-phase level handshake through
two synchronizers. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all of
them until it sees ``reg_ack``. ``reg_ack`` is high for exactly one cycle, with
``reg_rdata`` valid in that cycle. In the cycle after ``reg_ack`` the master
either lowers ``reg_req`` or keeps it high with the next request's fields, and
a ``reg_req`` that is high after ``reg_ack`` is always a new request. Requests
are served one at a time in the order in which they are issued.

The request is taken at the first ``cfg_clk`` edge (``C0``) at which
``reg_req`` is high, the front end is out of reset, the previous request's
acknowledge has cleared, and ``reg_ack`` is low. No request is taken in the
cycle of ``reg_ack``, because the master may still hold the request that is
being acknowledged. This matters after a short core reset, which can clear the
acknowledge so early that the held request would otherwise be taken and served
a second time. The synchronizers make the later steps vary by one cycle.

=====================================================  ==================================
Step                                                   ``cfg_clk`` edge
=====================================================  ==================================
request taken                                          ``C0``
access performed in the core                           before ``C1``
``reg_ack`` and ``reg_rdata`` driven                   ``C3``, or ``C4``
earliest next request taken                            ``C6``, or ``C7``
=====================================================  ==================================

The master therefore sees ``reg_ack`` at ``C4`` or ``C5``, and back-to-back
accesses take 6 or 7 cycles (24 to 28 ns) each.


Tile framing
============

There are no framing wires, so tiles are framed by count.

* Each camera sends every tile as 128 beats, rows from top to bottom and
  segments in order, and both cameras send the same sequence of tiles.
* The first beat accepted on a camera after a core reset is beat 0 of a tile.
  The count is never restarted otherwise, so clearing and setting CTRL.EN
  never changes the framing.
* The eye port sends every tile as 128 beats, in the order in which the tiles
  entered. The first tile started after CTRL.EN is set has eye 0 and the eyes
  then alternate (for a tile begun around the write, see the EN rows of Where
  requests meet). No port carries the eye, so the sink counts tiles.
* After a core reset the sources and the eye sink must restart at a tile
  boundary. Beats accepted before the reset are lost, and a tile whose eye
  output had begun is not completed.

In steady state, with both cameras streaming and ``eye_ready`` held high, the
mean interval between the last eye beats of consecutive tiles is at most
``floor(1400/LANES)`` cycles (200 at the default 7 lanes). This must also hold
when each camera leaves a gap of 30 cycles between tiles.


Registers
=========

Registers are 32 bits wide and indexed by ``reg_addr``. Unused bits read 0 and
are ignored when written. A write returns ``reg_rdata`` 0, except a write of
TILES_OUT in release 1.4, which returns the counter that it clears (see Tile
counter). Reads have no side effects. All registers are in the core domain and
are reset by the core reset only.

.. list-table::
   :header-rows: 1
   :widths: 8 13 16 11 13 39

   * - Index
     - Name
     - Bits
     - Access
     - Reset
     - Notes
   * - 0x00
     - CTRL
     - 0 EN
     - RW
     - 0
     - Enable. A write that sets EN from 0 to 1 makes the next tile to start
       eye 0. See Enable and idle.
   * - 0x01
     - STATUS
     - 0 IDLE
     - RO
     - 1
     - 1 when EN is 0 and no tile is in the block.
   * - 0x02
     - TILES_OUT
     - 15:0, and 16 WRAPPED (1.4)
     - RO, a write reads and clears (1.4)
     - 0
     - Tiles whose last eye beat was taken since the core reset, and in
       release 1.4 since the last write of TILES_OUT. Bits 15:0 wrap to 0
       after 65,535. See Tile counter.
   * - 0x03
     - ID
     - 7:0 LANES, 31:8 0x000DF2 (1.4) or 0x000DF1 (1.0 to 1.3)
     - RO
     - constant
     - Reads 0x000DF207 at the default 7 lanes in releases 1.4 and 1.4.1,
       and 0x000DF107 in releases 1.0 to 1.3 and 1.2.1, the 1.55 GHz
       releases included. The new code tells software that TILES_OUT reads
       and clears. The ID does not show the BG_TABLE fix.
   * - 0x04
     - GAIN_A0
     - 15:0, signed
     - RW
     - 0
     - Camera A gain for eye 0, in 2^-16 pixels per inverse-depth unit.
       Read back without sign extension.
   * - 0x05
     - GAIN_B0
     - 15:0, signed
     - RW
     - 0
     - Camera B gain for eye 0.
   * - 0x06
     - GAIN_A1
     - 15:0, signed
     - RW
     - 0
     - Camera A gain for eye 1.
   * - 0x07
     - GAIN_B1
     - 15:0, signed
     - RW
     - 0
     - Camera B gain for eye 1.
   * - 0x08
     - THRESHOLD
     - 11:0
     - RW
     - 0x040
     - Merge depth threshold.
   * - 0x09
     - BG_SHIFT
     - 3:0
     - RW
     - 4
     - Shift of the depth difference that indexes the background table.
   * - 0x0A
     - HOLES_0
     - 31:0
     - RO
     - 0
     - Level-0 holes of eye 0 since the core reset (release 1.1). Wraps to 0
       after 4,294,967,295. Writes are ignored, and the configuration reset
       leaves it. See Hole counters.
   * - 0x0B
     - HOLES_1
     - 31:0
     - RO
     - 0
     - Level-0 holes of eye 1, as HOLES_0 (release 1.1).
   * - 0x10 + i
     - BG_TABLE_i
     - 6:0
     - RW
     - 64, 56, 48, 40, 32, 24, 16, 8, 4, 2, 1, 0, 0, 0, 0, 0 for i = 0 to 15
     - Background weight, 0 to 64. A field value of 65 to 127 is stored as
       64, whatever bits 31:7 hold. Releases before 1.4.1 and 1.2.1 store 64
       whenever any of bits 31:7 is set, so software for them writes those
       bits as 0.
   * - others
     -
     -
     -
     -
     - Read 0, writes ignored.

GAIN, THRESHOLD, BG_SHIFT and BG_TABLE are taken into a snapshot when a tile
starts, so a write applies from a tile boundary (see Where requests meet). A
tile uses the gain pair of its own eye (GAIN_A0 and GAIN_B0 for eye 0, GAIN_A1
and GAIN_B1 for eye 1), and no other setting depends on the eye.


Tile counter
============

TILES_OUT counts a tile when its last eye beat is taken. Its 16 bits wrap
after 65,536 tiles, which is 2.9 stereo frames of 3,600x3,200 at 22,600 tiles
a stereo frame. In releases 1.0 to 1.3 it is read only, so software takes a
frame's count as the difference of two reads modulo 2^16 and cannot see a
turn that it missed.

Release 1.4 adds a read-and-clear access and a wrap flag. A write of TILES_OUT,
whatever its data, returns bits 16:0 as they stood on ``reg_rdata`` and clears
them. WRAPPED (bit 16) is set by a count that takes bits 15:0 from 0xFFFF to
0, and it holds until the next write of TILES_OUT or a core reset. With
WRAPPED at 0 a write's value is the number of tiles since the previous write.
With WRAPPED at 1 more than 65,535 tiles have passed, and the number is bits
15:0 plus an unknown multiple of 65,536. Reads of TILES_OUT return the same
bits without side effect, and the configuration reset leaves them.

The write takes the counter's value and clears it in one core cycle, so no
tile is lost between the two, as it would be between a read and a separate
clearing write. Software writes TILES_OUT once at each frame end and takes each frame's tiles from the values (see Where
requests meet for the timing). For example, a write that returns 0x00005848
covered 22,600 tiles, one stereo frame. One that returns 0x00010123 covered
291 tiles and at least one whole turn, so at least two frame-end writes were
missed.


Hole counters
=============

Release 1.1 counts the level-0 holes of each eye in HOLES_0 and HOLES_1. A
hole is a pixel of a tile that neither camera covers after the warp, so that
its eye pixel comes from pull and push. In the reference model it is a
level-0 pixel whose merged coverage is 0, and a tile has 0 to 1,024 of them.

A tile's holes count for the tile's own eye, the one whose gains it used. The
first tile to start after EN is set is eye 0, as under Tile framing, and
tiles still in the block keep their eyes. A hole reaches its counter three
core cycles after the merge writes it, while the tile is still being
accepted, and every hole of a tile is counted before the tile's first eye beat
leaves. A read performed after TILES_OUT has counted a tile therefore
includes all of that tile's holes. With no tile in the block both counters are
exact.

The counters wrap modulo 2^32 and do not clear on read, so software takes the
difference of two reads modulo 2^32. It is exact if each counter is read at
least once in 371 frames of 3,600x3,200 (dalhousie-dhf specification, section
Hole counters, Width). For example, reads of 0xFFFF_FF00 and then 0x0000_0100
mean 512 holes in between.


Enable and idle
===============

While CTRL.EN is 1 the cameras may start new tiles. Clearing EN stops the input
at the first tile boundary that both cameras have reached. Every tile that
either camera has begun is completed on both cameras, and no beat of a later
tile is accepted. The tiles already accepted then drain to the eye port without
further input, and STATUS.IDLE becomes 1 after the last eye beat of the last
tile has been taken.

Setting EN again lets new tiles start. The next tile to start gets eye 0, and
the tiles still in the block keep their own eyes and settings and leave first.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A register write against a tile's snapshot (GAIN, THRESHOLD, BG_SHIFT,
       BG_TABLE)
     - If the write's ``reg_ack`` came before the tile's first beat was
       accepted on either camera, the write applies to the tile. If the
       write's ``reg_req`` rose after 16 beats of the tile had been accepted on
       both cameras, it applies only from the next tile. Between these the
       outcome is free. A change that takes several writes, such as a new
       background table, reaches a tile whole only if every one of its writes
       was acknowledged before the tile's first beat was accepted. A write to
       a gain of the next tile's eye that reaches the core just before the
       tile would start delays the start by up to 28 core cycles, and the tile
       then uses the new gain.
   * - A write that sets EN from 0 to 1 against the eye of a tile
     - The same window as a snapshot. Inside it, either the tile gets eye 0
       and the eyes alternate from it, or the tile keeps the eye it had and
       the tile after it gets eye 0. If neither camera is partway through a
       tile when the write is raised, the next tile to begin gets eye 0.
   * - A read of STATUS or TILES_OUT while a tile finishes
     - The value from before or after the tile's last eye beat. The order is
       free.
   * - A read of HOLES_0 or HOLES_1 while holes are added (release 1.1)
     - The value from before or after each addition. The counter is taken
       once, in the core cycle in which the access is performed, between the
       edge ``C0`` that takes the request and ``C1`` (see Register port). It
       includes every hole of each tile whose first eye beat left before
       ``C0``, and none of a row whose segment 1 had not been accepted on both
       cameras by ``C1``.
   * - A write of TILES_OUT while a tile finishes (release 1.4)
     - The tile is in the value of exactly one write, this one or the next.
       Its count (``tile_out``) is high in the core cycle after the edge at
       which its last eye beat is taken, and bits 15:0 change at the end of
       that cycle. The write takes its value and clears the bits in one core
       cycle, and a count in that cycle goes into the cleared counter. A last
       eye beat taken at an edge before the one that starts the write's cycle
       is therefore in the write's value. One taken at the edge that starts the
       write's cycle (just before it), at the edge that ends it (in it) or at
       the edge after (just after it) is in the next write's value, and in the
       first case TILES_OUT reads 1 after the write. At the port, with the
       core edges after ``C0`` numbered from 1, the write's cycle runs from
       edge 3 to 4, or from 4 to 5 with the synchronizer's extra cycle, and
       edge 5 comes before ``C1``. A tile whose last eye beat is taken at or
       before edge 2 is in the write's value, one taken at edge 4 or later
       (so at ``C1`` or later) is in the next write's, and one taken at edge
       3 is in either.
   * - A write of TILES_OUT while bits 15:0 wrap (release 1.4)
     - The clear comes first. If the count that takes bits 15:0 from 0xFFFF to
       0 falls in the write's cycle, the write returns 0x0000FFFF (0x0001FFFF
       after an earlier wrap), and TILES_OUT then reads 1 with WRAPPED 0. The
       wrapping tile is in the next write's value, and no wrap is flagged. If
       the count falls in the cycle before, the write returns 0x00010000 and
       TILES_OUT then reads 0. The two writes cover the same tiles either way.
   * - A read of TILES_OUT while bits 15:0 wrap (release 1.4)
     - The value from before the wrap (0x0000FFFF, or 0x0001FFFF after an
       earlier wrap) or after it (0x00010000). WRAPPED and bits 15:0 change
       at the same edge and are read as one word, so a read never shows
       wrapped bits without WRAPPED.
   * - Two register requests
     - They cannot overlap, and they are performed in the order issued.
   * - EN cleared while both cameras are inside the same tile
     - Both cameras complete the tile. Then neither accepts a beat.
   * - EN cleared while the cameras are at different beat counts
     - Beats pair by count. If one camera has already begun the next tile,
       both complete that tile as well. A camera at count 0 whose partner has
       not begun a new tile accepts nothing.
   * - EN set while accepted tiles still drain
     - New tiles start at once. The first has eye 0, the draining tiles keep
       their eyes and settings, and the output order equals the input order.
   * - EN cleared and set again before the input has stopped
     - The tile in progress is completed on both cameras. Its eye follows the
       row on EN against the eye of a tile. A sink that counts eyes sets EN
       only once the input has stopped, for example after STATUS.IDLE reads 1.
   * - ``eye_ready`` held low
     - Push waits, the tile slots lengthen, and the camera ``ready`` outputs
       fall once the pipeline is full. No beat is lost.
   * - A register request during a core reset
     - It is held and performed once the core has left reset, on the reset
       register values (see Core reset).
   * - A core reset while a request is in flight
     - The request is acknowledged exactly once. Either the core finished it
       before the reset, and ``reg_ack`` may still follow within the window
       given under Core reset, or it is performed again after the reset. A
       write acknowledged in the first way is cleared by the reset. Read data
       is never mixed from two accesses.
   * - A register request during a configuration reset
     - It is not taken while the front end is in reset. A request held high
       is taken once the reset ends.
   * - A configuration reset while a request is in flight
     - If ``reg_ack`` has not been given by the time it is held at 0, it never
       comes for that request. The core may or may not have performed the
       access, so a write may or may not have taken effect. The master must
       issue it again, and a ``reg_req`` kept high through the reset is taken
       again when the reset ends.
   * - A camera beat or eye beat during a core reset
     - Transfers that complete before the ports are forced low are lost with
       the rest of the tile. Both sides restart at a tile boundary.
   * - A core reset while tiles run, and a read of HOLES_0 or HOLES_1 raised
       in the first ``cfg_clk`` cycle after ``rst_n`` rises (release 1.1)
     - Both counters clear with the other registers, and the holes of the
       tiles that the reset drops are not counted. The read is held and
       performed after the core leaves reset, and it returns 0, as does a read
       of the other counter right after it, since no tile starts before EN is
       set again.
   * - A configuration reset while tiles run, and a read of HOLES_0 or
       HOLES_1 raised in the first ``cfg_clk`` cycle after ``cfg_rst_n``
       rises (release 1.1)
     - The counters keep counting through the reset. The read is taken once
       the front end leaves reset, like a request held through it, and
       returns the counter as at any other time.
   * - EN cleared while tiles drain (release 1.1)
     - The draining tiles still count into their own eye's counter.
   * - EN set while tiles drain, or in the cycle in which a tile starts
       (release 1.1)
     - The draining tiles count into their own eyes, and the first tile to
       start after EN is set counts as eye 0. A tile that starts just as the
       write takes effect counts for the eye that the row on EN against the
       eye of a tile gives it, which is also the eye of its gains.
   * - A core reset while tiles run, and a write of TILES_OUT raised in the
       first ``cfg_clk`` cycle after ``rst_n`` rises (release 1.4)
     - The reset clears bits 16:0, so the tiles counted since the previous
       write are lost along with the tiles that the reset drops. The write is
       held, performed after the core leaves reset, and returns what was
       counted since, which is 0 because no tile can finish before EN is set
       again. A write of TILES_OUT in flight at the reset returns the value
       from before the reset if the core performed it before, and 0 if it is
       performed after.
   * - A configuration reset while tiles run, and a write of TILES_OUT raised
       in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises (release 1.4)
     - Bits 16:0 keep counting through the reset. The write is taken once the
       front end leaves reset, like a request held through it, and returns and
       clears them as at any other time.
   * - A configuration reset while a write of TILES_OUT is in flight (release
       1.4)
     - If ``reg_ack`` has not been given, the master issues the write again,
       as for every request. If the core had performed the first write, the
       value that it returned is lost and its tiles with it, and the second
       write returns only the tiles counted since. Otherwise the second write
       returns them all. Software cannot tell the two apart, so it must take
       that value as a lower bound.
   * - One write of TILES_OUT at each frame end while tiles stream (release
       1.4)
     - Every tile is in exactly one write's value, so the values add up to
       the tiles that left, whatever the timing of the writes, unless WRAPPED
       is 1, a core reset clears the bits, or a configuration reset cuts off a
       write. A frame-end write whose ``reg_req`` rises after the last eye
       beat of the frame's last tile always counts that tile, because ``C0``
       follows ``reg_req`` and the tile only needs its beat at or before edge
       2 after ``C0``. The write holds no tile of the next frame if ``C1``
       comes no later than the last eye beat of that frame's first tile. A
       frame-end write thus gives the frame's tiles exactly if it is taken in
       the gap between the two tiles, which is one slot while tiles stream
       (191 core cycles or 129.5 ns at 7 lanes) and never under 128 core
       cycles (86.8 ns), since a tile is 128 eye beats. A write outside the
       gap moves tiles between the values of two frames and keeps the sum.
       For example, at 7 lanes let the frame's last tile finish at 0 ns and
       the next frame's first tile at 129.5 ns. A write raised at 40 ns with
       the port idle is taken by 44 ns, has ``C1`` by 48 ns and returns
       0x00005848, the 22,600 tiles of a stereo frame. Raised at 130 ns, it
       would return 22,601 tiles and the next frame's write 22,599.


Resets
======

Each domain can be reset alone. Both clocks must run while their reset is
asserted, because every flip-flop resets synchronously, and a reset pulse must
be at least 2 cycles of its clock. The figures below are counted from the
synchronized reset. With the first clock edge after a change on the reset pin
counted as edge 1, the synchronized reset changes at edge 2, so an event N
cycles after it falls on edge N + 2.

Core reset
----------

A core reset returns every register to its reset value, sets every camera
count to 0 and empties the block. It does not touch the register port's front
end, so a request held by the master is kept.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Core cycles
   * - ``cam_a_ready``, ``cam_b_ready`` and ``eye_valid`` forced to 0, after
       the synchronized reset falls (a transfer may still complete at that
       edge)
     - 2
   * - core acknowledge of the register port cleared, after it falls
     - 3
   * - last ``reg_ack`` for an access finished before the reset
     - up to the 3rd ``cfg_clk`` edge after the core acknowledge clears
   * - ports released, after the synchronized reset rises (camera ``ready``
       stays 0 until EN is set)
     - 34
   * - a request held during the reset is performed, after it rises
     - 36
   * - its acknowledge raised in the core, after it rises
     - 37
   * - its ``reg_ack``
     - 3rd or 4th ``cfg_clk`` edge after that

The reset lasts at least 33 core cycles at the units, so a request that was
acknowledged just before it is withdrawn by the front end before the core
could serve it again. After the reset STATUS reads 1, EN is 0, and no camera
beat is accepted until software sets EN. The first camera beat accepted after
that is beat 0 of a tile with eye 0.

Configuration reset
-------------------

A configuration reset clears only the register port's front end. The
registers, the tiles in flight and the streaming ports are not affected.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - ``cfg_clk`` cycles
   * - last edge at which ``reg_ack`` can still rise, after the synchronized
       reset falls
     - 1
   * - ``reg_ack`` and ``reg_rdata`` held at 0, after it falls
     - from 2
   * - front end out of reset, after the synchronized reset rises
     - 5
   * - a request held during the reset is taken, after it rises
     - 6
   * - its ``reg_ack``
     - 3 or 4 cycles after it is taken

The front end stays in reset for at least 5 cycles, so an acknowledge that the
core still returns for a dropped request has cleared before a new request can
be taken.


Scan
====

The block has 16 scan chains, chain ``i`` running from ``scan_in[i]`` to
``scan_out[i]``. While ``scan_en`` is 1 every scan flop takes its scan input
and every clock gate is open, and one tester clock (``scan_clk``) of at most
200 MHz drives both ``clk`` and ``cfg_clk``. ``scan_en`` must be 0 in
functional mode. The chains are stitched along the clock tree, so the chain
order, like the cell names, is that of the routed netlist.

=======  ===================  ===================  ==============================================
Chains   Flops, 1.1 to 1.3    Flops, 1.4           Notes
=======  ===================  ===================  ==============================================
0        1,631                1,631                starts on the ``cfg_clk`` flops and passes to
                                                   ``clk`` flops through one lockup latch
1, 2     1,631                1,631                ``clk`` flops only
3        1,630                1,631                ``clk`` flops only; release 1.4 adds the
                                                   WRAPPED flop after ``u_merge.even_pixels[46]``
4 to 15  1,630 each           1,630 each           ``clk`` flops only
=======  ===================  ===================  ==============================================

Release 1.0 has 1,624 flops on chain 0 and 1,623 on each other chain (layout
of commit 7281303). ECO 1 joins its hole counter flops to the chains
(releases 1.1 to 1.3, 26,083 scan flops), and release 1.4 has one more,
26,084. Every scan flop has an inverting output only, so the shifted data is
inverted at each flop, and a pattern must count the flops of its chain. A
chain of an even number of flops does not invert end to end and one of an
odd number does, so chain 3 inverts in release 1.4 and not in releases 1.1 to
1.3. The lockup latch (``scan_lockup_0_0``) is transparent while
``cfg_clk`` is low and does not invert. It holds the last ``cfg_clk`` flop's
data for the first ``clk`` flop, whose clock arrives later in shift.

Switching scan_en
-----------------

``scan_en`` fans out through a buffer tree to the SE pin of every scan flop
and clock gate, so a change at the pin needs time to settle before the next
clock edge. Neither signed-off mode times it, because each holds ``scan_en``
constant. The project's ``check-scan-en`` times it on the routed layout at
SS, with ``scan_en`` switching at 0 ns at the pin behind the BUFx2 driver
that the constraints assume and with their 5% late derate. On the layout of
release 1.0 (commit 7281303) it reaches all 26,033 SE pins (25,969 scan flops
and 64 clock gates). The figures below are from the check that followed the
whole sign-off run of release 1.0 (run record Global-route closure and
sign-off of release 1.0), with that run's own SS extraction.

================================================  ==========
Quantity                                          Value
================================================  ==========
latest arrival at a scan flop's SE                1.649 ns
latest arrival at a clock gate's SE               0.938 ns
earliest arrival at any SE                        0.103 ns
SE setup, worst entry of the SS Liberty tables    0.117 ns
setup uncertainty of ``scan_clk``                 0.120 ns
time needed before the edge at the pins           1.886 ns
margin                                            1.114 ns
settling time                                     3.0 ns
================================================  ==========

The worst SE setup is that of a clock gate, and the clock tree's delay to the
flops (about 0.34 ns at SS) is not counted in the block's favour. The tester
must therefore hold ``scan_en`` at its new value for at least 3.0 ns before
the first capture edge after a shift, and before the first shift edge after a
capture. The margin, about 59% of the time needed, covers a refreshed layout,
whose check fails only beyond a whole shift cycle of 5 ns, and the skew
between the tester's ``scan_en`` and clock pins.

The early side is not timed. Some SE pins see a change 0.103 ns after the
pin, before the clock tree delivers the edge to the flops (0.22 to 0.34 ns at
SS by the SS Liberty view), so ``scan_en`` must not change until 1 ns after
the preceding clock edge. At 200 MHz that leaves 1 ns to 2 ns after an edge
for the change. A tester that cannot place it there stops the clock for one
cycle around it.
