..
   ==========================================================================
   route-01-first-pass.rst  First pass through trees, routing and GDS
   ==========================================================================

1 Run
=====

Commit 8a265a3 took the placed design of place-04 through the clock trees,
repair with the SS and FF corners loaded, global and detailed routing on M2
to M7, fill and the GDS stream, at 8 threads. Two earlier tree runs were
stopped: freeing ``scan_en`` before setup repair exposed the shift-mode
enable's buffer chain against the functional period (-1,385 ps), and leaf
clusters of 30 sinks within 50 um raised the skew to 191 ps. The kept run
holds ``scan_en`` at 0 for setup repair, frees it for hold repair, and gives
every SRAM clock pin its own leaf buffer.

2 Result
========

Slack by stage is below, in ps. The routed figures use extracted parasitics
read for each corner.

=========================  =================  ================  ================  ===============
Stage                      clk_core SS setup  clk_core FF hold  clk_hub SS setup  clk_hub FF hold
=========================  =================  ================  ================  ===============
Trees, before repair       -147.8             -53.2             +3.3              -3.3
Trees, after repair        0.0                +13.4             +3.3              +15.0
Global route               -40.3              +6.5              -20.3             +14.1
After global-route repair  +0.5               +10.8             +6.4              +14.1
Routed                     +8.0               +0.6              +28.9             +13.5
=========================  =================  ================  ================  ===============

The clock trees, over all sinks with the SRAM clock pins, are below in ps.

=========  ======  =====  =====  =====  =====
Clock      Corner  Min    Mean   Max    Skew
=========  ======  =====  =====  =====  =====
clk_core   SS      294.6  332.4  373.0  78.4
clk_core   FF      171.2  193.9  230.4  59.1
clk_hub    SS      116.1  124.2  133.1  17.1
clk_hub    FF      65.4   73.0   78.8   13.4
=========  ======  =====  =====  =====  =====

Global routing had no overflow (20.6% usage). Detailed routing went from
15,411 markers through 2,296, 1,501 and 30 to none in 14 minutes at
12.9 GB. The routed design holds 60,536 cells (8,961.6 um2), of which
1,305 are clock buffers and 4,340 hold buffers; 121 cells (0.2%) are SLVT.
The clock-pin slew at TT is at most 52.5 ps. The GDS streamed with only
the two fake macros empty, since they have no layout.

3 Diagnosis and what follows
============================

The clk_core insertion delay of 373 ps at SS misses the 350 ps cap. About
6,000 of its 7,021 sinks sit behind 67 clock gates, and the tree builder
pads the ungated registers with about 100 ps of buffers at the root to
balance them. Cloning the gates of the largest branches (the lanes' read
registers with 475 sinks, the hand-off buffer with 256) and placing each
gate at its sinks' centre should take a level off the gated branches.
Hold at FF on clk_core is +0.6 ps, on a path from ``scan_in[7]`` to a
scan input, and routing took about 10 ps of hold at FF, so the hold margin
at global route is to rise from 10 to about 20 ps. The ASAP7 technology
LEF has no antenna rules, so the clean antenna check shows nothing.
