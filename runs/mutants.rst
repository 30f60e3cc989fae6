================
Mutant survivors
================

1 Runs
======

``signoff run ... --only mutants`` draws 30 mutants over all modules and 20
more in control logic. The first tile draw (commit 862542d) left six survivors
and the first top draw (commit 0fe663e) caught only 24 of 30 (bar 26). Each
survivor was traced to an input sequence, and the benches gained the checks
below. The design and the draw were not changed.

2 Tile
======

=========================================  =====================================
Survivor                                   Outcome
=========================================  =====================================
Rotator re-entry flag reset to 1           caught by resets at every fourth
                                           offset of a step
Rotator valid pipeline not reset           caught by the same resets, with a
                                           matrix in the first cycle after
Link word loaded without ``mx_valid``      no port can differ: the word is read
                                           only in cycles of a matrix, which
                                           the protocol sends without gaps
Step counter bit held at 0 while idle      no port can differ: it is reloaded
                                           before it is read
Pair 0 row constant in a compare           no port can differ: pair 0's row is
                                           0 in every step
=========================================  =====================================

The draw on commit 9e71928 kept the link-word and step-counter survivors and
added one: the link receiver's exponent search taking every cycle in place of
word 1 only (``bfw_link_rx.sv`` line 133, mutant 114). The clamp mask is then
reloaded in every cycle, so word m is compared with a mask built from words m
and m+1, which contain the value itself, and words 1 to 15 are never clamped.
Only an off-diagonal element outside the range of the diagonal shows this. The
tile cases gained two such matrices (``clamp_offdiag``, with off-diagonal
elements far above the diagonal, and ``clamp_zero_diag``, with a zero
diagonal), and the ``corners`` run now catches mutant 114. The same draw on
the current RTL catches 30 of 30 and 18 of 20. Two survivors remain, and
neither can change a port:

* Mutant 97 loads the link word without ``mx_valid``. Each delay stage carries
  its word with its own valid, so a word loaded while ``mx_valid`` is low never
  reaches the bank. Only the exponent search reads across cycles, and it differs
  only with a gap between words 0 and 1, which the link protocol excludes,
  since a matrix is 16 consecutive words.
* Mutant 112 holds ``step[2]`` at 0 while the schedule is idle. ``step`` is
  read only while ``running`` is high, and ``running`` rises only on
  ``load_done``, which loads ``step`` with 0 on the same edge.

The new cases raised the tile's coverage from 99.75% of lines and 99.47% of
branches to 100% of both, since the clamp of the link receiver's normalization
was the only code not reached before.

A clock-gate mutant (the gate passing its latched enable) and an unreset
issue select left the draw when the RTL changed. Neither can show at the
ports in zero-delay simulation, since the first only moves a single-cycle write
by half a cycle and the second is always written before it is used.

3 Top
=====

=========================================  =====================================
Survivor                                   Outcome
=========================================  =====================================
Configuration request never cleared        caught: CONTROL written during a
                                           core reset must reach the core
Overflow-clear acknowledge lost            caught: two clears with a new
                                           saturation between them
Tile result pending set by reset           caught: a lone enabled tile granted
                                           early after a core reset
Conjugate read of a bank element           caught by the current RTL's reads
Dispatcher never reset                     open: the 16-cycle minimum reset
                                           hides it; a bound on the first swap
                                           after a short reset would show it
Covariance write lane compare stuck        no port can differ: reads and writes
                                           never share a cycle
SRAM 3 address bit 0 inverted              no port can differ: every access
                                           swaps the same word pairs
Gram-Schmidt root written on every op      no port can differ: each Newton step
                                           reads its own root
Accumulator stage valid not reset          no port can differ under the
                                           16-cycle minimum reset
=========================================  =====================================

The draw on commit b1726c3 catches 27 of 30 and 17 of 20. The unreset
dispatcher (mutant 23) is now caught in ``reset_core``: without a reset the
dispatcher keeps scanning the discarded side for up to about 80 cycles, which
delays the next swap, so ``snap_ready`` returns 58 or 59 cycles after a close
in place of 42. A monitor holds the first close after every reset to the
42 cycles that the interface specification states. Six survivors remain, and
none can change a port:

* Mutant 0 (``bfw_vectoring.sv`` line 68) changes only ``angle_y[19]``, which
  nothing reads, since the angle uses stages 0 to 18 and the radius
  ``angle_x[19]``.
* Mutant 100 (``bfw_vectoring.sv`` line 269) is pair 0's pre-rotation enable.
  Pair 0 is never a reversed pair, so the register keeps its reset value.
* Mutant 12 (``bfw_cov_store.sv`` line 53) is the write-lane compare above.
* Mutant 22 is the SRAM address inversion above.
* Mutant 99 (``bfw_gs.sv`` line 1044) is the root register written on every
  operation above.
* Mutant 101 is the unreset stage valid above.

The top cases also gained a saturation at the negative limit, a stored
component at -2047 and a ring-written covariance word that makes a matrix
indefinite, so that the tile clamps it. With four reasoned exclusions in
``signoff/bfw_top.toml`` (case defaults, the seed entries and limits that
near-unit vectors never reach), the top's coverage is 100% of lines and
branches, against 96.5% and 91.3% before. The SRAM model now takes
``+sram_fault=N``, which makes one bit of one word of SRAM N read as 1, and
``ring_mbist`` runs with a fault in SRAM 6, so that MBIST must report that SRAM
alone. The MBIST mutant that holds ``element == 3'd2`` at 0 is now caught. The
fault is a single bit stuck at 1, so only the compare against zeros sees it.
