================================
Zydeco-PFU Model Checking
================================

1 Models
========

Two Murphi models check the rules of the block where requests can meet. The
link model (``model/murphi/link.m``) holds the hub link messages, the config
toggle handshake, the reset handshake of both domains and the ring set-up rules.
The lane model
(``model/murphi/lane.m``) holds one half's read-modify-write pipeline cycle by
cycle. Both are checked with rumur on 4 threads, with the generated C compiled
at ``-O2 -mcx16``. ``make -C model/murphi all`` generates, compiles and runs
both, writes the logs to ``build/murphi`` and fails on any error or on a run
longer than 1,200 s. It also runs a copy of the lane model with the claims of
one edge counted separately, and that run passes only when it finds the
overflow of section 3.5, and two copies of the link model that each leave out
one ring set-up rule, which pass only when they find the errors of section 2.5. Fields of idle registers are undefined so that they
add no states.

2 Link Model
============

2.1 Contents
------------

The model contains the hub end of the link, the block's hub domain and the
block's core domain. Every clock-domain crossing is a copy of the sender's
present value, taken at any later step, and each synchronised signal is
copied on its own, so signals of one direction can arrive in any order. The
held request and answer of the toggle handshake travel with their toggle.

A RING_SIZE write is taken in the block's hub domain, as a hub register read
is, and whether it is accepted is chosen freely at each write, which stands for
the size check and the empty ring. An accepted write opens the ring, which a
hub reset closes, and the block sends no descriptor while the ring is closed. A
response that waits for a credit goes before a descriptor. Each descriptor
carries the ring epoch at which it was sent, which changes with each accepted
write, and the hub end changes its own epoch when it receives the response to
an accepted write.

The sizes are listed below.

=============================  ======  =======================================
Item                            Model   Block
=============================  ======  =======================================
Block inbound buffer            2       4
Hub buffer, outbound credits    2       up to 31
Descriptor queue                2       64
Descriptors in one pass         1..2    up to ``RANKER_DEPTH``
Packets open at the hub         2       not bounded
Packet kinds                    3       hub register, HASH_MULT write,
                                        RING_SIZE write
=============================  ======  =======================================

A HASH_MULT write keeps the core busy until a separate step finishes it, so a
reset of either domain can fall while it is outstanding. Either reset pin can
fall and rise at any step, so a pin that is low for one step is covered, as
are both resets at once.

2.2 Properties
--------------

The checks are listed below. A message that a state does not expect stops the
run with an error.

=======================================  =======================================
Check                                    Form
=======================================  =======================================
One response per packet, in order        error at the hub on a wrong sequence
No response to a packet never sent       error at the hub with nothing open
Answer belongs to its access             error when the core answer carries
                                         another sequence number
Inbound and outbound overrun             error on a packet or flit into a full
                                         buffer, or a credit beyond the depth
Credits agree after reset                invariant on both credit loops while
                                         the hub domain runs
No descriptor of an incomplete pass      error when an entry not committed by
                                         its pass end is sent
No overwrite of an unsent descriptor     error in the core on a full entry
No descriptor before the ring is set     error at the hub on a descriptor
                                         before the response to an accepted
                                         RING_SIZE write since its reset
No descriptor at a new size before its   error at the hub on a descriptor
response                                 whose ring epoch differs from the
                                         hub's
No deadlock                              liveness: with resets stopped, the
                                         link returns to idle with every
                                         credit home and the queue empty;
                                         after a hub reset that needs an
                                         accepted RING_SIZE write, which the
                                         hub may send at any step
=======================================  =======================================

2.3 Results
-----------

With the rules of section 2.4 the model passes every check.

==========================  ============  ===========  ========  ==========================
Run                         States        Rules        Time      Status
==========================  ============  ===========  ========  ==========================
``link``                    24,204,634    157,396,174  501 s     pass
``link_ring_free``          56,449        243,088      1 s       error found (section 2.5)
``link_response_late``      43,142        178,737      0 s       error found (section 2.5)
==========================  ============  ===========  ========  ==========================

The runs are those of ``make -C model/murphi all`` on 4 threads, on a machine
that also ran two layout flows at 8 threads each. Without the ring set-up rules
the link model had 5,892,232 states and took 103 s. The state count at which a
copy with a rule left out stops varies from run to run with the threads' order.

2.4 Decisions
-------------

The handshake rules below were needed to pass and belong in the specification
of resets and of the hub link.

* Handshake flops. The reset request, its acknowledge and their synchronisers
  are cleared only while both pins are low. A domain acknowledges the peer's
  request even while its own pin is low.
* Request and acknowledge. A domain in reset raises its request, and the peer
  empties its end of the queue and raises its acknowledge. The domain then
  drops its request and leaves reset when it sees the acknowledge fall. The
  peer drops its acknowledge once it has seen the request fall and every
  value that the resetting domain publishes at its reset value.
* A second reset. If a pin falls while the domain waits for the peer's
  acknowledge to fall, the domain keeps its request low until it falls,
  because the old acknowledge would otherwise answer the new request.
* Published values. The values the peer reads (hub read pointer, request
  toggle, core pass end pointer, answer toggle) keep their value while the
  domain is held in reset and are cleared when the acknowledge is seen.
* Pass marker. The core publishes the write pointer at the end of the last
  complete pass as a Gray pointer, and the hub sends only up to it. A pass
  counter on its own synchroniser can arrive ahead of the write pointer.
* HASH_MULT across a hub reset. The core finishes the write and sends no
  answer toggle for it.
* Outbound credits after a hub reset. The hub grants its buffer depth only
  after it has received the first inbound credit from the block.
* Ring set-up. After a hub reset the block sends no descriptor until a
  RING_SIZE write has been accepted, and a response waiting for a credit goes
  before a descriptor, so the hub receives the response to an accepted write
  before any descriptor at the new size.

2.5 Counterexamples
-------------------

The first two counterexamples below were found with the rules as written before
the decisions of section 2.4, one rule at a time (``GRANT_AFTER_RX`` and
``HOLD_PUBLISHED`` set false). The last two are found by the copies of the
model that ``make -C model/murphi all`` runs with one ring set-up rule left out
(``HOLD_RING`` or ``RESPONSE_FIRST`` set false), and each copy passes only when
it finds its error.

Outbound credits lost after a hub reset. Both pins rise. The hub grants a
credit at once, and it arrives while the block's hub domain is still held in
reset waiting for the core's acknowledge, so the block ignores it. The hub
domain then leaves reset with its count short of the hub's buffer (the
invariant on the outbound credit loop fails), and with every credit lost the
block can never send again. The rule on the hub's grant after reset must
change as in section 2.4. Bench run: ``+test=hub_reset`` must pulse
``rst_hub_n`` for one cycle, grant credits from the first cycle after the pin
rises and check that every later response arrives.

Stale request toggle after a hub reset. A HASH_MULT write is sent and its
request toggle reaches the core. ``rst_hub_n`` falls and clears the request
toggle at once. The core takes the first toggle, finishes the write and
toggles its answer. It then sees the cleared request toggle as a new request
and starts an access with no packet behind it. The rule that the published
values hold until the acknowledge must be added. Bench run:
``+test=hub_reset`` with ``rst_hub_n`` asserted while a HASH_MULT write waits
for its sweep, then a register read that must return its own tag and data.

Descriptor before the ring is set (``link_ring_free``). Both domains leave
reset, the core writes a descriptor and ends its pass, the hub grants a credit,
and the block sends the descriptor before the hub has sent any RING_SIZE write,
so it lands in a ring that the driver has not set. This is case L5 of the design
review (section 3). Bench run: ``+test=ring_hub_reset``.

Descriptor ahead of its RING_SIZE response (``link_response_late``). Both
domains leave reset, the hub sends a RING_SIZE write and grants one credit, and
the block accepts the write. The core writes a descriptor and ends its pass, and
the block sends the descriptor on that credit while the response still waits,
so the hub receives a descriptor at the new size before it learns that the size
was accepted. Bench run: ``+test=ring_resize``.

2.6 Left Out
------------

The model leaves out the ring's indices, its size and the full condition, and
chooses freely whether a RING_SIZE write is accepted. It also leaves out the
register values and read data, the DECODE answer, REFUSED for registers other
than RING_SIZE, the timestamp and the order of descriptors within a pass. The
pause of descriptors in the hub cycle in which a RING_SIZE write is processed
is not a separate step, since the model takes the write and queues its response
in one step. The two-flop delay is not timed, so a value that
the synchroniser can still hold for two cycles after the receiver acts is not
modelled. The rule that a domain acknowledges only after its synchronisers
show the peer's reset values covers it.

3 Lane Model
============

3.1 Contents
------------

The model contains one half's lane with the timing of the RTL. An operation
issues only when no operation of the lane is in L3, reads the table at its
issue edge, takes the read data into L2 at the next edge and writes in L3 at
the edge after. Two operations can therefore be in flight on consecutive
edges, and the later one takes the ways written by the one ahead (way mask and
entries) when both address the same set. The model merges the written ways
into the later operation's view at the edge of the write, which carries the
same information as the registered write mask and set match used in L3.
Records hit, miss into the lowest invalid way or evict by the victim rule, and
a constant selects A0 or A1. Visits follow the write-back rules of section 6
of the specification and hand over at most the places claimed at issue.

The walker counts a visit's claim from its issue edge until the edge on which
its entries reach the hand-off buffer, three edges later. The buffer moves one
entry a cycle into the ranker's insertion register, which the ranker count
includes. A pass closes when no claim is in flight and either the ranker and
buffer hold ``RANKER_DEPTH`` entries or both halves have visited every set.
The ranker pops one entry a cycle once the buffer and the insertion register
are empty, and the walker starts the next pass one cycle after the drain ends.

Records reach one set of the half. The half's second set stands for every set
that records do not reach, and its contents are not modelled. Its visits hand
over every place they claim, which is the worst case for the buffer. The other
lane is represented by its visits. It may issue one on any edge where the
walker's request for its half allows it and no visit of its own is in L3, and
each visit delivers any number of entries up to its claim three edges later.
The other half ends its walk at any step. The half that claims first on an
edge is chosen freely in every cycle instead of alternating. A record can wait
at the lane in any cycle, and when the walker requests in the same cycle
either may take the slot, so the model allows more orders than the RTL.

The sizes are listed below.

=============================  ======  =======================================
Item                            Model   Block
=============================  ======  =======================================
Sets per half                   2       256
Ways                            3       4
Tiles per set                   4       2^50
Count saturation                2       4095
Multiplicity                    1       1..4
Hand-off buffer                 2       8
Ranker                          3       ``RANKER_DEPTH``
Ways claimed per visit          1..2    1..4
=============================  ======  =======================================

Three ways and four tiles are the smallest table in which a miss must evict,
the victim is chosen among more than two counts and a visit can claim fewer
places than the set has valid ways. A buffer of 2 and a ranker of 3 are the
smallest sizes in which both limits of the free-place rule bind. With four
ways and five tiles the run without the liveness check was stopped at 280 s
with 4,890,000 states explored and the queue still growing.

3.2 Properties
--------------

A sequential reference applies each operation at its write, in issue order, to
its own copy of the set. A ghost count per tile holds the faults since the
tile was last handed over. A hit adds to it, a miss sets it, and an A0
eviction clears it. A hand-over must carry exactly the ghost count and clears
it. An A1 drop leaves it unchanged. The checks are listed below.

=======================================  =======================================
Check                                    Form
=======================================  =======================================
Forwarded view is the sequential table   error when an operation's L3 view
                                         differs from the reference before its
                                         write
Table equals the reference               invariant, and error after each write
Tile in one way only                     invariant, and assert on a hit
Every accepted fault accounted for       invariant on the ghost count, assert
                                         on each hand-over and on each staged
                                         way invalidated
No drop in A0                            assert in the victim choice
Hand-off buffer and ranker overflow      error on an entry beyond the depth
No stuck staged way, no deadlock         liveness: from every state a pass end
                                         with no staged way in the set can be
                                         reached
=======================================  =======================================

In A0 a record miss can evict a staged way, so records alone can satisfy the
liveness check. In A1 records never replace a staged way, so only visits can
clear one, and the A1 run is the one that tests the walker. A copy of the A1
model whose visits never invalidate a staged way with count 0 (run with two
ways and three tiles) violates it, as does a copy whose walker never starts
another pass.

3.3 Results
-----------

With the shared claim of section 3.4 both variants pass every check. The runs
of ``make -C model/murphi all`` are listed below.

======================  ===========  ===========  =======  ========================
Run                      States       Rules        Time     Status
======================  ===========  ===========  =======  ========================
``lane_a0`` (A0)         1,050,906    6,513,256    181 s    pass
``lane_a1`` (A1)         1,047,178    6,496,254    225 s    pass
``lane_split_claim``     59           289          0 s      overflow (section 3.5)
======================  ===========  ===========  =======  ========================

3.4 Decisions
-------------

* Claims of one edge are counted in order. The lead half claims from the free
  places, and the other half claims from what the lead left. The RTL walker
  does this with a lead that alternates every cycle. Counting only the visits
  already in flight (``SHARED_CLAIM`` false) lets two visits issued on one
  edge claim the same places, and section 6 of the specification must state
  the order.
* A pass ends when no claim is in flight and either the ranker and buffer
  hold ``RANKER_DEPTH`` entries or both halves have visited every set.

3.5 Counterexample
------------------

Claims of one edge counted separately. After the reset sweep the buffer and
ranker are empty. The lane visits the record set, which is empty, and
releases its claim of 2 three edges later. On the next edge the walker
requests for both halves with 2 free places. The other half claims 2 and this
lane's visit of the second set claims the same 2. Three edges later both
visits deliver on one edge, 2 entries from this lane and 1 from the other,
and 3 entries reach a buffer of 2. In the block the same case appears at the
ranker limit. With ``RANKER_DEPTH`` 32, 28 entries in the ranker and an empty
buffer, each lane claims 4 and 8 entries arrive for 4 places. The RTL counts
the places taken on the same edge, so it does not have this fault. Bench run:
``+test=handoff`` must fill the ranker to ``RANKER_DEPTH`` - 4 entries with
the buffer empty, let both lanes issue visits of full sets on one edge and
check that every staged way reaches the ranker and is reported once.

3.6 Left Out
------------

The model leaves out the half queue and its order, the limit of four records
in a row, the invalidate and reset sweeps with the configuration pause,
descriptor queue backpressure (the ranker pops whenever it may), the ranker
order and the contents of every set other than the record set. Records carry
multiplicity 1 and reach one set. The other lane's records are not modelled,
only its visits. The RTL precomputes count comparisons in L2 for the victim
choice, and the model compares the forwarded counts directly.
