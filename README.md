# Zydeco-PFU

Zydeco-PFU is the page-fault unit of one memory partition of a discrete GPU. It
takes tiled-resource faults from four texture samplers, counts repeats in a
2,048-entry fault table held in eight 256x64 SRAMs, ranks the most urgent faults
(coarsest mip level first, then highest count) and writes them as 128-bit
descriptors to the driver's ring over a credit-based hub link. It is one flat
block, `pfu`, in ASAP7 at 850 MHz (core) and 1.0 GHz (hub), with ten SRAM macros.

![Routed design A0 of release 1.1, run run4](runs/run4-layout.png)

The picture is the filled and routed A0 design of run run4 (flow of commit
94800e7). The release 1.1 database, run eco-05, differs from it only in the
threshold of 15 cells, with the same footprints, places and wires, so the picture
shows it too, the database that A1 edits: the eight
table macros in two rows with their pins facing the channels, the two queue
macros in the east, the spare clusters in red and the M8/M9 power mesh over the
standard cells. Release 1.0's picture is `runs/eco-04-layout.png`.

## Status

Release 1.1 is commit 8938929, and its build inputs are those of commit 4617149. `make signoff` in a
clean clone of commit 4617149 rebuilt A0 and A1 and passed every part (run
signoff-14, 133 minutes at 8 threads), with final layouts identical to those of
eco-05 and a1-eco-04, and `signoff run --release` gives SIGNOFF PASS on both
configurations: `pfu` with 30 checks passed and `pfu-a1` with 31, none open
(runs release-pfu-1.1 and release-pfu-a1-1.1, `runs/release-1.1.rst`). The
standard-cell power (`logic_power_mw`) is 7.43 mW for A0 and 7.05 mW for A1
against the goal of at most 8.2 mW. The figures below come from those runs unless
a row names another.

Release 1.0 is commit ab7b9bc, and its build inputs are those of commit 2377427.
`make signoff` in a clean clone of that commit rebuilds it (run signoff-11,
`runs/release-1.0.rst`).

Two revisions share one outline, one set of pins and one power grid. A0 is the
block as specified. A1 changes the victim choice to skip staged ways, drops a
record whose miss finds all four ways staged and sets the sticky STATUS bit
RECORD_DROPPED. A1 is a metal-only change on the routed A0 database, made from
spare cells by the scripts in `eco/a1`.

Release 1.1 changes the RTL after freeze for power only: the configuration unit's
constant read-data copies are removed, and the banks that load rarely in the
workload sit behind clock gates (`runs/power-01-breakdown.rst`). The outline is
unchanged: a die of 209.142 x 140.130 um (29,307 um2) around a core of 206.982 x
137.970 um (28,557 um2).

### Power

The block's power at the workload (TT, sign-off's power check) is listed below by
group. The macros' share is the ten macros' Liberty power plus the per-macro figures
of the specification's drop analysis (3 mW per table macro, 2 mW per queue macro),
which sign-off adds, and no implementation change moves it.

| Group | 1.0 (r10) | 1.1 (release-pfu-1.1) | Change |
| --- | --- | --- | --- |
| Clock network | 4.95 mW | 2.80 mW | -43% |
| Registers | 3.75 mW | 2.54 mW | -32% |
| Combinational | 2.19 mW | 2.10 mW | -4% |
| Standard cells (`logic_power_mw`, goal at most 8.2) | 10.89 mW | 7.43 mW | -31.8% |
| of which leakage | 0.076 mW | 0.031 mW | |
| Macros | 57.71 mW | 57.70 mW | |
| Total | 68.60 mW | 65.13 mW | |

### A0

| Target | Specification | 1.1 | 1.0 | Run |
| --- | --- | --- | --- | --- |
| Core clock, setup at SS | 1,176 ps | +6.5 ps | +15.4 ps | release-pfu-1.1 |
| Hub clock, setup at SS | 1,000 ps | +6.7 ps | +11.0 ps | eco-05 ECO stage |
| Hold at FF | met | +4.1 ps (clk_core), +10.4 ps (clk_hub) | +6.4, +13.8 ps | release-pfu-1.1, eco-05 |
| Records per 1,000 core cycles | at least 800 | 864 | 864 | release-pfu-1.1 |
| Descriptors per 1,000 hub cycles within a pass | at least 1,000 | 1,000 | 1,000 | release-pfu-1.1 |
| Standard-cell power | at most 8.2 mW | 7.43 mW | 10.89 mW | release-pfu-1.1 |
| Die area | at most 29,308 um2 | 29,307 um2 | 29,307 um2 | release-pfu-1.1 |
| Placed cells | about 50,000 | 56,861 routed (1,543 spares) | 61,589 | eco-05 |
| Utilization, spares in | 54%, 1.5:1 | 51.42%, 1.5002:1 | 53.62% | make utilization-check |
| Spares | about 2%, every cell within 25 um | 2.04%, farthest 21.3 um | 2.02%, 21.3 um | make spare-coverage |
| SLVT share | at most 32% | 0.8% (436 cells) | 1.8% | make vt-check |
| Insertion delay at SS | at most 350 ps | clk_core 328.7, clk_hub 176.1 ps | 326.4, 120.4 ps | make clock-check |
| Skew at SS | at most 80 ps | clk_core 69.6, clk_hub 19.5 ps | 71.6, 23.2 ps | make clock-check |
| Signals on M1 to M7 | M1 to M7 | none above M7 | same | make layer-check |
| Static IR drop | 3% per rail | 2.12% | 2.17% | release-pfu-1.1 |
| DRC, LVS, gatesim, equivalence | pass | pass | pass | release-pfu-1.1 |
| Clock pin slew at TT | at most 60 ps | 46.2 ps | 37.3 ps | release-pfu-1.1 |
| Bench runs | all pass | 12 of 12 | 12 of 12 | release-pfu-1.1 |
| Mutants | 85% and 70% caught | 29 of 30 with 3 equivalent (96.7%), 19 of 20 (95%) | 96.7%, 95% | release-pfu-1.1 |
| Coverage | 90% lines and branches | 98.15% lines, 98.41% branches | 98.17%, 98.76% | release-pfu-1.1 |
| A1 reserve at SS | 200 ps (project's, review row S6) | victim choice +257.6 ps, drop budgets +576.8 and +518.5 ps | +203.5 ps | make victim-paths |
| Scan chains flushed | every chain | 9 of 9 (7,983 flops) | 9 of 9 | make scan-check |
| Control outputs known after reset | no X | none | none | make xprop-check |
| Hold cells | | 702 (72 on scan hops) | 5,299 (3,323) | make power-breakdown |
| Clock tree buffers | | 1,141: 304 BUFx12f SLVT trunk, 837 BUFx4f/BUFx6f LVT leaves | 1,013 BUFx12f SLVT | make power-breakdown |

### A1

| Target | Specification | 1.1 | 1.0 | Run |
| --- | --- | --- | --- | --- |
| Metal-only change | no cell added, removed, moved or resized | 45 spare cells rewired, 82 nets | 46 | a1-eco-04 |
| Pins and pin order | as A0 | equal to 1.0's lists | equal | make pin-order |
| GDS against A0 | metal and via layers only | M1 to M7 and V1 to V6 differ, base layers equal | same | make gds-xor in signoff-14 |
| Setup at SS | met | +6.5 ps (clk_core), +6.5 ps (clk_hub) | +15.4, +11.0 ps | a1-eco-04 timing stage |
| Victim choice into the chip enables at SS | met | +254.7 ps (lane 0), +184.7 ps (lane 1) | +145.0, +166.1 ps | a1-eco-04 |
| Drop into the sticky flop at SS | met | +303.8 ps (lane 0), +189.1 ps (lane 1) | +187.2, +307.2 ps | a1-eco-04 |
| Records per 1,000 core cycles | at least 800 | 836 | 836 | release-pfu-a1-1.1 |
| Standard-cell power | at most 8.2 mW | 7.05 mW | not measured against the goal | release-pfu-a1-1.1 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 31 checks with --release | SIGNOFF PASS | release-pfu-a1-1.1 |

A1's workload gives 836 records per 1,000 core cycles against A0's 864. A1 never
evicts a staged way, so staged ways wait for the walker, whose visits then take
16.4% of the lane slots against 13.6%, and 33% of the accepted records are dropped
(integration notes, section 9).

What is closed for 1.1: the power breakdown of 1.0 (`make power-breakdown`), the
RTL gating and the removal of the constant registers (every compare point of the
equivalence is now proved), the tree with leaves sized by load and large gates moved
down the tree, the scan chains stitched again by clock leaf, hold repaired to the
limits' uncertainty, the threshold recovery on the routed database, A0 rebuilt and
signed off whole with the power goal met, the A1 ECO rerun on the new A0 through
the same scripted stages with its net look-ups found again by function
(`make a1-map-nets`), the pin order of both revisions equal to 1.0's, the timing
reports reading the parasitics before the constraints, victim-paths taking the
least slack over all path groups, the hash run in A1's counted bench, the A1
victim reserve kept by the ECO stage (15 cells one threshold faster, victim choice
+188.5 to +256.0 ps), the hand-off views of both revisions rebuilt, `make signoff`
from a clean clone (signoff-14) and the release runs of both configurations.

What is open:
- The margins are thinner than in 1.0: setup +6.5 ps at SS (the threshold swap used
  the slack), hold +4.1 ps at FF.
- The hash units' Booth digit registers (300 flops, about 0.3 mW with their
  leaves) change only with HASH_MULT but stay ungated.
- The tree stage is split in two sessions because the chain order and the
  repair in one session gave a netlist that failed gate-level simulation; the
  cause inside the tool was not found.
- The cell count stays above 50,000 (56,861 routed).
- `make a1-map-nets` compares a net of more than 16 sources with its A0 net on
  random patterns only (the two any_hit nets), not on every pattern; the A1
  equivalence and bench runs then check the patched netlist.
- The ECO stage keeps the victim reserve by threshold alone: where no faster
  threshold is left on a short path it only reports the shortfall, and
  `make victim-paths` then fails.
- The A1 same-cycle rule (a drop wins over a clear of RECORD_DROPPED) is checked by
  run a1_drop_clear with a probe inside the design, in `make a1-bench` only.
- The `config_apply` survivor is proved equivalent only at the specified clocks.
- The Liberty views take the SRAMs' typical-only timing under wider derates, so
  their macro arcs at SS and FF are estimates.
- The A1 route stage moves each changed net's pins to a new net and renames it
  back, because incremental global routing routes only the nets connected in its
  own session.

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
| `make test` | The CI test: `signoff` lock, design, bench, coverage and mutants; the bench at 1,052 ps (`pfu-950`); the front_empty proof; the A1 bench on the patched RTL; the flow through placement; `signoff --early` on the placed database for `pfu` and `pfu-950` and, for `pfu-a1`, on the synthesised A1 netlist; the floorplan checks and the grade descriptions |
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
| `make model` | The Murphi models (outside CI, about seven minutes) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
