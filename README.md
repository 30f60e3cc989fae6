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

The picture is the routed tile of run R19 (`runs/clock_tree_and_route.rst`):
the vectoring CORDIC and link logic along the west interface edge, the matrix
and vector banks, the rotator and the sample-bus feedthrough at the east edge.

## Status

The design is **not signed off**. RTL freeze is declared as of commit 2f34501,
with the tile outline at 124.416 x 146.880 um and the die at 328.320 x
648.000 um (specification, section 9). The tile is routed with no router
markers and streamed to GDS, and its first full `signoff` run (R19,
`runs/signoff.rst`) passes 22 checks, DRC, LVS, equivalence and the
gate-level bench among them, and fails on setup, hold, slew, one clock slew
and static drop. An ECO on the routed tile (R24) repaired setup and hold on
its own parasitics, but its detailed route stopped with DRT-1231. The top is routed with no router markers and streamed to GDS
with the routed tiles inside (R26). Its clock tree leaves the registers spread
over 824 to 1,074 ps at the slow corner and it was routed without hold
repair, so its extracted setup reads -569.5 ps and hold -263.3 ps, and no
full sign-off run of the top has been made yet. Every open item is listed in
`signoff/pending`.

The table compares the targets of the specification with the measured results.
Each figure names its run (records in `runs/`, table in `runs/runs.rst`) or the
commit and command that gave it.

| Target | Limit | Result | Source | State |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, placed tile | WNS >= -45 ps at placement | -12.5 ps | R13, commit b1726c3 | met |
| Setup at SS, placed top (placed tile views) | WNS >= -45 ps at placement | -131.0 ps, scan ports; -80.6 ps without them | R16, commit 2f34501 | open |
| `signoff run` of the routed tile, all checks | SIGNOFF PASS | FAIL: 22 passed, structure, ir, slack, clocks, electrical and record failed | R19, `runs/signoff.rst` | open |
| Setup, routed tile, sign-off | WNS >= 0 | -71.2 ps (SS, func), 114 endpoints | R19 sign-off | open (ECO R24 stopped in routing) |
| Hold, routed tile, sign-off | WNS >= 0 | -12.8 ps (FF), sample-bus input ports | R19 sign-off | open |
| Tile DRC, LVS, equivalence, gate-level bench | pass | pass | R19 sign-off | met |
| Tile power at the workload | measured | 29.95 mW | R19 sign-off | recorded |
| Tile static drop at its workload power | <= 0.4% (its share) | 0.654% | R19 sign-off | open |
| Tile clock insertion, SS / FF | measured | 452 / 255 ps mean, spread 61 / 41 ps | R13, `6_cts_clock.txt` | recorded |
| Tile DRC after detailed route | no markers | 0 | R19, `8_drt_summary.txt` | met |
| Top clock tree, after hold repair | no negative slack | setup -184.6 ps, hold -29.0 ps (SS) / -43.9 ps (FF), 7,143 buffers not legal | R21 | open |
| Top routed, extracted | WNS >= 0 | setup -569.5 ps (SS), hold -263.3 ps (SS) / -174.5 ps (FF), no hold repair | R26, `build/bfw_top/9_final_summary.txt` | open |
| Top DRC after detailed route | no markers | 0 | R26, `8_drt_summary.txt` | met (router) |
| `signoff run` of the top, all checks | SIGNOFF PASS | not run | none | open |
| Flat timing across both levels | no negative slack | func setup -13.9 ps (SS, 40 endpoints), func hold -8.4 ps (FF, 2,077 endpoints), shift met; routed tile with its parasitics, placed top with ideal clocks | `scripts/flat_timing.py` on R19 and R16 | open |
| Decomposition cycles x rotators (tile) | <= 8,800 | 2,249 x 1 | tile bench `workload` | met on RTL |
| Matrix interval x rotators (engine) | <= 1,100 | 282 x 1 | top bench `workload` | met on RTL |
| Sample bus latency, tile / top | 1 / <= 7 cycles | 1 / 6 | both benches | met on RTL |
| Tile utilization | 54%, within 1 point | 54.0% at the floorplan, 55.4% placed, 57.85% routed | R13, R19, `scripts/outline.py` | open |
| Tile aspect | about 1.2 | 1.181 (124.416 x 146.880 um) | R13 | met |
| Channels between tiles | <= 10 um | 9.984 um | R16 | met |
| SLVT share, tile / top | <= 28% | 2.29% routed / 0.18% placed | R19 / R16, `scripts/slvt_share.py` | met |
| Flops behind clock gates, tile / top | >= 92% | 97.71% / 92.61% | R19 routed tile / R16 placed top, `scripts/gated_flops.py` | met |
| Scan chains, at most 2,500 flops | every flop | tile 8 x 1,223 or 1,224 | R19 routed netlist, `scripts/scan_shift.py` PASS | met at the tile |
| Idle standard-cell power / full load | <= 15% | 3.7% of 249.6 mW (estimate) | `scripts/power_ratio.py` on the routed tile (R19, SPEF) and the placed top (R16) | met, top not routed |
| Single-carrier power / full load | <= 35% | 9.0% (estimate) | same run | met, top not routed |
| No SRAM enabled when idle | none | none | top bench `idle` assertion | met on RTL |
| Static IR drop at 1.25 x full load, summed | <= 3% per rail | 7.76% (flow estimate: top 2.47% at the tile pins, 6.50% at its own cells; tile 5.29%, against sign-off's 0.65% at 1.0 x) | `scripts/ir_total.py` on R22 and R19 | open |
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
| `python3 scripts/NAME.py` | The own checks: `scan_shift`, `four_state`, `gated_flops`, `slvt_share`, `outline`, `power_ratio`, `flat_timing`, `ir_total` |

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
