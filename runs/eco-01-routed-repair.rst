..
   ==========================================================================
   eco-01-routed-repair.rst  First repair stage on the routed database
   ==========================================================================

1 Cause
=======

The sign-off run of route-02 (signoff-03) left two misses: 12 pins over the
0.32 ns transition limit at SS, all on one 58-load net behind a BUFx5
placement buffer, and one M2 corner-spacing marker on the scan-enable net
``net7865``, which the flow's detailed route did not report. The flow
repaired transition only before routing, where the hold buffers had not yet
lengthened the net.

2 Stage
=======

``flow/eco.tcl`` (``make eco``) reads the routed checkpoint and its
extraction at both corners, runs ``repair_design`` with 5% transition and
capacitance margins, legalises the added and resized cells with every other
cell locked, removes the wires of every net that touches a changed cell and
of the nets that ``ECO_REROUTE_NETS`` names from a sign-off routing report,
and routes them again incrementally. It extracts the result and fails on any
violation that the router reports. The final stage (fill, DEF, GDS) now reads
its checkpoint.

3 Result
========

Run on the design of route-02 with 8 threads: 11 minutes, of which detailed
routing took 5.4.

* ``repair_design`` found 1 net over its transition limit and split it with
  1 buffer: 61,617 cells, 9,072.0 um2.
* 3 nets were routed again (2 had wires; the new buffer's output net had
  none). The router ended with 0 violations.
* The stage's extracted report has no pin over the transition limit; it had
  12 (worst 326.1 ps) on the same extraction before the repair.
* Slack and the clock trees are unchanged to 0.1 ps: setup at SS +9.3 ps
  (clk_core) and +26.2 ps (clk_hub), hold at FF +10.2 and +17.5 ps,
  clk_core insertion 378.0 ps and skew 85.0 ps.

4 Sign-off run (signoff-04)
===========================

``signoff run signoff/pfu.toml`` whole on the repaired design, both modes,
every corner, with the pending rows of signoff-03 still listed: 26 checks
passed, and ``electrical`` and ``routing`` failed only because nothing failed
under their pending rows any more (no pin over the transition limit, no
routing marker). The rows were removed, and ``signoff run --only
electrical,routing`` was run again on the same design (signoff-05):
``electrical`` passed 13 of 13 items and ``routing`` 6 of 6.

The whole run was then repeated with ``--record`` (signoff-06): SIGNOFF PASS,
28 checks passed, none pending; it wrote runs/signoff.csv. Worst slack by
mode and corner, in ps:

======  ======  ======  ======
Mode    Corner  Setup   Hold
======  ======  ======  ======
func    SS      +9.3    +32.9
func    TT      +255.1  +21.6
func    FF      +325.7  +10.2
shift   SS      +589.9  +32.9
shift   TT      +729.2  +21.6
shift   FF      +805.0  +10.2
======  ======  ======  ======

Static IR drop VDD 2.955% and VSS 2.984% (at most 3%); mutants 26 of 30
caught with 3 proved equivalent, and 19 of 20. The project's own checks on
this design: clock-check and utilization-check fail as before (clk_core
378.0 ps insertion and 85.0 ps skew; 54.47%), vt-check and layer-check pass.

5 Tree experiment (not in the flow)
===================================

To find the cause of the clk_core insertion miss, the tree stage was run
once more on the placed design of route-02 with the clock buffers in SLVT
(``BUFx12f_ASAP7_75t_SL``) and stopped after the tree's report, before
repair. Figures at SS with placement parasitics:

=====================  ===============  ===============
Figure                 LVT tree (flow)  SLVT tree
=====================  ===============  ===============
clk_core insertion     377.6 ps         325.6 ps
clk_core skew          77.0 ps          62.5 ps
clk_hub insertion      136.4 ps         115.7 ps
SLVT cells             0                879
=====================  ===============  ===============

The routed figures of route-02 were within 0.4 ps of its tree stage, so the
SLVT tree should meet both clock targets with about 24 ps to spare. It was
not routed or signed off here, and its leakage has not been measured; it is
the next change to the tree stage.
