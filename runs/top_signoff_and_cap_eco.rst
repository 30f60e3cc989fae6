=====================================================================
The top's sign-off on its corrected Vt ECO, and the capacitance ECO
=====================================================================

Runs R83 to R97 (23 December). The records before them are in
``electrical_and_top_route.rst``. Every figure below names its run; the
sign-off runs are ``signoff run`` with their own ``--out``.

1. The Vt ECO's two faults on the top (R84)
===========================================

Sign-off R82 read setup -10.6 ps on the raw reset ``rst_n`` into the core
reset synchronizer under its 909 ps bound. Two causes were read from that
run's reports, and both are mended in ``flow/eco_vt.tcl``:

* The hold pass judged a cell by the setup slack of its output pins only,
  so it slowed the synchronizer's capture flop ``u_rst.u_core_sync.cell_7``
  to RVT (setup time 28.6 ps for 20.3 ps in LVT). It now takes the worst
  setup slack over all of a cell's pins. A first version also left every
  capture register out of the hold pass; on the tile that left the one hold
  path of R71 at -4.7 ps in the flow (it had been mended by slowing its
  capture register, whose D pin has the margin), so that version was
  stopped and the capture register is judged by its pins like any cell.
* The flow holds each raw reset's path to ``reset_hold_delay`` (220 ps on
  the top), which stands for the shift-mode hold of the raw resets that the
  flow does not time. The ECO read the resulting 285 ps of HB4 cells as a
  hold path 38.7 ps short and undid any setup swap there. Sign-off R82 read
  shift hold on that path at +104.2 ps at FF (the least of three corners),
  so the ECO now holds the raw resets to 120 ps, about 43 ps over what
  meets the shift hold on the flow's own measure.

The tile's stage was run again first (the script is shared): 509 cells to
SLVT, 2 slowed for hold, 3 drivers to SLVT for slew, +1.4 ps and +2.7 ps
(FF) after extraction, the cells of R81 again. The top's stage was then run
from its ``9_final`` by hand in a scratch folder while R83 read the old
database, and moved into the build folder behind its make key (the same
script and inputs; ``make -n vt-bfw_top`` then listed no run of it):

.. code-block:: text

   step                   corner  setup wns    setup tns   hold wns     hold tns
   routed                 slow        -93.5     -26700.4       27.7          0.0
   routed                 fast        135.7          0.0       -7.6        -22.5
   extracted              slow        -27.6      -1670.8       17.5          0.0
   extracted              fast        137.2          0.0        0.1          0.0
   cells to SLVT          2536
   cells slowed for hold  31
   electrical swaps       100
   SLVT cells             4718 of 63522 (7.4%)

The flow's -27.6 ps is on the west strip's sample-bus inputs, which
sign-off reads 27 ps better (section 2).

2. Top sign-off R86 and DRC R87
===============================

R86 ran every check but DRC, coverage and mutants (``-j 6``), and R87 DRC
alone (``-j 6``, 6,172 s), both on R84 with the tile's ``12_vt`` GDS and
views. R86 says SIGNOFF PARTIAL:

.. code-block:: text

   slack       setup/func/SS fail -0.000524 ns (at least 0), sbus_in_data[124] to u_sbus_w.cell_1156/D;
               2 of 23029 endpoints miss, by 0.000702 ns in all
               hold/func/FF pass 0.000109 ns, hold/func/TT pass 0.009181 ns, hold/func/SS pass 0.017543 ns
   clocks      port_skew/func/SS/clk fail 0.089861 ns (at most 0.04545), u_sbus_e.cell_1545/CLK at 0.6748,
               mean 0.7646; 517 of 1405 port registers over
               port_skew/func/TT/clk fail 0.073235 ns; 3 of 1405 over
               port_skew/func/FF/clk fail 0.065859 ns; 2 of 1405 over
               slew/func/TT pass 47.359 ps (at most 60)
   electrical  slew/func/SS fail 31 pins over; worst wire11358/A 0.5234 ns (at most 0.32)
   levels      bfw_tile fail no run of its own has judged this GDS
   ir          drop/VDD pass 0.659 %, drop/VSS pass 0.588 % (at most 2; the tiles counted at 0 mW, see section 4)
   lvs, equiv, routing, gatesim, crossings, power, sdc, constrained, exceptions: pass

R87 (DRC): the deck's judged rules pass on the 429 windows it drew; its only
failing item is the pending row ``bfw_top:drc``, which nothing fails under
any more, so the row is removed. This is the first DRC of a routed top of
the current RTL (review finding 12).

The raw reset meets (+8.0 ps; R82 -10.6 ps). The two setup misses (0.5 and
0.2 ps) are sample-bus inputs of the west strip: the input budget counts
from the mean register arrival (764.6 ps at SS), the capture registers
arrive about 55 ps before it, and each input carries three SLVT HB4 hold
cells that the flow put there for hold at FF against the same early clock.
No cell on those paths has a faster flavour left, so the Vt ECO can not
mend them; they share their cause with the port skew.

Port skew, by unit. R83 (``--only clocks,routing,ir,sdc`` on R80, stopped
once its timing was written, since R86 repeats it on the same tree) gave the
registers' clock arrivals; grouped by unit at SS, as the differences from
the mean of all 8,832 top registers:

.. code-block:: text

   unit           registers   earliest    mean    latest   (ps from the mean, SS)
   u_gs               2924      -56.8      -8.7     89.2
   u_ev_store         1290      -56.9     -28.0     80.1
   u_cov_store        1272      -21.7      44.8     93.4
   u_accum            1033      -50.7      17.4    145.5
   u_sbus_e            516      -89.9     -33.1     79.3
   u_sbus_w            516      -67.7     -40.5    155.4
   u_dispatch          219       -3.7      54.6     81.2
   u_link_row0..3   4 x 139    -31 to 56 (means -28.0, 12.5, 56.6, -12.0)

513 of the 517 port registers over the bar at SS are the strips'. Their
own spread (up to 245 ps) is wider than the bar, so no shift of a strip's
branch mends them: the tree itself has to be rebuilt (review finding 6).
At TT and FF the strips fall within the bar, and only two accumulator
registers, clocked 65 to 73 ps late, stay over.

The 31 slew pins are the inputs of repair's wire repeaters in the strips.
A probe of the routed database (``9_final``) placed their drivers and
loads in the channels between tile rows, one tile row apart: for example
``wire15451`` (BUFx16f, at 1.4, 321.8 um) drives ``wire11358/A`` at 54.0,
169.6 um. The drivers are the kit's strongest buffer, already SLVT, and no
cell can stand over a tile between them, so only the wire can change: a
wider or higher-layer route of those nets, at global route.

3. The capacitance ECO with the clock tree held (R85, R88, R89)
===============================================================

R78 split the net of ``u_mbank.cell_10865/Y`` by a driver clone and routed
it in the same session, and hold at FF fell to -26.6 ps. A probe of R78's
database against ``12_vt`` (the hold path to ``u_mbank.cell_16814/SI``)
traced it: ``clkbuf_0_u_mbank.g_element[16].element_clk`` went from 18.4
to 31.3 fF and the leaf buffer after it from 25.9 to 56.8 ps, so the
router's repair passes had rerouted a clock net that no edit touched.

The stage is now split in two: ``flow/eco_electrical.tcl`` makes the split
and the global routes (``13_eco_repair``), and ``flow/eco_route.tcl`` with
``flow/eco_scratch.tcl`` (the routed ECO's scratch route, made to serve
either stage) routes it with held wiring and extracts it (``13_eco``).

* R85: the clock nets held as special wiring (1,204 nets). The router still
  routed every net (282,427 wires in track assignment) and stopped on
  DRT-1231 at scan-enable pins (``u_mbank.cell_17328/SE``,
  ``u_vbank.cell_17086/SE``, then ``g_rotator[0].u_rot.cell_38409/SE``) in
  all five attempts, each releasing the clock nets or the other nets near
  the pin.
* R88: every routed net held (65,075 nets, ``ECO_HOLD_ALL=1``; 21 that the
  incremental global route had stripped took their wiring from ``12_vt``
  again). The router then routed only the edited nets (83 and 71 wires in
  track assignment), and the timing is that of ``12_vt``: +1.3 ps setup,
  +2.7 ps hold at FF, no output over 97% of its limit. One marker was left,
  a short on M2 between ``u_mbank.cell_2491`` and ``u_mbank.cell_1133``,
  which the router could not mend while one of them was held.
* R89: a marker's nets are released and routed again (up to five
  attempts). Attempt 2 released the two nets of the short and stayed at 3
  markers after 16 iterations; it was stopped by hand. The short lay at the
  clone's site (39.0, 42.5 um; the clone stands at the midpoint to its far
  loads), where held M2 wires already ran.
* R90: the nets whose M1 to M3 wires cross a new cell's box (1 um around
  it) are released too (87 nets; clock nets stay held). The router did not
  converge: 1,704 markers after the first pass, 94 at the 16th iteration,
  then 363 and 118 at the 22nd. It was stopped.

The capacitance pin therefore stays open, after four attempts at its cause
(the load is wire, 21.3 fF of 23.41 fF): a faster flavour (none has a higher
limit), the split routed in the session (hold at FF -26.6 ps from a
rerouted clock net), the split with the clock tree held (DRT-1231 at
scan-enable pins), and the split with every other net held (one short at
the clone's site, and no convergence once the nets around it were
released). The next attempt should place the clone on a free site near the
far loads instead of at the midpoint, or buffer the far group from a site
with free M2 tracks, and judge it at global route. ``TILE_FINAL`` stays
``12_vt``.

4. Tile sign-off (R92) and the levels check (R94)
=================================================

R92 is the tile's sign-off with ``--record`` on the delivered ``12_vt`` of
R84 (every check but coverage and mutants, ``-j 6``), since the tile's GDS of
this session had not been judged by a run of its own (R86's levels item).
It says SIGNOFF PARTIAL, as R81 did, with the same figures
(``runs/signoff.csv`` unchanged):

.. code-block:: text

   electrical  capacitance/func/SS fail 1 pins over; worst u_mbank.cell_10865/Y 23.41 fF (at most 23.04)
               (23.54 fF at TT, 23.72 fF at FF)
   slack       setup/func/SS pass 0.001388 ns, u_sched.cell_906/QN to g_rotator[0].u_rot.cell_39790/D
               hold/func/FF pass 0.001331 ns, sbus_in_data[162] to u_sbus.cell_680/D
   clocks      port_skew/func/SS/clk 0.0218 ns (at most 0.04545); slew/func/TT 57.391 ps (at most 60)
   ir          drop/VDD 0.31886 % (at most 0.4), drop/VSS 0.28243 %
   24 checks pass, DRC and LVS among them

R94 (``--only levels`` on the top) then reads R92's report: the levels item
is open because the tile says PARTIAL.

R95 (``--only power,ir`` on the top after R92) counts the tiles with their
own run's power, 263.9 mW at the TT workload (245.3 mW of it the tiles and
SRAMs), and reads drop 0.885% on VDD and 0.893% on VSS (at most 2%), the
worst at ``u_tile_w1`` and ``u_tile_e1``. R86, run while the tile's GDS of
this session had no run of its own, had counted the tiles at 0 mW (23.78 mW,
0.659%); its drop figure is therefore not used. ``scripts/ir_total.py`` on
R92 and R95:

.. code-block:: text

   PASS ir_drop_total 1.51% against 3.0% at 1.25 times full load: 1.25 x (0.319% in the tile
        + 0.893% in the top's grid), from the sign-off reports

5. Flat timing (R91)
====================

``scripts/flat_timing.py`` on the delivered netlists of both levels, each
copy with its SPEF (``TILE_FINAL=12_vt TOP_FINAL=12_vt``, the tile's ``12_vt``
of R84 and the top's R84), four sessions side by side with their own
``--work``, 3,708,981 cells, 8.2 GB and 10 to 14 minutes each:

.. code-block:: text

   func  SS setup  WNS  -54.8 ps  TNS  -394.3 ps   worst at the output snap_ready (827 s)
   func  FF hold   WNS  -25.2 ps  TNS -1738.1 ps   worst snap_data[14] into u_accum.cell_12606 (846 s)
   shift FF hold   WNS   -9.2 ps  TNS   -28.8 ps   5 endpoints, u_tile_e0 into u_link_row0.cell_422 (593 s)
   shift SS setup  WNS +4982.5 ps, met (602 s)

R66 with R32 read -107.5, -52.4 and -9.0 ps. The func misses are the top's
own ports, which the top's sign-off R86 reads as met (snap_ready +23.1 ps
at SS): the port budgets count from the mean register arrival, 707.2 ps in
the flat session (every register of both levels) against 764.6 ps at the
top alone, so the flat session gives the top's ports 57 ps less at SS. The
two readings differ in their reference, not in their paths; which mean the
integrator's budgets count from is for the integration notes to state, and
it is not settled here. The shift miss is a tile-to-top link path (the
tile's register ``cell_369`` into the link stage), 9.2 ps short at FF, where
the top's own sign-off reads hold met through the tile's view (review
finding 8, open).

6. The own checks on the delivered netlists (R96, R97)
======================================================

Each own check of ``scripts/signoff_all.sh`` but the sign-off runs and flat
timing, on ``12_vt`` of both levels (``TILE_FINAL=12_vt TOP_FINAL=12_vt``).
``scripts/power_ratio.py`` and ``scripts/scan_shift.py`` had chosen
``12_eco`` where present, else ``9_final``, and not the delivered stage;
both now follow ``TILE_FINAL`` and ``TOP_FINAL``, as ``flat_timing.py`` does.

.. code-block:: text

   PASS scan_shift_bfw_tile 8 chains, 9786 flops (1288 shifts at 10 ns, 12_vt.v, 129 s)
   PASS scan_shift_bfw_top 6 chains, 9137 flops (64 tile chains through the tile pins, 1831 shifts at 10 ns, 12_vt.v, 157 s)
   PASS four_state_bfw_tile_netlist 0/800 samples unknown
   PASS four_state_bfw_top_netlist 0/1000 samples unknown
   PASS outline_bfw_tile 53.94% aspect 1.181 (58.12% routed)
   PASS channels_bfw_top 9.984um (between u_tile_w1 and u_tile_w2, limit 10 um)
   PASS slvt_share_bfw_tile 4.16% (2723 of 65400 cells SLVT, limit 28%)
   PASS slvt_share_bfw_top 7.43% (4718 of 63522 cells SLVT, limit 28%)
   PASS scan_ports_bfw_tile 8_in_8_out_9786_flops 8 chain heads
   PASS scan_ports_bfw_top 70_in_70_out_9137_flops 70 chain heads
   PASS gated_flops_bfw_tile 97.71% (9562 of 9786 flops behind a gate, limit 92%)
   PASS gated_flops_bfw_top 92.88% (8486 of 9137 flops behind a gate, limit 92%)

R97 is ``scripts/power_ratio.py`` on the same netlists (2,320 s; one tile,
``u_tile_w0``, simulated as its routed netlist and the other seven scaled
from their RTL activity, so the figures are estimates):

.. code-block:: text

   workload          8321-14472 ns  top   18.63  u_tile_w0  29.21  tiles  240.71  cells  259.33  SRAM  3.33 mW  busy tiles 7.94
   single_carrier     857-15964 ns  top    9.06  u_tile_w0  12.44  tiles   19.10  cells   28.16  SRAM  2.11 mW  busy tiles 0.41
   idle                665-5210 ns  top    6.21  u_tile_w0   0.95  tiles    7.61  cells   13.82  SRAM  1.10 mW  busy tiles 0.00
   PASS power_ratio idle 5.3% single_carrier 10.9% (of 259.33 mW standard cells at full load, TT)

R32 with R47 read 5.0% and 10.5% of 257.57 mW.

7. What was not run
===================

Coverage and mutants were not rerun (RTL unchanged). The view comparison of
review finding 8 was not run. The hand-off views of the current databases
were written (R93, ``handoff.rst``, section 7). The top's tree (review
finding 6), which the port skew, the strips' setup and the flat port
budgets all come back to, was not rebuilt in this session.
