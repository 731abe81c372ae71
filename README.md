# dalhousie-dhf

dalhousie-dhf is the headset SoC's dual-camera disocclusion filler. After the
display pipeline's coarse reprojection it rebuilds each eye view in 32x32
tiles from both cameras: every source pixel is shifted by its residual
parallax, each camera's shifted pixels are resolved per slot by depth, the two
cameras are merged, and the holes are filled by a pull-push pyramid down to
1x1 and back. One instance serves both eyes. This repository hardens it as one
flat ASAP7 macro, level and top `dhf`, at 1.475 GHz (678 ps), with 16 SRAMs.

![dhf layout, routed, cells only](doc/layout.png)

**Release 1.1: commit bca5937, signed off (SIGNOFF PASS).** Release 1.1 is
release 1.0 with ECO 1, two read-only counters of level-0 holes per eye
(HOLES_0 at 0x0A, HOLES_1 at 0x0B), made on release 1.0's routed database.
From a clean clone of commit bca5937, `make eco-signoff RECORD=1` rebuilt
release 1.0, ran the ECO and passed all 29 checks of the ECO's configuration
that apply (`signoff/dhf_eco1.toml`), in both modes at SS, TT and FF, with
nothing pending; the project's own checks passed on the ECO's layout.
`make signoff` was run as its two parts in that clone, the ECO's first.
Release 1.0's whole run there passed 26 checks and could not run DRC and
LVS, because `make eco-signoff` had not built release 1.0's GDS; once `make
layout` had written it, both passed in a run of their own on the same
layout (final DEF 9a28cd8d), and `make checks` passed. Release 1.0's last
whole passing run stays the one of `runs/006`, on the same DEF
(`runs/007`). Later commits change only CI's step order, documents and run
records.

**Release 1.0: commit 7281303**, the base of 1.1. Its RTL, tests and scripts
are unchanged, so `make` still rebuilds its layout exactly (final DEF sha256
9a28cd8d...), and ECO 1 starts from that database only. Its own records are
`runs/006` and the sections on release 1.0 in the documents.

The figures below come from the ECO's whole sign-off run on commit bca5937,
unless a row names another run.

## Targets and results

| Target (the specification's) | Bound | Measured (release 1.1) | Run |
|---|---|---|---|
| Core clock, setup at SS, TT, FF with 5% OCV, both modes | slack >= 0 | met; worst +0.021 ns (functional, SS); shift +2.19 ns (1.0: +0.015 ns) | `runs/007` |
| Hold at SS, TT, FF, both modes | slack >= 0 | met; worst +0.005 ns (functional and shift, FF) (1.0: +0.009 ns) | `runs/007` |
| South port registers about their mean clock arrival | within 30 ps | 10.6 ps at SS (clk); 1.3 ps (cfg_clk) | `runs/007` |
| Throughput, tile cycles x lanes | <= 1,400 | 191 x 7 = 1,337 (workload); 191 with gaps between tiles | `runs/007` (bench) |
| Lanes | 5 to 8 | 7 | `runs/001` |
| Latency, segment to merged pixel | <= 7 cycles | 7 at 5, 6, 7 and 8 lanes | scatter and merge unit testbench (CI) |
| Placed WNS at SS, before the tree | >= -34 ps | -29.7 ps (release 1.0's placement, which the ECO keeps) | layout of commit 7281303 |
| Global-route overflow | none | 1 edge, one track over the router's reserve, in the ECO's global route as in release 1.0's; detailed routing has no violation | layout of commit bca5937, open |
| SLVT share | <= 28% of cells | 6.7% of 112,542 cells | `make eco-checks` in `runs/007` |
| Starting utilization | 56% | 56.0% on the frozen outline (60.9% after the ECO, taps and fill left out) | `make eco-checks` |
| Outline | 1.4:1, long edge south | die 314.874 x 224.910 um (1.4000:1), frozen at RTL freeze, a goal in the locked limits | `runs/007` (goals) |
| South pins in the router's order | exact | 1,278 pins, exact; 112 west | `make eco-checks` |
| Static IR drop per rail | <= 3% | VDD 1.67%, VSS 1.33% (estimate, abstract SRAM power) | `runs/007` |
| Signal layers | M1 to M7 | M1 to M7 | `make eco-checks`, sign-off routing |
| DRC | clean | passes (the deck on 148 of 736 windows; GDS against the database in full) | `runs/007` |
| Placed cells (plan's estimate) | about 80,000 | 112,542 cells on the rows, taps, tree and hold cells included; 97,669 in the ECO's synthesis | `runs/007` |
| Power at the workload | none | 151.3 mW (estimate, abstract SRAM power) | `runs/007` |
| scan_en settled within one shift cycle | <= 5 ns | 1.694 ns latest at a scan flop, 0.968 ns at a clock gate (SS, placement estimate); the tester settles it 3.0 ns ahead | `make eco-checks` in `runs/007` |

ECO 1's own targets, goals of its sign-off configuration:

| Target | Bound | Measured | Run |
|---|---|---|---|
| Cells of release 1.0 moved | 0 | 0 (ports, placement, pins, pin order and outline unchanged) | `runs/007` (frozen, goals) |
| Cells of release 1.0 removed, fill and decap aside | 0 | 0 | `runs/007` |
| Cells added | <= 1,000 (the plan's 500 to 1,000) | 823: 114 scan flops, 394 gates from the patched RTL's synthesis, 83 tap buffers, 232 from repair | `runs/007` |
| New flops' clock skew to the flop on the same leaf | reported | 5.8 ps at most (SS and FF) | `runs/007` |
| Scan chains within one flop of each other | 1 flop | 1,630 to 1,631 flops; scan ports unchanged | `runs/007` |
| Nets rerouted | reported | 1,274 | `runs/007` (frozen) |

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
counters of release 1.1 and the review rows E1 to E5; the reference model
and the self-checking testbench (12 runs on the patched design, the `holes`
run among them, all pass; line and branch coverage 100%); unit testbenches,
the hole counters' wrap among them, which also kill the mutants that the top
testbench cannot see; the full-size RTL at 7 lanes, frozen as released, and
ECO 1 as a patch (`eco/`); constraints for both modes; synthesis; the frozen
outline, floorplan, power grid, scan with its `scan_en` timing, clock trees,
routing with no router violation and the GDS; the ECO on the routed database
(`make eco`) with repair on the extracted block; the hand-off views and their
read-back; equivalence of the ECO's synthesized netlist with the patched RTL
and of its routed netlist with that netlist, in CI; the project's floorplan,
scan-flush, four-state and `scan_en` checks on both layouts. The ECO's whole
sign-off run passes (`runs/007`), with `signoff/pending` empty; release 1.0's
last whole passing run is that of `runs/006`, and in this session its run
passed all but DRC and LVS, which then passed on their own (`runs/007`).

Open:

* Global-route overflow: 1 edge, one track over the router's reserve, with
  free tracks left, in release 1.0's layout (from 7 on the layout of commit
  d32fdcc; eleven layouts judged, `runs/006`) and again in the ECO's
  incremental global route. The ECO first ended with 34 edges where the new
  counters packed into a few gcells, and padding the new cells took it back
  to 1 (`runs/007`). Best figure 1.
* The Liberty read-back of `make views-check` fails at SS on the views of
  release 1.1: the model is 5.46 ps optimistic at the hold of
  `cam_a_data[153]`, against a 5 ps bound; FF lies within 5.3 ps of the
  block. Timing each gate input on its own in the writer removed the
  register port's 5.31 ps error (now 0.21 ps); the rest comes from the 16.5 fF
  wire between that pin and its input buffer, whose resistance a Liberty pin
  cannot carry (integration notes, release 1.1 and read-back).
* Sign-off's mutation draw on the patched design counts mutants 1, 24, 94,
  100 and 104 as survivors (28 of 30 in all, 17 of 20 in control logic, both
  passing): no port shows them. The unit testbenches of the patched copy kill
  all five in `make eco-unit`, as `make unit` kills release 1.0's four.
* The plan's M8 mesh over the standard-cell rows is not built: M8 runs over
  the SRAMs only, and the rails reach M9 directly (specification, power grid
  section).
* The frozen check leaves fill and decap out of its comparison, so the ECO's
  configuration has no `except` entry for them (it failed as a name that
  matched no change); the reason stands as a comment there.

## Using it

The project needs the installed `signoff` command (sign-off), the ASAP7
platform of OpenROAD-flow-scripts, OpenROAD, Verilator and the team's tools
listed in [tools/README.rst](tools/README.rst), which also says which tool
runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through sign-off, unit testbenches, synthesis, equivalence, the layout to GDS, equivalence of the routed netlist, routed slack, early sign-off, own checks, and the same for ECO 1 on the patched design and its layout (about 26 minutes, the simulation steps beside the build steps) |
| `make synth` | `build/synth/dhf.v` and its counts |
| `make layout` | floorplan to GDS in `build/layout/` (about 3 minutes) |
| `make checks` | floorplan and scan rules, scan flush, four-state reset run, `scan_en` timing |
| `make views` | hand-off views in `build/views/` (release 1.1's: add `VIEWS_LAYOUT=build/eco/layout VIEWS_DIR=build/eco/views VIEWS_MODEL=build/eco/src/model/dhf_model.sv VIEWS_SIGNOFF=signoff/dhf_eco1.toml`): LEF, SS and FF timing models, SPEF, netlists, GDS, resolved SDC, pin order, reference model (`doc/integration.rst`) |
| `make views-check` | reads every view back and compares it with the layout (about 4 minutes) |
| `make eco` | ECO 1 on release 1.0's routed database, to GDS in `build/eco/layout/` (about 3 minutes); it stops unless the start's final DEF is release 1.0's |
| `make eco-unit`, `make eco-bench` | unit testbenches and the sign-off bench on the patched copy in `build/eco/src` |
| `make signoff` | synthesis, layout, release 1.0's whole sign-off run and own checks, then the ECO, its whole sign-off run and its own checks (about two and a half hours; `RECORD=1` renews `runs/signoff.csv`) |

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
| `signoff/` | sign-off configurations of release 1.0 and ECO 1, locked limits, open items (`tb/pending`) |
| `eco/` | ECO 1's RTL and test patches and its make rules |
| `runs/` | run table and records |
