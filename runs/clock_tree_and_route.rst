===========================================
Clock trees, scan order and the routed tile
===========================================

1 Tile clock tree
=================

R10 took the tile of commit 41af8ae through placement (WNS -6.7 ps) and the
clock tree, with both corners loaded after the tree. The tree has BUFx12
buffers and clock wires estimated on M5.

======================  ======================  ======================
Figure                  Slow corner             Fast corner
======================  ======================  ======================
Insertion, mean         452 ps                  255 ps
Insertion, range        424 to 485 ps           238 to 279 ps
Setup after the tree    -61.6 ps                +181.6 ps
Hold after the tree     -76.9 ps                -53.2 ps
======================  ======================  ======================

The worst setup paths ran from the scheduler, clocked at 499 ps, into the
rotator, clocked at 415 ps, so the tree's skew across its clock gates cost
84 ps. Setup repair after the tree, which the flow had left out since an older
RTL made it run for 13 minutes, now took the tile to 0.0 ps within a minute.

Hold was worse. 3,901 endpoints missed it and repair inserted 4,433 buffers,
3,241 of them driving an SI pin. The chains had been stitched purely by
location, so about half of the hops joined flops behind different clock gates,
whose leaves differ by up to 85 ps. The stitching now walks each band as
before but keeps the flops of one gate together, and opens and closes each
chain with the flops nearest its scan ports.

=============================  ========  ========
Figure                         R10       R13
=============================  ========  ========
Hold endpoints after the tree  3,901     829
Hold buffers                   4,433     1,213
Worst hold after the tree      -76.9 ps  -73.9 ps
Setup after the tree           -61.6 ps  -61.5 ps
Setup after repair             0.0 ps    0.0 ps
=============================  ========  ========

The remaining hold endpoints are mostly port and sample-bus paths, whose
budgets count from the mean clock arrival. ``-balance_levels`` was tried on
the tree and is reported obsolete by this OpenROAD, so it was dropped.

2 Tile global route
===================

R14 routed R13 globally with the layer adjustments of R06. There was no
overflow, and setup read -99.3 ps (TNS -7.2 ns) on the global route's
parasitics, again from the scheduler's select register (fan-out 136, 81 ps of
skew). Incremental repair on those parasitics, which had not finished a first
pass on an older RTL, took 13 minutes and ended at +0.1 ps, with hold at
+6.4 ps (slow) and -0.2 ps (fast). SLVT rose to 2.3% of cells.

3 Top placement
===============

R11 placed the top of commit 41af8ae on the views of the placed tile and
stopped after its SLVT repair (-112.7 ps) with the Tcl error ``can't read
"ts": no such variable`` in the timing summary. The same inputs ran through
in R12, which gave the following worst paths.

==========  =======================================================
Slack (ps)  Path
==========  =======================================================
-112.8      ``scan_in[56]`` to tile e3: 455 ps input budget, 405 ps of
            wire in 150 um segments, 103 ps inside the tile
-79.8       accumulator product rows to the product word: 220 ps of
            carry-save adders and a 570 ps carry chain
-58.3       Gram-Schmidt ``issue_4.vector`` to the write-back: 185 ps of
            buffering for 64 multiplexer selects
==========  =======================================================

The accumulator's difference now takes its constant as the free low bits of
the two carry rows, which removes one adder level, and ends in a written-out
Kogge-Stone adder. Gram-Schmidt selects the write-back operand with a one-hot
register. Repeaters at the top are every 70 um. R15 placed commit b1726c3:

================  ============  ============
Unit              R12 (ps)      R15 (ps)
================  ============  ============
``u_accum``       -79.8         -20.8
``u_gs``          -58.3         -46.3
scan ports        -112.8        -114.5
``u_cov_store``   met           -107.4
``u_dispatch``    met           -104.2
================  ============  ============

The two new paths both start at accumulator flops with a long wire, 220 to
300 ps of buffers, into a 64-way multiplexer of the slot masks. The read
request now takes the registered overwrite flag, which is equal whenever a
word ends, and the closed side's mask is copied into its own register at the
swap (commit 2f34501).

The tile views of R12 and R15 come from the placed tile with ideal clocks.
Their ``max_clock_tree_path`` reads 3,722 ps and ``min_clock_tree_path`` 0, so
they serve placement only. A view written from the tile's clock-tree database
gives 329 and 438 ps at the slow corner, and its arcs count the insertion.

4 Top clock tree
================

R17 built the top's tree on the tile's clock-tree views, whose
``max_clock_tree_path`` is 438 ps at the slow corner. The tree builder pulled
the tile clock pins ahead of the registers by delaying the register tree, and
the registers' mean arrival rose to 1,068 ps. Two constraint faults showed at
once. The reset inputs took their budgets from a register's arrival, so the
bounded delay of ``rst_n`` read -668.7 ps, and they now count from the clock
edge. Shift paths into SI pins and the tile scan paths were timed at the
functional period, where no repair can help, so repair now leaves their setup
to sign-off. Setup repair then made no first pass in 15 minutes.

The tile pins arrived 468 to 569 ps at the slow corner, against a target of
566.6 ps (the registers' mean less the tile's insertion). The clock-tree stage
now measures each tile pin and puts BUFx12 buffers in front of it until it
reaches the target (``6_cts_macro_clock.txt``), up to six a tile.

=============  ============  ===========  =======
Tile           Before (ps)   After (ps)   Buffers
=============  ============  ===========  =======
``u_tile_e0``  489.3         592.4        5
``u_tile_e1``  515.9         577.0        3
``u_tile_e2``  523.2         579.4        3
``u_tile_e3``  551.8         564.0        1
``u_tile_w0``  469.4         596.7        6
``u_tile_w1``  540.2         592.8        3
``u_tile_w2``  570.0         570.0        0
``u_tile_w3``  549.1         599.2        3
=============  ============  ===========  =======

These are the figures of R22, on the routed tile's views (target 564.2 ps).
The register tree itself is not balanced. After R22 the registers' arrival
spreads from 824 to 1,074 ps at the slow corner. In R17 the SRAM clock pins,
hung on leaf nets after the tree, lay at 430 to 660 ps, since some leaves
belonged to the tiles' branch, and an MBIST flop reading an SRAM missed hold
by 252 ps. R21 and R22 hang the SRAM pins on register leaves only, but the
worst hold stayed at -244.3 ps (SS) and -144.8 ps (FF), and the SRAM pins'
arrival after that change was not measured. In R20 and R21 hold repair placed 7,143
buffers, ran out of its buffer allowance (RSZ-0060) and left -29.0 ps and
-43.9 ps, and the spine could not legalize them (DPL-0036). The top is
therefore routed without hold repair until its tree is rebuilt, which is the
next work: one register tree with the SRAM pins among its sinks and the gated
branches balanced to it.

5 Top global route and tile ECO
===============================

R25 routed the top globally in 18 minutes, with 12 extra congestion
iterations, and ended without overflow. The layers' usage is 18.4% (M2), 38.7%
(M3), 15.0% (M4), 33.5% (M5), 12.3% (M6) and 14.6% (M7). Setup read -356.3 ps
at the slow corner and -252.4 ps after repair_design, and hold -268.7 ps (SS)
and -213.5 ps (FF). R26 routed the top in detail in 49 minutes with 12
threads, ending with no router markers, and streamed its GDS with the routed
tile's GDS inside. On the extracted parasitics it reads as follows.

================  ==========  ==========================================
Unit              Worst (ps)  Cause
================  ==========  ==========================================
``u_sbus_w``      -569.5      ``scan_in[64]`` into the first flop of a top
                              chain, an entry register of the south strip
scan ports        -446.8      ``scan_in[29]`` into tile w3 (section 3)
``u_dispatch``    -298.6      links to the tiles
``u_gs``          -183.0      1,217 endpoints, tree skew
================  ==========  ==========================================

Hold reads -263.3 ps (SS) and -174.5 ps (FF), since the top was routed
without hold repair. The top therefore has a routed database and a GDS, but no
sign-off run was started before landing, and its timing waits on a balanced
clock tree.

The tile's ECO stage first stopped with RSZ-0074 (R23), because the routed
database holds no global routes for incremental repair. It now routes
globally first. In R24 setup repair took the extracted -71.2 ps to +0.1 ps
(514 cells resized, 6 cloned) and hold repair took -11.8 ps to +10.0 ps with
129 buffers, so 539 cells changed and 1,066 nets were routed again. The
detailed route stopped after 7 minutes of its first pass with DRT-1231
(``u_mbank.cell_17959/SE`` has no access point), a pin of a net that the ECO
did not touch, so no ECO database exists. The next round must also remove the
wires of the nets that DRT-1231 names and route again.
