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

The picture is the routed tile of run R71 with its Vt ECO (`runs/tile_vt_eco.rst`): the
vectoring CORDIC and link logic along the west interface edge, the matrix and
vector banks, the rotator and the sample-bus feedthrough at the east edge.
The top's placement R69, with the link stages in the spine beside their tile
rows (accumulator in red, the Gram-Schmidt unit in blue, the dispatcher in
orange), is in `runs/bfw_top_place.png`, and the routed top in
`runs/bfw_top_route.png` (drawn by `scripts/layout_picture.py` from the
delivered `14_vt` of R124).

## Status

The design is **not signed off**. RTL freeze is declared as of commit 2f34501,
with the tile outline at 124.416 x 146.880 um and the die at 328.320 x
648.000 um (specification, section 9). The top's RTL changed twice after it:
commit 886e698 (the dispatcher's mask bit a cycle ahead) and commit c92603e,
a link stage for each tile row, whose reason is the top's setup miss on the
spine's link wires (R64, R67; design review, row L1). The hand-off grows from
4 to 6 cycles and the engine interval stays 282 cycles in the bench.

The tile signs off with every check passing but one: a capacitance pin of
the matrix bank (u_mbank.cell_10865/Y, 23.41 fF at SS against 23.04 fF, 21.3
fF of it wire), so it is SIGNOFF PARTIAL, not signed off (R120 on the
delivered database, with `--record`; R92 before it). Its delivered database
is the Vt ECO `12_vt` (`flow/eco_vt.tcl`, R119): 660 cells to SLVT for a
12 ps setup target, 26 slowed for a 6 ps hold target and 3 drivers to SLVT
for slew, no wire touched; sign-off reads setup +12.2 ps at SS and hold
+2.4 ps at FF. Five attempts at the capacitance pin
missed and it stays pending: the routed split of the net (stage `13_eco`)
cost 26.6 ps of hold when routed in one session (R78), stopped on pins
without access with the clock tree held (R85), with every other net held
kept the timing (+1.3 / +2.7 ps) but left a short at the clone's site that
further releases did not mend (R88 to R90), and with the clone at its far
loads stood at 64 router markers (R100).

The top's delivered database is `14_vt` (R123 to R133,
`runs/vt_stage_units.rst`): the Vt
ECO `12_vt` (R123), the clock, hold and setup ECO of the routed top
(`flow/eco_top.tcl`, stage `13_eco`), the mend of that route's
corner-spacing errors (`flow/eco_mend.tcl`, stage `13_mend`, two router
markers left) and Vt swaps (`flow/eco_vt_final.tcl`, stage `14_vt`), all
built by `make flow` (R124). Its sign-off R125 (every check but DRC,
coverage and mutants) passes slack (setup +12.8 ps at SS, hold +5.4 ps at
FF), clocks (port registers within 35.7 ps of the mean at every corner,
none over), routing, LVS, equivalence, IR and power, and leaves electrical
(31 slew pins at scan edge repeaters) and levels (the tile PARTIAL) open, so
it says SIGNOFF PARTIAL. Its DRC R126 passes (429 of 2,145 windows). The
top's tree is still the patched one (review finding 6, design review row
L3). Flat timing on the delivered layouts (R127, the port budgets counted from
the top's own registers) meets func setup (+12.2 ps at SS) and func hold
(+0.8 ps at FF), and in shift (R129) hold +7.7 ps and setup. The top's own checks
pass on it: scan shift through its 6 chains and the 64 tile chains (R130),
no control output unknown in the four-state simulation with the tile's
`12_vt` netlists (R131), and outline, SLVT, scan port and gated flop checks
(R128), and so do the power ratios on its netlists with the tile's (R132:
idle 5.4%, single carrier 10.9% of full load) and the static drop of both
levels' sign-off runs summed at 1.25 times full load (R133: 1.51%). The
hand-off views were not made again from this build. Every
open item is listed in `signoff/pending`, and `runs/vt_stage_units.rst`,
`runs/top_clock_eco.rst` and `runs/top_signoff_and_cap_eco.rst` give the
runs.

The table compares the targets of the specification with the measured results.
Each figure names its run (records in `runs/`, table in `runs/runs.rst`) or the
commit and command that gave it.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, placed tile | WNS >= -45 ps at placement | -12.5 ps | R13, commit b1726c3 | met |
| Setup at SS, placed top (placed tile views) | WNS >= -45 ps at placement | -4.8 ps with the link stages of commit c92603e (R69, routed tile R32's views); before them R63 -13.1 ps (22 endpoints, accumulator and Gram-Schmidt), R58 -9.5 ps, R45 -97.7 ps, R53 -149.2 ps, R57 -97.4 ps | R69, `runs/closure_classes.rst`; R63, commit 5719bb6; `runs/top_placement_relays.rst` | met |
| `signoff run` of the routed tile, all checks | SIGNOFF PASS | R120 on the delivered `12_vt` (R119): SIGNOFF PARTIAL, 24 checks pass, DRC and LVS among them, electrical open on the one capacitance pin, which is pending; coverage and mutants not rerun (RTL unchanged); R92, R81 and R77: the same | R120 (`--record`, commit e7b3e3e), `runs/vt_stage_units.rst` | open |
| Setup, routed tile, sign-off | WNS >= 0 | +12.2 ps (SS, func; the scheduler into the rotator); R92 with the stage's targets at about 0 ps: +1.4 ps; R72 before the ECO: -38.3 ps, 78 endpoints | R120 on `12_vt` of R119 (R92 on R84) | met |
| Tile ECO on the routed database | WNS >= 0, hold >= 0 (the stage aims at 12 ps and 6 ps) | Vt swaps only (660 to SLVT, 26 slowed for hold, 3 drivers to SLVT for slew), no wire touched, own extraction +12.2 ps / +5.5 ps (FF, one input path 0.5 ps under the stage's hold aim); the routed split of the capacitance net (`13_eco`): R78 in one session +0.9 / -26.6 ps (FF), R88 with every other net held +1.3 / +2.7 ps but one short, R89 and R90 not converged, R100 with the clone at its far loads stopped at 64 markers; not delivered | R119, R120, R78, R88 to R90, R100, `runs/vt_stage_units.rst` | met (12_vt) |
| Hold, routed tile, sign-off | WNS >= 0 | +2.4 ps (FF, sbus_in_data[20]); R92: +1.3 ps; R72: -7.4 ps, 1 endpoint | R120 on `12_vt` of R119 | met |
| Slew and capacitance, routed tile | within Liberty's limits | no slew pin over; 1 output at 23.41 fF (SS) against 23.04 fF (an AOI21x1 in the matrix bank, 21.3 fF of wire); R73: 1 slew pin more; R65 on R32: 361 | R92, R81 | open |
| Clock slew and port skew, routed tile | <= 60 ps at TT, <= 45.45 ps | 57.4 ps, 21.8 ps (SS); R70 on R68: 63.3 ps, 62.3 ps | R72, R73 | met |
| Tile DRC, LVS, equivalence, gate-level bench | pass | pass | R120 on `12_vt` of R119; R73, R70 | met |
| Tile power at the workload | measured | 30.03 mW (R92: 30.02 mW; R72 before the ECO: 29.98 mW) | R120 sign-off | recorded |
| Tile static drop at its workload power | <= 0.4% (its share) | 0.319% (VDD), 0.282% (VSS) at 30.03 mW | R120 on `12_vt` of R119 | met |
| Tile clock insertion, SS / FF | measured | 452.6 / 253.6 ps, mean register arrival (R65: 457.7 / 258.5 ps) | R70 sign-off | recorded |
| Tile DRC after detailed route | no markers | 0 | R71, `8_drt_summary.txt` | met |
| Top clock tree, after hold repair | no negative slack | R69 (link stages): setup -34.1 ps (SS, west strip), hold +19.7 ps (SS) / -43.4 ps (FF, the flow's own hold target on the raw reset); R66 (gated groups kept under their gates): -1.1 ps, +12.8 ps / -43.3 ps | R69, R66, `runs/closure_classes.rst`, `runs/top_placement_relays.rst` | open |
| Top register clock arrival, SS / FF | measured | 730.3 to 936.8 ps (mean 774.9) / 441.9 to 594.6 ps (mean 473.6) | R61, `6_cts_clock.txt` | recorded |
| Top clock tree with the slew split and port balancing | no negative slack | R61: 39 clock nets split (88 buffers), 11 SRAM gates resized, 8 more nets split on the global routes; the 46 port register groups that needed it balanced to within -23.9 to +30.0 ps of the mean on placement parasitics | R61, `6_cts_clock_slew.txt`, `6_cts_port_branches.txt` | recorded |
| Top port registers within 5% of the period of the mean | <= 45.45 ps at every corner | delivered 14_vt: within 35.7 ps (SS), 34.4 ps (TT), 34.8 ps (FF) of the mean, none of 1,405 over (R125); 12_vt before the ECO: 89.9 ps at SS, 518 over (R124, R86) | R125, R124, `runs/vt_stage_units.rst` | met |
| Top clock-pin slew | <= 60 ps at TT | 53.1 ps; R50 on R47: 240.7 ps | R67 sign-off on R66 | met |
| Top global route with the rebuilt tree | no overflow | R79 and R75 on R71's views: 0, -172.7 ps before repair and -61.8 ps after (accumulator, strips), hold -41.3 ps (FF, raw reset target); R69 on R32's views: 0, -99.2 ps after repair | R79, R75, `runs/tile_vt_eco.rst` | met (overflow) |
| Top routed, extracted | WNS >= 0 | delivered 14_vt (R124): +12.8 ps (SS), hold +6.0 ps (FF), parasitics read before the SDC; sign-off R125: +12.8 / +5.4 ps; 12_vt (R123): -31.1 ps with the SDC read first | R124, R125, R123, `runs/vt_stage_units.rst` | met |
| Top DRC after detailed route | no markers | 0 (R79, 774,629 vias; R66, R61, R47: 0) | R79, `8_drt_summary.txt` | met (router) |
| `signoff run` of the top, all checks | SIGNOFF PASS | delivered 14_vt: R125 SIGNOFF PARTIAL (every check but DRC, coverage and mutants), 24 checks pass (slack, clocks, routing, LVS, equivalence, IR, power among them), electrical open (31 slew pins), levels open (the tile PARTIAL); R126 DRC PASS; coverage and mutants not rerun (RTL unchanged) | R125, R126, `runs/vt_stage_units.rst` | open |
| Top static drop at its workload power | <= 2.0% (its share) | 0.886% (VDD), 0.893% (VSS) at 264.0 mW (TT workload, each tile at the 30.03 mW of its own run R120, estimate for the SRAMs) | R125 on the delivered `14_vt` of R124 | met |
| Top DRC and LVS, sign-off | pass | delivered 14_vt: DRC passes (R126, 429 of 2,145 windows, 1,895 s), LVS passes (R125) | R126, R125 | met |
| Flat timing across both levels | no negative slack | rebuilt tile 12_vt and top 14_vt, the top's own port reference (R127): func setup +12.2 ps (SS), func hold +0.8 ps (FF); shift (R129): hold +7.7 ps (FF), setup met, ungated registers only; R114 on the earlier build: setup -5.0 ps | `scripts/flat_timing.py` (R127, R129, R114) | met |
| Decomposition cycles x rotators (tile) | <= 8,800 | 2,249 x 1 | tile bench `workload` | met on RTL |
| Matrix interval x rotators (engine) | <= 1,100 | 282 x 1 | top bench `workload` | met on RTL |
| Sample bus latency, tile / top | 1 / <= 7 cycles | 1 / 6 | both benches | met on RTL |
| Tile utilization | 54%, within 1 point, at freeze | 53.94% (the frozen scan netlist), 58.12% routed beside it (R121 on `12_vt` of R119; R32: 57.90%, 3.97 points from the tree 1.76, repair 1.52, hold 0.58, resizing 0.10) | `scripts/outline.py`, `runs/closure_classes.rst` | met |
| Tile aspect | about 1.2 | 1.181 (124.416 x 146.880 um) | R13 | met |
| Channels between tiles | <= 10 um | 9.984 um | R128 on the rebuilt 14_vt (R108, R96, R47: the same), `scripts/outline.py` | met |
| Control outputs known after reset, four-state simulation | none unknown | 0 of 1,000 samples unknown at the top (its `14_vt` netlist with the tile's `12_vt`), 0 of 800 at the tile (`12_vt`) | R131 (top), R121 (tile), `scripts/four_state.py` | met |
| SLVT share, tile / top | <= 28% | 4.39% / 7.87% (2,874 of 65,400 / 5,001 of 63,549 on the rebuilt 14_vt) | R121 (tile), R128 (top), `scripts/slvt_share.py` | met |
| Flops behind clock gates, tile / top | >= 92% | 97.71% / 92.88% (9,562 of 9,786 / 8,486 of 9,137, with the link stages) | R121 (tile), R128 (top 14_vt), `scripts/gated_flops.py` | met |
| Scan chains, at most 2,500 flops | every flop | tile 8 chains, 9,786 flops (1,288 shifts); top 6 chains, 9,137 flops, and the 64 tile chains through the tile pins (1,831 shifts) | R121 (tile `12_vt`), R130 (top `14_vt`), `scripts/scan_shift.py` PASS | met |
| Scan ports reach only the chains (the basis of the func scan-port exception) | pass | tile 8 in and 8 out, top 70 and 70 | R121 (tile `12_vt`), R128 (top `14_vt`), `scripts/scan_ports.py` | met |
| Idle standard-cell power / full load | <= 15% | 5.4% of 259.41 mW (TT, estimate: one tile as its routed netlist, seven scaled from their RTL activity) | R132, `scripts/power_ratio.py` on the delivered netlists (tile `12_vt`, top `14_vt`) with their SPEF | met |
| Single-carrier power / full load | <= 35% | 10.9% of 259.41 mW (estimate, as above) | R132 | met |
| No SRAM enabled when idle | none | none | top bench `idle` assertion | met on RTL |
| Static IR drop at 1.25 x full load, summed | <= 3% per rail | 1.51%: 1.25 x (0.319% in the tile + 0.893% in the top's grid), from the sign-off reports of R120 (tile `12_vt`) and R125 (top `14_vt`) | R133, `scripts/ir_total.py` PASS | met |
| Tile cells (planned 30,000, bar 60,000) | estimate | 60,232 | R13 synthesis | plan corrected |
| Top cells without tiles (planned 18,000, bar 36,000) | estimate | 44,031 | R16 synthesis | plan corrected |
| Coverage, tile / top | >= 90% lines and branches | 100% / 100% (four reasoned exclusions at the top) | `signoff --only coverage` | met |
| Mutants, tile / top | 26 of 30 and 14 of 20 | 30 and 18 / 27 and 17 | `signoff --only mutants` | met |
| `signoff` lock, design, bench, tile and top | PASS | PASS (the top's design check failed in CI on commit 6bc08fe, whose bench bound probes inside the design; passes since the probes moved to the link bench) | `make ci-function-tile`, `signoff run signoff/bfw_top.toml --only lock,design,bench` | met |
| Model accuracy (excess over exact four sweeps) on full-rank covariances, sums of 8 or more snapshots | <= 1e-3 | 4.0e-4 residual, 2.7e-4 eigenvalue | `python3 -m model.check_accuracy` | met |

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
| `make ci` | Model checks, documents, `signoff --only lock,design,bench,mutants,coverage` at both levels, the tile through placement, the floorplan check, `signoff --early` at both levels, the link bench (`scripts/link_bench.sh`, the top bench with probes at the tiles' link pins) on the RTL and on a faulty stage, and every own check on its bad input. The groups run side by side within 15 cores, each with its log in `build/ci_logs/` (883 s in all on the CI machine for commit 6bc08fe, which failed on the bench's binds into the design; `runs/ci_timing.rst`) |
| `make place-bfw_tile` | One level to one stage (`synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `drt`, `final`, `gds`, `eco`, and `vt` for the Vt ECO, each level's delivered database; `electrical` for the tile's capacitance ECO `13_eco`, not delivered) |
| `make abstract-bfw_tile` | The tile's LEF and Liberty views, one session a corner, from the routed tile (`TILE_VIEW_STAGE=5_place` or `6_cts` for earlier views) |
| `make ir-bfw_tile`, `make ir-bfw_top` | Static drop of a level at full load and at 1.25 times full load |
| `make handoff` | The hand-off views of both levels in `build/handoff/LEVEL/`, from the routed databases that `make flow` builds: GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF, the SDC of each mode, and a manifest with each file's sha256 and commit (`make handoff-bfw_tile` for one level; `runs/handoff.rst`) |
| `make signoff` | Both levels to GDS, the tile's views, the drop runs, `signoff run` at both levels and every own check, ending with a list of verdicts (`scripts/signoff_all.sh`; hours) |
| `python3 scripts/NAME.py` | The own checks: `scan_shift`, `scan_ports`, `four_state`, `gated_flops`, `slvt_share`, `outline`, `power_ratio`, `flat_timing`, `ir_total` |

`build/` holds every generated file and is never committed. A stage is rebuilt
when the content of its scripts, its level's settings or constraints, or an
earlier stage's key changes, not on dates (`runs/make_keys.rst`); `make
adopt-keys` writes the keys of a build folder known to match the checkout.
After the tree and global-route stages, `make` runs sign-off's equivalence
check on the stage's database before the next stage starts
(`runs/stage_equiv.rst`).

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
