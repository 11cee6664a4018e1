..
   ==========================================================================
   bench-01-walker.rst  First bench runs on the full RTL
   ==========================================================================

1 Run
=====

The eleven bench runs were first run on the full RTL at commit 1f9f2ce,
with the core period of 1.176 ns. Nine passed, and two failed::

   BENCH FAIL config: descriptor tile 169afbbe9efa4 placed by the old multiplier after a new pass (time 30905.877 ns)
   BENCH FAIL merge: merge: tile 4cf94c67b822 reported 0 of 1 faults (at least 1 owed) (time 35137.877 ns)

2 Diagnosis
===========

config. An accepted HASH_MULT write let the pass that was filling go on
after the sweep, so one pass held tiles placed by both multipliers.
The first version of the fix flushed the ranker and waited for any drain to
end, but a drain can wait for ring space behind a full ring, and the
driver's RING_CONSUMER write would then queue behind the HASH_MULT write.
The walker now closes the filling pass when it pauses, lets it drain during
the sweep, and starts the next pass after it (commit 432d67d).

merge. The record was not lost. A trace of the front, the lane and the
walker showed the tile written to its set and handed over, but in a pass
that had not closed when the bench stopped waiting. The walker's lead half,
which claims first, toggled every cycle, and a visit holds its claim for
four cycles, so with four places or fewer the same half led every time the
room reopened. The other half got no visit until the lead half had walked
all 256 sets. At a core period of 1.5 ns, handoff lost records the same
way.

3 Fix
=====

The lead passes to the other half only after the lead half has issued a
visit (commit 64933f4). Every run then passed at 1.176 ns.

=============  ==================  =========================
Run            Before              After
=============  ==================  =========================
config         FAIL                PASS
merge          FAIL                PASS
others (9)     PASS                PASS
workload       862 records/kcycle  857 to 864 records/kcycle
=============  ==================  =========================

4 Not resolved
==============

At a core period of 1.5 ns, which the specification does not use, merge
still fails its directed scenario 0 (tile 23e0e5fc9ef19 reported 0 times,
expected 5) with ``RANKER_DEPTH`` 24. The bench freezes the walker by filling
the ring and waits a fixed 2,500 core cycles, and the cause was not traced.
It is listed as open.

A later trace found the bench's wait for quiet too short for the slowest pass
at that period, not a design fault. The wait is now counted in cycles of each
clock, and both runs pass at 1.176, 1.5 and 2.0 ns (verification plan,
section 9).
