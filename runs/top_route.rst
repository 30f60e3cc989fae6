=====================================================
The top routed with the balanced tree, and its ports
=====================================================

Runs R47 (detailed routing), R50 and R51. Timing is at SS with 5% OCV and
27 ps setup uncertainty unless a corner is named; the flow's figures are its
own (placement or global-route parasitics, or its own extraction after
routing), the sign-off figures are ``signoff``'s.


1 R47: detailed routing and extraction
======================================

The global route of R47 (``runs/closure.rst``) was routed in detail at 12
threads in 59 minutes (peak 17.0 GB), with 21,316 markers after the first
pass, 206 after the third and none after the fifth; 736,722 vias. The final
stage's own extraction reads:

===========  ===========  ===========  ==========  ==========
Corner       Setup WNS    Setup TNS    Hold WNS    Hold TNS
===========  ===========  ===========  ==========  ==========
SS           -85.2 ps     -10,890 ps   +7.1 ps     0
FF           +132.0 ps    0            -16.5 ps    -18.7 ps
===========  ===========  ===========  ==========  ==========

Setup misses by unit: ``u_sbus_e`` 178 endpoints (47 under -45 ps),
``u_accum`` 85 (16), top-level 64 (12), ``u_ev_store`` 66, ``u_gs`` 22,
``u_cov_store`` 12, ``u_sbus_w`` 4, ``u_collect`` 2. The worst paths are the
column reset registers of ``u_rst`` into the strips' reset stages and the
accumulator (-85.2 and -80.3 ps), and the snapshot slot registers into the
accumulator (-80.2 ps). SLVT cells stay at 1,988 of 62,914 (3.16%). The GDS
was streamed with the routed tile's (R32). ``runs/bfw_top_route.png`` is this
database.


2 R50: sign-off on R47
======================

``signoff run signoff/bfw_top.toml -j 4 --only`` every check but bench,
coverage, mutants and drc (those three ran on the unchanged RTL at the last
landing; DRC, which took 3.5 hours in R27, was started on its own, see
section 6), with the
routed tile R32 and its views. Its checks in the order they ended:

=============  ======  ==================================================================
Check          Result  Figure or first failing item
=============  ======  ==================================================================
lock, design   PASS
size           PASS
structure      PASS    6 of 6
equiv          PASS    6 of 6
crossings      FAIL    64 crossings from ``scan_in`` straight to the tiles' ``scan_in``
                       pins unlisted in ``func``, where the SDC leaves the scan inputs'
                       setup untimed; listed as static since, and ``--only crossings``
                       then passed 9 of 9 (R50x)
placement      PASS    4 of 4
grid           PASS    7 of 7
gatesim        PASS    24 of 24
lvs            PASS    7 of 7
rtl            PASS    6 of 6
power          PASS    4 of 4
macros         PASS    11 of 11
electrical     OPEN    60 pins over the 0.32 ns slew limit at SS (33 at TT, 43 at FF),
                       worst 0.503 ns on the inputs of repair's wire repeaters
                       (``wire11751/A``)
parasitics     PASS    3 of 3
slack          OPEN    setup -85.2 ps in ``func`` at SS (345 endpoints); hold -7.4 ps
                       (TT) and -29.8 ps (FF) on ``sbus_in_valid[0]``, and in ``shift``
                       -187.5 ps (SS) on ``rst_n`` into the reset synchronizer's first
                       stage; pulse width met
corners        PASS    11 of 11
exceptions     PASS    3 of 3
clocks         OPEN    port skew 281.5 ps at SS (214 of 1,405 port registers over,
                       worst the strip corner's valid flop ``u_sbus_w.cell_1032``);
                       clock-pin slew 240.7 ps at TT against 60 ps (172 of 8,580 pins)
constrained    PASS    19 of 19
sdc            PASS    21 of 21
ir             PASS    2 of 2
=============  ======  ==================================================================

Against R27 on the old tree, the SRAM-to-MBIST hold (-263.3 ps), the scan
setup (-601.7 ps), the pulse width on the MBIST clock and the ``test_mode``
slew (2.507 ns) are gone, and sdc and gatesim pass.

The reset synchronizer's hold in ``shift`` comes from the SDC: there the raw
resets are tester inputs counted from the registers' mean arrival, while the
flow times ``func`` only, in which ``rst_n`` has no hold check, so no repair
ever sees the path. The synchronizer was also clocked 98 ps after the mean.

A session at TT on R47's own extraction lists the clock nets behind the slew
misses: the tile pins' clock buffers on the spine's axis (up to 360.7 ps on
``clk_tiles_0_2``, a BUFx12 driving a west and an east tile pin), spread leaf
nets of the accumulator's input and operand gates (240.7, 114.1 and 99.9 ps),
the MBIST clock's leaves (160.4 ps), the repeaters that ``-repair_clock_nets``
added (130 to 158 ps), and every SRAM clock behind its ICGx2 (77 to 81 ps).
The tile meets the same limit (53.6 ps, R38), where no net is this long.


3 R51: the port registers balanced in the tree stage
====================================================

The tree stage (``flow/cts.tcl``) now balances the registers on port paths
(commit 9e3a817). The port search runs before the tree, in 24 s. After the
tile pins are balanced, the port registers that lie more than 30 ps from the
mean at either corner on placement parasitics are grouped by clock net, and
each group gets a branch buffer. An early group gets delay buffers in front of
it. A late group's branch taps the tree higher up its own chain or at a clock
gate's input, with a repeater every 60 um. The tap and the number of delay
buffers are predicted from the taps' arrivals with 23 ps a buffer and 32 ps a
repeater at SS, and then corrected in measured rounds, all groups at once.

On R45's placement, 30 groups with 225 registers were outside the window:

==========================================  =======  =========  ===================  ===================
Groups                                      Groups   Registers  Before (ps, SS/FF)   After (ps, SS/FF)
==========================================  =======  =========  ===================  ===================
Early (snapshot data and first, operand)    14       161        -56.5 to +3.2        -20.7 to +17.3
Late (requests, controls, resets, valid)    16       64         -3.6 to +223.0       -14.9 to +25.3
==========================================  =======  =========  ===================  ===================

The early groups took 14 branch buffers and 11 delay buffers, the late ones
16 branch buffers, 31 delay buffers and 28 repeaters. The four valid flops at the strips' corners tap
clock gate inputs in the strips (``clknet_leaf_14_clk``, ``clknet_leaf_8_clk``)
or a net of the repair repeaters, from +73 to +223 ps before to -15 to +15 ps
after.

The stage then read setup -110.0 ps (the snapshot valid input, whose capture
registers had gained 73 ps of lateness from the old tree), and hold repair
reached +21.5 ps (SS) and +9.9 ps (FF); R45's had stopped at -30.4 ps (FF).
The repair logs count 3,248 inserted hold cells in R51 against 880 in R45,
but the databases do not bear that out: R45's tree-stage database holds
3,133 hold cells, R52's 3,193, and the box around the congestion below 18 and
14 of them among 973 and 985 cells. The global route that followed ended
with 119 overflows after 50 extra iterations (R47: none after 12), in the
snapshot registers' channel at x 9 and 124 um, y 165 um, and repair on it
made no progress in 35 minutes, so the run was stopped.

R52 (commit 364f040) starts each branch with a repeater at the tap's driver,
so that a tap net gains one input and no long wire. Every group then lies
within -20.7 to +20.5 ps on placement parasitics, the register tree spreads
over 720.1 to 943.7 ps (R45: 704.8 to 984.5 ps), setup reads -112.3 ps and
hold repair reaches +21.5 ps (SS) and +10.0 ps (FF). Its global route ended with 252
overflows after 50 extra iterations, 133 of 135 congested gcells at x 120 to
130 um, y 150 to 180 um: the mouth of the channel beside the spine, where the
snapshot registers stand, with the early groups' 25 branch and delay buffers
placed at their registers' centres. The run was stopped there. The cause of
the overflow was not shown in the session: hold cells are not it (see
above), and the clock cells and nets that the balancing adds in that box are
the first suspect. A five-pass global-route probe on the tree-stage
databases supports that only in part: R45's tree gives 1,295 congested
gcells, 4 of them in the box x 110 to 140 um, y 140 to 190 um; R52's gives
1,351, 11 in the box; and R52's with clock nets allowed on M2 to M7 in place
of M4 to M7 gives 1,353, 8 in the box. The added branch cells and their nets
do congest the channel's mouth, and lower clock layers do not clear it. The
port balancing itself holds on placement parasitics.


4 Own checks on R47
===================

The project's own checks ran on the routed top R47 with the routed tile R32:

=======================  ======  ==============================================================
Check                    Result  Figure
=======================  ======  ==============================================================
``scan_shift``           PASS    6 chains, 8,580 flops, and the 64 tile chains through the tile
                                 pins, 1,719 shifts at 10 ns
``four_state``           PASS    0 of 1,000 samples unknown, 200 cycles after each reset
``outline`` (channels)   PASS    widest channel 9.984 um against 10 um
``slvt_share``           PASS    3.16% (1,988 of 62,914 cells)
``scan_ports``           PASS    70 scan inputs and 70 outputs reach only chain heads and ends
``gated_flops``          PASS    92.61% (7,946 of 8,580 flops behind a gate)
``power_ratio``          PASS    idle 5.0% and single carrier 10.5% of 257.57 mW (TT)
``ir_total``             PASS    1.75% at 1.25 times full load (tile 0.285% from R38, top
                                 1.115% from R50)
``flat_timing``          FAIL    see below
=======================  ======  ==============================================================

Flat timing first read func setup -785.1 ps and func hold -471.3 ps, all on
ports: its session read the SDC before it marked the tree as built, so
``at_mean_arrival`` gave the ports an ideal clock edge, and every input was
launched 450 to 760 ps early. ``scripts/flat_timing.py`` now sets
``::clock_tree_built`` before the SDC on routed netlists, as the flow does.
Run again:

=====  ======  ======  ===========  =============  =========
Mode   Corner  Check   WNS (ps)     TNS (ps)       Endpoints
=====  ======  ======  ===========  =============  =========
func   SS      setup   -131.8       -46,454.1      1,245
shift  SS      setup   +5,169.1     0              0
func   FF      hold    -98.6        -29,570.7      1,447
shift  FF      hold    -142.2       -238.3         8
=====  ======  ======  ===========  =============  =========

The worst setup paths run from dispatcher registers into the tiles' link
receivers (``u_dispatch.cell_1342`` to ``u_tile_e0/u_link_rx.cell_5042``),
60 ps worse than the top reads them through the tile's view (-71.4 ps). The
worst hold paths are port inputs (``sbus_in_valid[0]`` -98.6 ps, the
precoder handshake inputs about -51 ps), where the top's own sign-off read
-29.8 ps. Flat, the registers' mean that the port budgets count from also
takes in the tiles' 78,288 registers; how much of the difference that makes
was not broken down. The shift hold misses are the reset synchronizer's
first stage again (``u_rst.u_core_sync.cell_7/D``), as in R50.


5 R49: the tile's ECO routed with its clock held
================================================

The tile's routed ECO attempts R37, R43 and R46 lost their timing because
the router's repair passes rerouted the tree's upper nets (R39 stopped in
routing). R49
(commit ba21800) repairs as before and then routes in a scratch session from
the DEF, in which every clock net that kept its wires is written as special
wiring, which the router cannot rip up, and splices the routed nets back
around the original clock wiring. Held and spliced back without routing,
9_final.def's 64,928 nets come out unchanged.

Repair on R32's extraction matched R46's: setup -75.8 to +0.3 ps, hold -10.7
to +10.0 ps (FF), 633 cells changed, 3,422 nets rerouted and 1,187 clock nets
held. The router stopped twice on DRT-1231 (``u_mbank.cell_16634/SE``, whose
net is the scan enable, and ``u_vector.cell_29590/D``), with no held clock
wire near either pin, so the regular nets on the cells within 2 um were
released (328 nets). The third start reached 29,837, 5,969 and 4,480 markers
after its first three passes (R46: 3,071 after the third), at 4 threads and
about 1.5 times R46's time a pass. The router's log stops at 70% of the
fourth pass (2,700 markers), where the process ended at about 10:28 without
an error, when the session that had started it ended. R49 has no routed
database, so its timing, markers and clock-net capacitance are not measured.


6 Not run or not finished
=========================

DRC on R47 did not finish. Its first start (``-j 2``, 07:57) had checked 137
of 429 windows by 10:20; it was restarted at ``-j 10`` (R50d) to end before
landing, but at 50 windows in 15 minutes it would not have, and it was
stopped at 11:02. R27's DRC passed on R26, which has the same floorplan, grid
and cell library but another tree and routing, so that pass does not carry
over to R47. The bench, coverage and mutants were not in R50; they ran on the
same RTL at the last landing (CI).
