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
0.377 ns apart so that the two clocks drift through every phase. Sign-off runs
every bench run at each grade's core period: 1.176 ns for ``pfu`` and ``pfu-a1``,
1.052 ns for ``pfu-950`` and ``pfu-a1-950``. Its design check takes at most twelve
runs from the design description, so ``ring_hub_reset`` and ``ring_resize`` are a
second bench of the same top in the sign-off configurations. Sign-off runs that
bench in its coverage and mutant checks, not in its bench check, and a release run
leaves it out. ``make bench`` runs all fourteen.

The bench contains four parts:

* Sampler driver. Groups of up to four records are presented on the ports and
  held until the ports are ready, so records of one group are always accepted
  on the same edge.
* Hub model. It has a 16-entry buffer and returns each outbound credit a few
  hub cycles after the flit that used it. It sends a configuration packet only
  while it holds an inbound credit, and it advances ``RING_CONSUMER`` whenever
  half of the ring is in use. As the driver, it writes ``RING_SIZE`` after the
  four inbound credits of every hub reset, before ENABLE at power-up, and it
  keeps the size of its own ring across a hub reset.
* Scoreboard. For every tile it counts accepted faults and reported counts, and
  it marks a table set as lossy once more than four tiles have been hashed into it.
* Reference data. ``tb/pfu_tb_data.svh`` holds the first three multipliers,
  their inverses modulo 2^50, hash vectors, the directed scenarios and their
  expected reports. It is regenerated with
  ``python3 model/pfu_model.py --write-tb-data``. The bench computes the inverses
  of the other two multipliers itself, by Newton steps modulo 2^50.

Tiles for a chosen half and set are made by multiplying the product wanted by
the inverse of the multiplier, so every directed tile lands exactly where the
test needs it, under any of the multipliers.

The multipliers used are listed below. The third one flips every even bit from
2 to 48 of the reset value, so every radix-4 Booth digit above the lowest
changes its one-times select against the reset value. The first three leave the
two-times select of 8 digits and the negation of 12 digits at one value. In the
last two every digit above the lowest selects two times, negated on the odd
digits in one and on the even digits in the other. The five together drive
every select that an odd multiplier can reach both ways.

==============  ===================  ================================================
Name            Value                Used in
==============  ===================  ================================================
Reset           0x278DDE6E5FD29      Every run after a core reset
Alternate       0x1B3C5A7E92D4B      ``config``, ``core_reset``, ``hash``
Third           0x32D88B3B0A87D      ``config``, ``core_reset``, ``hub_reset``, ``hash``
Two odd         0x1999999999999      ``hash``
Two even        0x2666666666667      ``hash``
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
Ring                          Index is the producer with wrap, phase is its wrap bit, never full,
                              never at or above the driver's ring size, and no descriptor after a
                              hub reset before a RING_SIZE write is answered OK. An accepted write
                              restarts the bench's indices at 0 and finds every descriptor read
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

A run waits for quiet before it checks conservation: no descriptor for 4,304
core cycles and the 32 hub cycles after them. The plusarg ``+trace`` prints
every accepted record and every flit for debugging. After a sweep or a hub
reset only the faults that follow it are owed, and the counts before it are
bounded from above.

A pass ends only when the ranker is full or both cursors have visited all 256
sets (interface specification, section 5.1). With the ranker within four places
of full, a visit claims every free place, so one visit is in flight at a time.
A visit holds its claim for four core cycles, from issue through the read, the
write-back two edges later and the hand-off. A tile written just behind a
cursor is reported only by the pass after the next, so quiet must cover two of
these slowest passes. The interval is counted in cycles of each clock, so it
holds at every core period from 1.176 ns up. It is derived below.

====================  ===========  ==================================================
Item                  Cycles       Derivation
====================  ===========  ==================================================
Visit                 4 core       Claim held from issue to hand-off
Walk                  2,048 core   256 sets of both halves, one visit in flight
Ranker                104 core     Fill and pop of 48 entries, 8 for the pass close
Pass                  2,152 core   Walk and ranker
Quiet                 4,304 core   Two passes
Link                  32 hub       Pointer crossing and start of the ring writer
====================  ===========  ==================================================

The bench records, for every tile, the multiplier in force at the edge where
each of its faults was accepted. The register write that changes the
multiplier is only accepted with ENABLE at 0, so that value is exact. A
descriptor sent within ten hub cycles of a core reset is checked against the
multipliers of the epoch before it.

3 Runs
======

Every run is selected by ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL`` and the reason. A watchdog ends a run after 100,000 core cycles
(117.6 us at 1.176 ns). The runs are listed below.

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
                            visit. Last, half 1 walked while lane 0 is full of records, within a
                            bound (section 4).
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
``ring_hub_reset``          Twelve hub resets of 27 hub cycles with the core running and each port
                            offering a new random tile in three core cycles of five. The driver's ring
                            of 8 to 23 entries is written 0 to 300 hub cycles after the fourth inbound
                            credit. No descriptor leaves before the write is taken, at least a third of
                            the trials have descriptors waiting for it, and the accounts balance.
``ring_resize``             About 840 descriptors sent and consumed, ENABLE cleared and the queue
                            drained, then ``RING_SIZE`` 50. The next 50 descriptors take indices 0 to
                            49 and the ring then stays full with nothing consumed. Released, every tile
                            is reported once. Last, credits one to six hub cycles apart around the
                            write's execute cycle, with both a refused and a taken write.
``evict``                   Eviction order, ranker ties, count saturation below, at and above 4,095
                            with ``STATUS``, write-one-to-clear, invalidate with the walker held, then
                            the old tile misses and is reported with its new faults only.
``merge``                   Same-cycle duplicates with differing reserved bits, a merged pair that
                            evicts once where unmerged records would evict twice, and all four ports
                            into one half so that the ports stall.
``hash``                    Under each of the five multipliers, 32 tiles on all four ports whose
                            products lie one to four counts below a carry into the set field or zero
                            to three counts above a borrow from it. A partial-product bit that is wrong
                            for one of these products changes it by a power of two below 2^41, which
                            moves the record to another set, and the location check of every
                            descriptor reports it. Every tile is reported once.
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

The last step starts a new epoch in the same way. Half 1 takes one single way
in each of D sets from set 128 up, where D is the depth, and then every record
goes to four tiles of set 240 of half 0, which pass 0 does not reach in time.
Lane 0 then gives its walker one slot in five (block plan, sections 3.3 and
9.2). Half 1 has no record waiting, so its walker takes every slot that the
free places allow, and pass 0 closes when the single ways fill the ranker.
Its first descriptor must leave within the bound derived below, counted in
core cycles from the edge at which ready rises. The bound rests on the claim
hold of section 2 and on the lane schedule of the block plan, since the
specification gives no walk time of its own.

====================  ========================  ==================================================
Item                  Cycles                    Derivation
====================  ========================  ==================================================
Pipeline              6 core                    Port register to write-back
Records of half 1     2D core                   One lane operation per two core cycles
Visits of half 1      (128 + D - 4) x 4 core    One claim hold each while more than four places
                                                are free, since a claim of half 0 takes at most
                                                four
Last four places      4 x 10 core               The lead half claims first, and lane 0 gives its
                                                walker one operation in five, two cycles each
Pass close and pop    D + 8 core                As for the ranker in section 2
Link                  32 hub                    As in section 2
====================  ========================  ==================================================

With D = 24 the bound is 746 core cycles at a core period of 1.176 ns, of which
the link takes 28. The results are listed below, with the walker mutant of
section 8 applied by hand to a copy of the RTL.

===========  =============  ==========  ==========================
Core period  Bound          Design      ``want_next`` stuck at 0
===========  =============  ==========  ==========================
1.176 ns     746            659         1,536 (fails)
1.5 ns       740            659         1,536 (fails)
2.0 ns       734            658         1,535 (fails)
===========  =============  ==========  ==========================

The step adds 6,262 core cycles to ``handoff``, which now takes 46,173.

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
* The timestamp is checked for its step and for an upper bound since the pin
  rose, since the specification does not fix the cycle at which it starts.

7 Not checked
=============

The bench does not check the exact cycle of any transfer, the order of equal
priorities from different sets or lanes, which ways a visit leaves for a later
pass, scan, or any figure that needs the netlist. The A1 rules are checked only
by the A1 runs of section 10, on the patched RTL. Whether both lanes issue a
visit in the same cycle is not checked. The specification sets no bound on how
long a walk of the idle table takes, and a walk slower than one visit every four
core cycles would fail the wait for quiet. Only the pace of one half beside a
lane full of records is bounded (section 4).

8 Mutants and known weaknesses
==============================

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic, the same 50 in every run below. The results of
``signoff run signoff/pfu.toml --only bench,mutants`` on the unchanged RTL,
before and after the ``hash`` run and the quiet interval of section 2, and
with the last ``handoff`` step of section 4 added, are listed below.

==============  ==========  ==========  ==========  =========
Draw            Before      After       Last step   Required
==============  ==========  ==========  ==========  =========
All modules     26 of 30    28 of 30    29 of 30    26
Control logic   19 of 20    19 of 20    19 of 20    14
==============  ==========  ==========  ==========  =========

Three other mutants of the first draw were proved equivalent by the check
itself. The ``hash`` run catches the two hash mutants that survived before
(row 2 bit 2 of hash unit 0 stuck at 1, and tile bit 3 inverted in the
two-times term of row 12). Both need a digit that the first three multipliers
never form, a non-negative digit 1 or a two-times digit 12. The survivors are
listed below with what was found for each.

=======================================  =================================================================
Survivor                                 Finding
=======================================  =================================================================
``front_empty`` ignoring ``ready``       Equivalent. The walker reads ``front_empty`` only in its HOLD
                                         state, and there ``ready`` is 0. This was proved by k-induction
                                         (SymbiYosys, depth 4) on the walker, the core registers, the
                                         port acceptance flop and the ingress ``ready`` flop, with every
                                         other signal free, using two lemmas. HOLD implies a pending
                                         request, and a pending request or a sweep holds the acceptance
                                         flop at 0. With the pause removed from the acceptance flop and
                                         the lemmas dropped, PDR finds a counterexample at step 259,
                                         after the reset sweep. ``make proof`` repeats both runs and
                                         fails unless the proof passes and the run without the pause
                                         fails.
``want_next`` stuck at 0                 Caught by ``handoff`` (section 4). Only the lead half requests
                                         a visit, so the halves never issue on one edge and a half whose
                                         lane is free waits for each visit of the other half. On an idle
                                         table this changes only the order and length of a walk, which
                                         the specification leaves free. With one tile faulting
                                         throughout, passes took 906 to 1,012 core cycles in the design
                                         and 908 to 1,033 with the mutant. With lane 0 full of records,
                                         pass 0 of the last ``handoff`` step left 1,536 core cycles
                                         after ready against a bound of 746, and 659 in the design.
``config_apply`` inverted in the         Equivalent at the specified clocks. The new multiplier reaches
HASH_MULT update                         the hash three core cycles after the write is taken, instead of
                                         after the front has drained. The hub crossing answers the
                                         disable that must precede the write in the next core cycle and
                                         brings the write 9 core cycles after that answer at the
                                         earliest, so the new multiplier is used from 13 cycles after the
                                         disable. The ports take their last records 2 cycles after the
                                         disable, and such a record leaves its port register by cycle 12.
                                         This was proved by k-induction (SymbiYosys, depth 12) on the
                                         ingress, the half queues, both lanes, the walker and the core
                                         registers, with the mutant's registers beside the design's and
                                         hash data, visit hand-over, saturation and merges left free.
                                         Lemmas tie the walker, the access protocol and the time a record
                                         spends in a port register together. The 9-cycle round trip holds
                                         while five core periods are shorter than six hub periods. It is
                                         derived from the crossing, not proved. At 1.5 ns the write can
                                         be taken 9 cycles after the disable, and BMC finds a record
                                         hashed with the new multiplier at step 274, after the reset
                                         sweep. ``make proof-config-apply`` runs both in about 3 minutes
                                         and fails unless the proof passes and the 1.5 ns run fails.
=======================================  =================================================================

The disable-to-write round trip shortens at slower core clocks. It was 9, 8,
7 and 6 core cycles at core periods of 1.5, 2, 3 and 5 ns, so below the
specified core clock the ``config_apply`` mutant is observable (the 1.5 ns
trace above). A bench run that catches it would need a core period of 1.5 ns
or more, the CTRL disable and the HASH_MULT write sent back to back, queue 0
full at the disable and a tile at a count of 4,094 or more caught in a port
register. No such run was written, since the specification's clocks rule it
out.

The draw holds seven mutants of the configuration unit and the ring writer,
all caught. Four mutants of the ring set-up logic were also made by hand and
run against every run. The results are listed below.

==================================================  ==========================================
Mutant                                              Caught by
==================================================  ==========================================
Descriptors not held in a RING_SIZE execute cycle   ``ring_resize`` (credit gaps), which alone
                                                    crossed that cycle
``ring_open`` stuck at 1                            ``ring_hub_reset``
Consumer index kept by an accepted RING_SIZE write  ``ring_resize``
Producer index kept by an accepted RING_SIZE write  ``ring_resize``
==================================================  ==========================================

9 Core period of 1.5 ns
=======================

At a core period of 1.5 ns, which the specification does not use, merge
(directed scenario 0) and hub_reset (after the hub reset in traffic) failed
with the earlier quiet interval of 1,600 hub cycles. A trace of the walker
showed that the bench, not the design, was at fault. In merge, pass 6 starts at
set 136 of both halves when the walker is released. It takes the 16 filler
ways left and the scenario's ways of sets 18, 25 and 49, and after the visit
of set 49 hands over tile 23e0e5fc9ef19 with count 5 the ranker holds 22
entries. Every later visit then claims both free places, so the pass walks
the rest of the table one visit every four core cycles and closes only when
both cursors have gone round. Its first descriptor left 1,847 ns (1,231 core
cycles) after the one before. At 1.176 ns the same gap is 1,442 ns, which is
why the run passed there. In hub_reset, tile 409958a43e67 was handed over with
22 entries already in the ranker and waited the same way. The specification
ends a pass only on a full ranker or a full walk, so the design is right.

The quiet interval is now sized from the slowest pass (section 2). The results
are listed below.

=============  ===========  ===========  ===========  ===========
Run            1.176 ns     1.176 ns     1.5 ns       1.5 ns
               before       after        before       after
=============  ===========  ===========  ===========  ===========
merge          PASS         PASS         FAIL         PASS
hub_reset      PASS         PASS         FAIL         PASS
others (9)     PASS         PASS         PASS         PASS
hash           none         PASS         none         PASS
=============  ===========  ===========  ===========  ===========

Every run also passes at 2.0 ns. The longest run, config, takes 62,503 core
cycles. The twelve runs together take 6.0 s in the sign-off bench check,
against 5.2 s for the eleven runs before.

10 Revision A1
==============

The A1 RTL and bench changes are patches in ``eco/a1`` that make applies to
copies under ``build/a1``. ``make a1-rtl`` lints the patched RTL, and
``make a1-bench`` builds the patched bench with ``PFU_A1`` defined on the
patched RTL and runs the four A1 runs below and the fourteen A0 runs. Without
the define the patched bench is the A0 bench. The A1 runs are listed below.

==========================  ====================================================================
Run                         What it shows
==========================  ====================================================================
``a1_skip``                 With the walker held, sets whose staged ways have the lowest counts
                            take misses. Each miss replaces the lowest-count unstaged way (lower
                            way on a tie), a second miss on the next edge replaces the entry
                            the first wrote, staged tiles are reported in full and STATUS
                            reads 0.
``a1_drop``                 A set of four staged ways in each half drops single and merged
                            records, which are never reported. RECORD_DROPPED reads 1, stays
                            set, ignores a written 0 and a 1 in bit 0, and clears only by a 1
                            in bit 1. Drops after a clear set it again, and each STATUS bit
                            clears by its own 1.
``a1_forward``              With the walker running, a record of one set follows every visit
                            of it. The ways reported in consecutive passes never overlap,
                            and RECORD_DROPPED matches whether a pass staged all four ways
                            while records were still arriving.
``a1_drop_clear``           A set of four staged ways in each half, the walker held. Each trial
                            drops one record and writes 2 to STATUS, with the record sent from
                            4 core cycles before the write to 11 after it. RECORD_DROPPED must
                            read 0 only when the drop came before the clear, and the sweeps
                            repeat until four trials have put both in one cycle.
==========================  ====================================================================

The rule that a drop wins over a clear in the same cycle can't be checked at
the ports alone. The latency from a port to the drop and that from a packet to
the core registers are both free, so a design in which the clear wins looks at
the ports like a correct design whose drop comes one cycle earlier.
``a1_drop_clear`` therefore takes the core cycle of the drop and of the clear
from a probe that the bench binds into ``pfu_core_regs``. The probe only sorts
the trials, and the bit itself is read through the hub. A flat netlist has no
such module, so the run fails there with the probe reported missing, and
``make a1-eco-bench`` leaves it out. Over the 80 trials at 1.176 ns the drop
came before the clear in 29, in its cycle in 5 and after it in 46. The run
takes 15,385 core cycles.

In every A1 run a record that is known to be dropped must never be reported.
``core_reset`` accepts STATUS of 1 or 3 in A1, since its traffic may cause a
drop. On the A0 RTL all four A1 runs fail (a staged tile reported 88 of 175
times, STATUS read 0 where 2 was expected, the same ways reported in two
passes, and no drop reaching the core registers), and all sixteen runs pass on
the patched RTL at core periods of 1.176, 1.5 and 2.0 ns with seeds 1 to 5.

Four scratch mutants of the patched RTL were tried by hand. Victim choice from
staged bits before the forwarding fix-up was caught by ``a1_forward``, a drop
flag also set by hits by ``a1_drop`` and ``a1_skip``, and a tie between
unstaged ways given to the higher way by ``a1_skip``. A clear that wins over a
drop in the same cycle passes the other three A1 runs and fails
``a1_drop_clear`` at the first trial that puts both in one cycle. It is kept as
a patch on the A1 RTL in ``tests/cases/a1_clear_wins``, and
``make test-a1-bench`` fails unless ``a1_drop_clear`` passes on the A1 RTL and
fails on that case with the message the case names. It builds the bench twice
and took about four minutes. On the trial A1 netlist
that ``make a1-eco-bench`` had built, the patched bench compiles without the
probe, ``a1_drop_clear`` fails with the probe reported missing and ``a1_drop``
passes.

