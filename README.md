# Dayflower-BFW

Dayflower-BFW is the eigen-beamforming weight engine of a 64T64R massive-MIMO
baseband SoC, in ASAP7 at 1.1 GHz. It accumulates an 8x8 Hermitian covariance
for each of 64 user and subband slots from beam-domain sounding snapshots,
decomposes every finished matrix on one of eight Jacobi tiles (four sorted
cyclic sweeps with CORDIC rotations), re-orthonormalizes the four leading
eigenvectors and holds them in SRAM for the precoder. It also carries the
beamformer's 512-bit sample bus from south to north. The engine is hardened in
two levels: `bfw_tile`, placed eight times, and `bfw_top`, the spine with
eleven 256x128 SRAMs.

![Routed tile, cells coloured by unit](runs/bfw_tile_route.png)

The picture is the routed tile of run R32 (`runs/top_clock_tree.rst`): the
vectoring CORDIC and link logic along the west interface edge, the matrix and
vector banks, the rotator and the sample-bus feedthrough at the east edge.
The routed top of run R61 is in `runs/bfw_top_route.png`, and the top's
placement R58 (the tile's placed views; accumulator in red, the
Gram-Schmidt unit in blue, the dispatcher in orange) in
`runs/bfw_top_place.png`.

## Status

The design is **not signed off**. RTL freeze is declared as of commit 2f34501,
with the tile outline at 124.416 x 146.880 um and the die at 328.320 x
648.000 um (specification, section 9). The top's RTL changed once after it
(commit 886e698: the dispatcher's mask bit a cycle ahead and the
accumulator's ready written with the transfer last), with the same bench
figures.

Every result below was rebuilt from the committed files in this session,
since the earlier build was lost with its machine; the tile's rebuild is
identical to R32 (the same extraction, `runs/top_placement_relays.rst`).

The tile (R32, M5 straps at 2.7 um, routed with no router markers) is the
delivered tile. Its `signoff` run R65 on the rebuild (as R38 on R32) passes
DRC, LVS, IR, clocks, the gate-level bench and the rest; setup (-75.8 ps at
SS), hold (-12.3 ps at FF on sample-bus inputs) and slew (361 pins over
0.32 ns) stay open. Six routed ECOs have missed. The latest, R59, repairs
setup by resizing and Vt alone on the extracted parasitics; its sign-off run
R62 read setup -29.6 ps (the scheduler's select registers, launched 95 ps
after the rotator's capture) with hold met, but 46 corner-to-corner spacing
errors beside the clock nets that the ECO held as special wiring, so it is
not delivered (`runs/top_placement_relays.rst`, section 6).

The top is laid out again on the restored RTL (R61). Placement keeps the
column resets off the tile columns with relays in the spine channel, and
moves cells that global placement leaves in a channel or over a tile past
the spine channel, spread by depth; the top then places at -13.1 ps with the
tile's placed views (R63), which meets the placed target, and at -12.1 ps
with the routed tile's. R61's tree reads -3.6 ps after repair, its global
route ends with no overflow after 10 extra iterations (R47 needed 12, R60
with the cells piled at the channel's edge 44) and reads -12.7 ps after
repair, and detailed routing ends with no markers. Its own extraction reads
setup -72.9 ps at SS, on the dispatcher's link registers into the south
tiles (a register clocked at 905.9 ps, 131 ps after the mean, and about
450 ps of repeated wire), and hold +6.5 ps (SS); the FF hold figure is the
flow's own hold target on the raw reset (-44.7 ps). Its sign-off run R64
(every check but coverage, mutants and DRC) passes the bench, crossings,
LVS, grid, placement and corners, and reads setup -72.9 ps and hold -7.9 ps
(FF), with the shift mode's reset synchronizer now met; but equivalence,
rtl and the gate-level benches fail: the tree stage's port register
balancing had re-hung the accumulator's gated input registers on the
ungated clock. The flow is corrected (commit f77a4d9), so R61 is no layout
of the RTL. R66, the top from the corrected tree, reached global route with
no overflow and -7.6 ps after repair, and sign-off's equivalence, rtl and
gate-level bench checks pass on its netlist (6 of 6, 6 of 6 and 24 of 24); its detailed route was started at the end
of the session, so no routed top of the current RTL has a full sign-off run
yet
(`runs/top_placement_relays.rst`, section 7). Every open item is listed in
`signoff/pending`.

The table compares the targets of the specification with the measured results.
Each figure names its run (records in `runs/`, table in `runs/runs.rst`) or the
commit and command that gave it.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, placed tile | WNS >= -45 ps at placement | -12.5 ps | R13, commit b1726c3 | met |
| Setup at SS, placed top (placed tile views) | WNS >= -45 ps at placement | -13.1 ps (22 endpoints, accumulator and Gram-Schmidt), with the RTL of commit 766b0d1, the strip relays and moved cells spread past the spine channel; R58 (cells at the channel's edge) -9.5 ps; before: R45 -97.7 ps, R53 -149.2 ps, R57 -97.4 ps | R63, commit 5719bb6; R58, commit 886e698; `runs/top_placement_relays.rst` | met |
| `signoff run` of the routed tile, all checks | SIGNOFF PASS | SIGNOFF OPEN: 26 passed (DRC, LVS, IR, equivalence, gate-level bench, clocks, mutants, coverage among them); slack and electrical open, with R38's figures; the ECO R59's run R62 read setup -29.6 ps with hold met but failed DRC and routing (corner spacing beside held clock nets) | R65 on the rebuilt R32, this session; R62 on R59, `runs/top_placement_relays.rst` | open |
| Setup, routed tile, sign-off | WNS >= 0 | -75.8 ps (SS, func), 153 endpoints | R38 and R65 sign-off | open |
| Tile ECO, routed, its own extraction | WNS >= 0, hold >= 0 | R43: 0 router markers, setup -268.7 ps, hold -120.5 ps (FF): rerouted upper clock nets doubled their capacitance; R46 (clock wires kept): 0 markers, setup -299.8 ps, hold -48.0 ps (FF), the router rerouted the kept clock nets; R49 (clock nets held as special wiring): repair +0.3 ps / +10.0 ps, routed with 0 markers, setup -317.7 ps, hold -49.4 ps (FF); R59 (setup by resizing and Vt alone): 0 markers, setup -29.6 ps, hold +11.8 / +9.4 ps, but 46 DRC errors in sign-off (R62) | R59, this session, `runs/top_placement_relays.rst`; R43, commit 03a966a; R46, commit 584c01a; R49, commit ba21800; `runs/closure.rst`, `runs/top_route.rst` | open |
| Hold, routed tile, sign-off | WNS >= 0 | -12.3 ps (FF), sample-bus input ports, 21 endpoints | R38 and R65 sign-off | open |
| Slew and capacitance, routed tile | within Liberty's limits | 361 pins over 0.32 ns at SS (worst 0.378 ns), one output 0.3 fF over | R38 and R65 sign-off | open |
| Clock slew and port skew, routed tile | <= 60 ps at TT, <= 45.45 ps | 53.6 ps, 40.3 ps | R38 and R65 sign-off | met |
| Tile DRC, LVS, equivalence, gate-level bench | pass | pass | R38 and R65 sign-off | met |
| Tile power at the workload | measured | 30.06 mW | R38 and R65 sign-off | recorded |
| Tile static drop at its workload power | <= 0.4% (its share) | 0.266% (VDD), 0.285% (VSS), M5 straps at 2.7 um | R38 and R65 sign-off | met |
| Tile clock insertion, SS / FF | measured | 457.7 / 258.5 ps, mean register arrival | R38 and R65 sign-off | recorded |
| Tile DRC after detailed route | no markers | 0 | R32, `8_drt_summary.txt` | met |
| Top clock tree, after hold repair | no negative slack | R66 (gated groups kept under their gates): setup -1.1 ps (SS), hold +12.8 ps (SS) / -43.3 ps (FF, the flow's own 220 ps hold target on the raw reset; every register and port path met); R61, whose balancing removed a gate: -3.6 ps | R66, R61, `runs/top_placement_relays.rst` | open (reset target) |
| Top register clock arrival, SS / FF | measured | 730.3 to 936.8 ps (mean 774.9) / 441.9 to 594.6 ps (mean 473.6) | R61, `6_cts_clock.txt` | recorded |
| Top clock tree with the slew split and port balancing | no negative slack | R61: 39 clock nets split (88 buffers), 11 SRAM gates resized, 8 more nets split on the global routes; the 46 port register groups that needed it balanced to within -23.9 to +30.0 ps of the mean on placement parasitics | R61, `6_cts_clock_slew.txt`, `6_cts_port_branches.txt` | recorded |
| Top port registers within 5% of the period of the mean | <= 45.45 ps at every corner | routed R47: 281.5 ps at SS, 214 of 1,405 over (worst a strip corner's valid flop); the tree stage's balancing (R51, R52) brings every group within -20.7 to +25.3 ps on placement parasitics, not yet routed | R50 sign-off on R47; R51 and R52, `6_cts_port_branches.txt`, `runs/top_route.rst` | open |
| Top clock-pin slew | <= 60 ps at TT | 240.7 ps, 172 of 8,580 pins over (tile pins' spine buffers up to 360.7 ps, spread gate leaves, SRAM clocks behind ICGx2) | R50 sign-off on R47, `runs/top_route.rst` | open |
| Top global route with the rebuilt tree | no overflow | R66: 0, setup -125.8 ps before repair and -7.6 ps after (SS), hold +19.7 ps (SS); R61: 0 after 10 extra iterations, -12.7 ps after repair; R60 (moved cells at the channel's edge): 0 after 44, -1,539.7 ps of detours, stopped; R47: 0 after 12, -63.2 ps | R66 (commit f77a4d9), R61 (commit 5719bb6), R60, R47, `runs/top_placement_relays.rst`, `runs/closure.rst` | met |
| Top routed, extracted | WNS >= 0 | setup -72.9 ps (SS, the dispatcher's link registers into the south tiles), hold +6.5 ps (SS) / -44.7 ps (FF, the raw reset's own target); R47: -85.2 ps | R61, `9_final_summary.txt`; R47, `runs/top_route.rst` | open |
| Top DRC after detailed route | no markers | 0 | R61, `8_drt_summary.txt` (R47: 0) | met (router) |
| `signoff run` of the top, all checks | SIGNOFF PASS | R64 on R61 (no coverage, mutants or DRC; stopped before clocks, routing, sdc, levels and goals ended): bench, crossings, LVS, grid, placement, corners, macros pass; equiv, rtl and gatesim fail (the tree's port balancing removed a clock gate, corrected in commit f77a4d9), power and ir could not run; slack and electrical open | R64, `runs/top_placement_relays.rst`, section 7 | open |
| Top static drop at its workload power | <= 2.0% (its share) | 1.115% at 263.36 mW | R50 sign-off on R47 | met |
| Top DRC and LVS, sign-off | pass | LVS pass (R50 on R47); DRC pass on R26 (R27), on R47 see `runs/top_route.rst` | R50, R27 | LVS met, DRC on R47 open |
| Flat timing across both levels | no negative slack | func setup -131.8 ps (SS, dispatcher into the tiles' link receivers), func hold -98.6 ps (FF, `sbus_in_valid[0]`), shift hold -142.2 ps (FF, 8 endpoints, the reset synchronizer), shift setup met; both routed with every copy's parasitics | `scripts/flat_timing.py` on R32 and R47 | open |
| Decomposition cycles x rotators (tile) | <= 8,800 | 2,249 x 1 | tile bench `workload` | met on RTL |
| Matrix interval x rotators (engine) | <= 1,100 | 282 x 1 | top bench `workload` | met on RTL |
| Sample bus latency, tile / top | 1 / <= 7 cycles | 1 / 6 | both benches | met on RTL |
| Tile utilization | 54%, within 1 point | 54.0% at the floorplan, 57.90% routed | R32, `scripts/outline.py` | open |
| Tile aspect | about 1.2 | 1.181 (124.416 x 146.880 um) | R13 | met |
| Channels between tiles | <= 10 um | 9.984 um | R47 routed, `scripts/outline.py` | met |
| Control outputs known after reset, four-state simulation | none unknown | 0 of 1,000 samples unknown, top with the routed netlists | R47 and R32, `scripts/four_state.py` | met |
| SLVT share, tile / top | <= 28% | 2.03% / 3.16%, both routed | R32 / R47, `scripts/slvt_share.py` | met |
| Flops behind clock gates, tile / top | >= 92% | 97.71% / 92.61% | R32 / R47 routed, `scripts/gated_flops.py` | met |
| Scan chains, at most 2,500 flops | every flop | tile 8 chains, 9,786 flops; top 6 chains, 8,580 flops, and the 64 tile chains through the tile pins | R32 and R47 routed netlists, `scripts/scan_shift.py` PASS | met |
| Scan ports reach only the chains (the basis of the func scan-port exception) | pass | tile 8 in and 8 out, top 70 and 70 | R32 and R47 netlists, `scripts/scan_ports.py` | met |
| Idle standard-cell power / full load | <= 15% | 5.0% of 257.57 mW (TT, estimate) | `scripts/power_ratio.py` on the routed tile (R32) and the routed top (R47), both with SPEF | met |
| Single-carrier power / full load | <= 35% | 10.5% (estimate) | same run | met |
| No SRAM enabled when idle | none | none | top bench `idle` assertion | met on RTL |
| Static IR drop at 1.25 x full load, summed | <= 3% per rail | 1.75%: 1.25 x (0.285% in the tile + 1.115% in the top's grid), from the sign-off reports | `scripts/ir_total.py --top build/signoff/bfw_top_R50/report.json` PASS on the tile's R38 and the top's R50 reports | met |
| Tile cells (planned 30,000, bar 60,000) | estimate | 60,232 | R13 synthesis | plan corrected |
| Top cells without tiles (planned 18,000, bar 36,000) | estimate | 44,031 | R16 synthesis | plan corrected |
| Coverage, tile / top | >= 90% lines and branches | 100% / 100% (four reasoned exclusions at the top) | `signoff --only coverage` | met |
| Mutants, tile / top | 26 of 30 and 14 of 20 | 30 and 18 / 27 and 17 | `signoff --only mutants` | met |
| `signoff` lock, design, bench, tile and top | PASS | PASS | `make ci-function-tile`, `make ci-function-top` | met |
| Model accuracy (excess over exact four sweeps) | <= 1e-3 | 4.0e-4 residual, 2.7e-4 eigenvalue | `python3 -m model.check_accuracy` | met |

The size figures exceed the plan's estimates because the CORDIC datapath is
larger than estimated. The rotator count was set to one by the specification's
sizing rule (`runs/first_synthesis.rst`), and the plan's cell counts were
corrected to the measured ones, since the design is neither padded nor cut.
The locked `cells` bars (60,000 and 36,000) allow 1.5 times in synthesis, so
both levels stay within them.

## Building and testing

The project needs these installed tools: `signoff` (the sign-off command, which
judges every level), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator
5, Icarus Verilog 13, KLayout with its Python module, Python 3 with NumPy and
docutils, and the ASAP7 platform in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `.ci/run` | The test command: installs the packages, then runs `make ci` |
| `make ci` | Model checks, documents, `signoff --only lock,design,bench,mutants,coverage` at both levels, the tile through placement, the floorplan check, `signoff --early` at both levels, and every own check on its bad input. The groups run side by side within 15 cores, each with its log in `build/ci_logs/` (3,642 s one after another at the last landing; side by side about 20 minutes, estimated from runs at three jobs and not yet timed as a whole, `runs/ci_timing.rst`) |
| `make place-bfw_tile` | One level to one stage (`synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `drt`, `final`, `gds`, `eco`) |
| `make abstract-bfw_tile` | The tile's LEF and Liberty views, one session a corner, from the routed tile (`TILE_VIEW_STAGE=5_place` or `6_cts` for earlier views) |
| `make ir-bfw_tile`, `make ir-bfw_top` | Static drop of a level at full load and at 1.25 times full load |
| `make signoff` | Both levels to GDS, the tile's views, the drop runs, `signoff run` at both levels and every own check, ending with a list of verdicts (`scripts/signoff_all.sh`; hours) |
| `python3 scripts/NAME.py` | The own checks: `scan_shift`, `scan_ports`, `four_state`, `gated_flops`, `slvt_share`, `outline`, `power_ratio`, `flat_timing`, `ir_total` |

`build/` holds every generated file and is never committed. A stage is rebuilt
when the content of its constraints or level settings changes, or when its own
script or an earlier stage is newer.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `tb/` | Tile and top testbenches, the bench package, the SRAM model |
| `model/` | Bit-exact Python model, accuracy and orthonormality checks, cycle model |
| `tests/` | Vector generators, generated cases, bad inputs of the own checks |
| `constraints/` | SDC of each level, both modes |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | Own checks and the layout picture |
| `signoff/` | Locked limits, sign-off configurations, open items |
| `designs/` | Design files of both levels for `signoff` |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records, pictures |
