Release 1.4 signed off: the whole run
=====================================

Release 1.4 (ECO 3, TILES_OUT read-and-clear in metal on release 1.3's
spares) was made in ``runs/010``, whose whole sign-off run failed seven
checks for two causes outside the design: ``make signoff`` did not build
ECO 3's reference netlist, and the timing audit of the functional mode at SS
ran past sign-off's time-out. Both were fixed in commit dff4e3f. This record
gives the whole run made after the fixes, the CI dry run that followed, and
the small items that ``runs/010`` left open. Nothing in the design changed.

Whole sign-off run
------------------

From a clean clone of commit 93a2b3a, ``make signoff RECORD=1`` started at
06:05 and ended at 10:59 with exit 0, in 293 minutes (about 17,580 s). It rebuilt all five layouts, each to its release's
final DEF: release 1.0 (9a28cd8d..., 481 s), 1.1 (3821bd4e..., 373 s), 1.2
(5bac38a9..., 105 s), 1.3 (ba729e34..., 140 s) and 1.4 (4804cdca..., 127 s
with ECO 3's reference netlist, which ``runs/010``'s run lacked). Release
1.2's sign-off started once its layout existed and release 1.4's once its
own did, side by side at two jobs each::

    sign-off of signoff/dhf_eco3.toml ended in 15060 s: SIGNOFF PASS dhf_eco3: 29 passed; not applicable:
    antenna, rebuilt, levels, faults, record
    sign-off of signoff/dhf_1g55.toml ended in 15335 s: SIGNOFF PASS dhf_1g55: 29 passed; not applicable:
    antenna, rebuilt, levels, faults, record

Nothing stands in ``tb/pending`` or ``signoff/pending``. ``runs/signoff.csv``
was renewed by the run (``--record``): release 1.4's rows are new, release
1.2's are unchanged.

Two jobs a lane replaced three, since at three the memory in use had peaked
at 46.4 GB of the machine's 47 (``runs/009``) and the timing audit had run
past its time-out (``runs/010``). ``build/signoff/machine.log`` held free
memory and load once a minute (278 samples). During the two sign-off runs
the memory in use had a median of 31.7 GB and peaked at 45.3 GB at 08:03,
with 3.1 GB still available; the machine has no swap, and nothing was
killed. The peak came with the two mutation draws (about 12 GB each) beside
the DRC windows, so it does not scale with the jobs alone, and a third lane
would not fit. The one-minute load stayed between 4 and 8.4 of 15 cores
(mean 4.7), so the runs were held by their longest checks, not by the
processors. Beside the run, only timing sessions of four threads (the
analysis of release 1.5) and one-thread checks ran, one at a time; memory
from those stayed under 2 GB.

The failed checks of ``runs/010`` and their results now:

=========================  ================================  ===========================================
Check                      ``runs/010``                      this run (release 1.4; release 1.2 the same)
=========================  ================================  ===========================================
``size``                   no reference netlist              PASS, 2 of 2, 95 s
``equiv``                  no reference netlist              PASS, 6 of 6, 878 s
``gatesim``                no reference netlist              PASS, 24 of 24, 11,123 s
``clocks``                 audit past 60 minutes             PASS, 13 of 13, 13,078 s
``sdc``                    audit past 60 minutes             PASS, 23 of 23, 13,080 s
``constrained``            audit past 60 minutes             PASS, 19 of 19, 13,077 s
``exceptions``             audit past 60 minutes             PASS, 3 of 3, 13,076 s
=========================  ================================  ===========================================

The timing audit of the functional mode at SS, which the four audit checks
share, ran from 07:22 to 09:00 (98 minutes) in release 1.4's run, and the
shift mode's at SS from 09:00 to about 10:15, both within the time-out of
``patience = 6``. The times are from the start of each run; the last checks
to end were ``drc`` (14,638 s, 148 of the die's 736 windows) and
``mutants`` (15,039 s, 28 of 30 killed, the survivors ECO 1's five as
before).

Release 1.4's port-register skew, which ``runs/010`` could not measure:
the 3,374 port registers of ``clk`` lie within 10.5 ps of their mean clock
arrival at SS (bound 33.9 ps, the worst ``u_pull_stream.level1_even[141]``),
10.5 ps at TT and 10.6 ps at FF; the 75 of ``cfg_clk`` within 1.3 ps; the
3,451 of the shift clock within 10.8 ps. Sign-off's port-skew figure is
12.2 ps, as release 1.3's.

=========================================  ================  ================  ================
Sign-off figure                            release 1.3       release 1.4       release 1.4
                                           (009)             (010, FAIL)       (011, PASS)
=========================================  ================  ================  ================
setup, functional, SS / TT / FF (ps)       +20.6 / +135 /    +20.6 / +133.9 /  +20.6 / +133.9 /
                                           +193              +193.3            +193.3
setup, shift, SS (ns)                      +2.19             +2.19             +2.19
hold, functional and shift, FF (ps)        +9.4              +9.4              +9.4
port-register skew (ps)                    12.2              not measured      12.2
cells added / removed / moved / resized    1,288 / 0 /       0 / 0 / 0 / 0     0 / 0 / 0 / 0
                                           135 / 0
nets rerouted (sign-off's count)           573               45                45
placed cells                               113,830           113,830           113,830
power at the workload (estimate)           151.4 mW          151.1 mW          151.1 mW
leakage at SS (estimate)                   4.09 mW           4.09 mW           4.09 mW
static IR drop, VDD (estimate)             1.67%             1.67%             1.67%
DRC violations                             0                 0                 0
coverage, lines / branches                 not recorded      99.8% / 99.7%     99.8% / 99.7%
=========================================  ================  ================  ================

Release 1.2 in the same run kept its figures of ``runs/008`` and
``runs/009``: setup +6.3 ps at SS at 645 ps, hold +5.0 ps at FF, 569 cells
resized, 7 nets rerouted, 157.5 mW, leakage 4.12 mW, IR drop 1.74%, port
skew 12.1 ps.

The own checks ran after both lanes, one release after another, and all
passed on the five layouts: ``checks`` (release 1.0), ``eco-checks``,
``grade-checks``, ``eco2-checks`` and ``eco3-checks``, 20 minutes in all.
On release 1.4: floorplan (chains of 1,630 to 1,631 flops not counting the
used flop, the check as it stood at commit 93a2b3a), scan flush through all
16 chains (chains 0 to 3 of 1,631 flops inverting, 4 to 15 of 1,630 not
inverting), the four-state reset run on the patched RTL and the reference
netlist, ``scan_en`` (26,148 SE pins, latest 1.672 ns, the used spare flop
at 0.760 ns), the spare check (1,172 of 112,612 cells beyond 38 um of an
unused spare of some kind, farthest 46.47 um), the pin wires, now on
sign-off's SS extraction since the run's report matched the layout (largest
9.33 ps at ``cam_a_data[510]``, bound 11.9 ps) and the masks against release
1.3 (only M2 to M7 and V1 to V6 differ, 193 s).


Floorplan check against the chain report
----------------------------------------

The floorplan check balanced the chains on their own lengths, leaving out
the used spare flops, so it would have passed a spare flop on a chain that
already had 1,631 flops. It now counts every chain flop, used spares
included, and requires each chain to hold the balanced split of all chain
flops (26,084 in release 1.4, so 1,630 to 1,631 a chain), and it reads the
stage's chain report, which the scan flush and the test program take, and
requires it to agree with the layout on each chain's flops, lockup latches
and end flops. Release 1.0, which has 25,969 chain flops, gets 1,623 to
1,624. On the layouts of all five releases the check passes, each with its
own chain report (release 1.3 and the grade read ECO 1's, since neither
changes a chain). It failed on release 1.4's layout with a chain report that
gives chain 3 1,632 flops::

    FAIL: chain 3: the report has 1632 flops and 0 lockups, the layout 1631 and 0

and on a copy of release 1.4's DEF in which the last flop of chain 15 was
cut out of the chain (``scan_out[15]``'s buffer moved onto its SI net)::

    FAIL: chains must hold 1630 to 1631 flops (26084 chain flops in all, 1 used spare flop included): chain 15 has 1629
    FAIL: chain 15: the report has 1630 flops and 0 lockups, the layout 1629 and 0

Global-route overflow
---------------------

The overflow column of the run table now has one meaning: the global
router's own count of gcell edges over its adjusted capacity, as it reports
it at the end of the stage's last global route (``GRT-9010``). Only stages
that route have a figure. Sign-off and analysis rows have none, and neither
have the grade's and ECO 3's incremental routes, which stored no count of
their own (``GRT-1279``, the markers in the database are an earlier
route's). Runs 002 to 005 were counted in tracks, which equalled edges
wherever those logs gave both (46 tracks on 46 edges in ``runs/002``).

=============================  ================================  ========
Stage                          Route                              Edges
=============================  ================================  ========
release 1.0 (``runs/006``)     global route after repair          1
ECO 1, release 1.1             incremental route of the patch     1
grade, release 1.2             incremental route                  none
ECO 2, release 1.3             route of the routed repair         531
ECO 3, release 1.4             incremental route                  none
=============================  ================================  ========

ECO 2's 531 edges, like the 528 congestion markers that releases 1.3 and 1.4
hold, measure the detailed wires of the whole routed block against the
global router's adjusted capacity, which keeps part of each edge's tracks
free for detailed routing. Every one of those edges still has free tracks,
and the detailed router finished with no violation. For a later metal fix
this means that its incremental global route starts over these edges, warns
of them as overflow that it cannot mend (``GRT-1276``), and routes new nets
around them: such a fix is judged by the nets it adds and by the detailed
router's violations, not by the router's overflow count. Release 1.3's
record gave 1, read from a report copied before its repair route; rows 037
and 042 of the run table now follow the definition above.

CI dry run
----------

A CI dry run of commit 78c80fa (main, with the floorplan check's chain
rules and the new lanes) from a clean clone with an empty environment
(``env -i``, ``.ci/run``) ran on the otherwise idle machine after the whole
run and passed 31 of 31 steps in 1,484 s (24.7 minutes), against 32
minutes in ``runs/010``::

    patched sources and synthesis of ECO 1 and ECO 3 in 112 s (beside synth and layout)
    build lane:  synth 60, layout 365, eco 278, eco2 141, eco3 79, grade 112 s, slacks 0 to 2 s; ends at 1,040 s
    sim lane:    ci-dropped-inputs 0, unit 270, eco-unit 284, grade-bench 95, grade-early-made 215,
                 eco3-early 508 s; ends at 1,484 s
    proof lane:  equiv 66, equiv-routed 311, early-placed 438, eco2-equiv 6, eco3-equiv-routed 164,
                 eco3-points 9, grade-equiv 6 s; ends at 1,112 s
    check lane:  checks 490, eco3-checks 795 s; ends at 1,397 s
    eco lane:    eco3-unit 309, eco3-equiv-synth 71, eco-checks 415, eco-equiv 220, grade-checks 182 s;
                 ends at 1,309 s
    31 passed, 0 failed in 1484 s

Each step's time counts from the end of the step before it in its lane,
waits for a layout included. Three changes gave the time: the build lane
starts with release 1.0's synthesis and layout beside the patching of the
sources and ECO 1's and ECO 3's synthesis (112 s off the longest chain),
five lanes in place of four are balanced on ``runs/010``'s step times, and
``eco3-bench`` leaves CI. ECO 3's patches are now held by the lock check, and
release 1.4's sign-off runs the same bench, so it leaves as the bench runs of
releases 1.0 and 1.1 did, and ``ci-dropped-inputs`` now also holds ECO 3's
configuration and make file. Every other step, and every failure that CI
catches, stays. The longest lane is the one that ends with ``eco3-early``,
which waits for release 1.4's layout.


What failed or went unchecked
-----------------------------

* Nothing failed in the whole run. Its figures name commit 93a2b3a; the
  floorplan check's chain rules (commit dd1358c), the CI lanes and release
  1.5's scripts landed after it and were not part of it. The new floorplan
  check was run by hand on all five layouts (above) and by CI on releases
  1.0, 1.1, 1.2 and 1.4; release 1.3's own checks are not in CI.
* Sign-off's DRC deck ran on 148 of the die's 736 windows, as in every run;
  the GDS is compared with the database in full.
* The memory in use peaked at 45.3 GB of 47 at two jobs a lane, so there is
  no room for a third sign-off lane or more jobs.
* No top testbench run reaches a wrap, so on netlists WRAPPED is checked only
  by the proofs.
* The congestion figures of ECO 2's repair route (531 edges) stay open
  against the target of no overflow; they do not stop routing (above).
* Release 1.5's swaps were chosen on this run's SS, TT and FF parasitics
  while the run was still going, matched to release 1.4 through the DEF that
  the run's extraction read, before its ``report.json`` was written.

