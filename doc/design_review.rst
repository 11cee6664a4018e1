==============================================
Zydeco-PFU page-fault unit: design review
==============================================

--------------------
1 Review of the plan
--------------------

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Each fault that could be shown is
listed below with its failing case, its severity, the fix that the specification
now carries and the run that covers it. Bench runs are the ``+test`` runs of
``tb/pfu_tb.sv``. "Model link" and "model lane" are the two Murphi models run by
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The forwarded write held a single way. A record that read the set one edge
       after a walker visit missed the staged marks on the other ways, wrote its way
       back with staged clear, and the tile was ranked a second time.
     - The write of the operation ahead is forwarded as a mask of every way written
       with the new entries, so the record sees all staged marks.
     - Bench run forwarding. Model lane.
   * - R2
     - serious
     - Only the invalidate sweep ever cleared a staged bit. In A1 every set would
       fill with staged ways and drop all later records. After a hub-only reset the
       lost descriptors' ways stayed staged and were never reported.
     - A visit that finds a staged way with count 0 writes it back invalid. The
       ranker is empty between passes, so such a way was reported earlier.
     - Bench runs restage and hub_reset. Model lane.
   * - R3
     - serious
     - HASH_MULT and invalidate waited for idle lanes, which the walker never
       leaves while disabled, so they were never accepted. A new multiplier also
       left tiles in their old sets with split counts.
     - The write pauses the walker, waits for the pipeline to empty, applies the
       multiplier and sweeps the table before it is answered. Writes while enabled
       are refused.
     - Bench run config. Model link.
   * - R4
     - serious
     - Two lanes could stage eight ways at once for a ranker that inserts one a
       cycle. Ways marked staged but never inserted were lost.
     - An eight-entry hand-off buffer before the ranker, and visits limited to the
       places still free after every claim in flight.
     - Bench run handoff.
   * - R5
     - serious
     - One descriptor per hub cycle can't be sustained, because the queue fills at
       most once per core cycle and passes alternate fill and drain.
     - A pass leaves only when it is wholly queued, then back to back. The plan
       states the rate within a pass and derives the long-run bound of about 380 per
       1,000 hub cycles.
     - Bench run workload (``descriptors_per_khcycle`` over a whole pass).
   * - R6
     - serious
     - A synchronous reset didn't reach registers behind a clock gate whose enable
       was low, so the ranker popped stale entries after a core reset.
     - Every clock gate's enable is ORed with its domain's synchronous reset.
     - Bench run core_reset. The four-state reset run and the netlist bench come
       with sign-off.
   * - R7
     - serious
     - Ports kept taking transfers for up to three edges after a reset pin fell, and
       a short hub reset pulse could be missed by the core.
     - The port handshake flops and reset synchronisers clear asynchronously at the
       pin, and the reset request is held until the other domain acknowledges it.
     - Bench runs core_reset and hub_reset. Model link.
   * - R8
     - serious
     - The kit's table model ORs a write into the old word, so eviction and
       invalidation failed in simulation. The kit's register-file model has the
       wrong ports.
     - Both wrappers use the project's own models, in which a write replaces the
       word, and the sign-off configuration names them.
     - Bench run evict.
   * - R9
     - serious
     - An outline sized at 54% from the synthesised area ends near 62% once scan,
       hold buffers, trees and repair are in.
     - The outline is fixed at RTL freeze from a trial run through scan, clock tree
       and repair, and utilization is measured over the core.
     - Utilization check on the placed database (``flow/check_floorplan``) and
       on the routed one (``make utilization-check``); frozen outline from run
       eco-01.
   * - R10
     - serious
     - A 35 um spare grid left cells at the closed ends of the macro channels more
       than 25 um from a spare.
     - One cluster at mid-height in each macro channel and a grid of at most 30 um
       elsewhere, with the distance measured for every cell.
     - Spare-coverage script on the placed database, later on the routed one.
   * - R11
     - minor
     - The south-row orientations, read in order, turned both macros of a pair away
       from their channel, and the CI check would have enforced it.
     - South pairs are R180 on the west and MX on the east, pins facing the channel.
     - Floorplan check in CI (``flow/check_floorplan``).
   * - R12
     - minor
     - With 12-bit ring indices and a ring of 4,096, a full ring looked empty.
     - The ring indices carry a wrap bit.
     - Bench run link.
   * - R13
     - minor
     - A walker held to a fixed slot wasted the slot of an empty queue, and random
       halves reached only about 755 records per 1,000 cycles.
     - The walker takes any slot no record needs and is guaranteed one in five.
     - Bench run random (rate reported), bench run workload.

-----------------------
2 Second review
-----------------------

A second reading of the plan against the requirements found the cases below. Each
held for the plan, and each fix is now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - With 40 free places, four visits in two lanes claimed 16 ways. Eight reached
       the buffer on one edge and eight on the next, about seven were lost, and their
       ways were later invalidated as if reported.
     - A visit is limited to the smaller of the buffer's free entries and the
       ranker's free entries less the buffer's occupancy, both less every claim in
       flight.
     - Bench run handoff (ranker full while both lanes visit).
   * - S2
     - serious
     - A peer reset cleared the surviving domain's synchroniser asynchronously, so
       the ranker's pop stopped inside the setup window of its flops and corrupted,
       duplicated or lost an entry. A core reset could do the same to the hub's
       credit count.
     - The peer reset's assertion and release both pass through two flops in the
       surviving domain, and each domain stays in reset until the other
       acknowledges.
     - Bench runs hub_reset and core_reset. Model link.
   * - S3
     - serious
     - A tile reported and then lost in a hub reset faulted again before its next
       visit. The hit kept staged set, the visit invalidated the way, and the new
       faults were never reported.
     - Staging writes the count back as 0. A visit hands a staged way over again if
       its count is non-zero and invalidates it only if the count is still 0.
     - Bench runs restage and hub_reset. Model lane.
   * - S4
     - serious
     - The plan gave no initial credit counts after a hub-only reset, so the two link
       ends could disagree and either overrun a buffer or hang the channel.
     - Both counts are specified. The hub's link end is reset with ``rst_hub_n``,
       and flits and credits in flight are discarded.
     - Bench run hub_reset (credits after reset). Model link.
   * - S5
     - serious
     - A HASH_MULT write waited only for the lanes. Records already hashed with the
       old multiplier entered swept sets, and a tile could be reported twice with
       split counts. An invalidate had the same gap.
     - Before the multiplier or invalidate is applied, the port registers, hash
       stages and both half queues must be empty as well as the lanes.
     - Bench run config.
   * - S6
     - serious
     - The A1 victim change adds gates and a write-enable block on the L3 path,
       which has about 80 ps of estimated margin and nothing reserved. Spares up to
       25 um away add wire both ways, so A1 could miss 850 MHz with no cell allowed
       to move.
     - Fixed. The victim choice reaches only the chip enables of the table
       macros, through the write mask, because a record's write data and the
       write enable do not depend on which way is written. A0 reserves 200 ps
       of setup slack at SS on the paths from the lanes' order and staged
       registers to the chip enables, and on each lane's drop budget to the
       sticky flop, and places spare clusters beside each lane's chip-enable
       logic and beside STATUS. The routed A0 design (run eco-04) has
       +203.5 ps on the victim choice and +521.3 and +598.7 ps of drop budget.
       The A1 change routed on it as a metal-only ECO (run a1-eco-02) keeps
       +145.0 and +166.1 ps on the victim paths and the whole design's slack
       of A0, and its sign-off run passed.
       In release 1.1 the ECO stage keeps the reserve by faster thresholds
       on the victim-choice paths: run eco-05 has +257.6 ps on the victim
       choice and +576.8 and +518.5 ps of drop budget, and A1 on it (run
       a1-eco-04) +254.7 and +184.7 ps on the victim paths.
     - ``make victim-paths`` on the routed A0 design (runs eco-04 and eco-05),
       which fails below the reserve, and the routed A1 ECO with its sign-off
       runs (a1-eco-02, a1-sign-01; a1-eco-04, a1-sign-03).

-----------------------------
3 Faults found in later work
-----------------------------

The cases below came from the Murphi models, the bench and the writing of the
interface specification after the two reviews. Each changed the specification or
the design, and the same table form is kept.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - Two visits issued on one edge, one in each lane, were each limited by the
       places free before that edge, so both could claim the same places and the
       buffer overflowed.
     - Claims on one edge are counted in order: the lead half first, the other half
       from what is left.
     - Model lane (the variant that counts them apart fails as expected). Bench run
       handoff (ranker a few places short of full, both lanes on full sets).
   * - L2
     - serious
     - A HASH_MULT write that waited for a drain in progress could wait behind a
       full ring for a RING_CONSUMER write queued after it on the inbound channel,
       which never came.
     - The request closes the filling pass and lets it drain during the sweep. It
       never waits for ring space or credits.
     - Bench run config.
   * - L3
     - serious
     - After a hub reset the hub granted credits at once, while the block's hub
       domain was still held in reset by the handshake and ignored them, so the
       credits were lost and the link could hang.
     - The hub grants its credits only after the block's first inbound credit.
     - Model link. Bench run hub_reset.
   * - L4
     - serious
     - The walker's lead half toggled every cycle and a visit held its claim for four
       cycles, so with four places or fewer one half led every time and the other
       was not visited for a whole walk. A pass then took longer than a fault could
       wait to be reported.
     - The lead passes on only when the lead half has issued.
     - Bench runs merge and handoff.
   * - L5
     - serious
     - After a hub reset alone, RING_SIZE returned to 4,096 and descriptors were
       sent as soon as the hub granted credits, before the driver could write its
       size. A driver ring of 20 entries took descriptors at index 20 and above, and
       a RING_SIZE write sent just after the link came up was REFUSED behind a
       descriptor, so the overrun went on.
     - After a hub reset descriptors are held until a RING_SIZE write has been
       accepted. The write is a step of every bring-up.
     - Bench run ring_hub_reset; model link (the copy ``link_ring_free`` must
       fail).
   * - L6
     - serious
     - A RING_SIZE write below the producer index was accepted while the ring was
       empty. The next descriptor went beyond the new size, the producer then
       wrapped away from the consumer's wrap bit, and the ring never counted as full
       again.
     - An accepted RING_SIZE write sets both ring indices to 0 with wrap bit 0, and
       no descriptor is sent in the cycle in which the write is taken.
     - Bench run ring_resize.

-----------------------------------
4 Review of the 950 MHz grade
-----------------------------------

The plan for a 950 MHz core grade (one A0 layout closed at 1,052 ps that also
serves the 850 MHz part, A1 on it again, four sign-off configurations) was
reviewed once from the requirements, the plan as built in release 1.1 and the
limits of the new grade. The review recomputed the sampler port budgets at
1,052 ps, the shift-mode binding of both clocks at 10 ns, and the point that a
layout closed at 1,052 ps meets every check at 1,176 ps, and found them sound.
Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A1 taps each lane's ``update_record``, which also drives the table write
       data. A direct tap cost 30 ps at ``wd_in`` and a BUFx2 tap 12.4 ps. A
       reserve on the victim choice and the drop budgets alone left the write
       data without one, so at 950 MHz A1 would miss setup there with no way to
       resize.
     - A0 keeps a reserve on every path through a net that A1 taps. The nets are
       read from the A1 ECO's own table, and ``make victim-paths``, the ECO
       stage's reserve step and the threshold recovery's kept set share that
       path set (plan, section 11).
     - ``make victim-paths`` at 1,052 ps with the bad case
       ``victim_write_data_slowed``; the A1 timing stage at 1,052 ps; the
       ``pfu-a1-950`` sign-off.
   * - G2
     - serious
     - A pipeline change landing in the RTL ahead of the plan, the interface and
       the model would move when a HASH_MULT write takes effect, which the
       config_apply proof times by one cycle, and the invalidate drain and the
       common ready with it.
     - Any change to the record pipeline is made in the plan, the interface and
       the reference model and reviewed before the RTL. The timing of the
       release 1.1 layout at 1,052 ps showed every path class closing by
       threshold in the layout, so the pipeline and the RTL are those of
       release 1.1 and the seventh edge stays in reserve (plan, section 8.4).
     - Record timing-950-01; the locked bench at 1,176 and 1,052 ps; the
       config_apply proof, unchanged with the RTL.
   * - G3
     - minor
     - A single reserve of 200 ps falls to about 134 ps at 1,052 ps, while A1
       cost 329 ps on the lane 1 drop path, so one figure can't serve every
       class.
     - Reserves by class, each A1's measured cost on it plus 25 ps: victim
       choice 135 ps, lane taps 65 ps, STATUS read taps 110 ps, configuration
       taps 45 ps and drop budgets 355 ps (plan, section 11).
     - As G1.
   * - G4
     - minor
     - A power goal of 9.16 mW, 8.2 mW scaled whole by the clock, is looser than
       the 850 MHz goal on the same layout, because about 0.7 mW runs on the hub
       clock.
     - The goal is 9.08 mW: the core-clock share scaled by 950/850 and the hub
       share kept.
     - The ``pfu-950`` and ``pfu-a1-950`` sign-off runs.
   * - G5
     - minor
     - The loss of setup slack from +15.4 to +6.5 ps in release 1.1 was put on the
       threshold recovery alone, but it spans the whole power flow.
     - Each step's saving and cost is taken from that step's own log line (the
       ECO stage prints one after each step).
     - The step table of record timing-950-02.

-----------------------------------
5 Review of the compact outline
-----------------------------------

The plan for the compact outline (a die of at most 23,500 um2 at 1.5:1 with the
same RTL, macros, clocks, grades and revisions, release 1.2 kept buildable) was
reviewed once from the requirements, the plan, the new limits and the released
floorplan, flow scripts and records. The review found no failing case for the pin
pitch on the shorter edges, the IR drop, the trees, the spares, the SLVT share, the
power goals or the A1 reserves. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - Release 1.2's 14,684 um2 fills 64.3% of the compact core, while the
       floorplan and utilization checks hold 54%, so every compact run would
       fail them. At 54% the die would be about 28,200 um2.
     - The compact outline replaces the outline target by its die goal (at most
       23,500 um2 at 1.5:1) and a bar of its own, at most 66% with spares. The
       first outline keeps 54%. Each outline's checks read its own bar.
     - ``make check-floorplan`` and ``make utilization-check`` with
       ``OUTLINE=compact``, each with the bad cases ``floorplan_over_bar`` and
       ``utilization_over_bar`` at the outline's own bar; the ``pfu-c`` die
       goal.
   * - C2
     - serious
     - A trial judged at global route on timing at 1,052 ps can't pass, since
       stages up to routing run at 1,176 ps and release 1.2 itself stood at
       -121.8 ps at 1,052 ps before its ECO stage.
     - The trial is judged at global route on overflow and on timing at
       1,176 ps, then taken through the ECO stage and judged on extracted
       timing at 1,052 ps against release 1.2 before the outline is fixed.
     - Record compact-01 (trial) with both tables; the compact ECO stage's
       step lines.
   * - C3
     - serious
     - The floorplan script requires the table rows to fit in 50.5% of the core
       width and holds the frozen outline, so it stops below a 198 um die.
       Scaled bands leave the ranker 8 to 10 um beside the queue macros, against
       18 um released. Edited shared scripts rebuild the released stages,
       which stay unchanged only if the rebuild is exact.
     - The outline, west band, queue position and strap pitch are parameters
       of each outline with the released values as defaults. Least band widths
       from each band's placed area replace the least-width rule. The
       released outline is rebuilt at head and its final DEFs are compared
       with release 1.2's.
     - The first outline rebuilt at head (floorplan and grid checkpoints equal
       byte for byte, final DEFs against release 1.2's); ``make
       check-floorplan OUTLINE=compact``.
   * - C4
     - minor
     - CI took 1,449 s in release 1.2, above its 20-minute aim, and the compact
       outline adds a floorplan, placement, checks and two early runs.
     - Synthesis and the A1 early run on the synthesised netlist are shared by
       both outlines, and the compact steps are timed.
     - The CI run of release 1.3 with its time.
   * - C5
     - minor
     - The committed pin lists hold positions, so on shorter edges every
       position moves and equality of the lists can't show that release 1.0's
       order was kept.
     - The compact outline has its own committed pin lists. A check compares
       every list's order along each edge, direction, layer, pin shape and
       pitch with release 1.0's.
     - ``make pin-order-check`` and its bad cases ``pins_order_swapped`` and
       ``pins_pitch_closed``.
   * - C6
     - minor
     - The centre band was given as 49 to 39 um, but the released band is
       53.9 um, so the lanes' band loses 27%, not a fifth.
     - Figure corrected. The lanes' density is taken from the trial.
     - The trial's density by region (record compact-01).

The review found no failing case for the IR drop or the A1 spares, but the compact
builds did. Run compact-02 dropped 3.05% on VDD at 950 MHz, at the lower queue
macro, against the 3% limit; with the queue macros' own M5 straps at 2.7 um,
compact-03 dropped 1.78%. On compact-03, A1 missed 1,052 ps by 58.3 ps on lane 0's
victim choice, whose spares lay in the other pin channel from the logic that A1
taps; compact-05 places them beside that logic. The causes and fixes are in the
plan, section 7.7, and the runs in the record of the compact outline's grid.
