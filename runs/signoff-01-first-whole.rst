..
   ==========================================================================
   signoff-01-first-whole.rst  First whole sign-off run
   ==========================================================================

1 Run
=====

``signoff run signoff/pfu.toml`` ran whole, in both modes at every corner, on
the routed design of route-01 (commit 8a265a3, files in ``build/pfu``) at 12
threads. It took 11 minutes.

2 Result
========

Of the checks, 23 passed and 5 were not applicable (frozen, antenna,
rebuilt, levels, faults). The failures are below.

==============  ====================================================================
Check           Failure
==============  ====================================================================
structure       102 unread inputs not listed (the reserved record and packet bits)
crossings       218 crossings with no entry
slack           hold at FF, func and shift: -2.9 ps, ``scan_in[7]`` to
                ``front.hash_unit[1].hash/level4.in1[9]_reg/SI``
ir              VDD 5.95% (41.6 mV at the high queue macro), VSS 9.97% (69.8 mV at a
                clock buffer by the north edge), against 3%
drc             M6.W.2 (62 markers), V7.M7.EN.1 (34 markers)
record          no ``runs/signoff.csv`` yet
==============  ====================================================================

The figures of the run are below.

=====================================  ==============
Figure                                 Value
=====================================  ==============
Setup slack (worst mode and corner)    +8.0 ps
Hold slack (worst mode and corner)     -2.9 ps
Power, workload at 1.176 ns            67.7 mW
Cell area                              8,961.6 um2
Core area                              28,067 um2
Signal wire length                     409,540 um
Synthesised cells                      53,665
=====================================  ==============

Gatesim (both netlists, four starts), equivalence, the RTL match, LVS,
routing, grid, clocks, electrical, sdc, constrained and exceptions passed.

3 Fixes
=======

structure and crossings were configuration gaps. ``signoff/pfu.toml`` now
allows the reserved inputs with their reason and lists every crossing: the
Gray pointers, toggles and reset handshake as synchronisers, the
configuration fields as qualified by their toggles, and the flops that the
reset pins set or clear directly as listed exceptions with a reason. Both
checks then passed (commit 11e9b5a).

The DRC markers sit on the via stacks that join the M5 straps to the M8
mesh, whose M6 and M7 landing pads take the M8 strap's width. The IR drop
comes from the same sparse joins. Both need a grid with M7 straps and
M5-M6-M7-M8-M9 connections, and the hold miss a larger hold margin at
global route. They stand in ``signoff/pending`` until that run lands.
