# Zydeco-PFU

Zydeco-PFU is the page-fault unit of one memory partition of a discrete GPU. It
takes tiled-resource faults from four texture samplers, counts repeats in a
2,048-entry fault table held in eight 256x64 SRAMs, ranks the most urgent faults
(coarsest mip level first, then highest count) and writes them as 128-bit
descriptors to the driver's ring over a credit-based hub link. It is one flat
block, `pfu`, in ASAP7 with ten SRAM macros. One layout serves two core clock
grades, 850 MHz and 950 MHz, with the hub clock at 1.0 GHz in both.

![Final A0 of the first outline, run eco-08](runs/eco-08-layout.png)

![Final A0 of the compact outline, run compact-05](runs/compact-05-layout.png)

The pictures are the filled and routed A0 designs of the two outlines: the first
outline of run eco-08 (release 1.2's database eco-07 rebuilt at head with final DEFs
equal to it, 209.142 x 140.130 um) and the compact outline of run compact-05
(187.488 x 125.010 um, flow of this commit). Each shows the eight table macros in
two rows with their pins facing the channels, the two queue macros in the east, the
spare clusters in red and the M8/M9 power mesh.

## Status

Release 1.2 (commit c1bbad2) is the latest release. The work since adds a compact
outline for a smaller slot, a die of 187.488 x 125.010 um (23,438 um2, at most
23,500 um2 by its limits), built from the same RTL and synthesis, and keeps release
1.2 buildable at head: the first outline's A0 and A1 rebuilt from the edited scripts
at 8 threads with final DEFs equal to release 1.2's (A0 8085918b..., A1
551db2c1..., `make release-defs`), with all four configurations SIGNOFF PASS at
head. The compact outline is not released: its A0 closed at both grades on one
build (compact-03) whose A1 missed 1,052 ps, and the build that moved A1's lane
spares (compact-05) meets A1 at 1,052 ps but misses the insertion limit, one A1
reserve and one pin's slew by a little (section "Compact outline" below).

Release 1.2 is commit c1bbad2. It adds the 950 MHz grade on the layout of
release 1.1, with the build inputs of commit 8280701. Its figures come from the
runs named in each table below, on the databases of the ECO stage eco-07 and the
A1 ECO a1-eco-06. `make signoff` from a clean clone rebuilt A0 and A1 with final layouts
identical to those and passed every part (run signoff-15, `runs/release-1.2.rst`),
and `signoff run --release` gives SIGNOFF PASS on all four configurations, none
open:

| Configuration | Grade | Release run | Verdict | Standard-cell power |
| --- | --- | --- | --- | --- |
| `pfu` | 850 MHz | release-pfu-1.2 | SIGNOFF PASS, 30 passed | 7.48 mW (goal at most 8.2) |
| `pfu-950` | 950 MHz | release-pfu-950 | SIGNOFF PASS, 30 passed | 8.30 mW (goal at most 9.08) |
| `pfu-a1` | 850 MHz | release-pfu-a1-1.2 | SIGNOFF PASS, 31 passed | 7.09 mW (goal at most 8.2) |
| `pfu-a1-950` | 950 MHz | release-pfu-a1-950 | SIGNOFF PASS, 31 passed | 7.87 mW (goal at most 9.08) |

The clean clone of signoff-15 lay beside the lock, so the command's lock check
ran in it and passed. It was made of commit 2e73c54, and its first `make signoff`
stopped at the A1 synthesis, which lacked the period variable; after the fix
(8280701) the same clone ran `make signoff` again, which found every A0 and A1
stage's inputs unchanged by content and kept those databases.

Release 1.1 is commit 8938929, and its build inputs are those of commit 4617149.
`make signoff` in a clean clone of commit 4617149 rebuilds it (run signoff-14,
`runs/release-1.1.rst`). Release 1.0 is commit ab7b9bc, with the build inputs of
commit 2377427 (run signoff-11, `runs/release-1.0.rst`).

Two revisions share one outline, one set of pins and one power grid. A0 is the
block as specified. A1 changes the victim choice to skip staged ways, drops a
record whose miss finds all four ways staged and sets the sticky STATUS bit
RECORD_DROPPED. A1 is a metal-only change on the routed A0 database, made from
spare cells by the scripts in `eco/a1`. Each revision is signed off at both
grades by its own configuration: `pfu` and `pfu-a1` at 850 MHz, `pfu-950` and
`pfu-a1-950` at 950 MHz.

The 950 MHz grade changes no RTL. The release 1.1 layout timed at 1,052 ps
missed setup by 117.5 ps on 2,914 endpoints in the ranker, the issue queues,
the hash, the hand-off slots and the walker, almost all on RVT cells
(`runs/timing-950-01-classes.rst`). Synthesis, placement, the trees and routing
stay at 1,176 ps, and the ECO stage closes the routed design at 1,052 ps by
threshold: every cell on a path below +10 ps takes the next faster threshold of
its footprint, then hold is repaired, the threshold recovery runs by slack at
1,052 ps, and the A1 reserves are kept by class
(`runs/timing-950-02-eco.rst`). The outline is unchanged: a die of 209.142 x
140.130 um (29,307 um2) around a core of 206.982 x 137.970 um (28,557 um2).

### Power

The block's power at each grade's workload (TT, sign-off's power check) is listed
below by group, for A0 (`make power-breakdown` and `power-breakdown-950` on runs
signoff-16 and signoff-17). The macros' share is the ten macros' Liberty power plus
the per-macro figures of the specification's drop analysis (3 mW per table macro,
2 mW per queue macro), which sign-off adds.

| Group | 850 MHz, 1.1 (release-pfu-1.1) | 850 MHz, 1.2 | 950 MHz, 1.2 |
| --- | --- | --- | --- |
| Clock network | 2.80 mW | 2.80 mW | 3.09 mW |
| Registers | 2.54 mW | 2.55 mW | 2.83 mW |
| Combinational | 2.10 mW | 2.13 mW | 2.38 mW |
| Standard cells (`logic_power_mw`) | 7.43 mW (goal at most 8.2) | 7.48 mW (goal at most 8.2) | 8.30 mW (goal at most 9.08) |
| of which leakage | 0.031 mW | 0.045 mW | 0.045 mW |
| Macros | 57.70 mW | 57.70 mW | 60.41 mW |
| Total | 65.13 mW | 65.17 mW | 68.71 mW |

### A0

Figures of release 1.2 come from the ECO stage eco-07 and the sign-off runs
signoff-16 (`pfu`) and signoff-17 (`pfu-950`) on its database, unless a row names
another run; the 1.1 figures are those of release-pfu-1.1.

| Target | Specification | 850 MHz | 950 MHz | 1.1 (850 MHz) | Run |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup at SS | 1,176 ps / 1,052 ps | +128.7 ps | +4.7 ps | +6.5 ps | eco-07 ECO stage; signoff-17 |
| Hub clock, setup at SS | 1,000 ps | +16.3 ps | +16.3 ps | +6.7 ps | signoff-16, eco-07 |
| Hold at FF | met | +2.8 ps (clk_core), +10.4 ps (clk_hub) | same | +4.1, +10.4 ps | signoff-16, eco-07 |
| Records per 1,000 core cycles | at least 800 | 864 | 864 | 864 | signoff-16, signoff-17 |
| Descriptors per 1,000 hub cycles within a pass | at least 1,000 | 1,000 | 1,000 | 1,000 | signoff-16, signoff-17 |
| Standard-cell power | at most 8.2 mW / 9.08 mW | 7.48 mW | 8.30 mW | 7.43 mW | signoff-16, signoff-17 |
| Die area | at most 29,308 um2 | 29,307 um2 | same | 29,307 um2 | signoff-16 |
| Placed cells | about 50,000 | 56,882 routed (1,543 spares) | same | 56,861 | eco-07 |
| Utilization, spares in | 54%, 1.5:1 | 51.42%, 1.5002:1 | same | 51.42% | make utilization-check |
| Spares | about 2%, every cell within 25 um | 2.04% in 42 clusters, farthest cell 21.3 um | same | 2.04%, 21.3 um | make spare-coverage in signoff-15 |
| SLVT share | at most 32% | 1.5% (842 cells); LVT 11.6% | same | 0.8% | make vt-check |
| Insertion delay at SS | at most 350 ps | clk_core 329.1, clk_hub 176.1 ps | same | 328.7, 176.1 ps | make clock-check |
| Skew at SS | at most 80 ps | clk_core 69.8, clk_hub 19.5 ps | same | 69.6, 19.5 ps | make clock-check |
| Signals on M1 to M7 | M1 to M7 | none above M7 | same | same | make layer-check |
| Static IR drop | 3% per rail | 2.12% | 2.20% | 2.12% | signoff-16, signoff-17 |
| DRC, LVS, gatesim, equivalence | pass | pass | pass | pass | signoff-16, signoff-17 |
| Clock pin slew at TT | at most 60 ps | 46.1 ps | 46.1 ps | 46.2 ps | signoff-16, signoff-17 |
| Bench runs | all pass | 12 of 12 | 12 of 12 | 12 of 12 | signoff-16, signoff-17 |
| Mutants | 85% and 70% caught | 29 of 30 (96.7%), 19 of 20 (95%) | same | same | signoff-16, signoff-17 |
| Coverage | 90% lines and branches | 98.15% lines, 98.41% branches | same | same | signoff-16, signoff-17 |
| A1 reserves at SS, 1,052 ps | by class (plan, section 11) | victim choice +164.8 of 135, lane taps +75.1 of 65, STATUS taps +253.4 of 110, configuration taps +77.3 of 45, drop budgets +480.8 and +400.2 of 355 ps | (checked at 1,052 ps) | victim choice +257.6, drop +576.8 and +518.5 ps at 1,176 ps (reserve 200) | make victim-paths |
| Hold cells | | 723 (90 on scan hops) | same | 702 (72) | make power-breakdown |

### A1

Figures of release 1.2 come from the A1 ECO a1-eco-06 on eco-07 (timing stage at
1,052 ps), the GDS XOR against eco-07 and the sign-off runs a1-sign-04
(`pfu-a1`) and a1-sign-05 (`pfu-a1-950`).

| Target | Specification | 850 MHz | 950 MHz | 1.1 (850 MHz) | Run |
| --- | --- | --- | --- | --- | --- |
| Metal-only change | no cell added, removed, moved or resized | 45 spare cells rewired, 82 nets | same | 45, 82 | a1-eco-06 |
| Pins and pin order | as A0 | equal to 1.0's lists | same | equal | make pin-order |
| GDS against A0 | metal and via layers only | M1 to M6 and V1 to V5 differ, M7 to M9, V6 to V8 and base layers equal | same | M1 to M6 and V1 to V5 (signoff-14) | make gds-xor on a1-eco-06 |
| Setup at SS | met | +128.7 ps (clk_core, the 950 MHz figure plus 124 ps), +16.5 ps (clk_hub) | +4.7 ps (clk_core), +16.5 ps (clk_hub) | +6.5, +6.5 ps | a1-eco-06 timing stage; a1-sign-04 |
| Hold at FF | met | +2.8 ps (clk_core), +10.4 ps (clk_hub) | same | +4.1, +10.4 ps | a1-eco-06 timing stage |
| Victim choice into the chip enables at SS | met | +301.6 ps (lane 0), +221.1 ps (lane 1), the 950 MHz figures plus 124 ps | +177.6 ps (lane 0), +97.1 ps (lane 1) | +254.7, +184.7 ps at 1,176 ps | a1-eco-06 |
| Drop into the sticky flop at SS | met | +332.7 ps (lane 0), +210.6 ps (lane 1), likewise | +208.7 ps (lane 0), +86.6 ps (lane 1) | +303.8, +189.1 ps at 1,176 ps | a1-eco-06 |
| Records per 1,000 core cycles | at least 800 | 836 | 836 | 836 | a1-sign-04, a1-sign-05 |
| Standard-cell power | at most 8.2 mW / 9.08 mW | 7.09 mW | 7.87 mW | 7.05 mW | a1-sign-04, a1-sign-05 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 30 checks passed, record as for `pfu-950` | SIGNOFF PASS | a1-sign-04, a1-sign-05 |

### Margins

The margins of release 1.2 are set beside those of release 1.1 below, at SS for
setup, insertion and skew and at FF for hold (A0: signoff-16, signoff-17 and
make clock-check on eco-07; A1: the a1-eco-06 timing stage).

| Margin | Limit | 1.1 at 850 MHz | 1.2 at 850 MHz | 1.2 at 950 MHz |
| --- | --- | --- | --- | --- |
| Setup, clk_core | 0 ps | +6.5 ps | +128.7 ps | +4.7 ps |
| Setup, clk_hub | 0 ps | +6.7 ps | +16.3 ps | +16.3 ps |
| Hold at FF, clk_core and clk_hub | 0 ps | +4.1, +10.4 ps | +2.8, +10.4 ps | +2.8, +10.4 ps |
| Skew, clk_core | 80 ps | 69.6 ps | 69.8 ps | 69.8 ps |
| Insertion, clk_core | 350 ps | 328.7 ps | 329.1 ps | 329.1 ps |
| A1 setup, clk_core and clk_hub | 0 ps | +6.5, +6.5 ps | +128.7, +16.5 ps | +4.7, +16.5 ps |
| A1 victim choice, lane 1 | 0 ps | +184.7 ps | +221.1 ps | +97.1 ps |
| A1 drop, lane 1 | 0 ps | +189.1 ps | +210.6 ps | +86.6 ps |
| A0 reserve for A1, tightest class | reserve | victim choice +257.6 of 200 ps | (checked at 1,052 ps) | lane taps +75.1 of 65 ps |

The 850 MHz figures of the core clock are the 950 MHz ones plus the 124 ps of the
longer period, on the same delays.

What is closed in release 1.2: the release 1.1 layout timed at 1,052 ps by class,
with the twenty worst paths (`make timing-classes`); A0 closed at 1,052 ps in the
ECO stage by threshold, with SLVT at 1.5% of cells and no RTL change; the
threshold recovery redone by slack at 1,052 ps and keyed by the timer's names; a
slack and power line after each ECO step and the step table against release 1.1;
the A1 reserves by class, with every path through a net that A1 taps, derived from
A1's measured cost and checked at 1,052 ps with a write-data bad case; A1 rerun on
the new A0 through the same scripted stages and meeting 1,052 ps on its spares;
four sign-off configurations on two databases, each timing its own grade; the
bench at 1,052 ps in CI with `signoff --early` for `pfu-950`; both power
breakdowns; the hand-off SDC for both grades; the A1 net mapping proved match by
match; the one-session tree stage checked by equivalence.

What is open:
- No single, uninterrupted `make signoff` of commit 8280701 has run: signoff-15
  built the databases at 2e73c54 and ran the sign-off and checks at 8280701.
- The margins at 950 MHz are thin: setup +4.7 ps at SS on the hash's compressor
  levels into H1, hold +2.8 ps at FF (release 1.1: +6.5 and +4.1 ps at 850 MHz).
  The extraction after the ECO's reroute takes about 5 ps from the stage's own
  figure, so the stage's +10 ps target leaves +4.7 ps.
- The hash units' Booth digit registers (300 flops) change only with HASH_MULT
  but stay ungated; both power goals are met without them.
- The tree stage stays split in two sessions. With the current scripts the
  one-session netlist is equivalent to the synthesised and the two-session ones,
  so the fault of run cts6 is not reproduced and its cause stays unknown; the
  split is kept because the fresh session reads the port budgets as sign-off
  does (`runs/cts-01-power-tree.rst`, section 5).
- The cell count stays above 50,000 (56,882 routed).
- The ECO stage keeps the A1 reserves and the speed-up by threshold alone: where
  no faster threshold is left on a short path it only reports the shortfall, and
  `make victim-paths` then fails.
- The A1 reserves' costs are the loss of slack through each tapped net; for a
  staged net whose worst A1 path is A1's own victim logic, that path is counted
  in the victim class (`runs/timing-950-02-eco.rst`, section 3).
- The A1 same-cycle rule (a drop wins over a clear of RECORD_DROPPED) is checked by
  run a1_drop_clear with a probe inside the design, in `make a1-bench` only.
- The `config_apply` survivor is proved equivalent only at the specified clocks.
- The Liberty views take the SRAMs' typical-only timing under wider derates, so
  their macro arcs at SS and FF are estimates.
- The A1 route stage moves each changed net's pins to a new net and renames it
  back, because incremental global routing routes only the nets connected in its
  own session.
- The port slack by group in the integration notes is now measured for both
  outlines at both grades (signoff-18, signoff-19, c-sign-03, c-sign-04).

### Compact outline

The compact outline places the block in a smaller slot: the same RTL, macros,
clocks, grades and pin order along each edge, in a die of 187.488 x 125.010 um
(23,438 um2, 1.4998:1) around a core of 185.328 x 122.850 um, with its own
utilization bar of 66% (plan, section 7.7). Its bands were set from the placed area
of each band, its tree stage moves registers off trunk nets and gate roots beside
their gates, its queue macros have M5 straps of their own at 2.7 um, and its lanes'
A1 spares sit beside the logic that A1 taps. It is built with `make
OUTLINE=compact` in `build/pfu-c` (`runs/compact-01-trial.rst`,
`runs/compact-03-grid.rst`).

The figures below come from three builds of the flow of this work (8 threads):
compact-03 (the queue straps; sign-off runs c-sign-05 for `pfu-c-950` and c-sign-06
for `pfu-c`, both with `--record`), compact-05 (the lane spares moved beside the
tapped logic; its ECO stage run from compact-04's routed database with a third net
in the outline's reroute list) and the A1 ECO on each, beside release 1.2's first
outline. compact-05 is the compact database of this commit.

| Target | Specification | compact-03 | compact-05 | Release 1.2, 850 / 950 MHz |
| --- | --- | --- | --- | --- |
| Die area | at most 23,500 um2 (compact) | 23,438 um2 | same | 29,307 um2 |
| Utilization, spares in | at most 66% (compact), 54% (first) | 64.63%, aspect 1.5086:1 | same | 51.42% |
| Core clock, setup at SS, 1,052 ps | met | +8.9 ps (c-sign-05) | +8.3 ps (c-sign-08) | +4.7 ps |
| Hub clock, setup at SS | met | +22.6 ps | +27.0 ps | +16.3 ps |
| Hold at FF | met | +2.6 ps | +2.8 ps | +2.8 ps |
| Standard-cell power, 850 / 950 MHz | at most 8.2 / 9.08 mW | 7.62 / 8.46 mW | 7.62 / 8.45 mW | 7.48 / 8.30 mW |
| Static IR drop at 950 MHz | 3% per rail | VDD 1.78%, VSS 1.75% | VDD 1.78%, VSS 1.74% | 2.20% |
| SLVT share | at most 32% | 1.4% (798 cells) | 1.3% (754 cells) | 1.5% |
| Insertion and skew at SS, clk_core | at most 350 ps and 80 ps | 340.2 and 59.2 ps | 354.3 (missed) and 70.7 ps | 329.1 and 69.8 ps |
| Spares | about 2%, within 25 um | 2.04%, 19.3 um | same | 2.04%, 21.3 um |
| A0 reserves for A1, 1,052 ps | by class | met; tightest lane 1 drop 360.6 of 355 ps | lane 1 drop 353.4 of 355 ps (missed) | tightest: lane taps +75.1 of 65 ps |
| A1 setup at 1,052 ps | met | -58.3 ps, lane 0 victim choice (a1-c-01) | +7.8 ps; victim choice +86.6 ps (a1-c-02) | +4.7 ps |
| Pin order | release 1.0's along each edge | equal (`make pin-order-check`) | same | equal |
| Slew at SS | at most 0.32 ns | met | 0.336 ns into `scan_out[8]`'s port buffer (missed) | met |
| Whole sign-off run | SIGNOFF PASS | `pfu-c` and `pfu-c-950` SIGNOFF PASS, 29 passed each | `pfu-c` and `pfu-c-950` SIGNOFF FAIL on that slew, 28 passed each (c-sign-07, c-sign-08) | SIGNOFF PASS |

What is closed for the compact outline: the outline, bands and least band widths,
the floorplan, grid, placement and tree parameters of each outline in one set of
scripts, with the first outline's floorplan, grid and placement checkpoints equal
to release 1.2's byte for byte; the floorplan and utilization checks at each
outline's bar with bad cases; the pin order check against release 1.0 with bad
cases; density by region and route usage; the static drop at both grades, cured
at its cause (one M5 strap a net over each queue macro) by the queue macros' own
straps; the compact A0 closed at 1,052 ps on compact-03 with both grades SIGNOFF
PASS; the A1 ECO run on the compact layout, with its cost on lane 0's victim choice
traced to the spare cluster's place; a failed stage's checkpoint deleted.

What is open for the compact outline:
- compact-05 misses three targets by a little: the insertion limit on three spare
  flops of the east spare column (354.3 ps at most, limit 350 ps), the A1 reserve
  of lane 1's drop budget by 1.6 ps (353.4 of 355 ps; A1 itself has +83.5 ps
  there), and the slew into `scan_out[8]`'s port buffer (0.336 ns, limit 0.32 ns),
  whose chain ends 150 um from its port. Sign-off fails on the slew; its limits
  hold neither of the others, so the project's checks (`make clock-check`, `make
  victim-paths`) fail on them. compact-03 met all three, but its A1 missed 1,052
  ps by 58.3 ps on lane 0's victim choice. Each miss asks for a scripted step on
  the routed database.
- The ECO stage's retry after DRT-1231 in the same session stalled both times it
  ran (2,794 and 1,158 markers). The outline's reroute list, which names nets of
  the current build, is the remedy that worked; the retry should stop and name
  the nets instead.
- A1 on compact-05 meets 1,052 ps, changes metal and vias only (`make gds-xor`,
  `make test-a1-eco-cells`), and its costs by class are recorded beside release
  1.2's (`runs/compact-03-grid.rst`, section 6); its sign-off runs inherit A0's
  slew miss: `pfu-c-a1` and `pfu-c-a1-950` SIGNOFF FAIL on electrical alone, 29
  passed each, the frozen check among them (c-sign-10, c-sign-09). Its views are
  not made.
- The compact views, the timing table by class and the power breakdown by group of
  the final compact database are not made.
- `make signoff` of both outlines from a clean clone and the release runs have not
  run, so release 1.3 is not made.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | The specification: data flow, units and pipeline, clocks and resets, floorplan, budgets, sizes |
| `doc/interface.rst` | Ports, record, descriptor, packets and registers, and every interaction case |
| `doc/design_review.rst` | The review table, each row with its covering run |
| `doc/integration.rst` | Notes for chip integration |
| `doc/verification.rst` | The bench runs and what each checks |
| `doc/model_checking.rst` | The Murphi models and their results |

## Building and testing

The tools are those installed on the machine: Yosys, OpenROAD, Verilator,
Icarus Verilog, SymbiYosys and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off. `rumur` (Debian package)
is needed for `make model` only.

| Command | What it does |
| --- | --- |
| `make test` | The CI test: `signoff` lock, design, bench, coverage and mutants; the bench at 1,052 ps (`pfu-950`); the front_empty proof; the A1 bench on the patched RTL; the flow through placement; `signoff --early` on the placed database for `pfu` and `pfu-950` and, for `pfu-a1`, on the synthesised A1 netlist; the floorplan checks, the grade descriptions and the pin order check; beside them the compact outline's placement, `signoff --early` for `pfu-c` and `pfu-c-950` and its floorplan checks |
| `make bench` | The twelve bench runs with Verilator |
| `make proof`, `make proof-config-apply` | The k-induction proofs that the front_empty and config_apply mutants are equivalent, each with its case that must fail (SymbiYosys) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow stages, each with its checkpoint under `build/pfu/`, built at 1,176 ps up to routing; `cts` builds the trees and the chain order and then repairs in a second session; `eco` closes the routed database at 1,052 ps: thresholds one step faster on every path below +10 ps, timing and hold repair, the threshold recovery by slack, the A1 reserves by class, and a reroute of only what changed, with a slack and power line after each step |
| `make scan-check`, `make xprop-check` | Scan shift through every chain and the four-state reset run, each with its bad case (`test-scan-check`, `test-xprop-check`) |
| `make clock-check`, `vt-check`, `layer-check`, `utilization-check` | Insertion delay and skew, SLVT share, signal layers and utilization of the routed design, each with its `test-` bad case |
| `signoff run signoff/pfu.toml`, `signoff/pfu-950.toml` | The whole sign-off run on `build/pfu/6_final.*` at 850 MHz and at 950 MHz |
| `make views` | The hand-off views in `build/pfu/views/`: GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, SDC by mode and grade (`pfu_func.sdc` at 1,176 ps, `pfu_func_950.sdc` at 1,052 ps) |
| `make signoff` | Every A0 stage from a clean checkout, the A1 ECO, the views, pin order and spare map of both, the whole sign-off run of `pfu`, `pfu-a1`, `pfu-950` and `pfu-a1-950`, the GDS XOR, then every one of the project's own checks with its bad cases and both proofs; fails if any part fails |
| `make flow-checks` | Floorplan, supply and scan check, spare coverage, the grade descriptions (`grade-check`), and the checks' bad cases |
| `make power-breakdown`, `power-breakdown-950`, `test-power-breakdown` | Power of the sign-off run of each grade by tree level, unit, clock gate, hold cell and threshold, with its bad cases |
| `make timing-classes` | Setup endpoints of a sign-off run's layout and extraction grouped by path class, with the twenty worst core paths in full |
| `make a1-map-nets`, `test-a1-map-nets` | The A1 ECO's A0 nets found again by function in a rebuilt A0 netlist, each match proved by SAT over the cells' functions, with its bad cases |
| `make a1-rtl`, `make a1-bench`, `make test-a1-bench` | The A1 RTL patch applied to a copy and linted; the A1 and A0 bench runs on it; the clear-wins mutant that a1_drop_clear must reject |
| `make a1-eco` | The A1 ECO on the routed A0 database as stages: spare rewiring (`a1-eco-logic`), stale wires removed and changed nets routed (`a1-eco-route`), final database, SPEF, netlist and GDS in `build/a1/pfu` (`a1-eco-final`), extracted timing of the changed nets (`a1-eco-timing`); each stops on any cell added, removed, moved or resized |
| `make a1-eco-equiv`, `a1-eco-bench`, `test-a1-eco-cells` | The A1 equivalence with the patched RTL, the A1 bench on its netlist, and the cell check's bad case |
| `make a1-synth`, `a1-tb`, `a1-early`, `a1-views` | The patched RTL synthesised, the patched bench, `signoff --early` for `pfu-a1`, and the A1 views in `build/a1/pfu/views/` |
| `signoff run signoff/pfu-a1.toml`, `signoff/pfu-a1-950.toml` | The whole A1 sign-off run at each grade, with its `[frozen]` table against `build/pfu/6_final.odb` |
| `make pin-order`, `spare-map`, `worst-paths`, `gds-xor`, `test-gds-xor` | Pin order and spare map (committed in `doc/handoff` and compared by sign-off), the five worst paths of each clock, and the GDS XOR of A1 against A0 by layer with its bad cases |
| `make victim-paths`, `test-victim-paths` | Setup slack at 1,052 ps of the A0 paths that A1 edits or loads (victim choice, every path through a tapped net, each lane's drop budget to the sticky flop) against each class's reserve, and three bad cases |
| `make layout-picture` | `build/pfu/reports/layout.png` |
| `make OUTLINE=compact ...` | Any flow, check or hand-off target on the compact outline, in `build/pfu-c` (A1 in `build/a1-c`), from the shared synthesis; `signoff run signoff/pfu-c.toml` and the other `pfu-c` configurations sign it off |
| `make pin-order-check`, `test-pin-order-check` | Every committed pin list of both outlines against release 1.0's order, direction, layer, shape and pitch along each edge, with its bad cases |
| `make region-density`, `route-usage`, `port-slack` | Cell density by floorplan region, global-route track usage by 10 um tile, and port slack by group from a sign-off run's layout (`PORT_CONFIG`) |
| `make release-defs` | The first outline's final DEFs of A0 and A1 against release 1.2's |
| `make model` | The Murphi models (outside CI, about seven minutes) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
