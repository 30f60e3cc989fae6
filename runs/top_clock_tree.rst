=========================================================
The top's first sign-off run and its clock tree rebuilt
=========================================================

Runs R27 to R35 and the tile runs R31 and R32 of the same session. Timing is
at SS with 5% OCV and 27 ps setup uncertainty unless a corner is named; the
flow's figures are its own (placement or global-route parasitics), the
sign-off figures are ``signoff``'s.


1 R27: the first full sign-off run of the top
=============================================

``signoff run signoff/bfw_top.toml --record`` on the routed top of R26 with the
routed tile of R19 (a copy of both build folders, so that the flow could go on
in the main one), commit 6f8c908, ``-j 5``. The checks in the order they ended:

=============  ======  ==================================================================
Check          Result  Figure or first failing item
=============  ======  ==================================================================
lock, design   PASS
size           PASS
structure      PASS    6 of 6
equiv          PASS    6 of 6
bench          PASS    16 of 16
crossings      FAIL    386 crossings between ``clk`` and ``ring_clk`` with no entry
coverage       PASS    57 of 57
grid           PASS    7 of 7
gatesim        FAIL    22 of 24: ``ring_mbist`` with ``+sram_fault=6`` read
                       ``MBIST_RESULT`` 0 for 40h, on the synthesized and on the final
                       netlist
parasitics     PASS
electrical     FAIL    slew 2.507 ns at SS on ``u_rst.u_core_sync.cell_3/B``
                       (``test_mode``, unbuffered from the west edge), 105 pins over
slack          FAIL    setup -601.7 ps (``scan_in[64]`` to a sample-bus strip flop's SI),
                       output setup -394.6 ps (tile ``scan_out`` to ``scan_out[39]``),
                       hold -263.3 ps (SRAM ``rd_out`` to MBIST), pulse width -96.6 ps
                       (``u_mbist.cell_2339/CLK``)
corners        PASS    11 of 11
placement      PASS
lvs            PASS    7 of 7
rtl            PASS    6 of 6
mutants        PASS    2 of 2
power          PASS    4 of 4
exceptions     PASS    3 of 3
clocks         FAIL    port skew 182.8 ps at SS against 45.45 ps (691 of 1,410 port
                       registers over); clock slew 407 ps at TT on ``u_mbist.cell_2339/CLK``
constrained    PASS    19 of 19
sdc            FAIL    ``scan_in[69]`` and ``scan_out[69]`` had 2.0 ns in ``func``, where
                       other ports need half the period (2.5 ns of ``ring_clk``)
macros         PASS    11 of 11
ir             PASS    2 of 2, on the M9 bump shapes
routing        PASS    6 of 6
drc            PASS    3 of 3, 12,589 s
levels         FAIL    the tile's own report (R19) says FAIL
goals          PASS    2 of 2
faults         N/A     no fault is listed
record         N/A     23 figures written to ``runs/signoff.csv``
=============  ======  ==================================================================

The verdict was ``SIGNOFF FAIL bfw_top``: 22 passed; gatesim, crossings,
slack, clocks, electrical, sdc and levels failed. The run took about 3 h 30
min, set by DRC (12,589 s). Its figures: 44,208
cells in synthesis, 9,297.9 um\ :sup:`2` of cells in a 210,930 um\ :sup:`2`
core, 1,132,200 um of wire, 263.14 mW at the workload, setup -601.7 ps and
hold -263.3 ps.

What followed from each failure:

* crossings: the four handshakes of ``u_cdc`` (requests, acknowledges), the
  status levels into ``u_cdc.u_status_sync`` and the held words (configuration
  copy, SRAM access word, read word) are listed in ``signoff/bfw_top.toml`` by
  scheme. ``signoff run --only crossings`` on the same database then passed 8 of
  8 (commit 1a81e80).
* gatesim: the SRAM model found its instance by the end of its path, which the
  flat netlist writes as an escaped name that the flattening also prefixes
  (``\u_u_cov_store.g_sram[6].u_sram.u_macro``), so no SRAM carried the fault.
  The model now compares the path without backslashes and spaces. The first
  version read ``%m`` inside a block that declared a variable, which named the
  block too (``...u_macro.unnamedblk1``) and failed the RTL bench; it reads it
  at module level now (commit 8acf1ef). The RTL run passes again (Verilator,
  the sign-off build command).
* electrical: ``test_mode`` is held by case analysis, so neither
  ``buffer_ports`` nor ``repair_design`` touched its net. Global routing now
  lifts its case for ``repair_design`` (``flow/global_route.tcl``).
* slack, scan ports: the scan ports carry data in ``shift`` only. The func
  constraints now leave their setup out, with hold kept, and
  ``scripts/scan_ports.py`` checks the netlist facts that this rests on (each
  ``scan_in`` reaches only SI and tile ``scan_in`` pins, each ``scan_out`` comes
  from a chain's last flop or a tile's ``scan_out``, every SE comes from
  ``scan_en``): PASS on the routed tile (8 in, 8 out, 9,786 flops) and top (70
  in, 70 out, 8,580 flops), FAIL on ``tests/cases/checks/scan_ports_bad.v``.
* sdc: the ``ring_clk`` chain's ports have their own group with half the
  ``ring_clk`` period in ``func``.

Checks run alone afterwards: ``--only crossings`` on R26, 8 of 8;
``--only gatesim`` on R26 with the mended model, 24 of 24 (474 s);
``--only bench``, 16 of 16; ``--early`` on the top's synthesized netlist with
the new constraints, sdc 21 of 21, exceptions 3 of 3, constrained 19 of 19.
``scripts/scan_shift.py bfw_top`` on R26 flushed its 6 chains and the 64 tile
chains through the tile pins (8,580 top flops).
* slack (hold), clocks: the tree, below.


2 Why the tree spread
=====================

A probe of R22's tree (``6_cts_gates.txt`` is now written by every tree run)
showed the clock gates' CLK pins arriving from 447 to 981 ps. The tree
builder had put the tile pins, with their 405 ps of insertion from the views,
on its macro tree, and then delayed the register branches behind them by
chains of up to 16 ``delaybuf`` cells, unevenly: the MBIST flops came at
1,102 ps, the SRAM wrapper gate of ``g_sram[5]`` at 570 ps, and our own
buffers in front of the tile pins then pushed the tiles later again. The SRAM
to MBIST hold of -263 ps is that SRAM gate against those flops.


3 The tree as built now (``flow/cts.tcl``)
==========================================

* The tile clock pins leave the net before the tree, as the SRAM pins did.
* The tree builder builds the registers' and gates' tree alone.
* The tile pins join the root net through a binary tree of ``BUFx12`` on the
  spine's axis, from the pins upwards: one buffer for each pair of pins at
  the same height (a west and an east tile), one for each pair of those, and
  a root. A second run of the tree builder for them stopped three ways: with
  EST-0104 once parasitics had been estimated (R28), CTS-0056 on the net name
  that ``insert_buffer`` had numbered, and CTS-0065 in its characterization.
* Every branch of the root net but the tiles' is delayed by one chain at the
  root, a buffer at a time, until the tiles' registers (pin plus insertion)
  meet the registers' mean within 12 ps. In R29 the chain went in front of
  ``clkbuf_0_clk`` alone, which is the builder's tree of gates: its separate
  tree of ungated registers (``clk_regs``) stayed 250 ps early, and hold read
  -231 ps with a TNS of -440 ns.

R30 onwards: register mean 605.3 ps before the chain, tile pins 397 to 419
ps, nine root buffers, register mean 816.7 ps, tile target 411.9 ps. The
registers spread over 761 to 909 ps at SS and 485 to 584 ps at FF, against
824 to 1,074 and 536 to 685 in R22.


4 Hold at the ports
===================

Before repair the tree left 1,693 endpoints under hold at FF. By startpoint,
from the tree checkpoint (``6_cts_tree.odb``): 512 ``sbus_in_data`` ports,
514 tile ``sbus_out`` pins into the north strip, 192 ``snap_data`` ports,
and about 470 register paths inside the spine. A port's hold counts from the
register nearest the mean (765.5 ps late-derated early at SS) with 0 ps of
minimum delay, against its capture flop late-derated (891.5 ps for
``u_accum.cell_13397``), so an input needs about 130 ps at SS and 70 ps at FF
whatever its wire.

* R30: repair with buffers placed 7,114 ``BUFx2_ASAP7_75t_R``, stopped at its
  buffer limit (RSZ-0060) and could not legalize them (DPL-0036, 718 cells).
* Probes on the tree checkpoint: with the delay cells freed from dont-use the
  repair still chose ``BUFx2_ASAP7_75t_R`` (7,115), because it prunes its
  buffer list; with pruning off as well (``set_opt_config
  -disable_buffer_pruning true``) it chose 2,388 ``HB4xp67_ASAP7_75t_R`` and
  left -25.3 ps.
* R33 and R34: setup repair after the tree came back (-104.2 to -10.5 ps),
  and hold repair with the delay cells left -29.0 ps at FF. One accumulator
  cell found no site within 27 um (DPL-0036); legalization now tries again
  over 100 um (``legalize`` in ``flow/common.tcl``). But the repair had chosen
  ``HB4xp67_R``, three in front of each snapshot input, 133 to 171 ps each at
  SS, and those inputs then missed setup by 158 ps.
* R35: the delay cells are the LVT ones only.

After legalization the snapshot inputs missed setup by 142.6 ps at SS in
R35 too: four ``HB4xp67_L`` in front of each snapshot input gave 92 to 132
ps each at SS once legalization had spread them. The accumulator's input
registers and their gate (``u_accum.u_input_gate`` at x = 64 um) sit in the
10 um channel between two west tiles, next to the snapshot ports, and the
delay cells for 192 inputs do not fit there: one cell found no site within
27 um, and the wider search moved cells up to 100 um.

* R36: global routing of R35 needed more than 25 extra iterations to remove
  overflow (12 in R25), each taking up to 3.5 minutes, and was stopped by hand
  after 52 minutes. The top is therefore not routed with the new tree yet,
  and R26 stays its routed database.

What follows for the top: keep the accumulator's input registers out of the
west channels (a placement blockage over the channels, or a region in the
spine), so that their delay cells have room, and then route. The port hold
itself (about 130 ps at SS and 70 ps at FF for an input at the registers'
mean) follows from the tree's 817 ps of latency under 5% derates; a shorter
tile insertion (405 ps from the views) would shorten it.


5 The tile: ECO and a denser grid
=================================

* R31: the ECO (``flow/eco.tcl``) on the routed tile of R19, with clock
  driver upsizing (``clkbuf_1_1__f_clk_regs`` to ``BUFx24``), the nets of every
  cell within 2 um of a changed cell and in the rows above and below
  rerouted (10,551 more nets, 11,778 in all), and a retry after DRT-1231.
  The router met DRT-1231 again (``g_rotator[0].u_rot.cell_37564/D``), and its
  second attempt was at 8,075 markers after two passes when it was stopped
  by hand to free the cores for R32. The neighbours are now those within
  0.5 um in the same row.
* R32: the tile again from synthesis with M5 straps at 2.7 um in place of
  5.4 um (``flow/bfw_tile.tcl``), so that each rail has twice the via stacks
  to M5. Placed -0.8 ps; after the tree +0.6 ps setup, +16.7 ps (SS) and +10.0
  ps (FF) hold, clock spread 35.3 ps at FF; global route -1.9 ps, no overflow;
  detailed route with no markers; extracted -75.8 ps setup at SS, hold -6.8
  ps (SS) and -10.7 ps (FF). ``signoff run --only ir`` on it: 0.266% (VDD)
  and 0.285% (VSS) against 0.4%, from 0.654% and 0.648% in R19.
* R37: the ECO on R32 (neighbours within 0.5 um in the same row: 921 cells,
  2,369 more nets, 3,590 in all; the router met DRT-1231 on
  ``u_mbank.cell_16634/SE``, destroyed that net's wire and routed again to no
  markers). Its own extracted timing was worse than the routed tile's:
  setup -286.5 ps at SS and hold -34.1 ps at FF, against -75.8 and -10.7 ps.
  The worst path launches from the scheduler's select register clocked at
  578.1 ps into a rotator flop clocked at 413.8 ps. The ECO had rerouted the
  clock nets of the neighbouring cells and upsized a leaf driver of the
  ungated registers three steps to ``BUFx24``; it now leaves clock wires
  alone and upsizes a driver one step. The routed tile of R32, not its ECO,
  is the tile's final database (``TILE_FINAL`` stays ``9_final``), and its
  full sign-off run is R38.


6 R38: full sign-off run of the tile R32
========================================

``signoff run signoff/bfw_tile.toml -j 6 --record`` on the routed tile of R32
(its build folder copied into ``build/bfw_tile``, the stamps made again from
the committed settings), 42 minutes. The verdict was ``SIGNOFF FAIL
bfw_tile``: 24 passed, slack and electrical open, and clocks failed only on
its pending row, since the clock checks themselves passed (clock slew 53.6 ps
at TT against 60, port skew 40.3 ps at SS against 45.45); the row is removed.

=============  ======  ==============================================================
Check          Result  Figure
=============  ======  ==============================================================
structure      PASS    7 of 7 (``test_mode`` under ``[[allow]]``)
ir             PASS    0.266% (VDD), 0.285% (VSS) against 0.4%, at 30.06 mW
slack          open    setup -75.8 ps at SS, 153 endpoints (4.48 ns), scheduler select
                       register into the rotator; hold -12.3 ps at FF on
                       ``sbus_in_data`` inputs, 21 endpoints
electrical     open    361 pins over 0.32 ns at SS, worst 0.378 ns on vector-bank
                       multiplexer inputs; one output 0.1 to 0.3 fF over 23.04 fF
drc, lvs       PASS    3 of 3, 7 of 7
gatesim        PASS    14 of 14
equiv, rtl     PASS    5 of 5 each
mutants        PASS    2 of 2
record         N/A     16 figures written to ``runs/signoff.csv``
=============  ======  ==============================================================

Other figures: 60,232 cells in synthesis, 10,218 um\ :sup:`2` of cells in a
17,755 um\ :sup:`2` core, 443,920 um of wire. The own checks on the same
database: ``outline.py`` 57.90% (FAIL against 54% within 1 point),
``slvt_share.py`` 2.03%, ``gated_flops.py`` 97.71%, ``scan_shift.py`` 8
chains and 9,786 flops flushed, ``scan_ports.py`` PASS, and
``check_floorplan.tcl`` all pass on the placed tile.


7 Flat timing on the routed tile R32 and the routed top R26
===========================================================

``scripts/flat_timing.py`` with both routed netlists and every copy's SPEF
(the top of R26 still has the old tree): func setup at SS -1,156.7 ps
(3,862 endpoints, 687.4 ns in all), func hold at FF -764.1 ps (2,974
endpoints), shift hold at FF -707.3 ps (157 endpoints), shift setup at SS
met; up to 9.9 GB and 12.5 minutes a corner, 2,558 s in all. These
follow the old tree (tile pins clocked up to 650 ps before the top's
registers, SRAM gates 530 ps early) and say nothing of the rebuilt one.


8 R39: the reworked ECO, stopped
================================

The ECO on R32 again, with clock wires left alone and one upsizing step
(``clkbuf_1_1__f_clk_regs`` to ``BUFx12f``): 920 neighbours and 2,207 more
nets rerouted. The router met DRT-1231 on ``u_mbank.cell_16634/SE`` (net
``net1494``) as in R37, destroyed that net's wire and routed again; the second
attempt was at 3,141 markers in its third pass when it was stopped by hand at
the end of the session. Its timing is therefore not known, and the tile's
open setup, hold and slew items wait for it.
