..
   ==========================================================================
   release-1.1.rst  Release 1.1 of revisions A0 and A1
   ==========================================================================

1 Victim reserve in the ECO stage (eco-05)
==========================================

Run run4 (flow of commit 94800e7) left the A0 victim choice at +189.1 ps
against the project's 200 ps reserve, although the threshold recovery kept
the chip-enable fan-in at its masters: the tree and the placement of the
power flow had taken the rest. Commit 4617149 adds a step to the ECO stage
(``flow/victim_reserve.tcl``), after the threshold recovery: each logic cell
on a path from the order registers to the chip enables that is below the
reserve plus 10 ps takes the next faster threshold of the same footprint
(RVT to LVT, LVT to SLVT), which needs no new routing; a swapped cell on a
path that then misses hold would take its master back. The path sets are
shared with ``make victim-paths`` (``flow/victim_sets.tcl``).

Run eco-05 is the flow of commit 4617149 from synthesis, 8 threads, in the
working tree's build folder. Up to the ECO stage its reports equal run4's;
the ECO stage's log reads::

   vt recovery: 1782 LVT and SLVT cells may swap, 539 kept in the chip-enable fan-in
   vt recovery: 1385 cells kept RVT, 234 restored, setup 2.5 ps
   victim reserve: round 0, 50 paths below 210 ps, 15 cells one threshold faster, victim choice 256.0 ps
   victim reserve: victim choice 188.5 -> 256.0 ps (target 210 ps), 15 cells faster, 0 restored for hold, hold 4.0 -> 4.0 ps
   eco: 0 violations after detailed route
   5_3_eco: cells 56861, area 8466.4 um2, SLVT 436

``make victim-paths`` on eco-05 then passes, and both bad cases are still
rejected::

   victim_paths: PASSED (victim choice 257.6 ps, lane 0 drop 576.8 ps, lane 1 drop 518.5 ps, reserve 200 ps)
   victim_choice_slowed: rejected as expected (victim choice 6.1 ps)
   victim_drop_slowed: rejected as expected (lane 0 drop -137.4 ps)

The 15 swapped cells keep their footprints, so placement and wires are those
of run4 (layout picture ``runs/run4-layout.png``). Setup stays +6.5 ps at SS
and hold +4.1 ps at FF (5_3_eco report); SLVT cells are 436 (0.8%).

The A1 ECO on eco-05 (a1-eco-04) used the same 45 spares and changed the same
82 nets as a1-eco-03, with no route violation. Its extracted timing at SS:
victim choice +254.7 ps (lane 0) and +184.7 ps (lane 1), drop paths +303.8
and +189.1 ps, setup +6.5 ps on both clocks; hold at FF +4.1 ps (clk_core)
and +10.4 ps (clk_hub).

2 Sign-off records
==================

================  ==========================================  ==================================
Run               What ran                                    Result
================  ==========================================  ==================================
signoff-13        ``signoff run signoff/pfu.toml --record``   28 passed; rebuilt failed because
                  on eco-05, 6 jobs                           the pin order was not yet written
                                                              (``make pin-order spare-map`` had
                                                              not run); ``--only rebuilt`` after
                                                              it: 2 of 2 items passed
a1-sign-03        ``signoff run signoff/pfu-a1.toml           SIGNOFF PASS: 30 passed
                  --record`` on a1-eco-04, 6 jobs
================  ==========================================  ==================================

Both wrote ``runs/signoff.csv`` (commit 10fdebd). Against signoff-12 and
a1-sign-02 only hold (+3.9 to +4.1 ps for A0, +3.8 to +4.1 ps for A1), the
wire length (+8 um and +6 um) and the last digits of the power moved:
``logic_power_mw`` is 7.4304 mW for A0 and 7.0489 mW for A1.

3 Clean-clone sign-off (signoff-14)
===================================

``make signoff THREADS=8 NUM_CORES=8`` ran in a clean clone of commit 4617149
with an empty build folder, from 19:22 to 21:35 (132 min 59 s), and ended with
``make signoff: every part passed``. The final DEF of A0 and that of A1 are
identical to those of eco-05 and a1-eco-04 (MD5 ed5542ff... and 8761cb5e...).

==========================================  =====================================
Part                                        Verdict
==========================================  =====================================
A0 flow, views, pin order, spare map        built (1,543 spares in 42 clusters)
A1 ECO (45 spares, 82 nets), views          built, cell check passed
``signoff run signoff/pfu.toml``            SIGNOFF PASS: 29 passed; lock, frozen,
                                            antenna, levels and faults not
                                            applicable
``signoff run signoff/pfu-a1.toml``         SIGNOFF PASS: 30 passed; lock,
                                            antenna, levels and faults not
                                            applicable
``gds-xor`` (A1 against A0)                 PASSED, metal and via layers only
check-floorplan, spare-coverage             PASSED
scan-check (9 chains), xprop-check          PASSED (276 s, 20 s)
clock-check                                 PASSED: clk_core 328.7 ps insertion,
                                            69.6 ps skew; clk_hub 176.1, 19.5 ps
vt-check                                    PASSED: SLVT 436 cells, 0.8%
layer-check, utilization-check              PASSED: top layer M7; 51.42%, 1.5002:1
victim-paths and its two bad cases          PASSED (257.6, 576.8, 518.5 ps), both
                                            cases rejected
test-a1-eco-cells                           moved spare rejected
test-gds-xor                                every case as expected
test-a1-bench                               clear-wins mutant rejected
proof, proof-config-apply                   both proofs passed, both bad cases
                                            failed as required
power-breakdown, test-power-breakdown       PASSED, every bad case rejected
test-a1-map-nets                            every bad case rejected
==========================================  =====================================

The lock check is not applicable in the clone, which lies outside the place
where the locked files are kept. It passed in the release runs of section 4
and in signoff-13 and a1-sign-03.

::

   SIGNOFF PASS pfu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS pfu-a1: 30 passed; not applicable: lock, antenna, levels, faults
   make signoff: every part passed
   real	132m59.072s

4 Release runs
==============

Both configurations ran with ``--release`` in the working tree at commit
10fdebd, on the databases of eco-05 and a1-eco-04, which section 3 shows equal
to the clean clone's, 6 jobs each, side by side.

==================  ==========================================  ============================
Run                 What ran                                    Result
==================  ==========================================  ============================
release-pfu-1.1     ``signoff run signoff/pfu.toml --release``  SIGNOFF PASS: 30 passed,
                                                                none open
release-pfu-a1-1.1  ``signoff run signoff/pfu-a1.toml           SIGNOFF PASS: 31 passed,
                    --release``                                 none open
==================  ==========================================  ============================

The release runs compare every main figure with ``runs/signoff.csv`` (record,
19 of 19 items in each) and the goals (4 of 4 for A0, 8 of 8 for A1, among them
``logic_power_mw`` at most 8.2: 7.4304 and 7.0489 mW). At a release the extra
bench is not counted; since the hash run moved into A1's counted bench, the A1
mutant bars read 29 of 30 (2 proved equivalent, 1 set aside by the command's
rule and redrawn) and 19 of 20, as A0's 29 of 30 (3 proved equivalent) and 19
of 20. The survivors are the front_empty mutant and the config_apply mutant,
which ``make proof`` and ``make proof-config-apply`` prove equivalent (the
second only at the specified clocks).

::

   SIGNOFF PASS pfu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pfu-a1: 31 passed; not applicable: antenna, levels, faults

``.ci/run`` ran in a clean clone of commit 36ef4a6 with an empty HOME (run
ci-16): 7 of 7 steps passed in 16 min 7 s.

5 What the release does not cover
=================================

- The hash units' Booth digit registers (300 flops, about 0.3 mW) stay
  ungated, and the setup margin is +6.5 ps at SS, against +15.4 ps in 1.0.
- The weaknesses listed in the README stand as listed there.
