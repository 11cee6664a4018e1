============================================
Zydeco-PFU page-fault unit: interface
============================================

-----------
1 Overview
-----------

The block ``pfu`` takes page-fault records from four sampler ports in the core
clock domain and sends descriptors and configuration responses on the outbound hub
link in the hub clock domain. Configuration packets arrive on the inbound hub link.
This document specifies everything that can be seen at the ports and registers.
It describes revision A0 unless a rule is marked A1.

--------
2 Ports
--------

The ports are listed below. All port names are fixed.

=======================  ===  =====  ======  ====================================================
Port                     Dir  Width  Clock   Description
=======================  ===  =====  ======  ====================================================
clk_core                 in   1      none    Core clock, 850 MHz (1,176 ps)
clk_hub                  in   1      none    Hub clock, 1.0 GHz, asynchronous to clk_core
rst_core_n               in   1      async   Core reset, active low, asserts asynchronously
rst_hub_n                in   1      async   Hub reset, active low, asserts asynchronously
smpN_valid (N = 0..3)    in   1      core    Record offered on port N
smpN_ready (N = 0..3)    out  1      core    Block takes records (the four are always equal)
smpN_record (N = 0..3)   in   64     core    Sampler record (section 3.2)
hub_tx_valid             out  1      hub     Outbound flit valid for this cycle
hub_tx_kind              out  1      hub     0 descriptor, 1 configuration response
hub_tx_index             out  12     hub     Ring index of a descriptor, {4'h0, address} for a
                                             response
hub_tx_data              out  128    hub     Descriptor (section 6.1) or response (section 6.6)
hub_tx_credit            in   1      hub     One outbound credit returned per cycle high
hub_rx_valid             in   1      hub     One inbound packet per cycle high
hub_rx_data              in   128    hub     Inbound packet (section 6.5)
hub_rx_credit            out  1      hub     One inbound credit returned per cycle high
scan_en                  in   1      none    Scan shift enable, 0 in functional mode, also the
                                             clock-gate test enable
scan_in                  in   9      none    Chains 0 to 7 core, chain 8 hub
scan_out                 out  9      none    Chain outputs
=======================  ===  =====  ======  ====================================================

Every output comes straight from a flop, ``scan_out`` aside, and every input is
registered at its pin. ``scan_in`` is unconnected and ``scan_out`` tied to 0 in the
RTL, and the chains drive them after stitching. A signal that is not named in a
format table below is ignored on input and driven 0 on output.

---------------------
3 Sampler interface
---------------------

3.1 Transfers
~~~~~~~~~~~~~

A transfer on port N happens at a rising ``clk_core`` edge where ``smpN_valid`` and
``smpN_ready`` are both 1. The four ready outputs are equal in every cycle, so the
ports move in step, and any subset of them may transfer at one edge. The block
doesn't require a record to stay offered or stable before it is taken. A sampler
that must not lose a record holds it until ready.

Ready is 0 in each of these cases:

* while ``rst_core_n`` is low (cleared asynchronously) and until the core domain has
  left reset,
* during the reset sweep and every invalidate sweep,
* while CTRL.ENABLE is 0,
* while a HASH_MULT write or an invalidate is pending,
* when the records that could be in flight might not fit in a half queue.

The last case is flow control, and its timing is free. A record that has been
transferred is never lost by flow control.

3.2 Record
~~~~~~~~~~

The record fields are listed below.

=======  ================================
Bits     Field
=======  ================================
63:50    reserved, ignored
49:46    mip level (4 bits)
45:24    resource ID (22 bits)
23:12    tile Y (12 bits)
11:0     tile X (12 bits)
=======  ================================

The tile T = record[49:0], the level with the 46-bit key, identifies an entry.

3.3 Same-cycle merge
~~~~~~~~~~~~~~~~~~~~

Records transferred at one edge with equal T are merged into the record of the
lowest-numbered port among them, with multiplicity m equal to the number of equal
records (1 to 4). The others are dropped. Records with equal T at different edges are
not merged; each is processed as its own record.

------------------------------------
4 Fault table and record processing
------------------------------------

4.1 Hash
~~~~~~~~

Each record is hashed with the multiplier M = HASH_MULT, whose bit 0 is always 1:

  P = (T x M) mod 2^50,  half = P[49],  set = P[48:41]

T is taken as an unsigned 50-bit number. Because M is odd, distinct tiles give
distinct P. The values below hold for the reset value of M (0x278DDE6E5FD29).

==================  ==================  ====  ===
T                   P                   half  set
==================  ==================  ====  ===
0x0000000000001     0x278DDE6E5FD29     1     60
0x0000000000002     0x0F1BBCDCBFA52     0     120
0x0000000001001     0x0574C46B88D29     0     43
0x0C00005007009     0x092C389D7D671     0     73
==================  ==================  ====  ===

4.2 Entry
~~~~~~~~~

Each way holds one 64-bit entry. The table has 2 halves x 4 ways x 256 sets. The
entry fields are listed below.

=======  =========================================
Bits     Field
=======  =========================================
45:0     key (T[45:0])
49:46    level (T[49:46])
61:50    count (12 bits, saturates at 4,095)
62       valid
63       staged
=======  =========================================

4.3 Record rules
~~~~~~~~~~~~~~~~

Records of one half are processed in arrival order. Records of one half transferred
at the same edge are processed lower port first. The two halves are independent, and
the order between them is free. Each record sees the result of every earlier record
and walker visit of its half. The rules are listed below.

=========  ==============================================================================
Case       Result
=========  ==============================================================================
Hit        A valid way holds T. Its count becomes min(count + m, 4095) and staged is
           unchanged. If the result is 4,095, clamped or exact, STATUS.COUNT_SATURATED
           is set.
Miss       No valid way holds T. The record is written into the lowest-numbered
           invalid way, or with all four valid, into the way with the lowest count,
           the lowest way number on a tie. Staged ways are evicted like any other in
           A0. The new entry has T, count m, valid 1 and staged 0.
A1 miss    The victim choice skips staged ways. With all four ways valid and staged,
           the record is dropped and STATUS.RECORD_DROPPED is set.
=========  ==============================================================================

A staged way whose count is 0 has the lowest possible count, so in A0 it is the
first victim after the invalid ways. Apart from saturation, eviction, sweeps,
resets and, in A1, dropped records, every accepted record's multiplicity appears
in the count of exactly one descriptor.

--------------------------------
5 Walker, passes and ranking
--------------------------------

5.1 Passes
~~~~~~~~~~

Each half has a cursor that visits its sets in increasing order and wraps. Both
cursors are 0 after a core reset. A pass visits sets until the ranker holds
``RANKER_DEPTH`` entries or each cursor has visited all 256 sets of its half since
the pass began. A cursor that has visited all 256 sets of its half issues no visit
until the next pass. The ranker then pops every entry, one per core cycle while the
descriptor queue has space, and the next pass starts where the cursors stopped. The
ranker is empty between passes. The walker runs whether ENABLE is 0 or 1.
``RANKER_DEPTH`` is 24 (set at first synthesis within 24 to 48).

5.2 Visits
~~~~~~~~~~

A visit reads one set and treats its ways in way order, after forwarding from the
operation ahead. The rules are listed below. The entry handed over carries the count
before the write-back.

================================  ============================  =========================
Way found                         Within the visit's limit      Beyond the limit
================================  ============================  =========================
invalid                           unchanged                     unchanged
valid, staged 0                   handed over, written back     unchanged
                                  staged 1, count 0
valid, staged 1, count > 0        handed over again, written    unchanged
                                  back staged 1, count 0
valid, staged 1, count 0          written back invalid          written back invalid
================================  ============================  =========================

A tile that faults again after it was reported is therefore reported again, with the
count of the new faults, at the next visit of its set.

5.3 Visit limit and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A visit may issue only if L >= 1, where

  L = min(8 - B - C, RANKER_DEPTH - R - B - C)

with B the hand-off buffer occupancy, R the ranker occupancy and C the ways claimed
by visits in flight in both lanes. The visit claims min(4, L) places and hands over
at most that many ways, lowest way numbers first. When both halves issue a visit at
one edge, the claims are counted in order: one half claims from L and the other from
what is left, so two visits never claim the same places. The hand-off buffer is a FIFO of
eight entries. When both lanes deliver at one edge, lane 0's ways enter first, each
lane's in ascending way order. The buffer moves one entry a cycle into the ranker.
No entry is ever lost between a visit and the ranker.

5.4 Ranking
~~~~~~~~~~~

Ranker entries are sorted by the 16-bit priority {level, count}, highest first. A
new entry goes behind every entry of equal or higher priority, so ties keep their
arrival order. The head pops first and gets rank 0.

5.5 Pass number
~~~~~~~~~~~~~~~

The pass number is 16 bits, 0 for the first pass after a core reset, and wraps from
65,535 to 0. It increments once per pass that pushed at least one descriptor into the
queue. A pass with nothing to report pushes nothing and keeps the number.

------------
6 Hub link
------------

6.1 Descriptor
~~~~~~~~~~~~~~

A descriptor flit has ``hub_tx_kind`` = 0 and ``hub_tx_index`` equal to the
RING_PRODUCER index before it advances. Its fields are listed below.

=========  ======================================================================
Bits       Field
=========  ======================================================================
49:0       tile T (level 49:46, key 45:0)
61:50      count at staging
62         half
70:63      set
72:71      way
88:73      pass number
94:89      rank within the pass (0 = first popped)
95         ring phase (wrap bit of RING_PRODUCER when sent)
127:96     hub timestamp
=========  ======================================================================

The timestamp counts ``clk_hub`` cycles. It is 0 in the first hub cycle after the hub
domain leaves reset, increments by one every hub cycle and wraps at 2^32. The first
cycle of ``hub_rx_credit`` after a hub reset has timestamp 1. A descriptor carries the
value of the cycle in which its ``hub_tx_valid`` is 1, so two descriptors differ by
exactly the number of hub cycles between them.

6.2 Ring
~~~~~~~~

RING_PRODUCER and RING_CONSUMER each hold a 12-bit index and a wrap bit. The ring
starts at index 0 with wrap bit 0, because an accepted RING_SIZE write sets both to
that value (section 7.3). The producer index advances by one for each descriptor
sent. On reaching RING_SIZE it returns to 0 and the wrap bit toggles, so no
descriptor is written at an index at or above RING_SIZE. The ring is full when the two indices are equal and the
wrap bits differ, and empty when both are equal. The driver writes RING_CONSUMER to
the position it has consumed up to. The block checks only the full condition, so a
consumer value that is ahead of the producer is outside the protocol.

6.3 Outbound credits
~~~~~~~~~~~~~~~~~~~~

Every flit, descriptor or response, takes one outbound credit. The block's count is
0 after a hub reset, and the hub grants credits by holding ``hub_tx_credit`` high one
cycle per credit. After a hub reset the hub must grant its buffer depth this way,
starting only after it has seen the block's first ``hub_rx_credit``. Until then the
block's hub domain may still be held in reset by the handshake of section 8, and a
credit granted earlier would be ignored and lost.
The block holds at most 31 credits, and a hub that returns more than 31 outstanding
is outside the protocol. A credit returned in the cycle of a send leaves the count
unchanged. With no credit held, no flit is sent.

6.4 Sending
~~~~~~~~~~~

The ring writer starts a pass only when the pass's last descriptor is visible in the
hub domain. It then sends one descriptor per hub cycle while it holds a credit and
the ring is not full, in the order the ranker popped them. No descriptor is sent in
the hub cycle in which a RING_SIZE write is processed, accepted or refused. With a
credit held, that is the cycle before its response. After a hub reset no
descriptor is sent until a RING_SIZE write has been accepted, so that write is a
step of every bring-up, also for a ring of 4,096 entries. Responses are not held.
The response to an accepted RING_SIZE write is sent before any descriptor at the new
size. A configuration response
takes precedence over a descriptor in a cycle where both are ready. A response needs
a credit but no ring space and doesn't advance RING_PRODUCER. ``hub_tx_valid`` is 1
for one cycle per flit.

6.5 Inbound packets
~~~~~~~~~~~~~~~~~~~

The inbound buffer holds four packets. After the hub domain leaves reset the block
raises ``hub_rx_credit`` for four consecutive cycles, and the hub's count is 0 after
reset. A packet may be sent only while the hub holds a credit. Each packet popped
from the buffer for processing returns one credit. The packet fields are listed
below, and other bits are ignored.

=========  ==================================================================
Bits       Field
=========  ==================================================================
1:0        opcode: 1 read, 2 write, 0 and 3 answered with status DECODE
15:8       tag, returned in the response
23:16      register address
127:64     write data
=========  ==================================================================

6.6 Responses
~~~~~~~~~~~~~

Packets are processed one at a time in arrival order, and every packet gets exactly
one response, in order. A response flit has ``hub_tx_kind`` = 1 and
``hub_tx_index`` = {4'h0, address}. Its fields are listed below, and other bits
are 0.

=========  ==================================================================
Bits       Field
=========  ==================================================================
1:0        status (table below)
15:8       tag
23:16      address
127:64     read data, 0 for writes and errors
=========  ==================================================================

The status codes are listed below. When several apply, the first in the table is
returned.

======  ========  ============================================================
Code    Name      Returned for
======  ========  ============================================================
3       DECODE    Opcode 0 or 3, unknown address, write to a read-only register
2       RESET     Access to a core register while the core domain is in reset
1       REFUSED   Write that breaks a rule of section 7.3
0       OK        Every other access
======  ========  ============================================================

An access answered DECODE, RESET or REFUSED changes nothing.

-------------
7 Registers
-------------

7.1 Map
~~~~~~~

The registers are listed below. Unlisted bits read 0 and ignore writes.

======  =============  ======  ======  ===================  ========================================
Addr    Name           Domain  Access  Reset                Bits
======  =============  ======  ======  ===================  ========================================
0x00    CTRL           core    RW      0                    [0] ENABLE, [1] INVALIDATE (reads 0)
0x01    STATUS         core    W1C     0                    [0] COUNT_SATURATED, [1] RECORD_DROPPED
0x02    HASH_MULT      core    RW      0x278DDE6E5FD29      [49:0], bit 0 reads 1
0x10    RING_SIZE      hub     RW      4096                 [12:0], legal 1 to 4096
0x11    RING_PRODUCER  hub     RO      0                    [12] wrap, [11:0] index
0x12    RING_CONSUMER  hub     RW      0                    [12] wrap, [11:0] index
0x13    LINK_CREDITS   hub     RO      0                    [4:0] outbound credits held
======  =============  ======  ======  ===================  ========================================

7.2 Fields
~~~~~~~~~~

CTRL.ENABLE lets the sampler ports become ready. Writing CTRL with INVALIDATE = 1
starts the invalidate sweep (section 7.4). The response to a CTRL write that clears
ENABLE is sent only after ready is already 0, so no record is taken after the driver
has that response. Records taken before it are processed in full.

STATUS bits are sticky. Writing 1 to a bit clears it, and writing 0 leaves it. If a
bit is set and cleared in the same cycle, it ends set. RECORD_DROPPED reads 0 in A0.

HASH_MULT holds the multiplier. Write data bits 63:50 are ignored and bit 0 is
forced to 1. The reset value is floor(2^50 / golden ratio), made odd.

RING_PRODUCER and LINK_CREDITS are read as they are in the cycle the packet is
processed. Whether a flit or credit in that same cycle is included is free.
LINK_CREDITS counts a credit from the second hub cycle after its cycle on
``hub_tx_credit``, and a flit from its cycle on ``hub_tx_valid``.

7.3 Write rules
~~~~~~~~~~~~~~~

The writes below are REFUSED.

==================  ==============================================================
Register            Refused when
==================  ==============================================================
HASH_MULT           CTRL.ENABLE is 1
CTRL                INVALIDATE = 1 is written while ENABLE is 1, or together with
                    ENABLE = 1
RING_SIZE           the value is 0 or above 4,096, or the ring is not empty
RING_CONSUMER       the index is not below RING_SIZE
==================  ==============================================================

A CTRL write with INVALIDATE = 0 is always accepted and sets ENABLE to the written
bit. An accepted RING_SIZE write sets RING_PRODUCER and RING_CONSUMER to index 0 with
wrap bit 0. Writes to RING_PRODUCER and LINK_CREDITS return DECODE.

7.4 HASH_MULT change and invalidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An accepted HASH_MULT write, or an accepted CTRL write with INVALIDATE = 1, runs in
this order:

1. The walker pauses and the sampler ports stay not ready.
2. The block waits until the port registers, hash stages, both half queues and both
   lanes are empty.
3. A pass that is filling is closed. Its entries are popped and sent as one pass,
   with the locations of the old multiplier. A pass that is being popped goes on.
   Neither is waited for, because behind a full ring the drain waits for a
   RING_CONSUMER write that would queue behind this request.
4. For a HASH_MULT write, the new multiplier takes effect.
5. The invalidate sweep writes zero to all 256 sets of both halves in 256 core
   cycles, while the closed pass drains.
6. The response is sent. The walker starts a new pass at its cursors once the
   closed pass has been popped.

No pass holds entries from before and after the change. A tile staged before it is
reported once, at its old location, and its later faults are counted at its new
location.

No record is hashed with one multiplier and written after the sweep, so a tile is
never held in two sets with split counts. A write that arrives during a sweep waits
for that sweep to end and then runs its own.

-----------
8 Resets
-----------

8.1 Reset of the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``rst_core_n`` falls, ``smpN_ready`` goes to 0 at once. The outcome of a core
reset alone is listed below.

==================================  ===========================================================
Item                                After a core reset
==================================  ===========================================================
CTRL, STATUS, HASH_MULT             Reset values (ENABLE 0)
Fault table                         Cleared by the reset sweep
Half queues, lanes, records in      Lost
flight
Hand-off buffer, ranker             Emptied
Pass number, cursors                0
Descriptor queue                    Emptied on both sides. The hub may still send for
                                    a few cycles, only whole descriptors popped before
                                    the reset
Hub registers, credits, timestamp   Kept
Core access in progress             Answered RESET
==================================  ===========================================================

While the hub sees the core domain in reset, every core register access is answered
RESET, and hub register accesses are served normally.

8.2 Reset of the hub domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``rst_hub_n`` falls, ``hub_tx_valid`` and ``hub_rx_credit`` go to 0 at once.
``hub_rx_valid`` and ``hub_tx_credit`` are ignored while the hub domain is in
reset. The hub's own link end must be reset by the same ``rst_hub_n``, and flits and
credits in flight are discarded. The outcome of a hub reset alone is listed below.

==================================  ===========================================================
Item                                After a hub reset
==================================  ===========================================================
RING_SIZE, RING_PRODUCER,           4096, 0, 0, 0
RING_CONSUMER, LINK_CREDITS
Timestamp                           0
Inbound buffer, packets in flight   Discarded, and the block announces four credits again
Responses not yet sent              Discarded
Descriptor queue                    Emptied on both sides. Queued descriptors are lost
Descriptors                         Held until a RING_SIZE write is accepted
Fault table, ranker, buffer,        Kept. Ranker entries are pushed once both domains are
pass number                         out of reset and sent once RING_SIZE has been written,
                                    with the pass number and ranks they would have had
Core registers                      Kept
Core access in progress             Completes in the core. Its response is discarded
Sampler ports                       Keep taking records
==================================  ===========================================================

The ways of lost descriptors stay staged with count 0 and are invalidated at their
next visit, unless the tile faults again first. In that case the count is non-zero
and the tile is reported again at that visit.

A core write whose packet was in the inbound buffer or crossing when the hub reset
began may or may not take effect, and the driver must read such registers back. A
core access that arrives after the reset waits until an earlier core access has
completed, and is never answered with the earlier access's data.

8.3 Handshake and pulses
~~~~~~~~~~~~~~~~~~~~~~~~

Both clocks must run while either reset is asserted. Each domain stays in reset after
its pin rises until the other domain has acknowledged the reset. The acknowledge
comes from the other domain's running logic, so when both pins are low neither
domain leaves reset before both pins are high. Neither side uses the descriptor
queue until both are out of reset.

The minimum reset pulse is one period of the domain's clock. A shorter pulse that
the asynchronous clears recognise also gives a complete reset, because the request
is held until it is acknowledged. A runt pulse that some clears miss is outside this
specification.

8.4 First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each domain stays in reset for at least three of its cycles after its pin rises, so
nothing is taken in the first cycle. After a core reset, records are held by the
samplers because ready stays 0 until the reset sweep has ended and ENABLE has been
written to 1. A packet sent in the first hub cycle after ``rst_hub_n`` rises is
discarded, since the hub holds no credit then. The first packet sent with a credit
from the four announced after the reset is processed normally.

8.5 Reset sweep
~~~~~~~~~~~~~~~

When the core domain leaves reset, the walker writes zero to all 256 sets of both
halves, which takes 256 core cycles. Configuration accesses to core registers are
served during the sweep. A CTRL write that sets ENABLE is accepted during the sweep,
and the ports become ready when the sweep ends. A HASH_MULT write or invalidate
received during the sweep waits for it to end and then runs its own sweep. The
first pass starts at set 0 of both halves when the sweep ends.

-----------------------
9 Interaction cases
-----------------------

The outcome wherever requests meet on one address or resource is listed below.
Where the order is free, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Id
     - Case
     - Outcome
   * - C1
     - Same-cycle duplicates across ports
     - Merged into the lowest port's record with m = number of copies (section 3.3).
       One hit or one new entry, count increased by m.
   * - C2
     - Distinct records of one half at one edge
     - Processed lower port first. The order between halves is free.
   * - C3
     - Back-to-back records to one set, same tile
     - The first misses and takes a way with count m1. The second, at the next edge
       or later, hits that way and the count becomes m1 + m2. One entry, one report.
   * - C4
     - Back-to-back records to one set, hits on other ways
     - Each updates its own way, and both updates are kept.
   * - C5
     - Back-to-back misses to one set
     - Each takes the lowest invalid way left by the one before, then the lowest count.
       A later miss can evict the entry that an earlier one just wrote, if its count
       is the lowest.
   * - C6
     - Record one operation behind a walker visit of the same set
     - The record sees the visit's write-back. A hit on a way just staged gives
       count m with staged 1, so the tile is reported again at the next visit. A miss
       may evict a way just staged with count 0 (C8).
   * - C7
     - Record one operation ahead of a walker visit of the same set
     - The visit sees the record's write. A new entry is handed over by that visit,
       and a hit on a staged way is handed over again with its new count.
   * - C8
     - Eviction of a way the walker is staging
     - The visit has already handed over the old entry with its count, so the old
       tile is reported once. The record's tile is written unstaged with count m
       and reported in a later pass.
   * - C9
     - Eviction of a way whose entry waits in the ranker or queue
     - The descriptor is still sent for the old tile. The new tile is independent.
   * - C10
     - Ranker ties
     - Equal {level, count} leave in arrival order. Arrival order is buffer order:
       lane 0 before lane 1 at one edge, ways ascending.
   * - C11
     - Count saturation
     - The count stays at 4,095 and STATUS.COUNT_SATURATED is set on every hit that
       ends at 4,095. A W1C write in the same cycle leaves the bit set.
   * - C12
     - Config read during traffic
     - Always served. The value is that of the cycle the access is handled.
   * - C13
     - Config write during traffic
     - CTRL ENABLE writes and STATUS clears are served. HASH_MULT and invalidate are
       REFUSED while ENABLE is 1. RING_CONSUMER writes are served, RING_SIZE writes
       are REFUSED unless the ring is empty.
   * - C14
     - HASH_MULT change and invalidate
     - Accepted only with ENABLE 0. Drain, sweep and response as in section 7.4.
       Every tile is looked up under the new multiplier in an empty table.
   * - C15
     - Disable with a drain pass in flight
     - The pass finishes and every descriptor of it is sent. The walker keeps
       running passes while ENABLE is 0.
   * - C16
     - HASH_MULT or invalidate with a drain pass in flight
     - The pass goes on and is sent whole (section 7.4, step 3). The request
       never waits for ring space or credits, so a full ring can't block the
       inbound channel.
   * - C17
     - Credit return in the cycle of a send
     - The credit count is unchanged.
   * - C18
     - No credit held
     - No flit is sent. Responses and descriptors wait, and nothing is lost.
   * - C19
     - Response and descriptor ready in one cycle
     - The response is sent first. Descriptors keep their order.
   * - C20
     - Full ring
     - Descriptors stop with producer index equal to consumer index and the wrap
       bits different. Responses still go. Sending resumes after a RING_CONSUMER
       write, and nothing is lost.
   * - C21
     - Full descriptor queue
     - The ranker stops popping and keeps its entries. The walker issues no visit
       while its places are claimed. Records are still taken.
   * - C22
     - Full half queue
     - Ready falls for all four ports. No transferred record is lost.
   * - C23
     - Ranker full while both lanes visit
     - Visits issue only within the free places (section 5.3), so every way staged
       by a visit reaches the ranker.
   * - C24
     - Inbound buffer full
     - The hub holds no credit and must not send. A packet sent without a credit is
       outside the protocol.
   * - C25
     - Core reset alone
     - Section 8.1. No sampler transfer while ``rst_core_n`` is low.
   * - C26
     - Hub reset alone
     - Section 8.2. No inbound packet taken and no flit offered while ``rst_hub_n``
       is low.
   * - C27
     - Both resets together
     - Both domains leave reset only after both pins are high. The result is the
       union of sections 8.1 and 8.2.
   * - C28
     - Minimum reset pulse
     - One cycle of the domain's clock gives a complete reset (section 8.3).
   * - C29
     - First access after each reset
     - Section 8.4. Nothing is taken in the first cycle after a pin rises.
   * - C30
     - Reset sweep
     - Section 8.5. Ready stays 0 for at least 256 core cycles after the core domain
       leaves reset.
   * - C31
     - Core register access during a core reset
     - Answered RESET, never left hanging.

---------------------
10 Revision A1
---------------------

A1 differs from A0 only in these points. A miss skips staged ways in the victim
choice. A miss that finds four valid staged ways drops the record and sets
STATUS.RECORD_DROPPED, which reads back and clears by W1C like bit 0. Ports,
timing and every other rule are unchanged.

The A1 rules are applied as follows.

* The victim of a miss with all four ways valid is the unstaged way with the
  lowest count, the lowest way number on a tie. A hit on a staged way is a hit as
  in A0, so only a miss can be dropped.
* A dropped record is an exception to count conservation (section 4.3), like
  saturation and eviction. Its multiplicity appears in no descriptor.
* The eviction of a way just staged (cases C6 and C8) cannot happen in A1. A
  record behind such a visit either takes an unstaged way or is dropped.
* After a hub reset, the ways of the descriptors that were discarded stay staged
  until the walker's next visit of their set. Until then a miss on such a set can
  be dropped.
* When a drop and a W1C clear of RECORD_DROPPED fall in the same cycle, the bit
  ends set. That cycle is not visible at the ports.
