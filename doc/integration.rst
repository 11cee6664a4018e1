================================================
Zydeco-PFU page-fault unit: integration notes
================================================

----------
1 Block
----------

``pfu`` is a flat hard block in ASAP7 with a die of 209.142 x 140.130 um, fixed at
RTL freeze. The sampler ports lie on the west edge, the hub link on the east edge,
and the north and south edges carry no pins. The ports, registers and every
interaction rule are specified in the interface specification.

Two revisions share one outline, one set of pins and one supply grid. They are
listed below.

========  ==============================================  ==================================
Revision  Difference                                      State
========  ==============================================  ==================================
A0        As specified in the interface specification     Routed and closed at 1,052 ps (run
                                                          eco-09), signed off at both grades
                                                          (runs signoff-20 and signoff-21),
                                                          views built by ``make views``,
                                                          sign-off configurations
                                                          ``signoff/pfu.toml`` and
                                                          ``pfu-950.toml``
A1        A miss skips staged ways, and a miss that       Routed metal-only change (run
          finds all four ways staged is dropped and       a1-eco-08), signed off at both
          sets STATUS.RECORD_DROPPED (interface           grades (runs a1-sign-08 and
          specification, section 10)                      a1-sign-09), views built by
                                                          ``make a1-views``, sign-off
                                                          configurations
                                                          ``signoff/pfu-a1.toml`` and
                                                          ``pfu-a1-950.toml``
========  ==============================================  ==================================

A1 is a metal-only change. It rewires spare cells of the routed A0 database and
adds, moves or resizes no cell, so it differs from A0 only on metal and via
layers.

The A0 figures in these notes were measured on the database of run eco-09 and its
extraction, or come from its sign-off runs where those are named. Timing
was read with one corner loaded per session, as sign-off reads it. The A1 figures
are given in the A1 run record.

A second outline, the compact outline, fits the same block into a smaller slot: a
die of 187.488 x 125.010 um (23,438 um2, 1.5:1). It keeps the RTL, the ten macros,
both clocks and grades, both revisions, every pin's edge and order, the pin layer
and shape, and every target of the interface specification. Its pin positions and
supply straps are given in sections 4 and 5 beside the first outline's, and its
figures are those of its own sign-off configurations (``signoff/pfu-c.toml``,
``pfu-c-950.toml``, ``pfu-c-a1.toml`` and ``pfu-c-a1-950.toml``) and of its run
records. A chip takes the views of one outline, built in that outline's own folder.

-----------
2 Clocks
-----------

The two functional clocks are asynchronous, and every path between them is a
synchronised crossing inside the block. Both clocks must run while either reset is
asserted. One layout serves two core clock grades, 850 MHz and 950 MHz. The clocks
are listed below, with their arrival at the block's sinks at SS unless a corner is
named, as measured on the database of run eco-09 (the ECO stage's report).

==================================  ========================  ========================
Figure                              ``clk_core``              ``clk_hub``
==================================  ========================  ========================
Functional frequency                850 MHz (1,176 ps) or     1.0 GHz (1,000 ps)
                                    950 MHz (1,052 ps)
Shift frequency                     100 MHz                   100 MHz
Pin                                 West edge, y 69.852 um    East edge, y 70.140 um
Mean arrival at SS, TT, FF          303.2, 227.5, 188.8 ps    160.4, 118.0, 95.7 ps
Latest arrival (limit 350 ps)       341.1 ps                  177.2 ps
Skew (limit 80 ps)                  65.2 ps                   30.4 ps
Sinks                               7,010                     1,037
==================================  ========================  ========================

The mean arrival is the insertion delay against which every port budget of
section 3 stands. A neighbour closes its paths to and from the block as if the
block's registers were clocked that long after its clock pin. The chip's clock tree
must therefore reach the block's clock pin earlier than the neighbour's registers by
the mean arrival, or the difference must come out of the neighbour's own budget.
The compact outline's tree (run compact-06) has a mean arrival of 301.8 ps
(``clk_core``) and 169.7 ps (``clk_hub``) at SS, with a latest arrival of 333.0 and
182.8 ps. The port slack of section 3 is measured with each layout's own
propagated clocks.

-----------------
3 Port timing
-----------------

Every input is registered at its pin and every output comes straight from a flop.
The budgets below count from the mean arrival of section 2 at every corner. The
minimum delay is 0 ps for every port, so an input may change at the edge itself,
and an output is held until the edge and no longer.

==========================================  ======  =========  ===============  ===============
Ports                                       Edge    Clock      Input arrives    Output required
                                                               after the edge   before the edge
==========================================  ======  =========  ===============  ===============
smpN_valid, smpN_record (N = 0 to 3)        west    clk_core   640 ps
smpN_ready                                  west    clk_core                    600 ps
hub_rx_valid, hub_rx_data, hub_tx_credit    east    clk_hub    400 ps
hub_tx_valid, kind, index, data             east    clk_hub                     450 ps
hub_rx_credit                               east    clk_hub                     450 ps
scan_en, scan_in and scan_out 0 to 7        west    clk_core   half a period    half a period
scan_in and scan_out 8                      west    clk_hub    half a period    half a period
==========================================  ======  =========  ===============  ===============

The external delays are the same at both grades, so at 950 MHz a sampler input
leaves 377 ps and a sampler output 417 ps inside the block. The budgets were closed
with a ``BUFx2_ASAP7_75t_R`` driving each input, a ``BUFx4_ASAP7_75t_R`` driving
each clock pin and a load of 4 fF on each output. The slack of each group in
functional mode is listed below for the first outline at each grade, measured by
``make port-slack`` (setup at SS and hold at FF, one corner a session) on the
exported layouts and extractions of sign-off runs signoff-20 (``pfu``, 850 MHz)
and signoff-21 (``pfu-950``, 950 MHz), on the database of run eco-09. Hold does
not depend on the grade. The compact outline's slack follows in a second table,
from its sign-off runs c-sign-11 (``pfu-c``) and c-sign-12 (``pfu-c-950``) on the
database of run compact-06.

=========================================  ============  ============  ============
Ports                                      Setup at SS,  Setup at SS,  Hold at FF
                                           850 MHz       950 MHz
=========================================  ============  ============  ============
Sampler inputs                             +127.9 ps     +3.9 ps       +19.4 ps
Sampler ready outputs                      +189.2 ps     +65.2 ps      +128.7 ps
Hub inputs                                 +212.1 ps     +212.1 ps     +25.7 ps
Hub outputs                                +268.6 ps     +268.6 ps     +47.4 ps
Scan inputs                                +248.9 ps     +186.9 ps     +22.4 ps
Scan outputs                               +56.6 ps      +56.6 ps      +59.3 ps
=========================================  ============  ============  ============

The compact outline's slack by group is listed below.

=========================================  ============  ============  ============
Ports                                      Setup at SS,  Setup at SS,  Hold at FF
                                           850 MHz       950 MHz
=========================================  ============  ============  ============
Sampler inputs                             +136.2 ps     +12.2 ps      +16.8 ps
Sampler ready outputs                      +206.3 ps     +82.3 ps      +111.0 ps
Hub inputs                                 +238.1 ps     +238.1 ps     +20.2 ps
Hub outputs                                +233.2 ps     +233.2 ps     +55.1 ps
Scan inputs                                +228.1 ps     +205.7 ps     +21.2 ps
Scan outputs                               +131.9 ps     +131.9 ps     +52.7 ps
=========================================  ============  ============  ============

The reset pins are asynchronous. Inside the block the assertion reaches every flop
within 1,000 ps of the pin (785.6 ps to spare at SS), and the release is
resynchronised in each domain, so neither edge needs timing from the chip.

The A1 change touches no port path. In the A1 sign-off run a1-sign-01 the worst
output setup and hold slacks at every corner equal those of signoff-10, and the
clock trees are unchanged, so the figures above stand for A1. The run record of
a1-eco-02 gives its figures in full.

------------
4 Pins
------------

Every signal pin is on M4 at the west or east die edge, 0.024 um wide and
0.084 um deep, with at least 0.144 um between pin centres. The west edge carries 285
pins and the east edge 275. The exact order, layer, position and width of every
pin are given in the hand-off lists *pin order of A0* and *pin order of A1*. Each
is written from its routed database by ``flow/pin_order.tcl``, and sign-off
compares the committed list with one rebuilt from that database. The lists of A0
and A1 must be identical. The groups are listed below, from north to south on each
edge (y of the first and last pin centre from the die's south edge).

================================================  =====  ======  ==================
Group                                             Pins   Edge    y (um)
================================================  =====  ======  ==================
smp0_valid, smp0_ready, smp0_record               66     west    127.740 to 118.380
smp1_valid, smp1_ready, smp1_record               66     west    94.188 to 84.828
rst_core_n                                        1      west    69.996
clk_core                                          1      west    69.852
smp2_valid, smp2_ready, smp2_record               66     west    64.380 to 55.020
smp3_valid, smp3_ready, smp3_record               66     west    33.564 to 24.204
scan_en, scan_in, scan_out                        19     west    6.204 to 3.612
hub_tx_valid, kind, index, data, hub_tx_credit    143    east    94.764 to 74.316
rst_hub_n                                         1      east    70.284
clk_hub                                           1      east    70.140
hub_rx_valid, hub_rx_data, hub_rx_credit          130    east    50.268 to 31.692
================================================  =====  ======  ==================

The compact outline keeps every pin's edge, order, layer, shape and the pitch rule,
at new positions along its 125.010 um edges. Its lists are the compact outline's
*pin order of A0* and *pin order of A1*, and ``make pin-order-check`` holds every
list of both outlines to release 1.0's order, edge, direction, layer, shape and
pitch. Its groups are listed below in the same way.

================================================  =====  ======  ==================
Group                                             Pins   Edge    y (um)
================================================  =====  ======  ==================
smp0_valid, smp0_ready, smp0_record               66     west    112.908 to 103.548
smp1_valid, smp1_ready, smp1_record               66     west    82.956 to 73.596
rst_core_n                                        1      west    62.508
clk_core                                          1      west    62.364
smp2_valid, smp2_ready, smp2_record               66     west    57.468 to 48.108
smp3_valid, smp3_ready, smp3_record               66     west    29.964 to 20.604
scan_en, scan_in, scan_out                        19     west    5.484 to 2.892
hub_tx_valid, kind, index, data, hub_tx_credit    143    east    86.844 to 66.396
rst_hub_n                                         1      east    62.652
clk_hub                                           1      east    62.508
hub_rx_valid, hub_rx_data, hub_rx_credit          130    east    49.980 to 31.404
================================================  =====  ======  ==================

------------
5 Power
------------

The supply pins are the block's M9 straps, which run the full core height. Below
them an M8 mesh runs east to west at the same pitch, and M5 to M7 straps feed the
cells and the macros. The abstract obstructs M1 to M9 over the whole block, so the
chip may route no signal and no supply wire of its own across it. The straps are
listed below.

======  =====  ======  ======  =====================================  ===================
Net     Layer  Straps  Width   x of the left edges (um)               y (um)
======  =====  ======  ======  =====================================  ===================
VDD     M9     10      1.6 um  7.88, then every 20 um to 187.88       1.071 to 139.059
VSS     M9     11      1.6 um  4.28, then every 20 um to 204.28       1.071 to 139.059
======  =====  ======  ======  =====================================  ===================

The compact outline keeps the layers, widths and pitches, with its straps listed
below. Over each of its two queue macros it adds M5 straps of its own at 2.7 um,
three of each net, which lie inside the block and change nothing at its boundary.

======  =====  ======  ======  =====================================  ===================
Net     Layer  Straps  Width   x of the left edges (um)               y (um)
======  =====  ======  ======  =====================================  ===================
VDD     M9     9       1.6 um  7.88, then every 20 um to 167.88       1.071 to 123.939
VSS     M9     10      1.6 um  4.28, then every 20 um to 184.28       1.071 to 123.939
======  =====  ======  ======  =====================================  ===================

The compact outline's static drop, from its sign-off runs c-sign-11 (``pfu-c``)
and c-sign-12 (``pfu-c-950``) on the database of run compact-06, is 12.0 mV
(1.71%) on VDD and 11.7 mV (1.68%) on VSS at 850 MHz, and 12.5 mV (1.78%) and
12.8 mV (1.83%) at 950 MHz, with the same macro power as the first outline. The
worst VDD node is at the lower queue macro and the worst VSS node at a macro clock
buffer on the north edge. The first outline's drop on the database of run eco-09
is 2.13% (850 MHz, signoff-20) and 2.21% (950 MHz, signoff-21) on VDD, at the
lower queue macro.

The chip's grid must reach every strap. The static drop inside the block, from
these straps to any cell or macro, is held within 3% of the supply on each rail
(21 mV at 0.70 V), and this is the block's share of the chip's drop. The chip's own
drop up to the straps adds to it and must fit in the rest of the chip-level limit.
With the sign-off command's default of 5%, that rest is 2% (14 mV). The figures
of sign-off run signoff-10 are listed below.

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Block power, workload run at TT             68.6 mW (about 98 mA at 0.70 V)
of which macros                             57.7 mW, each table macro 5.43 mW and
                                            each queue macro 7.11 mW (the typical
                                            view's power plus 3 mW and 2 mW added
                                            for the analysis)
Static drop, VDD                            15.2 mV (2.167%), at the queue macros
Static drop, VSS                            14.9 mV (2.122%), at the queue macros
==========================================  ==========================================

The macro power rests on models of the kit's fake macros, so the power and the
drop are estimates. Both revisions draw the same current to within the few spare
cells that A1 connects.

-----------------------------------------
6 SRAM timing on typical-only views
-----------------------------------------

The table and queue macros have timing views at the typical corner only. At SS and
FF their arcs are taken from the typical view with a 10% derate, early and late, in
place of the 5% of the standard cells. Every figure below rests on that estimate,
and so do the macro arcs inside the block's SS and FF timing models. No port path
passes through a macro. The paths that touch the macros are listed below with their
worst slack on the database of run eco-04.

===========================================================  =============  =============
Path                                                         Setup at SS    Hold at FF
===========================================================  =============  =============
Lane write data into a table macro (``wd_in``)               +29.7 ps       +19.6 ps
Table macro read into the lane registers (``rd_out``)        +36.5 ps       +142.8 ps
Victim choice into the table chip enables (``ce_in``)        +203.5 ps
Descriptor data into a queue macro (``wdata_in``)            +589.4 ps      +7.9 ps
Queue macro read into the read-ahead buffer (``rdata_out``)  +626.3 ps      +189.8 ps
===========================================================  =============  =============

The worst table read ends at the count sum of lane 0 (``way_sum``). The victim
choice is the path that A1 changes. In A1 (run a1-eco-02) it keeps +145.0 ps
(lane 0) and +166.1 ps (lane 1) at SS.

When slow and fast views of the macros exist, the block must be timed again with
them before these margins are relied on.

---------------
7 Resets
---------------

7.1 Each reset alone
~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` and ``rst_hub_n`` are active low and assert asynchronously. Either
may be asserted alone, in any order, at any time. What each does alone is listed
below, and the full lists are in the interface specification, section 8.

================================  =================================  =================================
Item                              ``rst_core_n`` alone               ``rst_hub_n`` alone
================================  =================================  =================================
Ports at once                     ``smpN_ready`` to 0                ``hub_tx_valid`` and
                                                                     ``hub_rx_credit`` to 0, and
                                                                     ``hub_rx_valid`` and
                                                                     ``hub_tx_credit`` are ignored
Registers                         CTRL, STATUS and HASH_MULT to      RING_SIZE to 4096, and
                                  their reset values                 RING_PRODUCER, RING_CONSUMER,
                                                                     LINK_CREDITS to 0
Lost                              Fault table (cleared by the        Inbound packets, unsent
                                  256-cycle sweep), records in       responses, queued descriptors
                                  flight, hand-off buffer, ranker,   and the timestamp
                                  queued descriptors
Kept                              Hub registers, credits,            Fault table, ranker, buffer,
                                  timestamp                          pass number, core registers,
                                                                     sampler traffic
Configuration meanwhile           Core register accesses answered    A core access in progress
                                  RESET                              completes, its response is
                                                                     discarded
After release                     Ports ready once the sweep has     Four cycles of
                                  ended and ENABLE is written to 1   ``hub_rx_credit``, then the hub
                                                                     grants its credits, and
                                                                     descriptors wait for a
                                                                     RING_SIZE write (section 8)
================================  =================================  =================================

Both pins together give the union of the two columns.

7.2 Handshake timing
~~~~~~~~~~~~~~~~~~~~

Each domain tells the other of its reset and stays in reset after its pin rises
until the other domain acknowledges. When both pins are low at the same time,
neither domain leaves reset before both pins are high. At power-up both pins are held low with both clocks running, and they may
be released in any order. The hub's own link end must be reset by the same
``rst_hub_n``, so that both ends restart their credits together. The minimum pulse
on either pin is one period of its domain's clock. The sequence for one pin is
listed below, with both clocks at speed.

======================================  ==================================================
Event                                   Time
======================================  ==================================================
Pin falls                               Own ports stop at once, own logic is in reset
Peer sees the request                   Within 3 peer cycles of the pin falling
Acknowledge returns                     Within about 5 peer cycles and 3 own cycles of the
                                        pin falling
Domain leaves reset                     At the later of 3 own cycles after the pin rises
                                        and the acknowledge
Core reset sweep                        256 core cycles (301 ns) after the core leaves
                                        reset
Hub inbound credits                     ``hub_rx_credit`` high for four consecutive cycles
                                        after the hub leaves reset
======================================  ==================================================

A one-cycle pulse on either pin therefore keeps that domain in reset for about
10 ns.

--------------------------
8 Link bring-up
--------------------------

After power-up, or after any ``rst_hub_n`` pulse, the link is brought up in this
order:

1. Release ``rst_hub_n`` (and ``rst_core_n`` at power-up). The hub's link end leaves
   reset with the block and holds no inbound credit.
2. Wait for the four cycles of ``hub_rx_credit``, which give the hub four inbound
   credits. No packet may be sent before the first of them.
3. After the first cycle of ``hub_rx_credit``, and not before, the hub grants its
   receive buffer depth, at most 31, by holding ``hub_tx_credit`` high one cycle per
   credit. A credit granted earlier can meet the block's hub domain still in reset
   and be lost. LINK_CREDITS can be read to check the count.
4. Write RING_SIZE while the ring is empty. The ring starts at index 0. The write is
   needed also for a ring of 4,096 entries, because after a hub reset descriptors
   are held until it is accepted.
5. Write HASH_MULT if another multiplier is wanted. ENABLE must still be 0, and the
   response comes after the 256-cycle sweep.
6. Write CTRL with ENABLE = 1. The sampler ports become ready once the reset sweep
   has ended.

After a reset of the core domain alone, only steps 5 and 6 are needed. After a reset
of the hub domain alone, steps 2 to 4 are repeated, and the core keeps its enable
and multiplier.

-------------------------------------
9 Revision A1 as the driver sees it
-------------------------------------

The register map is the same in both revisions, and the A1 rules are in the
interface specification, section 10. In A0, STATUS bit 1 (RECORD_DROPPED) reads 0
and a write to it does nothing. In A1 a record is dropped when its miss finds all
four ways of its set valid and staged. Its multiplicity then appears in no
descriptor, and the bit is set. A hit on a staged way is counted as in A0, so only
misses are dropped. The block has no revision register, so the driver
must learn the revision from the chip.

The bit behaves as listed below.

===============================  ================================================
Case                             RECORD_DROPPED
===============================  ================================================
Reset of the core domain         Cleared
A record dropped                 Set, and held until cleared
Write with bit 1 = 1             Cleared (W1C), COUNT_SATURATED untouched unless
                                 bit 0 is also 1
Write with bit 1 = 0             Unchanged
Drop and clear in one cycle      Ends set
===============================  ================================================

Because a drop wins over a clear in the same cycle, a drop is never lost between
the clear and the next read. A driver that reads the bit as 1 after the response to
its clear knows that at least one record was dropped in or after the cycle of the
clear. The bit does not count drops, and a drop that falls between the driver's
read and its clear is cleared unseen.

A set can drop records only while all four of its ways are staged. The walker's
next visit of the set frees every staged way whose tile has not faulted again since
it was staged. After a reset of the hub domain alone, the ways of the discarded
descriptors stay staged until that visit, so drops are more likely then. A later
fault of a dropped tile is counted as usual once its set has a way that is not
staged.

A1 also costs record throughput when the lanes are saturated with misses. The
bench's sustained workload, in which every record is a new tile, gives 836 records
per 1,000 core cycles on A1 against 864 on A0, with the same bench and seed. A1
never evicts a staged way, so a staged way waits for the walker's next visit of its
set to be freed, and each visit hands the ranker 0.95 ways against 2.00 on A0. The
walker therefore takes 16.4% of the lane slots against 13.6%, and records get the
rest. In the same window 1,659 of 5,014 accepted records (33%) found four staged
ways and were dropped. The bench counts a record when the port accepts it, so the
836 includes the dropped records. The rate cannot fall below 800, since the walker
takes at most one slot in five while records wait. The cost was not measured with
traffic below the lane rate, where a visit can take a slot that no record wants.
The counts are from a probe in the RTL simulation of both revisions, outside the
sign-off bench.

The same-cycle rule can't be seen at the ports. It is written in the A1 RTL, and
the spare-cell change is proved equivalent to that RTL. The bench run that makes a
drop and a clear meet in one cycle needs a probe inside the core registers
(verification plan, section 10), so it runs on the A1 RTL only and not on the
netlist.

--------------
10 Scan
--------------

The block has nine scan chains, listed below. Scan flops are swapped in after the
floorplan and stitched after placement, so the chains exist only in the netlist and
layout views. A1 uses one spare flop as its sticky bit and leaves it on its chain,
so the chains are the same in both revisions.

========  ==========  ================================================
Chain     Clock       Contents
========  ==========  ================================================
0 to 7    clk_core    Core flops, spare flops included, 872 to 876 each
8         clk_hub     Hub flops, 1,009
========  ==========  ================================================

``scan_en`` high selects shift. It is also the test enable of every clock gate, so
gated registers shift with it. In shift mode both clock pins carry 100 MHz and
``scan_en`` is held high. In functional mode ``scan_en`` must be tied 0. Chains never
mix domains. The reset synchronisers, the asynchronously cleared port flops and the
crossing synchronisers are not scanned, and both reset pins must be held high during
shift.

------------------
11 Hand-off views
------------------

The views below are built from the final database of each revision, by ``make
views`` for A0 into ``build/pfu/views/`` and by ``make a1-views`` for A1 into
``build/a1/pfu/views/``. Each Liberty model is written in an OpenROAD session of
its own with one corner loaded, and without the interface's driving cells and
loads, which would otherwise be counted into every arc. The SDC files are written
from the block's constraints once the trees stand, so each port budget carries the
reference register and figure that the block was closed against.

===================================  ==========================================
File                                 Content
===================================  ==========================================
``pfu.gds``                          Layout
``pfu.lef``                          Abstract with the signal pins, the M9
                                     supply straps and obstructions on M1 to M9
``pfu_ss.lib``, ``tt``, ``ff``       Timing model at SS, TT and FF, for both
                                     grades
``pfu.v``, ``pfu_pg.v``              Netlist with scan chains stitched, without
                                     and with supply pins
``pfu.spef``                         Extracted parasitics of the routed design
``pfu_func.sdc``                     Constraints for ``func`` at 850 MHz
``pfu_func_950.sdc``                 Constraints for ``func`` at 950 MHz
``pfu_shift.sdc``                    Constraints for ``shift``
===================================  ==========================================

A timing model holds the block's port arcs and checks, which don't depend on the
core period: the SS model written with the 1,052 ps constraints is byte-identical
to the one written with the 1,176 ps constraints (database of run eco-07), so one
set of models serves both grades and only the SDC differs.

The A1 abstract must match that of A0, since A1 changes no pin, strap or
obstruction.

Two lists go with the views of each revision. They are the pin order of
section 4 and the spare map (*spare map of A0*, *spare map of A1*), which gives
every spare cell with its place, its cluster and its use in A1. Both are written
from the routed database, and sign-off compares each committed list with one
rebuilt from that database.
