..
   ==========================================================================
   release-1.2.rst  Release 1.2: the 950 MHz grade on the same layout
   ==========================================================================

1 Database
==========

Release 1.2 keeps the RTL, outline, pins, pin order and power grid of release
1.1 and closes the same routed layout at the 950 MHz core period in the ECO
stage (records timing-950-01 and timing-950-02). Its build inputs are those of
commit 8280701, which differs from 2e73c54, where the A0 and A1 databases were
built, only in the environment of the A1 synthesis and equivalence steps.

===============  ==============================  =================================
Run              What ran                        Result
===============  ==============================  =================================
eco-07           ECO stage at 1,052 ps, flow of  +4.7 ps setup (SS), +2.8 ps hold
                 commit 2e73c54, 8 threads       (FF), no route violation
a1-eco-06        A1 ECO on eco-07                45 spares, 82 nets, no cell added,
                                                 removed, moved or resized
===============  ==============================  =================================

2 Sign-off records
==================

Each configuration was run whole with ``--record`` on those databases in the
working tree, 4 jobs each, two at a time.

===========  ============  =================================================
Run          Config        Result
===========  ============  =================================================
signoff-16   pfu           SIGNOFF PASS, 29 passed; logic_power_mw 7.48
signoff-17   pfu-950       30 checks run, every one passed but record, which
                           failed only on the pending row ``pfu-950:record``
                           that it found with nothing under it; the row was
                           removed; logic_power_mw 8.30
a1-sign-04   pfu-a1        SIGNOFF PASS, 30 passed; logic_power_mw 7.09
a1-sign-05   pfu-a1-950    every check passed but record, as for signoff-17;
                           logic_power_mw 7.87
===========  ============  =================================================

3 Release runs
==============

``signoff run signoff/NAME.toml --release`` ran on all four configurations in
the working tree at commit 8280701, 4 jobs each, on the databases of eco-07 and
a1-eco-06. Nothing was open (``signoff/pending`` empty).

==================  ============================================================
Run                 Result
==================  ============================================================
release-pfu-1.2     SIGNOFF PASS, 30 passed; logic_power_mw 7.48
release-pfu-950     SIGNOFF PASS, 30 passed; logic_power_mw 8.30
release-pfu-a1-1.2  SIGNOFF PASS, 31 passed; logic_power_mw 7.09
release-pfu-a1-950  SIGNOFF PASS, 31 passed; logic_power_mw 7.87
==================  ============================================================

Mutants at release: 29 of 30 caught (2 proved equivalent, 1 set aside by the
command's rule) and 19 of 20 of the control draw, in all four. Coverage by the
design's own bench: 98.15% lines and 98.41% branches (A0), 97.67% and 97.48%
(A1).

4 Make signoff from a clean clone
=================================

The clone was made in a folder beside the lock, so the command's lock check ran
in it (``PASS lock``, 3 of 3 items), with an empty build folder, at 8 threads.

* First run, commit 2e73c54: ``make signoff THREADS=8 NUM_CORES=8`` rebuilt every
  A0 stage from synthesis, the A1 ECO on it and the hand-off views of both
  revisions, and stopped after 5,744 s at the A1 synthesis (``can't read
  "::env(CORE_PERIOD_PS)"``): flow.mk no longer exports the period, and
  ``a1-synth`` and ``a1-eco-equiv`` did not pass it. Commit 8280701 passes it.
* Second run, the same clone moved to commit 8280701: ``make signoff`` found every
  A0 and A1 stage's inputs unchanged by content, kept those databases, ran the A1
  synthesis and bench copy, and then every part: the four sign-off runs, the
  GDS XOR, and every project check with its bad cases and both proofs. It ended
  with ``make signoff: every part passed`` after 6,194 s.

The final DEFs of the clone equal those of the working tree (MD5 ``8085918b...``
for A0 and ``551db2c1...`` for A1), so eco-07 and a1-eco-06 are what it rebuilt.
The sign-off runs inside it:

::

   SIGNOFF PASS pfu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pfu-a1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pfu-950: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pfu-a1-950: 31 passed; not applicable: antenna, levels, faults
   gds_xor: PASSED, differences on metal and via layers only: 19/0 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0
   spare_coverage: 42 clusters, 2.04% of cell area
   spare_coverage: farthest cell 21.3 um from a spare flop (output7748), 18.5 um from a spare gate

The XOR layers are M1 to M6 and V1 to V5; M7 to M9, V6 to V8 and every base
layer are equal.

5 Continuous integration
========================

``.ci/run`` in a clean clone of commit 8280701 with an empty HOME (run ci-17)
passed 9 of 9 steps in 1,449 s, with two sign-off runs sharing the machine.
The steps of the 950 MHz grade, the bench at 1,052 ps and ``signoff --early``
for ``pfu-950``, passed. The log of ci-17 also holds lines of an earlier CI run
on commit 77b5612 that was stopped when its clone was replaced; they are the
lines with ``getcwd`` errors and are not part of the result.
