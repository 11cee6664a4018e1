# Zydeco-PFU

Zydeco-PFU is the page-fault unit of one memory partition of a discrete GPU. It
takes tiled-resource faults from four texture samplers, counts repeats in a
2,048-entry fault table held in eight 256x64 SRAMs, ranks the most urgent faults
(coarsest mip level first, then highest count) and writes them as 128-bit
descriptors to the driver's ring over a credit-based hub link. It is one flat
block, `pfu`, in ASAP7 with ten SRAM macros. One layout serves two core clock
grades, 850 MHz and 950 MHz, with the hub clock at 1.0 GHz in both.

![Final A0 of the first outline, run eco-09](runs/eco-09-layout.png)

![Final A0 of the compact outline, run compact-06](runs/compact-06-layout.png)

The pictures are the filled and routed A0 designs of the two outlines, both built
from the RTL of commit 57e9856 (section "Status"): the first outline of run eco-09 (209.142 x
140.130 um) and the compact outline of run compact-06 (187.488 x 125.010 um). Each
shows the eight table macros in two rows with their pins facing the channels, the
two queue macros in the east, the spare clusters in red and the M8/M9 power mesh.

## Status

Release 1.2 (commit c1bbad2) is the latest release. Since it, the ring writer's
set-up rules have changed the RTL. After a hub reset, descriptors now wait until
a RING_SIZE write has been accepted, so that write is a step of every bring-up,
also for a ring of 4,096 entries. An accepted RING_SIZE write restarts both ring
indices at 0 with wrap bit 0 (interface specification, sections 6.2, 6.4, 7.3
and 8.2; integration notes, section 8). Bench runs `ring_hub_reset` and
`ring_resize` check both rules on A0 and A1 at both grades; the faults of the
earlier RTL and the runs on it are in `runs/ring-01-setup.rst`.

Both outlines were laid out again from the RTL of commit 57e9856 with the flow
of the commit that follows it (which adds the first outline's second reroute
net), at 8 threads from an empty build folder, and every figure in the tables
below comes from those databases unless it is marked as release 1.2's: the first outline's A0
(run eco-09) and its A1 (a1-eco-08), the compact outline's A0 (compact-06) and
its A1 (a1-c-03). All eight sign-off configurations give SIGNOFF PASS on them,
each run with `--record`:

| Configuration | Outline | Revision | Grade | Run | Verdict | Standard-cell power |
| --- | --- | --- | --- | --- | --- | --- |
| `pfu` | first | A0 | 850 MHz | signoff-20 | SIGNOFF PASS, 29 passed | 7.63 mW (goal at most 8.2) |
| `pfu-950` | first | A0 | 950 MHz | signoff-21 | SIGNOFF PASS, 29 passed | 8.47 mW (goal at most 9.08) |
| `pfu-a1` | first | A1 | 850 MHz | a1-sign-08 | SIGNOFF PASS, 30 passed | 7.24 mW |
| `pfu-a1-950` | first | A1 | 950 MHz | a1-sign-09 | SIGNOFF PASS, 30 passed | 8.03 mW |
| `pfu-c` | compact | A0 | 850 MHz | c-sign-11 | SIGNOFF PASS, 29 passed | 7.54 mW |
| `pfu-c-950` | compact | A0 | 950 MHz | c-sign-12 | SIGNOFF PASS, 29 passed | 8.37 mW |
| `pfu-c-a1` | compact | A1 | 850 MHz | c-sign-13 | SIGNOFF PASS, 30 passed | 7.15 mW |
| `pfu-c-a1-950` | compact | A1 | 950 MHz | c-sign-14 | SIGNOFF PASS, 30 passed | 7.93 mW |

`make signoff` from a clean clone of commit 7dd6b98 (run signoff-22,
`runs/signoff-22-clean-clone.rst`) rebuilt both outlines to final DEFs of A0 and
A1 equal byte for byte to those of eco-09, compact-06, a1-eco-08 and a1-c-03, and
every part passed but one: with the sign-off runs of both outlines at once the machine
ran out of memory and the kernel killed the `pfu-a1` run. That run, made alone in
the clone, gave SIGNOFF PASS (31 passed), and since commit ce991e6 the outlines
take turns for their sign-off runs; `make signoff` has not run whole since.
`signoff run --release` gave SIGNOFF PASS on all eight configurations, with
every goal met: 30 passed on each A0 configuration and 31 on each A1. A release
run leaves out the extra bench. No release has been made from this RTL.

Two revisions share each outline, its pins and its power grid. A0 is the block
as specified. A1 changes the victim choice to skip staged ways, drops a record
whose miss finds all four ways staged and sets the sticky STATUS bit
RECORD_DROPPED. A1 is a metal-only change on the routed A0 database, made from
spare cells by the scripts in `eco/a1`. One layout of each outline serves two
core clock grades, 850 MHz and 950 MHz: synthesis, placement, the trees and
routing are built at 1,176 ps, and the ECO stage closes the routed design at
1,052 ps by threshold (`runs/timing-950-02-eco.rst`).

The first outline is a die of 209.142 x 140.130 um (29,307 um2) around a core of
206.982 x 137.970 um. The compact outline places the block in a smaller slot, a
die of 187.488 x 125.010 um (23,438 um2, at most 23,500 um2 by its limits) around
a core of 185.328 x 122.850 um, with its own utilization bar of 66%. Its bands
were set from the placed area of each band, its tree stage moves registers off
trunk nets and gate roots beside their gates, its queue macros have M5 straps of
their own at 2.7 um, and its lanes' A1 spares sit beside the logic that A1 taps
(plan, section 7.7; `runs/compact-01-trial.rst`, `runs/compact-03-grid.rst`). It
is built with `make OUTLINE=compact` in `build/pfu-c`.

### Releases

Release 1.2 is commit c1bbad2. It adds the 950 MHz grade on the layout of release
1.1, with the build inputs of commit 8280701, on the RTL before the ring set-up
change. Its databases are those of the ECO stage eco-07 and the A1 ECO a1-eco-06.
`make signoff` from a clean clone rebuilt them and passed every part (run
signoff-15, `runs/release-1.2.rst`), and `signoff run --release` gave SIGNOFF PASS
on its four configurations: `pfu` 30 passed (7.48 mW), `pfu-950` 30 passed (8.30
mW), `pfu-a1` 31 passed (7.09 mW), `pfu-a1-950` 31 passed (7.87 mW). It is
rebuilt from its own commit. Up to commit e8412f1 the first outline at head rebuilt
to final DEFs equal to release 1.2's (`make release-defs`, which is left out of
`make signoff` since the RTL change), and the compact layout of e8412f1 needed
three nets in its ECO reroute list, which `flow/flow.mk` names and no longer uses.

Release 1.1 is commit 8938929, with the build inputs of commit 4617149 (run
signoff-14, `runs/release-1.1.rst`). Release 1.0 is commit ab7b9bc, with the build
inputs of commit 2377427 (run signoff-11, `runs/release-1.0.rst`).

### Power

The block's power at each grade's workload (TT, sign-off's power check) is listed
below by group, from the sign-off runs of A0. The macros' share is the ten
macros' Liberty power plus the per-macro figures of the specification's drop
analysis (3 mW per table macro, 2 mW per queue macro), which sign-off adds.

| Group | First, 850 MHz (signoff-20) | First, 950 MHz (signoff-21) | Compact, 850 MHz (c-sign-11) | Compact, 950 MHz (c-sign-12) | Release 1.2, 850 / 950 MHz |
| --- | --- | --- | --- | --- | --- |
| Clock network | 2.93 mW | 3.24 mW | 2.78 mW | 3.07 mW | 2.80 / 3.09 mW |
| Registers | 2.56 mW | 2.84 mW | 2.56 mW | 2.85 mW | 2.55 / 2.83 mW |
| Combinational | 2.15 mW | 2.40 mW | 2.19 mW | 2.45 mW | 2.13 / 2.38 mW |
| Standard cells (`logic_power_mw`) | 7.63 mW | 8.47 mW | 7.54 mW | 8.37 mW | 7.48 / 8.30 mW |
| Macros | 57.70 mW | 60.41 mW | 57.69 mW | 60.40 mW | 57.70 / 60.41 mW |
| Total | 65.33 mW | 68.88 mW | 65.22 mW | 68.77 mW | 65.17 / 68.71 mW |

The goals are at most 8.2 mW at 850 MHz and 9.08 mW at 950 MHz. The breakdown by
tree level, unit, clock gate, hold cell and threshold (`make power-breakdown` and
`power-breakdown-950` on each outline) matches these groups, and counts 879 hold
cells on the first outline and 1,199 on the compact outline (release 1.2: 723)
(`runs/ring-01-setup.rst`, section 5).

### A0

Figures at 950 MHz are at the 1,052 ps period. The 850 MHz core clock figures are
the 950 MHz ones plus the 124 ps of the longer period, on the same delays.

| Target | Specification | First outline (eco-09) | Compact outline (compact-06) | Release 1.2 (eco-07) | Run |
| --- | --- | --- | --- | --- | --- |
| Core clock, setup at SS, 1,052 ps | met | +3.9 ps | +5.1 ps | +4.7 ps | signoff-21, c-sign-12 |
| Core clock, setup at SS, 1,176 ps | met | +127.9 ps | +129.1 ps | +128.7 ps | likewise |
| Hub clock, setup at SS | met | +16.0 ps | +20.2 ps | +16.3 ps | signoff-20, c-sign-11 |
| Hold at FF | met | +2.6 ps (clk_core), +11.0 ps (clk_hub) | +2.6 ps, +10.0 ps | +2.8, +10.4 ps | sign-off runs; ECO stage |
| Records per 1,000 core cycles | at least 800 | 864 | 864 | 864 | every A0 sign-off run |
| Descriptors per 1,000 hub cycles within a pass | at least 1,000 | 1,000 | 1,000 | 1,000 | likewise |
| Die area | at most 29,308 um2 (first), 23,500 um2 (compact) | 29,307 um2 | 23,438 um2 | 29,307 um2 | sign-off runs |
| Placed cells | about 50,000 | 57,153 (1,543 spares) | 57,375 (1,543 spares) | 56,882 | ECO stage |
| Utilization, spares in | 54% (first), 66% (compact) | 51.54%, 1.5002:1 | 64.71%, 1.5086:1 | 51.42% | make utilization-check |
| Spares | about 2%, every cell within 25 um | 2.03%, farthest cell 21.3 um | 2.04%, 19.3 um | 2.04%, 21.3 um | make spare-coverage |
| SLVT share | at most 32% | 1.4% (813 cells); LVT 12.6% | 1.8% (1,043 cells) | 1.5% | make vt-check |
| Insertion delay at SS | at most 350 ps | clk_core 341.1, clk_hub 177.2 ps | 333.0, 182.8 ps | 329.1, 176.1 ps | make clock-check |
| Skew at SS | at most 80 ps | clk_core 65.2, clk_hub 30.4 ps | 54.2, 20.9 ps | 69.8, 19.5 ps | make clock-check |
| Signals on M1 to M7 | M1 to M7 | none above M7 | none above M7 | same | make layer-check |
| Static IR drop, 850 / 950 MHz | 3% per rail | 2.13% / 2.21% | 1.71% / 1.83% | 2.12% / 2.20% | sign-off runs |
| Clock pin slew at TT | at most 60 ps | 44.3 ps | 53.9 ps | 46.1 ps | sign-off runs |
| DRC, LVS, gatesim, equivalence, electrical | pass | pass | pass | pass | sign-off runs |
| Bench runs | all pass | 12 of 12 in the bench check; the extra bench's 2 pass in the coverage and mutant runs | same | 12 of 12 | sign-off runs |
| Mutants | 85% and 70% caught | 29 of 30 (96.7%), 19 of 20 (95%) | same | same | sign-off runs |
| Coverage | 90% lines and branches | 98.18% lines, 98.43% branches | same | 98.15%, 98.41% | sign-off runs |
| A1 reserves at SS, 1,052 ps | by class (plan, section 11) | victim choice 156.7 of 135, lane taps 152.3 of 65, STATUS taps 280.9 of 110, configuration taps 121.7 of 45, drop budgets 475.8 and 385.5 of 355 ps | 173.3, 100.2, 400.1, 83.7, 451.4 and 452.5 ps | victim choice 164.8, lane taps 75.1, drop 480.8 and 400.2 ps | make victim-paths |

### A1

| Target | Specification | First outline (a1-eco-08) | Compact outline (a1-c-03) | Release 1.2 (a1-eco-06) | Run |
| --- | --- | --- | --- | --- | --- |
| Metal-only change | no cell added, removed, moved or resized | 45 spare cells rewired, 82 nets | same | 45, 82 | A1 ECO; make test-a1-eco-cells |
| Pins and pin order | as A0 | equal to the A0 lists | same | equal | make pin-order |
| GDS against A0 | metal and via layers only | M1 to M6 and V1 to V5 differ | M1 to M7 and V1 to V6 differ | M1 to M6, V1 to V5 | make gds-xor |
| Setup at SS, 1,052 ps | met | +4.2 ps (clk_core), +16.0 ps (clk_hub) | +5.0, +20.2 ps | +4.7, +16.5 ps | A1 timing stage |
| Hold at FF | met | +2.6 ps (clk_core), +11.0 ps (clk_hub) | +2.6, +10.0 ps | +2.8, +10.4 ps | A1 timing stage |
| Victim choice into the chip enables, 1,052 ps | met | +181.9 ps (lane 0), +44.0 ps (lane 1) | +141.6, +149.6 ps | +177.6, +97.1 ps | A1 timing stage |
| Drop into the sticky flop, 1,052 ps | met | +189.1 ps (lane 0), +108.2 ps (lane 1) | +181.9, +160.6 ps | +208.7, +86.6 ps | A1 timing stage |
| Records per 1,000 core cycles | at least 800 | 836 | 836 | 836 | A1 sign-off runs |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS at both grades, 30 passed each | SIGNOFF PASS at both grades, 30 passed each | SIGNOFF PASS | a1-sign-08, a1-sign-09, c-sign-13, c-sign-14 |

What is closed: the ring writer's set-up rules in the RTL, the reference model,
the interface specification and the integration notes, each case with a bench run
that fails on the earlier RTL; both outlines laid out again from that RTL with
every target met at both grades on A0 and A1; the A1 net table found again by
function and proved; the ECO stage's stop on DRT-1231, which names the nets for
the outline's reroute list; the compact outline's three misses of e8412f1
(insertion, lane 1's drop reserve, the slew into `scan_out[8]`), none of which
recurs on compact-06; `make signoff` from a clean clone rebuilding both
outlines to the same final DEFs, and `signoff run --release` on all eight
configurations (signoff-22); the Murphi link model with the ring set-up rules, which
passes, and its two copies without one of them, which each find their error
(`make model`, model checking, sections 2.3 and 2.5).

What is open:
- No release has been made from this RTL. `make signoff` from a clean clone
  (signoff-22) passed every part but the `pfu-a1` sign-off run, which ran out of
  memory beside three others and passed when run alone; `make signoff` with the
  outlines taking turns for their sign-off runs has not run whole.
- Sign-off's design check takes at most twelve bench runs, so `ring_hub_reset`
  and `ring_resize` run as an extra bench. Sign-off runs that bench in its
  coverage and mutant checks only, where both end in BENCH PASS in all eight runs
  (read from their logs), and `signoff run --release` leaves it out. `make bench`
  and `make test` run all fourteen.
- The margins at 950 MHz are thin: setup +3.9 ps (first) and +5.1 ps (compact) at
  SS, hold +2.6 ps at FF. On the first outline the worst path is a sampler valid
  input into its port register's clock gate, which the ECO stage's own timing
  put above its +8.2 ps on the hash's compressor levels; sign-off's extraction
  gives it +3.9 ps (`make timing-classes`, `runs/ring-01-setup.rst`, section 5).
- The first outline's ECO stage needs two nets in its reroute list (a scan enable
  and a lane spare flop's input), found by two stopped runs of eco-09.
- The hash units' Booth digit registers (300 flops) change only with HASH_MULT
  but stay ungated; both power goals are met without them.
- The tree stage stays split in two sessions (`runs/cts-01-power-tree.rst`,
  section 5).
- The cell count stays above 50,000 (57,153 and 57,375 routed).
- The ECO stage keeps the A1 reserves and the speed-up by threshold alone: where
  no faster threshold is left on a short path it only reports the shortfall, and
  `make victim-paths` then fails.
- The A1 same-cycle rule (a drop wins over a clear of RECORD_DROPPED) is checked by
  run a1_drop_clear with a probe inside the design, in `make a1-bench` only.
- The `config_apply` survivor is proved equivalent only at the specified clocks.
- The Liberty views take the SRAMs' typical-only timing under wider derates, so
  their macro arcs at SS and FF are estimates.
- The A1 route stage moves each changed net's pins to a new net and renames it
  back, because incremental global routing routes only the nets connected in its
  own session.
- The Murphi link model leaves out the ring's indices, its size and the full
  condition, and chooses freely whether a RING_SIZE write is accepted (model
  checking, section 2.6).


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
| `make bench` | The fourteen bench runs with Verilator |
| `make proof`, `make proof-config-apply` | The k-induction proofs that the front_empty and config_apply mutants are equivalent, each with its case that must fail (SymbiYosys) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow stages, each with its checkpoint under `build/pfu/`, built at 1,176 ps up to routing; `cts` builds the trees and the chain order and then repairs in a second session; `eco` closes the routed database at 1,052 ps: thresholds one step faster on every path below +10 ps, timing and hold repair, the threshold recovery by slack, the A1 reserves by class, and a reroute of only what changed, with a slack and power line after each step |
| `make scan-check`, `make xprop-check` | Scan shift through every chain and the four-state reset run, each with its bad case (`test-scan-check`, `test-xprop-check`) |
| `make clock-check`, `vt-check`, `layer-check`, `utilization-check` | Insertion delay and skew, SLVT share, signal layers and utilization of the routed design, each with its `test-` bad case |
| `signoff run signoff/pfu.toml`, `signoff/pfu-950.toml` | The whole sign-off run on `build/pfu/6_final.*` at 850 MHz and at 950 MHz |
| `make views` | The hand-off views in `build/pfu/views/`: GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, SDC by mode and grade (`pfu_func.sdc` at 1,176 ps, `pfu_func_950.sdc` at 1,052 ps) |
| `make signoff` | Both outlines side by side from a clean checkout, each with every A0 stage, the A1 ECO, the views, pin order and spare map of both revisions, the whole sign-off run of its four configurations two at a time (the outlines take turns, so no more than two run at once), the GDS XOR and the project's own checks with their bad cases; then the shared checks and both proofs; fails if any part fails |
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
| `make release-defs` | The first outline's final DEFs of A0 and A1 against release 1.2's; it holds at commit e8412f1, before the ring set-up change, and is not part of `make signoff` |
| `make model` | The Murphi models and the copies that must fail (outside CI, about fifteen minutes on 4 threads) |

`.ci/run` installs what it needs and calls `make test`. In a clean clone of
commit 48a2b5e beside the lock, with an empty HOME and no other run on the
machine, it passed 12 of 12 steps in 926 s.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
