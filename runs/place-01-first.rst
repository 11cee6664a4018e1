..
   ==========================================================================
   place-01-first.rst  First placement of the full design
   ==========================================================================

1 Run
=====

The first run of the flow through placement took the full RTL at
``RANKER_DEPTH`` 32 (commit 1f9f2ce with the flow of commit 0fa076b) at
8 threads. The outline was sized from the synthesised area to
210.0 x 139.9 um. Timing is at SS with placement parasitics and ideal
clocks, with the specification's uncertainty and 5% derates.

2 Result
========

The slow-corner summary of the functional mode is below.

==========  ======  ========  ==========  =======
Group       Check   WNS (ps)  TNS (ps)    Failing
==========  ======  ========  ==========  =======
clk_core    setup     -131.3   -13,052.1      333
clk_core    hold        17.7         0.0        0
clk_hub     setup        9.2         0.0        0
clk_hub     hold        50.5         0.0        0
==========  ======  ========  ==========  =======

The placed design held 59,045 standard cells (1,443 spares) at 51.8%
utilization over a core of 207.8 x 137.7 um, and nine scan chains of 861
to 930 flops.

3 Diagnosis
===========

The failing endpoints fell into five groups: the walker's visit counters
(-131 ps), the SRAM address of both lanes (-126 ps), the half queues'
count (-107 ps), the hash H2 stage (-47 ps) and the ranker entries
(-23 ps). The first three share one cause, since each path starts at the
walker's claim register. The free places were summed, compared and
subtracted in the same cycle as the lane arbitration that they feed, so the
arithmetic lay in front of the SRAM address::

   table_unit.walker.claimed[0]_reg -> table_unit.lane0.way[3].ram.macro/addr_in[0]   -126.5 (VIOLATED)
   table_unit.walker.claimed[0]_reg -> front.queue0/count[3]_reg/D                    -107.4 (VIOLATED)
   front.hash_unit[3].hash/level3_upper.in1[11]_reg -> .../stage2_half_reg/D           -47.1 (VIOLATED)

4 Fix
=====

The free places are computed one cycle ahead (place-02 and
place-03-04), the half queue's count takes the late pop as a final select,
and the hash stages are rebalanced (place-03-04).
