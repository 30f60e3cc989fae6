=============================
Stage keys in the Makefile
=============================

1 Cause
=======

Every stage of the Makefile depended by date on its own scripts and on the
checkpoint of the stage before it. A fresh checkout, or a ``git checkout`` of
one flow script, gave those files new dates, so every later stage of both
levels ran again, hours of work for unchanged inputs. The same dates kept
synthesis running on every make once a synthesis input had been touched: a
netlist written again unchanged was given back its old date
(``touch -r``), which left it older than the library it depends on.

2 Fix
=====

Each stage output now has a key file beside it (``3_scan.odb.key`` for
``3_scan.odb``). The key lists the SHA-256 hash of every script that the stage
reads, the settings and constraints stamps of its level, the key of the stage
before, and a value where one matters (the router's thread count). Build paths
are written relative to the build folder. The key's rule is remade on every
make but rewrites the file only when its text changes, and the output depends
by date on that key alone and only in order on the checkpoint before. A
changed input therefore reruns its stage and every later one, since each key
holds the one before it, while a new date on an unchanged file reruns nothing.

The floorplan's key holds the hash of the netlist itself rather than the
synthesis key. Synthesis still runs when its inputs change, but a netlist
that comes out the same (a comment in the RTL) reruns nothing after it. The
top's floorplan key holds the keys of the tile's three timing views, and the
top's GDS key the keys of the tile's GDS and LEF.

The kit enters the keys through one stamp, ``flow/kit.sha``. Its LEF files,
``liberty_suppressions.tcl``, ``setRC.tcl``, ``rcx_patterns.rules``,
``make_tracks.tcl`` and ``asap7.lyt`` are hashed, while its Liberty and GDS
files (128 MB) are listed by path and size only.

``make adopt-keys`` writes every key of an existing build folder, dated 1970,
without running a stage. It trusts the folder to match the checkout.

Keys are also worked out under ``make -n``, so a dry run lists only the stages
that would run. Keys and outputs are named in static pattern rules. With plain
pattern rules, make reran the order-only checkpoints on every run (a first
version of this change), and with pattern-rule keys it reran ``9_final.odb``
and ``12_eco.odb`` on every run under ``-j3``.

3 Test
======

``tests/make_keys.sh`` copies the checkout's tracked files to a scratch
folder and builds every stage of both levels there, with one stub standing in
for Yosys, OpenROAD, KLayout and ``tclsh``. The stub writes each stage's outputs
and logs the stage. Its netlist is the hash of the RTL without comment lines.
The kit is a folder of one-line files named as the Makefile names them. Every
make runs with ``-j3`` on the targets ``flow``, ``abstract-bfw_tile``,
``ir-*``, ``eco-*`` and both ``12_eco.gds``. The script ran in 16 to 23 s.

The table below compares the stages that each check ran, with the Makefile of
commit c4cb8a2 (the script copied into a clone of it) and with this one.

=============================================  ================  ==========
Check                                          Before            After
=============================================  ================  ==========
Full build, every stage once                   37                37
Second make                                    0                 0
Every file of the checkout and kit touched     37                0
``make -n`` after the touch                    36 listed         0
``make -n`` after a ``cts.tcl`` edit           36 listed         30 listed
``cts.tcl`` edited                             32                30
Make after the edit                            2 (syntheses)     0
``cts.tcl`` reverted                           32                30
Comment added to ``rtl/tile/bfw_link_rx.sv``   2                 2
Make after the comment                         2 (syntheses)     0
Top settings edited                            16                14
``detail_route.tcl`` edited, routing fails     not reached       1
Make after the failed routing                  not reached       28
``make adopt-keys``                            no such target    0
Make after ``adopt-keys``                      not reached       0
``eco_route.tcl`` edited after ``adopt-keys``  not reached       4
=============================================  ================  ==========

The 30 stages after the ``cts.tcl`` edit are the tile from ``6_cts`` on (ten),
its three timing views and three delivered views, and every stage of the top
after synthesis (fourteen), since the top is laid out on the tile's views.
Reverting the edit changes the keys back and reruns the same 30 stages. The
``adopt-keys`` check deletes every key and gives every build file a new date
first, as a restored cache would.

Lines from the run on this Makefile:

.. code-block:: text

   pass  every file of the checkout and kit touched      0
   pass  cts.tcl edited                                 30
   pass  comment added to rtl/tile/bfw_link_rx.sv        2
   pass  make after the failed routing                  28
   pass  make after adopt-keys                           0
   make_keys: every check passed

The script was run on two bad inputs in ``tests/cases/make_keys/``, sed edits
of the copied Makefile. Both exit with 1.

==============================  ==========================================================
Edit                            Misses
==============================  ==========================================================
``cts_by_date.sed``             the touch reruns ``6_cts`` at both levels (1 miss)
``grt_without_upstream.sed``    ``7_grt`` and later miss a change before them (4 misses)
==============================  ==========================================================

.. code-block:: text

   MISS  every file of the checkout and kit touched      2
         ran, not expected: bfw_tile/6_cts.odb
         ran, not expected: bfw_top/6_cts.odb
   make_keys: 1 checks missed

4 Not checked
=============

No real tool ran. ``make -n`` on an empty build folder with the installed kit
listed 31 OpenROAD, 2 KLayout and 2 Yosys commands and wrote only the stamps,
the kit stamp and the library and synthesis keys. ``adopt-keys`` has not been
run on a real build folder. It needs both netlists, because the floorplan keys
hash them.

A build folder made before this change has no keys, so its first make reruns
every stage unless ``make adopt-keys`` is run on it first. Neither the tool
versions nor the recipes in the Makefile are part of any key, so a new
OpenROAD or an edited recipe reruns nothing by itself. ``make -n`` cannot know
whether synthesis will change the netlist, so it lists the stages after
synthesis only once the netlist has changed.
