# dalhousie-dhf

dalhousie-dhf is the headset SoC's dual-camera disocclusion filler. After the
display pipeline's coarse reprojection it rebuilds each eye view in 32x32
tiles from both cameras: every source pixel is shifted by its residual
parallax, each camera's shifted pixels are resolved per slot by depth, the two
cameras are merged, and the holes are filled by a pull-push pyramid down to
1x1 and back. One instance serves both eyes. This repository hardens it as one
flat ASAP7 macro, level and top `dhf`, at 1.475 GHz (678 ps), with 16 SRAMs.

![dhf layout, routed, cells only](doc/layout.png)

**Release 1.0: commit 7281303, signed off (SIGNOFF PASS).** `make signoff`
from a clean clone of commit 7281303 passed all 29 checks that apply, in both
modes at SS, TT and FF, with nothing pending, and the project's own checks
passed (`runs/006`). Later commits change only documents and run records.
One edge of global-route overflow stays open below.

The figures below come from the layout of commit 7281303 and that run,
unless a row names another run.

## Targets and results

| Target (the specification's) | Bound | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, TT, FF with 5% OCV, both modes | slack >= 0 | met; worst +0.015 ns (functional, SS); shift +2.19 ns | `runs/006` |
| Hold at SS, TT, FF, both modes | slack >= 0 | met; worst +0.009 ns (functional, FF) | `runs/006` |
| South port registers about their mean clock arrival | within 30 ps | 10.7 ps at SS (clk); 1.2 ps (cfg_clk) | `runs/006` |
| Throughput, tile cycles x lanes | <= 1,400 | 191 x 7 = 1,337 (workload); 191 with gaps between tiles | `runs/006` (bench) |
| Lanes | 5 to 8 | 7 | `runs/001` |
| Latency, segment to merged pixel | <= 7 cycles | 7 at 5, 6, 7 and 8 lanes | scatter and merge unit testbench (CI) |
| Placed WNS at SS, before the tree | >= -34 ps | -29.7 ps | layout of commit 7281303 |
| Global-route overflow | none | 1 edge, one track over the router's reserve (first route 2); detailed routing has no violation | layout of commit 7281303, open |
| SLVT share | <= 28% of cells | 6.4% of 111,719 cells | `make checks` after `runs/006` |
| Starting utilization | 56% | 56.0% on the frozen outline (60.8% after routing, taps and fill left out) | `make checks` |
| Outline | 1.4:1, long edge south | die 314.874 x 224.910 um (1.4000:1), frozen at RTL freeze, a goal in the locked limits | `runs/006` (goals) |
| South pins in the router's order | exact | 1,278 pins, exact; 112 west | `make checks` |
| Static IR drop per rail | <= 3% | VDD 1.67%, VSS 1.33% (estimate, abstract SRAM power) | `runs/006` |
| Signal layers | M1 to M7 | M1 to M7 | `make checks`, sign-off routing |
| DRC | clean | passes (the deck on 148 of 736 windows; GDS against the database in full) | `runs/006` |
| Placed cells (plan's estimate) | about 80,000 | 111,719 cells on the rows, taps, tree and hold cells included; 97,864 in synthesis | layout of commit 7281303 |
| Power at the workload | none | 152.4 mW (estimate, abstract SRAM power) | `runs/006` |
| scan_en settled within one shift cycle | <= 5 ns | 1.649 ns latest at a scan flop, 0.938 ns at a clock gate (SS); the tester settles it 3.0 ns ahead | `make checks` after `runs/006` |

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

Closed: the specification, interface and review table; the reference model
and the self-checking testbench (11 runs, all pass; line and branch coverage
100%); unit testbenches, which also kill the four mutants that the top
testbench cannot see; the full-size RTL at 7 lanes, frozen; constraints for
both modes; synthesis; the frozen outline, floorplan, power grid, scan (16
chains of 1,623 to 1,624 flops, one lockup latch) with its `scan_en` timing,
clock trees, routing with no router violation and the GDS; hold repair in
both modes, on the routed and extracted block too; the hand-off views (`make
views`) and their read-back (`make views-check`); equivalence of the
synthesized and the routed netlist with the RTL in CI; the project's
floorplan, scan-flush, four-state and `scan_en` checks. The whole sign-off run
passes (`runs/006`), with `signoff/pending` empty.

Open:

* Global-route overflow: 1 edge, one track over the router's reserve, with
  free tracks left (from 7 on the layout of commit d32fdcc). The SRAM pin
  edges were fixed at their cause (the SRAM grid's M5 straps and stacks off
  the pin edge), and the merge's slot select and the level-0 SRAM pin logic
  are padded. What remains moves with each new placement and lands in a
  gcell that holds an M2 to M9 stack of the core grid, here over the east
  level-0 pull engine's multipliers at (259.35, 104.31) um. Eleven layouts
  were judged at global route (`runs/006`); one reached no overflow, but its
  level-2 SRAMs then dropped 7.1% at their pins. Detailed routing is clean.
* Sign-off's mutation draw still counts mutants 23, 94, 100 and 104 as
  survivors (29 of 30 in all, 17 of 20 in control logic, both passing):
  its benches see only the ports, and no port shows them. Unit testbenches
  kill all four in `make unit` (`runs/006`).
* The Liberty read-back of `make views-check` fails at SS on the views of
  the release layout: the model is up to 5.5 ps optimistic at a port and
  5.3 ps from the block at `reg_req` hold, against a 5 ps bound (integration
  notes, hand-off views).
* The plan's M8 mesh over the standard-cell rows is not built: M8 runs over
  the SRAMs only, and the rails reach M9 directly (specification, power grid
  section).

## Using it

The project needs the installed `signoff` command (sign-off), the ASAP7
platform of OpenROAD-flow-scripts, OpenROAD, Verilator and the team's tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, unit testbenches, synthesis, equivalence, the layout to GDS, equivalence of the routed netlist, routed slack, early sign-off, own checks (about 23 minutes) |
| `make synth` | `build/synth/dhf.v` and its counts |
| `make layout` | floorplan to GDS in `build/layout/` (about 3 minutes) |
| `make checks` | floorplan and scan rules, scan flush, four-state reset run, `scan_en` timing |
| `make views` | hand-off views in `build/views/`: LEF, SS and FF timing models, SPEF, netlists, GDS, resolved SDC, pin order, reference model (`doc/integration.rst`) |
| `make views-check` | reads every view back and compares it with the layout (about 4 minutes) |
| `make signoff` | synthesis, layout, the whole sign-off run and the own checks (about an hour) |

CI runs `.ci/run`, which checks the tools and calls `make ci`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/`, `sim/` | RTL, one module per file; simulation models of the SRAMs and clock gate |
| `model/`, `tb/` | reference model; top testbench; unit, scan and four-state testbenches |
| `constraints/` | SDC of the functional and shift modes |
| `flow/`, `scripts/` | layout settings and hooks; pin order generator and own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits, open items (`signoff/pending`) |
| `runs/` | run table and records |
