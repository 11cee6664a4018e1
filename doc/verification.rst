..
   ==========================================================================
   verification.rst  Test plan of the pfu testbench
   ==========================================================================

=====================
pfu Verification Plan
=====================

1 Testbench
===========

The testbench ``tb/pfu_tb.sv`` (top ``pfu_tb``) drives the block only at its
ports and checks every flit that leaves it. It is written from the interface
specification and the Python reference model ``model/pfu_model.py``, and it
builds with ``verilator --binary --timing``. ``clk_core`` runs at the period
given by ``+period_ns`` (1.176 ns by default) and ``clk_hub`` at 1.0 ns, started
0.377 ns apart so that the two clocks drift through every phase.

The bench contains four parts:

* Sampler driver. Groups of up to four records are presented on the ports and
  held until the ports are ready, so records of one group are always accepted
  on the same edge.
* Hub model. It has a 16-entry buffer and returns each outbound credit a few
  hub cycles after the flit that used it. It sends a configuration packet only
  while it holds an inbound credit, and it advances ``RING_CONSUMER`` whenever
  half of the ring is in use.
* Scoreboard. For every tile it counts accepted faults and reported counts, and
  it marks a table set as lossy once more than four tiles have been hashed into it.
* Reference data. ``tb/pfu_tb_data.svh`` holds the three multipliers, their
  inverses modulo 2^50, hash vectors, the directed scenarios and their expected
  reports. It is regenerated with ``python3 model/pfu_model.py --write-tb-data``.

Tiles for a chosen half and set are made by multiplying the product wanted by
the inverse of the multiplier, so every directed tile lands exactly where the
test needs it, under any of the multipliers.

The multipliers used are listed below. The third one flips every even bit from
2 to 48 of the reset value, so every radix-4 Booth digit above the lowest
changes its one-times select against the reset value, and the three together
drive each select both ways.

==============  ===================  ================================================
Name            Value                Used in
==============  ===================  ================================================
Reset           0x278DDE6E5FD29      Every run after a core reset
Alternate       0x1B3C5A7E92D4B      ``config``, ``core_reset``
Third           0x32D88B3B0A87D      ``config``, ``core_reset``, ``hub_reset``
==============  ===================  ================================================

2 Checks in every run
=====================

The checks below are applied to every cycle and every flit of every run.

============================  ==============================================================
Item                          Rule checked
============================  ==============================================================
Sampler ready                 Equal on all four ports in every cycle
Sampler reset                 No transfer at an edge where ``rst_core_n`` is low
Hub reset                     ``hub_tx_valid`` and ``hub_rx_credit`` low while ``rst_hub_n`` is low
Outbound credits              Flits up to a hub edge never exceed credits returned before it
Inbound credits               Hub count never above 4, and exactly 4 in a row after a hub reset
Response                      In request order, tag, address, index, status, data, zero fields
Ring                          Index is the producer with wrap, phase is its wrap bit, never full
Timestamp                     Advances by exactly one per hub cycle, bounded by time since reset
Pass                          Ranks 0 upward, numbers rise by one, first pass after core reset is 0
Order                         Level and count never rise within a pass, equal priorities of one set in way order
Back to back                  No idle hub cycle inside a pass while credits and ring space are held
Hash                          Half and set of every descriptor match its tile under the multiplier of
                              the tile's last accepted fault
Multiplier change             No pass mixes multipliers, a tile faulted before the change may appear
                              once at its old place only until a pass of the new multiplier has been
                              sent, and a new place holds only faults since the change
Count                         Never zero, and a tile is never reported above its faults
Conservation                  At quiet, reported equals faulted for every tile of a set that held at most four
============================  ==============================================================

A run waits for quiet before it checks conservation: no descriptor for 1,600
hub cycles, which covers two walks of the idle table. The plusarg ``+trace``
prints every accepted record and every flit for debugging. After a sweep or a hub
reset only the faults that follow it are owed, and the counts before it are
bounded from above.

The bench records, for every tile, the multiplier in force at the edge where
each of its faults was accepted. The register write that changes the
multiplier is only accepted with ENABLE at 0, so that value is exact. A
descriptor sent within ten hub cycles of a core reset is checked against the
multipliers of the epoch before it.

3 Runs
======

Every run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL`` and the reason. A watchdog ends a run at 120 us of simulated
time. The runs are listed below.

==========================  ====================================================================
Run                         What it shows
==========================  ====================================================================
``workload``                All four ports valid with new tiles whose halves alternate and whose sets
                            spread evenly, walker active. Prints ``FIGURE records_per_kcycle``
                            (at least 800) over 6,000 core cycles and ``FIGURE descriptors_per_khcycle``
                            (at least 1,000) over the largest pass sent without a gap.
``random +seed=1``          Random tiles on all ports (``FIGURE random_records_per_kcycle``, no bound),
                            then pooled tiles with gaps, duplicates, held credits and register reads.
                            Conservation at the end.
``forwarding``              Back-to-back records to one set (hit, miss, evict, same tile) against the
                            model with the walker held. Then records into two busy sets of each half
                            in bursts while the walker visits them, exact conservation.
``restage``                 A tile is reported, faults again and is reported again with the new count,
                            also while its way is still staged. After two walks a staged way with
                            count 0 is invalid, so the next miss of its set takes way 0.
``config``                  Reset values, decode errors, read-only writes, ring size limits, bit 0 of
                            ``HASH_MULT``, refusals while enabled, reads during traffic. Four changes
                            through all three multipliers, each with disable and multiplier write
                            sent back to back while the ports stall behind a full half queue, so
                            records stand in the port registers and hash stages. Every record taken
                            before ready fell is reported only at its old place, no pass mixes
                            multipliers and faults after the change are reported exactly on all four
                            ports. Invalidate with records still waiting.
``handoff``                 Ranker a few places short of full with the buffer empty when both lanes
                            reach full sets (section 4). Every way of the table filled, ports idle, every
                            tile reported exactly once. Repeated with unequal counts while both lanes
                            visit.
``link``                    Full ring of 5 with wrap and phase, refused ring writes, consumer advance.
                            Held credits: the block sends exactly the credits it holds, and a
                            response waits for a credit. ``LINK_CREDITS`` matches the bench.
``core_reset``              Core reset in traffic with the third multiplier, ``STATUS`` bit 0 set by a
                            saturated tile and a full ranker behind held credits. Core accesses
                            answer RESET while the pin is low, an access and held records in the first
                            cycle after release, ready low for at least the 256-cycle sweep, then
                            ``HASH_MULT``, ``CTRL`` and ``STATUS`` read their reset values and nothing
                            stale is reported. One-cycle pulse after a multiplier change restores the
                            reset values.
``hub_reset``               Hub reset during a pass, with credits and packets driven while the pin is
                            low and a packet in the first cycle after release (all discarded). Hub
                            registers and credits after reset, lost descriptors reported again after
                            the tiles fault again, one-cycle pulse, reset in traffic. Last, a hub reset
                            while a ``HASH_MULT`` write waits for its sweep in the core. The reads that
                            follow return their own tags, in order, with the new multiplier, no
                            other response appears, and traffic under the new multiplier is reported
                            exactly.
``evict``                   Eviction order, ranker ties, count saturation below, at and above 4,095
                            with ``STATUS``, write-one-to-clear, invalidate with the walker held, then
                            the old tile misses and is reported with its new faults only.
``merge``                   Same-cycle duplicates with differing reserved bits, a merged pair that
                            evicts once where unmerged records would evict twice, and all four ports
                            into one half so that the ports stall.
==========================  ====================================================================

4 Ranker short of full
======================

Pass 0 after a core reset starts at set 0 of both halves when the reset sweep
ends, and ``ENABLE`` is written during the sweep so that the ports open at the
same time. ``handoff`` then writes single ways into both halves from set 128 up
and four full sets in each half behind them. The walker reaches set 128 long
after the records are in the table, so the ranker holds as many entries as
there are single ways, with the buffer empty, when both lanes reach the full
sets. Only the remaining places may be claimed, split between the lanes, and
every way must be reported exactly once with its count.

The rounds are listed below. The depth is taken from the largest pass of the
first round, which must lie between 24 and 48, and a core reset separates the
rounds.

=====  =================  ==========================================
Round  Single ways        Purpose
=====  =================  ==========================================
0      20                 Depth minus 4 for the smallest depth
1      depth minus 6      Both lanes issue, the second with a partial claim
2      depth minus 4      Only when the depth is not 24
=====  =================  ==========================================

5 Holding the walker
====================

The directed scenarios need a table that the walker does not touch. With
``RING_SIZE`` set to 16 and the consumer left in place, 160 filler tiles are
faulted. Once 16 descriptors fill the ring, the 64-entry descriptor queue fills
and the ranker cannot finish its pass, so no visit can issue. The scenario is
then replayed, and the consumer is advanced again to release the walker. Every
report of the scenario's sets is then compared with the model: tile, count,
half, set and way.

6 Choices where the specification gives a range
===============================================

The bench checks bounds wherever the specification leaves timing free, so
that any conforming design passes. These are the choices made.

* A credit returned by the hub may be used from the next edge on. An idle cycle
  inside a pass is excused when fewer than one credit was held six hub cycles
  earlier, or within eight hub cycles of a consumer update.
* A descriptor may leave up to ten hub cycles after ``rst_core_n`` falls, and is
  then checked against the faults of the old epoch.
* A core register access sent in the first cycle after ``rst_core_n`` rises may
  be answered RESET or OK with the reset value.
* After a hub reset the first pass may start at any rank and keeps or raises the
  pass number. Across a multiplier change a pass may use the old or the new
  multiplier, never both, and no old pass follows a new one.
* ``RING_SIZE`` is written only while the producer index is below the new size,
  because the specification does not say how an index beyond a reduced size
  wraps.
* The timestamp is checked for its step and for an upper bound since the pin
  rose, since the specification does not fix the cycle at which it starts.

7 Not checked
=============

The bench does not check the exact cycle of any transfer, the order of equal
priorities from different sets or lanes, which ways a visit leaves for a later
pass, the A1 victim rule and ``RECORD_DROPPED``, scan, or any figure that needs
the netlist. The specification sets no bound on how long a walk of the idle
table takes, so whether both lanes can issue a visit in the same cycle is not
checked. Only the quiet interval of 1,600 hub cycles limits it.

8 Mutants and known weaknesses
==============================

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic. On commit 9b48a40 the bench caught 27 of 30 (bar 26) and 19 of
20 (bar 14). The survivors are listed below with the reason each was left. The
reasons rest on reading the design, not on a proof.

=========================================================  =====================================================
Survivor                                                   Reason
=========================================================  =====================================================
One low partial-product bit of a hash stuck at 1           Changes product bits far below the set field, and a
(two such mutants)                                         carry into bits 49 to 41 needs the low 41 bits within
                                                           a few counts of overflow
``config_apply`` inverted in the HASH_MULT update          Records hashed early are written while the walker is
                                                           paused, and the sweep that follows erases them
``front_empty`` ignoring ``ready``                         A HASH_MULT or invalidate request is accepted only
                                                           with ENABLE at 0, so ``ready`` is already low
=========================================================  =====================================================

At a core period of 1.5 ns, which the specification does not use, merge
(directed scenario 0) and hub_reset (after a hub reset in traffic) fail on a
tile that is not reported within the quiet interval. With ``RANKER_DEPTH`` 32
both passed at that period. A walk of an idle table at depth 24 takes about
1,000 core cycles, which at 1.5 ns comes near the 1,600 hub cycles of the
quiet interval, but this explanation has not been confirmed by a trace.
