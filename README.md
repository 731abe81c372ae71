# dalhousie-dhf

dalhousie-dhf is the headset SoC's dual-camera disocclusion filler. After the
display pipeline's coarse reprojection it rebuilds each eye view in 32x32
tiles from both cameras: every source pixel is shifted by its residual
parallax, each camera's shifted pixels are resolved per slot by depth, the two
cameras are merged, and the holes are filled by a pull-push pyramid down to
1x1 and back. One instance serves both eyes. This repository hardens it as one
flat ASAP7 macro, level and top `dhf`, at 1.475 GHz (678 ps), with 16 SRAMs.

![dhf layout, routed, cells only](doc/layout.png)

**Status: signed off (SIGNOFF PASS).** The whole sign-off run on the layout
of commit d32fdcc passed all 28 checks that apply, in both modes at SS, TT and
FF, with nothing pending (`runs/005`, run B). Global-route overflow and four
mutant survivors stay open below.

The figures below come from the layout of commit d32fdcc (RTL of commit
568e9d2) and the whole sign-off run on it, `runs/005` run B, unless a row
names another run.

## Targets and results

| Target (the specification's) | Bound | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, TT, FF with 5% OCV, both modes | slack >= 0 | met; worst +0.019 ns (functional, SS); shift +2.19 ns | `runs/005` B |
| Hold at SS, TT, FF, both modes | slack >= 0 | met; worst +0.007 ns (functional, FF, a camera input) | `runs/005` B |
| South port registers about their mean clock arrival | within 30 ps | 8.3 ps at SS (clk); 0.9 ps (cfg_clk) | `runs/005` B |
| Throughput, tile cycles x lanes | <= 1,400 | 191 x 7 = 1,337 (workload); 191 with 30-cycle gaps between tiles | `runs/005` B (bench) |
| Lanes | 5 to 8 | 7 | `runs/001` |
| Latency, segment to merged pixel | <= 7 cycles | 7 at 5, 6, 7 and 8 lanes | scatter and merge unit testbench (CI) |
| Placed WNS at SS, before the tree | >= -34 ps | -32.2 ps | layout of commit d32fdcc |
| Global-route overflow | none | 7 edges, one track each; detailed routing has no violation | layout of commit d32fdcc, open |
| SLVT share | <= 28% of cells | 6.2% of 112,014 cells | `make checks` on the layout of commit d32fdcc |
| Starting utilization | 56% | 56.0% on the frozen outline (60.8% after routing, taps and fill left out) | `make checks` |
| Outline | 1.4:1, long edge south | die 314.874 x 224.910 um (1.4000:1), frozen at RTL freeze | specification, floorplan section |
| South pins in the router's order | exact | 1,278 pins, exact; 112 west | `make checks` |
| Static IR drop per rail | <= 3% | VDD 1.67%, VSS 1.78% (estimate, abstract SRAM power) | `runs/005` B |
| Signal layers | M1 to M7 | M1 to M7 | `make checks`, sign-off routing |
| DRC | clean | passes (the deck on 148 of 736 windows; GDS against the database in full) | `runs/005` B |
| Placed cells (plan's estimate) | about 80,000 | 112,014 cells on the rows, taps, tree and hold cells included; 97,864 in synthesis | layout of commit d32fdcc |
| Power at the workload | none | 152.2 mW (estimate, abstract SRAM power) | `runs/005` B |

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
over 90%); the full-size RTL at 7 lanes, frozen; constraints for both modes;
synthesis; the frozen outline, floorplan, power grid, scan (16 chains of 1,623
to 1,624 flops, one lockup latch), clock trees, routing with no router
violation and the GDS; hold repair in both modes; the hand-off views (`make
views`); equivalence of the synthesized and the routed netlist with the RTL
in CI; the project's floorplan, scan-flush and four-state checks.
The whole sign-off run passes (`runs/005`, run B), with `signoff/pending` empty.

Open:

* Global-route overflow: 7 edges, each one track short, in a few gcells at
  the merge's select logic by the south edge and at the SRAM pin edges. Three
  changes were tried (density, M6 reserve, placer routing target; `runs/005`);
  two are kept, and with later changes it went from 35 to 7. Each of the 7
  edges is over only the router's reserve and still has free tracks; the
  tightest area, at the pin edge of the east canyon's SRAM column (x 239.4 to
  241.7 um, y 103.7 to 106.0 um), is at 118% of what detailed routing can
  fill. Detailed routing is clean.
* Four mutants survive the bench and are reasoned to be unobservable at the
  ports, without a formal proof (`runs/005`): 23 sets a depth bit in the word
  written for a hole, which push and the parent engine never read at zero
  coverage; 94 makes a split group's upper issue rewrite the lower word with
  the same data; 100 can close the pull quad's clock gate only with a single
  item in the engine and no request, which the unbroken 128-cycle read burst
  never leaves; 104 adds writes to a level-1 word only after every read of
  it. A copy of the RTL with all four applied passed all 11 bench runs. The
  mutation run passes with them (29 of 30 in all, 17 of 20 in control logic).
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
| `make ci` | the test command: bench, coverage and mutants through sign-off, unit testbenches, synthesis, equivalence, the layout to GDS, equivalence of the routed netlist, routed slack, early sign-off, own checks (about 32 minutes) |
| `make synth` | `build/synth/dhf.v` and its counts |
| `make layout` | floorplan to GDS in `build/layout/` (about 3 minutes) |
| `make checks` | floorplan and scan rules, scan flush, four-state reset run |
| `make views` | hand-off views in `build/views/`: LEF, SS and FF timing models, SPEF, netlist, GDS, SDC, pin order (`doc/integration.rst`) |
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
