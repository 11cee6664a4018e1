..
   ==========================================================================
   runs.rst  Table of flow runs
   ==========================================================================

1 Runs
======

Every run that decided something is listed below with its record. Setup
timing is at SS in functional mode, in ps, with placement parasitics and
ideal clocks up to placement and with extracted parasitics and propagated
clocks once routed. Hold is the worst of the corners that the run loaded
(SS only up to placement, FF once routed).

==========  =======  =========  =====  ========  =========  =======  =====  ==============  ======================
Run         Commit   Stage      Depth  WNS core  TNS core   WNS hub  Hold   Overflow / DRC  Cell area (um2), cells
==========  =======  =========  =====  ========  =========  =======  =====  ==============  ======================
synth-01    1f9f2ce  synthesis  32     n/a       n/a        n/a      n/a    n/a             7,577.6, 57,495
place-01    1f9f2ce  placement  32     -131.3    -13,052.1  +9.2     +17.7  not routed      8,620, 59,045
place-02    64933f4  placement  24     -220.5    -3,967.8   +21.2    +17.8  not routed      not kept
place-03    2029192  placement  24     -226.4    -3,200.9   +9.5     +16.2  not routed      not kept
place-04    755830d  placement  24     -36.4     -119.2     +15.4    +17.3  not routed      8,232.4, 54,729
route-01    8a265a3  routed     24     +8.0      0.0        +28.9    +0.6   0 / 0           8,961.6, 60,536
signoff-01  8a265a3  sign-off   24     +8.0      0.0        +28.9    -2.9   0 / 96 (deck)   8,961.6, 60,536
signoff-02  11e9b5a  sign-off   24     +8.0      0.0        +28.9    -2.9   0 / 96 (deck)   8,961.6, 60,536
route-02    d01675b  routed     24     +9.3      0.0        +26.2    +10.2  0 / 0           9,071.8, 61,616
signoff-03  d01675b  sign-off   24     +9.3      0.0        +26.2    +10.2  0 / 1 (M2)      9,071.8, 61,616
eco-01      97cf0d4  routed     24     +9.3      0.0        +26.2    +10.2  0 / 0           9,072.0, 61,617
signoff-04  97cf0d4  sign-off   24     +9.3      0.0        +26.2    +10.2  0 / 0           9,072.0, 61,617
signoff-05  97cf0d4  sign-off   24     +9.3      0.0        +26.2    +10.2  0 / 0           9,072.0, 61,617
signoff-06  97cf0d4  sign-off   24     +9.3      0.0        +26.2    +10.2  0 / 0           9,072.0, 61,617
route-03    65e7275  routed     24     +7.5      0.0        -0.1     +5.3   0 / 0           9,049.7, 61,382
route-04    65e7275  routed     24     +16.6     0.0        +14.9    +10.1  0 / 0           9,059.1, 61,232
eco-02      65e7275  routed     24     +16.6     0.0        +14.9    +10.1  0 / 0           9,059.1, 61,232
signoff-07  65e7275  sign-off   24     +16.6     0.0        +14.9    +10.1  0 / 0           9,059.1, 61,232
eco-03      0386fe8  routed     24     +16.6     0.0        +14.9    +7.2   0 / 0           9,059.3, 61,233
signoff-08  0386fe8  sign-off   24     +16.6     0.0        +14.9    +7.2   0 / 0           9,059.3, 61,233
signoff-09  9452551  sign-off   24     +16.6     0.0        +14.9    +7.2   0 / 0           9,059.3, 61,233
route-05    568a33c  routed     24     +15.4     0.0        +11.0    +9.6   0 / 0           9,096.4, 61,588
eco-04      568a33c  routed     24     +15.4     0.0        +11.0    +6.4   0 / 0           9,096.5, 61,589
signoff-10  568a33c  sign-off   24     +15.4     0.0        +11.0    +6.4   0 / 0           9,096.5, 61,589
a1-eco-02   99ffa5c  A1 ECO     24     +15.4     0.0        +11.0    +6.9   0 / 0           9,096.5, 61,589
a1-sign-01  99ffa5c  sign-off   24     +15.4     0.0        +11.0    +6.9   0 / 0           9,096.5, 61,589
signoff-11  2377427  release    24     +15.4     0.0        +11.0    +6.4   0 / 0           9,096.5, 61,589
r10         ab7b9bc  sign-off   24     +15.4     0.0        +11.0    +6.4   0 / 0           9,096.5, 61,589
run4        94800e7  routed     24     +6.5      0.0        +6.7     +3.9   0 / 0           8,466.4, 56,861
signoff-12  94800e7  sign-off   24     +6.5      0.0        +6.7     +3.9   0 / 0           8,466.4, 56,861
a1-eco-03   c7304d7  A1 ECO     24     +6.5      0.0        +6.5     +3.8   0 / 0           8,466.4, 56,861
a1-sign-02  c7304d7  sign-off   24     +6.5      0.0        +6.5     +3.8   0 / 0           8,466.4, 56,861
eco-05      4617149  routed     24     +6.5      0.0        +6.7     +4.1   0 / 0           8,466.4, 56,861
signoff-13  4617149  sign-off   24     +6.5      0.0        +6.7     +4.1   0 / 0           8,466.4, 56,861
a1-eco-04   4617149  A1 ECO     24     +6.5      0.0        +6.5     +4.1   0 / 0           8,466.4, 56,861
a1-sign-03  4617149  sign-off   24     +6.5      0.0        +6.5     +4.1   0 / 0           8,466.4, 56,861
signoff-14  4617149  release    24     +6.5      0.0        +6.7     +4.1   0 / 0           8,466.4, 56,861
meas-950    4617149  sign-off   24     -117.5    -132,925   +6.7     +4.1   0 / 0           8,466.4, 56,861
eco-06      2e73c54  routed     24     +4.7      0.0        +5.9     +2.8   0 / 0           8,468.0, 56,882
sign-950-1  2e73c54  sign-off   24     +4.7      0.0        +5.9     +2.8   0 / 0           8,468.0, 56,882
eco-07      2e73c54  routed     24     +4.7      0.0        +16.3    +2.8   0 / 0           8,468.0, 56,882
signoff-16  2e73c54  sign-off   24     +128.7    0.0        +16.3    +2.8   0 / 0           8,468.0, 56,882
signoff-17  2e73c54  sign-off   24     +4.7      0.0        +16.3    +2.8   0 / 0           8,468.0, 56,882
a1-eco-05   2e73c54  A1 ECO     24     +4.7      0.0        +5.7     +2.8   0 / 0           8,468.0, 56,882
a1-eco-06   2e73c54  A1 ECO     24     +4.7      0.0        +16.5    +2.8   0 / 0           8,468.0, 56,882
a1-sign-04  2e73c54  sign-off   24     +128.7    0.0        +16.5    +2.8   0 / 0           8,468.0, 56,882
a1-sign-05  2e73c54  sign-off   24     +4.7      0.0        +16.5    +2.8   0 / 0           8,468.0, 56,882
signoff-15  8280701  release    24     +4.7      0.0        +16.3    +2.8   0 / 0           8,468.0, 56,882
eco-08      8a50db8  routed     24     +4.7      0.0        +16.3    +2.8   0 / 0           8,468.0, 56,882
a1-eco-07   1a2f8aa  A1 ECO     24     +4.7      0.0        +16.5    +2.8   0 / 0           8,468.0, 56,882
signoff-18  aac1c9f  sign-off   24     +4.7      0.0        +16.3    +2.8   0 / 0           8,468.0, 56,882
signoff-19  aac1c9f  sign-off   24     +128.7    0.0        +16.3    +2.8   0 / 0           8,468.0, 56,882
a1-sign-06  aac1c9f  sign-off   24     +4.7      0.0        +16.5    +2.8   0 / 0           8,468.0, 56,882
compact-01  1a2f8aa  routed     24     +8.0      0.0        +30.7    +1.2   0 / 0           8,506.9, 57,167
compact-02  aac1c9f  routed     24     +8.4      0.0        +16.7    +3.3   0 / 0           8,511.6, 57,220
c-sign-01   aac1c9f  sign-off   24     +8.4      0.0        +16.7    +3.3   0 / 0           8,511.6, 57,220
c-sign-02   aac1c9f  sign-off   24     +132.4    0.0        +16.7    +3.3   0 / 0           8,511.6, 57,220
c-sign-03   9245928  sign-off   24     +8.4      0.0        +16.7    +3.3   0 / 0           8,511.6, 57,220
c-sign-04   9245928  sign-off   24     +132.4    0.0        +16.7    +3.3   0 / 0           8,511.6, 57,220
a1-sign-07  7fc80c4  sign-off   24     +128.7    0.0        +16.5    +2.8   0 / 0           8,468.0, 56,882
compact-03  350058b  routed     24     +9.7      0.0        +23.1    +2.6   0 / 0           8,512.5, 57,228
c-sign-05   350058b  sign-off   24     +8.9      0.0        +22.6    +2.6   0 / 0           8,512.5, 57,228
c-sign-06   350058b  sign-off   24     +132.9    0.0        +22.6    +2.6   0 / 0           8,512.5, 57,228
a1-c-01     350058b  A1 ECO     24     -58.3     n/a        +22.5    +18.4  0 / 0           8,512.5, 57,228
compact-04  350058b  routed     24     +11.0*    0.0        +27.8*   +2.8   0 / 0           8,456.8, 56,689
compact-05  350058b  routed     24     +9.8      0.0        +27.0    +2.8   0 / 0           8,511.4, 57,228
c-sign-07   350058b  sign-off   24     +132.3    0.0        +27.0    +2.8   0 / 0           8,511.4, 57,228
c-sign-08   350058b  sign-off   24     +8.3      0.0        +27.0    +2.8   0 / 0           8,511.4, 57,228
a1-c-02     350058b  A1 ECO     24     +7.8      n/a        +27.0    +2.8   0 / 0           8,511.4, 57,228
c-sign-09   350058b  sign-off   24     +7.8      0.0        +27.0    +2.8   0 / 0           8,511.4, 57,228
c-sign-10   350058b  sign-off   24     +131.8    0.0        +27.0    +2.8   0 / 0           8,511.4, 57,228
eco-09      57e9856  routed     24     +8.2      0.0        +16.0    +2.6   0 / 0           8,502.3, 57,153
signoff-20  57e9856  sign-off   24     +127.9    0.0        +16.0    +2.6   0 / 0           8,502.3, 57,153
signoff-21  57e9856  sign-off   24     +3.9      0.0        +16.0    +2.6   0 / 0           8,502.3, 57,153
a1-eco-08   57e9856  A1 ECO     24     +4.2      n/a        +16.0    +2.6   0 / 0           8,502.3, 57,153
a1-sign-08  57e9856  sign-off   24     +128.2    0.0        +16.0    +2.6   0 / 0           8,502.3, 57,153
a1-sign-09  57e9856  sign-off   24     +4.2      0.0        +16.0    +2.6   0 / 0           8,502.3, 57,153
compact-06  57e9856  routed     24     +5.1      0.0        +20.1    +2.6   0 / 0           8,529.1, 57,375
c-sign-11   57e9856  sign-off   24     +129.1    0.0        +20.2    +2.6   0 / 0           8,529.1, 57,375
c-sign-12   57e9856  sign-off   24     +5.1      0.0        +20.2    +2.6   0 / 0           8,529.1, 57,375
a1-c-03     57e9856  A1 ECO     24     +5.0      n/a        +20.2    +2.6   0 / 0           8,529.1, 57,375
c-sign-13   57e9856  sign-off   24     +129.0    0.0        +20.2    +2.6   0 / 0           8,529.1, 57,375
c-sign-14   57e9856  sign-off   24     +5.0      0.0        +20.2    +2.6   0 / 0           8,529.1, 57,375
signoff-22  7dd6b98  release    24     +3.9      0.0        +16.0    +2.6   0 / 0           8,502.3, 57,153
==========  =======  =========  =====  ========  =========  =======  =====  ==============  ======================

From meas-950 on, the core's WNS and TNS are at 1,052 ps, the 950 MHz period.
Run meas-950 is sign-off's timing of the release 1.1 database eco-05 at that
period; eco-06 and eco-07 are the ECO stage at 1,052 ps on the unchanged routed
design. eco-07 is the flow of commit 2e73c54, the database of this work. eco-06
ran that flow with the recovery's margin at 5 ps, a state that no commit holds;
sign-950-1, a whole run of ``pfu-950`` on it, failed only its missing record.
signoff-16 (``pfu``) and signoff-17 (``pfu-950``) are the whole runs on eco-07;
signoff-16 reports the worst of all clocks (+16.3 ps, on the hub clock), so its
core WNS is given as eco-07's at 1,052 ps plus the 124 ps of the longer period. a1-eco-05 is
the A1 ECO on eco-06 and a1-eco-06 on eco-07, each timed at 1,052 ps, and
a1-sign-04 (``pfu-a1``) and a1-sign-05 (``pfu-a1-950``) the whole runs on
a1-eco-06. signoff-15 is ``make signoff`` from a clean clone, begun at 2e73c54
and finished at 8280701 (runs/release-1.2.rst), whose final layouts equal those
of eco-07 and a1-eco-06.

eco-08 is the first outline rebuilt at 8 threads from an empty build folder with
this work's scripts (floorplan and grid stages of commit 8a50db8, their
checkpoints and the tree stage's checked byte for byte against the edited
scripts), and a1-eco-07 the A1 ECO on it; their final DEFs equal those of eco-07
and a1-eco-06. signoff-18 (``pfu-950``), signoff-19 (``pfu``) and a1-sign-06
(``pfu-a1-950``) are whole runs on them with the configurations split by outline,
each SIGNOFF PASS. compact-01 is the compact outline's trial to routing at 1,176
ps, whose ECO stage stopped on DRT-1231, and compact-02 the compact A0 with the
compact tree step, closed at 1,052 ps; c-sign-01 (``pfu-c-950``) and c-sign-02
(``pfu-c``) are whole runs on compact-02 (runs/compact-01-trial.rst), and
c-sign-03 (``pfu-c-950``, SIGNOFF OPEN on the pending IR drop) and c-sign-04
(``pfu-c``, SIGNOFF PASS) the same runs with ``--record``.
a1-sign-07 (``pfu-a1``) is the whole run on a1-eco-07 at 850 MHz, SIGNOFF PASS
with 31 items, the last of the first outline's four configurations at head.
compact-03 is the compact outline rebuilt from its grid stage with the queue
macros' own straps, its ECO stage run from the start with the outline's reroute
list, and c-sign-05 (``pfu-c-950``) and c-sign-06 (``pfu-c``) its whole runs with
``--record``, each SIGNOFF PASS with 29 items; the 950 MHz drop is 1.78% on VDD
(runs/compact-03-grid.rst).
a1-c-01 is the A1 ECO on compact-03, whose timing stage stopped on lane 0's
victim choice (hold there is at SS). compact-04 is the compact outline built again
from placement with the lane spares beside the logic that A1 taps; its figures
marked * are at 1,176 ps after routing, and its ECO stage stalled after DRT-1231.
compact-05 is that ECO stage run again on compact-04's routed database with the
outline's reroute list, and the final stage. c-sign-07 (``pfu-c``) and c-sign-08
(``pfu-c-950``) are its whole runs with ``--record``, each SIGNOFF FAIL on one
pin's slew (the scan output ``scan_out[8]``'s buffer, 0.336 ns at SS against
0.32 ns); a1-c-02 is the A1 ECO on compact-05, which meets 1,052 ps. c-sign-09
(``pfu-c-a1-950``) and c-sign-10 (``pfu-c-a1``) are the whole A1 runs with
``--record``, each SIGNOFF FAIL on the same slew alone, with 29 passed. The flow
of these runs is that of commit 350058b with the reroute list of the next commit.

eco-09 and compact-06 are both outlines laid out again from the RTL of commit
57e9856, whose ring writer holds descriptors after a hub reset until RING_SIZE is
written and restarts the ring on that write; both were built side by side at 8
threads from an empty build folder (runs/ring-01-setup.rst). eco-09's ECO stage
stopped twice on DRT-1231 and routed with two nets in the first outline's reroute
list, which the next commit holds. a1-eco-08 and a1-c-03 are the A1 ECO on each,
timed at 1,052 ps. signoff-20 (``pfu``), signoff-21 (``pfu-950``), a1-sign-08
(``pfu-a1``), a1-sign-09 (``pfu-a1-950``), c-sign-11 (``pfu-c``), c-sign-12
(``pfu-c-950``), c-sign-13 (``pfu-c-a1``) and c-sign-14 (``pfu-c-a1-950``) are the
whole runs on them with ``--record``; each run at 850 MHz gives the worst of all
clocks, so its core WNS is that of the same database at 1,052 ps plus 124 ps.
signoff-22 is ``make signoff`` from a clean clone of commit 7dd6b98, whose final
DEFs of both outlines and both revisions equal those of eco-09, compact-06,
a1-eco-08 and a1-c-03; its row gives the first outline at 1,052 ps, and the
compact outline's figures equal compact-06's (runs/signoff-22-clean-clone.rst).

Run r10 is release 1.0 rebuilt from an empty build folder on a new machine and
signed off for timing and power, the base of the power breakdown. Run run4 is the
first full build of the release 1.1 flow that passed gate-level simulation; run2
and run3, with the tree stage in one session, failed it (runs/cts-01-power-tree.rst).
Run eco-05 is run4's flow with the victim reserve kept in the ECO stage, the
database of release 1.1; signoff-14 rebuilt it, and A1 on it, in a clean clone.

Run route-03 used the frozen outline of commit 65e7275 with the tree settings
of eco-01 and SLVT clock buffers, a combination that no commit holds.

2 Records
=========

* synth-01-first-count.rst: the first synthesis count by unit and the ranker depth.
* place-01-first.rst: the first placement and its failing path groups.
* place-02-depth24.rst: depth 24 and the free places a cycle ahead.
* place-03-04-paths.rst: the free-place counts, the hash balance and the placed design.
* bench-01-walker.rst: the first bench runs on the full RTL and the walker's lead.
* route-01-first-pass.rst: the first pass through trees, routing, fill and GDS.
* signoff-01-first-whole.rst: the first whole sign-off run, on the design of route-01,
  and signoff-02, the same design with the crossings and unread inputs listed
  (SIGNOFF OPEN: 25 passed; ir, drc and slack open).
* route-02-grid-hold.rst: the power grid's M7 joins and the global-route hold
  margin, and signoff-03 on that design.
* eco-01-routed-repair.rst: the repair stage on the routed database, the
  sign-off runs signoff-04 to signoff-06 on its result, and a tree experiment
  with SLVT clock buffers.
* route-03-04-frozen-outline.rst: RTL freeze and the frozen outline, the tree
  settings tried at the tree stage, the routed runs route-03 and route-04,
  the ECO stages eco-02 and eco-03, the sign-off runs signoff-07 and
  signoff-08 (signoff-08 wrote runs/signoff.csv), and ``make signoff`` from a
  clean checkout (signoff-09).
* route-05-a1-spares.rst: A0 rebuilt with the spare clusters placed for A1,
  the setup pass on the routes of the hold buffers, the repair stage eco-04,
  the worst paths of each clock, and the sign-off run signoff-10 (SIGNOFF PASS,
  written to runs/signoff.csv).
* a1-eco-02-routed.rst: the A1 change routed as a metal-only ECO on the A0
  database of eco-04, its extracted timing, the A1 sign-off run a1-sign-01
  (SIGNOFF PASS, written to runs/signoff.csv) and the GDS XOR against A0.
* release-1.0.rst: release 1.0, with make signoff from a clean clone
  (signoff-11, A0 and A1), the release runs of both configurations and CI.
* a1-eco-01-logic.rst: the first trial of the A1 logic change on spare cells of
  the routed A0 database, its equivalence and gate-level bench, and what is
  left before it can be routed.
* power-01-breakdown.rst: the standard-cell power of release 1.0 by tree level, unit,
  clock gate, hold cell and threshold, and the rows that release 1.1 answers.
* cts-01-power-tree.rst: the tree trials, leaves sized by load, gates moved down the
  tree, the chains by leaf, and the gate-level simulation fault of the one-session
  tree stage.
* a1-eco-03-power.rst: A1 on the release 1.1 A0 database.
* release-1.1.rst: the victim reserve in the ECO stage (eco-05, a1-eco-04), the
  records signoff-13 and a1-sign-03, ``make signoff`` from a clean clone
  (signoff-14) and the release runs of both configurations.
* timing-950-01-classes.rst: the release 1.1 database timed at 1,052 ps, its
  failing endpoints by class, the twenty worst paths and the threshold probe.
* timing-950-02-eco.rst: the ECO stage at 1,052 ps (eco-06, eco-07), each step's
  slack and power, the step table against release 1.1, A1 on the new database
  and its cost by class, and the timing by class before and after.
* release-1.2.rst: the sign-off records of the four configurations, the release
  runs, ``make signoff`` from a clean clone (signoff-15) and CI (ci-17).
* compact-01-trial.rst: the compact outline, its bands from the placed area of each
  band, density by region, route usage, the tree trials, the ECO stage's stop on
  DRT-1231, the compact A0 closed at 1,052 ps (compact-02) and its sign-off.
* compact-03-grid.rst: the drop at the queue macros and their own straps, the
  compact outline rebuilt (compact-03) and its ECO stage's DRT-1231 stall and
  remedy, A1's miss on lane 0's victim choice and its cause, and the lane spares
  placed beside the logic that A1 taps (compact-04).
* ring-01-setup.rst: the ring writer's set-up faults and fix, the bench runs that
  fail on the earlier RTL, both outlines laid out again (eco-09, compact-06), A1 on
  each and the eight sign-off runs.
* signoff-22-clean-clone.rst: ``make signoff`` from a clean clone at the ring
  set-up RTL (signoff-22), the sign-off run that ran out of memory and its run
  alone, and the release runs of all eight configurations.
