..
   ==========================================================================
   route-02-grid-hold.rst  Power grid joins and global-route hold margin
   ==========================================================================

1 Cause
=======

The first whole sign-off run (signoff-01) failed static IR drop (VDD 5.95%,
VSS 9.97%) and the DRC rules M6.W.2 and V7.M7.EN.1. Both came from the via
stacks that joined the M5 straps to the M8 mesh. M6 and M8 both run east to
west, so the stacks' 1.6 um M6 pads overlapped the other rail's M6 straps on
several M8 rows. The grid generator dropped those stacks, which starved the
cells of their joins, and the pads it kept broke the M6 width and V7
enclosure rules. Separately, routing took about 10 ps of hold at FF, which
left one scan input 2.9 ps short with the 10 ps margin of the global-route
repair.

2 Fix
=====

``flow/pdn.tcl`` drops the stack and adds M7 straps (0.544 um at a 10.8 um
pitch), joined M5 to M6, M6 to M7 (cut pitch 0.078 um), M7 to M8, and M8 to
M9 (cut pitch 0.114 um). ``flow/route.tcl`` raises the global-route hold
margin to 20 ps and repairs whenever hold is below it. The design was
rebuilt from the power grid stage; placement and the trees came out
identical.

3 Result
========

The figures before and after are below.

=====================================  ==================  ==================
Figure                                 route-01            route-02
=====================================  ==================  ==================
IR drop VDD                            5.95%               2.955%
IR drop VSS                            9.97%               2.984%
DRC markers in judged rules            96                  0
Routing markers (sign-off checker)     0                   1 (M2 corner)
clk_core setup SS / hold FF (ps)       +8.0 / +0.6         +9.3 / +10.2
clk_hub setup SS / hold FF (ps)        +28.9 / +13.5       +26.2 / +17.5
clk_core insertion / skew SS (ps)      373.0 / 78.4        378.0 / 85.0
Cells, cell area                       60,536, 8,961.6     61,616, 9,071.8
Utilization over the core              54.07%              54.47%
=====================================  ==================  ==================

The 20 ps margin added 1,089 hold buffers at global route, which moved the
clock skew and utilization further past their targets. Both rails now pass
with under 0.05 points to spare, and the worst spots are the two register
files by the east edge, which the grid reaches only from M4 to M5. The
markers that stock blocks also show rose from 21,660 to 32,520, mostly
auxiliary via rules of the new M6-M7 and M7-M8 arrays (V6.M7.AUX.2,
V7.M8.AUX.2), which the deck does not judge. A quick estimate with
``analyze_power_grid`` and a uniform current gave 0.96%, well below the
sign-off figure, and is not to be trusted.

The sign-off routing check finds one corner-spacing marker on M2, on the
scan-enable net between a spare flop and a ranker flop, which the flow's
own detailed route did not report. It is to be mended by a metal-only
repair of that net; that stage is not written yet.

4 Sign-off run on this design (signoff-03)
==========================================

``signoff run signoff/pfu.toml`` whole, both modes, every corner:
SIGNOFF FAIL, 26 checks passed, ``electrical`` failed and ``routing`` open.

* ``electrical``: 12 pins over the 0.32 ns transition limit at SS in both
  modes, worst 0.3261 ns at ``_37741_/C``. All 12 are OR3 inputs on one net
  of 58 loads, driven by a BUFx5 placement buffer about 55 um north of its
  farthest loads. The flow's own extracted report (``5_route``) shows the
  same 326.1 ps; the flow repairs transition at placement and after the
  trees, but not after routing, where the hold buffers lengthened the net.
* ``routing``: the corner-spacing marker above.
* ``ir``, ``drc`` and ``slack`` passed; setup +9.3 ps and hold +10.2 ps are
  the sign-off figures that runs/signoff.csv records.
