=====================================================
The Vt stage's slack units, and both levels rebuilt
=====================================================

Runs R118 onwards (24 December). The records before them are in
``top_clock_eco.rst``. Every figure below names its run; the sign-off runs
are ``signoff run`` with their own ``--out``.

1. Fault
========

The Vt stage ``12_vt`` of both levels (``flow/eco_vt.tcl``) gave
``find_timing_paths -slack_max`` its targets in seconds (``12 * 1e-12``).
The command reads the value in the SDC's unit, ps, so the 12 ps setup target
and the 6 ps hold target stood at about 0 ps. Its setup guard for hold swaps
read ``get_property slack_max``, also in ps, kept only values under 1.0 and
multiplied them by 1e12, so it returned no slack for almost every cell and
the guard (setup slack at least the target plus 40 ps) never skipped one.
``eco_vt_final.tcl`` of ``14_vt`` had the first fault until commit 2216ad8.

The units were read on a two-register ASAP7 path at SS (``tests/cases/
slack_units``), with OpenSTA 3.1.0 and OpenROAD 26Q2:

.. code-block:: text

   report_units                                   time 1ps
   get_property [get_pins r2/D] slack_max         27.432764
   sta::worst_slack_cmd max                       1.5461e-11
   find_timing_paths -slack_max 60                1 path
   find_timing_paths -slack_max [expr 60*1e-12]   0 paths

2. Mend
=======

The slack searches of both Vt stages are now in ``flow/slack_paths.tcl``.
Targets go to ``find_timing_paths`` in ps, slacks read by ``get_property``
are converted with ``sta::time_ui_sta``, and every search is checked: it
stops the stage when it finds no path under a target that the worst slack is
under, or a path over the target. ``ci-own-bad`` runs the check on the
two-register case in both forms, and the old form stops with exit 1:

.. code-block:: text

   check: slack_paths: no max path found under 60.0 ps, but the worst slack is 15.46 ps

``eco_vt.tcl`` also reads the routed parasitics again after each pass's
swaps (a swap leaves them stale), undoes a hold swap that leaves its cell
under the setup target, and logs each pass and each slowed cell's setup
slack before and after (``12_vt_swaps.txt``).

The other flow scripts were searched for slack targets and slack reads
(``-slack_max``, ``slack_max``, ``worst_slack``, ``1e-12``, ``1e12``) and
read where found. ``eco_top.tcl`` converts every ``get_property`` slack with
``sta::time_ui_sta`` and compares ``sta::worst_slack_cmd`` with a floor in
seconds. ``cts.tcl``, ``branch_balance.tcl`` and ``port_registers.tcl``
compare clock arrivals, which the timer keeps in seconds, with windows
converted to seconds. ``common.tcl`` only ranks SLVT cells by their slack,
which needs no unit. ``repair_timing`` reads ``-hold_margin`` and
``-setup_margin`` in the SDC's unit (``parse_time_margin_arg`` of the
resizer's Tcl, read in OpenROAD's public source, not in the installed
binary), as ``common.tcl`` and ``eco_repair.tcl`` give them. No other fault
was found.

3. Rebuild of the tile
======================

The build folder was empty at the start of this session, so both levels were
built again from synthesis at the same commit's flow. The tile's ``9_final``
came out as R71's (setup -38.3 ps at SS, hold -7.4 ps at FF, 2,211 SLVT
cells). R118 is the old form of the Vt stage (commit 6ee7425's
``eco_vt.tcl``) run on it as a probe, outside the build; R119 is the mended
stage, built by make.

.. code-block:: text

   R118  pass 1, 78 paths under the setup target, 509 cells to SLVT, setup 1.4 ps, hold -7.4 ps
         hold pass 1, 1 paths under the hold target, 2 cells slowed, setup -1551.1 ps, hold 2.7 ps
   R119  setup pass 1: 103 paths under 12.0 ps, 660 cells to SLVT, 12 hold paths under 6.0 ps, setup 12.2 ps, hold -7.4 ps
         setup pass 2: no path under 12.0 ps, setup 12.2 ps
         hold pass 1: 10 paths under 6.0 ps, 26 cells slowed, setup 12.2 ps, hold 5.5 ps
         hold pass 2: 1 paths under 6.0 ps, 0 cells slowed, setup 12.2 ps, hold 5.5 ps

R118's "paths under the setup target" are the paths under 0 ps, and its
-1551.1 ps is the stale parasitics after the hold swaps. The cells that each
run slowed for hold, with their setup slack (ps, every pin, SS) on
``9_final`` and after the swap (R118: on its ``12_vt``, read by a probe
session; R119: after the pass, from ``12_vt_swaps.txt``):

===================================  ======  ============  ===========
Cell                                 Run     Before        After
===================================  ======  ============  ===========
``u_mbank.cell_16814``               R118    82.3          73.3
``u_vector.cell_29325``              R118    234.9         226.8
``u_mbank.cell_16814``               R119    82.3          73.1
``u_sbus.cell_680``                  R119    201.0         174.5
``input208`` (port buffer)           R119    229.8         188.1
``hold2407`` (hold buffer)           R119    211.0         188.1
===================================  ======  ============  ===========

On the tile, R118's two slowed cells had the spare that the guard asks for,
so the missing guard cost nothing there. Of R119's 26, ``u_mbank.cell_16814``
keeps the least setup slack (73.1 ps), the next 154.0 ps, one register
(``g_rotator[0].u_rot.cell_39093``) has no setup check, and none was undone. One hold path stays under 6 ps
(5.5 ps), because every cell on it is short of the 52 ps spare.

The stage's own summary, on the routed wires extracted again:

====================  ============  ============
Figure                R118 (old)    R119
====================  ============  ============
Setup WNS, SS         +1.4 ps       +12.2 ps
Hold WNS, FF          +2.7 ps       +5.5 ps
Cells to SLVT         509           660
Cells slowed, hold    2             26
Electrical swaps      3             3
SLVT share            4.2%          4.4%
====================  ============  ============

4. Tile sign-off (R120)
=======================

R120 is the tile's sign-off with ``--record`` on R119's ``12_vt`` (every
check but coverage and mutants, ``-j 4``, 1,492 s). It says SIGNOFF PARTIAL,
as R92 did, with 24 checks passing, DRC and LVS among them. Electrical stays
open on the one capacitance pin of ``signoff/pending``:

.. code-block:: text

   slack       setup/func/SS pass 0.012224 ns, u_sched.cell_891/QN to g_rotator[0].u_rot.cell_39726/D
               hold/func/FF pass 0.002387 ns, sbus_in_data[20] to u_sbus.cell_538/D
   clocks      port_skew/func/SS/clk 0.021814 ns (at most 0.04545); slew/func/TT 57.391 ps (at most 60)
   electrical  capacitance/func/SS fail 1 pins over; worst u_mbank.cell_10865/Y 23.41 fF (at most 23.04)
   ir          drop/VDD 0.31886 % (at most 0.4), drop/VSS 0.28229 %
   power       30.03 mW

Against R92 on the old form, setup goes from +1.4 to +12.2 ps and hold from
+1.3 to +2.4 ps. Sign-off's hold at FF reads 3.1 ps under the stage's own
(+5.5 ps) on an input path, which the stage's 6 ps target had been set to
cover at the top.

The tile's own checks on R119's ``12_vt`` (R121) all pass:

.. code-block:: text

   PASS scan_shift_bfw_tile 8 chains, 9786 flops (1288 shifts at 10 ns, 12_vt.v, 98 s with build 85 s and run 0 s)
   PASS four_state_bfw_tile_netlist 0/800 samples unknown (mx_ready, res_valid, res_last, sbus_out_valid, 200 cycles after each reset)
   PASS outline_bfw_tile 53.94% aspect 1.181 (9576.5 of 17755.4 um2 core, die 124.416 x 146.880 um, 60232 cells not yet placed, 58.12% routed)
   PASS slvt_share_bfw_tile 4.39% (2874 of 65400 cells SLVT, limit 28%)
   PASS scan_ports_bfw_tile 8_in_8_out_9786_flops 8 chain heads
   PASS gated_flops_bfw_tile 97.71% (9562 of 9786 flops behind a gate, limit 92%)

5. Rebuild of the top
=====================

The top's ``9_final`` came out as R75's (setup -93.5 ps at SS, hold -42.3
ps at FF, 2,085 SLVT cells). R122 is the old form of the Vt stage run on it
as a probe, R123 the mended stage built by make. R123's setup passes 2 to 6
swapped 10 to 20 cells each on paths that stayed under the target, and the
sixth found no cell left.

.. code-block:: text

   R122  pass 1, 519 paths under the setup target, 2516 cells to SLVT, setup -27.6 ps, hold -7.6 ps
         pass 2, 209 paths under the setup target, 20 cells to SLVT, setup -27.6 ps, hold -7.6 ps
         pass 3, 206 paths under the setup target, no cell left to swap
         hold pass 1, 7 paths under the hold target, 31 cells slowed, setup -3346.6 ps, hold 0.1 ps
   R123  setup pass 1: 586 paths under 12.0 ps, 2794 cells to SLVT, 35 hold paths under 6.0 ps, setup -31.1 ps, hold -7.6 ps
         setup pass 6: 390 paths under 12.0 ps, 0 cells to SLVT, 35 hold paths under 6.0 ps, setup -31.1 ps, hold -7.6 ps
         hold pass 1: 26 paths under 6.0 ps, 116 cells slowed, setup -31.1 ps, hold 2.2 ps
         hold pass 2: 2 paths under 6.0 ps, 12 cells slowed, setup -31.1 ps, hold 6.1 ps
         hold pass 3: no path under 6.0 ps, hold 6.1 ps

====================  ============  ============
Figure                R122 (old)    R123
====================  ============  ============
Setup WNS, SS         -27.6 ps      -31.1 ps
Setup TNS, SS         -1,670.8 ps   -1,706.0 ps
Hold WNS, FF          +0.1 ps       +6.1 ps
Cells to SLVT         2,536         2,847
Undone for hold       2             114
Cells slowed, hold    31            128
SLVT share            7.4%          7.9%
====================  ============  ============

R123 keeps the 6 ps hold target, and its setup passes undo the swaps on the
35 hold paths under 6 ps, where R122 undid only those under 0 ps. That
leaves setup 3.5 ps worse at ``12_vt``; the top's ECO stages after it take
setup and the port skew on from there. The cells slowed for hold kept this
much setup slack (ps, every pin, SS; R122 read by probe sessions on
``9_final`` and its ``12_vt``, R123 from ``12_vt_swaps.txt``):

===================================  ======  ============  ===========
Cell                                 Run     Before        After
===================================  ======  ============  ===========
``u_collect.cell_1040``              R122    84.7          79.7
``u_collect.cell_1038``              R122    134.5         122.8
``u_accum.cell_7977``                R123    56.3          44.2
``u_accum.cell_7896``                R123    61.3          45.2
``u_accum.cell_7926``                R123    66.2          51.2
===================================  ======  ============  ===========

These are the least of each run (31 and 128 cells). In this build R122's
slowed cells also had the spare, so the unguarded pass did no harm here;
it had done so on R80 (``electrical_and_top_route.rst``). Two of R123's
cells have no setup check, and no swap was undone for setup.

6. The top's ECO stages on the new 12_vt (R124)
===============================================

``make flow`` then built the top's ECO chain on R123's ``12_vt``, with the
ECO stages at 12 threads (commit 0e42b64). ``13_eco_repair``
(``eco_top.tcl``) brought the port registers from 518 over the 45.45 ps
window to none:

.. code-block:: text

   routed                        1414 port registers, offsets   -89.9 to    83.2 ps, 518 over 45.45 ps (means 764.6/471.1)
   late groups (7 to SLVT, ...)  1414 port registers, offsets   -34.3 to    40.2 ps, 0 over 45.45 ps (means 767.5/472.1)

It changed 96 cells, and ``13_eco`` routed their 64 nets with every other
net held, to 0 router markers; its equivalence check passed (6 of 6 items).
The stage's own reading after the route (setup -54.2 ps on ``snap_valid``,
hold -61.2 ps on ``rst_n``) is that of a session that reads the SDC before
the parasitics, so the port budgets count from a reference register chosen
on unrouted clock wires (section 3 of ``top_clock_eco.rst``). The mend
stage ``13_mend`` found 170 new corner-spacing markers against ``12_vt``, as
R105 had, routed their 315 nets again as regular wiring, and stood at two
from its second round to its fourth:

.. code-block:: text

   Corner Spacing/M5: net:u_accum.cell_4504 net:u_accum.cell_5694 at 133.6560 169.7710
   Corner Spacing/M4: net:net12162 net:u_gs.cell_5327 at 144.2750 169.5600

The second is the marker that R110 left and that sign-off R105 did not
report. ``14_vt`` (``eco_vt_final.tcl``, parasitics read before the SDC)
then slowed 112 cells for hold in two passes and needed no setup swap:

====================  ============  ============
Figure                R111 (old)    R124
====================  ============  ============
Setup WNS, SS         +8.1 ps       +12.8 ps
Hold WNS, FF          +6.0 ps       +6.0 ps
Cells slowed, hold    220           112
Cells to SLVT         38            0
SLVT share            7.4%          7.9%
====================  ============  ============

7. Top sign-off, DRC and flat timing (R125 to R127)
===================================================

R125 is the top's sign-off on R124's ``14_vt`` (every check but DRC,
coverage and mutants, ``-j 6``, 1,441 s), R126 its DRC (``--only drc``,
``-j 8``, 1,895 s, 429 of 2,145 windows) run beside it. R125 says SIGNOFF
PARTIAL with 24 checks passing, routing (0 violations, 0 shorts, 0 opens)
and LVS among them; electrical (the 31 slew pins of ``signoff/pending``) and
levels (the tile PARTIAL) stay open. R126 passes, so neither of the mend's
two markers is reported by sign-off's deck on the windows it drew.

.. code-block:: text

   slack       setup/func/SS pass 0.012823 ns, u_accum.cell_12965/QN to u_accum.cell_12652/D
               hold/func/FF pass 0.005411 ns, snap_data[104] to u_accum.cell_13023/D
   clocks      port_skew/func/SS/clk 0.035715 ns (at most 0.04545), 0 of 1405 port registers over
               port_skew/func/FF/clk 0.034805 ns, 0 of 1405 over
   electrical  slew/func/SS 31 pins over; worst wire11358/A 0.5234 ns (at most 0.32)
   ir          drop/VDD 0.88557 % (at most 2), drop/VSS 0.893 %
   power       264 mW at the TT workload
   drc         PASS, 3 of 3 items (R126)

R127 is ``scripts/flat_timing.py`` in func on the rebuilt ``12_vt`` of the
tile and ``14_vt`` of the top, one session at a time:

.. code-block:: text

   func  FF  hold   WNS       0.8 ps  TNS          0.0 ps       0 endpoints  3708884 cells  409 s  10.4 GB
   func  SS  setup  WNS      12.2 ps  TNS          0.0 ps       0 endpoints  3708884 cells  397 s  10.3 GB

The flat setup miss of R114 (-5.0 ps into ``u_tile_e1``) is gone, because
the tile's own Vt stage now leaves 12 ps at its inputs' paths. R129 ran the
shift mode on the same layouts (the port reference is the 581 registers
that no held clock gate stops, as in R117):

.. code-block:: text

   shift FF  hold   WNS       7.7 ps  TNS          0.0 ps       0 endpoints  3708884 cells  346 s  8.2 GB
   shift SS  setup  WNS    4915.9 ps  TNS          0.0 ps       0 endpoints  3708884 cells  383 s  8.2 GB

Both modes pass, so the flat timing row is removed from ``signoff/pending``. R128
ran the top's other own checks on ``14_vt``, all passing: channels 9.984 um,
SLVT 7.87% (5,001 of 63,549), 70 scan chain heads, gated flops 92.88%.

=========================  =================  =================
Figure                     Before the mend    R125 to R127
=========================  =================  =================
Top setup, sign-off SS     +8.1 ps (R112)     +12.8 ps
Top hold, sign-off FF      +5.5 ps (R112)     +5.4 ps
Port skew, SS              35.7 ps (R112)     35.7 ps
Flat func setup, SS        -5.0 ps (R114)     +12.2 ps
Flat func hold, FF         +0.8 ps (R114)     +0.8 ps
Flat shift hold, FF        +7.7 ps (R117)     +7.7 ps (R129)
Top DRC                    PASS (R113)        PASS (R126)
=========================  =================  =================

8. Scan shift and four-state simulation of the delivered top (R130, R131)
=========================================================================

Both ran at commit 7d322e5 on the databases that ``make flow`` built in R124
(the top's ``14_vt``, the tile's ``12_vt``), as ``scripts/signoff_all.sh``
runs them (``TILE_FINAL=12_vt TOP_FINAL=14_vt``):

.. code-block:: text

   PASS scan_shift_bfw_top 6 chains, 9137 flops (64 tile chains through the tile pins, 1831 shifts at 10 ns, 14_vt.v, 93 s with build 80 s and run 0 s)
   PASS four_state_bfw_top_netlist 0/1000 samples unknown (snap_ready, ev_req_ready, ev_rsp_valid, sbus_out_valid, ring_out_valid, 200 cycles after each reset)

R130 shifts a pattern through the top's six chains and, through the tile
pins, the 64 tile chains of the top's netlist; R131 simulates the top's
netlist with the eight tiles' ``12_vt`` netlists in Icarus (198 s, 16.4 GB).
Both figures equal those of the earlier build (R96, R108). With R121 on the
tile and R128 on the top, scan_shift, four_state, outline, slvt_share,
scan_ports and gated_flops have now run at both levels on the delivered
databases; the hand-off views were not made again from them.

9. Power ratios and summed drop on the delivered databases (R132, R133)
=======================================================================

Both ran at commit ea3d496 on the databases that ``make flow`` built in R119
and R124, as ``scripts/signoff_all.sh`` runs them (``TILE_FINAL=12_vt
TOP_FINAL=14_vt``, default arguments). R132 is ``scripts/power_ratio.py`` on
the tile's ``12_vt`` and the top's ``14_vt`` netlists with their SPEF (1,494 s:
build 427 s, simulation 215 s, sta 767 s). One tile, ``u_tile_w0``, runs as
its routed netlist and the other seven as RTL, scaled from their busy time,
so the figures are estimates:

.. code-block:: text

   workload          8321-14472 ns  top   18.64  u_tile_w0  29.21  tiles  240.76  cells  259.41  SRAM  3.33 mW  busy tiles 7.94
   single_carrier     857-15964 ns  top    9.13  u_tile_w0  12.44  tiles   19.12  cells   28.26  SRAM  2.11 mW  busy tiles 0.41
   idle                665-5210 ns  top    6.31  u_tile_w0   0.95  tiles    7.64  cells   13.94  SRAM  1.10 mW  busy tiles 0.00
   PASS power_ratio idle 5.4% single_carrier 10.9% (of 259.41 mW standard cells at full load, TT, bfw_tile 12_vt.v, bfw_top 14_vt.v, SPEF of bfw_tile and bfw_top, u_tile_w0 simulated as netlist and 7 tiles scaled, build 427 s, simulation 215 s, sta 767 s, 1494 s in all)

In each run 152,528 pins take their activity from the simulation and
1,951,869 do not: the latter are the seven tiles simulated as RTL, whose
power is scaled from the measured tile's.

R133 is ``scripts/ir_total.py`` on the sign-off reports of R120 (tile,
``12_vt``) and R125 (top, ``14_vt``), whose every input still had the hash
that the report records:

.. code-block:: text

   PASS ir_drop_total 1.51% against 3.0% at 1.25 times full load: 1.25 x (0.319% in the tile + 0.893% in the top's grid), from the sign-off reports

The tile's drop is R120's at its 30.03 mW (0.319% VDD, 0.282% VSS) and the
top's is R125's at 264.0 mW, each tile counted at R120's power (0.886% VDD,
0.893% VSS). Both checks pass, so no mend and no rebuild followed.

============================  =================  =================
Figure                        Earlier build      Delivered
============================  =================  =================
Idle / full load              5.3% (R97)         5.4% (R132)
Single carrier / full load    10.9% (R97)        10.9% (R132)
Full load, standard cells     259.33 mW (R97)    259.41 mW (R132)
Summed drop x 1.25            1.51% (R92, R95)   1.51% (R133)
============================  =================  =================
