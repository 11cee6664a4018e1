..
   ==========================================================================
   compact-01-trial.rst  Trial of the compact outline to routing
   ==========================================================================

1 Outline and bands
===================

The compact outline takes the largest 1.5:1 die under 23,500 um2 on whole rows
and sites: 455 rows by 3,432 sites, a core of 185.328 x 122.850 um (22,767.5
um2) and a die of 187.488 x 125.010 um (23,437.9 um2, 1.4998:1). The bands were
set from the placed area of each band of the first outline, read by ``make
region-density`` on its global placement (west 3,214 um2; east 1,884 um2, of
which 784 um2 west of the queue macros, 130 um2 beside them and 970 um2 east of
them). Equal density over the compact height gives a west band of 52.1 um, taken
as 52.0 um, and an east band of 34.45 um, in which the queue macros stand 14.0 um
from the east core edge and leave the ranker strip 12.09 um (plan, section 7.7).
The floorplan script's least widths (44 um west, 34 um east) hold each band's
cells at 60% over the compact height.

The run was made with ``make OUTLINE=compact route`` at 8 threads from the shared
synthesis of commit 1a2f8aa. The floorplan and grid stages of the first outline,
rebuilt with the same scripts at their default parameters, came out byte for
byte equal to release 1.2's checkpoints (``2_1_floorplan.odb`` af761b5d...,
``2_4_pdn.odb`` 07035f0f...).

2 Density by region
===================

The density of each region at placement (``make region-density`` on
``3_place.odb``, cell area over the region's free area, fill and macros left out)
is listed below for both outlines.

==============================  =========  =========  =========  =========
Region                          First      First      Compact    Compact
                                um2        density    um2        density
==============================  =========  =========  =========  =========
West band                       3,253.1    39.5%      3,528.4    55.2%
Centre band                     2,483.2    46.6%      1,939.6    50.6%
Table rows (channels, halos)    615.7      22.8%      912.2      33.8%
Ranker strip                    798.5      32.2%      667.6      45.0%
Queue column                    132.2      19.3%      297.3      53.2%
Ring strip                      1,010.4    33.3%      934.7      54.3%
Block                           8,293.1    36.9%      8,279.9    49.6%
==============================  =========  =========  =========  =========

No region of the compact outline stands far above its average: the west band is
1.11 times the block's density and the ranker strip 0.91 times. The narrower
centre band holds 544 um2 less than in the first outline, and the macro channels
and the west band hold 297 and 275 um2 more. The floorplan check (utilization 63.1% of the
66% bar) and the spare coverage (42 clusters, 2.04%, farthest cell 19.3 um from a
spare flop) passed on the placed database.

3 Global route
==============

Global routing needed one extra iteration and ended with no overflow on any
layer. The wire length fell from 516,067 um to 509,545 um. The route usage by
10 um tile (``make route-usage``, track length of the guides over the track
length of M2 to M7 in the tile) peaks at 50% in the centre band, against 46% in
the first outline. The compact map, north row first, is below.

::

   route_usage: 19 x 13 tiles of 10 um, track length used per tile in percent of M2 to M7
   route_usage:    3   7   7   6   8   3   2   7   6   4   4   4  10   4   1   4   8   7   3
   route_usage:   16  24  22  23  23   7   4  25  10   5   5   5  26  13   2  16  25  24  13
   route_usage:   25  24  21  23  22   5   3  31  15   5   5   5  28  11   1  15  25  28  17
   route_usage:   26  24  21  21  23   3   1  37  17   4   4   4  31  12   0  15  22  28  22
   route_usage:   32  28  24  26  22   6   4  37  22   7   8   9  37  13   2  15   6  22  27
   route_usage:   41  34  36  39  38  34  26  31  36  35  46  46  43  23  24  26   6  23  27
   route_usage:   46  33  38  40  40  35  27  42  50  49  47  45  38  28  29  30  10  23  22
   route_usage:   42  35  38  43  42  40  29  38  45  46  46  43  35  29  30  31  12  30  21
   route_usage:   36  24  28  29  27  18  15  40  37  27  26  27  42  26  17  30  13  27  27
   route_usage:   29  26  23  23  21   2   1  28  14   3   4   4  30  14   1  23  15  27  21
   route_usage:   28  21  18  18  20   1   1  30  11   3   3   3  24  14   2  20  29  30  16
   route_usage:   17  24  24  24  20   1   1  27   8   2   2   2  19  12   3  19  25  25  16
   route_usage:   13  19  19  19  14   1   0  21   6   2   2   2  14   9   3  13  19  20  10
   route_usage: peak tile 50%

The stage reports at 1,176 ps (SS setup, FF hold) are set beside those of the first
outline below.

===========================  ==============  ==============  ==============  ==============
Check                        First, global   First,          Compact,        Compact,
                             route           repaired        global route    repaired
===========================  ==============  ==============  ==============  ==============
clk_core setup               -47.4 ps (141)  +0.1 ps         -43.1 ps (204)  +1.0 ps
clk_hub setup                -28.1 ps (59)   +0.2 ps         -39.0 ps (55)   +0.2 ps
clk_core hold at FF          -2.6 ps (9)     +10.0 ps        -10.3 ps (121)  +10.1 ps
clk_hub hold at FF           +4.6 ps         +10.1 ps        -3.8 ps (9)     +10.8 ps
===========================  ==============  ==============  ==============  ==============

The outline was judged sound at global route: no overflow, setup met at 1,176 ps
after repair, and no hot region.

4 Routed design and its clock tree
==================================

Detailed routing ended with no violations after its sixth pass. At 1,176 ps the
routed design met setup by +8.0 ps (clk_core) and +30.7 ps (clk_hub) and hold at
FF by +1.2 ps. The clock check on the routed database failed:

::

   check_clocks: clk_core insertion  349.7 ps (limit 350), 7010 sinks, latest table_unit.lane0.way_zero[3]_reg/CLK
   check_clocks: clk_core skew        83.9 ps (limit 80), earliest spare_25_flop/CLK
   check_clocks: FAIL clk_core skew 83.9 ps exceeds 80 ps

The first outline's routed tree gives 328.6 and 69.7 ps. The clock paths of the
latest and earliest registers showed three causes:

* Lane 0's read registers arrived last (345 to 350 ps). Their gate stands at
  x 102, y 79 in the centre band, while the builder legalised the root buffer of
  its subtree 43 um away in a macro channel (the spot it chose lay over a table
  macro), and the subtree then came back to the gate's side. In the first outline
  root and gate coincide.
* The builder delayed the free registers by seven buffers (five in the first
  outline) to meet that slow branch, and their leaves deep in the north-west
  channel hung 74 um from their branch buffer, with 115 ps of slew at the leaf
  input. They arrived at 338 to 340 ps.
* A spare flop and one hand-off register sat on a trunk net, at 265.9 and
  269.6 ps, 25 to 35 ps ahead of every leaf.

5 Tree trials
=============

The tree stage of the compact outline gained a step (``CTS_TRUNK_REPAIR``, set
for the compact outline only, so that the first outline's trees stay as
released). Each register on a trunk net moves to the leaf of its nearest
register below the same gate or port, and each gate's root buffer moves beside
its gate. A second step feeds the free registers from an earlier delay buffer
while their median arrival lies more than 8 ps after the gated registers'; at
placement it found the two medians within 8 ps and changed nothing. The trials
were judged at global route (SS, global-route parasitics).

=================================  ==========  =========  ==========  =============
Tree                               Earliest    Latest     Skew        Decision
=================================  ==========  =========  ==========  =============
Builder only (compact-01)          269.9 ps    350.7 ps   80.8 ps     replaced
Trunk sinks, gated roots           290.5 ps    350.3 ps   59.8 ps     kept
Same, leaves fed from the          277.1 ps    351.3 ps   74.2 ps     dropped
nearest branch buffer
=================================  ==========  =========  ==========  =============

With its root beside its gate, lane 0's read tree reached its registers by 320.6 ps
at global route (349.7 ps routed in compact-01), and the trunk sinks lifted the
earliest register by 21 ps. The latest registers are now
the free registers in the north-west channel and two spare flops, all at the end
of long branches of the free tree, so the insertion delay stays at the limit.
Feeding each leaf from its nearest branch buffer moved 50 leaves, made two branch
buffers drive up to 20 leaves, and gave more skew without lowering the latest
arrival, so it was dropped. The first outline's tree stage, rebuilt with the
edited scripts, came out byte for byte equal to release 1.2's (``4_1_tree.odb``
01b7760e..., ``4_cts.odb`` e801d168...).

6 ECO stage
===========

The ECO stage on compact-01's routed database printed the lines below, then
stopped in its detailed routing:

::

   eco step: routed                 setup  -116.0 ps  hold    1.2 ps  cells  122.479 mW (leakage 0.0223 mW)
   vt speedup: setup -116.0 -> 11.3 ps at 1052 ps, 10522 swaps, SLVT 841 of 56840 cells (1.5%)
   eco step: hold repair            setup    11.3 ps  hold    3.1 ps  cells  127.116 mW (leakage 0.0395 mW)
   vt recovery: 4993 cells kept RVT, 5400 restored, setup 10.2 ps
   eco step: A1 reserves            setup    10.2 ps  hold    3.6 ps  cells  126.219 mW (leakage 0.0329 mW)
   [ERROR DRT-1231] Pin table_unit.lane1.way_order\[3\]_reg/SE does not have access point

The pin's net was not among the 48 that the stage rerouted. The stage now routes
inside ``tee``, reads the pins named in DRT-1231, removes their nets' wires and
routes again, up to three times. The first outline's ECO routing does not meet
the error, so its database is unchanged. At 1,052 ps the compact layout started
5.8 ps closer to closure than the first outline (-116.0 against -121.8 ps), and
the speed-up closed it with the same SLVT share (1.5%).

7 What follows
==============

The compact A0 database is built again from the kept tree (run compact-02), taken
through the ECO stage, and judged on sign-off's extraction at 1,052 ps.
