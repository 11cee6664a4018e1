..
   ==========================================================================
   power-01-breakdown.rst  Standard-cell power of release 1.0 by cause
   ==========================================================================

1 Run
=====

Release 1.0 (commit ab7b9bc) was rebuilt from an empty build folder to its
final database (run r10) and signed off for timing and power alone. The
rebuild gave the release's figures exactly: setup +11.0 ps at SS, hold
+6.4 ps at FF, 68.597 mW in all. ``make power-breakdown`` then read
``power/instances.tsv``, the activity script and the figures of that run
with the final checkpoint. The workload is 21,345 ns long, with clk_core at
850.3 MHz and clk_hub at 1,000 MHz. Power is at TT in mW.

Of the 68.6 mW, 57.7 mW is the ten macros': 29.7 mW from their Liberty
views (1.289 mW of it leakage) and 28.0 mW from the per-macro figures of the
specification's drop analysis (3 mW per table macro, 2 mW per queue macro),
which sign-off adds to the macro group. The standard cells take the rest.

=============  ======  ========  =========  =======  ======
Group          Cells   Internal  Switching  Leakage  Total
=============  ======  ========  =========  =======  ======
Clock          1,560   2.938     1.946      0.065    4.949
Sequential     8,064   3.538     0.209      0.003    3.749
Combinational  51,965  0.871     1.309      0.008    2.189
All logic      61,589  7.347     3.464      0.076    10.887
=============  ======  ========  =========  =======  ======

2 Clock network
===============

Every clock buffer is a BUFx12f in SLVT: 914 in clk_core and 99 in clk_hub,
7.7 and 10.6 sinks each. The gate levels sit four to eight levels down
clk_core, and the leaves of clk_core's deepest two levels (535 buffers,
1.98 mW) drive 8 to 9 registers each.

===========================================  =====  =====
Part                                         Cells  Power
===========================================  =====  =====
clk_core, buffers of the free tree           159    2.047
clk_core, of which delay buffers             16     0.126
clk_core, buffers behind a clock gate        756    1.332
clk_core, clock gates (ICGx2)                67     0.041
clk_core, dummy loads                        463    0.059
clk_hub, buffers (no gate in the domain)     99     1.440
clk_hub, dummy loads                         16     0.029
===========================================  =====  =====

The rows answered in release 1.1 are the leaf size and flavour (the trunk
buffer served as the leaf), the clk_hub tree, which had no gate at all, and
the early gated branches, which the builder balanced with delay buffers
and dummy loads on the free tree. Dummy loads cost 0.09 mW in all.

3 Registers
===========

The sequential group is mainly the clock pins' internal power, so a
register behind a closed gate costs almost nothing.

===========  ========  =====  =====
Unit         Clocking  Count  Power
===========  ========  =====  =====
config_unit  ungated   748    0.890
ring_writer  ungated   478    0.583
front        ungated   381    0.402
table_unit   ungated   160    0.180
top          ungated   97     0.103
other        ungated   95     0.102
table_unit   gated     1,080  0.603
sorter       gated     2,336  0.472
front        gated     2,104  0.256
top          gated     585    0.159
===========  ========  =====  =====

The 1,959 ungated registers take 2.26 mW, the 6,105 gated ones 1.49 mW.
Gate enables are high 1.5% to 62% of the workload (lane issue gates 62%,
lane read gates 36%, ranker entries 1.5% to 23%, queue slots 2.8%). Of the
ungated registers of config_unit, 93% to 95% see no D toggle in the
workload, and a probe in the RTL bench measured their banks loading in
0.01% to 0.15% of cycles. The ring writer's buffer and transmit registers
load in 0.6% to 15.5% of hub cycles. These rows are the reason for the
clock gating of release 1.1. The next largest ungated group is the hash
units' Booth digit registers (300 flops, 0.3 mW with their leaves), which
change only with HASH_MULT; they stay ungated in 1.1.

4 Hold cells and combinational power
====================================

The repair stages left 5,299 hold cells (HB4xp67, 540.9 um2, 0.128 mW).
3,323 of them sit on scan hops and 1,976 on functional paths. The scan
chains were stitched by location before the trees, so a hop crossed a leaf
or a clock gate at most flops. Their power is small, but they are 8.6% of
the cells and 6% of the cell area.

Combinational power is 0.909 mW in front (the hash units), 0.660 mW in
table_unit, 0.386 mW in sorter and 0.181 mW in the top's logic. Standard-cell
leakage is 0.076 mW, 0.065 mW of it in the SLVT clock buffers, so a
threshold swap of the logic can save at most a few hundredths of a mW.

5 Release 1.1 against 1.0
=========================

The same breakdown of sign-off run signoff-12 (run4, commit 94800e7) is set
against release 1.0 below, in mW at TT.

==========================================  ======  ======
Row                                         1.0     1.1
==========================================  ======  ======
Clock, clk_core free tree                   2.047   1.562
Clock, clk_core behind gates                1.332   0.832
Clock, clk_hub buffers                      1.440   0.312
Clock, gates and dummy loads                0.129   0.090
Registers, ungated                          2.260   0.956
Registers, gated                            1.490   1.579
Hold cells                                  0.128   0.016
Standard-cell leakage                       0.076   0.031
Standard cells in all                       10.887  7.430
==========================================  ======  ======

The clock tree holds 1,141 buffers (304 BUFx12f SLVT in the trunks, 495 BUFx4f
and 342 BUFx6f LVT at the leaves) and 504 dummy loads behind 79 gates, against
1,013 BUFx12f SLVT and 479 dummy loads behind 67 gates. The hold cells fell from
5,299 (3,323 on scan hops) to 702 (72 on scan hops), 71.6 um2 against 540.9 um2.
The threshold swap of the repair stage moved 1,385 cells to RVT; standard-cell
leakage fell by 0.045 mW, most of it from the SLVT leaves that the tree no longer
has. The ungated registers that remain are chiefly the hash units' Booth digit
registers (front, 381 registers, 0.40 mW) and the ring writer's pointers.
