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
bench          PASS     10 of 10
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
antenna        N/A      the kit has no antenna rules
macros         N/A      the layout holds no macro
=============  =======  ==================================================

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

All three timing classes are for an ECO on the routed database. The ECO stage
(``flow/eco.tcl``) first stopped with RSZ-0074 (run R23), because the routed
database keeps no global routes for incremental repair, and now routes
globally first.
