=====================================
Equivalence after the clock stages
=====================================

1 Cause
=======

The clock tree stage of R61 balanced the top's port register groups by
re-hanging them on other clock nets, and it moved the accumulator's gated
input registers onto the ungated clock. No stage compared its netlist with
synthesis, so the fault was carried through global and detailed routing and
was found only by sign-off R64, in which 203 of 8,592 registers' next states
differed from the synthesised netlist. Commit f77a4d9 corrected the
balancing, but the tree, clock slew repair and branch balancing still
reconnect clock pins at every run of ``6_cts`` and ``7_grt``.

2 Check
=======

After ``6_cts.odb`` and ``7_grt.odb`` of each level, make runs sign-off's
equiv check on that stage's database, and the next stage (``7_grt``, then
``8_drt``) starts only after it has passed. The check writes the files
listed below.

============================================  ============================  ========================================================
File                                          Written by                    Contents
============================================  ============================  ========================================================
``build/LEVEL/STAGE_equiv.odb``               ``flow/stage_equiv.tcl``      stage database, nets renamed as in the final stage
``build/signoff/LEVEL_STAGE_equiv.toml``      Makefile                      ``signoff/LEVEL.toml`` with only ``[files] odb`` changed
``build/signoff/LEVEL_STAGE_equiv/``          ``signoff run --only equiv``  the run's reports (``-j 4``)
``build/LEVEL/logs/STAGE_equiv_signoff.log``  Makefile                      the run's printed verdict
``build/LEVEL/STAGE_equiv.txt``               Makefile                      the ``PASS  equiv`` line, written on a pass only
============================================  ============================  ========================================================

A net that bears an instance's name is renamed with a ``_net`` suffix, as
``flow/final.tcl`` does, because sign-off cannot read the netlist otherwise.
The loop is repeated in ``flow/stage_equiv.tcl`` rather than moved into a
shared file, since any edit of ``final.tcl`` changes the key of
``9_final.odb`` and, through the keys of the tile's timing views, reruns the
whole top. The top's copy of the configuration keeps its ``[[macro]]``
entries, so its check reads the delivered tile's views in
``build/bfw_tile/final/`` and waits for them.

The result depends on a key of its own, which holds the hashes of the
stage's key, ``flow/stage_equiv.tcl``, the level's sign-off configuration,
limits and ``designs/LEVEL.json``, and for the top the keys of the tile's
delivered views. The next stage depends on the result in order only, so a
check that runs again without a change of verdict reruns no stage. A check
is passed only when sign-off exits with 0 and prints a line that starts
``PASS  equiv``. The exit code alone is not enough, because a failure that a
pending row covers gives ``SIGNOFF OPEN`` and exit 0. The copy's name
(``bfw_tile_7_grt_equiv``) is not reached by the level's pending rows anyway.

``make STAGE_EQUIV=0`` leaves the checks out for a probe run. A stage built
so has not passed its check, and the next make without the setting runs the
check before any later stage. Because ``.SECONDARY`` makes every file
intermediate, the results are listed under ``.NOTINTERMEDIATE``, or make
would skip a missing result while the next stage is up to date. ``make
equiv-bfw_tile`` and ``make equiv-bfw_top`` run the two checks of a level.

3 Test
======

The check ran through make on the tile's global-route database in the main
build folder, written on 21 December at 18:54, before the tile flow changes
of commit 4f066c5. The worktree's ``build`` was a link to a scratch folder
holding links to that build's ``1_synth.v`` and ``7_grt.odb``, and a
stand-in ``7_grt.odb.key`` (the database's hash). Make was called with
``-o build/bfw_tile/7_grt.odb.key -o build/bfw_tile/7_grt.odb
EQUIV_JOBS=3``, under ``nice -n 19``. The target was ``8_drt.odb`` with
``OPENROAD_ROUTE=false``, so that a started detailed route shows as an error
of that recipe and no router runs.

For the bad input, ``tests/cases/stage_equiv/move_clock_pin.tcl`` wrote a
copy of the same database in which one register's clock pin was moved from
its gated net to the net of a register fed straight from the clock port. It
picks the first register by name behind a clock gate:

.. code-block:: text

   moved g_rotator\[0\].u_rot.cell_37521/CLK from clknet_leaf_67_g_rotator\[0\].rotator_clk
   (behind g_rotator\[0\].u_gate.u_icg) to clknet_leaf_12_clk_regs

The two runs compare as follows. No net of the tile bears an instance's
name, so the copy renamed none.

==========================  =======  ==============  ==========  ==============  =====================
Database                    Verdict  Items passed    equiv       make, wall      Detailed route
==========================  =======  ==============  ==========  ==============  =====================
Tile ``7_grt`` as built     PASS     5 of 5          92 s        1 min 44 s      started
One clock pin moved         FAIL     4 of 5          143 s       2 min 34 s      not started
==========================  =======  ==============  ==========  ==============  =====================

A first run on the database as built, with ``7_grt_equiv.txt`` as the
target, passed in 94 s (1 min 46 s for make). A second run on the bad copy
failed on the same register in 164 s (2 min 56 s for make), and make exited
with 2. Lines from the two runs of the table:

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 92 s
   make: *** [Makefile:187: build/bfw_tile/8_drt.odb] Error 1

   FAIL  equiv        4 of 5 items passed, 143 s
           fail registers: 1 of 9786 registers' next states differ from the synthesised netlist: g_rotator[0].u_rot.cell_37521
   make: *** [Makefile:243: build/bfw_tile/7_grt_equiv.txt] Error 1

The moved register was found by the registers item alone. The clocks item
passed on the bad copy.

``tests/make_keys.sh`` now has the check in its stub flow, as a stub
``signoff`` that passes unless ``STUB_FAIL=equiv``, and it passed every
check in 27 s. A full build runs 41 stages and checks (37 before), and a
``cts.tcl`` edit 34 (30 before). The table below lists the new checks, in
which ``cts.tcl`` has been edited.

==========================================  ======================================
Make                                        Ran
==========================================  ======================================
``grt-bfw_tile``, equiv fails               ``6_cts``, its check (make fails)
``grt-bfw_tile``, equiv fails again         the check (make fails)
``grt-bfw_tile STAGE_EQUIV=0``              ``7_grt``
``grt-bfw_tile``                            the check on ``6_cts``
every target                                31, from the check on ``7_grt`` on
==========================================  ======================================

The new bad edit ``tests/cases/make_keys/grt_without_equiv.sed`` drops the
check from the global route's prerequisites, and the script then misses
13 checks. The two earlier bad edits still fail, with 1 and 6 misses.

4 Not checked
=============

The check has not run on the top, nor on a ``6_cts`` database, nor on a
database with renamed nets. The top's check needs the tile's delivered
views. The equiv check took 105 s on R66's global-route netlist in the last
session, so from these times the four checks add roughly seven minutes to a
full build. The ``12_eco`` stages also edit clock nets and have no check.

The build folder made before this change has no results, so its first make
runs the four checks even where no stage reruns. ``make adopt-keys`` writes
their keys but never a result. The generated configuration keeps every
other path under ``build/``, so the check reads the right netlist and views
only with the default ``BUILD``. ``.NOTINTERMEDIATE`` needs GNU make 4.4
(4.4.1 here). An older make takes it for an ordinary target, and a check
left out with ``STAGE_EQUIV=0`` would then run only when its next stage
reruns.
