..
   ==========================================================================
   release-1.0.rst  Release 1.0 of revisions A0 and A1
   ==========================================================================

1 Release runs
==============

Release 1.0 holds A0 as specified and A1, the metal-only respin on the A0
database. Three runs stand behind it, as listed below.

==============  ======================================  ============================
Run             What ran                                Result
==============  ======================================  ============================
ci-15           ``.ci/run`` in a clean clone of commit  7 of 7 steps passed in
                99ffa5c with an empty HOME              15 min 17 s
release-pfu     ``signoff run signoff/pfu.toml          SIGNOFF PASS: 30 passed,
                --release`` on the database of eco-04   none open
release-pfu-a1  ``signoff run signoff/pfu-a1.toml       SIGNOFF PASS: 31 passed,
                --release`` on the database of          none open
                a1-eco-02
signoff-11      ``make signoff`` in a clean clone of    see section 2
                commit 2377427, 8 threads
==============  ======================================  ============================

The release runs compare every main figure with ``runs/signoff.csv`` (record,
18 of 18 items in each). At a release the extra bench is not counted, so the
A1 bench has its twelve main runs only. Two hash mutants of the A1 draw then
survive (row 102 of hash unit 0 stuck at 1, and tile bit 3 inverted in the
two-times term), which the ``hash`` run of the extra bench catches in the
whole run. The mutant bars still pass: 29 of 30 and 19 of 20 for A0, and 27 of
30 and 19 of 20 for A1 (3 proved equivalent in each draw).

2 Clean-clone sign-off
======================

``make signoff THREADS=8 NUM_CORES=8`` ran in a clean clone of commit
2377427 with an empty build folder, from 02:46 to 04:51 (124 min 56 s), and
ended with ``make signoff: every part passed``. It rebuilt A0 from synthesis
to GDS and its views, ran the A1 ECO on that database to GDS and its views,
and wrote the pin order and spare map of both. The final DEF of A0 and that
of A1 are identical to those of eco-04 and a1-eco-02 (same MD5). The parts
and their verdicts are listed below.

==========================================  =====================================
Part                                        Verdict
==========================================  =====================================
A0 flow, views, pin order, spare map        built
A1 ECO (46 spares, 84 nets), views          built, cell check passed
``signoff run signoff/pfu.toml``            SIGNOFF PASS: 29 passed; lock, frozen,
                                            antenna, levels and faults not
                                            applicable
``signoff run signoff/pfu-a1.toml``         SIGNOFF PASS: 30 passed; lock,
                                            antenna, levels and faults not
                                            applicable
``gds-xor`` (A1 against A0)                 PASSED, metal and via layers only
check-floorplan, spare-coverage             PASSED
scan-check (9 chains), xprop-check          PASSED (282 s, 21 s)
clock-check, vt-check, layer-check,         PASSED
utilization-check
victim-paths and its two bad cases          PASSED, both cases rejected
test-a1-eco-cells                           moved spare rejected
test-gds-xor                                every case as expected
test-a1-bench                               clear-wins mutant rejected
proof, proof-config-apply                   both proofs passed, both bad cases
                                            failed as required
==========================================  =====================================

The lock check is not applicable in the clone, which lies outside the place
where the locked files are kept. It passed in the release runs of section 1
and in every run in the working tree.

::

   SIGNOFF PASS pfu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS pfu-a1: 30 passed; not applicable: lock, antenna, levels, faults
   make signoff: every part passed
   real	124m55.700s

3 Figures
=========

The figures of both revisions are listed below. Setup is at SS and hold at
FF, in ps, with TNS 0 at every corner in both modes.

==============================  ========================  ========================
Figure                          A0 (eco-04, signoff-10)   A1 (a1-eco-02, a1-sign-01)
==============================  ========================  ========================
Setup clk_core / clk_hub        +15.4 / +11.0             +15.4 / +11.0
Hold clk_core / clk_hub         +6.4 / +13.8              +6.9 / +13.8
Setup at TT / FF (worst)        +199.5 / +257.8           +199.5 / +257.8
Hold at SS / TT (worst)         +25.2 / +14.7             +25.3 / +14.8
Cells (spares)                  61,589 (1,543)            61,589 (46 spares used)
Cell area                       9,096.5 um2               9,096.5 um2
Utilization                     53.62%                    53.62%
clk_core insertion / skew       326.4 / 71.6 ps           326.4 / 71.6 ps
clk_hub insertion / skew        120.4 / 23.2 ps           120.4 / 23.2 ps
Static drop VDD / VSS           2.167% / 2.122%           2.165% / 2.119%
Power (workload)                68.6 mW                   68.2 mW
Records per 1,000 core cycles   864                       836
Coverage, lines / branches      98.17% / 98.76%           98.19% / 98.77%
==============================  ========================  ========================

The A1 worst setup and hold at TT and FF include the output paths (to
``scan_out[8]`` and ``hub_tx_data``), which are slower than the register paths
there.
