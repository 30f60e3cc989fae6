=====================================================================
Tile slew by Vt, the tile's capacitance ECO, and the top routed again
=====================================================================

This record covers runs R76 to R82, on a new machine with an empty build
folder. The tile was rebuilt from synthesis to ``9_final`` with the flow of
commit 20cd30e (1 h 15 min, route at 10 threads), and its figures equal
R71's to the tenth of a picosecond (``7_grt_summary.txt``: -20.9 ps after
repair, no overflow; ``9_final_summary.txt``: -38.3 ps at SS, -7.4 ps hold
at FF, 65,400 cells). Timing is at SS with 5% OCV and 27 ps setup
uncertainty unless a corner is named. Flow figures are the flow's own
extraction; sign-off figures are ``signoff``'s.

1. Slew by Vt in the tile's ECO stage
=====================================

R73 left two electrical pins open on ``12_vt``: ``u_sbus.cell_658/D`` at
0.329 ns of slew, behind the repair buffer ``input184`` (a BUFx2 in LVT), and
``u_mbank.cell_10865/Y``, an AOI21x1 at 23.41 fF (SS) and 23.72 fF (FF)
against the 23.04 fF that every flavour of the cell allows.

``flow/eco_vt.tcl`` now ends with a slew step: every pin within 12 ps of the
0.32 ns limit at SS (the check's own list under a design limit of 308 ps) has
its driver swapped to SLVT, whose output edges are faster, unless the driver
is in the clock network; swaps that take a hold path at FF under +6 ps are
undone. On R71's database it swapped three drivers (``input184`` and two
inverters in the link receiver that drive the matrix bank's select inputs),
and no slew pin is left within the margin. The capacitance pin's net is 21.3
fF of wire and four BUFx2 inputs (``report_net``), so a smaller flavour of
the loads would save about 0.08 fF; the stage reports it and leaves it.

Three faults of the stage were found and mended on the way:

* **The database lost the router's patches (R76).** The first version wrote
  the checkpoint after its extraction. The tile's sign-off run on it (R76,
  stopped) failed routing (980 to 5,025 corner-spacing markers a layer),
  DRC (gds/wires, M2.S.6, M3.S.6, V1.M2.EN.2) and LVS (11 wires missing from
  the GDS), with the note 'no wire has a patch: extract_parasitics drops
  them'. The checkpoint, DEF and netlists are written before extraction
  again, as ``final.tcl`` does.
* **The interim -1551 ps of R71's ECO** was the swapped cells' stale
  parasitics. 9_final's extraction is now read again after each group of
  swaps, and the line after the hold swaps reads +1.4 ps, as the extraction
  does.
* **The timer stopped on the top** (R80, below): twice, with an index out of
  range in its edge table (signal 6), and with signal 11 in
  ``sta::Path::vertex``. The hold pass swapped cells while it still held the
  path ends of its search, and the kit's RVT views of seven cells (HAxp5,
  XOR2 and XNOR2 in three sizes) lack arcs at one corner that the other
  corner has (STA-1111). The path instances are now read before any swap,
  and those seven cells are not swapped to RVT.

The tile's stage was run again with the final script (R81's database): 509
cells to SLVT, 2 slowed for hold, 3 drivers swapped for slew, the same as
before these fixes.

.. code-block:: text

   step                   corner  setup wns    setup tns   hold wns     hold tns
   routed                 slow        -38.3      -1193.8        7.2          0.0
   routed                 fast        212.0          0.0       -7.4         -7.4
   setup swaps            slow          1.4          0.0        7.2          0.0
   annotated again        slow          1.4          0.0       18.9          0.0
   annotated again        fast        212.0          0.0        2.7          0.0
   electrical swaps       slow          1.4          0.0       18.9          0.0
   extracted              slow          1.4          0.0       18.9          0.0
   extracted              fast        212.0          0.0        2.7          0.0
   SLVT cells             2723 of 65400 (4.2%)

2. Tile sign-off (R77, R81)
===========================

R77 ran every check but coverage and mutants (RTL unchanged) on the
corrected ``12_vt``: SIGNOFF PARTIAL, 25 checks pass, and electrical is open
on the capacitance pin alone (23.41 fF at SS, 23.54 fF at TT, 23.72 fF at FF,
against 23.04 fF). The slew pin of R73 is gone. Setup, hold, clocks, routing,
DRC, LVS, IR, equivalence and the gate-level bench pass.

R81 is the same run with ``--record`` on the stage as rebuilt by the final
script; see section 5 for its verdict.

3. The capacitance ECO (``flow/eco_electrical.tcl``, stage ``13_eco``, R78)
===========================================================================

The new stage reads ``12_vt`` with its extraction and lists every output
above 97% of its Liberty capacitance limit at either corner (the limits read
from the kit's slow LVT Liberty by cell and pin) and every pin within 12 ps
of the slew limit. ``report_check_types -max_capacitance -violators`` listed
nothing on this database while the plain report showed the pin at 23.72 fF,
so the stage computes the ratio itself for every net. Each listed net is
split in two groups of loads by location. A single-output combinational
driver is cloned halfway to the far group, on the same input nets, so that
no path gains a stage; other drivers get a buffer beside them. Only the new
cell moves. The wires of the split net, the new net and the clone's input
nets are destroyed, routed again by an incremental global route and the
detailed router in the same session, and the database is filled, written,
and extracted.

On ``12_vt`` it listed one output, and the clone
``u_mbank.cell_10865_eco_clone_1`` took three of the four loads.

* Attempts 1 and 2 (with the nets of the clone's neighbours within 0.5 um
  also rerouted) stopped on DRT-1231 at ``u_mbank.cell_17328/SE`` and then
  at ``u_vbank.cell_17086/SE``, scan-enable pins 20 to 80 um from the clone.
  Without the neighbours the first attempt stopped on the same pin, so the
  stop is not the neighbours' doing. The Makefile now runs the stage up to
  five times, each time listing the pins of DRT-1231 in a release file whose
  nets are routed again in the next attempt.
* Attempt 3 routed to 0 markers (7 nets rerouted, 2 of them released).

.. code-block:: text

   step                   corner  setup wns    setup tns   hold wns     hold tns
   routed                 slow          1.4          0.0       18.9          0.0
   routed                 fast        212.0          0.0        2.7          0.0
   extracted              slow          0.9          0.0        4.1          0.0
   extracted              fast        212.0          0.0      -26.6        -28.5
   cells added            1
   router markers         0
   outputs over share     0

The capacitance pin is mended (no output above 97% of its limit), but hold at
FF falls to -26.6 ps: the scan path ``u_vector.cell_29325`` into
``u_mbank.cell_16814/SI`` (launch clock 227.8 ps, capture 316.6 ps), and a
functional path into ``u_mbank.cell_16807`` at -1.9 ps. The capture clocks of
those matrix-bank registers arrive about 80 ps later than the launch, so the
reroute is taken to have moved a clock wire; which net moved was not traced
in this session. ``13_eco`` is therefore not delivered: ``TILE_FINAL`` stays
``12_vt``, and the capacitance pin stays open in ``signoff/pending``. The next
attempt should hold the clock nets' wires (``eco_route.tcl`` does this with
special wiring) or route the split net alone in a scratch session.

4. The top routed on the tile's views (R79, R80)
================================================

R79 is the top built from synthesis to ``9_final`` with this session's flow
on R71's tile views (``make gds-bfw_top``). Up to global route it repeats
R75 exactly (-61.8 ps after repair, no overflow, 63,522 cells, tree spread
262.3 ps at SS). Detailed routing took 59 minutes at 12 threads (peak
16.8 GB) and ended with no markers and 774,629 vias.

.. code-block:: text

   step                   corner  setup wns    setup tns   hold wns     hold tns
   extracted              slow        -93.5     -26700.4       27.7          0.0
   extracted              fast        135.7          0.0      -42.3       -100.7

   unit                                failing   below -45 ps   worst (ps)
   u_sbus_w                                226            153        -93.5
   u_sbus_e                                247            228        -79.5
   u_accum                                  19              1        -54.6
   u_gs                                     24              0        -20.5
   u_ev_store                                3              0        -10.7

The worst paths are the sample-bus inputs into the west strip's registers,
for example ``sbus_in_data[124]`` into ``u_sbus_w.cell_1156``: the input
counts from the registers' reference arrival (839.1 ps, late-derated at SS),
the capture register is clocked at 652.9 ps (early-derated), and three
``HB4xp67`` hold cells (about 90 ps each) lie on the path. That is the top's
tree (review finding 6 of the closure work): the strip registers are clocked
well ahead of the port reference, and hold repair at FF then filled the
input paths with delay cells.

R80 is the top's Vt ECO (``12_vt``, the same script, now ``TOP_FINAL`` in the
Makefile and the top's sign-off files). Its first two tries stopped in the
timer (section 1). The third:

.. code-block:: text

   step                   corner  setup wns    setup tns   hold wns     hold tns
   routed                 slow        -93.5     -26700.4       27.7          0.0
   routed                 fast        135.7          0.0      -42.3       -100.7
   setup swaps            slow        -27.6      -1670.8       17.5          0.0
   hold swaps             fast        137.2          0.0      -38.7        -65.0
   extracted              slow        -27.6      -1681.4       17.5          0.0
   extracted              fast        137.2          0.0      -38.7        -65.0
   cells to SLVT          2536
   cells slowed for hold  33
   electrical swaps       100
   SLVT cells             4718 of 63522 (7.4%)

   unit                                failing   below -45 ps   worst (ps)
   u_sbus_w                                116              0        -27.6
   u_sbus_e                                 90              0        -14.3
   u_rst                                     1              0        -10.6

The hold line at FF is the flow's own target on the raw reset input
(``rst_n`` into the core reset synchronizer, ``reset_hold_delay``), which
sign-off's modes time differently. Four pins at the tiles' ``mx_data`` and
``mx_slot`` inputs stay within 3 ps above the 0.32 ns slew limit after the
swaps (``12_vt_electrical.txt``). The run was started by hand with the
Makefile's command, since ``make`` would have rebuilt the tile's ``12_vt``
under a running sign-off; its stage key is therefore not written, and the
next ``make`` runs the stage again. ``runs/bfw_top_route.png`` is this
database.

5. Sign-off runs R81 (tile) and R82 (top)
=========================================

R81 (tile, ``--record``, 4 jobs): SIGNOFF PARTIAL, 24 checks pass, electrical
open on ``u_mbank.cell_10865/Y`` alone. Setup +1.4 ps (``u_sched.cell_906``
into the rotator), hold +1.3 ps at FF (``sbus_in_data[162]``), port skew
21.8 ps, drop 0.319% on VDD, 30.02 mW at the workload: the figures of R73, with
the slew pin gone. ``runs/signoff.csv`` holds its figures.

R82 (top, 8 jobs, every check but DRC, coverage and mutants) on R80's
``12_vt``. The lines it had written when the session's records were landed:

.. code-block:: text

   PASS  lock, design, size, bench, structure, equiv, crossings, gatesim,
         grid, lvs, rtl, placement, macros, parasitics, corners, power
   OPEN  slack  setup/func/SS: -0.010575 ns, rst_n to u_rst.u_core_sync.cell_7/D;
                3 of 23029 endpoints miss, by 0.01128 ns in all
   OPEN  electrical  slew/func/SS: 31 pins over; worst wire11358/A 0.5234 ns,
                wire11299/A 0.5126 ns (30 at TT and at FF)

Sign-off reads the top far better than the flow's own extraction did: the
sample-bus strips, the accumulator and the link paths all meet setup, and
hold meets at every corner (worst +0.1 ps at FF). The three failing
endpoints are the raw reset input ``rst_n`` into the core reset synchronizer
under its 909 ps ``max_delay``: the flow's own reset hold target
(``reset_hold_delay``, 220 ps) put three ``HB4xp67`` delay cells (about 290 ps
at SS) on that input, and the Vt ECO's hold pass then slowed the
synchronizer's flop and the last repeater to RVT, which added 8 ps of setup
time. That pass judges a cell by the setup slack of its output pins only,
so a capture register's own setup time is not guarded: the next run of the
stage should take the worst slack over all of a cell's pins, and the flow's
reset hold target should be set from what sign-off's modes time on that
input. The slew misses are the inputs of repair's wire repeaters, as in R67.

The clocks, routing, IR, sdc and levels checks of R82 had not finished when
the records were landed; they stay open in ``signoff/pending`` until a run
gives them.

6. What was not run
===================

Coverage and mutants were not rerun (RTL unchanged). The top's DRC (about 80
minutes at 10 jobs) and flat timing were not run on R80 for lack of time in
the session. The tile's final views used by R82 were written from an earlier run of
``12_vt`` in this session, whose cells equal R81's (the same swaps; the
router's patches, which that run lost, do not enter the timing views); their
keys are older than the rebuilt stage, so the next ``make`` writes them
again.
