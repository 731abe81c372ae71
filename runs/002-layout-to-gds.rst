Layout from placement to GDS
============================

These runs took the full-size netlist from the floorplan to a routed GDS, one
cause at a time. Every figure comes from the layout flow's own reports at the
slow corner (SS) with the flow's extraction, unless a line says otherwise.
The fakeram has a typical-only abstract view, so every path through an SRAM
is an estimate.

First placement
---------------

The first placement (LANES 8 netlist of 110,629 cells, before the choice of
LANES) showed two kinds of failure before any repair::

    wns max -486.42      scan_en (input port clocked by clk) -> u_reg_port.cfg_stretch_count[0]
    clk to clk  -196.19  u_pull_stream.u_engine.g_sum_general.s3_weight[0][10] -> s4_half_sum[3][0][26]

The first is the flow's own scan-enable budget reaching cfg_clk flops, a
path that exists only because the flow keeps ``scan_en`` free for hold repair
(sign-off holds it at 0 in the functional mode and times it at 5 ns in shift).
The second was a 13x13-bit product and a four-way sum in one stage of the
pull stream, about 25 cells. The pull engines were pipelined (commit
8a9470c): the products form carry-save rows over two stages and the divider
takes two quotient bits a stage. The constraints now cut the clk and cfg_clk
scan paths and leave ``scan_en`` setup to the shift mode (commits 80c2d93 and
4a4364d).

Hold buffers
------------

The first routed run inserted 20,335 hold buffers. At the fast corner 9,708
endpoints missed hold before repair, and 7,287 of them were scan inputs::

    u_push.u_eye.entry[2][118]/QN -> u_pull_stream.u_engine.divisor[4][12]/SI   -20 ps (FF)

Chains stitched by location before the clock tree shared a clock leaf on
only 37% of their links, so the 5% early and late derates on the unshared
part of a 210 ps tree exceeded a scan flop's clock-to-output. The chains are
now stitched by walking the built tree (94% of links share a leaf), and hold
repair may use the HB delay cells (commit 39eaf2c). The remaining misses are
mostly camera inputs, whose ``-min 0`` budget counts from the mean clock
arrival while their registers sit behind clock gates, about 30 ps later.

Results
-------

======================================  =========  =========  ========  ========
Run                                     20,335 HB  stitched   pull      scan_en
                                        (first)    on tree    pipelined setup
======================================  =========  =========  ========  ========
Commit of the flow                      58c7ce7    39eaf2c    8a9470c   4a4364d
Setup WNS after placement (ps)          -196       n/a        -52       -67
Setup WNS final, flow extraction (ps)   -82        -55        -34.6     0.0
Setup TNS final (ns)                    -125.7     n/a        -1.48     0.00
Hold cells inserted                     20,335     3,658      5,158     3,816
Global-route overflow (tracks)          157        44         53        88
Router violations                       0          0          0         0
Time in the flow stages (s)             125        n/a        178       123
======================================  =========  =========  ========  ========

The placement figures come before any timing repair, which the flow runs
after the clock tree and again at global routing. The first column's
placement figure is its worst clk-to-clk path. The last run's worst path
after placement is the merge's ripple-carry average::

    u_merge.near_a[236]/QN -> u_merge.g_packer.mp_pixel[243]/D   -66.78 ps

Synthesis builds that adder as a ripple chain because its estimate met the
clock with little to spare, and the flow repairs it after the tree. The final
design area is 41,015 um2 of cells and macros at 61% utilization.

Final layout
------------

Commit f0ab1b9 shortened the paths above in the RTL (the pull parent's
lookup split over two stages, the blend's parent and Booth digits
registered, the warp's divider compare a cycle late, a register before the
eye select), and commit 3c9093c balanced the cfg_clk tree and buffered the
scan ports. On the netlist of commit 189bfd8 (97,191 cells, 4.6% SLVT):

==================================  =========
Figure                              Value
==================================  =========
Setup WNS after placement (ps)      -2.0
Setup WNS / TNS final               0.0 / 0.0
Hold cells inserted                 6,693
Global-route overflow (tracks)      46
Router violations                   0
Cell and macro area (um2)           41,733
Die (um)                            314.5 x 224.7
==================================  =========

Still open
----------

* Global routing ends with 46 tracks of overflow on 46 gcell edges, all with
  free tracks on the edge, and detailed routing is clean. The target of no
  overflow is not met.
* The plan's M8 mesh over the standard-cell rows is not built (M8 runs over
  the SRAMs only), see the specification's power grid section.
