..
   ==========================================================================
   compact-03-grid.rst  Compact outline: queue macro straps, ECO routing
                        from the start, A1 spares beside the lane logic
   ==========================================================================

1 Drop at the queue macros
==========================

Sign-off of compact-02 at 950 MHz (c-sign-03) failed the static drop on VDD by
0.05 points: 21.3 mV (3.05%) at the lower queue macro, against 3%. Its voltage
map (the command's ``ir/VDD.voltage.csv``) was read: both queue macros stood
alone at the bottom (0.67868 and 0.67926 V), and the worst node of anything
else, a clock buffer beside them, lay at 0.68895 V (11.0 mV, 1.57%). So the
drop was in the last step into those two macros, not in the mesh.

A script of this work counted the grid shapes over each queue macro in both
outlines' final databases:

==========================  =====================  =====================
Over one queue macro        First outline          Compact-02
==========================  =====================  =====================
M5 straps of VDD            2                      1
V4 vias onto the M4 bars    36 a net               18 a net
Drop at the macro, 950 MHz  15.4 mV (2.20%)        21.3 mV (3.05%)
==========================  =====================  =====================

A queue macro is 8.36 um wide and the core's M5 pitch is 5.4 um, so one or two
straps of each net cross it, as its place falls against the grid. The grid stage
now takes ``QUEUE_STRAP_PITCH``: where it is set, the queue macros get a macro grid
of their own with M5 straps at that pitch, joined to their M4 bars and to the
core's M6 straps. The compact outline sets 2.7 um, which gives three straps and
54 V4 vias a net over each queue macro (checked on the grid stage's checkpoint
before the build; the grid stage's PDN-0195 warnings fell from 78 to 38). The
first outline leaves it unset, and its grid checkpoint, rebuilt with the edited
script, equals release 1.2's byte for byte. The core's pitches were kept: tighter
straps would take M5 and M6 tracks over the whole core to mend two macros.

2 Build compact-03
==================

The compact outline was built again from its grid stage (flow of this work, 8
threads). Placement and the trees came out as before within a few ps:

==============================  ===========================  ===========================
Figure                          compact-02                   compact-03
==============================  ===========================  ===========================
Tree, clk_core, at the tree     insertion 338.0, skew 58.5   insertion 340.2, skew 53.8
stage (ps)                      (routed)                     (4_cts)
Global route                    no overflow                  no overflow, M2 51.6%, M3
                                                             47.3% of their resources
Routed, setup at 1,176 ps       +1.9 ps                      +5.0 ps (clk_core), +33.3 ps
                                                             (clk_hub)
Routed, setup at 1,052 ps       -122.1 ps                    -119.0 ps
==============================  ===========================  ===========================

Its ECO stage stopped its router twice on DRT-1231, a pin with no access point
on a net that the stage had not touched:

::

   [ERROR DRT-1231] Pin front.hash_unit\[2\].hash/stage2_tile\[34\]_reg/D does not have access point
   eco: wires of front.hash_unit\[2\].hash/stage1_tile\[34\] removed, ...
   [ERROR DRT-1231] Pin table_unit.lane0.way_sum\[29\]_reg/SI does not have access point
   eco: wires of _00386_ removed, table_unit.lane0.way_sum\[29\]_reg/SI had no access point
   eco: 2794 violations after detailed route

The stage's retry in the same session routed a third time, and the router then
stalled at 2,794 markers for 60 passes (1,627 end-of-line keep-outs, 400 spacing
and 318 shorts, 2,133 of them on M2, over 1,128 nets in the rows from y 46 to
78 um). The stage stopped, as it does on any marker, but it had written its
checkpoint first, and the next ``make`` took that checkpoint as built and ran the
final stage on it. Two changes followed:

- The flow deletes a stage's checkpoint when the stage fails
  (``.DELETE_ON_ERROR``), so a failed stage is run again.
- The compact outline names the two nets in ``ECO_REROUTE_NETS``, so that their
  wires are removed before the first routing. Run again from the start, the same
  stage met no DRT-1231 and routed with no marker:

::

   eco step: routed                 setup  -119.0 ps  hold    1.0 ps  cells  122.407 mW (leakage 0.0218 mW)
   vt speedup: setup -119.0 -> 11.7 ps at 1052 ps, 12773 swaps, SLVT 856 of 56888 cells (1.5%)
   eco step: hold repair            setup   11.7 ps  hold    3.0 ps  cells  127.265 mW (leakage 0.0434 mW)
   vt recovery: 6287 cells kept RVT, 6454 restored, setup 11.6 ps
   eco step: A1 reserves            setup   11.6 ps  hold    3.2 ps  cells  126.557 mW (leakage 0.0342 mW)
   eco: 49 nets to route again, 34 of them had wires
   eco: 0 violations after detailed route
   eco step: extracted              setup    9.7 ps  hold    2.6 ps  cells  126.495 mW (leakage 0.0342 mW)

The stage's retry after DRT-1231 stays as it is, since the first outline's
routing never reaches it, but it did not give a clean routing here: the remedy
that worked is the outline's list, which names nets of this build and is read
again after any change ahead of the ECO stage.

The project's checks on compact-03's final database all passed: insertion 340.2
ps and skew 59.2 ps on clk_core (180.4 and 21.2 ps on clk_hub), SLVT 798 cells
(1.4%), no net above M7, utilization 64.63%, scan chains and X-propagation,
floorplan, and spares within 19.3 um of every cell. The pin list and spare map
rebuilt from it equal the committed compact lists. The A1 reserves check passed
with the lane 1 drop budget at 360.6 of 355 ps and the victim choice at 144.0 of
135 ps.

3 Drop and sign-off of compact-03
=================================

``pfu-c-950`` was run whole on compact-03 with ``--record`` (c-sign-05), with
the drop row taken out of ``signoff/pending``:

::

   PASS  ir           2 of 2 items passed, 966 s

The drop fell from 3.05% to 1.78% on VDD (12.5 mV) and is 1.75% on VSS, still
worst at the queue macros (0.68755 V at the lower one), and now below the first
outline's 2.20%.

4 A1 on compact-03
==================

The A1 ECO ran on compact-03 (``make OUTLINE=compact a1-eco``): the same 45 spare
cells and 82 nets as on the first outline, no marker, every cell with its A0
master, place, orientation and status. Its timing stage at 1,052 ps stopped on
setup:

::

   timing: lane 0 victim to chip enables           -58.3      321.9  table_unit.lane0.forward_same_reg/QN to table_unit.lane0.way[3].ram.macro/ce_in
   timing: lane 1 victim to chip enables           130.1      221.4
   timing: lane 0 drop to sticky flop              122.7      316.4
   timing: lane 1 drop to sticky flop               68.9      339.5
   Error: timing.tcl, 146 timing: clk_core setup -58.28 ps; lane 0 victim to chip enables -58.3 321.9 ps

The A0 reserve on lane 0's victim choice was met (144.0 of 135 ps), so A1 cost
202 ps there, against 110 ps measured on the first outline. The worst nets were
lane 0's fix-order nets, driven by AOI21x1 cells at x 125 to 128 um and tapped by
spare AO22 gates at x 80 um (net ``_15953_``: 188 ps slew, 11.9 fF). The
positions of the lane's cells were read from both outlines' final databases:

===========================  =============================  ==========================
Cells of lane 0              First outline (x, um)          compact-03 (x, um)
===========================  =============================  ==========================
Chip enable drivers          131 to 138                     78 to 80
A1's tapped drivers          131 to 139                     124 to 128
Spare cluster spare_lane0    133.2                          78.8
===========================  =============================  ==========================

A lane's logic settles in the pin channels of its two pairs of ways, some 45 um
apart. The spare cluster was placed beside the chip enable drivers, which on the
first outline lie beside the logic that A1 taps and on compact-03 lie in the other
channel. The placement stage now takes ``SPARE_LANE_ANCHOR``: ``enables`` (the
default, the first outline's rule) or ``taps``, which places each lane's cluster
beside the drivers of the lane's nets in the A1 ECO's own table of A0 nets. The
compact outline sets ``taps`` and is built again from placement (compact-04,
section 5). The reserve check does not see such a case, since it measures A0's
slack against a cost measured on the first outline.

5 Builds compact-04 and compact-05
==================================

compact-04 is the compact outline built again from placement with
``SPARE_LANE_ANCHOR=taps`` (flow of commit 350058b, 8 threads). Global placement
is that of compact-03, so only the A1 clusters moved:

=================  =====================  =====================
Cluster            compact-03 (um)        compact-04 (um)
=================  =====================  =====================
spare_lane0        78.8, 121.4            124.4, 118.2
spare_lane1        79.8, 5.9              80.5, 18.6
spare_status       163.9, 105.2           163.9, 105.2
=================  =====================  =====================

The first outline's placement stage, run again with the edited scripts (rule
``enables``), wrote a checkpoint equal to release 1.2's byte for byte. compact-04
routed with no marker and met 1,176 ps by +11.0 ps (clk_core) and +27.8 ps
(clk_hub). Its ECO stage stopped on DRT-1231 once more, on a pin of a third net:

::

   [ERROR DRT-1231] Pin front.hash_unit\[2\].hash/level1_group\[1\].compressor.in2\[10\]_reg/SI does not have access point
   eco: wires of front.hash_unit\[2\].hash/_0274_ removed, ...
   eco: 1158 violations after detailed route

The retry in the same session stalled again, at 1,158 markers over its last
passes, and the stage failed with its checkpoint deleted. compact-05 is the ECO
stage on compact-04's routed database with the third net added to the outline's
list, then the final stage, run in a folder of its own beside the stalled run and
moved into the build folder. It routed with no marker:

::

   eco step: routed                 setup  -113.0 ps  hold    2.8 ps  cells  123.452 mW (leakage 0.0220 mW)
   vt speedup: setup -113.0 -> 11.7 ps at 1052 ps, 13035 swaps, SLVT 850 of 56884 cells (1.5%)
   eco step: hold repair            setup   11.7 ps  hold    3.0 ps  cells  128.273 mW (leakage 0.0439 mW)
   vt recovery: 6930 cells kept RVT, 6069 restored, setup 11.8 ps
   reserve: victim choice 163.3 -> 163.3 ps (target 145 ps), taps 34.3 -> 34.3 ps over their targets, ...
   eco: 45 nets to route again, 3 of them had wires
   eco: 0 violations after detailed route
   eco step: extracted              setup    9.8 ps  hold    2.8 ps  cells  127.383 mW (leakage 0.0336 mW)

The project's checks on compact-05's final database:

::

   check_clocks: clk_core insertion  354.3 ps (limit 350), 7010 sinks, latest spare_34_flop/CLK
   check_clocks: clk_core skew        70.7 ps (limit 80), earliest sorter.ranker.entry[13].next[49]_reg/CLK
   check_clocks: FAIL clk_core insertion 354.3 ps exceeds 350 ps
   check_vt: SLVT    754    1.3% (limit 32%)
   check_layers: nets wired above M7 0
   check_utilization: utilization  64.63% (limit 66%)
   victim_paths: FAILED (victim choice 160.7 of 135 ps, ..., lane 0 drop 457.0 of 355 ps,
     lane 1 drop 353.4 of 355 ps; clk_core 1052 ps) short: lane 1 drop
   check_floorplan: PASSED
   spare_coverage: PASSED (farthest cell 19.3 um from a spare flop)

Two of the specification's targets are missed on compact-05, though sign-off's
limits hold neither:

- Insertion delay: three spare flops of the east spare column (``spare_34``,
  ``spare_35`` and ``spare_36``, at x 170 to 175 um) arrive at 354.3, 354.2 and
  352.1 ps, each about 12 um from a leaf buffer that feeds only three or four
  sinks; every other sink of clk_core arrives by 340 ps. The tree stage had them
  at 340.3 ps at most; routing added the rest.
- The A1 reserve of lane 1's drop budget: 353.4 of 355 ps, 1.6 ps short after
  extraction, where the ECO stage's own reserve step had it met.

The lane 0 victim choice, the class that A1 missed on compact-03, now keeps
160.7 ps against 144.0 ps there.

6 A1 on compact-05
==================

The A1 ECO ran on compact-05 (``make OUTLINE=compact a1-eco``, 4 threads): the same
45 spare cells and 82 nets as on the first outline, no routing marker, every one
of 277,287 cells with its A0 master, place, orientation and status; the router
rerouted 2 nets beside the 82. Its timing stage at 1,052 ps passed:

::

   timing: clk_core   setup         7.8        (SS; hold at FF +2.8 ps)
   timing: clk_hub    setup        27.0
   timing: lane 0 victim to chip enables            86.6      247.2
   timing: lane 1 victim to chip enables           126.2      202.5
   timing: lane 0 drop to sticky flop              256.9      294.9
   timing: lane 1 drop to sticky flop               83.5      340.0
   timing: W1C clear to sticky flop                536.1      155.2
   timing: STATUS read                             364.5      156.5

The GDS XOR of the compact A1 against the compact A0 (``make gds-xor``) found
differences on metal and via layers only (19/0 to 70/0), and ``make
test-a1-eco-cells`` passed, with its moved-cell case rejected. A1's cost by
class at 1,052 ps is the A0 slack of the class (``make victim-paths``) less A1's
slack on the same path, set beside release 1.2's (``make victim-paths`` on eco-07
and the timing stage of a1-eco-06):

=========================  ==============================  ==============================
Class                      compact-05: A0, A1, cost (ps)   Release 1.2: A0, A1, cost (ps)
=========================  ==============================  ==============================
Victim choice, worst lane  160.7, 86.6, 74.1               164.8, 97.1, 67.7
Drop budget, lane 0        457.0, 256.9, 200.1             480.8, 208.7, 272.1
Drop budget, lane 1        353.4, 83.5, 269.9              400.2, 86.6, 313.6
STATUS read taps           419.2, 364.5, 54.7              253.4, not in this record
=========================  ==============================  ==============================

On compact-03, with the lane 0 cluster in the other pin channel, the victim
choice cost 202.3 ps (144.0 to -58.3 ps). With the cluster beside the tapped
logic, every class costs no more than on the first outline but the victim choice,
6.4 ps more, which its 25 ps margin covers. The drop budgets cost less, since the
spare_status cluster lies nearer the lanes on the smaller die.

7 Sign-off of compact-05
========================

``pfu-c`` and ``pfu-c-950`` were run whole on compact-05 with ``--record``
(c-sign-07 and c-sign-08, 4 jobs each). Each failed one check:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst output7814/A 0.3359 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst output7814/A 0.3359 ns (at most 0.32)
   SIGNOFF FAIL pfu-c-950 (not signed off): 28 passed; failed: electrical; ...

``output7814`` is the port buffer of ``scan_out[8]`` on the west edge. Its input
net is driven by the QN of ``config_unit/write_data[30]_reg``, the last flop of
the hub clock's scan chain, at x 154 um, about 150 um away, with two functional
loads beside the flop. Every other check passed, among them the static drop
(1.71% and 1.78% on VDD at 850 and 950 MHz), setup (+8.3 ps at 1,052 ps, +27.0
ps on clk_hub) and hold (+2.8 ps). Standard-cell power is 7.62 mW at 850 MHz and
8.45 mW at 950 MHz.

``pfu-c-a1`` and ``pfu-c-a1-950`` were run whole on a1-c-02 with ``--record``
(c-sign-10 and c-sign-09, 4 jobs each) after the A1 hand-off lists were written to
the compact outline's committed lists (A1's pin list equals A0's). Each passed 29
checks, the frozen check against compact-05 among them, and failed the same slew
alone: setup +7.8 ps at 1,052 ps and +27.0 ps on clk_hub, hold +2.8 ps,
standard-cell power 7.23 mW at 850 MHz and 8.03 mW at 950 MHz.

8 Open
======

compact-05 misses three of the specification's targets by a few ps or mV each,
none of them in the ECO stage's or A1's timing: the insertion delay on three spare
flops of the east spare column (354.3 ps, limit 350 ps), the A1 reserve of lane
1's drop budget (353.4 of 355 ps; A1 itself meets 1,052 ps with +83.5 ps there),
and the slew into ``scan_out[8]``'s port buffer (0.336 ns, limit 0.32 ns). Each
asks for a scripted step on the routed database, and the hub chain's tail for a
look at the scan restitching, which ends that chain 150 um from its port. The ECO
stage's in-session retry after DRT-1231 should stop and name the nets to route
from the start, since it stalled both times it ran.
