..
   ==========================================================================
   place-02-depth24.rst  Depth 24 and free places a cycle ahead
   ==========================================================================

1 Run
=====

Commit 64933f4 set ``RANKER_DEPTH`` to 24 and registered the walker's free
places as four candidates, one for each outcome of the edge's visit issue,
picked by the registered issue bits. Synthesis gave 55,758 cells.

2 Result
========

The slow-corner summary of the functional mode is below.

==========  ======  ========  =========  =======
Group       Check   WNS (ps)  TNS (ps)   Failing
==========  ======  ========  =========  =======
clk_core    setup     -220.5   -3,967.8       97
clk_core    hold        17.8        0.0        0
clk_hub     setup       21.2        0.0        0
clk_hub     hold        44.1        0.0        0
==========  ======  ========  =========  =======

3 Diagnosis
===========

Failing endpoints fell from 333 to 97, and the lane address and queue count
paths came within 20 ps. The candidates themselves became the worst path.
Each summed six operands (buffer, two hand-off counts, claims, two
releases) and then this cycle's claims, and synthesis built the sum as a
chain of ripple adders, 24 XOR and majority cells deep::

   table_unit.claim_release0[1]_reg -> table_unit.walker.room_if_both[3]_reg   -220.5 (VIOLATED)

The hash H2 stage stayed at -74 ps (two compressor levels and the carry
tree), and the ranker at -17 ps.

4 Fix
=====

The base room is computed once, from the places held less the claimed
places that a visit releases without handing them over, and each candidate
subtracts only its own claims. The hash registers its Booth digits and
moves compressor level 3 into H1 (place-03-04). The placed cell count of
this run was not kept.
