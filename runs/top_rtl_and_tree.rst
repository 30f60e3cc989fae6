Top RTL, clock slew and the tile's fifth ECO (R49, R53)
=======================================================

Runs of the session after R52. Figures are at SS unless a corner is named;
"placed" is the placement stage's last report (ideal clocks), "after the
tree" the tree stage's, on placement parasitics.


1 R49 finished: the tile's ECO routed with its clock held
=========================================================

R49's scratch route was started again from its repair checkpoint and release
list (328 nets), at 10 threads. It ended with no router markers after its
fifth pass (29,837, 5,969, 629, 118, 48, 5 and 0 markers; 48 minutes), but
the scratch script then stopped on a bare ``return`` outside a procedure, so
the splice did not run. ``flow/eco_scratch.tcl`` now ends with ``exit 0``,
and ``flow/eco_route.tcl`` takes a finished scratch route again when
``ECO_ROUTED=1`` is set; the splice, fill and extraction then ran in 6
minutes:

=====================  ==========  ==========  ==========  ==========
Step                   Setup SS    Setup FF    Hold SS     Hold FF
=====================  ==========  ==========  ==========  ==========
routed R32             -75.8       +123.0      -6.8        -10.7
repaired (flow)        +0.3        +132.2      +13.2       +10.0
after the ECO          -317.7      +102.5      -31.0       -49.4
=====================  ==========  ==========  ==========  ==========

So the fifth attempt misses as the others did (R37 -286.5, R43 -268.7, R46
-299.8 ps). What was read on it:

- The scheduler's select register ``u_sched.cell_891`` is clocked at
  578.4 ps against 506.1 ps on R32, and ``clknet_0_core_clk_regs`` reads
  30.9 fF against 14.1 fF. That net was not held: its wires were already
  gone in the repair checkpoint's DEF (``12_eco_repair.def``), although none
  of its five cells changed master or place. The other 1,185 clock nets were
  held and their capacitance is within 2.5 fF of R32's.
- The worst path, ``u_sched.cell_891`` to ``g_rotator[0].u_rot.cell_39791``,
  also lost about 230 ps in its data path: two select fan-out buffers of the
  memory bank drive 48.6 and 54.6 fF (31.1 fF on R32), and the second's wire
  to ``u_mbank.cell_14399`` adds about 200 ps. Repair judged those nets on
  global-route estimates, by which they closed.

The tile's slack and electrical items stay open with R38's figures after
five attempts (``signoff/pending``). What limits them is that the ECO's
repair is judged on estimates that the routed tile does not bear out; an ECO
that only resizes cells, judged on the extracted parasitics, is the next
candidate and was not run.


2 Top RTL for the placed paths (commit 766b0d1)
===============================================

R45's placed WNS (-97.7 ps) came from two paths: the dispatcher's slot loop,
which read ``closed_mask[pointer]`` through a 64-way multiplexer, and the
snapshot valid input, which reached the ready register through the count
comparison after the count multiplexer. The dispatcher now registers the
slot's mask bit a cycle ahead (the closed mask changes only at a swap, which
comes only while the dispatcher is idle), and the accumulator writes its
ready with the transfer last (a transfer always starts a product sequence,
so ready falls after it). The top bench passes 16 of 16 with the same
figures (``signoff run --only lock,design,bench``), and the mutant draw
(``--only lock,design,bench,mutants``, 1,343 s) passes with the same six
survivors as before (``runs/mutants.rst``).


3 R53: placement
================

Synthesis of the new RTL: 44,236 cells, 8,581 flops. Placement (commit
766b0d1's flow) reached -149.2 ps placed, 21 accumulator endpoints below
-45 ps and no dispatcher or covariance-store endpoint failing (R45: dispatcher
-97.7, covariance store -93.9, Gram-Schmidt -61.8). The worst path is an
accumulator sum: four of its cells stand 6 to 40 um from the die's west edge
inside the snapshot channel, so that it crosses the channel twice through
four wire repeaters (about 200 ps of wire). About 950 cells stand in that
channel after legalization, as in R45 (971), although the placement stage
moves every cell out of the channels' soft blockages after global
placement: legalization puts them back.

R53b closed each channel to cells by a hard blockage, but for 15 um at its
spine end, before the cells moved. Legalization then failed for about 1,000
cells (port buffers, wire repeaters, accumulator cells; DPL-0036), and its
retry over 150 um had not ended after 45 minutes; it was stopped and the
blockage taken out of the flow. Its retry stays in the flow's ``legalize``.

The placed WNS target (-45 ps) stays missed; R53's -149.2 ps is worse than
R45's -97.7 ps. Since no routed top has the new RTL, commit 0d764d1 takes
it back, so that the routed top R47 and its sign-off run R50 remain the
layout of the committed RTL; commit 766b0d1 keeps the change for a placement
that keeps the accumulator out of the channel.


4 R53: clock tree
=================

The tree stage (commit 2e499df's scripts) adds three steps:

- Clock pin slew (``flow/clock_slew.tcl``): every clock net with a pin over
  65 ps at SS on the current parasitics is split by location into groups of
  at most 24 loads within 40 um, each behind a clock buffer, or, where an ICG
  drives SRAMs alone, the gate becomes ICGx5. On R53's tree: 42 nets, 88
  buffers, 11 SRAM gates (their pins read about 120 ps behind ICGx2). The
  step runs again on the global routes.
- Port branch cells near a channel (within 12 um of its soft blockage) stand
  at the driver of the net that the group hangs from: 90 cells.
- The raw resets' paths get a hold target of 220 ps without clock latency,
  so that the flow's hold repair lengthens the path to the reset
  synchronizer's first stage, which sign-off's shift mode missed by
  187.5 ps (R50).

=====================  ==========  ==========  ==========  ==========
Step                   Setup SS    Setup FF    Hold SS     Hold FF
=====================  ==========  ==========  ==========  ==========
clock tree             -259.1      +98.1       -220.5      -211.1
setup repair           -109.9      +118.1      -220.5      -211.1
hold repair            -109.9      +118.1      +25.8       -55.5
detailed placement     -109.1      +117.6      +25.8       -51.9
=====================  ==========  ==========  ==========  ==========

The registers lie at 711.3 to 953.0 ps (mean 767.9) at SS and 432.7 to
609.6 ps at FF. The 83 port register groups lie within -44.1 to +33.2 ps of
the mean at SS after balancing. The FF hold miss is the new reset target
(``u_rst.u_core_sync.cell_4/A1`` and ``cell_7/D``), which hold repair left
short by 51.9 and 45.8 ps of its 220 ps; sign-off's shift hold is read on
the routed database.

R53c ran the same tree with the builder's ``-balance_levels``; the installed
builder reports the option obsolete (CTS-0132), and the tree came out as
R53's (42 nets mended, 88 buffers, 11 gates, the same register mean). The
option is out of the flow again.


5 R53: global route
===================

The global route ended with no overflow after 24 extra iterations (17
minutes; R47 needed 12), and then read -850.9 ps of setup at SS and
-431.0 ps at FF before repair, and -631.7 ps (745 endpoints) after
``repair_design``; its setup repair made no pass in 20 minutes and was
stopped, so R53 has no global-route database. A five-pass probe of the same
tree (``-allow_congestion``, global-route parasitics) reads -295.3 ps, led by
a column reset path: ``u_rst.g_column[0].u_register.cell_2`` drives
35.8 fF through a hold cell (468.9 ps of slew), and its net to the west
strip's reset stage ``u_sbus_w.u_entry_reset.cell_2`` crosses the tile
column with repeaters only in the channels, about 190 ps a tile. The next
path is the accumulator sum of section 3. The first run of this stage
stopped with a floating-point exception in ``insert_buffer`` (the clock slew
step, with the legalizer not yet set up in that session); the stage now runs
``detailed_placement`` first.

The column reset nets run from the spine to both strips, 640 um from strip to
strip, over tiles where no cell can stand: the same nets that overflowed M7
in R45's probe. They bound the top's setup after global routing in R47
(-85.2 ps, routed) and R53; a reset stage in each channel, or a column reset
register at each strip, is the change that they call for, and it was not
made.


6 R54 and R55: the tile's ECO by sizing
=======================================

R54 is a probe on R32's extraction: ``repair_timing`` with buffering, gate
cloning, buffer removal and pin swaps left out (resizing and Vt only) took
setup from -75.8 to -9.0 ps (one endpoint, 9.4 ps in all); no SLVT cell had
to be returned to LVT. A first probe without a global route stopped in the
global router's callback (SIGSEGV in ``addDirtyNet``), so the repair keeps
its global route.

R55 (commit 3a35b39) is that repair in the flow (``eco_sizing_only`` in the
tile's settings) followed by hold repair and the held-clock routing of R49,
in which the clock nets that lost their wires in the repair take the routed
database's wiring again. Repair: setup -9.0 ps, hold +13.2 ps (SS) and
+10.0 ps (FF), 642 cells changed, 3,518 nets rerouted.
