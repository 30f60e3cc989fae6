==================
Dayflower-BFW runs
==================

1 Run table
===========

Every run that decided something is listed below, failed ones too. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps setup
uncertainty, with ideal clocks before the clock tree. Cells are standard cells
after synthesis (buffers and ties included, SRAMs and tiles not). Area is the
placed cell area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area
   * - R01
     - tile
     - working tree, 04:47
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 115,675
     - n/a
   * - R02
     - tile
     - working tree, 06:16, one rotator
     - placement, no timing repair
     - -843
     - -504
     - -9.5
     - n/a
     - n/a
     - 54,129
     - 55.3%
   * - R03
     - top
     - working tree, 06:16, tile views of R02
     - placement, no timing repair
     - -772
     - -296
     - -7.2
     - n/a
     - n/a
     - 32,692
     - n/a
   * - R04
     - tile
     - commit e478b00, placement script with timing repair from a working copy
     - placement with timing repair
     - -60.4
     - -1.58
     - -10.9
     - n/a
     - n/a
     - 59,267
     - n/a
   * - R05
     - tile
     - commit 4809922, same placement script as R04
     - placement with timing repair
     - -5.8
     - -0.006
     - -10.9
     - n/a
     - n/a
     - 60,248
     - n/a
   * - R06
     - tile
     - working tree, 07:06 (before R04)
     - detailed route, stopped after pass 2
     - -532
     - -286
     - +25 / +2.8
     - 0 (run 1: 123)
     - 5,267
     - about 57,000
     - about 60%
   * - R07
     - top
     - working tree, 08:46, tile views of the placed tile
     - clock tree, failed in legalization
     - -563
     - -93
     - -45.6 (fast)
     - n/a
     - n/a
     - 46,241
     - n/a
   * - R08
     - tile
     - commit 30adbc0
     - placement with timing repair
     - -3.8
     - -0.009
     - +10.7
     - n/a
     - n/a
     - 60,232
     - 55.4%
   * - R09
     - top
     - commit 30adbc0, tile views of R08
     - placement with timing repair
     - -96.2
     - -5.45
     - +11.6
     - n/a
     - n/a
     - 44,089
     - n/a

   * - R10
     - tile
     - commit 41af8ae
     - clock tree with setup repair
     - -61.6 after the tree, 0.0 after repair
     - -7.51 after the tree
     - -76.9, 4,433 hold buffers
     - n/a
     - n/a
     - 60,232
     - 55.4% placed
   * - R11
     - top
     - commit 41af8ae, placed tile views
     - placement, stopped by a Tcl error after SLVT repair
     - -112.7
     - n/a
     - n/a
     - n/a
     - n/a
     - 44,089
     - n/a
   * - R12
     - top
     - commit 41af8ae, placed tile views
     - placement with timing repair
     - -112.8
     - -5.51
     - +11.6
     - n/a
     - n/a
     - 44,089
     - n/a
   * - R13
     - tile
     - commit b1726c3, chains grouped by clock gate
     - clock tree with setup and hold repair
     - -0.1
     - -0.0001
     - +15.8 (SS), +10.0 (FF), 1,213 hold buffers
     - n/a
     - n/a
     - 60,232
     - 55.4% placed
   * - R14
     - tile
     - R13 with repair at global route
     - global route with repair
     - +0.1 (from -99.3)
     - 0
     - +6.4 (SS), -0.2 (FF)
     - 0
     - n/a
     - 65,122 placed
     - n/a
   * - R15
     - top
     - commit b1726c3, placed tile views
     - placement with timing repair
     - -114.5
     - -2.92
     - +11.6
     - n/a
     - n/a
     - 44,031
     - n/a
   * - R16
     - top
     - commit 2f34501, placed tile views
     - placement with timing repair
     - -131.0 (scan ports), -80.6 otherwise
     - -1.42
     - +11.5
     - n/a
     - n/a
     - 44,031
     - n/a
   * - R17
     - top
     - R16 with the tile's clock-tree views
     - clock tree, stopped in setup repair
     - -668.7 (reset input), -456 (scan ports)
     - -107.1
     - n/a
     - n/a
     - n/a
     - 44,031
     - n/a
   * - R18
     - tile
     - R14
     - detailed route, lost when fill failed
     - n/a
     - n/a
     - n/a
     - 0
     - 6 in the last pass
     - 65,122 placed
     - n/a
   * - R19
     - tile
     - R14, fillers of every Vt
     - detailed route, final, GDS
     - -71.2 (SS extracted)
     - -4.16
     - -7.0 (SS), -11.8 (FF)
     - 0
     - 0
     - 65,122 placed
     - 57.85%
   * - R20
     - top
     - R16, tile pins balanced
     - clock tree, stopped when hold repair ran out of buffers
     - -184.6
     - -80.4
     - -265.7 before repair
     - n/a
     - n/a
     - 44,031
     - n/a
   * - R21
     - top
     - R20 with SRAM pins on register leaves
     - clock tree, hold repair capped at 7,143 buffers
     - -184.6
     - -102.2
     - -29.0 (SS), -43.9 (FF)
     - n/a
     - n/a
     - 44,031
     - n/a

   * - R22
     - top
     - R16 on the routed tile's views, no hold repair
     - clock tree
     - -163.5
     - -63.5
     - -244.3 (SS), -144.8 (FF)
     - n/a
     - n/a
     - 44,031
     - n/a
   * - R23
     - tile
     - R19
     - ECO, stopped by RSZ-0074
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 65,122 placed
     - n/a
   * - R24
     - tile
     - R19, global routes rebuilt first
     - ECO repair, detailed route stopped by DRT-1231
     - +0.1 (own parasitics, before routing)
     - 0
     - +10.0 (own parasitics)
     - n/a
     - 6,687 in pass 0 at 70%
     - 539 cells changed
     - n/a
   * - R25
     - top
     - R22
     - global route with repair_design
     - -252.4
     - -129.9
     - -268.7 (SS), -213.5 (FF)
     - 0
     - n/a
     - 58,469 placed
     - n/a
   * - R26
     - top
     - R25
     - detailed route, final, GDS
     - -569.5 (SS extracted)
     - -177.3
     - -263.3 (SS), -174.5 (FF)
     - 0
     - 0
     - 58,469 placed
     - n/a
   * - R27
     - top
     - R26, commit 6f8c908
     - full sign-off run
     - -601.7 (sign-off)
     - -176.4
     - -263.3 (SS)
     - 0
     - 0 (sign-off DRC)
     - 44,208 synthesis
     - n/a
   * - R28
     - top
     - R16 placement
     - tree, second tree build for the tiles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R29
     - top
     - R16 placement
     - tree, root chain on the gate tree only
     - -334.9
     - -28.6
     - -231.5 (SS)
     - n/a
     - n/a
     - n/a
     - n/a
   * - R30
     - top
     - R16 placement
     - tree, hold repair with buffers (DPL-0036)
     - -98.9
     - -21.9
     - +18.7 (SS), -6.4 (FF), 7,114 buffers
     - n/a
     - n/a
     - n/a
     - n/a
   * - R31
     - tile
     - R19
     - ECO, stopped in detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,075
     - n/a
     - n/a
   * - R32
     - tile
     - commit 6f8c908, M5 at 2.7 um
     - detailed route, final, GDS
     - -75.8 (SS extracted)
     - -4.6
     - -6.8 (SS), -10.7 (FF)
     - 0
     - 0
     - 65,240 placed
     - n/a
   * - R33
     - top
     - R16 placement
     - tree, setup and hold repair (DPL-0036)
     - -10.5
     - -0.01
     - +18.7 (SS), -29.0 (FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - R34
     - top
     - R16 placement
     - tree, wider legalization, HB4xp67_R
     - -158.0
     - -3.3
     - +18.7 (SS), -28.6 (FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - R35
     - top
     - R16 placement
     - tree, LVT delay cells, 876
     - -142.6
     - -4.2
     - +18.7 (SS), -10.7 (FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - R36
     - top
     - R35
     - global route, stopped (overflow after 25 extra iterations)
     - n/a
     - n/a
     - n/a
     - open
     - n/a
     - n/a
     - n/a
   * - R37
     - tile
     - R32
     - ECO (clock upsizing, neighbours, DRT-1231 retry)
     - -286.5 (SS extracted)
     - -25.3
     - -3.9 (SS), -34.1 (FF)
     - n/a
     - 0
     - n/a
     - n/a
   * - R38
     - tile
     - R32, commit d447f1e
     - full sign-off run
     - -75.8 (sign-off)
     - -4.5
     - -12.3 (FF)
     - 0
     - 0 (sign-off DRC)
     - 60,232 synthesis
     - 57.90%
   * - R39
     - tile
     - R32
     - ECO again (clock wires kept), stopped in detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,141
     - n/a
     - n/a
   * - R40
     - tile
     - R32, commit dd5ce5b
     - ECO without clock upsizing; stopped at DRT-1231
     - +0.3 (flow, before routing)
     - n/a
     - +10.0 (flow, before routing)
     - n/a
     - n/a
     - n/a
     - n/a
   * - R41
     - top
     - commit bfa9ea0
     - channels softly blocked; clock tree; global route stopped
     - -2.2 placed; -110.8 after the tree
     - -3.7
     - +11.0 (SS), -31.6 (FF)
     - left after 11 extra iterations
     - n/a
     - n/a
     - n/a
   * - R42
     - top
     - commit 34d14d4
     - cells moved out of channels, density 0.40; clock tree; five-pass route probe
     - -68.1 placed; -123.9 after the tree
     - -1.2
     - +16.4 (SS), -53.0 (FF)
     - 3,024 gcells (probe)
     - n/a
     - n/a
     - n/a
   * - R43
     - tile
     - R32, commit 03a966a
     - ECO routed (neighbours' clock nets rerouted)
     - -268.7 (SS extracted)
     - -50.8
     - -113.8 (SS), -120.5 (FF)
     - n/a
     - 0
     - n/a
     - n/a
   * - R45
     - top
     - commits b6aa5a8 to 5d15073
     - pins to the row-1 channels; clock tree; global route and repair; stopped with GRT-0229
     - -97.7 placed; -58.9 after the tree; -59.8 after repair at global route
     - -0.8 after the tree
     - +24.7 (SS), -30.3 (FF) after the tree
     - 0 after 12 extra iterations
     - n/a
     - n/a
     - n/a
   * - R46
     - tile
     - R32, commit 584c01a
     - ECO routed (clock wires kept)
     - -299.8 (SS extracted)
     - -41.6
     - -28.9 (SS), -48.0 (FF)
     - n/a
     - 0
     - n/a
     - n/a
   * - R47
     - top
     - R45's tree, commit b1c9b98
     - global route and repair (buffers kept)
     - -63.2 (global route)
     - -2.7
     - +22.7 (SS), +1.4 (FF)
     - 0
     - n/a
     - n/a
     - n/a
   * - R48
     - top
     - R26, commit 166ed37
     - signoff --only ir
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R47
     - top
     - R45's tree, commit b1c9b98
     - detailed route and extraction (continued)
     - -85.2 (extracted)
     - -10.9
     - +7.1 (SS), -16.5 (FF)
     - n/a
     - 0
     - n/a
     - n/a
   * - R49
     - tile
     - R32, commit ba21800; routing finished with commit 2e499df
     - ECO repair, then routing with the clock nets held as special wiring
     - +0.3 (repair); -317.7 (extracted after the ECO)
     - -44.0 (extracted)
     - +10.0 (FF, repair); -31.0 (SS), -49.4 (FF) extracted
     - n/a
     - 0
     - n/a
     - n/a
   * - R50
     - top
     - R47, commit af6968a
     - signoff, every check but bench, coverage, mutants, DRC
     - -85.2 (sign-off)
     - n/a
     - -29.8 (FF), -187.5 (SS, shift)
     - n/a
     - n/a
     - 44,208
     - n/a
   * - R50x
     - top
     - R47, commit a9b4ccd
     - signoff --only crossings
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R51
     - top
     - R45's placement, commit 9e3a817
     - clock tree with port registers balanced; global route stopped
     - -110.0 after the tree
     - -1.1
     - +21.5 (SS), +9.9 (FF)
     - 119 after 50 extra iterations
     - n/a
     - n/a
     - n/a
   * - R52
     - top
     - R45's placement, commit 364f040
     - clock tree, repeater at each tap; global route
     - -112.3 after the tree
     - -0.8
     - +21.5 (SS), +10.0 (FF)
     - see runs/top_route.rst
     - n/a
     - n/a
     - n/a
   * - R53
     - top
     - commit 766b0d1 (RTL, taken back in 0d764d1), flow of commit 2e499df
     - placement; clock tree with slew split and port balancing; global route, repair stopped
     - -149.2 placed; -109.1 after the tree; -850.9 at global route before repair
     - -3.2 placed; -3.7 after the tree
     - +25.8 (SS), -51.9 (FF, the reset hold target) after the tree
     - 0 after 24 extra iterations
     - n/a
     - 44,236 synthesis
     - n/a
   * - R53b
     - top
     - R53's global placement, channels closed to cells
     - placement, stopped in legalization
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 44,236 synthesis
     - n/a
   * - R53c
     - top
     - R53's placement, tree with -balance_levels (obsolete)
     - clock tree, stopped (the same tree as R53's)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R54
     - tile
     - R32, probe
     - setup repair by resizing and Vt alone, on the extracted parasitics
     - -9.0 (repair)
     - 0.0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R55
     - tile
     - R32, commit 3a35b39
     - ECO: sizing-only setup repair, hold repair, held-clock scratch route; route stopped four times on DRT-1231 and then lost with its machine
     - -9.0 (repair)
     - n/a
     - +10.0 (repair, FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - R56
     - top
     - R47, commit 4fdad40
     - sign-off DRC alone at 5 jobs; lost with its machine at 111 of about 429 windows
     - n/a
     - n/a
     - n/a
     - n/a
     - not judged
     - n/a
     - n/a
   * - R57
     - top
     - commit ad2db16, the tile's placed views
     - placement with the strip relays (2 nets, 6 buffers)
     - -97.4
     - -2.5
     - -196.8
     - n/a
     - n/a
     - 56,561 placed
     - n/a
   * - R58a
     - top
     - RTL of commit 766b0d1, the tile's placed views
     - placement with the strip relays; adder cells legalized into the snapshot channel
     - -149.5
     - -4.1
     - -196.8
     - n/a
     - n/a
     - 56,493 placed
     - n/a
   * - R58
     - top
     - commit 886e698, the tile's placed views
     - placement with the relays and cells moved off the tiles (617)
     - -9.5
     - -0.02
     - -121.3
     - n/a
     - n/a
     - 56,440 placed
     - n/a
   * - R59
     - tile
     - the rebuilt R32, commit 3a35b39's ECO
     - ECO: setup by resizing and Vt alone, hold repair, held-clock scratch route (four attempts, 0 markers), extraction
     - -29.6
     - -0.4
     - +9.4 (FF)
     - n/a
     - 0
     - 65,006 nets
     - n/a
   * - R60
     - top
     - commit c052027, the routed tile's views
     - clock tree (-0.3 after repair); global route 0 overflow after 44 iterations, -1,539.7 before repair; stopped
     - -1,539.7 (global route)
     - -138.3
     - -229.2
     - 0
     - n/a
     - n/a
     - n/a
   * - R61
     - top
     - commit 5719bb6, the routed tile's views
     - global route and repair (0 overflow after 10 iterations), then detailed route
     - -12.7 (global route)
     - -0.08
     - +12.2 (SS), -38.7 (FF, reset target)
     - 0
     - see section 5
     - 62,115
     - n/a
   * - R62
     - tile
     - R59, commit 4e7c65c
     - sign-off, all checks: 23 passed; slack, electrical open; routing and DRC failed (corner spacing at held clock nets)
     - -29.6
     - -0.4
     - +7.7 (FF)
     - n/a
     - 46 (sign-off)
     - n/a
     - n/a
   * - R63
     - top
     - commit 5719bb6, the tile's placed views
     - placement (the placed target)
     - -13.1
     - -0.1
     - -102.3
     - n/a
     - n/a
     - 56,584 placed
     - n/a
   * - R64
     - top
     - R61, commit 8142a65
     - sign-off without coverage, mutants and DRC, stopped before clocks, routing and levels ended: equiv, rtl, gatesim fail (a clock gate removed by the tree's port balancing); slack, electrical open
     - -72.9
     - -4.6
     - -7.9 (FF)
     - n/a
     - not run
     - n/a
     - n/a
   * - R65
     - tile
     - the rebuilt R32
     - sign-off, all checks: SIGNOFF OPEN, 26 passed, slack and electrical open (R38's figures)
     - -75.8
     - -4.5
     - -12.3 (FF)
     - n/a
     - 0
     - 60,232 synthesis
     - n/a
   * - R66
     - top
     - R61's placement, commit f77a4d9
     - tree with gated groups kept under their gates; global route 0 overflow, repair; routed to 0 router markers (12 threads), extracted setup -76.2, hold -46.3 (SS, the raw reset's target)
     - -7.6 (global route)
     - -0.01
     - +19.7 (SS), -39.5 (FF, reset target)
     - 0
     - n/a
     - 61,903
     - n/a
   * - R67
     - top
     - R66 routed, RTL of commit c4cb8a2 (checkout 17fb955), R32's tile views
     - sign-off without coverage and mutants (DRC on its own): 16 passed; equiv, rtl, gatesim, power, ir pass under stale pending rows; slack, clocks (port skew 99.9), electrical (94 pins), levels open
     - -76.2
     - -2.7
     - -8.7 (FF)
     - 0
     - pass (own run, 429 windows)
     - n/a
     - n/a
   * - R68
     - tile
     - R32's placement, commits 4f066c5 to ca54af6
     - branch balance, margins, input launch skew, delay-cell hold repair, global-route resistance x 1.5; four trees, the last -16.4 after legalization; global route 0 overflow, -87.8 after repair (link inputs); routed to 0 router markers (10 threads); own extraction setup -80.4 (scan_in into u_mbank; the rotator's worst -43.4), hold -8.0 (SS) and -34.6 (FF, mx_valid inputs)
     - -80.4
     - -2.8
     - -34.6 (FF)
     - 0
     - 0 (router)
     - 65,253
     - n/a
   * - R70
     - tile
     - R68 routed
     - sign-off without coverage and mutants: SIGNOFF FAIL, 22 passed (DRC, LVS, IR, equiv, rtl, gatesim, power); clocks fail (one port register 62.3 ps early, 63.3 ps of clock slew); slack and electrical open (42 slew pins)
     - -149.5
     - -13.9
     - -0.7 (FF)
     - n/a
     - 0
     - 65,253 placed
     - 58.2%
   * - R69
     - top
     - link stages (commit c92603e), R32's tile views, own build folder
     - placement -4.8 with the stages spread at their rows; tree -34.1 (west strip); global route 0 overflow, -99.2 after repair with the resistance x 1.5 (accumulator), no link path failing; not routed
     - -99.2 (global route)
     - -26.3
     - +10.9 (SS), -37.3 (FF, reset target)
     - 0
     - n/a
     - 64,016
     - n/a
   * - R71
     - tile
     - commit d98dd1b, synthesis to GDS, new build folder
     - port budgets of the specification's section 9.7, branches at the register mean; global route 0 overflow, -20.9 after repair; routed to 0 router markers (10 threads); own extraction setup -38.3 (sched to rotator), hold -7.4 (FF)
     - -38.3
     - -1.19
     - -7.4 (FF)
     - 0
     - 0 (router)
     - 65,400
     - n/a
   * - R72
     - tile
     - R71 routed (``9_final``)
     - sign-off without coverage and mutants: SIGNOFF FAIL, 21 passed; clocks pass (port skew 21.8, clock slew 57.4) under a stale pending row; sdc fails on the configuration's old 500 ps input bar; slack and electrical open (1 slew pin, 1 capacitance pin)
     - -38.3
     - -1.19
     - -7.4 (FF)
     - n/a
     - 0
     - 65,400 placed
     - n/a
   * - R73
     - tile
     - Vt ECO ``12_vt`` on R71 (commit 11d2166)
     - 509 cells to SLVT, 2 to RVT, no wire touched; sign-off without coverage and mutants: setup, hold, clocks, sdc, DRC, LVS, IR, equiv, gate-level bench pass; electrical open (1 slew pin 0.329 ns, 1 output 23.41 fF)
     - +1.4
     - 0
     - +1.3 (FF)
     - n/a
     - 0
     - 65,400 placed
     - n/a
   * - R74
     - tile
     - ``12_vt``, as R73
     - the same checks with ``--record``, figures written to ``signoff.csv``
     - +1.4
     - 0
     - +1.3 (FF)
     - n/a
     - 0
     - 65,400 placed
     - n/a
   * - R75
     - top
     - commit d98dd1b, R71's tile views, synthesis to global route
     - tree spread 262.3 (SS); global route 0 overflow, -172.7 before repair and -61.8 after (accumulator, strips), hold -41.3 (FF, raw reset target); not routed
     - -61.8 (global route)
     - -6.89
     - +17.9 (SS), -41.3 (FF)
     - 0
     - n/a
     - 63,522
     - n/a
   * - R76
     - tile
     - sign-off of the first 12_vt with the slew step (written after extraction)
     - stopped: routing, DRC and LVS failed on the database without the router's patches (the stage's fault, mended)
     - n/a
     - n/a
     - n/a
     - n/a
     - fail (patches)
     - 65,400
     - n/a
   * - R77
     - tile
     - sign-off of the corrected 12_vt (commit 7c4ff61's stage on R71's rebuild)
     - SIGNOFF PARTIAL, 25 checks pass, electrical open on one capacitance pin (23.41 fF at SS against 23.04); the slew pin of R73 is gone
     - +1.4
     - 0
     - +1.3 (FF)
     - 0
     - pass
     - 65,400
     - n/a
   * - R78
     - tile
     - 13_eco (eco_electrical.tcl) on 12_vt
     - capacitance pin split by a clone, three attempts (DRT-1231 twice), 0 markers; hold -26.6 (FF) on matrix-bank registers clocked about 80 ps late; not delivered
     - +0.9
     - 0
     - -26.6 (FF)
     - n/a
     - 0 markers
     - 65,401
     - n/a
   * - R79
     - top
     - this session's flow, R71's tile views, synthesis to 9_final
     - global route as R75; detailed route 59 min at 12 threads, 0 markers; extracted -93.5 (sample-bus inputs into the strips)
     - -93.5
     - -26.70
     - +27.7 (SS), -42.3 (FF, raw reset target)
     - 0
     - 0 markers
     - 63,522
     - n/a
   * - R80
     - top
     - 12_vt on R79
     - Vt ECO: 2,536 cells to SLVT, 33 slowed for hold, 100 swapped for slew; two tries stopped in the timer first (mended)
     - -27.6
     - -1.68
     - +17.5 (SS), -38.7 (FF, raw reset target)
     - n/a
     - not run
     - 63,522 (SLVT 7.4%)
     - n/a
   * - R81
     - tile
     - sign-off with --record on 12_vt rebuilt by the final stage script (commit 05ef02b)
     - SIGNOFF PARTIAL, 24 checks pass, electrical open on the one capacitance pin; runs/signoff.csv written
     - +1.4
     - 0
     - +1.3 (FF)
     - n/a
     - pass
     - 65,400
     - n/a
   * - R82
     - top
     - sign-off of R80 without DRC (commit 05ef02b)
     - setup -10.6 (3 endpoints, the raw reset rst_n into the core reset synchronizer), hold met at every corner, 31 slew pins (SS); the other checks as in electrical_and_top_route.rst
     - -10.6
     - -0.011
     - +0.1 (FF)
     - n/a
     - not run
     - 63,522
     - n/a
   * - R83
     - top
     - sign-off --only clocks,routing,ir,sdc on R80 (commit 8afc74e)
     - stopped once its timing was written (R86 repeats it on the same tree); its clock arrivals give the port skew by unit in top_signoff_and_cap_eco.rst
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,522
     - n/a
   * - R84
     - both
     - 12_vt with the Vt stage mended (all-pin setup guard, raw reset bound 120 ps); the top's run by hand in a scratch folder, moved in behind its key
     - tile: the cells of R81 again, +1.4 / +2.7 ps (FF); top: -27.6 ps, hold +0.1 ps (FF), 2,536 to SLVT, 31 slowed, 100 for slew, SLVT 7.4%
     - -27.6
     - -1.671
     - +0.1 (FF)
     - n/a
     - n/a
     - 63,522
     - n/a
   * - R85
     - tile
     - 13_eco with the clock nets held as special wiring
     - failed: five attempts stopped on DRT-1231 at scan-enable pins (the router still routed every net)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 65,401
     - n/a
   * - R86
     - top
     - sign-off of R84 without DRC, coverage and mutants
     - SIGNOFF PARTIAL: setup -0.5 ps (2 west strip inputs), hold met, raw reset +8.0 ps, port skew 89.9 ps, 31 slew pins, levels open; LVS, equiv, routing, IR, power and the rest pass
     - -0.5
     - -0.001
     - +0.1 (FF)
     - n/a
     - n/a
     - 63,522
     - n/a
   * - R87
     - top
     - sign-off --only drc on R84 (6,172 s, -j 6)
     - the judged rules pass on 429 of 2,145 windows; only the stale pending row failed, and is removed
     - n/a
     - n/a
     - n/a
     - n/a
     - pass
     - 63,522
     - n/a
   * - R88
     - tile
     - 13_eco with every routed net held (ECO_HOLD_ALL)
     - routed only the edited nets; +1.3 ps, +2.7 ps (FF), no output over 97% of its limit; one M2 short at the clone against a held net
     - +1.3
     - 0
     - +2.7 (FF)
     - n/a
     - 1 marker
     - 65,401
     - n/a
   * - R89
     - tile
     - R88 with the nets of each marker released and routed again
     - stopped by hand: attempt 2 stayed at 3 markers after 16 iterations
     - n/a
     - n/a
     - n/a
     - n/a
     - 3 markers
     - 65,401
     - n/a
   * - R90
     - tile
     - R89 with the nets whose M1 to M3 wires cross the clone's box released (87)
     - stopped by hand: 1,704 markers after the first pass, 118 at the 22nd iteration, not converging; 13_eco not delivered
     - n/a
     - n/a
     - n/a
     - n/a
     - 118 markers
     - 65,401
     - n/a
   * - R91
     - both
     - flat timing (scripts/flat_timing.py) on the tile and top 12_vt of R84, four sessions
     - func setup -54.8 (SS, snap_ready), func hold -25.2 (FF), shift hold -9.2 (FF), shift setup met
     - -54.8
     - -0.394
     - -25.2 (FF)
     - n/a
     - n/a
     - n/a
     - n/a
   * - R92
     - tile
     - sign-off with --record on 12_vt of R84 (commit 03a0db2)
     - SIGNOFF PARTIAL, 24 checks pass, electrical open on the one capacitance pin; runs/signoff.csv unchanged
     - +1.4
     - 0
     - +1.3 (FF)
     - n/a
     - pass
     - 65,400
     - n/a
   * - R93
     - both
     - make handoff from 12_vt of both levels (commit 03a0db2), then scripts/handoff_check.py
     - every view written; LEF and GDS agree at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R94
     - top
     - sign-off --only levels after R92
     - open: the tile says PARTIAL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R95
     - top
     - sign-off --only power,ir after R92 (the tiles counted with their own run's power)
     - 263.9 mW at the TT workload; drop 0.885% (VDD), 0.893% (VSS); ir_total 1.51% at 1.25 times full load with R92
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,522
     - n/a
   * - R96
     - both
     - own checks on 12_vt of both levels (scan_shift, four_state, outline, slvt_share, scan_ports, gated_flops)
     - all PASS; scan_shift and power_ratio now follow TILE_FINAL and TOP_FINAL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R97
     - both
     - scripts/power_ratio.py on 12_vt of both levels with SPEF (2,320 s)
     - PASS: idle 5.3%, single carrier 10.9% of 259.33 mW (TT, one tile as netlist, seven scaled)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R98
     - both
     - scripts/flat_timing.py on 12_vt of both levels, func only, the port reference the top's own registers
     - FAIL: func setup -25.7 ps at SS (49 endpoints, the link valid paths into the tiles), func hold -9.2 ps at FF (6, tile outputs into the link stages); the port misses of R91 gone
     - -25.7
     - -0.34
     - -9.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - R99a
     - top
     - eco_top.tcl on 12_vt with the slew class (35 edge repeaters moved, 16 drivers sized up), 151 nets, held-wiring route
     - stopped: 6,212 router markers, then 119 to 140 from the 20th iteration to the 30th
     - n/a
     - n/a
     - n/a
     - n/a
     - 119
     - n/a
     - n/a
   * - R99b
     - top
     - eco_top.tcl without the slew class (13_eco): 109 cells changed, 64 nets, held-wiring route
     - routed: 2,154 markers to 0 in six iterations; equivalence PASS; own extraction read with the SDC first -54.3 ps (port reference chosen before the parasitics), with the parasitics first -0.3 ps / -2.2 ps (FF)
     - -0.3
     - n/a
     - -2.2
     - n/a
     - 0
     - n/a
     - n/a
   * - R100
     - tile
     - eco_electrical.tcl, the capacitance clone at its far loads, held-wiring route
     - stopped: 928 markers to 64 by the 8th iteration, 64 to the 13th
     - n/a
     - n/a
     - n/a
     - n/a
     - 64
     - n/a
     - n/a
   * - R101
     - top
     - sign-off on 13_eco, every check but DRC, coverage and mutants (stopped after its timing)
     - port registers within -34.6 / +35.7 ps (SS), -28.2 / +34.4 ps (TT), -23.9 / +34.8 ps (FF), none over 45.45 ps; setup -0.3 ps, hold -2.2 ps (FF); 31 slew pins
     - -0.3
     - n/a
     - -2.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - R102
     - both
     - scripts/flat_timing.py, tile 12_vt and top 13_eco, func only
     - FAIL: setup -5.0 ps (SS, 5 endpoints, u_tile_e1/u_link_rx.cell_5028), hold -2.2 ps (FF, 9)
     - -5.0
     - -0.01
     - -2.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - R104
     - top
     - eco_vt_final.tcl on 13_eco (14_vt): Vt swaps only
     - 16 cells slowed for hold, 12 to SLVT; own extraction +4.6 ps (SS), hold +0.2 ps (FF)
     - +4.6
     - 0.0
     - +0.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - R105
     - top
     - sign-off on 14_vt, every check but DRC, coverage and mutants (-j 6)
     - SIGNOFF FAIL: routing 170 corner-spacing errors; setup +4.6 ps, hold -1.2 ps (FF); port skew met at every corner; 31 slew pins; levels open
     - +4.6
     - 0.0
     - -1.2
     - n/a
     - 170
     - n/a
     - n/a
   * - R106
     - top
     - sign-off --only drc on 14_vt (-j 5, 7,134 s)
     - FAIL: M2.S.6 39, M3.S.6 121; 14_vt not delivered
     - n/a
     - n/a
     - n/a
     - n/a
     - 160
     - n/a
     - n/a
   * - R107
     - both
     - scripts/flat_timing.py, tile 12_vt and top 14_vt, four sessions
     - FAIL: func setup -5.0 ps, func hold -1.4 ps; shift hold +1.3 ps, shift setup met
     - -5.0
     - -0.01
     - -1.4
     - n/a
     - n/a
     - n/a
     - n/a
   * - R108
     - top
     - own checks on 14_vt (scan_shift, four_state, outline, slvt_share, scan_ports, gated_flops)
     - all PASS (four_state run again after an out-of-memory kill); SLVT 7.48%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R109
     - top
     - make THREADS=1 handoff-bfw_top, run while TOP_FINAL named 14_vt (the R104 form)
     - hand-off views of that 14_vt; superseded
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R110
     - top
     - stage 13_mend on 13_eco (flow/eco_mend.tcl, 6 threads, commit 3a6b652): router check of the routed DEF, nets of new markers routed again as regular wiring, four rounds
     - new markers 171 counted, then 21, then 1 (net12162 / u_gs.cell_5327 on M4, not reported by R105); 324 nets routed again, 2 released
     - n/a
     - n/a
     - n/a
     - n/a
     - 1 new
     - n/a
     - n/a
   * - R111
     - top
     - stage 14_vt on 13_mend (eco_vt_final.tcl with its targets passed in ps, commit 2216ad8)
     - 220 cells slowed for hold, 38 to SLVT; own extraction, parasitics read first: setup +8.1 ps, hold +6.0 ps (FF); SLVT 7.4%
     - +8.1
     - 0.0
     - +6.0
     - n/a
     - n/a
     - 63549
     - n/a
   * - R112
     - top
     - sign-off on the delivered 14_vt, every check but DRC, coverage and mutants (-j 6, 3,531 s)
     - SIGNOFF FAIL only on the pending rows of slack and clocks, which pass (removed); setup +8.1 ps, hold +5.5 ps (FF), port skew within 35.7 ps, none over; routing, LVS, equivalence pass; electrical open (31 slew pins), levels open
     - +8.1
     - 0.0
     - +5.5
     - n/a
     - 0
     - n/a
     - n/a
   * - R113
     - top
     - sign-off --only drc on the delivered 14_vt (-j 8)
     - DRC PASS, 3 of 3 items (429 of 2,145 windows, 4,564 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - R114
     - top and tile
     - scripts/flat_timing.py, func, FF then SS, TILE_FINAL=12_vt TOP_FINAL=14_vt
     - func hold +0.8 ps (FF); func setup -5.0 ps (SS, 4 endpoints into u_tile_e1, TNS -12.1 ps)
     - -5.0
     - n/a
     - +0.8
     - n/a
     - n/a
     - n/a
     - n/a
   * - R115
     - top
     - make THREADS=1 handoff-bfw_top from the delivered 14_vt
     - 16 files in build/handoff/bfw_top, manifest at commit 2216ad8 with the working tree's TOP_FINAL and sign-off configuration naming 14_vt (committed after)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R116
     - top
     - own checks on 14_vt (outline, slvt_share, scan_ports, gated_flops, scan_shift)
     - all PASS; SLVT 7.43%; four_state not run again
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R117
     - top and tile
     - scripts/flat_timing.py, shift, FF and SS side by side, TILE_FINAL=12_vt TOP_FINAL=14_vt
     - shift hold +7.7 ps (FF), setup met (SS); ungated registers only (581 in the port reference)
     - +4915.9
     - 0.0
     - +7.7
     - n/a
     - n/a
     - n/a
     - n/a
   * - R118
     - tile
     - probe: eco_vt.tcl of commit 6ee7425 (targets in seconds) on 9_final rebuilt from synthesis (as R71: -38.3 / -7.4 ps)
     - 509 cells to SLVT, 2 slowed for hold; own extraction +1.4 / +2.7 ps (FF)
     - +1.4
     - 0
     - +2.7
     - n/a
     - n/a
     - 65,400
     - n/a
   * - R119
     - tile
     - make, 12_vt with the mended stage (commit e7b3e3e)
     - 660 cells to SLVT, 26 slowed for hold; own extraction +12.2 / +5.5 ps (FF)
     - +12.2
     - 0
     - +5.5
     - n/a
     - n/a
     - 65,400
     - n/a
   * - R120
     - tile
     - sign-off with --record on R119's 12_vt, every check but coverage and mutants (-j 4, 1,492 s)
     - SIGNOFF PARTIAL, 24 checks pass (DRC, LVS among them), electrical open on the one capacitance pin; setup +12.2 ps (SS), hold +2.4 ps (FF), 30.03 mW
     - +12.2
     - 0
     - +2.4
     - n/a
     - pass
     - 65,400
     - n/a
   * - R121
     - tile
     - own checks on R119's 12_vt (scan_shift, four_state, outline, slvt_share, scan_ports, gated_flops)
     - all PASS; SLVT 4.39% (2,874 of 65,400), gated flops 97.71%, 0 of 800 samples unknown
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 65,400
     - 58.12%
   * - R122
     - top
     - probe: eco_vt.tcl of commit 6ee7425 on 9_final rebuilt from synthesis (as R75: -93.5 / -42.3 ps)
     - 2,536 cells to SLVT, 31 slowed for hold; own extraction -27.6 / +0.1 ps (FF), as R84
     - -27.6
     - -1.671
     - +0.1
     - n/a
     - n/a
     - 63,522
     - n/a
   * - R123
     - top
     - make, 12_vt with the mended stage (commit e7b3e3e)
     - 2,847 cells to SLVT, 114 undone for hold, 128 slowed for hold; own extraction -31.1 / +6.1 ps (FF); SLVT 7.9%
     - -31.1
     - -1.706
     - +6.1
     - n/a
     - n/a
     - 63,522
     - n/a
   * - R124
     - top
     - make flow: 13_eco_repair, 13_eco, 13_mend and 14_vt on R123 (ECO stages at 12 threads, commit 0e42b64)
     - port registers 0 of 1,414 over (518 on 12_vt); 13_mend 170 new markers to 2 after four rounds; 14_vt 112 cells slowed for hold, own extraction +12.8 / +6.0 ps
     - +12.8
     - 0
     - +6.0
     - n/a
     - 2 router markers
     - 63,549
     - n/a
   * - R125
     - top
     - sign-off on R124's 14_vt, every check but DRC, coverage and mutants (-j 6, 1,441 s)
     - SIGNOFF PARTIAL, 24 checks pass (routing, LVS among them), electrical (31 slew pins) and levels open; setup +12.8 ps (SS), hold +5.4 ps (FF), port skew 35.7 ps, 264 mW
     - +12.8
     - 0
     - +5.4
     - n/a
     - pass (R126)
     - 63,549
     - n/a
   * - R126
     - top
     - sign-off --only drc on R124's 14_vt (-j 8)
     - DRC PASS, 3 of 3 items (429 of 2,145 windows, 1,895 s)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - R127
     - top and tile
     - scripts/flat_timing.py, func, FF then SS, TILE_FINAL=12_vt TOP_FINAL=14_vt on the rebuilt layouts
     - PASS: func hold +0.8 ps (FF), func setup +12.2 ps (SS); shift in R129
     - +12.2
     - 0.0
     - +0.8
     - n/a
     - n/a
     - n/a
     - n/a
   * - R128
     - top
     - own checks on R124's 14_vt (outline, slvt_share, scan_ports, gated_flops)
     - all PASS; channels 9.984 um, SLVT 7.87%, gated flops 92.88%; scan_shift and four_state not run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 63,549
     - n/a
   * - R129
     - top and tile
     - scripts/flat_timing.py, shift, FF then SS, TILE_FINAL=12_vt TOP_FINAL=14_vt on the rebuilt layouts
     - PASS: shift hold +7.7 ps (FF), setup met (SS); ungated registers only (581 in the port reference)
     - +4915.9
     - 0.0
     - +7.7
     - n/a
     - n/a
     - n/a
     - n/a
   * - R130
     - top
     - scripts/scan_shift.py bfw_top, TILE_FINAL=12_vt TOP_FINAL=14_vt, on the delivered 14_vt of R124 (commit 7d322e5)
     - PASS: 6 chains, 9,137 flops, and the 64 tile chains through the tile pins (1,831 shifts at 10 ns), 94 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R131
     - top
     - scripts/four_state.py bfw_top on 14_vt.v of the top and 12_vt.v of the tile (commit 7d322e5)
     - PASS: 0 of 1,000 samples unknown (snap_ready, ev_req_ready, ev_rsp_valid, sbus_out_valid, ring_out_valid, 200 cycles after each reset), 198 s, 16.4 GB
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R132
     - both
     - scripts/power_ratio.py, TILE_FINAL=12_vt TOP_FINAL=14_vt, on the delivered netlists with SPEF (commit ea3d496)
     - PASS: idle 5.4%, single carrier 10.9% of 259.41 mW (TT, one tile as netlist, seven scaled), 1,494 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R133
     - both
     - scripts/ir_total.py on the sign-off reports of R120 (tile 12_vt) and R125 (top 14_vt) (commit ea3d496)
     - PASS: 1.51% = 1.25 x (0.319% + 0.893%), against 3%
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

The records of these runs are ``first_synthesis.rst`` (R01, and the rotator
count), ``first_placement.rst`` (R02 and R03), ``tile_timing.rst`` (R04 and
R05), ``top_datapath.rst`` (the Gram-Schmidt rate and the SRAM test access) and
``first_route.rst`` (R06, R07 and the first drop estimate),
``placement.rst`` (R08 and R09, the committed flow),
``clock_tree_and_route.rst`` (R10 to R26), ``signoff.rst`` (the first full
sign-off run of the routed tile, on R19) and ``top_clock_tree.rst`` (R27 to
R39: the first full sign-off run of the top, its clock tree rebuilt, the
tile's ECO and its denser grid), ``closure.rst`` (R40 to R48: the tile's
ECO and why it lost its clock tree, the top's channels, pins and M7 derating)
and ``top_route.rst`` (R47's detailed route, its sign-off run R50, the own
checks on it, the port registers balanced in the tree stage, R51 and R52,
and the tile's ECO with its clock held, R49), and ``top_rtl_and_tree.rst``
(R49's routed result, the top RTL change and its placement R53, the clock slew
step and R53's tree and global route, the tile's ECO by sizing, R54 and R55),
and ``top_placement_relays.rst`` (the rebuild, the strip relays and cells
moved off the tiles, R57 and R58, and the layouts built on them and their
sign-off runs, R59 to R66), and ``closure_classes.rst`` (R67 to R70, with
``rc_correlation.rst``, ``stage_equiv.rst``, ``make_keys.rst`` and
``ci_timing.rst``). The hand-off views of both levels and their check against
the GDS are recorded in ``handoff.rst``, and R71 to R75, the tile's Vt ECO
and its sign-off, in ``tile_vt_eco.rst``, and R76 to R82 (the slew step of the
Vt ECO, the tile's capacitance ECO, the top routed again and its Vt ECO) in
``electrical_and_top_route.rst``, and R83 onwards (the Vt stage mended, the
top's sign-off and DRC on it, the capacitance ECO with held wiring, flat
timing, the own checks and power on the delivered netlists) in
``top_signoff_and_cap_eco.rst``, and R98 onwards (flat timing against the
top's own port reference, the top's clock, hold and setup ECO ``13_eco`` and
its Vt touch-up ``14_vt``, their sign-off and flat runs, the fifth attempt
at the tile's capacitance pin, the mend stage ``13_mend`` and the top
delivered as ``14_vt``, R98 to R117) in ``top_clock_eco.rst``, and R118
onwards (the Vt stage's slack units mended and both levels rebuilt) in
``vt_stage_units.rst``.
