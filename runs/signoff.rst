=====================================
First full sign-off run of the tile
=====================================

1 Run
=====

``signoff run signoff/bfw_tile.toml -j 4 --out build/signoff/bfw_tile`` ran
on the routed tile of run R19 (commit 1311e26 flow, RTL of commit 2f34501):
``build/bfw_tile/1_synth.v``, ``9_final.odb`` and ``9_final.gds``. It is the
first whole run at either level. The verdicts are listed below as the command
printed them.

=============  =======  ==================================================
Check          Verdict  Figure or first failure
=============  =======  ==================================================
lock           PASS     2 of 2
design         PASS     14 of 14
size           PASS     2 of 2
structure      FAIL     ``test_mode`` is an unread input
crossings      PASS     2 of 2
coverage       PASS     3 of 3
equiv          PASS     5 of 5
placement      PASS     4 of 4
lvs            PASS     7 of 7
grid           PASS     7 of 7
electrical     FAIL     396 pins over the 0.32 ns slew limit at SS, worst
                        0.374 ns on matrix-bank multiplexer inputs
parasitics     PASS     3 of 3
slack          FAIL     setup -71.2 ps at SS in func (114 endpoints, 4.16 ns
                        in all), hold -7.8, -9.2 and -12.8 ps at SS, TT and
                        FF on sample-bus input ports
corners        PASS     11 of 11
routing        PASS     6 of 6
power          PASS     3 of 3
constrained    PASS     19 of 19
clocks         FAIL     clock slew 61.3 ps at TT against 60 ps on one
                        sample-bus flop
sdc            PASS     20 of 20
ir             FAIL     0.654% (VDD) and 0.648% (VSS) at 29.95 mW against
                        the tile's 0.4% share, fed over its 27 M6 pin shapes
bench          PASS     10 of 10 (``gatesim`` 14 of 14 on both netlists)
rtl            PASS     5 of 5
drc            PASS     3 of 3
mutants        PASS     2 of 2, survivors 97 and 112 as in ``mutants.rst``
exceptions     PASS     3 of 3
goals          PASS     3 of 3
record         ERROR    ``runs/signoff.csv`` has no row yet
antenna        N/A      the kit has no antenna rules
macros         N/A      the layout holds no macro
levels         N/A      the tile holds no hardened block
=============  =======  ==================================================

The verdict was ``SIGNOFF FAIL bfw_tile``, with 22 checks passed and
structure, ir, slack, clocks, electrical and record failed. The run took 57
minutes with four jobs. Its main figures were 60,232 cells in synthesis,
10,209 um\ :sup:`2` of cells in a 17,755 um\ :sup:`2` core, 441,780 um of
wire and 29.95 mW at the workload.

2 Diagnosis
===========

The setup misses are the paths of R14, from the scheduler's select register
(fan-out 136) into the rotator, which launch 81 ps after their capture flops.
Repair on the global route's parasitics had taken them to +0.1 ps, and the
routed parasitics lost 71 ps again. The flow's own extracted timing of R19 gave
the same -71.2 ps, so the flow and the sign-off agree. The hold misses are the
sample-bus input ports, whose budgets count from the mean clock arrival. The
slew misses sit on the matrix bank's wide multiplexers, whose inputs are loaded
by long routed wires.

``test_mode`` is declared on the tile for the interface's test ports, but the
tile's reset arrives registered from the top and has no synchronizer to
bypass. It is now listed under ``[[allow]]`` with that reason.

The static drop of 0.65% is above the tile's share of 0.4%, so the tile's
M5 and M6 straps must be denser or wider, which changes the grid and the
floorplan after RTL freeze. The flow's own estimate (``flow/ir.tcl``, 5.27%)
spread the planned 1.6 W/mm\ :sup:`2` evenly and is far from sign-off's
figure, so it is not used to size the grid.

All three timing classes are for an ECO on the routed database. The ECO stage
(``flow/eco.tcl``) first stopped with RSZ-0074 (run R23), because the routed
database keeps no global routes for incremental repair, and now routes
globally first. Its second round (R24) repaired setup to +0.1 ps and hold to
+10.0 ps on its own parasitics, but its detailed route stopped with DRT-1231
on a pin of an untouched net, so no ECO database exists and no sign-off run
of one was made.
