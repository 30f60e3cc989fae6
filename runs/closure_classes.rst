==========================================================
Closure by class: tile tree, parasitics, links, sign-off
==========================================================

The runs of this record (R67 to R70) work through the classes of the
closure issue, each at its cause. The tile is rebuilt from its placement with
a balanced tree, margins on slew, a fitted global-route estimate and an input
budget for the top's port skew. The top gains a link stage per tile row. The
routed top R66 of the earlier RTL gets its first full sign-off run.

1 Sign-off of the routed top R66 (R67)
=======================================

R66 (the corrected tree of the last session, RTL of commit c4cb8a2) was
routed with 12 threads to no router markers, and its final stage read setup
-76.2 ps and hold -46.3 ps (SS, the flow's own reset target) on its own
extraction. R67 ran every sign-off check on it but coverage, mutants and DRC
(DRC ran on its own, section 11), from a checkout of commit 17fb955, whose
RTL, benches, constraints and sign-off files equal those of c4cb8a2, with the
routed tile R32's views. The lines below are the tool's own.

::

   PASS  bench        16 of 16 items passed, 88 s
   FAIL  equiv        6 of 7 items passed, 192 s
           fail pending/*: nothing fails under the pending row bfw_top:equiv: remove the row
   FAIL  gatesim      24 of 25 items passed, 878 s
   OPEN  electrical   7 of 13 items passed, 1748 s
   OPEN  slack        31 of 36 items passed, 1751 s
           fail setup/func/SS: -0.076192 ns (at least 0), u_dispatch.cell_1304/QN to u_tile_e0/mx_data[59]; 126 of 21913 endpoints miss
           fail hold/func/FF: -0.008732 ns (at least 0), u_accum.cell_12815/QN to u_accum.cell_12825/D; 16 of 21807 endpoints miss
   FAIL  power        4 of 5 items passed, 2002 s
   FAIL  rtl          6 of 7 items passed, 2074 s
   OPEN  clocks       13 of 16 items passed, 3839 s
           fail port_skew/func/SS/clk: 0.099877 ns (at most 0.04545), u_accum.cell_12667/CLK at 0.8624, mean 0.7625; 452 of 1405 port registers over
   PASS  lvs          7 of 7 items passed, 3916 s
   FAIL  ir           2 of 3 items passed, 4749 s
   SIGNOFF FAIL bfw_top (not signed off): 16 passed; failed: gatesim, equiv, rtl, power, ir, record; open: slack, clocks, electrical, levels

Equivalence, rtl, the gate-level benches, power and IR fail only because
their pending rows found nothing to cover, so the corrected tree keeps every
gate on the routed top, and the rows were removed. The lock check read N/A
in that checkout, which has no lock beside it. The record check fails since
the committed figures are R50's. The table below sets R67 against R64 on R61.

==============================  ======================  ===========================
Item                            R64 on R61              R67 on R66
==============================  ======================  ===========================
Setup, func, SS                 -72.9 ps (190 ends)     -76.2 ps (126 ends)
Hold, FF                        -7.9 ps (snap_data)     -8.7 ps (inside u_accum)
Equivalence, rtl, gatesim       fail (a gate removed)   pass
Port skew, SS                   not reached             99.9 ps (R50: 281.5 ps)
Clock-pin slew, TT              not reached             met (R50: 240.7 ps)
Slew over 0.32 ns, SS           69 pins                 94 pins (0.537 ns)
==============================  ======================  ===========================

The flat timing of R66 with R32 (``scripts/flat_timing.py``, 3,824 s) reads
func setup -107.5 ps on the same link paths, func hold -52.4 ps at the top's
input ports and shift hold -9.0 ps, against -131.8, -98.6 and -142.2 ps on
R47.

2 Tile select registers and the tree (R68)
==========================================

The worst tile paths of R62 and R65 run from the scheduler's select
registers into the rotator, launched about 95 ps after the capture. The
cause is the tree builder's latency balancing, which put five delay buffers
(``delaybuf_0_clk`` to ``delaybuf_4_clk``, 125 ps at SS) ahead of the
ungated registers that the scheduler sits in, and none ahead of the rotator
and CORDIC gates. On R32's extraction the rotator's 2,318 registers sat at
473 ps on average and the scheduler's group at 507 ps::

   CTS-0033 Balancing latency for clock clk
   CTS-0036  inserted 25 delay buffers

``flow/branch_balance.tcl`` now measures every leaf gate's registers after the
tree against the register mean at SS and adds a clock buffer at an early
gate's output or removes one of the tree builder's delay buffers that serve a
late group alone, in rounds, within a window of 12 ps. On R32's own tree it
removed three buffers and moved the worst setup before repair from -56.8 to
-33.4 ps. R68's tree, judged with the same figures, is set against R32's in
the table below.

==================================  =========  =========
Tree stage, SS                      R32        R68
==================================  =========  =========
Worst setup before repair           -56.8 ps   -33.4 ps
Rotator gate's group from the mean  -4.7 ps    -0.3 ps
Scheduler's group from the mean     +12.6 ps   -5.1 ps
After repair and legalization       -1.1 ps    -16.4 ps
==================================  =========  =========

R68 took four trees. The first balanced the ungated registers, which also
take the link inputs, to the mean at SS, where they stood 36 ps late at FF,
and hold repair for the inputs' launch skew (section 5) put up to eight BUFx2
on ``mx_data`` paths, which then missed setup by 130 ps after legalization.
The ungated group and the sample bus's gate now aim 30 ps ahead of the mean
(``branch_targets``). The second tree still missed by 105 ps, because the
port budgets' reference register, chosen by the SDC before the balance, had
moved with its branch to 55 ps ahead of the FF mean, so the SDC is read again
after the balance. The third missed by 81 ps: hold repair still took BUFx2
chains, and legalization near the interface pins spread them. The tile now
repairs hold with the delay cells the top uses and leaves 30 ps of setup for
legalization (``hold_cells``, ``hold_setup_margin``). The fourth tree is the
one in the table, with six link inputs at -16.4 ps after legalization and
hold at FF -28.0 ps on the link inputs.

R68 was routed with 10 threads to no router markers. The flow's own
extraction is set against R32's in the table below. The rotator's worst path,
R32's worst, improved by 32 ps, and the worst tile paths are now scan inputs
into scan flops (which the functional mode's case analysis may leave out in
sign-off) and the link inputs of section 5.

=================================  ===================  ===================
Final stage, own extraction        R32                  R68
=================================  ===================  ===================
Setup, SS                          -75.8 ps, -4.56 ns   -80.4 ps, -2.79 ns
Worst endpoint                     rotator              ``scan_in[4]`` into ``u_mbank``
Rotator's worst                    -75.8 ps             -43.4 ps (88 ends)
Link inputs (``u_link_rx``)        met                  -63.3 ps (34 ends)
Hold, SS / FF                      -6.8 / -10.7 ps      -8.0 / -34.6 ps
Cells                              65,240               65,253
=================================  ===================  ===================

R70 is R68's sign-off run (every check but coverage and mutants, whose RTL
did not change)::

   FAIL  clocks       6 of 10 items passed, 1744 s
           fail port_skew/func/SS/clk: 0.062252 ns (at most 0.04545), u_sbus.cell_774/CLK at 0.3903, mean 0.4526; 1 of 481 port registers over
           fail slew/func/TT: 63.323 ps (at most 60), u_sbus.cell_774/CLK; 1 of 9786 pins over
   OPEN  slack        26 of 30 items passed, 576 s
           fail setup/func/SS: -0.14951 ns (at least 0), scan_in[4] to u_mbank.cell_17068/SI; 422 of 19672 endpoints miss, by 13.88 ns in all
           fail hold/func/FF: -0.000705 ns (at least 0), mx_valid to u_link_rx.cell_5007/D; 2 of 19672 endpoints miss
   OPEN  electrical   5 of 13 items passed, 560 s
           fail slew/func/SS: 42 pins over; worst u_link_rx.cell_4120/A1 0.3531 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 1836 s
   SIGNOFF FAIL bfw_tile (not signed off): 22 passed; failed: clocks, record; open: slack, electrical

The table below sets R70 against R65 on R32.

=============================  ======================  ======================
Item                           R65 on R32              R70 on R68
=============================  ======================  ======================
Setup, SS                      -75.8 ps, 153 ends      -149.5 ps, 422 ends
Worst setup path               rotator                 scan input into SI
Hold, FF                       -12.3 ps, 21 ends       -0.7 ps, 2 ends
Slew over 0.32 ns, SS          361 pins                42 pins
Port skew, clock-pin slew      40.3 ps, 53.6 ps        62.3 ps, 63.3 ps (one)
Power, drop (VSS)              30.06 mW, 0.285%        29.93 mW, 0.380%
Routed utilization             57.90%                  58.21%
=============================  ======================  ======================

The skew fix of this section and the slew margins did what they aimed at,
and the input budget of section 5 met the tile's input hold, but it made the
scan inputs' paths into scan-in pins long enough to miss setup in the
functional mode, where sign-off still times them, and the early target of
the input registers' branch left the sample bus's valid flop, on a branch
without a leaf buffer, 62 ps ahead of the mean. R68 is therefore no better
tile than R32 by sign-off's verdict. The flow at this commit builds R68.

3 Parasitics of the flow
========================

The correlation of the placement and global-route estimates with the
extraction is in ``rc_correlation.rst``. The kit's layer values match the
extraction per micron, but the global route's estimate read the worst 20
paths of R32 71 ps better than the extraction, and the placement estimate
missed most of the select nets' wire delay. The global-route stage now scales
the slow corner's resistance by 1.5 (``grt_resistance_scale``), at both
levels. On R68 the global route then read -103.7 ps before repair, where R32
read -61.1 ps with the kit's values. After repair it read -87.8 ps against
-80.4 ps extracted, but the scale does not fit every path alike. The link
inputs read 24 ps worse at global route than extracted (-87.8 against
-63.3 ps), and the rotator's paths 37 ps better (-5.9 against -43.4 ps), so a
single factor on resistance does not make the estimate predict sign-off, and
this finding stays open.

4 Slew and capacitance
======================

``repair_design`` now runs with a 15% slew and a 10% capacitance margin after
the tree and at global route (``design_margins``), at both levels. With the margins,
R68's tree stage found 69 slew violations and inserted 86 buffers on 40 nets
(29 cells resized), and its global route found 87 and inserted 125 buffers on
87 nets.

5 Tile input hold
=================

The tile's inputs now have a minimum input delay of -45.45 ps, 5% of the
period, since the top holds its port registers within that much of its mean
and the tile's mean is balanced to it. With 0, the flat timing of R32 and
R47 read -98.6 ps at ``sbus_in_valid[0]``. The budget is the cause of R68's
hold repair on the link inputs (section 2). At global route R68 read setup
-87.8 ps and hold -39.6 ps (FF) on the same ``u_link_rx`` registers, fed by
``mx_valid``, whose fan-out of more than 130 registers leaves no window
between the tile's 500 ps input budget and the launch skew. With the link
stages of section 6 the top drives these pins from a register beside the
tile, so the next step is a smaller maximum budget for the link inputs, with
the interface document.

6 Link stages at the top (R69)
==============================

The top's setup misses (R64, R67) are the dispatcher's link registers into
the south tiles through about 450 ps of spine wire, ahead of the tiles' 500 ps
input budget. The RTL now has one link stage per tile row (``bfw_link_stage``,
``u_link_row0`` to ``u_link_row3``), with the bus behind a clock gate that
opens only for the row's words, the row's two valids and the two tiles'
``mx_ready`` on the way back. The hand-off grows from 4 to 6 cycles, the
tile's period to 2,255 cycles and the engine interval to 281.9 (the top
bench still reads 282). The change, its review (design review, rows L1 to
L1.8) and the bench's new link checks (16 of 16, six faulty stages caught)
are in commits 53f7ab4, bba8e57 and a958d97.

A region for each stage in global placement diverged (``GPL-0304``), so
``place.tcl`` spreads each stage's 284 cells over a 30 um box in the spine
at its row's link pins after global placement, narrowed by the covariance
SRAM columns and pushed north of the eigenvector SRAMs. R69 ran on R32's
tile views from its own build folder, with the top's new slew margins and
global-route scale. Its global route ended with no overflow, and after
repair no link stage, dispatcher or tile pin is among the failing endpoints,
which are in the accumulator (-99.2 ps, 72 endpoints), the two sample-bus
strips (-60.1 and -59.0 ps), the Gram-Schmidt unit (-43.6 ps, 680
endpoints) and the two stores, as the flow's unit table shows::

   unit                                failing   below -45 ps   worst (ps)
   u_accum                                  72             27        -99.2
   u_sbus_e                                186             52        -60.1
   u_sbus_w                                104             19        -59.0
   u_gs                                    680              0        -43.6

These figures rest on the slow corner's resistance scaled by 1.5, a factor
fitted on the tile and not on the top; R66 read -7.6 ps at the same stage
with the kit's values and -76.2 ps extracted. R69 was not routed in this
session, since the tile's route took the cores, and it was built on R32's
tile views, not on the tile of R68.

==================================  =====================  ======================
Stage, SS                           R63 or R66, no stage   R69, link stages
==================================  =====================  ======================
Placement, after repair             -13.1 ps (R63)         -4.8 ps
Tree, after legalization            -1.1 ps (R66)          -34.1 ps (west strip)
Global route, after repair          -7.6 ps (R66)          -99.2 ps (u_accum)
==================================  =====================  ======================

7 Equivalence after the clock stages
====================================

``make`` now runs sign-off's equivalence check on the databases of the tree
and global-route stages before the next stage starts (``stage_equiv.rst``).
It passed on every R68 tree and global route (5 of 5, 63 to 90 s).

8 The tile's view against flat timing
=====================================

On R66 with R32, the top's sign-off reads the worst link path through the
tile's view at -76.2 ps and the flat timing at -107.5 ps. In the flat run the
capturing ``u_link_rx`` register of ``u_tile_e0`` is clocked about 90 ps
ahead of what the view's setup arc implies for the tile's mean insertion.
The cause was not traced further in this session, and the 10 ps agreement of
the finding is not met.

9 Rebuilds and CI
=================

Stages now rebuild by content (``make_keys.rst``), and CI runs its groups
side by side (``ci_timing.rst``, about 20 minutes estimated, not yet timed
as a whole). A change to a level's settings file still changes every stage's
key, so R68's trees were started with ``make -o`` on the unchanged stages,
whose outputs were then touched.

10 Tile utilization
===================

The outline check now judges the frozen scan netlist (53.94%, 54% within a
point) and reports the routed figure beside it. R32's 3.97 points of growth
from the scan netlist to the routed tile, counted by instance name, are given
in the table below.

==============================  =======  ========  ======
Added by                        Cells    um2       Points
==============================  =======  ========  ======
Clock tree (720 dummy loads)    1,818    312.1     1.76
Repair buffers                  1,780    270.0     1.52
Hold buffers                    1,415    103.4     0.58
Resizing                        540      18.6      0.10
==============================  =======  ========  ======

11 Top DRC
==========

Sign-off's DRC on R66's GDS (with R32's tile GDS) ran on its own at 4 jobs
beside the other runs (10,764 s), and passes. Its only failing item is the
stale pending row::

   FAIL  drc          3 of 4 items passed, 10764 s
           fail pending/*: nothing fails under the pending row bfw_top:drc: remove the row
           note: the deck ran on 429 of the die's 2145 windows; --seed draws others
           note: 413339 markers lie in 20 rules that stock blocks break too, and are not judged

The row was removed. The deck sampled a fifth of the die's windows, as every
run of it does.

12 Not done
===========

The top's clock tree was not rebuilt from the floorplan (finding 6), the
tile's select registers keep their RTL (the tree fix of section 2 stands in
for a copy per slice), no ECO ran on a routed database, and ``make signoff``
was not run from a clean checkout.
