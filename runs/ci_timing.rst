=================================
CI timing and groups side by side
=================================

1 Groups
========

``make ci`` ran its groups one after another, which the README gives as
3,642 s at the last landing. Most groups need only the sources. The tile's early
sign-off reads the placed tile (``build/bfw_tile/5_place.odb``), and so does
one bad case of ``ci-own-bad`` (the floorplan check on bad settings), so both
follow ``ci-flow``. The other thirteen bad cases need no placement but stay in
their group. The top's early sign-off reads the top's synthesis, which holds
the tile as a black box and does not wait for the tile's placement. The only
file that two groups would make is the merged Liberty set of
``build/flow/lib``, which the first synthesis of either level writes.

The groups and what each one waits for are listed below.

====================  ===================================================
Group                 Waits for
====================  ===================================================
``ci-model``          nothing
``ci-docs``           nothing
``ci-function-tile``  nothing
``ci-function-top``   nothing
``ci-flow``           the merged Liberty files
``ci-early-top``      the top's synthesis, after the merged Liberty files
``ci-early-tile``     the tile's placement (``ci-flow``)
``ci-own-bad``        the tile's placement (``ci-flow``)
====================  ===================================================

``ci-early`` is now the pair ``ci-early-tile`` and ``ci-early-top``, with the
same two ``signoff run --early`` commands, so that the top's half can start
with the flow.

2 Measured times
================

Each group ran alone in a fresh worktree with an empty ``build/``, with
``nice -n 19`` and ``CI_JOBS=3`` (three threads for the flow), one group after
another from 00:08 to 01:20. Other jobs on the machine held the load average
between 13 and 19 on its 15 cores, so every figure is slower than on an idle
machine. The wall times are given in the table below.

=======================  ====  =========  ==========================================
Group                    Jobs  Wall (s)   Run
=======================  ====  =========  ==========================================
``ci-model``             1         53     alone
``ci-docs``              1         15     alone
``ci-flow``              3        834     alone, from an empty ``build/``
``synth-bfw_top``        1        353     alone, before ``ci-early``
``ci-early``             3        521     alone, 68 s of it the floorplan check
                                          again through ``ci-flow``
``ci-own-bad``           1        224     alone, 61 s of it the floorplan check
                                          again through ``ci-flow``
``ci-function-tile``     3        657     alone
``ci-function-top``      3      1,648     alone
top early sign-off       1        287     alone, ``-j 1``, after the others
=======================  ====  =========  ==========================================

The eight group runs add up to 4,304 s at three jobs.

3 Where the time goes
=====================

The flow's 834 s were 8 s for the merged Liberty files, 136 s for the tile's
synthesis, 22 s floorplan, 21 s scan, 106 s power grid, 476 s placement and
65 s for the floorplan check. The early runs took 280 s for the tile and
172 s for the top at three jobs. The own checks took 163 s, 74 s of them in
the floorplan check on bad settings.

``signoff help`` gives ``-j`` only as the number of cores to use and does not
say how the function checks divide it, so the split below was read from the
run folders. The tile's group passed design in 2 s, bench in 75 s, coverage
in 79 s and mutants in 655 s. Its mutants check ran 69 proofs, 1,256 s in
all, never more than three at a time. The top's group passed design in 4 s,
bench in 309 s, coverage in 426 s and mutants in 1,642 s. Bench and coverage
ran beside the mutants check and were done after 427 s. The mutants check
first reads the RTL (91 s) and writes the mutated netlist, then converts the
whole top for its proofs in two Yosys runs side by side:

.. code-block:: text

   proofs/proof.log   time: 661.75s, user: 534.29s, system: 43.61s, MEM: 9974.55 MB peak
   proofs/spread.log  time: 523.74s, user: 433.42s, system: 39.23s, MEM: 8723.04 MB peak

Each of them runs on one core, so these first 827 s of the group cannot be
shortened by more jobs. The mutant runs and proofs that follow took 821 s,
up to three at a time.

4 Parallel plan
===============

``make ci`` now runs every group as a separate make with its own job count
and log (``build/ci_logs/GROUP.log``), which ends with the group's wall time
and exit code. ``build/ci_logs/times.txt`` collects these lines, and ``make ci``
prints them at the end. A group that fails prints the last 40 lines of its
log, the groups that wait for it are listed as not run, the others go on,
and ``make ci`` fails. The groups that follow the flow are given
``CI_TILE_PLACED=1``, so that they do not run the floorplan check again
(61 to 68 s each in section 2).

The job counts add up to 15 at any time. The model and the documents share
one core, one after the other. When the tile is placed, its early sign-off
and the own checks take the flow's four. Times for other job counts are
scaled from the three-job runs, assuming that the mutant runs and proofs
divide evenly over the jobs. The plan is given in the table below.

====================  ====  =====================  ============  ========
Group                 Jobs  Starts after           Estimate (s)  Ends (s)
====================  ====  =====================  ============  ========
merged Liberty files  1     start                           8         8
``ci-model``          1     start                          53        53
``ci-docs``           1     ``ci-model``                   15        68
``ci-function-tile``  2     start                         962       962
``ci-function-top``   7     start                       1,179     1,179
``ci-flow``           4     merged Liberty files          826       834
``ci-early-top``      1     merged Liberty files          640       648
``ci-early-tile``     3     ``ci-flow``                   280     1,114
``ci-own-bad``        1     ``ci-flow``                   163       997
====================  ====  =====================  ============  ========

The tile's function group was measured at two jobs (section 5). Scaled from
three jobs it would have been 910 s, 146 s before its first mutant proof and
509 s of proofs and runs taken as 764 s, so the scaling came out 52 s (6%)
short. The top's group is 827 s before its proofs and 821 s after, taken as
352 s at seven. The flow keeps its three-thread time, and the top's early
sign-off its one-job time from section 2.

The longest chain is ``ci-function-top`` at about 1,180 s (19.7 min),
with the flow and the tile's early sign-off next at 1,114 s (18.6 min). The
estimate is within 20 minutes by about 20 s. That is less than the 6% by
which the tile's scaled figure fell short, so 20 minutes is reached only on
paper. The limit is the
top's mutants check, whose two single-core Yosys conversions take about
11 minutes before the first mutant runs. If its later part did not speed up
beyond three jobs, the group would stay at 1,648 s (27.5 min).

5 Checks of the new ci.mk
=========================

``make -n ci`` wrote a log for each group with its commands. The tile's early
run and the own checks started after the flow, and the top's synthesis and
early run beside it. The group commands and the fourteen ``expect_fail``
lines are those of the old ``ci.mk``. Run for real within three jobs in the same
worktree:

* ``make ci CI_GROUPS="ci-model ci-docs"`` passed in 44 s (32 s and 12 s).
* ``make ci CI_GROUPS="ci-flow ci-early-top ci-own-bad" JOBS_ci-flow=1`` on the
  placed tile of section 2 passed in 245 s. The flow was up to date and its
  floorplan check took 52 s, the own checks 150 s after it with every bad case
  failing as expected, and the top's early sign-off 245 s at one job beside
  them.
* ``make ci CI_GROUPS=ci-function-tile`` at its two jobs passed in 962 s
  (bench 189 s, coverage 193 s, mutants 958 s).
* ``PYTHON=false`` on the model and the documents, and ``OPENROAD=false`` on
  the flow and the own checks, each failed ``make ci`` (exit 2), printed the
  end of the failing group's log and listed the group after it as not run.

6 The first whole run, on the CI machine
=========================================

The landing of commit 6bc08fe ran ``make ci`` on the CI machine from an empty
build folder. It took 883 s in all (894 s with the installation), within the
aim of 20 minutes, and failed in one group:

==================  =======  ====================================================
Group               Seconds  Result
==================  =======  ====================================================
ci-model            41       pass
ci-docs             15       pass
ci-function-tile    772      pass
ci-function-top     883      fail: sign-off's design check (the bench bound probes
                             inside the design); bench, coverage and mutants
                             passed, mutants in 879 s at seven jobs
ci-flow             608      pass
ci-early-top        507      pass
ci-early-tile       235      pass
ci-own-bad          152      pass
==================  =======  ====================================================

The probes moved to a bench file of their own, compiled only by the link bench
(``scripts/link_bench.sh``), which the new group ``ci-link`` runs on the RTL
and on a faulty stage. On this machine the link bench took about 100 s to
build and run. The top's function group remains the longest, set by its
mutant runs.

7 Open items
============

* The whole run above is the CI machine's; no whole ``make ci`` with the
  ``ci-link`` group has run yet.
* The Liberty prerequisite names ``build/flow/lib/asap7_LVT_SS.lib``. If the
  Makefile renames that file, ``make ci`` stops with no rule for it.
* The measurement checkout had no lock beside it, so the lock check read N/A in every run here.
