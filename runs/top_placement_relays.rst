Strip relays, cells off the tiles and the rebuilt layouts (R57 to R60)
======================================================================

Runs of the session after R56. Figures are at SS unless a corner is named;
"placed" is the placement stage's last report (ideal clocks, placement
parasitics).


1 Rebuild from the committed files
==================================

The build folder of the earlier sessions was lost with its machine, so every
result below was made again from the committed files (``make``). The tile's
synthesis gave 60,232 cells with 9,786 flops, as before (R38's record), and
its placement read -0.8 ps after repair (13 SLVT cells).


2 R57: column resets through the spine channel
==============================================

The column reset nets ran from their registers in the spine to the entry
register in the south strip and the exit register in the north strip of each
column, and were routed over the tile column, where no repeater can stand
(R53, ``runs/top_rtl_and_tree.rst``, section 5). ``flow/strip_relay.tcl``
(commit ad2db16), called by the placement stage after global placement,
gives every signal net whose driver lies outside a strip and whose loads in
that strip lie beside a tile column a relay buffer in the strip, in line
with the spine channel of that column, and a tap buffer in the spine channel
level with the driver, so that tap and relays stand on one vertical line
where repeaters can stand. It found the two column reset nets
(``u_rst.g_column[0]`` and ``[1]``) and placed six ``BUFx4f`` cells, kept
from removal by ``set_dont_touch``.

R57 placed the committed RTL with the tile's placed views (the measurement
of the placed target) at -97.4 ps, as R45 (-97.7 ps): the snapshot valid
input into the accumulator and the dispatcher's slot loop, which reads the
closed mask through a 64-way multiplexer (21 endpoints below -45 ps in
``u_accum``, ``u_dispatch``, ``u_cov_store`` and ``u_gs``). Whether the
relays mend the global route is judged on the routed top below.


3 R58: the RTL of commit 766b0d1 and cells off the tiles
========================================================

R58a placed the RTL of commit 766b0d1 (the dispatcher's mask bit a cycle
ahead, the accumulator's ready written with the transfer last) with the
relays at -149.5 ps, as R53 (-149.2 ps): an accumulator adder path whose
cells ``u_accum.cell_6851``, ``cell_6858``, ``cell_6861`` and ``cell_6863``
stood 6 to 40 um from the die's west edge in the snapshot channel, 120 um
from the rest of the adder, with four wire repeaters on the path. The
placement stage moved every cell out of the channels' soft blockages (310
cells), so these were not in a channel after global placement: they lay
over the west tile, where global placement may leave cells, and
legalization put them in the nearest free rows, the channel (its largest
move was 76.6 um).

The placement stage now moves every cell over a tile as it moves those in a
channel, to the box's edge on the spine's side. R58 (commit 886e698, the
RTL of commit 766b0d1 again, whose bench passes 16 of 16 with the same
figures) moved 617 cells and placed at -9.5 ps, with 8 endpoints failing,
all in ``u_gs`` (a Gram-Schmidt operand register into its product), and no
accumulator, dispatcher or covariance-store endpoint failing. Hold at
placement, before any hold repair, reads -121.3 ps (the ring reset
synchronizer's input). The placed target of the specification (WNS
>= -45 ps with the tile's placed views) is met.

=====================  ==========  ==========  ==========  ==========
Step                   R57         R58a        R58         R45
=====================  ==========  ==========  ==========  ==========
global placement       -399.9      -636.3      -636.3      n/a
repair, LVT and RVT    -158.4      -208.5      -176.0      n/a
repair, with SLVT      -97.0       -138.2      -8.9        n/a
detailed placement     -97.4       -149.5      -9.5        -97.7
=====================  ==========  ==========  ==========  ==========

The picture ``runs/bfw_top_place.png`` is R58's placement (accumulator in
red, Gram-Schmidt unit in blue, the dispatcher in orange).


4 R60: the top laid out again, and its global route
===================================================

R60 is the committed flow of commit c052027 on the tile's routed views
(the rebuild of R32). Placement read -8.3 ps. The tree stage put the
registers at 690.1 to 923.1 ps at SS (mean 768.0) and 418.4 to 583.2 ps at
FF, split 37 clock nets and resized 11 SRAM gates, and its repair reached
-0.3 ps of setup at SS with hold +28.1 ps (SS) and -43.3 ps (FF, the raw
reset's hold target at ``u_rst.u_core_sync.cell_4/A1``, as in R53).

Global routing needed 44 extra iterations to end without overflow (R47 12,
R53 24), and its detours then read -1,539.7 ps at SS and -1,081.2 ps at FF
before repair; the repair on them started at -728.5 ps and made no pass in
minutes, so the stage was stopped. A five-pass probe of the same tree read
-77.4 ps (the accumulator's reset register's fan-out; no column reset path
among the worst, so the relays did their part) with 241 overflow, 215 of it
in one 20 x 20 um window at the mouth of the snapshot channel (x 120 to
140 um, y 160 to 180 um), on accumulator nets. The cells moved off the
tiles and out of the channels had all gone to one x at the channel's edge
(617 cells), and legalization spread them into the mouth.


5 R61: moved cells spread past the spine channel
================================================

The placement stage now moves those cells past the 5 um spine channel,
which the tiles' pins escape through, and spreads them over 10 um by how
deep they lay in the tile or channel (``evacuation_spread``). Judged by a
five-pass global route on the placed databases (no tree):

=============================  ==========  ==========  =======================
Probe on placement             Placed      5 passes    Overflow
=============================  ==========  ==========  =======================
R60 (cells at the edge)        -8.3        -26.0       201, 169 at the mouth
R61 (cells spread past it)     -12.1       -43.0       260, 258 of them one net
=============================  ==========  ==========  =======================

In R61 the mouth has no overflow; all but two of its overflow is one net,
``net9510``, that the first passes ran upright over the west tile w2 in a
gcell column without capacity, which later passes can move.

R61 is then the top laid out with this change (commit 5719bb6) on the
routed tile's views:

=====================  ==========  ==========  ==========  ==========
Step                   Setup SS    Setup FF    Hold SS     Hold FF
=====================  ==========  ==========  ==========  ==========
placed                 -12.1       n/a         n/a         n/a
clock tree             -115.7      +129.2      -173.2      -151.1
tree, after repair     -3.6        +141.0      +15.1       -43.3
global route           -93.2       +171.2      -10.1       -39.3
global route, repair   -12.7       +171.2      +12.2       -38.7
=====================  ==========  ==========  ==========  ==========

The registers lie at 730.3 to 936.8 ps at SS (mean 774.9) and 441.9 to
594.6 ps at FF. Global routing ended with no overflow after 10 extra
iterations (R47 12, R60 44). The FF hold figure is the raw reset's hold
target of 220 ps (``u_rst.u_core_sync.cell_4/A1``), short by 38.7 ps, as in
R53 and R60; every register-to-register and port hold path is met at both
corners. The worst setup paths are Gram-Schmidt and accumulator register
paths (-12.7 and -10.7 ps).

R63 measures the placed target with the committed flow: the top placed with
the tile's placed views (those of R57) reads -13.1 ps (one accumulator and
21 Gram-Schmidt endpoints failing, none below -45 ps).


6 R59 and R62: the tile's ECO by sizing, and its sign-off
=========================================================

R59 is the ECO of R55 (``runs/top_rtl_and_tree.rst``, section 6) run again
on the rebuilt tile, whose extraction equals R32's (setup -75.8 ps at SS,
hold -6.8 and -10.7 ps): repair by resizing and Vt alone reached -9.0 ps,
with hold +13.2 ps (SS) and +10.0 ps (FF), 642 cells changed and 3,518 nets
to reroute. The scratch route stopped three times on DRT-1231
(``u_mbank.cell_16634/SE``, then ``u_vector.cell_29590/D``), releasing 3,
173 and 325 nets, and its fourth attempt ended with no markers after 16
iterations (about 55 minutes at 10 threads). Its own extraction read setup
-29.6 ps (SS) and hold +11.8 ps (SS) and +9.4 ps (FF).

R62 is ``signoff run signoff/bfw_tile.toml -j 4`` on R59 (all checks, 38
minutes): 23 passed. Slack is open with setup -29.6 ps (54 endpoints, the
scheduler's select registers into the rotator, launched at 505.5 ps against
a capture at 410.8 ps) and hold met; electrical is open with 356 pins over
the slew limit (0.3876 ns at SS, vector-bank multiplexer inputs; sizing
alone does not repair slew) and one output 0.2 fF over; routing failed with
139 corner-spacing errors (M2 to M6) and DRC with 46 corner-to-corner
spacing errors (M2.S.6 5, M3.S.6 41), every one between a held clock net
and a rerouted neighbour: while the clock nets were special wiring, the
router did not keep corner spacing to them. Record failed only on the
changed slack figures.

So the sixth routed ECO is better in timing and worse in layout than the
routed tile, and the routed tile (clean in DRC and LVS) stays the delivered
one. The tile's slack and electrical items stay open; what limits the ECO
now is the clock skew between the scheduler and the rotator (95 ps) and the
router's spacing to held clock wiring.


7 R61 routed, and its sign-off run R64
======================================

R61's detailed route (12 threads) ended with no markers; its own extraction
read setup -72.9 ps at SS, on the dispatcher's link registers into the south
tiles (``u_dispatch.cell_1309``, clocked at 905.9 ps, 131 ps after the
registers' mean, into ``u_tile_e0/mx_last`` through about 450 ps of
repeated wire), and hold +6.5 ps at SS; at FF only the raw reset's own hold
target missed (-44.7 ps). The first sign-off attempt stopped in the
gate-level build: four nets of the strip relays bore the names of other
relay buffers (``insert_buffer`` appends a number to the net name that it is
given), which Verilog does not allow; the final stage now renames such nets
(commit 8142a65), and R61's final stage was run again with it.

R64 is ``signoff run signoff/bfw_top.toml -j 13 --only`` every check but
coverage, mutants and drc, on R61 with the routed tile's views. It was
stopped after 56 minutes, once R61 was known to be no layout of the RTL, to
free the cores for R66, so clocks, routing, sdc, constrained, exceptions,
levels, goals and record have no verdict (macros passed, 11 of 11):

=============  ======  ==================================================================
Check          Result  Figure or first failing item
=============  ======  ==================================================================
bench          PASS    16 of 16
crossings      PASS    9 of 9
equiv          FAIL    203 of 8,592 registers' next states differ from the synthesised
                       netlist (``u_accum.cell_12608`` and others)
gatesim        FAIL    15 of 24: the final netlist fails the workload, stalls, resets,
                       ring and MBIST benches
power, ir      ERROR   the workload bench fails on the final netlist
rtl            FAIL    314 registers' next states differ from the RTL
lvs            PASS    7 of 7
slack          OPEN    setup -72.9 ps at SS (190 endpoints); hold -7.9 ps at FF on
                       ``snap_data[48]`` (6 endpoints); the shift mode's reset
                       synchronizer, -187.5 ps in R50, now meets hold
electrical     OPEN    69 pins over 0.32 ns at SS, worst 0.536 ns at a wire repeater's
                       input (``wire9968/A``)
=============  ======  ==================================================================

The equivalence failure is the flow's: the tree stage's port register
balancing offered every group the clock gates' inputs as taps, and moved
groups of the accumulator's input registers, which hang behind the
``u_accum.input_clock`` gate, onto a leaf of the ungated clock
(``clknet_leaf_15_clk``). Of the 25 groups (234 registers) that were
re-hung on gate inputs, those behind the accumulator's input gate and one
behind a Gram-Schmidt gate lost their gating and loaded on every edge; the
rest hung on the ungated register branch before and lost nothing. This balancing entered the flow with
R51 and R52, whose layouts never reached sign-off. Commit f77a4d9 gives a
group behind a gate only the taps below its gate. R61 is therefore no
layout of the RTL, and the top is laid out again from the tree with the
correction (R66).


8 R66: the top from the corrected tree
======================================

R66 runs the tree stage of commit f77a4d9 and the later stages on R61's
placement. Every accumulator group behind ``u_accum.input_clock`` now takes
a tap below its gate (``u_accum.input_clock`` or
``clknet_0_u_accum.input_clock``), and only groups of the ungated register
branch take a gate's input.

=====================  ==========  ==========  ==========  ==========
Step                   Setup SS    Setup FF    Hold SS     Hold FF
=====================  ==========  ==========  ==========  ==========
clock tree             -115.7      +129.2      -173.2      -151.1
tree, after repair     -1.1        +140.5      +12.8       -43.3
global route           -125.8      +138.3      -21.4       -42.1
global route, repair   -7.6        +142.9      +19.7       -39.5
=====================  ==========  ==========  ==========  ==========

Global routing ended with no overflow; the FF hold figures are the raw
reset's own target again. Detailed routing changes no netlist, so the
global-route database, with the final stage's renaming of the four relay
nets applied to a copy, was given to sign-off's equivalence check alone
(``--only equiv``, through a configuration that differs from
``signoff/bfw_top.toml`` only in that database; not committed): PASS, 6 of
6, every register's next state equal to the synthesised netlist's, with
``scan_en`` and ``test_mode`` at 0; and ``--only rtl,gatesim`` on the same
database passed gatesim, 24 of 24 (the benches that failed on R61 among
them), and rtl, 6 of 6. Detailed routing was started at the end
of the session; its result and the full sign-off of R66 are not part of
this record.

The flow and early groups of continuous integration (``make ci-flow
ci-early ci-own-bad``) passed in a fresh clone of commit 63201b4 with an
empty build folder; the function groups (bench, mutants, coverage) were not
run again in this session.
