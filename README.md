# dalhousie-dhf

dalhousie-dhf is the headset SoC's dual-camera disocclusion filler. After the
display pipeline's coarse reprojection it rebuilds each eye view in 32x32
tiles from both cameras: every source pixel is shifted by its residual
parallax, each camera's shifted pixels are resolved per slot by depth, the two
cameras are merged, and the holes are filled by a pull-push pyramid down to
1x1 and back. One instance serves both eyes. This repository hardens it as one
flat ASAP7 macro, level and top `dhf`, with 16 SRAMs, in two speed grades:
1.475 GHz (678 ps) and 1.55 GHz (645 ps).

![dhf layout, routed, cells only](doc/layout.png)

**Releases 1.4.1 and 1.2.1: in production, signed off (SIGNOFF PASS), commit cbd0ed9.**
They are release 1.4 (1.475 GHz) and release 1.2 (1.55 GHz) with the
BG_TABLE fix: a write stores `min(wdata[6:0], 64)` whatever bits 31:7 hold,
where every earlier release stores 64 once any of bits 31:7 is set
(specification, section BG_TABLE fix, releases 1.4.1 and 1.2.1). The fix was
made as ECO 4 in metal alone on both routed databases by moving one buffer
input onto the field register of bit 6: no cell was added, removed, moved or
resized, no spare was used, and only M2, M3, V1 and V2 differ from the GDS of
the release that each mends. The final DEFs have sha256 27562911...
(release 1.4.1) and c7d6f2e5... (release 1.2.1). The whole
`make signoff RECORD=1` of a clean clone of commit cbd0ed9 (210 minutes)
rebuilt all seven layouts exactly, gave SIGNOFF PASS for release 1.4.1 with
nothing pending and passed the own checks on all seven layouts. Its release
1.2.1 lane was killed for want of memory by a CI dry run started beside it,
and `make grade-eco4-signoff RECORD=1` in the same clone then gave SIGNOFF
PASS for release 1.2.1, its own checks passing (`runs/012`).
Later commits change only the register unit testbench's part of ECO 4's
bench patch (its model held the old rule) and documents; none changes a
file that makes a layout or the top testbench.

**Release 1.5: planned.** The 1.55 GHz grade of the 1.475 GHz release in Vt
implant swaps alone. The analysis, the swap list and the stage were written
on release 1.4 (specification, section Speed grade, release 1.5); the stage
has not run, and it must now start from release 1.4.1.

**Release 1.4: commit 93a2b3a**, release 1.3 with TILES_OUT read-and-clear,
WRAPPED and ID 0x000DF2, made as ECO 3 in metal on 17 spares (final DEF
4804cdca...), signed off whole in `runs/011`. Release 1.4.1 supersedes it.

**Release 1.3: commit a2d208e**, release 1.1 with 58 clusters of 21 spare
cells and the first cells of 135 long port wires at their pins (ECO 2), the
base layers of release 1.4. Its final DEF (ba729e34...) is rebuilt exactly by
the same `make signoff`, which signed it off in the run of `runs/009` and
signs it off again with `SIGNOFF_ALL=1`. Release 1.3 was last signed off
whole in `runs/009`; release 1.4 supersedes it.

**Release 1.2: commit bb6c148**, the 1.55 GHz grade of release 1.1 (Vt swaps
and sizes on its routed database, no spares, ID 0x000DF1, without release
1.4's change), final DEF sha256 5bac38a9... (`runs/008`), signed off again in
the whole run of `runs/011`. Release 1.2.1 supersedes it.

**Release 1.1: commit bca5937**, the 1.475 GHz grade with the hole counters
(HOLES_0, HOLES_1), made by ECO 1 on release 1.0's routed database, and the
base of releases 1.2 and 1.3. Make rebuilds it exactly (final DEF sha256
3821bd4e...), and the grade and ECO 2 start from that database only
(`runs/007`).

**Release 1.0: commit 7281303**, the base of 1.1. Its RTL, tests and scripts
are unchanged, so make still rebuilds its layout exactly (final DEF sha256
9a28cd8d...), and ECO 1 starts from that database only (`runs/006`).

The figures of releases 1.4.1 and 1.2.1 below come from the sign-off runs of
commit cbd0ed9 (`runs/012`), those of release 1.4 from the whole run of
commit 93a2b3a (`runs/011`), and those of releases 1.3, 1.2 and 1.1 from the
runs of `runs/009` and `runs/008`, unless a row names another run.

## Targets and results

Releases 1.4.1 (`signoff/dhf_eco4.toml`) and 1.2.1 (`signoff/dhf_1g55_eco4.toml`), both SIGNOFF PASS in `runs/012`:

| Target (the specification's) | Bound | Release 1.4.1 (678 ps) | Release 1.2.1 (645 ps) |
|---|---|---|---|
| Setup at SS, TT, FF, both modes | slack >= 0 | +20.6 ps SS, +133.9 TT, +193.3 FF; shift +2.19 ns | +6.3 ps SS, +110.9 TT, +161.3 FF; shift +2.19 ns |
| Hold at SS, TT, FF, both modes | slack >= 0 | +9.4 ps (FF) | +5.0 ps (FF) |
| Crossing and reset bound | one core period | 678 ps | 645 ps |
| South port registers about their mean clock arrival | within 30 ps | 12.2 ps (sign-off's port-skew figure) | 12.1 ps |
| Base layers, ports, pins, pin order, outline, clock tree | as release 1.4 or 1.2 | kept (`frozen`, 6 of 6) | kept (`frozen`, 6 of 6) |
| Cells added / removed / moved / resized | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| Nets rerouted | recorded | 2 by sign-off's count, 1 taken up by the stage | 2, 1 taken up |
| Masks against the release mended | metal and vias only | M2, M3, V1, V2 differ | M2, M3, V1, V2 differ |
| Function | the patched RTL | bench (12 runs), gatesim (24 of 24), equiv and rtl pass; routed netlist EQUIVALENT to the reference | the same |
| BG_TABLE write with bits 31:7 set | `min(wdata[6:0], 64)` | `bg_fields` passes (33 read-backs, 8 tiles); fails without the fix | passes (33 read-backs, 4 tiles); fails without the fix |
| Coverage of the top testbench, lines / branches | none | 99.8% / 99.7% | 100% / 100% |
| Mutation draw | none | 28 of 30 killed, 17 of 20 in control logic (survivors 1, 24, 94, 101, 105, killed by the unit testbenches) | 28 of 30 (survivors 1, 24, 94, 100, 104) |
| Pin wire delay of every signal port (Elmore, SS) | <= 11.9 ps | 9.33 ps largest (`cam_a_data[510]`), sign-off's extraction | not checked; release 1.2's wires, which have no port buffers (32.45 ps largest, `runs/009`), the cause of the Liberty miss below |
| Liberty read-back of the views | within 5 ps | SS -1.75 to +2.03 ps, FF -2.44 to +2.36 ps, passes | SS 5.46 ps optimistic at `cam_a_data[153]`, as release 1.2 (open) |
| Static IR drop per rail | <= 3% | VDD 1.67% (estimate) | VDD 1.74% (estimate) |
| Power at the workload | none | 151.1 mW, leakage 4.09 mW at SS (estimates) | 157.5 mW, leakage 4.12 mW (estimates) |
| DRC | clean | 0 | 0 |

Release 1.4 (`signoff/dhf_eco3.toml`), from the whole run of `runs/011` (SIGNOFF PASS):

| Target (the specification's) | Bound | Measured (release 1.4) | Run |
|---|---|---|---|
| Core clock 678 ps, setup at SS, TT, FF, both modes | slack >= 0 | met; worst +0.021 ns (functional, SS); TT +0.134, FF +0.193; shift +2.19 ns | `runs/011` |
| Hold at SS, TT, FF, both modes | slack >= 0 | met; worst +0.009 ns (FF) | `runs/011` |
| South port registers about their mean clock arrival | within 30 ps | 10.5 ps at SS for the 3,374 port registers of `clk` (sign-off's port-skew figure 12.2 ps) | `runs/011` |
| Base layers, ports, pins, pin order, outline, clock tree | as release 1.3 | kept (`frozen`, 6 of 6) | `runs/011` |
| Cells added / removed / moved / resized | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | `runs/011` (goals) |
| Nets rerouted | recorded | 45 by sign-off's count; 40 taken up by the stage | `runs/011` |
| Masks against release 1.3 | metal and vias only | M2 to M7, V1 to V6 differ; every base layer and cell place the same | `make eco3-masks` |
| Function | the patched RTL | sign-off's bench (12 runs), gatesim (24 of 24), equiv and rtl pass; routed netlist EQUIVALENT to the reference netlist; 35 points differ from release 1.3, exactly the change | `runs/011`, CI |
| Pin wire delay of every signal port (Elmore, SS) | <= 11.9 ps | 9.33 ps largest (`cam_a_data[510]`) on sign-off's extraction (9.60 ps on the layout flow's) | `make eco3-checks` in `runs/011` |
| Liberty read-back of the views | within 5 ps | SS -1.75 to +2.03 ps, FF -2.44 to +2.36 ps, passes | `make eco3-views` |
| Scan | full | 16 chains of 1,630 to 1,631 flops, chain 3 with the WRAPPED flop; flush passes; the chain report agrees with the layout | `make eco3-checks` |
| Static IR drop per rail | <= 3% | VDD 1.67% (estimate) | `runs/011` |
| Power at the workload | none | 151.1 mW, leakage 4.09 mW at SS (estimates) | `runs/011` |
| Spares left | figure | 1,201 unused; 1,172 cells beyond 38 um of an unused AND2 or AOI21, farthest 46.47 um | `make eco3-checks` |
| Global-route overflow | none | the stage's incremental route reported none of its own; ECO 2's repair route, whose wires release 1.4 keeps, reported 531 edges over the adjusted capacity, all with free tracks | `runs/011`, open |

Release 1.3 (`signoff/dhf_eco2.toml`), from the run of `runs/009`:

| Target (the specification's) | Bound | Measured (release 1.3) | Run |
|---|---|---|---|
| Core clock 678 ps, setup at SS, TT, FF, both modes | slack >= 0 | met; worst +0.021 ns (functional, SS); TT +0.135, FF +0.193; shift +2.19 ns | `runs/009` |
| Hold at SS, TT, FF, both modes | slack >= 0 | met; worst +0.009 ns (FF) | `runs/009` |
| South port registers about their mean clock arrival | within 30 ps | 12.2 ps at SS | `runs/009` |
| Pin wire delay of every signal port (Elmore, SS) | <= 11.9 ps | 9.33 ps largest (was 32.45 ps) | `make eco2-checks` in `runs/009` |
| Liberty read-back of the views | within 5 ps | SS -1.75 to +2.03 ps, FF -2.44 to +2.36 ps, passes | `make eco2-views` |
| Spare cells | plan | 58 clusters of 21 cells, 1,218 (1.07%); every cell within 38 um of a spare of every kind (36.40 um) | `runs/009` |
| Cells added / moved / resized / removed | <= 1,488 / 135 / 0 / 0 | 1,288 / 135 / 0 / 0 | `runs/009` (goals) |
| Static IR drop per rail | <= 3% | VDD 1.67%, VSS 1.33% (estimate) | `runs/009` |
| Power at the workload | none | 151.4 mW, leakage 4.09 mW at SS (estimates) | `runs/009` |
| Function | release 1.1's | routed netlist equal to release 1.1's with `spare_*` out (`make eco2-equiv`), sign-off's equiv and rtl pass | `runs/009`, CI |

The tables below for releases 1.2 and 1.1 come from the `make signoff` run of `runs/008`; the run of `runs/009` gave the same figures for both (setup +0.006 and +0.021 ns, hold +0.005 ns).

The 1.55 GHz grade, release 1.2 (sign-off configuration `signoff/dhf_1g55.toml`):

| Target (the specification's) | Bound | Measured (release 1.2) | Run |
|---|---|---|---|
| Core clock 645 ps, setup at SS, TT, FF with 5% OCV, both modes | slack >= 0 | met; worst +0.006 ns (functional, SS); TT +0.111, FF +0.161; shift +2.19 ns | `runs/008` |
| Hold at SS, TT, FF, both modes | slack >= 0 | met; worst +0.005 ns (functional and shift, FF) | `runs/008` |
| Crossing and reset bound | 645 ps | 645 ps, met | `runs/008` (sdc, slack) |
| South port registers about their mean clock arrival | within 30 ps | 12.1 ps at SS | `runs/008` |
| SLVT share | <= 28% of cells | 7.2% of 112,542 cells | `make grade-checks` in `runs/008` |
| Static IR drop per rail | <= 3% | VDD 1.74%, VSS 1.39% (estimate) | `runs/008` |
| Power at the workload | none | 157.5 mW, leakage 4.12 mW at SS (estimates) | `runs/008` |
| Global-route overflow | none | 1 edge, release 1.1's; the grade's incremental route added none | `runs/008`, open |
| Signal layers, outline, pins, pin order | as released | unchanged (frozen check) | `runs/008` |
| Cells of release 1.1 moved | 0 | 0 | `runs/008` (goals) |
| Cells resized | <= 1,600 (plan) | 569: 561 LVT to SLVT swaps, 8 sizes | `runs/008` (goals) |
| Cells added | <= 100 (plan) | 0 | `runs/008` (goals) |
| Nets rerouted | reported | 7 (19 taken up by the router) | `runs/008` (frozen) |
| Function | release 1.1's | equal register by register, scan included (`make grade-equiv`), and sign-off's equiv and rtl pass | `runs/008`, CI |

The 1.475 GHz grade, release 1.1 (`signoff/dhf_eco1.toml`), from the same run:

| Target (the specification's) | Bound | Measured (release 1.1) | Run |
|---|---|---|---|
| Core clock 678 ps, setup at SS, TT, FF, both modes | slack >= 0 | met; worst +0.021 ns (functional, SS); shift +2.19 ns (1.0: +0.015 ns) | `runs/008` |
| Hold at SS, TT, FF, both modes | slack >= 0 | met; worst +0.005 ns (FF) (1.0: +0.009 ns) | `runs/008` |
| South port registers about their mean clock arrival | within 30 ps | 12.1 ps at SS (1.0: 11.8 ps) | `runs/008` |
| Throughput, tile cycles x lanes | <= 1,400 | 191 x 7 = 1,337 (workload), in both grades | `runs/008` (bench) |
| Lanes | 5 to 8 | 7 | `runs/001` |
| Latency, segment to merged pixel | <= 7 cycles | 7 at 5, 6, 7 and 8 lanes | scatter and merge unit testbench (CI) |
| Placed WNS at SS, before the tree | >= -34 ps | -29.7 ps (release 1.0's placement, which both later releases keep) | layout of commit 7281303 |
| SLVT share | <= 28% of cells | 6.7% of 112,542 cells | `make eco-checks` |
| Starting utilization | 56% | 56.0% on the frozen outline | `make eco-checks` |
| Outline | 1.4:1, long edge south | die 314.874 x 224.910 um (1.4000:1), frozen, a goal in the locked limits | `runs/008` (goals) |
| South pins in the router's order | exact | 1,278 pins, exact; 112 west | `make eco-checks`, `make grade-checks` |
| Static IR drop per rail | <= 3% | VDD 1.67%, VSS 1.33% (estimate) | `runs/008` |
| Signal layers | M1 to M7 | M1 to M7 | own checks, sign-off routing |
| DRC | clean | passes in every whole run (the deck on 148 of 736 windows; GDS against the database in full) | `runs/008`, `runs/011` |
| Placed cells (plan's estimate) | about 80,000 | 112,542 cells on the rows, taps, tree and hold cells included; 97,669 in the ECO's synthesis | `runs/008` |
| Power at the workload | none | 151.3 mW (estimate) | `runs/008` |
| scan_en settled within one shift cycle | <= 5 ns | 1.671 ns latest at a scan flop, 0.941 ns at a clock gate (SS, grade) | `make grade-checks` |

ECO 1's own targets (release 1.1): 823 cells added, 0 removed, 0 moved,
1,274 nets rerouted, chains of 1,630 to 1,631 flops (`runs/007`).

Every SRAM path and the SRAMs' power rest on the fakeram's abstract,
typical-only model, so those figures are estimates. The locked limits allow
up to 160,000 cells for the level. The plan's estimate of about 80,000 placed
cells is exceeded at every lane count: 8 lanes synthesize to 113,828 cells,
over 110,000, and 5 to 7 lanes lie within 2.6% of each other, so 7 lanes keep
the throughput (`runs/001`, review table row C1).

The design is one flat level with no hardened partition, so the timing that
sign-off runs on the whole layout is already its flat timing; there is no
separate flat-timing step.

## What is closed and what is open

Closed: the specification, interface and review table, with the hole
counters of release 1.1 (rows E1 to E5) and the 1.55 GHz grade's plan and
its review (rows G1 to G5, R1 to R10); the reference model and the
self-checking testbench (12 runs on the patched design, at 678 ps and at 645
ps, all pass; coverage of release 1.4's design 99.8% of lines and 99.7% of
branches in the whole sign-off run of `runs/011`); unit testbenches, which also
kill the mutants that the top testbench cannot see; the full-size RTL at 7
lanes, frozen as released, and ECO 1 as a patch (`eco/`); constraints for
both modes, with the core period as the one setting of a speed grade;
synthesis; the frozen outline, floorplan, power grid, scan, clock trees,
routing with no router violation and the GDS; the ECO on the routed database
(`make eco`); the speed grade on release 1.1's routed database (`make
grade`) with Vt swaps, sizing and routing of the changed nets only; the
hand-off views of each release and their read-back; equivalence in CI of
each synthesized and routed netlist, the grade's with release 1.1's; the
project's floorplan, scan-flush, four-state and `scan_en` checks on all three
layouts. One whole `make signoff` passed all three releases (`runs/008`),
with `tb/pending` empty. The CI dry run passed 22 of 22 steps in 24 minutes
on commit f5d6eb4, whose code is that of the release.

Closed for release 1.4 (ECO 3): the change in the specification and
interface with its review rows M1 to M9 and N1 to N10; the RTL, bench and
unit testbench patches (`eco/eco3_*.patch`); the reference netlist and its
proof; the metal-only stage (`make eco3`) on 17 spares with no cell changed;
its proofs against the reference netlist and release 1.3; its own checks
with the used spares and the masks; its views and their read-back; and one
whole `make signoff RECORD=1` of a clean clone of commit 93a2b3a that
rebuilt all five layouts exactly, gave SIGNOFF PASS for releases 1.4 and 1.2
with nothing pending, and passed the own checks on all five layouts
(`runs/011`, 293 minutes). The floorplan check now also holds each chain to
the balanced split, used spare flops included, and to the stage's chain
report (commit dd1358c, after that run, and run in CI). The CI dry run of commit 78c80fa (clean clone, empty environment, idle
machine) passed 31 of 31 steps in 25 minutes (`runs/011`).

Closed for releases 1.4.1 and 1.2.1 (ECO 4, the BG_TABLE fix):
the fix in the specification, interface and integration notes with review
rows X1 to X8; the RTL patch and the bench patch (`eco/eco4_*.patch`),
whose new top testbench run `bg_fields` fails on releases 1.4 and 1.2 (30 of
33 read-backs give 64) and passes with the fix, and whose register unit
testbench model now saturates on the field alone; both reference netlists
and their proofs; the metal-only stages (`make eco4`, `make grade-eco4`),
one buffer input moved and no cell changed; the routed proofs, masks, timing
before and after, views (`runs/012`); the whole `make signoff RECORD=1` of commit cbd0ed9, SIGNOFF PASS for release 1.4.1 and own checks passing on all seven layouts, with release 1.2.1 signed off (SIGNOFF PASS) by `make grade-eco4-signoff RECORD=1` in the same clone after its lane was killed (`runs/012`). CI runs release 1.4.1's top testbench with coverage and the mutation draw on every landing, and the CI dry run of commit 65cb696 (clean clone, empty environment, idle machine) passed 41 of 41 steps in 1,151 s.

Open:

* Release 1.5, the 1.55 GHz grade in Vt swaps alone, is planned: its
  analysis, swap list, stage and configuration were written on release 1.4
  (specification, section Speed grade, release 1.5), the stage has not run,
  and it must now start from release 1.4.1 with its swaps checked again.
  Release 1.2.1 is the 1.55 GHz release until then.
* `make signoff` took 210 minutes in `runs/012` (release 1.4.1's sign-off
  170 minutes), and its release 1.2.1 lane was killed when a CI dry run beside
  it took the machine's memory to 0.3 GB free; release 1.2.1's sign-off was
  then run alone with the same configuration. The memory of two sign-off
  runs leaves no room for CI beside them.
* ECO 4's bench run `bg_fields` writes the table only with the block idle,
  at BG_SHIFT 0 and with one seed, and release 1.4.1's chained run now uses
  62 of the bench's 64 tile-plan slots, so a further chained test that plans
  tiles needs a run of its own (review rows X7 and X8).
* No top testbench run reaches a wrap of TILES_OUT, so on netlists WRAPPED is
  checked only by the equivalence proofs; the register unit testbench checks
  it on the RTL.
* Around clusters 10 to 13, 1,172 cells now lie beyond 38 um of an unused
  AND2 or AOI21 (farthest 46.47 um); the other kinds keep release 1.3's reach.
* Release 1.3's spare flops are on `clk` only, so a fix in the `cfg_clk` front end has none of its own clock.
* Global-route congestion: the router's own count is 1 edge for release
  1.0's route (best figure, `runs/006`) and ECO 1's, and 531 edges over the
  adjusted capacity for ECO 2's routed repair, whose wires releases 1.3 and
  1.4 keep (528 congestion markers stored); every such edge has free tracks
  and detailed routing ended with no violation (`runs/011`, section
  Global-route overflow).
* The Liberty read-back of `make views-check` fails at SS on the views of
  releases 1.1, 1.2 and 1.2.1 (release 1.3's, 1.4's and 1.4.1's pass, its port buffers at their pins): the model is 5.46 ps optimistic at the hold of
  `cam_a_data[153]`, against a 5 ps bound; FF lies within 5.3 ps of the
  block. Timing each gate input on its own in the writer removed the
  register port's 5.31 ps error; the rest comes from the 16.5 fF wire
  between that pin and its input buffer, whose resistance a Liberty pin
  cannot carry. The grade moved no cell, so it did not change (integration
  notes, read-back).
* Sign-off's mutation draw on ECO 1's patched design counts mutants 1, 24, 94,
  100 and 104 as survivors (1, 24, 94, 101 and 105 on ECO 3's, the same lines) (28 of 30 in all, 17 of 20 in control logic, both
  passing): no port shows them. The unit testbenches of the patched copy kill
  all five in `make eco-unit`, as `make unit` kills release 1.0's four.
* The plan's M8 mesh over the standard-cell rows is not built: M8 runs over
  the SRAMs only, and the rails reach M9 directly (specification, power grid
  section).
* The grade's hold repair branch did not run, since no hold fell under the
  margin; it is untried on this design.

## Using it

The project needs the installed `signoff` command (sign-off), the ASAP7
platform of OpenROAD-flow-scripts, OpenROAD, KLayout's Python module,
Verilator and the team's tools listed in [tools/README.rst](tools/README.rst),
which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command, in six lanes: synthesis of the block and of the patched RTL of ECO 1, ECO 3 and ECO 4 (both variants); the seven layouts to GDS with their routed slack; release 1.4.1's top testbench with coverage and the mutation draw (`eco4-bench`) and its early run on the routed layout; release 1.2.1's bench with coverage and its early run; the new BG_TABLE run on releases 1.4 and 1.2 without the fix, which must fail; the unit testbenches of releases 1.0, 1.1 and 1.4.1; equivalence of the synthesized and routed netlists (releases 1.0, 1.3, 1.4, 1.4.1, 1.2 and 1.2.1) and of ECO 1's, ECO 3's and ECO 4's references; release 1.0's early run on its placement; the own checks of releases 1.0, 1.1, 1.4.1 and 1.2.1; and the checksum of the inputs of the bench runs that CI leaves out (19 minutes in the dry run of `runs/012`) |
| `make synth` | `build/synth/dhf.v` and its counts |
| `make layout` | floorplan to GDS in `build/layout/` (about 3 minutes) |
| `make checks` | floorplan and scan rules, scan flush, four-state reset run, `scan_en` timing |
| `make views` | hand-off views in `build/views/` (release 1.1's: add `VIEWS_LAYOUT=build/eco/layout VIEWS_DIR=build/eco/views VIEWS_MODEL=build/eco/src/model/dhf_model.sv VIEWS_SIGNOFF=signoff/dhf_eco1.toml`): LEF, SS and FF timing models, SPEF, netlists, GDS, resolved SDC, pin order, reference model (`doc/integration.rst`) |
| `make views-check` | reads every view back and compares it with the layout (about 4 minutes) |
| `make eco` | ECO 1 on release 1.0's routed database, to GDS in `build/eco/layout/` (about 3 minutes); it stops unless the start's final DEF is release 1.0's |
| `make eco-unit`, `make eco-bench` | unit testbenches and the sign-off bench on the patched copy in `build/eco/src` |
| `make grade` | the 1.55 GHz grade on release 1.1's routed database, to GDS in `build/grade/layout/` (about 2 minutes); it stops unless the start's final DEF is release 1.1's |
| `make grade-analysis`, `make grade-report` | release 1.1 timed at 645 ps in both modes at SS, TT and FF, and its tables |
| `make grade-views` | the grade's views at 645 ps in `build/grade/views/`, read back |
| `make eco2`, `make eco2-views`, `make eco2-checks` | ECO 2 (release 1.3) on release 1.1's routed database to GDS in `build/eco2/layout/` (about 90 s), its views, its own checks with the spare and pin wire checks |
| `make grade2-analysis`, `make grade2-swaps`, `make grade2-report` | release 1.4 timed at 645 ps on both extractions, the swap choice on sign-off's parasitics (`grade2/swaps.csv`) and its tables; `make grade2` applies the list to release 1.4's routed database (not yet run) |
| `make eco3`, `make eco3-equiv`, `make eco3-checks`, `make eco3-timing`, `make eco3-views` | ECO 3 (release 1.4): the metal-only fix of `eco3/fix.csv` on release 1.3's routed database, to GDS in `build/eco3/layout/` (about 90 s); its proofs against the reference netlist and release 1.3; its own checks with the used spares and the masks; timing of releases 1.3 and 1.4; its views |
| `make eco4`, `make grade-eco4` | ECO 4, the BG_TABLE fix of `eco4/fix.csv`, on the routed databases of releases 1.4 and 1.2, to GDS in `build/eco4/layout/` (release 1.4.1) and `build/grade-eco4/layout/` (release 1.2.1), about 70 s each; each stops unless its start's final DEF is its release's |
| `make eco4-equiv`, `make eco4-checks`, `make eco4-views`, `make eco4-bench` (and the same with `grade-eco4-`) | proofs of the reference and routed netlists, own checks with the masks against the release mended, views and their read-back, and the top testbench with coverage (and the mutation draw for release 1.4.1) |
| `make eco4-timing`, `make eco4-bench-unfixed`, `make eco4-unit`, `make eco4-image` | timing of releases 1.4, 1.4.1, 1.2 and 1.2.1 before and after the fix; the new bench run on the unfixed RTL, which must fail; the unit testbenches of release 1.4.1's copy; the picture `doc/eco4_fix.png` |
| `make signoff` | all seven releases rebuilt, releases 1.4.1 and 1.2.1 signed off side by side at two jobs each, then the own checks of all seven (210 minutes in `runs/012`; `SIGNOFF_ALL=1` signs off all seven; `RECORD=1` renews `runs/signoff.csv`) |

CI runs `.ci/run`, which checks the tools and the free disk space (it stops below 35 GB; a CI build fills about 30 GB under `build/`) and calls `make ci`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `rtl/`, `sim/` | RTL, one module per file; simulation models of the SRAMs and clock gate |
| `model/`, `tb/` | reference model; top testbench; unit, scan and four-state testbenches; open items (`tb/pending`) |
| `constraints/` | SDC of the functional and shift modes |
| `flow/`, `scripts/` | layout settings and hooks, the ECO's and grade's stage scripts; pin order generator, analysis tables and own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations of release 1.0, ECO 1, the 1.55 GHz grade, ECO 2, ECO 3 and both variants of ECO 4, and the locked limits |
| `eco/`, `grade/`, `eco2/`, `eco3/`, `eco4/` | ECO 1's, ECO 3's and ECO 4's RTL and test patches and ECO 1's make rules; the grade's make rules; ECO 2's spare plan, port list and make rules; ECO 3's connection table, used spares, expected points and make rules; ECO 4's connection table, timing groups and make rules |
| `runs/` | run table and records |
