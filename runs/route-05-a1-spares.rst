..
   ==========================================================================
   route-05-a1-spares.rst  A0 rebuilt with spares placed for A1
   ==========================================================================

1 Cause
=======

The trial A1 change (run a1-eco-01) took its gates from the grid clusters
``spare_1``, ``spare_3``, ``spare_24``, ``spare_28`` and ``spare_32``. The drop
terms ran about 105 um from lane 1 to ``spare_32`` on AO22x1 outputs, with an
estimated slew near 296 ps at SS, and no grid cluster held a buffer strong
enough to drive them. A0 is the database that A1 edits, so its spares were
designed from the trial before A0 is closed.

2 Changes
=========

Three clusters were added by query after global placement (plan, section
7.6): ``spare_lane0`` and ``spare_lane1`` at the centre of the cells that
drive each lane's chip enables, and ``spare_status`` beside the STATUS read and
clear registers. Each holds about one and a half times the trial's need and
two BUFx4f for the long drop terms. The sites came out as follows.

::

   spares: spare_lane0 at 134.9 134.1
   spares: spare_lane1 at 134.5 10.1
   spares: spare_status at 190.8 94.7

The rebuild started from the spares stage. At global routing one endpoint
stayed at -28.2 ps after repair, below the -25 ps floor for detailed routing:
the hold pass had put ``hold11726`` (HB4xp67) on the address net of lane 0
way 2 beside its driver in the west channel, and the incremental route gave
it 40 um of wire to the macro pin (12.7 fF, 230 ps). A setup pass placed
right after the hold pass found no violation, because the new wire was not
yet routed. The route stage now repairs setup once more after the
incremental route of the hold buffers, and then reached 0.0 ps setup and
+8.6 ps hold, as listed below.

=========================  ============  ==========  ===========
Global route, SS / FF      Setup core    Setup hub   Hold (FF)
=========================  ============  ==========  ===========
After repair (first try)   -28.2 ps      0.0 ps      +8.6 ps
With the second pass       +1.1 ps       0.0 ps      +8.6 ps
=========================  ============  ==========  ===========

3 Result
========

Detailed routing ended with no violation in 14 minutes at 8 threads (route-05).
The repair stage (eco-04) buffered ``spare_25_flop/CLK`` (102.8 ps at SS) and
left the other figures as listed below, from the extraction, setup at SS and
hold at FF.

======================  ==========================  ==========================
Figure                  eco-03 (commit 0386fe8)     eco-04 (this run)
======================  ==========================  ==========================
Setup clk_core          +16.6 ps                    +15.4 ps
Setup clk_hub           +14.9 ps                    +11.0 ps
Hold clk_core           +7.2 ps                     +6.4 ps
Hold clk_hub            +14.4 ps                    +13.8 ps
clk_core insertion      314.3 ps                    326.4 ps
clk_core skew           58.1 ps                     71.6 ps
clk_hub insertion       121.3 ps                    120.4 ps
clk_hub skew            23.8 ps                     23.2 ps
Cells                   61,233                      61,589
Utilization             53.49%                      53.62%
Spares                  1,443 in 39 clusters        1,543 in 42 clusters
Victim choice (SS)      +213.4 ps                   +203.5 ps
Drop budget lane 0 / 1  none                        +521.3 / +598.7 ps
======================  ==========================  ==========================

The latest clk_core sink is now the clock pin of lane 0 way 2, whose channel
holds the new cluster. Both clock figures stay inside their limits.

The five worst paths of each clock (``make worst-paths``) are listed below.
Setup is at SS and hold at FF, with depth counted in cells after the
launching flop.

::

   clk_core 1  15.4 ps depth 17  port_register[1].tile[29] -> hash_unit[1] level4.in0[32]
   clk_core 2  21.2 ps depth 17  port_register[1].tile[3]  -> hash_unit[1] level4.in2[46]
   clk_core 3  22.2 ps depth 16  port_register[1].tile[10] -> hash_unit[1] level4.in0[36]
   clk_core 4  23.8 ps depth 16  port_register[1].tile[20] -> hash_unit[1] level4.in0[39]
   clk_core 5  24.8 ps depth 16  port_register[1].tile[19] -> hash_unit[1] level4.in0[45]
   clk_hub  1  11.0 ps depth 13  ring_producer[0] -> ring_producer[4]
   clk_hub  2  11.6 ps depth 13  ring_producer[0] -> ring_producer[7]
   clk_hub  3  13.5 ps depth 11  ring_producer[3] -> hub_tx_data[12]
   clk_hub  4  13.8 ps depth 11  ring_producer[3] -> hub_tx_data[11]
   clk_hub  5  14.0 ps depth 13  ring_producer[0] -> ring_producer[10]
   hold clk_core  6.4 ps  written_mask[3] (lane 1) -> ranker entry[18] SI, scan hop
   hold clk_core  6.8 ps  spare_24_flop -> lane 1 way_zero[2] SI, scan hop
   hold clk_core  7.9 ps  ranker valid[1] -> queue_high wdata_in[31]
   hold clk_hub  13.8 ps  config buffer[2][24] -> buffer[2][3] SI, scan hop

The clk_core setup paths are the first four levels of the hash of port 1.
Each starts at a port register whose launch is about 55 ps later than the
capture at the level-4 register, because the port registers sit on a later
leaf than the hash. The largest stage is the port register's own clock to
output (115 to 137 ps into 16 levels). The clk_hub paths are the ring
producer's increment and the descriptor word it selects. The next step for
margin is useful skew on these two groups (an earlier leaf for the port
registers, which the tree builder does not balance by itself) or a move of
the last hash level into the next stage, which is an RTL change and is not
taken after freeze. Hold is set by scan hops with no logic between flops,
where about 20 ps of skew meets a 40 ps clock-to-output.

4 Checks
========

Every project check passed on this database: clock-check, vt-check (1.8%
SLVT), layer-check, utilization-check (53.62%), victim-paths and its two bad
cases, the floorplan check (9 chains, 8,013 flops), spare coverage, scan-check
and xprop-check. The sign-off run on it is recorded in ``runs/runs.rst``.

5 Sign-off
==========

The whole run ``signoff run signoff/pfu.toml --record`` on this database
(signoff-10, about 13 minutes at 8 threads) gave SIGNOFF PASS: 29 checks
passed, none is pending, and frozen, antenna (the kit has no antenna rules),
levels, faults and record were not applicable. An earlier start of the same
run stopped at ``rebuilt``, because the committed pin order did not exist yet,
and was ended. The worst slacks by mode and corner, in ps, are listed below.
Output paths (to ``scan_out[8]`` and ``hub_tx_data``) are given apart.

=====  ======  ==============  ===============  ============  =============
Mode   Corner  Setup           Output setup     Hold          Output hold
=====  ======  ==============  ===============  ============  =============
func   SS      +11.0           +102.8           +25.2         +125.2
func   TT      +246.0          +199.5           +14.7         +78.9
func   FF      +321.7          +257.8           +6.4          +52.0
shift  SS      +616.7          +4,602.8         +25.2         +125.2
shift  TT      +746.9          +4,699.5         +14.7         +78.9
shift  FF      +818.6          +4,757.8         +6.4          +52.0
=====  ======  ==============  ===============  ============  =============

::

   SIGNOFF PASS pfu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=53665 die_area_um2=29307 core_area_um2=28557 cell_area_um2=9096.5
            power_mw=68.597 setup_slack_ns=0.010995 hold_slack_ns=0.006436

Static drop, DRC, LVS, gate simulation, equivalence, coverage and mutants all
passed in the same run. The die area goal (at most 29,308 um2) passed at
29,307 um2.

Other figures of signoff-10 are listed below.

==============================  ===========================================
Figure                          Result
==============================  ===========================================
Static drop                     VDD 2.167%, VSS 2.122% (at most 3%)
Clock pin slew at TT            37.3 ps (at most 60 ps)
Port skew at SS                 clk_core 22.0 ps, clk_hub 10.4 ps
Coverage                        98.17% lines, 98.76% branches
Mutants                         29 of 30 (3 proved equivalent), 19 of 20
Power (workload)                68.6 mW
==============================  ===========================================
