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
stage ran twice: eco-06 with the recovery's margin of release 1.1 (5 ps), and
eco-07 with the recovery giving back nothing below the speed-up's +10 ps.

2 Steps
=======

The ECO stage's own lines of eco-07 are listed below. Power is the tool's
estimate at the default activity, for comparing steps only; the workload's
figures come from sign-off (section 3).

::

   eco step: routed                 setup  -121.8 ps  hold    2.3 ps  cells  132.528 mW (leakage 0.0238 mW)
   eco step: clock slew and design  setup  -121.8 ps  hold    2.3 ps  cells  132.531 mW (leakage 0.0238 mW)
   vt speedup: round 0, 2618 endpoints below 10 ps, 10180 cells one threshold faster, setup -23.3 ps
   vt speedup: round 1, 61 endpoints below 10 ps, 623 cells one threshold faster, setup 10.1 ps
   vt speedup: setup -121.8 -> 10.1 ps at 1052 ps, 10803 swaps, SLVT 941 of 56532 cells (1.7%)
   eco step: threshold speed-up     setup    10.1 ps  hold   -4.6 ps  cells  137.447 mW (leakage 0.0426 mW)
   eco step: setup repair           setup    10.1 ps  hold   -4.6 ps  cells  137.447 mW (leakage 0.0426 mW)
   eco step: hold repair            setup    10.1 ps  hold    3.1 ps  cells  137.455 mW (leakage 0.0426 mW)
   vt recovery: 5623 cells kept RVT, 5371 restored, setup 10.0 ps
   eco step: threshold recovery     setup    10.0 ps  hold    3.0 ps  cells  136.670 mW (leakage 0.0344 mW)
   reserve: victim choice 164.6 -> 164.6 ps (target 145 ps), taps -1.4 -> 0.2 ps over their targets, 9 cells faster, ...
   eco step: A1 reserves            setup    10.0 ps  hold    3.0 ps  cells  136.670 mW (leakage 0.0344 mW)
   eco: 7483 cells changed threshold only
   eco: 30 cells added, resized or moved, 0 removed
   eco: 58 nets to route again, 31 of them had wires
   eco: 0 violations after detailed route
   eco step: extracted              setup     4.7 ps  hold    2.8 ps  cells  136.585 mW (leakage 0.0344 mW)

In eco-06 the recovery with a 5 ps margin kept 5,865 cells RVT and ended at
+6.0 ps and 136.545 mW, and the extraction after the reroute gave +4.7 ps and
+2.8 ps as in eco-07. The final setup is therefore set by the paths that the
hold buffers and the reroute touch, not by the recovery, whose margin now
costs 0.1 ps at the stage.

The saving and cost of each step are set beside those of release 1.1 below.
Release 1.1's steps ran at 1,176 ps and printed slack only: its tree and hold
steps are read from the stage reports of the tree and route stages, and their
power from records cts-01 and power-01.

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
Threshold recovery          1,385 cells to RVT, setup +2.2    5,623 cells to RVT, setup
                            to +2.5 ps at the stage           +10.1 to +10.0 ps for -0.79 mW
                                                              (-0.6%)
A1 reserves                 15 cells faster, victim choice    9 cells faster, lane taps +65.0
                            +188.5 to +256.0 ps, setup        to +75.2 ps, setup and power
                            unchanged                         unchanged
Reroute and extraction      setup +6.5 ps, hold +4.1 ps       setup +4.7 ps, hold +2.8 ps
==========================  ================================  ================================

The loss from +15.4 ps (release 1.0) to +6.5 ps in release 1.1 was not spent by
one step: every stage repairs to a margin of a few picoseconds, and the final
figure is what the extraction after the ECO leaves. At 1,052 ps the speed-up
buys all of the slack, and every other step keeps its saving without a cost in
setup, so each is taken.

3 A1 on the new database
========================

``make victim-paths`` on eco-07 at 1,052 ps passed, and each bad case failed on
its own class:

::

   victim_paths: PASSED (victim choice 164.8 of 135 ps, victim nets 195.3 of 135 ps, lane tap fan-out
     75.1 of 65 ps, STATUS read taps 253.4 of 110 ps, configuration taps 77.3 of 45 ps, lane 0 drop 480.8
     of 355 ps, lane 1 drop 400.2 of 355 ps; clk_core 1052 ps)
   victim_write_data_slowed: rejected as expected
   victim_paths: FAILED (... lane tap fan-out -113.3 of 65 ps, ...) short: lane tap fan-out

The A1 ECO ran on eco-07 through its scripted stages (run a1-eco-06): 45 spare
cells rewired, 82 nets changed, no cell added, removed, moved or resized. Its
timing stage, now at 1,052 ps, gave the figures below at SS; hold at FF is
+2.8 ps (clk_core) and +10.4 ps (clk_hub).

::

   timing: clk_core   setup         4.7
   timing: clk_hub    setup        16.5
   timing: lane 0 victim to chip enables           177.6      211.3
   timing: lane 1 victim to chip enables            97.1      268.1
   timing: lane 0 drop to sticky flop              208.7      278.8
   timing: lane 1 drop to sticky flop               86.6      349.7
   timing: W1C clear to sticky flop                499.8      161.1
   timing: STATUS read                             168.4      164.6

A1's cost at 1,052 ps was measured class by class as the loss of the worst slack
through each tapped net, A0 (eco-07) against A1 (a1-eco-06), with the new paths
into the sticky flop left out. It stays inside each reserve, as listed below.

==========================  =========  ================================  =========
Class                       Reserve    Cost at 1,052 ps, worst           Release
                                                                         1.1 cost
==========================  =========  ================================  =========
Victim choice into the      135 ps     67.7 ps (lane 1, 164.8 to 97.1),  106.7 ps
chip enables                           110.1 ps through ``fix_order_5``
Lane taps                   65 ps      39.5 ps (lane 0                   39.1 ps
                                       ``n_fix_staged_3``)
STATUS read taps            110 ps     85.0 ps (``read_data_1_next``)    83.1 ps
Configuration taps          45 ps      21.0 ps (``n_core_rst``)          16.2 ps
Drop budget, lane 1         355 ps     313.6 ps (400.2 to 86.6)          329.4 ps
==========================  =========  ================================  =========

Lane 1's ``n_fix_staged_3`` (``_17012_``) is left out of the lane taps: in A1 its
worst path runs through A1's new victim logic into a chip enable (97.1 ps), which
is the victim class.

4 Timing by class before and after
==================================

The classes of record timing-950-01 are listed below at 1,052 ps with sign-off's
SS extraction: before on the release 1.1 database (meas-950), after on eco-07
(sign-off run signoff-17, ``make timing-classes``), in ps and ns. No endpoint
fails after. The worst paths after are the hash's compressor levels from the port
registers into H1 (+4.7 ps), with the port enables (+10.6 ps), the way sums
(+11.4 ps) and the ranker (+18.4 ps) next.

====================================  ==========  ========  ==========  ==========
Class                                 WNS before  Failing   TNS before  WNS after
====================================  ==========  ========  ==========  ==========
hub side                              -           -         -           16.3
ranker entries and gates              -117.5      1281      -62.42      18.4
hand-off slots                        -102.9      307       -7.11       33.5
walker counts and visits              -96.7       39        -1.41       21.8
hash multiplier                       -79.7       29        -1.81       20.1
hash stages                           -111.8      351       -18.87      4.7
issue queue slots and entries         -112.9      879       -40.78      29.4
port registers and ready              -24.6       1         -0.02       10.6
victim choice and table write data    -31.6       4         -0.05       67.7
L2 way sums and forwarding            -78.6       19        -0.42       11.4
other lane registers                  -19.6       4         -0.03       63.2
output ports                          -           -         -           50.0
all                                   -117.5      2914      -132.93     4.7
====================================  ==========  ========  ==========  ==========
