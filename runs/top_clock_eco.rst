==========================================================
The top's clock and electrical ECO, and the tiles' views
==========================================================

Runs R98 onwards (23 December). The records before them are in
``top_signoff_and_cap_eco.rst``. Every figure below names its run; the
sign-off runs are ``signoff run`` with their own ``--out``.

1. Flat timing against the top's own port reference (R98)
==========================================================

R91 read the flat func misses at the top's own ports (snap_ready -54.8 ps at
SS, snap inputs -25.2 ps at FF), which the top's sign-off R86 read as met.
The SDC counts the port budgets from the mean clock arrival of the
registers (the sign-off helper ``at_mean_arrival``). At the top, where the
tiles are macros, those are the top's 8,832 registers (764.6 ps at SS); in
the flat netlist they were every copy's 87,000 (707.2 ps). No port path
reaches a tile register, since every tile port is registered at the top,
so ``scripts/flat_timing.py`` now leaves the registers inside the tile
copies out of the mean (it filters the helper's register list after each
``source`` of it) and stops if the reference counts 20,000 registers or
more. R98 ran it on the same netlists as R91 (``12_vt`` of both levels,
func only, two sessions of 800 s and 10.4 GB):

.. code-block:: text

     func  FF  hold   WNS  -9.2 ps  TNS  -30.8 ps    6 endpoints  port reference 8843 registers, mean 471.0
     func  SS  setup  WNS -25.7 ps  TNS -340.1 ps   49 endpoints  port reference 8843 registers, mean 764.5

The port misses are gone; what is left lies across the tile boundary, where
the top reads the tiles through their views:

* Hold at FF, tile output to top register: ``u_tile_e0/cell_369`` through
  ``mx_ready`` into ``u_link_row0.cell_422/D``, -9.2 ps flat against
  +14.4 ps in the top's sign-off R86. The view's clock-to-output arc at the
  pin (287.5 ps at FF, 1.44 fF) is the tile's latest path; the flat tile
  reaches the pin 19.1 ps earlier, and the delay cell behind it then sees
  the real driver's slew (46.9 ps in place of 51.3 ps).
* Setup at SS, top register into a tile register: ``u_link_row0.cell_420``
  (clocked at 856.9 ps, 92 ps after the mean) through ``mx_valid`` into
  ``u_tile_e0/u_link_rx.cell_5028`` (clocked at 655.1 ps), -25.7 ps flat
  against +34.1 ps at the pin in R86. The view's setup constraint at an
  input counts one clock insertion for all the tile's registers behind it,
  and this one is clocked about 60 ps before it.

A trial view written with the tile's derates removed (``unset_timing_derate``
before ``write_timing_model``) gave the same arcs to the last digit, so the
derates are not the cause: ``write_timing_model`` writes one arc per pin and
edge, so the spread of the tile's own clock arrivals behind each pin is not
in the view (the flat session clocks ``u_tile_e0/cell_369`` at 405.7 ps at
FF and ``u_tile_e0/u_link_rx.cell_5028`` at 655.1 ps at SS). The top therefore keeps margins at the tile boundary
(section 2), and flat timing is the check of them (review finding 8 stays
open: the view and the flat figure differ by 24 ps on hold and 60 ps on
setup on the same paths, against the 10 ps asked for).

2. The top's ECO (R99)
======================

``flow/eco_top.tcl`` (stage ``13_eco_repair`` of the top, then ``13_eco``
by the held-wiring route of ``eco_route.tcl``) works on the top's ``12_vt``
and its extraction, with the delivered tile's views, at the slow and fast
corners. Each class below was read from R86 and R98 before the edit:

* **Port skew.** 512 of the 517 registers over the 45.45 ps bar in R86 are
  the south strips' entry registers, each strip behind its own clock gate
  and clocked 54 to 68 ps before the mean at SS (22 and 18 ps at FF); the
  gate sits at the end of a long wire with two repeaters from the tree's
  leaf, which the tree stage had estimated on placement parasitics. The
  gate and the 21 buffers of its tree go from LVT to RVT (the same
  footprints and pins, no wire changes); the west strip, still 36 ps early
  on average, gets one RVT buffer in front of its gate. The entry valid
  register ``u_sbus_e.cell_1545`` (-90 ps) gets three buffers; the 14
  leaves of the accumulator's input gate (-41 to -46 ps at SS once the mean
  moved) one each. The two accumulator registers on ``port_branch_1012064``
  (+83 ps at SS, +66 ps at FF) move two levels up their branch, whose
  drivers go to SLVT; their snapshot input paths (setup 13.9 ps after the
  move) get their delay cells made faster (SLVT, then smaller), with the
  pins' hold kept over 10 ps at FF. On 12_vt's parasitics the 1,414 port
  registers go from -89.9..+83.2 ps (518 over) to -34.4..+40.2 ps (none).
* **Hold behind the tiles' outputs.** The 15 top register inputs that a
  tile output reaches with under 35 ps of hold at FF (through the view) get
  the smallest delay cell that reaches 35 ps (HB1 to HB3), setup kept over
  20 ps: ``u_link_row0.cell_422/D`` goes from 14.4 to 38.1 ps.
* **Setup into the tiles.** The 7 tile inputs with under 70 ps of setup
  through the view (each tile's ``mx_valid``) have the cells of their path
  at the top set to SLVT, launching register first: ``u_tile_e0/mx_valid``
  34.2 to 84.3 ps; the least, ``u_tile_e1/mx_valid``, 32.0 to 45.2 ps.
* **Slew.** 35 wire repeaters of the scan nets at the die's west edge move
  into their channels beside the repeater they drive or are driven by, so
  that the route between channels crosses the tile on M7 instead of running
  150 um on M3 in the strip beside it; 16 drivers within 12 ps of the limit
  go up one size (``u_link_row3.cell_162``, 324.5 ps, among them). The tile
  pins' own slew (up to 572.5 ps at SS at ``u_tile_e2/mx_data[124]``, behind
  the link stage inverters) is not counted by sign-off's electrical check,
  whose limits come from the views; it is listed as a weakness, not
  repaired here.

The first form of the stage (R99a) also repaired slew: 35 edge repeaters
moved and 16 drivers sized up, 151 nets to route, and 2,028 held nets
released because their wires crossed a changed cell. Its scratch route went
from 6,212 markers to 119 to 140 from its 20th iteration on, and was
stopped at the 30th. The second form (R99b, the delivered ``13_eco``) leaves
the slew class out (``eco_slew_repair 0``) and, before inserting a buffer
ahead of an early group, sets the group's own clock driver to RVT where it
drives nothing else (3 of the accumulator's 14 leaves; 11 still took a
buffer). Its repair step, on 12_vt's extraction with the changed nets
unrouted:

.. code-block:: text

   step                   corner  setup wns    setup tns   hold wns     hold tns
   routed                 slow        -27.6      -1670.8       17.5          0.0
   routed                 fast        137.2          0.0        0.1          0.0
   setup into tiles       slow          0.2          0.0       14.9          0.0
   setup into tiles       fast        137.2          0.0        0.1          0.0
   changed cells          109
   rerouted nets          64

(The flow's -27.6 ps is the reading of a session that reads the SDC before
the parasitics, so that the port budgets' reference register is chosen on
unrouted clock wires; sign-off R86 read the same paths at -0.5 ps.) The
route released 1,361 nets (1,297 of them crossing a changed cell) and went
from 2,154 markers to 368, 276, 14, 8, 8 and 0 in six iterations; the
equivalence check of the stage passed (``13_eco_equiv.txt``, 6 of 6 items).

4. Sign-off R101 on 13_eco, and the Vt touch-up (R104)
======================================================

R101 (every check but DRC, coverage and mutants, on ``13_eco``) was stopped
once its timing was written, since the stage it judged was to be touched
up; its timing reports, read with the port registers as in section 1 of
``top_signoff_and_cap_eco.rst``:

.. code-block:: text

   corner  mean (ps)  port registers  earliest                    latest                      over 45.45 ps
   SS      767.7      1,406           -34.6 u_ev_store.cell_4652   +35.7 u_accum.cell_13141    0
   TT      579.0      1,406           -28.2 u_ev_store.cell_4652   +34.4 u_accum.cell_12676    0
   FF      472.4      1,406           -23.9 u_ev_store.cell_4652   +34.8 u_accum.cell_12676    0
   setup   -0.3 ps at SS (u_accum.cell_12873 into u_accum.cell_12652)
   hold    -2.2 ps at FF (u_accum.cell_13451/SI, behind a leaf that gained a buffer)
   slew    the same 31 pins as R86 (the slew class was left out)

A session that reads the parasitics before the SDC read the same -0.3 and
-2.2 ps on ``13_eco``. ``flow/eco_vt_final.tcl`` (stage ``14_vt``, R104)
mends them by Vt swaps alone, as ``eco_vt.tcl`` does on ``9_final`` (no
wire changes; the GDS is streamed from the DEF):

.. code-block:: text

   step                   corner  setup wns    setup tns   hold wns     hold tns
   routed eco             slow         -0.3         -0.3       11.3          0.0
   routed eco             fast        162.3          0.0       -2.2         -6.1
   hold swaps             fast        162.3          0.0        0.2          0.0
   setup swaps            slow          4.6          0.0       13.2          0.0
   extracted              slow          4.6          0.0       13.2          0.0
   extracted              fast        162.3          0.0        0.2          0.0
   cells slowed for hold  16
   cells to SLVT          12
   SLVT cells             4755 of 63549 (7.5%)

R102, flat timing of ``13_eco`` with the tile's ``12_vt`` (func only):
setup -5.0 ps at SS (5 endpoints, ``u_tile_e1/u_link_rx.cell_5028``: the
link valid path of row 1, whose top cells the ECO could set to SLVT only in
part, 32.0 to 45.2 ps through the view), hold -2.2 ps at FF (9 endpoints,
the accumulator paths that 14_vt mends). R98 on 12_vt read -25.7 and
-9.2 ps.

5. The tile's capacitance clone at its loads (R100)
===================================================

The fifth attempt at the tile's one capacitance pin placed the driver's
clone at the centre of its three far loads (43.1, 33.5 um) instead of
halfway. Its three input nets then ran 26 um through the held wiring, and
the scratch route fell from 928 markers to 64 by its eighth iteration and
stayed there to the thirteenth; it was stopped. The pin stays pending.

6. Sign-off R105 and DRC R106 on 14_vt (not delivered)
======================================================

R105 ran every check but DRC, coverage and mutants (``-j 6``), and R106 DRC
alone (``-j 5``), both on ``14_vt`` with the tile's ``12_vt`` GDS and views.
R105 says SIGNOFF FAIL, R106 DRC FAIL:

.. code-block:: text

   slack       setup/func/SS pass +4.6 ps; hold/func/FF and hold/shift/FF fail -1.2 ps,
               snap_data[14] to u_accum.cell_12606/D, 1 endpoint
   clocks      every port skew and slew item passes (port registers within 35.7 ps at SS,
               none over); the check fails only on the pending row, which it asks to remove
   electrical  the same 31 slew pins as R86
   routing     fail: Corner_Spacing 42 on M2, 126 on M3, 2 on M4, at the accumulator's
               new clock buffers and the nets round them (136, 169 um), e.g. net11172
               and u_gs.cell_6311
   drc (R106)  fail: M2.S.6 39, M3.S.6 121 (corner-to-corner spacing), 7,134 s
   levels      open (the tile PARTIAL); lvs, equiv, ir, power, sdc and the rest pass

The router's own check of the scratch route read 0 markers, since the held
nets are special wiring there and the corners between a new wire and a held
one are not judged; the tile's routed ECO 12_eco (R59) left the same class
of error the same way. The ECO is therefore not delivered: the top's
delivered database stays ``12_vt`` with R86 and R87, and ``13_eco`` and
``14_vt`` are built by ``make vt-final-bfw_top``. The sign-off toml names
``12_vt`` again, and the pending rows of the top are R86's with this ECO's
figures added.

7. Flat timing R107 and the own checks R108 on 14_vt
====================================================

``scripts/flat_timing.py`` on the tile's ``12_vt`` and the top's ``14_vt``,
four sessions (two at a time, 11 to 16 minutes, 8.2 to 10.4 GB each):

.. code-block:: text

   func  FF  hold   WNS   -1.4 ps  TNS  -1.4 ps   1 endpoint   port reference 8843 registers, mean 472.4
   func  SS  setup  WNS   -5.0 ps  TNS -12.1 ps   4 endpoints  port reference 8843 registers, mean 767.6
   shift FF  hold   WNS   +1.3 ps                 0 endpoints  port reference 581 registers, mean 494.0
   shift SS  setup  WNS +4915.9 ps                0 endpoints  port reference 581 registers, mean 795.6

The func hold miss is the top's own (section 6). The setup miss is the row 1
link valid path into ``u_tile_e1``, which the ECO could bring only to
45.2 ps through the view (section 2), under its 70 ps margin, once the
top's cells on the path it could swap had gone to SLVT; the view reads that
path 50 ps better than the flat session. Moving the path's launch clock
earlier is the remaining lever. The tile-to-link hold of R91 and R98 (-9.2 ps) meets.

In shift mode the reference counts 581 of the top's registers: the SDC holds
``scan_en`` and ``test_mode`` at 1 there, which hold the clock gates' test
enable at 1, and OpenSTA passes no clock edge through a gate so held (the kit notes of ``signoff help closing``), so the
flat shift sessions time the ungated registers only. Sign-off times the
gated ones in its own way; the flat shift figures are therefore partial,
and this is listed with the flat timing's pending row.

R108, the own checks on the top's ``14_vt`` (the tile's are R96's, the
tile being unchanged):

.. code-block:: text

   PASS scan_shift_bfw_top 6 chains, 9137 flops (64 tile chains through the tile pins, 1831 shifts at 10 ns, 14_vt.v, 208 s)
   PASS four_state_bfw_top_netlist 0/1000 samples unknown
   PASS channels_bfw_top 9.984um (widest channel of 6, between u_tile_w1 and u_tile_w2, limit 10 um)
   PASS slvt_share_bfw_top 7.48% (4755 of 63549 cells SLVT, limit 28%)
   PASS scan_ports_bfw_top 70_in_70_out_9137_flops 70 chain heads
   PASS gated_flops_bfw_top 92.88% (8486 of 9137 flops behind a gate, limit 92%)

The first four-state run was killed for memory beside two flat sessions
and a sign-off run (iverilog, "Killed") and passed when run again alone.
``scripts/power_ratio.py`` was not run again: R97's figures are of the
``12_vt`` netlists.

8. The held wiring's corner spacing mended (R110)
=================================================

The router's own rule check (``drt::check_drc``) over the whole die, on
``12_vt`` and on ``13_eco`` with every net a regular net (``/tmp`` probes
of 5 minutes each, 14 GB), read 355 and 520 markers. 171 corner-spacing
markers of ``13_eco`` were not in ``12_vt``'s, and 170 of them stood at the
places of R105's 170 errors; in 156 of them one net was a net that the ECO
had routed and the other a held one. The router does not judge corner
spacing between its own wires and special wiring, which is how the held
nets reach it. The one new marker that R105 had not reported lies between
``net12162`` and ``u_gs.cell_5327`` on M4 (144.28, 169.56 um). The 45
corner-spacing markers between two nets on ``12_vt`` were not reported by
its sign-off either (R86).

A stage ``13_mend`` (``flow/eco_mend.tcl``, with ``flow/eco_check.tcl`` and
``flow/eco_mend.py``) now follows ``13_eco``: it checks the routed DEF so,
takes the nets of every marker between two nets that ``12_vt``'s check does
not hold, and routes them again as regular nets with their guides, every
other net held as before; then it checks again, for at most four rounds.
End-of-line keep-out markers are routed again but not counted (one new on
``13_eco``, net13440 and net15193 on M4, which neither R105 nor R106
reported). R110 (6 threads, 12:39 to 14:52):

.. code-block:: text

   check 1 (13_eco)   520 markers, 172 new between two nets (171 counted), 305 nets to route again
   round 1            route 1: 4 markers against held nets after 64 iterations, 2 nets released;
                      route 2: 0 markers
   check 2            369 markers, 21 new, 324 nets
   round 2            0 markers; check 3: 350 markers, 1 new counted
   rounds 3 and 4     0 markers each; checks 4 and 5: the same single marker
   left               net12162 / u_gs.cell_5327 on M4, the marker that R105 did not report

The last check's 350 markers are 12_vt's 355 less five: 47 corner
spacing (45 between two nets as on ``12_vt``, one on one net, and the one
above), 213 end-of-line keep-out, 41 end-of-line spacing, 39 metal spacing
and 10 minimum width, the classes that sign-off passed on ``12_vt``. Each
route takes about 5.5 minutes for pin access before it starts, and the
first of round 1 ran all 64 iterations against 4 markers with held nets.
Of the 324 nets routed again, 6 are clock nets. The netlist is ``13_eco``'s.

9. The top delivered as 14_vt (R111 to R116)
============================================

``14_vt`` was built again on ``13_mend`` (R111). Its first form (R104) had
passed its slack targets to ``find_timing_paths`` in seconds, which the
command reads in the SDC's unit (ps), so the targets stood at about 0 ps:
the hold passes stopped at +0.2 ps (sign-off R105: -1.2 ps). With the
targets in ps, and path cells with 10 to 40 ps of setup spare slowed too
(a swap that takes setup under the target is undone), R111 slowed 220
cells for hold and set 38 to SLVT for setup: own extraction, parasitics
read before the SDC, +8.1 ps (SS) and +6.0 ps (FF); SLVT 7.43%.
``flow/eco_vt.tcl``, which made ``12_vt`` of both levels, passes its
targets the same way and is left as it is: an edit would rebuild both
levels from their Vt stage.

Sign-off R112 on ``14_vt`` (every check but DRC, coverage and mutants,
``-j 6``, 3,531 s):

.. code-block:: text

   slack       pass: setup +8.1 ps (SS, func), hold +5.5 ps (FF), +10.1 ps (TT), +17.3 ps (SS)
   clocks      pass: port registers within -34.6 / +35.7 ps (SS), -28.2 / +34.4 ps (TT),
               -23.9 / +34.8 ps (FF) of the mean, none of 1,406 over
   routing     pass (R105: 170 corner-spacing errors)
   electrical  open: the same 31 slew pins as R86
   levels      open: the tile's R92 is PARTIAL
   verdict     SIGNOFF FAIL: slack and clocks fail only on their pending rows, which sign-off
               asks to remove (removed); lvs, equiv, ir, power, sdc and the rest pass

DRC R113 (``--only drc``, ``-j 8``, beside R112 and then the flat runs)
passes: 3 of 3 items, 429 of the die's 2,145 windows, 4,564 s (R106 on the
R104 form: 39 M2.S.6 and 121 M3.S.6). The top's delivered database is
``14_vt``: ``TOP_FINAL`` and the sign-off configuration name it.

Flat timing R114 (``scripts/flat_timing.py`` with ``TILE_FINAL=12_vt`` and
``TOP_FINAL=14_vt``, one session at a time beside the DRC run):

.. code-block:: text

   func  FF  hold   WNS   +0.8 ps  0 endpoints  port reference 8843 registers, mean 472.3, 767 s
   func  SS  setup  WNS   -5.0 ps  TNS -12.1 ps  4 endpoints  port reference 8843 registers, mean 767.6, 855 s

The setup miss is R107's: the row 1 link valid paths into ``u_tile_e1``
(section 7), which the top's sign-off reads through the tile view and
finds met.

R117, the shift sessions on the same layouts, two at a time (8.2 GB each):

.. code-block:: text

   shift FF  hold   WNS   +7.7 ps     0 endpoints  port reference 581 registers, mean 494.0, 487 s
   shift SS  setup  WNS +4915.9 ps   0 endpoints  port reference 581 registers, mean 795.6, 465 s

They time only the ungated registers (section 7).
R116: the own checks on ``14_vt``'s netlist and DEF: channels 9.984 um,
SLVT 7.43% (4,720 of 63,549), 70 chain heads, 92.88% of flops gated, all
PASS, and scan_shift.py (6 chains, 9,137 flops, the 64 tile chains through the
tile pins, 1,831 shifts) PASS. ``four_state.py`` was not run again (R108 on the R104 form:
0 of 1,000 unknown; the netlists differ only in cell flavours). R115: the
hand-off views of the top made again from ``14_vt`` (``make THREADS=1
handoff-bfw_top``; R109 had made them from the R104 form).

10. What is left
================

* The 31 slew pins: the scan nets' edge repeaters, moved into the channels
  in R99a, need a route that converges with the other nets held (the mend
  stage's check can now judge such a route), or the global route's
  edge-strip closure made to hold for these nets.
* The tile's capacitance pin (five attempts), so the levels check stays
  open.
* The view's one-arc limit (design review row L4) and the top's tree itself
  (design review row L3).
* ``eco_vt.tcl`` passes its targets in seconds (section 9).
* The 45 corner-spacing markers between two nets that the router's check
  reads on ``12_vt`` and sign-off does not report, and the one left by the
  mend, are not explained.
