..
   ==========================================================================
   ring-01-setup.rst  Ring set-up rules, new bench runs, both outlines
                      laid out again
   ==========================================================================

1 Faults
========

Two legal sequences put descriptors outside the driver's ring. Both were shown
on the RTL of commit e8412f1, A0 and A1, at both core grades.

* A hub reset alone returned RING_SIZE to 4,096, and the core kept its ranker and
  walker, so a pass was ready as soon as the hub granted credits. Descriptors
  went out at indices 0, 1, 2 and so on before the driver's RING_SIZE write, and
  with a driver ring of 20 the 21st landed at index 20. A write sent within a few
  cycles of the fourth ``hub_rx_credit`` could meet a descriptor already out and
  was answered REFUSED, so the ring stayed at 4,096.
* A RING_SIZE write below the producer index (ring empty at index 841, new size
  50) was accepted and left both indices in place. The next descriptor went to
  index 841, the producer then wrapped with its wrap bit toggled while the
  consumer kept the old one, and the ring never counted as full again.

2 Fix
=====

The configuration unit now holds descriptors from a hub reset until a RING_SIZE
write has been accepted (``ring_open``), and in the execute cycle of every
RING_SIZE write. An accepted write loads the size and sets the consumer to 0, and
the ring writer sets the producer to 0 with wrap bit 0 in the same edge
(``ring_restart``). Responses are never held, so the write's own response needs
only a credit. The rules are in the interface specification, sections 6.2, 6.4,
7.3 and 8.2, and the bring-up in the integration notes, section 8.

The bench now writes RING_SIZE at every bring-up and after every hub reset, and
checks each descriptor against the driver's own ring size and against a ring not
yet set. The new runs on both RTLs are listed below (Verilator, both periods).

===================  ============================================  ==========  ==========
Run                  RTL of e8412f1 (A0 and A1, 1.176 and          This RTL,   This RTL,
                     1.052 ns)                                     A0          A1
===================  ============================================  ==========  ==========
``ring_hub_reset``   FAIL: descriptor at ring index 0 sent          PASS        PASS
                     after a hub reset before a RING_SIZE write
                     was taken
``ring_resize``      FAIL: descriptor at ring index 840, outside    PASS        PASS
                     the driver's ring of 50 entries
Other runs           (not run)                                     14 of 14    18 of 18
===================  ============================================  ==========  ==========

Sign-off's design check takes at most twelve runs, so the two new runs are a second
bench in the A0 and A1 configurations, which sign-off runs in its coverage and
mutant checks. ``signoff run --only lock,design,bench,coverage,mutants`` passed on
``pfu`` and ``pfu-a1`` with them.
The draw's seven mutants of the two changed modules were caught, and four mutants
of the new logic made by hand were each caught (``doc/verification.rst``,
section 8). One of them, descriptors not held in the write's execute cycle, passed
every run until ``ring_resize`` got its last phase, which sets credits one to six
hub cycles apart around that cycle.

3 Layouts
=========

The RTL change moves every synthesised net name after it, so the A1 net table and
the drop-path taps were found again by function (``make a1-map-nets`` between the
two synthesis netlists: 32 of 32 entries mapped and proved, net names unchanged,
drivers renumbered). Both outlines were then built from an empty build folder at 8
threads, side by side, with the flow of commit 57e9856.

The first outline's ECO stage stopped twice on DRT-1231, each time on one pin that
the stage had not touched. The stage now stops and names the nets instead of
routing again in the same session:

::

   eco: table_unit.lane0.record_entry\[38\]_reg/SE has no access point, on net net7952
   Error: eco.tcl, 258 DRT-1231: add 1 nets to ECO_REROUTE_NETS: net7952
   eco: spare_lane0_flop/D has no access point, on net spare_lane0_low
   Error: eco.tcl, 258 DRT-1231: add 1 nets to ECO_REROUTE_NETS: spare_lane0_low

With both nets in the outline's list the third run routed with no marker. The
compact outline routed with an empty list. The three nets that the compact layout
of e8412f1 needed are named in ``flow/flow.mk`` and are not used now.

==================================  ====================  ====================  ====================  ====================
Figure (ps at SS unless named)      eco-09 (first)        eco-07 (release 1.2)  compact-06            compact-05 (e8412f1)
==================================  ====================  ====================  ====================  ====================
Global route, setup at 1,176 ps     +0.3, hub +2.2        not kept              +0.1, hub +1.5        not kept
Routed, setup at 1,176 ps           +16.0, hub +31.1      +6.5 (1.1 routing)    -17.2 (2 endpoints)   not kept
Routed, setup at 1,052 ps           -108.0                -117.5 (meas-950)     -141.2                not kept
ECO stage, setup at 1,052 ps        +8.2                  +10.0                 +5.1                  +9.8
Hold at FF                          +2.6                  +2.8                  +2.6                  +2.8
Cells, area (um2)                   57,153, 8,502.3       56,882, 8,468.0       57,375, 8,529.1       57,228, 8,511.4
SLVT                                813 (1.4%)            842 (1.5%)            1,043 (1.8%)          754 (1.3%)
Insertion and skew, clk_core        341.1, 65.2           329.1, 69.8           333.0, 54.2           354.3, 70.7
Utilization, spares in              51.54%                51.42%                64.71%                64.63%
A0 reserves for A1, tightest        victim choice 156.7   lane taps 75.1 of 65  configuration taps    lane 1 drop 353.4
                                    of 135                                      83.7 of 45            of 355
==================================  ====================  ====================  ====================  ====================

Every project check on both final databases passed: ``clock-check``,
``utilization-check``, ``vt-check``, ``layer-check``, ``spare-coverage`` and
``victim-paths``. The three misses of compact-05 are gone on compact-06: the
insertion is 333.0 ps, lane 1's drop budget 452.5 of 355 ps, and sign-off's
electrical check passes, so no scripted step was needed for them.

4 A1
====

A1 ran on each new A0 database through the stages of ``eco/a1`` with the remapped
table.

=====================================  ==================  ==================  ==================
Figure at SS, 1,052 ps                 a1-eco-08 (first)   a1-c-03 (compact)   a1-eco-06 (1.2)
=====================================  ==================  ==================  ==================
Setup, clk_core and clk_hub            +4.2, +16.0         +5.0, +20.2         +4.7, +16.5
Hold at FF, clk_core and clk_hub       +2.6, +11.0         +2.6, +10.0         +2.8, +10.4
Lane 0 and lane 1 victim choice        +181.9, +44.0       +141.6, +149.6      +177.6, +97.1
Lane 0 and lane 1 drop                 +189.1, +108.2      +181.9, +160.6      +208.7, +86.6
W1C clear and STATUS read              +467.9, +218.0      +519.4, +313.1      not kept
Spares used, nets changed              45, 82              45, 82              45, 82
Layers that differ from A0 (XOR)       M1 to M6, V1 to V5  M1 to M7, V1 to V6  M1 to M6, V1 to V5
=====================================  ==================  ==================  ==================

Both met 1,052 ps on their spares, and on both ``make test-a1-eco-cells`` found
every cell of A0 with its master, place, orientation and status, and rejected its
bad case. On the first outline lane 1's victim choice fell from +156.7 ps on A0 to
+44.0 ps, a cost of 112.7 ps within its class's reserve of 135 ps. The A1 pin lists
equal the A0 lists, and the A0 and A1 spare maps of both outlines were written
again into ``doc/handoff``, since each lane's spare cluster is placed by the lane
logic it serves, which moved with the new netlist.

5 Sign-off
==========

Each configuration was run whole with ``--record`` (4 jobs, two or three runs at
a time), which wrote its figures to ``runs/signoff.csv``. The results are listed
below.

================  ==========  ========  =======================  =========  ==========  =======
Configuration     Run         Verdict   Setup, worst clock (ps)  Hold (ps)  Logic (mW)  IR drop
================  ==========  ========  =======================  =========  ==========  =======
``pfu``           signoff-20  PASS, 29  +16.0 (clk_hub)          +2.6       7.63        2.13%
``pfu-950``       signoff-21  PASS, 29  +3.9 (clk_core)          +2.6       8.47        2.21%
``pfu-a1``        a1-sign-08  PASS, 30  +16.0 (clk_hub)          +2.6       7.24        2.12%
``pfu-a1-950``    a1-sign-09  PASS, 30  +4.2 (clk_core)          +2.6       8.03        2.20%
``pfu-c``         c-sign-11   PASS, 29  +20.2 (clk_hub)          +2.6       7.54        1.71%
``pfu-c-950``     c-sign-12   PASS, 29  +5.1 (clk_core)          +2.6       8.37        1.83%
``pfu-c-a1``      c-sign-13   PASS, 30  +20.2 (clk_hub)          +2.6       7.15        1.70%
``pfu-c-a1-950``  c-sign-14   PASS, 30  +5.0 (clk_core)          +2.6       7.93        1.84%
================  ==========  ========  =======================  =========  ==========  =======

Sign-off's extraction after the ECO's reroute takes 4.3 ps from the first outline's
stage figure (+8.2 to +3.9 ps) and nothing from the compact outline's (+5.1 ps
both). Each run's bench check judged the twelve runs of its design description.
The extra bench's runs, the two ring runs (A0) and those with handoff, link and
core_reset (A1), ran in the coverage and mutant checks, and the logs of both ring
runs end in BENCH PASS in all eight coverage runs. The compact
outline's electrical check, which failed on compact-05 on the slew into
``scan_out[8]``'s port buffer, passes on compact-06. The port slack by group of
the four A0 runs is in the integration notes, section 3.

The setup endpoints of both 950 MHz runs by class (``make timing-classes`` on each
run's layout and SS extraction, WNS in ps) are listed below. On the first outline
the worst path is a sampler valid input into its port register's clock gate
(``smp1_valid``, 3 cells, 183.2 ps of capture latency), ahead of the hash's
compressor levels that the ECO stage reported (+8.2 ps).

==================================  ===================  ======================
Class                               eco-09 (signoff-21)  compact-06 (c-sign-12)
==================================  ===================  ======================
hub side                            16.0                 20.1
ranker entries and gates            42.4                 5.1
hand-off slots                      21.1                 21.7
walker counts and visits            22.7                 24.5
hash multiplier                     54.9                 44.9
hash stages                         8.2                  8.4
issue queue slots and entries       31.5                 51.5
port registers and ready            3.9                  12.2
victim choice and table write data  87.1                 15.2
L2 way sums and forwarding          19.0                 14.2
other lane registers                27.8                 12.8
output ports                        56.6                 -
all                                 3.9                  5.1
==================================  ===================  ======================

The power breakdown of each A0 run (``make power-breakdown`` and
``power-breakdown-950``) matches sign-off's groups to 0.0001 mW. It counts 879
hold cells on the first outline, 115 of them on scan hops, and 1,199 on the
compact outline, 128 on scan hops (release 1.2: 723 and 90). Leakage of the
standard cells is 0.045 and 0.047 mW at TT.

6 Not run
=========

``make signoff`` from a clean clone was not run at this commit, and no release was
made. Of the project's checks that it runs on each outline, ``test-victim-paths``,
``scan-check``, ``xprop-check`` and ``test-a1-map-nets`` were run on eco-09 alone
and passed; on compact-06 they were not run. The hand-off views of both outlines and both revisions were built
(``make views a1-views``). The Murphi link model leaves the ring out and was not
run again.
