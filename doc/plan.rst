==========================================
Zydeco-PFU page-fault unit: block plan
==========================================

---------
1 Design
---------

Zydeco-PFU collects tiled-resource page faults from four texture samplers, counts
repeated faults in a 2,048-entry fault table, and reports the most urgent of them to
the driver as 128-bit descriptors on the hub write link. A GPU carries eight
instances, one in each memory partition.

The block is one flat level, ``pfu``, in ASAP7. It contains eight ``fakeram_256x64``
table macros, two ``fakeregfile_64x64`` queue macros and 54,702 placed standard cells,
about 9% more than the 50,000 planned (section 9.7). The core clock runs at 850 MHz
and the hub clock at 1.0 GHz, asynchronous to it. Revision A0 is taped out as
specified here. Revision A1 changes the victim choice with a metal-only ECO on the
routed A0 database (section 11).

The port and register contract, with every field format and interaction rule, is
the interface specification. This plan covers the structure, clocking, floorplan,
timing and sizes.

The main figures are listed below.

=================================  ==============================================
Figure                             Value
=================================  ==============================================
Core clock                         850 MHz (1,176 ps)
Hub clock                          1.0 GHz (1,000 ps), asynchronous
Scan shift clock                   100 MHz on both clock pins
Sampler ports                      4, valid/ready, 64-bit records
Fault table                        2 halves x 4 ways x 256 sets = 2,048 entries
Record throughput                  4 records per 5 core cycles (section 9.2)
Descriptor rate within a pass      1 per hub cycle
Ranker depth (``RANKER_DEPTH``)    24 (set at first synthesis within 24 to 48)
Descriptor queue                   64 entries of 128 bits
Standard cells                     54,702 placed, 61,233 routed (section 9.7)
Core outline                       206.982 x 137.970 um core, fixed at RTL freeze
=================================  ==============================================

------------
2 Data flow
------------

Data flows from west to east. Sampler records enter at the west edge and are
registered at the pins. Records that carry the same tile in one cycle are merged,
and each remaining record is hashed with a configurable odd multiplier. The hash
selects one of two table halves and one of 256 sets. Each half has its own queue
and its own read-modify-write lane, and each lane owns four table macros (one per
way).

A drain walker shares the lane slots with the records. It reads sets in turn,
hands the valid entries that need reporting to an eight-entry hand-off buffer, and
writes them back marked as staged. The buffer feeds the ranker, a sorted list in
flip-flops. When a pass is complete the ranker pops its entries, most urgent first,
into the descriptor queue. The queue crosses into the hub domain, where the ring
writer sends the pass on the outbound link.

Configuration packets arrive on the inbound link in the hub domain. Hub registers
are served there, and core registers are reached through a toggle handshake.
Responses leave on the outbound link beside the descriptors.

-------------------------
3 Units and pipeline
-------------------------

3.1 Units
~~~~~~~~~

The units are listed below in data-flow order.

===================  ============  ==========  ==================================================
Unit                 Clock         Region      Function
===================  ============  ==========  ==================================================
Ingress              core          west        Port registers, same-cycle merge, common ready
Hash (four)          core          west        Tile times multiplier, two stages, half and set
Half queues (two)    core          centre      Eight records each, four writes and one read a cycle
Lanes (two)          core          centre      Read-modify-write of records, walker visits, sweeps
Fault table          core          north,      Eight ``fakeram_256x64``, one per way and half
                                   south
Drain walker         core          centre      Cursors, passes, free places, sweeps, config pause
Hand-off buffer      core          east        Eight entries, one drained into the ranker a cycle
Ranker               core          east        ``RANKER_DEPTH`` entries, sorted on insertion
Ring writer          core, hub     east        Queue macros, Gray pointers, credits, ring indices
Configuration        hub, core     east        Inbound buffer, decode, hub registers, handshake
Reset control        core, hub     east        Reset synchronisers and the reset handshake
===================  ============  ==========  ==================================================

The hash units follow the reference designs. The multiplier is recoded radix-4
Booth as in "A Kind of Multiplier Design Based on Dadda Tree" (Li, He, Zong, Zhang),
section 2, and "A Design of Multiplier With High-Compress Wallace Tree" (Zhu, Shi),
section 3 on Booth coding. The partial products are reduced by a Dadda tree of 4:2
compressors (the former, section 2). The final carry uses a Brent-Kung prefix tree
(the latter, section 5). The pipelined Booth and Wallace organisation follows
"Lab 2: ALU and registers", section 4. Only the low 50 bits of the product are
formed, so each tree column stops at bit 49.

3.2 Record pipeline
~~~~~~~~~~~~~~~~~~~

A record takes the stages below, one rising ``clk_core`` edge each, when it meets
no contention.

======  ========  ===============================================================
Edge    Stage     Work
======  ========  ===============================================================
E1      Port      Record captured in the port register
E2      H1        Merge compare across ports, Booth partial products, first
                  compressor levels
E3      H2        Last compressor levels and carry tree, half and set known
E4      Issue     Queue bypass or head, slot arbitration, read address captured
                  by the four macros of the half
E5      L2        Four way buses compared with the tile (50-bit equality each),
                  pairwise count comparisons of the raw ways
E6      L3        Forwarding fix-up, victim choice, count update, write-back
                  captured by one macro
======  ========  ===============================================================

The requirement allows seven edges from port to write-back. One edge is therefore
held in reserve for a third hash stage or a queue register if timing needs it.

3.3 Lane schedule and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane operation reads all four ways at issue and writes two edges later. The
next operation may issue on the following edge, so a lane runs read, read, write,
write and has at most one operation ahead in flight. That operation's write lands
one edge after the later read. The later operation corrects its L2 result in L3 with
the registered write of the operation ahead, which is a mask of the ways written
(one for a record, up to four for a walker visit) and their new entries. The
compare against in-flight writes and the forwarding select therefore take one cycle
from registered values and the way buses, and no path runs from one operation's
L3 into another's L2.

An issue slot goes to a waiting record unless the last four operations of the lane
were records and the walker has a visit for that half. With no record waiting, the
walker takes the slot. A record waits at most one operation for the walker.

3.4 Walker, hand-off buffer and ranker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker is an ordinary lane operation, and each half keeps its own cursor. A
pass visits sets until the ranker holds ``RANKER_DEPTH`` entries or each cursor has
visited all 256 sets of its half since the pass began. The ranker then pops every
entry into the descriptor queue, one per core cycle while the queue has space, and
the next pass starts where the cursors stopped. The ranker is empty between passes,
so a way that a visit finds staged with count zero was reported in an earlier pass
and is invalidated.

A visit may issue only while places are free. The free places are counted as
L = min(8 - B - C, D - R - B - C), where B is the buffer occupancy, R the ranker
occupancy, D the depth and C the ways claimed by visits in flight in both lanes.
A visit issues when L is at least 1, claims min(4, L) places and hands over at most
that many ways. The first term keeps the buffer from overflowing when both lanes
deliver on consecutive edges, and the second keeps the pass within the ranker.
When both halves issue on one edge their claims are counted in order: the lead half
claims first and the other half from what is left. The lead passes to the other half
each time the lead half issues, so neither half can be held back for a whole walk.

The walker keeps 8 - B - C and D - R - B - C as two registers rather than summing
them in the cycle that uses them, because the room feeds the lane arbitration and so
the SRAM address. Within a pass the ranker only takes entries and the buffer passes
one to it in each cycle in which it holds any, so the two counts follow every claim,
every claimed place released unused, and every buffer pop exactly. Both start full
with each pass, when the buffer, the ranker and the claims are empty.

The hand-off buffer takes up to eight ways on one edge, lane 0 first, and drains one
entry a cycle into the ranker. Ranker insertion compares the new entry's 16-bit
priority (level, count) with every entry in one cycle. Entry i keeps its value,
takes entry i-1 or takes the new entry. The broadcast is buffered as a tree from a
single register. Each entry is 73 bits: tile 50, count 12, half 1, set 8, way 2.

3.5 Ring writer
~~~~~~~~~~~~~~~

The two queue macros hold the low and high 64 bits of 64 descriptors. The core writes
at most one descriptor a cycle, and a 7-bit Gray write pointer and a Gray pass
counter cross into the hub domain. The ring writer starts a pass only when the
pass's last descriptor is visible there, then sends one per hub cycle while it holds
a credit and the ring is not full. A 7-bit Gray read pointer returns to the core.
The configuration unit holds descriptors after a hub reset until a RING_SIZE write
is accepted, and in the hub cycle in which any RING_SIZE write is processed. In the
cycle in which such a write is accepted it restarts the ring at index 0 in both the
producer and the consumer register.

-------------------
4 Configuration
-------------------

Registers live in the domain that uses them. CTRL, STATUS and HASH_MULT are in the
core domain. RING_SIZE, RING_PRODUCER, RING_CONSUMER and LINK_CREDITS are in the hub
domain. Inbound packets are buffered (four entries) and handled one at a time. A core
access is passed across by a request toggle with held address and data, and the
core returns an acknowledge toggle with held read data. A HASH_MULT write or an
invalidate pauses the walker, drains the front end and both lanes, and runs the
invalidate sweep before it is answered. The register map and access rules are in
the interface specification, section 7.

------------------------
5 Clocks and resets
------------------------

5.1 Clocks
~~~~~~~~~~

The clocks are listed below.

==========  ============  =============  ===============================================
Clock       Func period   Shift period   Sinks
==========  ============  =============  ===============================================
clk_core    1,176 ps      10,000 ps      Ingress to ranker, table macros, queue write
clk_hub     1,000 ps      10,000 ps      Ring writer, configuration, queue read
==========  ============  =============  ===============================================

Clock gates are the kit's integrated clock gate behind the ``pfu_clock_gate``
wrapper, with ``scan_en`` as test enable. They gate the ranker entries, the hash
pipeline registers and the lane registers, and each gate is placed beside its sinks.
In the hub domain they gate the configuration unit's packet buffer, packet fields
and state machine, and the ring writer's buffer and transmit registers. In the core
domain they also gate the configuration unit's field and response copies and the
sorter's pass number. Each of these banks loads in less than a sixth of its cycles
in the workload (section 9.8). Every gate's enable is ORed with its domain's
synchronous reset, so that reset reaches the registers behind it.

5.2 Resets
~~~~~~~~~~

Each reset pin clears a two-flop synchroniser in its own domain asynchronously.
The synchroniser releases on the clock, and its output is the domain's synchronous
reset, so nearly every flip-flop is a plain flop with a scan twin. The same pin
clears the port handshake flops (``smpN_ready``, ``hub_rx_credit``,
``hub_tx_valid``) asynchronously, so no port accepts or offers a transfer from the
moment its reset pin is asserted. These flops and the synchronisers use
``DFFASRHQNx1``, have no scan twin and stay off the chains.

Each domain tells the other of its reset by a request that is set at the pin and
held until the other domain acknowledges it. In the surviving domain the request,
both its assertion and its release, passes through two plain flops cleared only by
that domain's own pin. Its ranker, credit count and ring indices are therefore never
disturbed asynchronously, and a pulse of any length is seen. The resetting domain
stays in reset after its pin rises until the acknowledge returns.

A domain in reset must not move its queue pointer or pass counter before the peer
has seen the request, because the peer would otherwise read a pointer that jumps
through several Gray codes at once. The surviving domain stops using the queue as
soon as it sees the request, clears its own queue side, and acknowledges. Neither
side uses the queue until both are out of reset.

The table macros are not reset. After ``rst_core_n`` is released the walker writes
zero to all 256 sets of both halves, and the sampler ports stay not ready until that
sweep ends and ENABLE has been written to 1. What each side keeps and loses in a
reset of one domain is specified in the interface specification, section 8.

5.3 Crossings
~~~~~~~~~~~~~

The signals that cross between the domains are listed below.

======  ======  ============================================  =========================================
From    To      Signal                                        Scheme
======  ======  ============================================  =========================================
core    hub     Queue write pointer (7-bit Gray)              Two-flop synchroniser, max delay 1.0 ns
core    hub     Pass counter (Gray)                           Two-flop synchroniser, max delay 1.0 ns
hub     core    Queue read pointer (7-bit Gray)               Two-flop synchroniser, max delay 1.0 ns
core    hub     Queue macro data                              Qualified by the write pointer
hub     core    Config request toggle, held address and data  Synchroniser and qualified data
core    hub     Config acknowledge toggle, held read data     Synchroniser and qualified data
both    both    Reset request and acknowledge                 Two plain flops each way
======  ======  ============================================  =========================================

The bound of 1.0 ns is one hub period, set with ``set_max_delay
-ignore_clock_latency`` and a hold false path on each crossing.

5.4 Macro models
~~~~~~~~~~~~~~~~

The kit's behavioural model of ``fakeram_256x64`` ORs each write into the old word,
and the shipped ``fakeregfile_64x64`` model has ports that differ from its LEF. Both
wrappers are simulated with the project's own models, in which a write replaces
the word, and the sign-off configuration names them. A table read returns data one
cycle after ``ce_in`` with ``we_in`` low.

----------------
6 Clock trees
----------------

Both trees are built from their edge pins. ``clk_core`` enters at the middle of the
west edge and runs east along the centre band, with branches north and south into
the macro channels and on to the ranker. ``clk_hub`` enters at the middle of the
east edge and serves only the east region. Each tree is held to the limits below,
measured by a project script over every sink of the domain, macros included.

==========  ================  ===========  ==========================================
Clock       Insertion delay   Skew         Notes
==========  ================  ===========  ==========================================
clk_core    at most 350 ps    at most 80   About 290 ps expected with the trunk on
                              ps           M5 and M6 (estimate)
clk_hub     at most 350 ps    at most 80   Short tree, east region only
                              ps
==========  ================  ===========  ==========================================

The trunks are built with ``BUFx12f`` in SLVT, the only SLVT cells placed before
timing repair, and leaf clusters hold at most 12 sinks within 30 um. Once the tree
stands, every leaf that drives registers alone is sized by its sink count, a
``BUFx4f`` for up to 10 sinks and a ``BUFx6f`` above, both LVT. The clock gates are
sized to ``ICGx2``. A gate whose registers arrive more than 8 ps ahead of the
domain's median at SS gets trunk buffers ahead of its clock pin, one at a time, so
that the ungated registers need no delay of their own. Each macro clock pin is taken
off the root before the tree is built and fed afterwards by a buffer of its own
from the input of the nearest free register leaf of the deepest level, so that the
macros are clocked at the registers' level. The repair stage gives a leaf one size
more where a register clock pin exceeds 60 ps of slew at SS.

On the compact outline the tree builder legalises some branch points into the
macro channels, because the spots it chooses lie over the table macros. The tree
stage of that outline therefore moves each register that the builder left on a
trunk net to the leaf of its nearest register below the same gate or port, and
moves each gate's root buffer beside its gate (record compact-01, section 5). It
also feeds the free registers from an earlier delay buffer while their median
arrival lies more than 8 ps after the gated registers'. The first outline keeps
its trees as released.

The 350 ps cap leaves no useful skew to borrow. Every path is met by logic and
placement, and the trees are balanced, not skewed. Hold on the SRAM input pins is
met within the 80 ps skew by buffers in the macro channels.

------------
7 Floorplan
------------

7.1 Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 1.5:1 at 54% utilization, macros included, measured over the core
area. The first estimate is derived below. The core lies 1.08 um inside the die on
every side and is a whole number of sites (0.054 um) and rows (0.27 um).

================================  =========================================
Item                              Value
================================  =========================================
Table macros                      8 x 16.72 x 42.0 um = 8 x 702.24 = 5,617.9 um2
Queue macros                      2 x 8.36 x 28.0 um = 2 x 234.08 = 468.2 um2
Macros, total                     6,086.1 um2
Standard cells and spares         about 8,300 um2 (estimate)
Occupied area                     14,386 um2
Core area at 54%                  14,386 / 0.54 = 26,641 um2
Outline, 1.5:1                    200 x 133 um = 26,600 um2 (54.1%)
================================  =========================================

Scan flops add about 25% to each flop's area, and hold buffers, trees and repair
add 15 to 20%. A synthesised area taken at 54% therefore ends near 62%. The outline
is fixed at RTL freeze from a trial run through scan, clock tree and repair, and
the utilization is checked on the placed database and later on the routed one.

The frozen outline is derived below from the routed trial run eco-01, whose cells,
taps, spares and macros held 54.47% of a 205.85 x 136.35 um core.

================================  =========================================
Item                              Value
================================  =========================================
Occupied area, routed trial run   0.5447 x 28,067 um2 = 15,288 um2
Core at 53.5%                     15,288 / 0.535 = 28,576 um2
Core, whole sites and rows        3,833 x 0.054 = 206.982 um by
                                  511 x 0.27 = 137.970 um (28,557 um2)
Core aspect                       1.5002:1
Die, 1.08 um margin on each side  209.142 x 140.130 um (29,307 um2)
================================  =========================================

Half a point is left below 54% for the spread of hold and repair buffers from one
run to the next.

7.2 Regions
~~~~~~~~~~~

The core area is divided as below (x from the west edge, y from the south edge).

==============================  =====================================================
Region                          Contents
==============================  =====================================================
West, x 0 to 55, full height    Sampler pins, ingress, four hash units, ``clk_core``
                                and ``rst_core_n`` at mid edge, scan pins below the
                                samplers
North row, x 55 to 156,         Half 0, four table macros flush with the north edge
y 91 to 133
Centre band, x 55 to 156,       Lane 0 (upper), lane 1 (lower), half queues, walker
y 42 to 91
South row, x 55 to 156,         Half 1, four table macros flush with the south edge
y 0 to 42
East, x 156 to 200,             Hand-off buffer and ranker (x 156 to 176), queue
full height                     macros, ring writer and configuration (x 184 to 200),
                                hub pins, ``clk_hub`` and ``rst_hub_n`` at mid edge
==============================  =====================================================

7.3 Macro placement
~~~~~~~~~~~~~~~~~~~

Both macro types have every signal pin on M4 along their west side in R0. They are
never rotated by 90 degrees, because M4 runs horizontally. Table macros are placed
in facing pairs with a 14 um channel between the pair members for pins, hold buffers
and L2 logic. The back sides of the two pairs of a row are 2 um apart, which the
halos fill. Every macro has a 1 um placement halo. The placement is listed below
(lower-left corner, before grid snapping).

===============  ============  =============  ============  ==============
Macro            Half, way     Lower left     Orientation   Pins face
===============  ============  =============  ============  ==============
table north 0    0, 0          57.06, 91.0    MY            east
table north 1    0, 1          87.78, 91.0    R0            west
table north 2    0, 2          106.50, 91.0   MY            east
table north 3    0, 3          137.22, 91.0   R0            west
table south 0    1, 0          57.06, 0.0     R180          east
table south 1    1, 1          87.78, 0.0     MX            west
table south 2    1, 2          106.50, 0.0    R180          east
table south 3    1, 3          137.22, 0.0    MX            west
queue low        bits 63:0     176.00, 38.5   MY            east
queue high       bits 127:64   176.00, 66.5   MY            east
===============  ============  =============  ============  ==============

The pair channels run from x 73.78 to 87.78 and from x 123.22 to 137.22 in both rows.
The queue macros face the ring writer, whose read path to the hub outputs is the
tighter side of the queue.

7.4 Pins
~~~~~~~~

Pins are on M4 along the west and east edges. Each group is placed within its range
at a pitch of at least 0.144 um (three M4 tracks). The 560 pins are assigned
as below.

=========================================  =====  ======  ====================
Group                                      Pins   Edge    Range (y, um)
=========================================  =====  ======  ====================
smp0_valid, smp0_ready, smp0_record        66     west    105.5 to 130.5
smp1_valid, smp1_ready, smp1_record        66     west    76.5 to 101.5
rst_core_n                                 1      west    68.5
clk_core                                   1      west    66.5
smp2_valid, smp2_ready, smp2_record        66     west    39.5 to 64.5
smp3_valid, smp3_ready, smp3_record        66     west    10.5 to 35.5
scan_en, scan_in, scan_out                 19     west    1.3 to 8.5
hub_tx_valid, kind, index, data, credit    143    east    73.4 to 128.0
rst_hub_n                                  1      east    68.5
clk_hub                                    1      east    66.5
hub_rx_valid, hub_rx_data, hub_rx_credit   130    east    12.4 to 62.0
=========================================  =====  ======  ====================

The west edge carries 285 pins and the east edge 275. The north and south edges
carry none, because the macro rows lie against them.

7.5 Power grid
~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry only power. The grid layers are listed
below.

=======  ============  ==========  ==========  ======================================
Layer    Direction     Width       Pitch       Use
=======  ============  ==========  ==========  ======================================
M1       horizontal    0.018 um    0.54 um     Standard-cell rails
M2       horizontal    0.018 um    0.54 um     Rails doubled over M1
M5       vertical      0.12 um     5.4 um      Straps over the whole core, reaching
                                               the macros' M4 supply pins
M6       horizontal    0.288 um    5.4 um      Straps over the whole core
M7       vertical      0.544 um    10.8 um     Straps joining M6 to M8
M8       horizontal    1.6 um      20.0 um     Mesh
M9       vertical      1.6 um      20.0 um     Mesh and the block's VDD and VSS pins
=======  ============  ==========  ==========  ======================================

The vias from M6 to M7 are set 0.078 um apart and those from M8 to M9 0.114 um apart,
since the grid generator's default arrays break the deck's cut spacing. Each table
macro is 16.72 um wide, so at least three M5 straps of each net cross its M4 supply
stripes.

Static drop is held within 3% per rail, which is 21 mV at 0.70 V. The macro power
taken for the analysis is 3 mW per table macro and 2 mW per queue macro, 28 mW in
all, or 40 mA at 0.70 V. The cell power comes from the workload run's activity. The
drop is checked on the routed database, and a chip that feeds these pins shares the
same limit with its own grid (the integration notes, section 7).

7.6 Taps and spares
~~~~~~~~~~~~~~~~~~~

Tap cells are placed every 25 um in every row, with end caps at the row ends and the
macro halos.

Spares are placed in clusters. Each cluster contains the same number of NAND2x1,
NOR2x1, AOI22x1, OAI22x1, AO22x1 (which serves as a mux), INVx1 and BUFx2 cells, one
SDFHx1 scan flop on ``clk_core``, clocked and chained, and a tie cell that holds every
spare input. The script sets the number of each gate so that the spares take about 2%
of the cell area. For the frozen netlist that is five of each, 37 cells a cluster.

The clusters are placed as follows.

* Macro channels: one at mid-height in each of the four pin channels between the
  members of a table pair (4 clusters).
* Grid: the core is divided into 7 columns and 5 rows of at most 30 um, and a
  cluster goes at the centre of each cell of the grid. A centre that falls under a
  macro or its halo moves to the nearest free place, so that the cells along the
  macro edges keep a spare within reach (35 clusters).

Three more clusters are placed for A1 (section 11) once global placement has placed the
logic, each beside what the change edits. They are created before the scan chains are
stitched, so that their flops join a chain. Their sites are found by query.

* ``spare_lane0`` and ``spare_lane1``: at the centre of the cells that drive the lane's
  four table chip enables, which hold its victim choice and write enables.
* ``spare_status``: at the centre of ``cfg_read_data[1]``, ``cfg_status`` and the
  configuration valid, write and write-data bit 1 registers, which the STATUS read and
  its W1C clear use.

Their kinds and counts come from the trial A1 change (run a1-eco-01), which needed per
lane up to four INVx1, eight AO22x1 (seven for the victim order and one for the staged
mask) and three NOR2x1, and beside STATUS five AO22x1, five NOR2x1 and the flop. The
drop term of each lane runs 90 to 140 um to the STATUS cluster, which an AO22x1 can't
drive within the slew limit, so each lane cluster also holds two BUFx4f. Each kind is
stocked at about one and a half times the trial's need, so that a second fix of the
same size still fits. The contents are listed below.

=================  =====  =====  =====  =====  =====  =====  ======  ======  =====
Cluster            INV    AO22   NOR2   NAND2  AOI22  OAI22  BUFx4f  SDFHx1  Cells
=================  =====  =====  =====  =====  =====  =====  ======  ======  =====
spare_lane0        6      12     6      3      2      2      2       1       35
spare_lane1        6      12     6      3      2      2      2       1       35
spare_status       3      8      8      3      2      2      2       1       30
=================  =====  =====  =====  =====  =====  =====  ======  ======  =====

The cell count includes the cluster's tie cell. The 42 clusters hold 1,543 cells, 2.02% of
the cell area at placement, and every placed cell lies within 21.3 um of a spare flop
(``make spare-coverage``).

7.7 Compact outline
~~~~~~~~~~~~~~~~~~~

A derivative of the GPU places the block in a smaller slot of each memory
partition. The compact outline keeps the RTL, the ten macros, both clocks, both
grades, both revisions, the pin order along each edge and every other target. Its
die is at most 23,500 um2 at 1.5:1, a fifth below the first outline's 29,307 um2,
and its utilization bar is its own, at most 66% with spares, since release 1.2's
cells, taps, spares and macros (14,684 um2) fill about 64% of such a core. The
first outline keeps 54%. Both outlines are built from one synthesised netlist with
one set of scripts, and the compact outline sets its own parameters (``OUTLINE=compact``
in the make files). The outline is derived below.

================================  =========================================
Item                              Value
================================  =========================================
Die at 23,500 um2 and 1.5:1       187.75 x 125.17 um
Core rows                         455 x 0.27 = 122.850 um (456 rows give a
                                  die of 23,543 um2)
Core sites                        3,432 x 0.054 = 185.328 um
Core area                         22,767.5 um2
Die, 1.08 um margin on each side  187.488 x 125.010 um (23,437.9 um2,
                                  1.4998:1)
Release 1.2's occupied area       14,684 / 22,767.5 = 64.5%
================================  =========================================

The floorplan keeps the first outline's structure and is set again for the
narrower core rather than scaled. The table rows keep their facing pairs, their 14
um pin channels and their place against the north and south core edges, so they
take 98.88 um of the width, and the centre band between them falls from 53.9 to
38.8 um. The remaining 86.45 um are split between the west and east bands so that
both reach about the block's average density. The split was taken from the first
outline's global placement, whose west band held 3,214 um2 of cells and whose east
band 1,884 um2 (784 um2 in the ranker strip west of the queue macros, 130 um2 beside
them and 970 um2 in the ring strip east of them). Equal density over the compact
core's height gives a west band of 52.1 um, set to 52.0 um, and leaves 34.45 um for
the east band. Within it the queue macros stand 14.0 um from the east core edge,
which leaves the ranker strip 12.09 um wide. The floorplan script requires least
band widths that hold each band's cells at 60% over the compact core's height: 44
um in the west and 34 um in the east, queue column included. The compact regions
are listed below (x from the core's west edge).

==============================  =====================================================
Region                          Contents
==============================  =====================================================
West, x 0 to 52.0               Sampler pins, ingress, four hash units, ``clk_core``
                                and ``rst_core_n`` at mid edge, scan pins
Table rows, x 52.0 to 150.88,   Four table macros each, flush with the north and
y 80.8 to 122.85 and 0 to 42.0  south core edges, 14 um pin channels
Centre band, x 52.0 to 150.88,  Lanes, half queues, walker
y 42.05 to 80.81
East, x 150.88 to 185.33        Hand-off buffer and ranker (x 150.88 to 162.97), queue
                                macros (x 162.97 to 171.33), ring writer and
                                configuration (x 171.33 to 185.33), hub pins,
                                ``clk_hub`` and ``rst_hub_n`` at mid edge
==============================  =====================================================

The macros are placed as below (lower-left corner from the core origin, after grid
snapping).

===============  ============  =============  ============  ==============
Macro            Half, way     Lower left     Orientation   Pins face
===============  ============  =============  ============  ==============
table north 0    0, 0          52.00, 80.81   MY            east
table north 1    0, 1          82.72, 80.81   R0            west
table north 2    0, 2          103.44, 80.81  MY            east
table north 3    0, 3          134.16, 80.81  R0            west
table south 0    1, 0          52.00, 0.05    R180          east
table south 1    1, 1          82.72, 0.05    MX            west
table south 2    1, 2          103.44, 0.05   R180          east
table south 3    1, 3          134.16, 0.05   MX            west
queue low        bits 63:0     162.97, 32.47  MY            east
queue high       bits 127:64   162.97, 62.47  MY            east
===============  ============  =============  ============  ==============

Pins keep release 1.0's order along each edge, their layer (M4), their shape and the
pitch of at least 0.144 um. Each group takes the same share of its edge as in
section 7.4, so on the 125.0 um edges every group moves south, and the committed
lists of the compact outline give the positions. ``make pin-order-check`` holds
every list of both outlines to release 1.0's order, layer, shape and pitch.

The power grid keeps the layers, widths and pitches of section 7.5 (M5 and M6 at
5.4 um, M7 at 10.8 um, M8 and M9 at 20.0 um) over a core 20% smaller, so the same
current flows through fewer straps. The pitches are outline parameters, and the
drop of the compact outline is measured by sign-off on its routed database.

The first compact build (compact-02) dropped 21.3 mV (3.05%) on VDD at 950 MHz, over
the 3% limit, and 20.7 mV at 850 MHz. The worst node of each rail lay at a queue
macro; the worst node anywhere else lay 11.0 mV (1.57%) down. A queue macro is
8.36 um wide and the M5 pitch is 5.4 um, so, as its place falls against the grid,
one or two straps of each net cross its nineteen M4 supply bars: in the first
outline two (36 V4 vias a net, 15.4 mV), in the compact outline one (18 vias). The
drop is in that last step from M5 into the macro, not in the mesh. So the compact
outline keeps the core's pitches and gives each queue macro M5 straps of its own at
2.7 um (``QUEUE_STRAP_PITCH``), joined to the core's M6 straps: three straps a net
and 54 V4 vias a net over each queue macro, in the grid stage of both queue macros.
The table macros, 16.72 um wide, keep three straps a net under the core pitch, and
the first outline, which leaves the parameter unset, keeps its grid byte for byte.
Tighter core straps were not taken: they would cost M5 and M6 tracks over the
whole core, where the compact outline routes at a peak tile of 50%, to mend a drop
at two macros.

The compact ECO stage on that grid (run compact-03) stopped its router twice on
DRT-1231, a pin left without an access point on a net that the stage had not
touched (a hash unit's ``stage2_tile[34]`` D pin, then a way-sum register's scan
input). The stage's retry in the same session removed those nets' wires and routed
again, but the router then stalled at 2,794 markers over 64 passes, mostly on M2
end-of-line rules across the middle rows. Run from the start with the two nets in
the outline's ``ECO_REROUTE_NETS``, so that their wires are removed before the
first routing, the same stage routed with no marker. The list names nets of this
build and is read again after any change ahead of the ECO stage. The flow deletes
a checkpoint whose stage fails, since the ECO stage writes its database before it
counts the markers.

A lane's logic settles in the pin channels of its two pairs of ways, some 45 um
apart, and placement chooses which channel holds the enable drivers and which the
order logic. The first outline puts both in the east channel, so its rule, a
lane's A1 cluster beside the drivers of the lane's chip enables, puts the spares
beside the nets that A1 taps. On compact-03 the enable drivers settled in the west
channel and the order logic in the east one, and A1 cost 202 ps on lane 0's
victim choice against the 110 ps measured on the first outline (missing 1,052 ps
by 58.3 ps). The placement stage therefore takes ``SPARE_LANE_ANCHOR``:
``enables`` (the default) or ``taps``, which places each lane's cluster beside the
drivers of the lane's nets in the A1 ECO's own table of A0 nets. The compact
outline sets ``taps``; the first outline keeps ``enables`` and its placement byte
for byte. The A1 reserve check measures A0's slack against a cost taken from the
first outline, so it can't see a cluster in the wrong channel; A1's own timing
stage at 1,052 ps does.

Taps and spares follow section 7.6. The 30 um grid gives the same 7 columns and 5
rows over the smaller core, and with the four channel clusters and the three A1
clusters the compact outline holds 42 clusters. At placement they take 2.04% of the
cell area, and every placed cell lies within 19.3 um of a spare flop.

-------------------
8 Timing budgets
-------------------

8.1 Logic budget
~~~~~~~~~~~~~~~~

Timing is closed at SS (0.63 V, 100 C) with 5% early and late derates on cells and
nets, scan flops and clock gates in. The SRAM views are typical only, so they carry a
10% derate, and every figure that rests on them is an estimate. The logic budget per
cycle is derived below (estimates).

==================================  ============  ============  ============
Item                                clk_core      clk_core      clk_hub
                                    850 MHz       950 MHz
==================================  ============  ============  ============
Period                              1,176 ps      1,052 ps      1,000 ps
Setup uncertainty                   -35 ps        -35 ps        -30 ps
Clock to Q and setup of the flops   -70 ps        -70 ps        -70 ps
Late derate on the data path        -50 ps        -44 ps        -45 ps
Remaining for logic and wire        about 1,020   about 900     about 855
                                    ps            ps            ps
==================================  ============  ============  ============

About 1,000 ps of logic remains in a core cycle at 850 MHz and about 900 ps at
950 MHz. No path relies on useful skew.

8.2 Paths that set the clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths below set the core clock. All figures are the plan's estimates at SS and
are replaced by the placed timing reports.

=================================================================  ============
Path                                                               Estimate
=================================================================  ============
L3 fix-up, victim choice, count add, write mux to the four         850 ps
macros' ``wd_in`` (setup 50 ps plus derate), tightest path
SRAM clock to ``rd_out`` (218 ps plus derate), wire, 50-bit        550 ps
compare, L2 register
H1 and H2, each half of the multiplier                             700 ps
Ranker broadcast, 16-bit compare, three-way select of 73 bits      650 ps
H2 register to SRAM ``addr_in`` through arbitration                450 ps
=================================================================  ============

The L3 path keeps about 80 ps of estimated margin, and the pairwise count
comparisons are made in L2 so that L3 only corrects the forwarded ways. The A1
victim change falls on this path (section 11).

8.3 Port budgets
~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. Every input
is registered at its pin and every output comes from a flop, so each budget holds
one register and the wire to the pin. The budgets are derived below.

===========  ============  ==========================  ==============================
Ports        Edge          External delay              Left inside the block
===========  ============  ==========================  ==============================
smp inputs   west          640 ps after the edge       1,176 - 640 - 35 = 501 ps
smp outputs  west          600 ps before the edge      1,176 - 600 - 35 = 541 ps
hub inputs   east          400 ps after the edge       1,000 - 400 - 30 = 570 ps
hub outputs  east          450 ps before the edge      1,000 - 450 - 30 = 520 ps
===========  ============  ==========================  ==============================

At 1,052 ps the external delays are the same, which leaves 377 ps for a sampler
input and 417 ps for a sampler output inside the block. The hub budgets don't move.

Synthesis maps to RVT and LVT cells. Timing repair may use SLVT, and a project script
holds SLVT to at most 32% of cells.

8.4 The 950 MHz grade
~~~~~~~~~~~~~~~~~~~~~

The faster part runs the core clock at 950 MHz (1,052 ps) and the hub clock at
1.0 GHz. One A0 layout serves both parts, so the outline, pins, pin order and power
grid are those of the 850 MHz part, and A1 is made on that layout as before. A
layout that meets every check at 1,052 ps also meets it at 1,176 ps, because only
the core period changes.

Synthesis, placement, the trees and routing are built at 1,176 ps, and the ECO stage
closes the routed design at 1,052 ps by threshold. Timed at 1,052 ps, the release
1.1 layout missed setup by 117.5 ps on 2,914 endpoints, spread over the ranker, the
issue queues, the hash, the hand-off slots and the walker (record timing-950-01).
Almost every cell on those paths was RVT, and swapping the cells of the failing
paths one threshold faster on the same footprint closed every class with 1.4% of
cells in SLVT and no new wire. The ECO stage therefore swaps each cell on a path
below +10 ps one threshold faster, round by round, before timing and hold repair,
and the threshold recovery then runs by slack at 1,052 ps. The record pipeline of
section 3.2 is unchanged, and the seventh edge stays in reserve.

The speed-up target is a setting of each outline (``SPEEDUP_TARGET_PS``): the setup
margin wanted at sign-off plus what the reroute and extraction at the end of the
stage take. That loss is measured as the stage's slack after its last repair step
less its slack on its own extraction, which equals sign-off's. On the first
outline it is 5.3 ps (+10.0 to +4.7 ps, eco-07 and its rebuild eco-08) and on the
compact outline 1.7 ps (+10.1 to +8.4 ps, compact-02). Both outlines keep the
10 ps target: on the first it leaves about 5 ps at sign-off and keeps release
1.2's database, and on the compact outline it leaves 8.4 ps.

The power budget of the 950 MHz grade is 9.08 mW at that grade's workload: the
core-clock share of the 850 MHz budget (about 7.5 mW) scaled by 950/850 and the hub
share (about 0.7 mW) kept.

--------------------------
9 Sizes and margins
--------------------------

9.1 Table, queues and pointers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds 2 halves x 4 ways x 256 sets = 2,048 entries of 64 bits, one
``fakeram_256x64`` per way and half. The descriptor queue holds 64 descriptors of
128 bits, split over two ``fakeregfile_64x64`` macros. Its pointers carry a 6-bit
index and a wrap bit, hence 7-bit Gray codes. Each half queue holds eight records,
enough for two full port cycles of one half.

9.2 Record throughput
~~~~~~~~~~~~~~~~~~~~~

A single-port macro allows one access a cycle, and each operation takes a read and
a write. A lane therefore completes one operation per two cycles. The walker is
guaranteed one slot in five while it has work, so records get 4 of every 5
operations:

  records per half = 0.5 x 4/5 = 0.4 per cycle = 2 per 5 cycles

With hashes spread evenly over the halves, the block sustains 2 x 0.4 = 0.8 records
per cycle, which is 4 records per 5 cycles or 800 per 1,000 cycles. When the walker
has no visit (its places are all claimed) records take every slot, and the rate
rises to one per cycle.

9.3 Descriptor rate and the long-run bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within a pass the ring writer sends one descriptor per hub cycle, which is 1,000 per
1,000 hub cycles while credits and ring space allow and no RING_SIZE write is
processed. The long-run rate is lower.
A pass of D entries needs at least D core cycles to fill the ranker, because the
hand-off buffer drains one entry a cycle, and D more to pop it, because the ranker
is empty before the next pass starts. About eight more core cycles go to the visit
pipeline, the pass close and the pointer crossing (estimate). With D = 32:

  long-run bound = D / (2D + 8) x 850 = 32 / 72 x 850 = about 378 per 1,000 hub cycles

The queue is written at most once per core cycle, so no pattern can exceed 850 per
1,000 hub cycles. The stated rate of one per hub cycle is the rate within a pass.

9.4 Credits
~~~~~~~~~~~

The block holds at most 31 outbound credits in a 5-bit count. A credit returns
through the hub, the input register at the pin and the count before the next send
can use it, which adds three hub cycles inside the block (estimate). A hub that
returns a credit k cycles after it receives a flit must therefore grant at least
k + 3 credits for one flit per hub cycle. A whole pass of 32 descriptors leaves back
to back with 31 credits if the first credit returns within 31 cycles. The inbound
buffer holds four packets and is announced with four credits after a hub reset.

9.5 Sweeps
~~~~~~~~~~

A sweep writes zero to one set of all four ways per lane and cycle, with no read.
Both lanes run in parallel, so 256 sets per half take 256 core cycles (301 ns). The
reset sweep and the invalidate sweep are the same operation.

9.6 Hand-off buffer and ranker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two lanes can deliver up to four ways each on consecutive edges while the buffer
drains one a cycle. Because a visit claims no more than min(4, L) places, and L
counts the buffer's free entries less every claim in flight, the buffer never holds
more than eight entries and the ranker never more than D.

The ranker has ``RANKER_DEPTH`` = 24 entries of 73 bits, 1,752 flops. The depth
moves the size most, so it was chosen after the first synthesis to come nearest
50,000 placed cells, and the rank field of six bits covers every depth up to 48.
The first synthesis at depth 32 gave 57,495 cells, about 408 cells an entry for the
ranker against an estimate of 280, and 59,045 placed cells. Every depth in the
accepted range therefore leaves the block above 50,000 cells, and the nearest, 24,
was taken. At 24 entries the ranker takes 9,637 cells, about 400 an entry.

9.7 Cell count
~~~~~~~~~~~~~~

The plan set the block at about 50,000 placed cells. The placed design of run eco-03
holds 54,702 standard cells, 9.4% more, and its routed design 61,233. Macros, tap
cells, end caps and fill are not counted here.

The count by unit is listed below beside the plan's estimate. Each unit was kept as
a module of its own in synthesis, with the flow's settings, and each macro counts as
one cell. The estimate was made for 32 ranker entries and the frozen RTL has 24.

========================================  ===============  ===============  ===============
Unit                                      Estimate         First synthesis  Frozen RTL
                                                           (depth 32)       (depth 24)
========================================  ===============  ===============  ===============
Ingress and merge                         2,500            893              892
Hash, four units                          18,000           20,244           18,976
Half queues and lanes                     9,000            12,744           12,719
Walker, sweeps and hand-off buffer        2,500            4,744            4,794
Ranker                                    9,000 (280 an    13,068           9,637
                                          entry)
Ring writer and link                      3,000            2,099            2,100
Configuration and crossings               2,000            3,439            3,925
Top level and unit wrappers               none             177              166
Synthesis total                           46,000           57,408           53,209
Spares, trees, hold and repair buffers    4,000            not in           not in
                                                           synthesis        synthesis
Total                                     about 50,000
========================================  ===============  ===============  ===============

The lanes include the eight table macros and the ring writer the two queue macros.
Configuration and crossings include the core registers and the reset control. The
flow keeps only the hash, half queue, ring writer and configuration modules, and its
netlist holds 53,675 cells, 466 more than the sum by unit.

At 280 cells an entry the ranker estimate for 24 entries is 6,720, so the estimate
for the frozen RTL is 43,720 cells before the back end, and synthesis is 9,489 above
it. The ranker takes 2,917 of these. It spends 5.5 cells on each of its 1,752 entry
bits (a flop, the three-way select, a share of the compare and 1,008 buffers in
all), where the estimate allowed 3.8. The half queues and lanes take 3,719, the
walker and the hand-off buffer 2,294 (each of the eight 73-bit slots takes any of
eight ways), the configuration 1,925, the hash units 976 and the top level 166. The
ingress is 1,608 and the ring writer 900 below their estimates.

The flow carries the netlist to the routed design as listed below. Each row gives
the change in standard cells and the count after it.

==================================================  ========  ==============
Step                                                Change    Standard cells
==================================================  ========  ==============
Synthesised netlist, without the ten macros                   53,665
Scan swap, 7,971 flops to their scan twins          0         53,665
Spares, 39 clusters of 37 cells                     +1,443    55,108
Synthesis buffers removed by placement              -4,581    50,527
Tie cells, 286 in place of the netlist's 6          +280      50,807
Port buffers, 298 inputs and 156 outputs            +454      51,261
Repair buffers at placement                         +3,441    54,702
Clock trees, 1,014 buffers and 480 dummy loads      +1,494    56,196
Hold buffers at the tree stage                      +3,571    59,767
Hold buffers at global routing                      +1,470    61,237
Repair buffers removed after placement              -5        61,232
Clock pin buffer of the repair stage                +1        61,233
==================================================  ========  ==============

The block is therefore about 9% above 50,000 placed cells, because its logic is.
Placement takes 406 cells net out of the netlist, and the spares add 1,443. The
clock trees and hold buffers then add 6,536, so the routed design is 22.5% above
50,000, which is how the estimate counted. Hold buffers alone are 5,041 against the
4,000 planned for every back-end cell. Of these, 3,343 sit only on scan links from
one flop's output to the next flop's scan input, 1,469 only on functional paths, 213
on both and 16 before macro inputs. The tap cells (1,027) and end caps (3,452) come
on top. No function was removed and no logic was added to reach a size.

------------
10 Test
------------

Scan uses SDFH flops, swapped in by a script after the floorplan, stitched by
location after global placement and stitched again by clock leaf once the trees
stand. Flops on one leaf net follow each other, so a shift hop between them needs
no hold buffer, and the leaves follow a serpentine path through each chain's band. There are nine chains, 0 to 7 in the core domain and 8 in the hub
domain. Chains never mix domains and never end on a synchroniser's first stage. The
asynchronously cleared flops stay off the chains. In shift mode both clock pins carry
100 MHz and ``scan_en`` is held high. A project simulation flushes every chain.

----------------
11 Respin A1
----------------

A1 changes the victim choice to skip staged ways, drops a record whose miss finds
all four ways staged, and sets STATUS.RECORD_DROPPED. It is a script on the routed
A0 database that rewires spare cells only. No cell is added, moved or resized, and
the GDS XOR against A0 differs only on metal and via layers. The RTL change is a
patch that is applied to a copy, and A1 is proved equivalent to the patched RTL.

A0 leaves STATUS bit 1 reserved and places spare clusters in both lanes and beside
the configuration registers (section 7.6). The mask of staged ways can't be formed
wholly in L2, because a walker visit one operation ahead may stage all four ways,
which is known only after the L3 fix-up. The change therefore adds gates to the L3
victim and write-enable paths, and its taps load A0 nets with wires to spares.
A0 therefore keeps a reserve of setup slack at SS, at the 950 MHz period, on each
class of path that A1 edits or loads. Each reserve is A1's measured cost on the
class plus 25 ps, which covers a different spare distance and routing in a rebuilt
A0. The costs were measured on release 1.1 (eco-05 against a1-eco-04, extracted, at
SS) and are delays, so they hold at either period. They are derived below.

===========================================  ===========  ===========  ========
Class                                        A1 cost      Margin       Reserve
===========================================  ===========  ===========  ========
Victim choice, from the order and staged     106.7 ps     25 ps        135 ps
registers and through the order fix-up nets
to the chip enables (worst: lane 1
``fix_order_2``)
Lane taps: every path through a staged,      39.1 ps      25 ps        65 ps
hit or update net, the table write data
among them (worst: lane 1
``n_fix_staged_0``)
STATUS read taps: every path through the     83.1 ps      25 ps        110 ps
STATUS read data and request valid nets,
whose read mux A1 rebuilds (worst:
``n_cfg_valid``)
Configuration taps: every path through       16.2 ps      25 ps        45 ps
another configuration or reset net (worst:
``n_cfg_write``)
Each lane's drop budget, from the latest     329.4 ps     25 ps        355 ps
tap to the ``spare_status`` flop (worst:
lane 1)
===========================================  ===========  ===========  ========

A tapped net's cost is the loss of slack of the A0 paths through it, new A1 paths
left out. The nets that A1 taps are read from the A1 ECO's own table, so the A0
checks and the ECO can't drift apart. ``make victim-paths`` reports each class at 1,052 ps on the
routed design and fails below its reserve. The ECO stage keeps the reserves: after
the threshold recovery, each logic cell on a path of the victim choice or through a
tapped net below its reserve plus 10 ps takes the next faster threshold of the same
footprint, which needs no new routing. The recovery leaves every cell of those paths
and of the drop paths' fan-in alone. A1's spares are RVT and can't be resized after
A0, so its own cost is met only by that reserve.

The change as first built (run a1-eco-02) used 46 spare cells: in each lane cluster
three or four INVx1, nine AO22x1, three NOR2x1 and one BUFx4f that drives the lane's
drop term to ``spare_status``, and there five AO22x1, five NOR2x1 and the flop, which
holds RECORD_DROPPED. Each lane's update net is taken through a BUFx2 of the grid
cluster beside its driver (``spare_27``, ``spare_15``), because a direct tap added
32 um of wire to a net that also drives the table write data and cost 30 ps there.
On the A0 closed at 1,052 ps (run a1-eco-06) it uses 45 spare cells on 82 nets, and
with extracted parasitics at SS and 1,052 ps the victim paths keep +177.6 and
+97.1 ps, the drop paths +208.7 and +86.6 ps, and the whole design the slack of A0.
A1's cost on each class there stays inside the reserves above (record
timing-950-02, section 3).

-----------------
12 Verification
-----------------

The specification and a Python reference model come before the RTL. Two Murphi
models, run by ``make model`` outside CI, check the hub link messages with a reset
of each domain and the ring set-up rules ("model link") and one half's lane pipeline with the walker,
forwarding and the A0 and A1 victim rules ("model lane"). The self-checking bench
``tb/pfu_tb.sv`` is written from the specification. Its runs are listed below.

=================  ================================================================
Run                Covers
=================  ================================================================
workload           Throughput figures, activity for power, walker active
random             Random tiles, rate reported, count conservation
forwarding         Records behind and ahead of walker visits, back-to-back records
restage            Reported tiles that fault again, staged ways invalidated
config             Refusals, HASH_MULT change, invalidate, every register
handoff            Full table drained with idle ports, ranker full while both
                   lanes visit
link               Credits, full ring, ring register rules, back-to-back passes
core_reset         Core reset in traffic, one-cycle pulse, first access
hub_reset          Hub reset in traffic and in a drain, credits after reset
evict              Eviction, invalidate, saturation, ranker ties
merge              Same-cycle duplicates, full half queue, backpressure
=================  ================================================================

The workload run prints ``FIGURE records_per_kcycle N`` and
``FIGURE descriptors_per_khcycle N``, held to at least 800 and 1,000.
