Whole sign-off run on the final layout
======================================

This run took the layout of commit 3c9093c (RTL of commit 189bfd8, 97,175
synthesized cells) through every check in both modes at SS, TT and FF, with
six jobs, in 60 minutes, and wrote its figures to ``runs/signoff.csv``
(``--record``). Nothing in the sources changed while it ran.

::

    PASS  lock, size, placement, structure, design, grid, crossings, lvs, equiv,
          coverage, bench, macros, parasitics, electrical, corners, power, ir,
          rtl, routing, gatesim, mutants, clocks, sdc, goals
    FAIL  slack        hold/shift/SS -0.052 ns (36 ends), TT -0.029 (36), FF -0.020 (51)
    FAIL  drc          rule/M6.W.2: 50, rule/V7.M7.EN.1: 7 (148 of 736 windows)
    FAIL  constrained  crossings/func: no bound on the scan paths between clk and cfg_clk
    FAIL  exceptions   set_false_path at constraints/dhf_func.sdc:110 matches no path
    figures: setup_slack_ns=0.018 hold_slack_ns=-0.052 power_mw=151.47
             tile_lane_cycles=1337 synth_cells=97175 cell_area_um2=19033
             core_area_um2=68052 die_area_um2=70666

Against the first whole run (``runs/003``) the functional mode now passes at
every corner, port skew passes in shift, every scan port has a buffer, the
RTL comparison and the mutation run pass, and the setup slack is positive in
both modes.

Causes and what followed
------------------------

* Constrained and exceptions: the functional constraints cut the scan
  passage between the two clocks with false paths. Sign-off wants every
  crossing bounded, and the false path written ``-through`` the scan inputs
  matched nothing, since a scan input is the path's end, not a point on it.
  The passage is now bounded by the core period from the lockup latches and
  from ``scan_in`` into cfg_clk flops, with hold cut on the latch's own
  crossing only (commit after this run). An early sign-off run on this
  layout with the new constraints checked the rules that these two checks
  judge; this whole run was not repeated.
* Shift-mode hold: the remaining ends are the register-port crossings, the
  two reset synchronizers' first stages and ``scan_in[0]``. Their data paths
  are 45 to 75 ps long, and the two clock trees start at different ports,
  so no pessimism is removed and the 5% derates on about 340 ps of insertion
  take about 35 ps each way. The fix is to repair hold with the shift
  constraints as a second mode in the flow. Listed in ``signoff/pending``.
* DRC: the markers sit at the SRAM columns' pin edges (x about 77, 238 and
  281 um), on the macro grid's via stacks from M5 to M8. Listed in
  ``signoff/pending``; the grid has not been changed yet.

The fakeram views are typical only, so every SRAM path, the SRAM power and
the IR drop are estimates.
