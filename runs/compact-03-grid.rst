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
