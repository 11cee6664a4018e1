..
   ==========================================================================
   timing-950-02-eco.rst  A0 closed at 1,052 ps in the ECO stage
   ==========================================================================

1 Change
========

Record timing-950-01 showed every failing class of the release 1.1 layout at
1,052 ps closing by threshold alone. The stages up to routing are therefore
kept at 1,176 ps, and the ECO stage times the routed design at 1,052 ps
(``ECO_PERIOD_PS``). It gains three steps and one change:

* A threshold speed-up (``flow/vt_speedup.tcl``) ahead of timing repair: each
  cell on a path below +10 ps takes the next faster threshold of the same
  footprint, round by round. Clock cells, clock gates, spares and tie cells
  keep their masters, and SLVT is held under the specification's 32%.
* The threshold recovery runs by slack at 1,052 ps. It now keys cells by the
  timer's names, since the database escapes the brackets of flattened names
  differently: with database names, the cells under ``front.hash_unit[0]`` and
  the like could be swapped but never restored, and a trial on the release 1.1
  database ended at -142.0 ps.
* The A1 reserves are kept by class (plan, section 11): victim choice 135 ps,
  lane taps 65 ps, STATUS read taps 110 ps, configuration taps 45 ps, each
  checked at 1,052 ps. The tapped nets are read from the A1 ECO's own table.
* Each step prints setup (SS), hold (FF) and standard-cell power (TT, the tool's
  default activity), so that each step's saving and cost come from its own
  line.

Every stage up to routing was rebuilt from the new content stamps at 8
threads, and ``5_route.odb`` came out byte-identical to release 1.1's. The ECO
stage then ran once (run eco-06).

2 Steps
=======

The ECO stage's own lines are listed below. Power is the tool's estimate at the
default activity, for comparing steps only; the workload's figures come from
sign-off (section 3).

::

   eco step: routed                 setup  -121.8 ps  hold    2.3 ps  cells  132.528 mW (leakage 0.0238 mW)
   eco step: clock slew and design  setup  -121.8 ps  hold    2.3 ps  cells  132.531 mW (leakage 0.0238 mW)
   vt speedup: round 0, 2618 endpoints below 10 ps, 10180 cells one threshold faster, setup -23.3 ps
   vt speedup: round 1, 61 endpoints below 10 ps, 623 cells one threshold faster, setup 10.1 ps
   vt speedup: setup -121.8 -> 10.1 ps at 1052 ps, 10803 swaps, SLVT 941 of 56532 cells (1.7%)
   eco step: threshold speed-up     setup    10.1 ps  hold   -4.6 ps  cells  137.447 mW (leakage 0.0426 mW)
   eco step: setup repair           setup    10.1 ps  hold   -4.6 ps  cells  137.447 mW (leakage 0.0426 mW)
   eco step: hold repair            setup    10.1 ps  hold    3.1 ps  cells  137.455 mW (leakage 0.0426 mW)
   vt recovery: 11622 LVT and SLVT cells may swap, 2780 kept on the A1 paths
   vt recovery: 10994 cells swapped to RVT, setup -176.9 ps
   vt recovery: round 0, 1000 paths below 5 ps, 3405 cells restored, setup -62.9 ps
   vt recovery: round 1, 486 paths below 5 ps, 1724 cells restored, setup 6.0 ps
   vt recovery: 5865 cells kept RVT, 5129 restored, setup 6.0 ps
   eco step: threshold recovery     setup     6.0 ps  hold    3.0 ps  cells  136.545 mW (leakage 0.0341 mW)
   reserve: victim choice 164.6 -> 164.6 ps (target 145 ps), taps -1.4 -> 0.2 ps over their targets, 9 cells faster, ...
   eco step: A1 reserves            setup     6.0 ps  hold    3.0 ps  cells  136.546 mW (leakage 0.0341 mW)
   eco: 7260 cells changed threshold only
   eco: 30 cells added, resized or moved, 0 removed
   eco: 58 nets to route again, 31 of them had wires
   eco: 0 violations after detailed route
   eco step: extracted              setup     4.7 ps  hold    2.8 ps  cells  136.460 mW (leakage 0.0341 mW)

The saving and cost of each step, from those lines, are set beside those of
release 1.1 below. Release 1.1's steps ran at 1,176 ps and printed slack only:
its tree and hold steps are read from the stage reports of the tree and route
stages, and their power from records cts-01 and power-01.

==========================  ================================  ================================
Step                        Release 1.1 (1,176 ps)            Release 1.2 ECO stage (1,052 ps)
==========================  ================================  ================================
Tree (leaves by load,       clock power estimate 10.90 to     unchanged from 1.1
gates moved down)           5.84 mW (cts-01); tree stage
                            repaired to +1.2 ps
Hold repair                 5,299 to 702 hold cells;          hold -4.6 to +3.1 ps for
                            global route repaired to +0.1 ps  +0.008 mW, setup unchanged
Threshold speed-up          none                              setup -121.8 to +10.1 ps for
                                                              +4.92 mW (+3.7%)
Threshold recovery          1,385 cells to RVT, setup +2.2    5,865 cells to RVT, setup
                            to +2.5 ps at the stage           +10.1 to +6.0 ps (-4.1 ps) for
                                                              -0.91 mW (-0.7%)
A1 reserves                 15 cells faster, victim choice    9 cells faster, lane taps +65.0
                            +188.5 to +256.0 ps, setup        to +75.2 ps, setup and power
                            unchanged                         unchanged
Extraction after the ECO    setup +6.5 ps, hold +4.1 ps       setup +4.7 ps, hold +2.8 ps
==========================  ================================  ================================

The loss from +15.4 ps (release 1.0) to +6.5 ps in release 1.1 was not spent by
one step: every stage repairs to a margin of a few picoseconds, and the final
figure is what the extraction after the ECO leaves. At 1,052 ps the speed-up
buys all of the slack, and the recovery costs 4.1 ps for 0.7% of the estimate.
