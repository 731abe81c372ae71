First whole sign-off run
========================

The first run of every sign-off check took the routed layout of commit
4a4364d (95,511 synthesized cells, LANES 7) in both modes at SS, TT and FF.
It ran for 70 minutes with four jobs. The RTL moved on while it ran (commit
f0ab1b9 shortened the placed critical paths), so its ``rtl`` result compares
a netlist with newer RTL and says nothing about the design; the other checks
read the layout and the sources of their own start.

::

    PASS  size, placement, structure, design, grid, crossings, lvs, equiv,
          coverage, parasitics, corners, power, macros, bench, ir, routing,
          gatesim, exceptions, constrained, sdc, goals
    FAIL  mutants      baseline failed on the RTL as the netlist reader wrote it
    FAIL  rtl          3048 registers differ (the RTL changed during the run)
    FAIL  drc          rule/M6.W.2: 54, rule/V7.M7.EN.1: 7 (148 of 736 windows)
    FAIL  slack        setup/func/SS -0.678 ns, hold/func/SS -0.238 ns, hold/shift/SS -0.223 ns
    FAIL  clocks       port_skew/shift/SS/scan_clk 0.254 ns (at most 0.25)
    FAIL  electrical   port_buffers: scan_in[0] meets logic with no buffer
    ERROR record       runs/signoff.csv has no row yet
    figures: power_mw=150.35 synth_cells=95511 core_area_um2=67352 cell_area_um2=18316

Causes and fixes
----------------

* Functional slack: each miss was a scan path between the two clocks
  (``scan_in[0]`` into chain 0's cfg_clk flops, the lockup latch into the next
  clk flop), timed as if synchronous. The functional constraints now cut the
  passage, which shift times on its one tester clock (commit 7b28953).
* Shift hold and port skew: in shift one tester clock drives both ports, but
  the cfg_clk tree had 84 ps of insertion against 337 ps on clk, so cfg_clk
  flops launched about 250 ps early into clk flops and the register-port
  outputs. The flow now delays the cfg_clk root to clk's mean insertion
  (commit 3c9093c). A sign-off slack run on that layout gave, in ns::

      func   setup SS/TT/FF  +0.018 / +0.136 / +0.187   hold +0.024 / +0.013 / +0.008
      shift  setup SS/TT/FF  +2.17  / +2.26  / +2.30    hold -0.052 / -0.029 / -0.020

  The 36 shift-mode hold ends left (-52 ps worst at SS) are crossings whose
  data paths are 45 to 75 ps long. The two trees start at different ports and
  share no clock path, so the 5% derates on about 340 ps of insertion take
  about 35 ps each way, which no tree balance can cover. The flow repairs
  hold in the functional mode only; repairing the shift mode too is the next
  step.
* Electrical: the stitch joined ``scan_in`` ports straight to a flop. Every
  scan port now has a buffer at the west edge (commit 3c9093c).
* Mutants: three bench runs failed with no mutant on. The table write's
  variable-base part-select reached the mutation run's simulator as a
  part-select with a negative base, which it reads as a right shift, so
  every table write stored 0 there. The RTL now writes by constant slices
  (commit 189bfd8), and the mutation run passes: 26 of 30 and 16 of 20 in
  control logic, with eight survivors noted for better tests.
* DRC: both rules fire at the SRAM columns' pin edges (x about 76 and 279
  um), where the macro grid's via stacks from M5 to M8 leave M6 landing
  shapes taller than M6's 640 nm maximum width and V7 cuts without M7
  enclosure on two sides. The grid has not been changed yet.

Not run here: a fresh whole run on the final layout is recorded in the run
table once it has finished; figures that rest on the fakeram (SRAM paths,
SRAM power, IR drop) are estimates.
