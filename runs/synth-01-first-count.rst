..
   ==========================================================================
   synth-01-first-count.rst  First synthesis count and the ranker depth
   ==========================================================================

1 First synthesis count
=======================

The first synthesis of the full RTL (commit 1f9f2ce, ``RANKER_DEPTH`` 32) ran
with ``flow/synth.tcl`` at the SS corner, LVT and RVT cells, 1,176 ps. A second
run with every unit kept as its own module gave the count by unit below, a macro counting as one cell.
Both counts include the ten macros and exclude scan, taps, spares and the
clock trees.

=====================================  ==========
Unit                                   Cells
=====================================  ==========
Ingress                                       893
Hash, four units                           20,244
Half queues, two                            5,516
Lanes, two (eight table macros)             7,228
Walker                                        451
Core registers                                719
Hand-off buffer                             4,293
Ranker, 32 entries                         13,068
Ring writer (two queue macros)              2,099
Configuration                               2,672
Reset control                                  48
Total, with unit wrappers                  57,408
=====================================  ==========

The flat synthesis of the same commit gave 57,495 cells and 13,663.7 um2,
of which 6,086.1 um2 are macros. The placed design of that netlist held
59,045 standard cells (1,443 of them spares) before the clock trees.

2 Ranker depth
==============

The ranker costs about 408 cells an entry (13,068 for 32), against the
plan's estimate of 280. The rest of the design is near its estimates,
except the hand-off buffer, whose eight 73-bit slots each take any of the
eight ways that can arrive in a cycle.

With 59,045 placed cells at depth 32, every depth in the accepted range of
24 to 48 leaves the block above 50,000 cells. The nearest is the bottom of
the range, so ``RANKER_DEPTH`` is set to 24 (commit 64933f4), saving about
3,300 cells. The design is then still about 11% above the planned size.
No function was removed and no logic was added to reach a size.

=====================  ===============  ====================
RANKER_DEPTH, commit   Synthesis cells  Placed std cells
=====================  ===============  ====================
32, 1f9f2ce            57,495           59,045
24, 64933f4            55,758           not kept
24, 755830d            54,259           54,729 (place-03-04)
=====================  ===============  ====================

The last row also carries the hash change of commit 2029192, which
registers the Booth digits and holds four rows in H1 instead of seven.
