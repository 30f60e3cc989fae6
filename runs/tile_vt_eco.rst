==========================================
Tile budgets, routed R71 and its Vt ECO
==========================================

This record covers runs R71 to R75. R71 is the tile built from synthesis
to GDS with the port budgets and clock branches of commit d98dd1b, on a new
machine with an empty build folder (1 h 15 min, route at 10 threads). Its
figures equal those of the same flow's first run at 8 threads to the tenth
of a picosecond. R72 and R73 are its sign-off runs before and after the Vt
ECO, R74 the run that records the figures, and R75 the top to global route
on R71's views.

1. Routed tile R71
==================

The flow's own summaries of R71 are given below (``6_cts_summary.txt``,
``7_grt_summary.txt`` and ``9_final_summary.txt``).

.. code-block:: text

   step                   corner  setup wns    setup tns   hold wns     hold tns
   hold repair            slow          0.0          0.0       28.3          0.0
   detailed placement     slow        -42.3       -201.7       28.4          0.0
   repair (global route)  slow        -20.9       -579.8       22.3          0.0
   repair (global route)  fast        208.6          0.0        9.0          0.0
   overflow               0
   extracted              slow        -38.3      -1193.8        7.2          0.0
   extracted              fast        212.0          0.0       -7.4         -7.4

The tree spread is 47.0 ps at SS (423.8 to 470.8 ps, mean 451.2 ps) and
32.0 ps at FF. The router ends with no markers, and the tile has 65,400
cells.

2. Sign-off of the routed database (R72)
========================================

R72 runs every check but coverage and mutants (RTL unchanged) on
``9_final``. It ends SIGNOFF FAIL with 21 checks passed.

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.038278 ns, u_sched.cell_905/QN to
                 g_rotator[0].u_rot.cell_39714/D; 78 of 19664 endpoints miss
   OPEN  electrical  slew/func/SS: 1 pins over; worst u_sbus.cell_658/D 0.329 ns
   FAIL  clocks  nothing fails under the pending row bfw_tile:clocks
   FAIL  sdc     input_delay/func: mx_data[0] ... [-0.02445, 0.3] ns against the
                 mean clock arrival at SS (min at most 0, max at least 0.5)

The clock check passes (port skew 21.8 ps against 45.45 ps, clock-pin slew
57.4 ps against 60 ps), so its pending row is removed. Hold at FF is
-7.4 ps on one endpoint, as in the flow.

The sdc check failed because the sign-off configuration still held every
input to the old 500 ps budget, while the constraints and the specification
(section 9.7) give the link inputs 300 ps and the sample-bus inputs 400 ps
from their sources beside the tile. The configuration now names those
ports with the specification's budgets, and the sample-bus outputs with
560 ps, ahead of the 500 ps entry for every other port. The tile's port
budgets are the project's own, and the top's constraints hold the other
side of each of these paths.

3. Vt ECO (``flow/eco_vt.tcl``, stage ``12_vt``)
================================================

The 78 failing endpoints are the scheduler's select registers into the
rotator and the link receiver's `mx_valid` fan-out. The six routed ECOs of
R37 to R59 moved or rerouted wires and either disturbed the clock tree or
left spacing errors in the GDS. The kit's three Vt flavours of a cell share
one outline and pin layout, so a flavour swap keeps every wire.

The stage reads ``9_final`` with its extraction and swaps every cell on a
path under +12 ps of setup at SS to SLVT. A swap that takes a hold path at
FF under +6 ps is undone. It then slows cells of the remaining short paths
to RVT where their own setup slack exceeds the target by 40 ps. Clock
buffers, inverters and gates, traced from the clock port to the registers'
clock pins, are never swapped. A first try without that exclusion swapped
tree buffers found on the paths' clock network and moved arrivals by up to
100 ps, so it was discarded.

.. code-block:: text

   eco_vt: 1929 cells in the clock network, left as they are
   eco_vt: pass 1, 78 paths under the setup target, 509 cells to SLVT, setup 1.4 ps, hold -7.4 ps
   eco_vt: hold pass 1, 1 paths under the hold target, 2 cells slowed
   extracted              slow          1.4          0.0       18.9          0.0
   extracted              fast        212.0          0.0        2.7          0.0
   SLVT cells             2720 of 65400 (4.2%)

The database is extracted again before the summary. The timing lines
printed between the swaps and the extraction read -1551.1 ps, which the
fresh extraction does not confirm. Only the extracted lines and sign-off
are used here. The stage takes about 5 minutes, and the GDS is streamed
from its DEF as for ``9_final``. ``12_vt`` is now the tile's delivered
database (``TILE_FINAL`` in the Makefile and the sign-off configuration's
files).

4. Sign-off of the Vt ECO (R73)
===============================

R73 runs the same checks on ``12_vt`` at 8 jobs (21 minutes). Setup, hold,
clocks and sdc pass, and only electrical stays open.

.. list-table:: Tile sign-off before and after the Vt ECO
   :header-rows: 1

   * - Item
     - R72 (``9_final``)
     - R73 (``12_vt``)
   * - Setup, SS func
     - -38.3 ps, 78 endpoints
     - +1.4 ps (u_sched.cell_906 into the rotator)
   * - Hold, FF func
     - -7.4 ps, 1 endpoint
     - +1.3 ps (sbus_in_data[162] into u_sbus.cell_680)
   * - Port skew, SS / TT / FF
     - 21.8 / 17.4 / 15.1 ps
     - 21.8 / 17.4 / 15.1 ps
   * - Clock-pin slew, TT
     - 57.4 ps
     - 57.4 ps
   * - Slew over 0.32 ns, SS
     - 1 pin (0.329 ns)
     - 1 pin (0.329 ns)
   * - Capacitance over limit
     - 1 output (23.41 fF at SS)
     - 1 output (23.41 fF at SS)
   * - Power, TT workload
     - 29.98 mW
     - 30.02 mW
   * - Static drop VDD / VSS
     - pass
     - 0.319% / 0.282% (at most 0.4%)
   * - DRC, LVS, equivalence, gate-level bench
     - pass
     - pass

Both electrical misses lie outside the ECO's reach. The capacitance miss is
an AOI21x1 in the matrix bank driving 23.41 fF, and every flavour of the cell
has the same 23.04 fF limit. The slew miss is the D pin of a sample-bus
register. Each needs a resize or a buffer and so a new route, which the
next tile build must give through the global-route repair margin. Both
stay in ``signoff/pending``.

R74 is the same run with ``--record``, which writes the figures of R73's
database to ``runs/signoff.csv``.

5. Top on R71's views (R75)
===========================

The top was built from synthesis to global route on the views of R71's
routed tile (``make grt-bfw_top``), with the flow of commit d98dd1b. It is
not routed, because hold at FF and setup at SS are not near closure.

.. code-block:: text

   step                   corner  setup wns    setup tns   hold wns     hold tns
   hold repair            slow          0.1          0.0       19.7          0.0
   hold repair            fast        160.6          0.0      -44.5        -81.0
   detailed placement     slow        -34.1      -1284.0       19.7          0.0
   global route           slow       -172.7     -57625.6      -84.4     -13223.6
   repair                 slow        -61.8      -6892.0       17.9          0.0
   repair                 fast        148.9          0.0      -41.3        -76.2
   overflow               0

The clock tree spreads 262.3 ps at SS (690.5 to 952.7 ps, mean 750.2 ps),
as in R69. The worst setup paths after repair lie in the accumulator
(-61.8 ps, 53 endpoints) and the two strips (-33.8 and -28.2 ps). The hold
misses at FF are the raw reset input into the core reset synchronizer
(-41.3 ps), the flow's own hold target on that port. No link path fails.
The tree of the top (review finding 6 of the closure work) is still the
patched one and is the next step.

6. What was not run
===================

Coverage and mutants were not rerun at the tile, since its RTL is unchanged.
The tile's hand-off views, flat timing and the top's routing were not run
on R71. The top's sign-off still stands at R67 on R66.
