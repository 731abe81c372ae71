ECO 4: the BG_TABLE fix, releases 1.4.1 and 1.2.1
=================================================

Every release up to 1.4 compared the whole 32-bit write data with 64 when a
BG_TABLE entry was written (``rtl/dhf_regs.sv``, ``table_entry``), so a write
of 0x80 stored 64, and so did any write with a bit of 31:7 set. The interface
ignores unused bits, so the entry must be ``min(wdata[6:0], 64)``. The fix
(``eco/eco4_rtl.patch``) compares the field alone. It was made in metal on
both releases in production: release 1.4.1 is release 1.4 with it, and
release 1.2.1 is the 1.55 GHz release 1.2 with it (specification, section
BG_TABLE fix, releases 1.4.1 and 1.2.1).

The fix in the netlist
----------------------

Both releases keep release 1.0's gates for the table entry. Tracing the D
inputs of the 112 ``u_regs.bg_table`` flops back through the routed netlists
of releases 1.0, 1.2 and 1.4 gave the same structure in all three: the term
"bits 31:6 are 0" is an AND tree of seven gates over the field registers'
QN outputs, ending in AND5 ``_118511_`` (net ``_040982_``), and the repair
buffer ``rebuffer8683`` drives the eleven gates of the seven entry bits from
it. With the fix the term is "bit 6 is 0", which is the QN of
``u_reg_port.core_fields[6]`` (net ``_000103_``), already an input of the
AND5. So the fix moves the buffer's input and opens the AND5's output, the
two rows of ``eco4/fix.csv``, with no spare and no new cell.

The stages
----------

``make eco4`` and ``make grade-eco4`` (``flow/eco4.tcl``, about 70 s each
with the final report and GDS) checked the start DEFs (4804cdca... and
5bac38a9...), made the two connections, removed the empty net and rerouted
the one net that gained a pin::

    [INFO ECO-0404] 297635 cells at the start
    [INFO ECO-0411] Net _040982_ has no pin left and is removed
    [INFO ECO-0412] 1 nets to route, wires of 1 taken up
    [INFO ECO-0413] 0 router violations
    [INFO ECO-0415] Cells moved 0, resized 0, added 0, removed 0

Release 1.2.1's run gave the same lines with 295,756 cells. The incremental
global route stored no congestion marker of its own. The final DEFs have
sha256 27562911... (release 1.4.1) and c7d6f2e5... (release 1.2.1), the same
in the working tree, in both CI dry runs and in the clean clone of the whole
run below.

.. figure:: ../doc/eco4_fix.png

   Release 1.4.1 where the fix lies: the buffer, the AND5 and the field
   register of bit 6 in red, the rerouted net in blue (``make eco4-image``).

Proofs, masks and timing
------------------------

The patched RTL synthesizes to 97,981 cells for release 1.4.1 and 98,600 for
release 1.2.1, and eqcheck proves each netlist equal to its RTL and each
routed netlist equal to its reference netlist, scan held and the unused
spares out (``make eco4-equiv grade-eco4-equiv``, four verdicts EQUIVALENT).
The mask comparison against the release that each mends passes, with only
M2, V1, V2 and M3 differing (``make eco4-masks``, 170 s, and ``make
grade-eco4-masks``, 161 s)::

    layers that differ: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3
    gds_layers: PASS in 169 s

Worst slack on the layout flow's extraction (``make eco4-timing``, one
session a mode and corner):

==============================  ==========  ==========  ==========  ==========
Group, check (ps)               1.4         1.4.1       1.2         1.2.1
==============================  ==========  ==========  ==========  ==========
whole block, setup, func SS     17.32       17.32       5.15        5.15
BG_TABLE, setup, func SS        160.97      161.39      126.80      129.86
whole block, hold, FF           9.68        9.68        5.37        5.37
BG_TABLE, hold, func FF         45.14       45.14       45.14       45.14
scan neighbour, hold, shift FF  24.36       24.36       24.42       24.42
==============================  ==========  ==========  ==========  ==========

The views of release 1.4.1 pass every read-back check (``make eco4-views``):
the Liberty models lie -1.75 to +2.03 ps from the block at SS and -2.44 to
+2.36 ps at FF, as release 1.4's. Release 1.2.1's views (``make
grade-eco4-views``) pass the pin, GDS, netlist, SDC and SPEF checks and fail
the Liberty read-back at SS as release 1.2's do: the model lies -3.60 to
+5.46 ps from the block, 5.46 ps optimistic against the 5 ps bound, the
known miss at ``cam_a_data[153]``'s hold, since no cell or port wire moved.
The check stops at that failure, so the FF model of release 1.2.1 was not
compared.

Tests
-----

``eco/eco4_bench.patch`` adds the top testbench run ``bg_fields``, chained
by ``+also=`` after the ECO run of each design (sign-off allows twelve runs,
and both designs have twelve). It writes BG_TABLE with bits 31:7 set (0x80,
0x12A and 0xAAAAAAAA to register 0x12, field 5 with each of bits 7 to 31 in
turn, and fields 0, 63, 64, 65 and 127 with upper bits), reads each entry
back against ``min(field, 64)``, and then pulls tiles with two tables of
random fields and random upper bits at BG_SHIFT 0, checked against the model.
On the RTL of releases 1.4 and 1.2 without the fix the run fails (``make
eco4-bench-unfixed``, now in CI)::

    release 1.4 without the fix: BENCH FAIL 30 of 33 BG_TABLE writes with bits 31:7 set read back wrong
    (test bg_fields, cycle 15046, 10201130)
    release 1.2 without the fix: BENCH FAIL 30 of 33 BG_TABLE writes with bits 31:7 set read back wrong
    (test bg_fields, cycle 6704, 4545130)

The first line printed is ``BG_TABLE_2 (register 0x12) written 00000080 reads
00000040, expected 00000000``. With the read-back verdict taken out in a
scratch copy, the scoreboard alone fails the first tiles after the writes
(7 wrong pixels in the first tile on release 1.4's stack, 597 on release
1.2's). With the fix the whole bench passes on both designs (12 runs).

The register unit testbench (``tb/unit/dhf_ctrl_tb.sv``) held the old rule in
its own model, so ``eco4-unit`` failed in the first CI dry run below with 9
errors (``register 0x14 read 0x00000028, expected 0x00000040``). The patch
now also gives it the field rule: it then fails on release 1.4's RTL
(``register 0x14 read 0x00000040, expected 0x00000028``) and passes on
release 1.4.1's.

CI dry runs
-----------

CI now runs release 1.4.1's top testbench with coverage and the mutation
draw (``eco4-bench``, ``signoff run --only lock,design,bench,coverage,mutants``)
in a lane of its own, followed by its early run on the routed layout, and
release 1.2.1's bench with coverage. Every dry run ran from a clean clone
with an empty environment (``env -i``, ``.ci/run``).

The first, of commit 6e62580, ran while the whole sign-off run below was
building its layouts and starting its checks. It ended in 1,234 s with 40 of
41 steps passed and ``eco4-unit`` failed (above)::

    patched sources and synthesis of ECO 1, ECO 3 and ECO 4 in 143 s
    build lane:  synth 38, layout 274, eco 303, eco2 108, eco3 53, eco4 58, grade 88, grade-eco4 69 s,
                 slacks 0 to 1 s; ends at 993 s
    sim lane:    ci-dropped-inputs 0, unit 214, eco-unit 269, eco4-bench-unfixed 2, grade-eco4-bench 132,
                 grade-eco4-early-made 132 s; ends at 892 s
    bench lane:  eco4-bench 718, eco4-early 338 s (after release 1.4.1's layout); ends at 1,199 s
    proof lane:  equiv 61, equiv-routed 165, early-placed 360, eco2-equiv 4, eco3-equiv-routed 175,
                 eco3-points 6, eco4-equiv-routed 167, grade-equiv 2, grade-eco4-equiv-routed 106 s;
                 ends at 1,189 s
    check lane:  checks 325, eco4-checks 671 s; ends at 1,139 s
    eco lane:    eco4-unit 255 (failed), eco3-equiv-synth 77, eco4-equiv-synth 61, grade-eco4-equiv-synth 64,
                 eco-checks 150, eco-equiv 151, grade-eco4-checks 333 s; ends at 1,234 s

The second, of commit 239056e with the unit testbench's model mended, was
started beside the two sign-off runs and stopped at 01:15, when the memory
available fell under 2.5 GB; by then the OOM killer had ended release 1.2.1's
sign-off (below). Its steps are not counted.

The third, of commit 65cb696, whose code is that of the release (later
commits change documents alone), ran on the idle machine after the sign-off
runs and passed 41 of 41 steps in 1,151 s (19.2 minutes)::

    patched sources and synthesis of ECO 1, ECO 3 and ECO 4 in 149 s
    build lane:  synth 40, layout 265, eco 260, eco2 87, eco3 55, eco4 65, grade 72, grade-eco4 52 s,
                 slacks 0 to 1 s; ends at 898 s
    sim lane:    ci-dropped-inputs 0, unit 210, eco-unit 239, eco4-bench-unfixed 1, grade-eco4-bench 116,
                 grade-eco4-early-made 133 s; ends at 848 s
    bench lane:  eco4-bench 657 (bench 199, coverage 202, mutants 655 s into the run), eco4-early 325 s;
                 ends at 1,131 s
    proof lane:  equiv 51, equiv-routed 163, early-placed 315, eco2-equiv 4, eco3-equiv-routed 153,
                 eco3-points 6, eco4-equiv-routed 153, grade-equiv 3, grade-eco4-equiv-routed 112 s;
                 ends at 1,109 s
    check lane:  checks 305, eco4-checks 611 s; ends at 1,065 s
    eco lane:    eco4-unit 239, eco3-equiv-synth 69, eco4-equiv-synth 55, grade-eco4-equiv-synth 57,
                 eco-checks 115, eco-equiv 150, grade-eco4-checks 317 s; ends at 1,151 s
    41 passed, 0 failed in 1151 s

The mutation draw of ``eco4-bench`` killed 28 of 30 mutants, the survivors
those of the whole run below. The longest lane ends with release 1.2.1's own
checks; the bench lane, with the mutation draw, ends 20 s before it.

Whole sign-off run
------------------

From a clean clone of commit cbd0ed9, ``make signoff RECORD=1`` started at
00:29 and ended at 03:59 after 12,611 s (210 minutes), with exit 2. It
rebuilt all seven layouts, each to its release's final DEF: release 1.0
(398 s), 1.1 (3821bd4e..., 253 s), 1.2 (5bac38a9..., 69 s), 1.2.1
(c7d6f2e5..., 89 s), 1.3 (ba729e34..., 93 s), 1.4 (4804cdca..., 68 s) and
1.4.1 (27562911..., 72 s). The sign-off of release 1.4.1 started once its
layout existed, beside that of release 1.2.1::

    sign-off of signoff/dhf_eco4.toml ended in 10215 s: SIGNOFF PASS dhf_eco4: 29 passed; not applicable:
    antenna, rebuilt, levels, faults, record

The lane of release 1.2.1 was killed 2,085 s into its run, after its
``equiv`` and ``lvs`` had passed::

    scripts/signoff_releases.sh: line 33: 15053 Killed    $signoff run -j $jobs $config --out $out/$folder ...
    Out of memory: Killed process 15053 (python3) total-vm:15454620kB, anon-rss:12276608kB

The second CI dry run below had been started beside the two sign-off runs,
and the memory in use reached 48.1 GB of 48.3 (``machine.log``, 01:16).
The CI run was stopped, and release 1.2.1's sign-off was run again alone
beside release 1.4.1's, with the same configuration, in the same clone and
build folder (``make grade-eco4-signoff RECORD=1``, 10,021 s)::

    SIGNOFF PASS dhf_1g55_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    grade-eco4-checks: all passed

The own checks of ``make signoff`` ran on all seven layouts after the lanes
and all passed (``checks``, ``eco-checks``, ``grade-checks``,
``eco2-checks``, ``eco3-checks``, ``grade-eco4-checks``,
``eco4-checks``). Nothing stands in ``tb/pending`` or ``signoff/pending``.
``runs/signoff.csv`` was renewed by both runs (``--record``).

================================  ===================  ===================  ===================
Sign-off figure                   release 1.4 (011)    release 1.4.1        release 1.2.1
================================  ===================  ===================  ===================
setup, functional, SS / TT / FF   +20.6 / +133.9 /     +20.6 / +133.9 /     +6.3 / +110.9 /
(ps)                              +193.3               +193.3               +161.3
setup, shift, SS (ns)             +2.19                +2.19                +2.19
hold, both modes, FF (ps)         +9.4                 +9.4                 +5.0
port-register skew (ps)           12.2                 12.2                 12.1
cells added / removed / moved /   0 / 0 / 0 / 0        0 / 0 / 0 / 0        0 / 0 / 0 / 0
resized
nets rerouted (sign-off's count)  45                   2                    2
placed cells                      113,830              113,830              112,542
power at the workload (estimate)  151.1 mW             151.1 mW             157.5 mW
leakage at SS (estimate)          4.09 mW              4.09 mW              4.12 mW
static IR drop, VDD (estimate)    1.67%                1.67%                1.74%
DRC violations                    0                    0                    0
coverage, lines / branches        99.8% / 99.7%        99.8% / 99.7%        100% / 100%
mutants killed                    28 of 30             28 of 30             28 of 30
================================  ===================  ===================  ===================

Release 1.2.1's figures equal release 1.2's of ``runs/008`` in every row
but nets rerouted. The mutation draw's survivors are ECO 1's five as before
(1, 24, 94, 101 and 105 in release 1.4.1's numbering, 100 and 104 for the
last two in release 1.2.1's), and ``make eco4-unit`` kills all five. On
release 1.4.1 the own checks gave chains of 1,630 to 1,631 flops with the
used spare flop, the flush through all 16 chains, the four-state runs,
``scan_en`` latest at 1.672 ns (the used spare flop at 0.760 ns), 1,172 of
112,612 cells beyond 38 um of an unused spare, the pin wires at 9.33 ps
largest on sign-off's SS extraction (``cam_a_data[510]``) and the masks.

What failed or went unchecked
-----------------------------

* ``make signoff`` did not pass as one command: its release 1.2.1 lane was
  killed for want of memory, and release 1.2.1 was signed off by its own
  target in the same clone (above). Two sign-off runs leave no room for CI
  beside them.
* The figures name commit cbd0ed9. The later commits change the register
  unit testbench's part of ``eco/eco4_bench.patch``, CI and documents;
  none changes a file that makes a layout, the reference netlists or the
  top testbench.
* Release 1.2.1's views fail the Liberty read-back at SS by 0.46 ps over the
  bound, as release 1.2's, and their FF model was not compared.
* The ``bg_fields`` run writes the table only with the block idle, at
  BG_SHIFT 0 and with one seed, and release 1.4.1's chained run now uses 62
  of the bench's 64 tile-plan slots.
* Sign-off's DRC deck ran on 148 of the die's 736 windows, as in every run;
  the GDS is compared with the database in full.
* Every SRAM path and the SRAMs' power rest on the fakeram's abstract,
  typical-only model, so those figures are estimates.
