..
   ==========================================================================
   place-03-04-paths.rst  Free-place counts and hash balance
   ==========================================================================

1 Runs
======

Placement 03 took commit 2029192: the base room summed once and the claims
subtracted per candidate, the Booth digits registered, and compressor
level 3 moved into H1. Placement 04 took commit 755830d, in which the
walker keeps the free places as two counts. Both ran at 8 threads on the
outline sized from synthesis.

2 Results
=========

The slow-corner summaries of the functional mode are below, in ps, with
placement parasitics and ideal clocks.

=========  ==============  ==============  =============  ============
Run        clk_core setup  clk_core TNS    clk_hub setup  Worst hold
=========  ==============  ==============  =============  ============
place-03   -226.4          -3,200.9 (18)   +9.5           +16.2
place-04   -36.4           -119.2 (11)     +15.4          +17.3
=========  ==============  ==============  =============  ============

In placement 03 the 18 failing endpoints were all in the walker. The sum of
the places held less the unused releases was still built as ripple
adders, 27 cells deep from the hand-off valid registers::

   handoff1_valid[1]_reg -> table_unit.walker.room_if_lane0[0]_reg   -226.4 (VIOLATED)

With the two counts, the walker left the list. The worst path of
placement 04 runs from a port register through the Booth partial products
and three compressor levels into H1::

   front.ingress.port_register[2].tile[13]_reg -> front.hash_unit[2].hash/level4.in0[39]_reg   -36.4 (VIOLATED)

Shift mode met setup by 4,589 ps or more and hold by 29 ps, and there were
no slew, capacitance or fanout violations.

3 Placed design of placement 04
===============================

The figures below were read from ``build/pfu/3_place.odb`` and the flow's
checks.

==========================================  =========================
Figure                                      Value
==========================================  =========================
Die                                         208.0 x 138.5 um
Core                                        205.8 x 136.4 um (1.51:1)
Standard cells (spares in, taps out)        54,729
of which spares                             1,443 (1.89% of cell area)
Standard-cell area                          8,232.4 um2
Taps                                        4,441
Utilization over the core                   51.5%
SLVT cells                                  0
Scan chains                                 8 x 869 to 876 (core), 1,009 (hub)
Farthest cell from a spare flop             21.0 um
==========================================  =========================

The placed slow-corner timing is within 5% of both periods (core WNS -36 ps
against the bound of -59 ps, hub +15 ps), so the trial netlist closes here.
The clock trees, hold buffers and routing are not built yet, and the
utilization will rise with them.
