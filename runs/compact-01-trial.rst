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

7 Compact A0 at 1,052 ps (compact-02)
======================================

The compact A0 database was built again from the kept tree (run compact-02, flow
of commit aac1c9f with the ECO stage's routing command as committed next, 8
threads). The routed design met 1,176 ps by +1.9 ps (clk_core) and +30.1 ps
(clk_hub), with hold at FF -0.5 ps on one endpoint before the ECO stage. Its tree
at the routed stage gave an insertion delay of 338.0 ps and a skew of 58.5 ps
(compact-01: 349.7 and 83.9 ps). The ECO stage's own lines are below.

::

   eco step: routed                 setup  -122.1 ps  hold   -0.5 ps  cells  122.451 mW (leakage 0.0221 mW)
   vt speedup: setup -122.1 -> 13.2 ps at 1052 ps, 10473 swaps, SLVT 854 of 56877 cells (1.5%)
   eco step: hold repair            setup    13.2 ps  hold    3.1 ps  cells  127.139 mW (leakage 0.0394 mW)
   vt recovery: 4205 cells kept RVT, 6287 restored, setup 10.1 ps
   reserve: victim choice 79.6 -> 153.4 ps (target 145 ps), taps 8.1 -> 36.2 ps over their targets, 18 cells faster, ...
   eco step: A1 reserves            setup    10.1 ps  hold    3.9 ps  cells  126.509 mW (leakage 0.0339 mW)
   eco: 0 violations after detailed route
   eco step: extracted              setup     8.4 ps  hold    3.3 ps  cells  126.444 mW (leakage 0.0339 mW)

The reroute and extraction took 1.7 ps from the stage's last repair step, against
5.3 ps on the first outline (plan, section 8.4). The tool's power estimate at its
default activity is 7.5% below the first outline's (126.4 against 136.6 mW), for
the shorter wires.

The project's checks on the final database all passed:

::

   check_clocks: clk_core insertion  338.8 ps (limit 350), 7010 sinks, latest spare_0_flop/CLK
   check_clocks: clk_core skew        58.7 ps (limit 80), earliest handoff0_entry[233]_reg/CLK
   check_vt: SLVT    794    1.4% (limit 32%)
   check_layers: nets wired above M7 0
   check_utilization: utilization  64.63% (limit 66%)
   check_utilization: core aspect  1.5086:1, 0.57% from 1.5:1 (limit 2%)
   victim_paths: PASSED (victim choice 152.3 of 135 ps, victim nets 179.6 of 135 ps, lane tap fan-out
     112.8 of 65 ps, STATUS read taps 420.3 of 110 ps, configuration taps 151.6 of 45 ps, lane 0 drop
     453.4 of 355 ps, lane 1 drop 359.4 of 355 ps; clk_core 1052 ps)

The utilization check's bad cases failed at the compact bar, as the floorplan
check's did at placement (``utilization_over_bar`` at 67% of a 66% bar). The
lane 1 drop budget holds with 4.4 ps over its reserve, the tightest class.

8 Sign-off of the compact A0
============================

The whole sign-off ran on compact-02 at both grades, before the compact
configurations had rows in ``runs/signoff.csv``. Their figures are below.

=========================  ======================  ======================
Figure                     c-sign-02 (``pfu-c``)   c-sign-01 (``pfu-c-950``)
=========================  ======================  ======================
Setup, worst clock         +16.7 ps (clk_hub)      +8.4 ps (clk_core)
Hold                       +3.3 ps                 +3.3 ps
Standard-cell power        7.62 mW (goal 8.2)      8.46 mW (goal 9.08)
Block power with macros    65.31 mW                68.86 mW
Wire length                404,390 um              404,390 um
Die, core                  23,438 and 22,768 um2   same
Checks passed              29 of 30                28 of 30
Failed                     record                  IR drop, record
=========================  ======================  ======================

The 950 MHz drop failed by a hair:

::

   FAIL  ir           1 of 2 items passed, 1005 s
           fail drop/VDD: 3.0454 % (at most 3), 21.3 mV at ring_writer/queue_low.macro (168.228, 47.472)
           note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 10 pin shapes on M9

The compact die has nine VDD and ten VSS pin shapes on M9 at the first outline's
20 um mesh pitch, against ten and eleven in the first outline, and carries the same
macro current (28 mW) and nearly the same cell power over a fifth less area. The
worst point is the lower queue macro, at the east end of the core. The strap pitch is a setting of each outline, so the next build sets
the compact mesh from this analysis. Until then the miss stands in
``signoff/pending``. The whole runs were then repeated with ``--record``, which
wrote the configurations' rows to ``runs/signoff.csv``:

::

   SIGNOFF PASS pfu-c: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN pfu-c-950 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, levels, faults, record

The port slack by group of both grades, from these runs, is in the integration
notes (section 3). The sampler inputs keep +10.8 ps at 950 MHz (first outline
+10.6 ps) and the scan outputs +16.7 ps (first outline +50.0 ps).

9 Not run
=========

The A1 ECO on the compact database, the compact A1 views and the sign-off of
``pfu-c-a1`` and ``pfu-c-a1-950`` were not run in this work, so A1's cost on the
compact layout is not measured yet. The timing table by class at 1,052 ps for the
trial is given for compact-02 only (compact-01 stopped in its ECO stage).
