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
The routed top of run R26 is in `runs/bfw_top_route.png`.

## Status

The design is **not signed off**. RTL freeze is declared as of commit 2f34501,
with the tile outline at 124.416 x 146.880 um and the die at 328.320 x
648.000 um (specification, section 9).

The tile was laid out again with M5 straps at 2.7 um (R32), which brought its
static drop under its 0.4% share (0.285%), and was routed with no router
markers. Its full `signoff` run on that database (R38, `runs/signoff.csv`,
`runs/top_clock_tree.rst`) passes 24 checks, DRC, LVS, IR, clocks and the
gate-level bench among them; setup (-75.8 ps at SS), hold (-12.3 ps at FF on
sample-bus inputs) and slew (361 pins over 0.32 ns) stay open. An ECO on it
(R37) routed clean but read worse
timing than the routed tile, so the routed database stays the tile's final
one. The reworked ECO (R39) was stopped in detailed routing at the end of
the session.

The top is routed with no router markers and streamed to GDS (R26), with the
old clock tree and without hold repair. Its first full `signoff` run (R27)
passed 22 checks, DRC and LVS among them, and failed gatesim, crossings,
slack, clocks, electrical, sdc and levels. Crossings (listed by scheme),
gatesim (the SRAM fault model), sdc (the ring chain's budget), the scan ports'
setup in `func` and the `test_mode` slew have been mended since; crossings
(8 of 8), gatesim (24 of 24) and sdc (21 of 21, early run) pass again in
runs of those checks alone. The top's
clock tree was rebuilt (R35: registers within 761 to 909 ps at SS, tile
registers at the registers' mean, hold repairable with 876 delay cells), but
global routing of that database did not converge (R36), because the
accumulator's input registers and their delay cells sit in a 10 um channel
between west tiles. Every open item is listed in `signoff/pending`.

The table compares the targets of the specification with the measured results.
Each figure names its run (records in `runs/`, table in `runs/runs.rst`) or the
commit and command that gave it.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, placed tile | WNS >= -45 ps at placement | -12.5 ps | R13, commit b1726c3 | met |
| Setup at SS, placed top (placed tile views) | WNS >= -45 ps at placement | -131.0 ps, scan ports (their func setup is now left out); -80.6 ps without them | R16, commit 2f34501 | open |
| `signoff run` of the routed tile, all checks | SIGNOFF PASS | FAIL: 24 passed (DRC, LVS, IR, equivalence, gate-level bench, clocks' own items among them), slack and electrical open, clocks failed on a stale pending row (removed) | R38 on R32, `runs/top_clock_tree.rst` | open |
| Setup, routed tile, sign-off | WNS >= 0 | -75.8 ps (SS, func), 153 endpoints | R38 sign-off | open (ECO R37 read -286.5 ps, being reworked) |
| Hold, routed tile, sign-off | WNS >= 0 | -12.3 ps (FF), sample-bus input ports, 21 endpoints | R38 sign-off | open |
| Slew and capacitance, routed tile | within Liberty's limits | 361 pins over 0.32 ns at SS (worst 0.378 ns), one output 0.3 fF over | R38 sign-off | open |
| Clock slew and port skew, routed tile | <= 60 ps at TT, <= 45.45 ps | 53.6 ps, 40.3 ps | R38 sign-off | met |
| Tile DRC, LVS, equivalence, gate-level bench | pass | pass | R38 sign-off | met |
| Tile power at the workload | measured | 30.06 mW | R38 sign-off | recorded |
| Tile static drop at its workload power | <= 0.4% (its share) | 0.266% (VDD), 0.285% (VSS), M5 straps at 2.7 um | R38 sign-off | met |
| Tile clock insertion, SS / FF | measured | 457.7 / 258.5 ps, mean register arrival | R38 sign-off | recorded |
| Tile DRC after detailed route | no markers | 0 | R32, `8_drt_summary.txt` | met |
| Top clock tree, after hold repair | no negative slack | setup -142.6 ps (SS, snapshot inputs behind delay cells; -10.5 ps before legalization), hold +18.7 ps (SS) / -10.7 ps (FF), 876 delay cells | R35, `runs/top_clock_tree.rst` | open |
| Top register clock arrival, SS / FF | measured | 761 to 909 ps (mean 816.7) / 485 to 584 ps (mean 513.4) | R35, `6_cts_clock.txt` | recorded |
| Top global route with the rebuilt tree | no overflow | overflow left after 25 extra iterations, stopped | R36 | open |
| Top routed, extracted | WNS >= 0 | setup -569.5 ps (SS), hold -263.3 ps (SS) / -174.5 ps (FF), no hold repair | R26, `build/bfw_top/9_final_summary.txt` | open |
| Top DRC after detailed route | no markers | 0 | R26, `8_drt_summary.txt` | met (router) |
| `signoff run` of the top, all checks | SIGNOFF PASS | FAIL: 22 passed (DRC, LVS, equivalence, IR among them); gatesim, crossings, slack, clocks, electrical, sdc, levels failed | R27 on R26, `runs/top_clock_tree.rst` | open |
| Top static drop at its workload power | <= 2.0% (its share) | 0.883% (VDD), 0.891% (VSS) at 263.14 mW | R27 sign-off | met |
| Top DRC and LVS, sign-off | pass | pass | R27 sign-off | met |
| Flat timing across both levels | no negative slack | func setup -1,156.7 ps (SS), func hold -764.1 ps (FF), shift hold -707.3 ps (FF, 157 endpoints), shift setup met; both routed with every copy's parasitics, the top with its old tree | `scripts/flat_timing.py` on R32 and R26 | open |
| Decomposition cycles x rotators (tile) | <= 8,800 | 2,249 x 1 | tile bench `workload` | met on RTL |
| Matrix interval x rotators (engine) | <= 1,100 | 282 x 1 | top bench `workload` | met on RTL |
| Sample bus latency, tile / top | 1 / <= 7 cycles | 1 / 6 | both benches | met on RTL |
| Tile utilization | 54%, within 1 point | 54.0% at the floorplan, 57.90% routed | R32, `scripts/outline.py` | open |
| Tile aspect | about 1.2 | 1.181 (124.416 x 146.880 um) | R13 | met |
| Channels between tiles | <= 10 um | 9.984 um | R16 | met |
| SLVT share, tile / top | <= 28% | 2.03% routed / 0.18% placed | R32 / R16, `scripts/slvt_share.py` | met |
| Flops behind clock gates, tile / top | >= 92% | 97.71% / 92.61% | R32 routed tile / R16 placed top, `scripts/gated_flops.py` | met |
| Scan chains, at most 2,500 flops | every flop | tile 8 chains, 9,786 flops; top 6 chains, 8,580 flops, and the 64 tile chains through the tile pins | R32 and R26 routed netlists, `scripts/scan_shift.py` PASS | met |
| Scan ports reach only the chains (the basis of the func scan-port exception) | pass | tile 8 in and 8 out, top 70 and 70 | R32 and R26 netlists, `scripts/scan_ports.py` | met |
| Idle standard-cell power / full load | <= 15% | 3.7% of 249.6 mW (estimate) | `scripts/power_ratio.py` on the routed tile (R19, SPEF) and the placed top (R16) | met, top not routed |
| Single-carrier power / full load | <= 35% | 9.0% (estimate) | same run | met, top not routed |
| No SRAM enabled when idle | none | none | top bench `idle` assertion | met on RTL |
| Static IR drop at 1.25 x full load, summed | <= 3% per rail | own check 7.76% on the flow's estimates (R22, R19); sign-off's figures, 0.285% (tile R32) and 0.891% (top R27), sum to 1.47% at 1.25 x | `scripts/ir_total.py`; R32 and R27 sign-off | open (own check) |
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
| `make ci` | Model checks, documents, `signoff --only lock,design,bench,mutants,coverage` at both levels, the tile through placement, the floorplan check, `signoff --early` at both levels, and every own check on its bad input (about 50 minutes on 15 cores) |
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
