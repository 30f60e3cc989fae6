==============
Hand-off views
==============

1 Run
=====

``make handoff`` wrote the views of both levels from a build folder that held
only the delivered routed databases (``bfw_tile/9_final`` of 21 December 20:59
and ``bfw_top/9_final`` of 22 December 01:28) and the tile's views. Their
setup slack in ``func`` at SS with the committed SDC, -75.8 ps for the tile and
-76.2 ps for the top (section 5), equals that of R65 (the rebuilt R32) and R66.
The views, none of which is committed, were written at commit 3bd3eff with
these commands, each under ``nice -n 19``::

    make -j3 THREADS=1 handoff-bfw_tile
    make -j3 THREADS=1 handoff
    make -j3 THREADS=1 handoff
    python3 scripts/handoff_check.py build/handoff/bfw_tile/bfw_tile.lef build/handoff/bfw_tile/bfw_tile.gds
    python3 scripts/handoff_check.py build/handoff/bfw_top/bfw_top.lef build/handoff/bfw_top/bfw_top.gds

The wall times are given in the table below. Each level runs six OpenROAD
sessions of one thread, three at a time.

==============================  ===========  =========================================
Command                         Wall time    Ran
==============================  ===========  =========================================
``make handoff-bfw_tile``       4 min 16 s   6 sessions, 2 copies, the manifest
``make handoff`` (the top)      5 min 38 s   6 sessions, 2 copies, the manifest
``make handoff`` again          5.4 s        nothing (the database hashes only)
``make handoff`` after touch    4.9 s        nothing
==============================  ===========  =========================================

The last row followed a ``touch`` of ``flow/handoff.tcl``,
``constraints/bfw_top.sdc`` and ``scripts/handoff_check.py``. ``make -n
handoff`` then listed no session, copy or manifest.


2 How each view is made
=======================

Every view comes from the level's delivered database, as the table below
gives.

==================  =================================================================
File                Made by
==================  =================================================================
``.gds``            Copy (``cp``, not a link) of ``9_final.gds``, which holds the
                    filler and tap cells. The ASAP7 platform has no metal fill rules
                    (its ``config.mk`` sets no ``FILL_CONFIG``, unlike sky130 and
                    IHP), so the GDS has no density fill.
``.lef``            ``write_abstract_lef -bloat_occupied_layers``
``_SS.lib``         ``write_timing_model``, one session a corner, from the database,
``_TT.lib``         its SPEF and the ``func`` SDC with ``set_driving_cell`` held off
``_FF.lib``         while it is read. The constraints as read are kept in
                    ``build/handoff_work/``, and none of the six sets a driving cell.
``.v``              ``write_verilog -remove_cells`` with the physical-only masters
                    (filler, decap and tap cells)
``_physical.v``     ``write_verilog -include_pwr_gnd``: every filler and tap instance
                    and the supply pins of every cell
``_nominal.spef``   Copy of ``9_final.spef``
``_func.sdc``       ``write_sdc`` after ``read_spef`` at slow and fast and ``read_sdc``
``_shift.sdc``      of the committed SDC in that mode, so each port budget names its
                    reference register. The committed SDC sources the sign-off
                    install's ``sdc.tcl``, which an integrator does not have.
==================  =================================================================

The kit has one extraction rule set. ``rcx_patterns.rules`` declares one model
(``DensityRate 1 0``), ``flow/final.tcl`` extracts that model alone
(``define_process_corner -ext_model_index 0``), and sign-off takes the one set at
every corner (``signoff help timing``: "ASAP7 has one set"). Each level
therefore has one SPEF, named ``nominal``.

The tile's three Liberty views and its LEF are byte for byte those of
``flow/abstract.tcl`` in ``build/bfw_tile/`` (``cmp``). The top is read with the
tile's hand-off views. The netlists hold these counts of instances:

=========================  ===============  ======  ======================
Netlist                    Filler and tap   Macros  ``.VDD`` connections
=========================  ===============  ======  ======================
``bfw_tile.v``             0                0       0
``bfw_tile_physical.v``    270,293          0       335,533
``bfw_top.v``              0                19      0
``bfw_top_physical.v``     976,989          19      1,038,911
=========================  ===============  ======  ======================

3 Manifest
==========

The files of each level and their sizes are listed below as
``manifest.txt`` gives them. Every file was written at commit 3bd3eff, and the
manifest also holds the SHA-256 hash of each file and of the database's odb,
SPEF and GDS.

=========================  ============  ==========================  ============
Tile file                  Bytes         Top file                    Bytes
=========================  ============  ==========================  ============
``bfw_tile.gds``           120,776,320   ``bfw_top.gds``             289,496,088
``bfw_tile.lef``           120,224       ``bfw_top.lef``             249,320
``bfw_tile.v``             12,540,833    ``bfw_top.v``               10,631,162
``bfw_tile_physical.v``    31,694,943    ``bfw_top_physical.v``      75,559,334
``bfw_tile_SS.lib``        601,491       ``bfw_top_SS.lib``          1,240,401
``bfw_tile_TT.lib``        600,517       ``bfw_top_TT.lib``          1,235,887
``bfw_tile_FF.lib``        600,157       ``bfw_top_FF.lib``          1,234,851
``bfw_tile_nominal.spef``  128,615,554   ``bfw_top_nominal.spef``    145,319,972
``bfw_tile_func.sdc``      299,220       ``bfw_top_func.sdc``        628,284
``bfw_tile_shift.sdc``     301,451       ``bfw_top_shift.sdc``       627,941
=========================  ============  ==========================  ============

A first run at the same commit, during which ``doc/integration.rst`` was being
edited, marked 15 of its 20 files ``-dirty``. That run's files had the same
hashes as these. The folders were then removed and the views written again from
a clean checkout.


4 LEF against GDS
=================

``scripts/handoff_check.py`` reads a level's LEF and its GDS in KLayout with the
kit's layer map. Every LEF pin shape must lie inside the outline, be covered by
the GDS pin shapes of its layer (datatype 251) and carry a label of its name,
and every GDS pin shape and label must belong to a LEF pin of that name and
layer. The LEF outline must equal the GDS outline (235/0). The results are
given below.

=============  ======  =======  =============  =================  =======
Level          Pins    Shapes   Wholly drawn   Outline (um)       Verdict
=============  ======  =======  =============  =================  =======
``bfw_tile``   746     798      54             124.416 x 146.880  PASS
``bfw_top``    1,537   1,637    102            328.320 x 648.000  PASS
=============  ======  =======  =============  =================  =======

::

    pins that meet no drawn metal of their layer: test_mode
    PASS handoff_bfw_tile 746 pins, 798 shapes (54 wholly drawn), outline 124.416 x 146.880 um
    PASS handoff_bfw_top 1537 pins, 1637 shapes (102 wholly drawn), outline 328.320 x 648.000 um

The tile's LEF also passes against the ``bfw_tile`` cell inside the top's GDS,
with the same figures. Drawn metal is counted and not judged. The DEF reader
puts each pin on the pin datatype alone, and the wholly drawn shapes are the
supply pins' (27 each of VDD and VSS in the tile, 51 each in the top). A signal pin's wire overlaps the pin's inner end (0.348 to 0.4 um on the
tile's ``clk``), and the tile's ``test_mode``, an unread input, meets no wire.

The check was seen to fail on the small layout ``tests/cases/handoff/``, whose
DEF is read in the GDS's place, as the table below gives. The two bad cases are
in the CI group ``ci-own-bad``.

=========================  ====  ========================================================
LEF                        Exit  Misses
=========================  ====  ========================================================
``handoff_case.lef``       0     none
``pin_moved.lef``          1     4: ``data_in[0]`` not a layout pin, no label; the layout
                                 pin and label without a LEF pin
``pin_renamed.lef``        1     2: ``data_out[1]`` without a label, ``data_out[0]``'s label
                                 on no LEF pin
a missing LEF              2     cannot run
=========================  ====  ========================================================


5 SDC read back
===============

Each written SDC was read back into the level's database with its SPEF at SS,
beside the committed SDC, in sessions of their own. The slack of each is given
below.

==========  =====  =========  ==========  ==========  =========  ==========
Level       Mode   SDC        Setup WNS   Setup TNS   Hold WNS   Hold TNS
==========  =====  =========  ==========  ==========  =========  ==========
tile        func   committed  -75.8       -4,481.4    -53.3      -4,078.8
tile        func   written    -75.8       -4,473.4    -53.4      -4,090.3
tile        shift  committed  5,540.6     0           31.4       0
tile        shift  written    5,540.6     0           31.4       0
top         func   committed  -76.2       -2,708.5    3.8        0
top         func   written    -76.2       -2,708.5    3.2        0
top         shift  committed  5,001.1     0           19.2       0
top         shift  written    5,001.1     0           19.2       0
==========  =====  =========  ==========  ==========  =========  ==========

Slack is in ps. The written files name the reference register chosen with the
slow and fast corners loaded, and the committed SDC, read here at SS alone, may
choose another, which is the likely cause of the small ``func`` differences. This
was not traced further. Neither read gave a warning of a name that matches
nothing.


6 Failed or open
================

- The Liberty views are of ``func`` only, and the SPEF is of the kit's one rule
  set. No view exists for ``shift`` or for a minimum or maximum RC corner.
- The integration notes gave the FF view as 25 C. The view reads
  ``nom_temperature : 0.0`` at 0.77 V, and the notes now say so.
- Timing the top with the tile's views against flat timing was not run here.
- ``make handoff`` builds no database. Without one it stops (exit 2) with
  "no routed database in BUILD/LEVEL, run make flow first".
- Every make hashes the 1.2 GB of both databases, 4 to 5 s of its time.
- The ``ci-own-bad`` lines were run alone, not within ``make ci``. CI's
  ``python3`` must have the KLayout module, which is so on this machine and was
  not checked on the CI machine.
- Each SDC session, with two corners, gives 28 STA-1111 warnings (arcs of the
  kit's FF ``SIMPLE_RVT`` library that its SS library lacks) and one STA-1140
  (the SRAM's Liberty read at both corners).


7 The views of the Vt ECOs (R93, 23 December)
=============================================

``make -j3 THREADS=1 handoff`` at commit 03a0db2 wrote both levels' views
again from the delivered databases ``bfw_tile/12_vt`` and ``bfw_top/12_vt``
(R84), as their manifests name them. ``scripts/handoff_check.py`` then read
each level's LEF and GDS together:

.. code-block:: text

   PASS handoff_bfw_tile 746 pins, 798 shapes (54 wholly drawn), outline 124.416 x 146.880 um
   PASS handoff_bfw_top 1537 pins, 1637 shapes (102 wholly drawn), outline 328.320 x 648.000 um

The tile's check again noted ``test_mode`` as a pin that meets no drawn metal
(an unread input, section 5). The comparison of the top timed through these views with flat timing
(review finding 8) was not run; the flat timing of section 5 of
``top_signoff_and_cap_eco.rst`` is its one half.

