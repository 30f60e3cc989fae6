======================================================
The tile's ECO and the top's channels, strips and tree
======================================================

Runs R40 to R48. Timing is at SS with 5% OCV and 27 ps setup uncertainty
unless a corner is named; the flow's figures are its own (placement or
global-route parasitics, or its own extraction after routing).


1 The tile's ECO (R40, R43)
===========================

``flow/eco.tcl`` repairs the routed tile on its extracted parasitics and
routes the changes. R37 had routed clean but upsized a leaf driver of the
ungated registers three steps, to BUFx24, which loaded its parent and moved
half the tree (setup -286.5 ps after it); R39, with the clock wires kept and
one upsizing step, stopped on DRT-1231.

- R40 (commit dd5ce5b) leaves the clock drivers alone, since sign-off passed
  the tile's clock slew (53.6 ps at TT against 60 ps, R38), and reroutes the
  neighbours' clock leaf nets again. Repair on the extracted parasitics:
  565 cells resized, 2 cloned, 1 buffer, setup -75.8 to +0.3 ps; 108 hold
  buffers, hold -17.6 to +10.0 ps; 633 cells changed, 3,578 nets rerouted. The
  router stopped on DRT-1231 at ``u_mbank.cell_16634/SE`` (as in R39), and the
  old retry, which destroyed only that pin's net, was stopped.
- R43 (commit 03a966a) destroys, at each DRT-1231, the wires of every net on
  the cells within 2 um of the stopped pin (179 nets on 83 cells). The router
  then ran through: 28,950 markers after the first pass, 2,921 after the
  second, 348, 68, 21, 4, 4 and 0 after the later ones, at 6 threads and
  about 18 minutes a pass (1 h 50 min in all). Its own extraction then read
  setup -268.7 ps at SS and hold -113.8 ps (SS) and -120.5 ps (FF): the
  scheduler's select register ``u_sched.cell_891`` was clocked at 582.8 ps,
  170 ps after its capture flops. Comparing the clock nets' capacitance in
  the two SPEF files showed why: the upper nets of the tree, rerouted because
  a neighbour of theirs had changed, came back with up to twice their
  capacitance (``clknet_0_core_clk_regs`` 14.1 to 30.7 fF,
  ``clknet_0_clk_regs`` 9.3 to 17.2 fF). R37 had the same cause, not only
  its upsized driver.
- R46 (commit 584c01a) keeps every clock wire again and, at a DRT-1231,
  reroutes only the clock leaves among the nets near the stopped pin. It
  stopped once more at ``u_mbank.cell_16634/SE``, ran through after the
  retry (28,347 markers after the first pass, 0 after the eighth; 1 h 48 min)
  and read setup -299.8 ps at SS and hold -28.9 ps (SS) and -48.0 ps (FF).
  The clock structure of ``u_sched.cell_891`` is the same in both netlists
  (``clkbuf_leaf_33_core_clk_regs`` under ``clkbuf_2_2_0_core_clk_regs``),
  yet it was clocked at 580.8 ps against 415.7 ps for its capture flop, and
  ``clknet_0_core_clk_regs`` read 31.1 fF against 14.1 fF again although no
  clock wire had been destroyed: the router's repair passes rip up and
  reroute kept wires too, and the tree's upper nets came back longer.

Four routed attempts (R37, R39, R43, R46) have missed, so the tile's setup,
hold and slew stay open on R32 (sign-off R38), which stays the tile's final
database. The ECO's repair itself closes all three on the extracted
parasitics; what limits it is the routing of the change. The next attempt
would keep the router off the clock tree (its nets made special, so that
the router treats them as fixed, for the length of the ECO's routing) and
route the 633 changed cells' nets around it.


2 The top's channels and strips (R41, R42, R45)
===============================================

R35 had built the top's balanced tree, but its accumulator input registers
and their delay cells sat in the 10 um channel between the west tiles, and
global routing of that database (R36) did not converge.

- R41 (commit bfa9ea0): soft placement blockages over the six channels
  between tiles. Placed WNS -2.2 ps. Global placement still left the
  accumulator's input registers, a clone of their clock gate and the core
  reset synchronizer at the channel mouths. The accumulator filled the 26 um
  between the covariance SRAM columns to 60 to 86% of each 10 um bin, hold
  repair placed 1,199 delay cells, legalization moved them up to 36 um and
  setup fell from +0.1 to -110.8 ps (snapshot inputs). Global routing was
  stopped in its overflow iterations.
- R42 (commit 34d14d4): cells that global placement leaves in a soft
  blockage move to its inner edge (515 cells), placement density 0.40, and
  port registers later than the mean by 30 ps climb their clock branch.
  Placed WNS -68.1 ps (the reset synchronizer to a column reset register).
  The climb failed: the sample-bus valid flops at the strips' corners hang
  200 um from the tree, and without their repeaters they got later
  (``u_sbus_e.cell_1545`` +132 to +168 ps), while the reset synchronizer's
  clock pin reached 299.5 ps of slew; the climb was taken out. A five-pass
  global route of that database (a probe, ``-allow_congestion``) overflowed
  in 3,024 gcells, 4,400 of the overflow in a 40 x 40 um window beside the
  mouth of the snapshot channel, where the evacuated registers crowded the
  7 um corridor between the tiles and the west covariance SRAM column.
- R45 (commits b6aa5a8 to 5d15073): the snapshot pins move to the lowest
  west channel and the precoder pins to the lowest east channel, both facing
  the open south half of the spine; 288 cells moved out of the channels.
  Placed WNS -97.7 ps (a dispatcher control register's fan-out, the snapshot
  valid input). The tree put the registers at 704.8 to 984.5 ps at SS (mean
  761.4) and 437.1 to 652.8 ps at FF (mean 468.1); repair after it reached
  -58.9 ps of setup (the snapshot valid input into the accumulator) and
  +24.7 ps (SS) and -30.3 ps (FF, one endpoint: ``sbus_in_valid[0]``) of hold
  with 880 delay cells, and legalization cost nothing. A five-pass probe of
  global routing overflowed in 1,307 gcells, all but a few on M7 in one gcell
  column over each tile column: five column reset nets, 640 um from strip to
  strip, with their repeaters stacked at one x. With M7 derated 0.10 in place
  of 0.25, global routing ended with no overflow after 12 extra iterations
  (setup -133.8 ps, hold -79.7 ps at FF before repair). Repair on the global
  routes reached -59.8 ps (175 endpoints) and placed 9 more delay cells, but
  the incremental route after it stopped with GRT-0229 (an edge's usage read
  65535) at gcell (88, 301), the snapshot repeaters in the channel mouth; the
  repair had removed 104 buffers. No database was written.
- R47 (commit b1c9b98): the same global route, with repair kept from
  removing buffers. No overflow (12 extra iterations); repair on the global
  routes reached setup -63.2 ps at SS (38 accumulator endpoints, 12 of them
  under -45 ps; 130 strip endpoints of ``u_sbus_e`` down to -37.7 ps) and
  hold +22.7 ps (SS) and +1.4 ps (FF) with 12 more delay cells, and the
  incremental route after it passed with no overflow. SLVT cells 1,988 of
  62,914 (3.2%). Detailed routing was started at the end of the session; its
  result is not part of this record.


3 The registers on port paths
=============================

``flow/port_registers.tcl`` lists, for each clock and corner, the registers
that a data port reaches or drives, against the mean arrival of all the
clock's registers, as sign-off's clocks check counts port skew (5% of the
period, 45.45 ps). On the tree of R41 (placement parasitics, M5 clock wires)
every port group but four lay within the window at both corners:

==================  =========  =================  =================
Group               Registers  SS offset (ps)     FF offset (ps)
==================  =========  =================  =================
``sbus_in_data``    512        -1.2 to +5.0       +18.7 to +21.7
``sbus_out_data``   512        -0.5 to +22.8      +19.7 to +42.8
``snap_data``       192        -3.3 to +7.1       +22.7 to +30.8
``ev_rsp_data``     128        -2.1 to +9.4       within
``sbus_in_valid``   2          +92.3 to +116.7    +80.9 to +97.5
``sbus_out_valid``  2          +80.5 to +184.1    +61.6 to +149.8
``snap_valid``      18         +3.7 to +50.7      +4.2 to +38.8
``rst_n``           1          +62.9              over
==================  =========  =================  =================

The four valid flops of the sample bus run on the free clock (a valid gated
by itself would stick), and sit at the strips' outer corners, where the tile's
feedthrough corridor brings the bus; the tree reaches them over 200 um of
repeated wire. Two fixes were tried in the tree stage: moving late port
registers up their branch (R42) made the corner flops later still and gave
the reset synchronizer's clock pin 299.5 ps of slew, and a measured branch of
their own from the nearest clock gate's input (R45) was stopped when its port
search had not ended after 15 minutes; both are out of the flow.

On the tree of R45, after the global route and repair of R47 (placement
parasitics, M5 clock wires), the sample bus's data registers (1,024), the
eigenvector store's response registers (128) and every ring register lie
within 45.45 ps of the mean at both corners, but these do not:

==============================================  ==========  ===============  ===============
Group                                           Registers   SS offset (ps)   FF offset (ps)
==============================================  ==========  ===============  ===============
``ev_req_*``                                    41          +79.8 to +80.6   +62.4 to +63.1
``snap_data``                                   102 of 192  down to -56.5    within
``snap_valid``, ``snap_close``, ``snap_ready``  14          +42.6 to +73.6   up to +52.5
``snap_slot``                                   6           within           +46.3 to +48.0
``sbus_in_valid``, ``sbus_out_valid``           4           +78.4 to +223.0  +61.0 to +184.5
``rst_n``                                       1           +98.3            +65.9
==============================================  ==========  ===============  ===============

With the snapshot and precoder pins now at the lowest channels, their
registers sit at the ends of the register tree's branches, so the port skew
that R41's tree had nearly met is open again: balancing the port registers'
branches against the mean is the tree work that the top still needs.


4 The summed static drop (R48)
==============================

``scripts/ir_total.py`` now takes each level's worst static drop from its
sign-off report (``ir_drop_pct`` in ``report.json``), checks that every input
the report hashed is unchanged, and scales the sum to 1.25 times full load.
The top's report of R27 was no longer kept, so R48 ran
``signoff run signoff/bfw_top.toml --only ir`` on the routed top R26 (2,101 s):
PASS, 0.894% at the top's cells, fed over the 51 M9 bump shapes of each rail.
With the tile's R38 report (0.285%) the check reads 1.25 x 1.179% = 1.47%
against 3%: PASS. Its two bad inputs (a sum over the limit, and stale input
hashes) fail as they should.
