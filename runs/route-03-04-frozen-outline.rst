..
   ==========================================================================
   route-03-04-frozen-outline.rst  Frozen outline and the tuned clock trees
   ==========================================================================

1 Cause
=======

The routed trial run eco-01 met every check of the sign-off command but
missed two of the project's own targets: clk_core reached 378.0 ps of
insertion delay and 85.0 ps of skew at SS (350 and 80 allowed), and the
cells with the macros filled 54.47% of the core (54% allowed). The outline
had been sized from synthesis before RTL freeze, as review row R9 expects.

2 Changes
=========

RTL freeze was declared with these runs (commit 65e7275). The outline was
fixed in ``flow/floorplan.tcl`` from the area of eco-01 (15,288 um2 of cells,
taps, spares and macros) at 53.5%: a core of 3,833 sites by 511 rows,
206.982 x 137.970 um (28,557 um2, 1.5002:1), in a die of 209.142 x 140.130 um
(29,307 um2). The north table row had been asked for half a track inside the
core edge, and on the new outline the placer's snap to the M4 pitch pushed it
0.006 um over the edge, which the floorplan's macro guard stopped
(``macro ... lies outside the core``). The rows are now placed on the
0.048 um grid inside the edge.

The design was rebuilt from synthesis on a new machine with 8 threads. Run
route-03 had the tree of eco-01 with SLVT clock buffers (``BUFx12f``). Its
tree stage still gave clk_core 350.9 ps and 88.7 ps. A trace of the sinks
showed two causes:

* The builder delays the ungated registers through six buffers (about 100 ps)
  to match the gated branches, whose ``ICGx1`` gates drive their subtrees
  slowly.
* Leaf clusters of 20 sinks within 40 um left leaf nets up to 84 um long, and
  their registers 90 ps behind the branch buffer (``clkbuf_leaf_45``, 342 ps),
  while the earliest gated registers arrived at 262 ps.

The tree stage alone was then run on the placed design of route-03 with
other settings, 2 threads each, and judged at SS with placement parasitics
before repair. The results are listed below.

=====================================  =========  ========  ==========  =======
Tree stage                             Insertion  Skew      Setup WNS   Cells
=====================================  =========  ========  ==========  =======
route-03 (20 sinks within 40 um)       350.9 ps   88.7 ps   -88.0 ps    56,052
Buffers every 40 um on the trunk       354.4 ps   92.2 ps   -91.0 ps    56,051
ICGx3 clock gates                      337.0 ps   84.7 ps   -83.5 ps    56,042
ICGx3, balanced levels                 337.0 ps   84.7 ps   -83.5 ps    56,042
ICGx3, delay buffer derate 0.7         337.0 ps   84.7 ps   -83.5 ps    56,042
12 sinks within 30 um                  342.8 ps   77.9 ps   -83.0 ps    56,203
ICGx3, 12 sinks within 30 um           326.8 ps   71.0 ps   -71.9 ps    56,195
ICGx3, 10 sinks within 25 um           327.1 ps   69.8 ps   -73.0 ps    56,265
ICGx2, 12 sinks within 30 um           326.8 ps   70.5 ps   -69.9 ps    56,196
=====================================  =========  ========  ==========  =======

The last row was taken into ``flow/cts.tcl`` (route-04). The clock gates are
sized by the tree stage, so the netlist holds ``ICGx2`` where the RTL's
wrapper names ``ICGx1``. The sign-off equivalence check proves gates as
enables and passed. The ECO stage now also repairs setup and hold on the
extracted wires, after route-03 ended with clk_hub 0.1 ps short at SS.

3 Result
========

Both runs routed with no violation. Figures at the end of detailed routing,
from the extraction, setup at SS and hold at FF, are listed below.

=====================  =====================  ===================
Figure                 route-03               route-04
=====================  =====================  ===================
Setup clk_core         +7.5 ps                +16.6 ps
Setup clk_hub          -0.1 ps (1 endpoint)   +14.9 ps
Hold clk_core          +5.3 ps                +10.1 ps
Hold clk_hub           +12.3 ps               +14.4 ps
clk_core insertion     343.2 ps               314.3 ps
clk_core skew          73.7 ps                58.1 ps
clk_hub insertion      119.7 ps               121.3 ps
clk_hub skew           16.4 ps                23.8 ps
Cells                  61,382                 61,232
Cell area              9,049.7 um2            9,059.1 um2
=====================  =====================  ===================

route-03 was stopped in its ECO stage once route-04 was chosen. In route-04
the stages took 1 minute to the spares, 5 for placement, 3 for the trees,
24 for routing and 5 for the ECO stage, which found nothing to repair
(eco-02).

4 Sign-off of eco-02 (signoff-07)
=================================

The whole run, both modes at every corner, passed 27 checks and failed one:
``clocks``, with one register clock pin over the 60 ps slew limit at TT.

::

   fail slew/func/TT: 77.559 ps (at most 60), spare_25_flop/CLK; 1 of 8061 pins over

The tree builder had hung this spare flop on a branch net (12 loads) instead
of a leaf, 87.8 ps at SS in the flow's report. The ECO stage now gives every
register clock pin above 60 ps at SS a ``BUFx4f`` of its own beside it, before
the other repairs (eco-03).

The project's own checks on eco-02 passed: clock-check (clk_core 314.3 ps and
58.1 ps, clk_hub 121.3 ps and 23.8 ps), utilization-check (53.49%, 1.5002:1),
vt-check (1.8% SLVT), layer-check, scan-check (9 chains, 8,010 flops) and
xprop-check. The scan and four-state checks first stopped on cells that they
had no model for (the SLVT cells and ``ICGx2``); the models were added.

5 Sign-off of eco-03 (signoff-08)
=================================

In eco-03 (commit 0386fe8) the ECO stage buffered the one pin over the limit
and routed the two nets that changed with no violation.

::

   eco: spare_25_flop/CLK at 87.8 ps, buffered on clknet_eco_012984
   eco: 1 cells added, resized or moved, 0 removed
   eco: 0 violations after detailed route

The worst clock pin slew at SS fell from 87.8 to 39.5 ps. Rerouting the branch
net moved the hold at FF on clk_core from +10.1 to +7.2 ps, and every other
figure stayed within 0.1 ps. The whole run with ``--record`` gave SIGNOFF PASS,
28 checks passed and none pending, and wrote runs/signoff.csv. Worst slack by
mode and corner, over both clocks, is listed below in ps.

======  ======  ======  ======
Mode    Corner  Setup   Hold
======  ======  ======  ======
func    SS      +14.9   +36.8
func    TT      +256.1  +21.2
func    FF      +326.0  +7.2
shift   SS      +612.6  +36.8
shift   TT      +744.1  +21.2
shift   FF      +816.6  +7.2
======  ======  ======  ======

Static IR drop VDD 2.167% and VSS 2.122%, clock pin slew at TT at most
36.6 ps, mutants 28 of 30 with 3 proved equivalent, and 19 of 20. The
equivalence with the RTL rests on random cycles for 28 of 25,214 compare
points (``config_unit.core_data_held``), which the check states in a note.

The project's own checks on eco-03: clock-check (clk_core 314.3 ps and
58.1 ps, clk_hub 121.3 ps and 23.8 ps), utilization-check (53.49%),
vt-check (1.8%), layer-check, scan-check, xprop-check and the floorplan
checks passed. ``make views`` wrote the hand-off views in 4 minutes with
2 threads.

6 make signoff from a clean checkout (signoff-09)
=================================================

``make signoff THREADS=8 NUM_CORES=8`` was run in a fresh clone of commit
9452551 with an empty build folder. It rebuilt every stage from synthesis to
the GDS and the hand-off views, ran the sign-off command whole, then the
project's scripts (floorplan, spare coverage, scan, four-state, clock,
threshold, layer and utilization checks), and ended with ``make signoff: every
part passed`` after 62 minutes 50 seconds. The final DEF was identical to that
of eco-03, and the sign-off figures lay within 2% of runs/signoff.csv
(``record``, 18 of 18). The ``lock`` check had nothing to compare in the clone,
which lies outside the project's usual place, and reported N/A. The victim path
check was added to ``make signoff`` after this commit and ran separately.
