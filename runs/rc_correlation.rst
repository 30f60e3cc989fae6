=====================================
Wire and via RC against extraction
=====================================

1 Method
========

Placement and global routing estimate parasitics from the kit's
``setRC.tcl`` (``set_wire_rc`` and ``set_layer_rc``), while sign-off times the
routed design with the SPEF that OpenRCX extracts at the slow corner in
``flow/final.tcl``. On the routed tile of R32 the worst path's data delay read
697 ps at placement, 733 ps after global routing and 809 ps extracted, and
the wire delays of the select nets were 3 to 8 ps estimated against 24 to
48 ps extracted. The per-layer values were therefore fitted to that tile's
``9_final.def`` and ``9_final.spef``.

``scripts/rc_fit.py`` reads each signal net's routed length per metal layer
and its via count per cut layer from the DEF. From the SPEF it takes the
net's total resistance (the sum of its ``*RES`` values) and its total
capacitance (the ``*D_NET`` value). The SPEF is written with ``PIN_CAP NONE``,
so that total is wire capacitance only, ground and coupling together.
Non-negative least squares then fits one resistance and one capacitance per
micron for every layer and one resistance per via for every cut layer. Each
net is weighted by the inverse of its own value, so the fit minimises the
relative error. Power, ground and clock nets (1,205 clock nets) are left out,
and no net carries a non-default rule. The main fit takes the 4,669 signal
nets routed over 20 um, and a second fit the 563 nets over 100 um. The run
on the 100 MB DEF and 129 MB SPEF took 24 s::

   nice -n 19 python3 scripts/rc_fit.py build/bfw_tile/9_final.def build/bfw_tile/9_final.spef

``set_layer_rc`` takes resistance and capacitance per micron in the units of
the Liberty files read first, kOhm and fF for the ASAP7 libraries, and a
via's resistance in kOhm. This was read from the command's body in OpenROAD
(``sta::resistance_ui_sta`` over ``sta::distance_ui_sta``) and from
``report_units`` after reading the slow AO library (1kohm, 1fF, 1um). The
tables below give ohm and fF so that the figures stay readable.

The script exits with status 1 when the SPEF names a net that the DEF lacks,
when a routed DEF net has no SPEF entry, when the design names differ, or
when the DEF carries no routing. The cases in ``tests/cases/rc_fit/`` show
it::

   rc_fit: 1 SPEF nets are not in the DEF, first n99
   rc_fit: tests/cases/rc_fit/unrouted.def: no net carries routing

On the good case (``good.def`` with ``good.spef``, built at 30 ohm and
0.2 fF per um) the fit returns the values it was built with.

2 Results
=========

The fit on the nets over 20 um gives the per-layer values below. The kit
column is ``setRC.tcl``, and a ratio is the fit over the kit.

=====  =====  ===========  ==============  ==============  =====  =============  =============  =====
Layer  Nets   Length (um)  r fit (ohm/um)  r kit (ohm/um)  Ratio  c fit (fF/um)  c kit (fF/um)  Ratio
=====  =====  ===========  ==============  ==============  =====  =============  =============  =====
M2     4,482       28,519           29.72           46.23   0.64         0.1769         0.1845   0.96
M3     4,669       93,554           31.29           36.33   0.86         0.1692         0.1540   1.10
M4     4,494       48,314           18.01           20.31   0.89         0.2115         0.1894   1.12
M5     3,262       54,478           18.98           19.30   0.98         0.1622         0.1716   0.95
M6     2,007       23,365           11.85           11.86   1.00         0.2357         0.1761   1.34
=====  =====  ===========  ==============  ==============  =====  =============  =============  =====

The same fit gives the via resistances below.

===  =====  =======  ===========  ===========  =====
Cut  Nets   Vias     r fit (ohm)  r kit (ohm)  Ratio
===  =====  =======  ===========  ===========  =====
V1   4,669   36,581        17.60        17.20   1.02
V2   4,669  132,141        17.73        17.20   1.03
V3   4,494   59,031        17.72        17.20   1.03
V4   3,262   25,996        12.25        11.80   1.04
V5   2,007   10,463        12.24        11.80   1.04
===  =====  =======  ===========  ===========  =====

The error of each model is given below as the median and 90th percentile of
the relative error per net. "One value" is a single per-micron figure on the
total routed length with no vias, the form of ``set_wire_rc`` that the
placement estimate uses.

====================================  ==========  ==========  ===========  ===========
Model                                 Median,     90th,       Median,      90th,
                                      over 20 um  over 20 um  over 100 um  over 100 um
====================================  ==========  ==========  ===========  ===========
Resistance, fitted layers and vias    0.000       0.001       0.000        0.000
Resistance, kit layers and vias       0.086       0.143       0.060        0.148
Resistance, one value                 0.328       0.551       0.177        0.476
Capacitance, fitted layers            0.115       0.223       0.082        0.228
Capacitance, ground only              0.064       0.174       0.059        0.211
Capacitance, one value                0.129       0.238       0.233        0.346
====================================  ==========  ==========  ===========  ===========

The fitted resistance matches every net's extracted figure, because the
extraction's wire resistance is length times a per-layer constant. The fitted wire
values agree within 0.3% with the resistance entries of the kit's extraction
rules (``rcx_patterns.rules``). Extracted resistance is 0.92 times what the
kit values predict on the same routed wires (median, 0.94 over 100 um). The
kit's M2 and M3 values are 56% and 16% high, and M4 to M6 are within 13%.
The per-micron resistance of the estimate is therefore not too low, and it
cannot account for select-net wire delays of 24 to 48 ps extracted against
3 to 8 ps estimated.

Vias carry a median 45% of a fitted net's resistance (35% over 100 um). The
one-value form folds them into 33.53 ohm per um of routed length against the
kit's 32.32, but its per-net error (median 33%) shows that a net's via count
does not follow its length. The via resistance in this SPEF is the flow's own
value. The tech LEF gives none, ``set_layer_rc -via`` without ``-corner`` also
writes the cut layer's resistance into the database, and ``flow/final.tcl``
sources ``setRC.tcl`` before extraction. The SPEF holds 98,043 resistors of
exactly 17.2 ohm and 3,730 of 11.8 ohm. The fitted excess of 0.4 to 0.5 ohm
per via was not traced, and the wire ends at each via are a likely source.

Capacitance fits less well (median error 11.5%), since coupling depends on the
neighbours. Extracted capacitance is 1.17 times the kit's estimate on routed
length (median). Over 100 um the per-layer values move, as shown below,
because long nets use M4, M5 and M6 together.

=====  =====  ===========  ==============  =============  ============
Layer  Nets   Length (um)  r fit (ohm/um)  c fit (fF/um)  c fit to kit
=====  =====  ===========  ==============  =============  ============
M2       512        2,909           29.79         0.1575          0.85
M3       563       31,007           31.29         0.1521          0.99
M4       499        7,840           18.00         0.3273          1.73
M5       397       23,791           18.99         0.1096          0.64
M6       284        6,276           11.85         0.3434          1.95
=====  =====  ===========  ==============  =============  ============

Routed length over the half perimeter of the route's bounding box has a
median of 1.19 (1.40 over 100 um) and a 90th percentile of 1.73 (1.84). It
includes the branches of multi-pin nets. The 550 clock nets over 20 um read
1.00 times the fitted resistance and 1.12 times the fitted capacitance, and
the 59,051 signal nets of 20 um or less read 1.00 and 0.99.

3 Proposed values
=================

The lines below are the fit on the nets over 20 um, in the units of
``set_layer_rc``. No tile net uses M7 or V6, so the tile gives no value for
them and the kit's lines are repeated. All resistances are well determined
(over 2,000 nets and 10,000 vias on every layer). The capacitances of M4, M5
and M6 are poorly determined, because they move by 32% to 55% between the
two length classes, and M2's capacitance over 100 um rests on 2,909 um of
wire. ::

   set_layer_rc -layer M2 -resistance 2.9717e-02 -capacitance 1.7690e-01
   set_layer_rc -layer M3 -resistance 3.1286e-02 -capacitance 1.6917e-01
   set_layer_rc -layer M4 -resistance 1.8005e-02 -capacitance 2.1145e-01
   set_layer_rc -layer M5 -resistance 1.8978e-02 -capacitance 1.6217e-01
   set_layer_rc -layer M6 -resistance 1.1852e-02 -capacitance 2.3567e-01
   set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
   set_layer_rc -via V1 -resistance 1.7598e-02
   set_layer_rc -via V2 -resistance 1.7726e-02
   set_layer_rc -via V3 -resistance 1.7725e-02
   set_layer_rc -via V4 -resistance 1.2247e-02
   set_layer_rc -via V5 -resistance 1.2244e-02
   set_layer_rc -via V6 -resistance 8.20E-03

If the ``-via`` lines are taken up, they must stay out of the extraction
step, because OpenRCX reads the same cut-layer value and the sign-off
extraction would move with the estimate. The
capacitance lines rest on routed length, whereas the estimates use their own
lengths, and on the 300 longest nets the global-route estimate already
matched extracted wire capacitance to a median ratio of 1.01.

4 Path correlation on one database
==================================

The flow's two estimates were then set against the extraction on the same
routed tile (R32's ``9_final.odb``, slow corner), for the 20 worst endpoints of
the extraction. The placement estimate was made with
``estimate_parasitics -placement``, and the global-route estimate after a new
``global_route`` of the same placement (10 congestion iterations), with the
kit's RC and then with every wire and via resistance of the slow corner
scaled by 1.2 and by 1.35. The probe scripts were run by hand and are not in
the repository. The table below gives the means over the 20 paths.

=======================================  ==============  ============  ==============
Parasitics                               Mean slack      Worst slack   Mean data path
=======================================  ==============  ============  ==============
Extraction (sign-off's SPEF)             -59.6 ps        -75.8 ps      785.1 ps
Placement estimate                       not comparable  +40.9 ps      697 ps (worst)
Global route, kit RC                     +11.3 ps        +0.8 ps       724.7 ps
Global route, resistance x 1.2           -8.7 ps         -21.4 ps      750.5 ps
Global route, resistance x 1.35          -29.3 ps        -49.0 ps      773.2 ps
=======================================  ==============  ============  ==============

On the worst path (``u_sched.cell_890`` into ``g_rotator[0].u_rot.cell_39734``)
the select net's wire delays tell the same story, as the next table shows.
The placement estimate misses most of the wire delay of the long select
nets, and the global route's estimate about a quarter of it.

==============================  ==========  ============  ==========
Load pin (wire delay)           Placement   Global route  Extraction
==============================  ==========  ============  ==========
``wire1085/A``                  5.1 ps      12.8 ps       13.7 ps
``load_slew1083/A``             4.7 ps      39.8 ps       48.0 ps
``u_vbank.cell_9615/C``         2.7 ps      32.5 ps       44.6 ps
==============================  ==========  ============  ==========

Since the fitted per-micron values match the kit's, the gap lies in the
estimates' topology (routed length is 1.19 times the half-perimeter at the
median and 1.40 times for nets over 100 um, and every pin adds a via stack)
and not in the layer values. The proposed lines of section 3 were therefore
not taken up. In their place the global-route stage scales the slow corner's
resistance (``grt_resistance_scale`` in ``flow/bfw_tile.tcl``, 1.5, from the
two points above extrapolated to the extracted mean data path of 785 ps), so
that its repair works against the delays that sign-off will read. The fast
corner keeps the kit's values, since a longer path there would hide hold
misses. Run R68 is the first layout with the scale (section 5).

5 Open points
=============

The fitted values of section 3 were not put into the flow. The fit rules out the
per-layer resistance as the cause of the select nets' wire delays, and that
cause is still open. The estimates' own net lengths and layer assignment
were not compared with the routed ones. The 119,074 patches (``RECT``) of the
DEF were not counted as wire, and M1 carries vias but no wire in this tile.
