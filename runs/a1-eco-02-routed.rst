..
   ==========================================================================
   a1-eco-02-routed.rst  A1 ECO routed on the A0 database with targeted spares
   ==========================================================================

1 Cause
=======

The trial of a1-eco-01 left the A1 change unrouted: the new nets had no
wires, and the old order nets and the rewired spare inputs kept A0 wires to
pins they no longer reach. A0 has since been rebuilt (route-05, eco-04,
commit b464a94) with three spare clusters placed beside the A1 logic:
``spare_lane0``, ``spare_lane1`` and ``spare_status``. This run takes the
change through routing, extraction and GDS on that database, with no cell
added, removed, moved or resized.

2 Change
========

The ECO runs as four make stages, each of which writes its own database and
reruns only when the content of an input changes.

================  ==========================================  =============
Target            Work                                        Run time
================  ==========================================  =============
a1-eco-logic      Spare rewiring, odb connections only        18 s
a1-eco-route      Stale wires removed, incremental global     14 min 18 s
                  and detailed route, antenna check
a1-eco-final      Cell check, DEF, netlist, extraction, GDS   1 min 8 s
a1-eco-timing     Extracted timing, one session a corner      54 s
================  ==========================================  =============

The route stage ran with 4 threads. Pin access took 4.0 minutes and the
detailed router's first pass 4.5, so its time does not depend on the size
of the change.

``eco/a1/eco.tcl`` now takes each gate from the clusters of its group in
order, and checks that every input it leaves alone is still on the
cluster's tie-low net. Each lane computes its drop term locally (three NOR2
and two AO22 as AND2) and drives it to ``spare_status`` through the lane's
BUFx4f. The spare cells used are listed below.

==============  ===========================================  =====
Cluster         Cells                                        Count
==============  ===========================================  =====
spare_lane0     3 INVx1, 9 AO22x1, 3 NOR2x1, 1 BUFx4f          16
spare_lane1     4 INVx1, 9 AO22x1, 3 NOR2x1, 1 BUFx4f          17
spare_status    5 AO22x1, 5 NOR2x1, 1 SDFHx1                    11
spare_27        1 BUFx2 (lane 0 update_record tap)               1
spare_15        1 BUFx2 (lane 1 update_record tap)               1
==============  ===========================================  =====

The first routed run put the lane 0 NOR2 straight on ``_15547_``
(``~update_record``). That net drives the table write data, and with 32 um
of extra wire to ``spare_lane0`` clk_core setup at SS fell from +15.4 ps to
-14.6 ps on the path from ``update_walker_reg`` to ``way[0]`` ``wd_in[50]``.
Each lane's ``update_record`` is now tapped by a BUFx2 of the spare cluster
nearest its driver (5.5 um away), which carries it to the lane cluster. The
slack through ``_15547_`` is then +35.4 ps, against +47.8 ps in A0.

The incremental global router reroutes only nets that are created or
connected in its own session, and the rewiring runs in an earlier one. It
routed none of the 84 nets when their wires were only removed, and the
detailed router then left the 45 new nets without wires. The route stage
therefore moves the pins of every changed net onto a new net within the
incremental session, and gives the new net the old name.

3 Result
========

The router reports::

   route: 84 nets changed, 39 of them lost their A0 wires
   [INFO GRT-0009] rerouting 84 nets.
   [INFO DRT-0199]   Number of violations = 190.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 antenna violations
   final: 461307 cells, each with the master, place, orientation and status of A0
   final: 84 changed nets, 2 other nets rerouted by the router

The two other nets are ``net6728`` and ``net8398``. The total wire length is
411,488 um, and no signal is wired above M7 (``make layer-check`` on the A1
database passed).

Extracted slack of the whole design and of the paths through the A1 logic
is given below, in ps. A0 is the database of eco-04, timed with the same
method.

============================  =========  =========  =========  =========
Figure                        A0 SS      A1 SS      A0 FF      A1 FF
============================  =========  =========  =========  =========
clk_core setup                +15.4      +15.4      +328.9     +328.9
clk_core hold                 +25.2      +25.3      +6.4       +6.9
clk_hub setup                 +11.0      +11.0      +257.9     +257.9
clk_hub hold                  +48.4      +48.4      +13.8      +13.8
Lane 0 victim, setup / hold   n/a        +145.0     n/a        +644.0
                                         / +216.3              / +49.9
Lane 1 victim, setup / hold   n/a        +166.1     n/a        +651.4
                                         / +225.5              / +76.1
Lane 0 drop, setup / hold     n/a        +187.2     n/a        +700.6
                                         / +296.4              / +139.5
Lane 1 drop, setup / hold     n/a        +307.2     n/a        +700.3
                                         / +372.7              / +180.2
W1C clear, setup / hold       n/a        +676.7     n/a        +913.7
                                         / +190.9              / +89.1
STATUS read, setup / hold     n/a        +582.1     n/a        +865.5
                                         / +154.3              / +66.8
============================  =========  =========  =========  =========

The victim paths run through the new ``victim_order`` nets to the lane's
four chip enables. The drop paths run through each lane's buffered drop term
into the sticky flop ``spare_status_flop``.

Of the 84 changed nets, 79 are timed and 5 are tie-low nets. The worst
figures over them are listed below.

====================  ================================  ===============================
Figure                SS                                FF
====================  ================================  ===============================
Slew                  143.3 ps (lane1.record_dropped)   108.9 ps (lane1.record_dropped)
Load                  16.5 of 92.2 fF (``_05075_``)     17.9 of 92.2 fF (``_05075_``)
Setup slack           +35.4 ps (``_15547_``)            +556.3 ps (``_15543_``)
Hold slack            +139.0 ps (``cfg_write``)         +45.6 ps (``_15512_``)
====================  ================================  ===============================

The slew limit is 320 ps on every changed net.

4 Checks
========

* ``make a1-eco-equiv`` runs the sign-off equivalence check on the routed
  A1 database against the patched RTL: 6 of 6 items passed.
* ``make a1-eco-bench`` runs the A1 bench on the routed gate netlist: 15 of
  15 runs passed.
* ``make test-a1-eco-cells`` passes the cell check on the A1 database and
  sees it stop on a copy with ``spare_status_ao22_0`` moved by one site::

     cells: spare_status_ao22_0 changed from {AO22x1_ASAP7_75t_R 189756 94770 MX FIRM}
       to {AO22x1_ASAP7_75t_R 189810 94770 MX FIRM}

* ``signoff run signoff/pfu.toml --only routing,lvs,drc,slack,electrical,parasitics``
  with ``flow_dir`` set to ``build/a1/pfu``: all 6 checks passed (routing 6
  of 6 items, lvs 7 of 7, drc 3 of 3 on 63 of the die's 315 windows, slack 42
  of 42, electrical 13 of 13, parasitics 3 of 3). Its worst slack was
  +11.0 ps setup and +6.9 ps hold, with 411,490 um of wire.

The same flow ran first on the eco-03 database with the grid clusters
(``A1_SPARE_PLAN=grid``), before the targeted clusters existed. There it
used 44 spares, routed 82 nets with 0 violations in 16 minutes, kept the
whole design's slack of A0 to 0.1 ps with the lane 0 victim path at
+123.1 ps at SS, and passed the same equivalence, bench and sign-off
checks.

5 Not checked
=============

The kit has no antenna rules, so the antenna check finds nothing by
construction. A violation would stop the route stage, and the stage has no
repair of its own. The A1 sign-off configuration with its ``[frozen]``
table and the GDS XOR against A0 ran afterwards (section 6). Shift mode was
not timed by the stage, and hold was judged with ``scan_en`` held at 0 as in the
A0 stage reports.

6 Sign-off and XOR
==================

The whole run ``signoff run signoff/pfu-a1.toml --record`` (a1-sign-01,
about 15 minutes at 8 threads, commit 99ffa5c) gave SIGNOFF PASS: 30 checks
passed, and antenna (no rules in the kit), levels, faults and record were
not applicable. An earlier start listed M1 to M7 under ``layers`` of the
``[frozen]`` table, which names the layers that must stay unchanged, so it
failed on every rewired net and was ended. The table now freezes V7, M8, V8
and M9.

::

   PASS  frozen       10 of 10 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS pfu-a1: 30 passed; not applicable: antenna, levels, faults, record

The frozen items (placement, base layers, ports, pins, pin order, outline,
V7, M8, V8, M9) each found 0 changes, and the goals found no cell added,
removed, resized or moved. The worst slacks by mode and corner, in ps, are
listed below. They are those of A0 (signoff-10) within 0.6 ps.

=====  ======  ==============  ===============  ============  =============
Mode   Corner  Setup           Output setup     Hold          Output hold
=====  ======  ==============  ===============  ============  =============
func   SS      +11.0           +102.8           +25.3         +125.2
func   TT      +246.4          +199.5           +14.8         +78.9
func   FF      +321.8          +257.8           +6.9          +52.0
shift  SS      +616.7          +4,602.8         +25.3         +125.2
shift  TT      +746.9          +4,699.5         +14.8         +78.9
shift  FF      +818.6          +4,757.8         +6.9          +52.0
=====  ======  ==============  ===============  ============  =============

Other figures of the run: static drop VDD 2.165% and VSS 2.119%, coverage
98.19% lines and 98.77% branches of the patched RTL, mutants 29 of 30 (3
proved equivalent) and 19 of 20, bench 836 records per 1,000 core cycles,
equivalence with the patched RTL proved, LVS, DRC and gate simulation
passed.

``make gds-xor`` compared the A1 GDS with that of A0 in 88 s. Every base
layer is equal, and the differences, in um2, fall on these layers:

=======  ======  ===========
Layer    Name    XOR (um2)
=======  ======  ===========
19/0     M1      0.033
21/0     V1      0.201
20/0     M2      4.875
25/0     V2      0.266
30/0     M3      8.073
35/0     V3      0.103
40/0     M4      4.916
45/0     V4      0.026
50/0     M5      3.166
55/0     V5      0.003
60/0     M6      1.435
65/0     V6      0.004
70/0     M7      0.014
=======  ======  ===========

::

   gds_xor: PASSED, differences on metal and via layers only: 19/0 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0 55/0 60/0 65/0 70/0 (88 s)
