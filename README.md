# Zydeco-PFU

Zydeco-PFU is the page-fault unit of one memory partition of a discrete GPU. It
takes tiled-resource faults from four texture samplers, counts repeats in a
2,048-entry fault table held in eight 256x64 SRAMs, ranks the most urgent faults
(coarsest mip level first, then highest count) and writes them as 128-bit
descriptors to the driver's ring over a credit-based hub link. It is one flat
block, `pfu`, in ASAP7 at 850 MHz (core) and 1.0 GHz (hub), with ten SRAM macros.

![Routed design A0, run eco-04](runs/eco-04-layout.png)

The picture is the filled and routed A0 design of run eco-04 (commit 568a33c):
the eight table macros in two rows with their pins facing the channels, the two
queue macros in the east, the spare clusters in red and the M8/M9 power mesh
over the standard cells.

## Status

This is release 1.0 of both revisions. Its build inputs are those of commit
2377427, from which `make signoff` in a clean clone rebuilt A0 and A1 to
their views, ran both whole sign-off configurations and every project
check, and passed every part (run signoff-11, `runs/release-1.0.rst`). Later
commits change documents and run records only. `signoff run --release` gives
SIGNOFF PASS for `pfu` and for `pfu-a1`.

Two revisions share one outline, one set of pins and one power grid. A0 is the
block as specified. A1 changes the victim choice to skip staged ways, drops a
record whose miss finds all four ways staged and sets the sticky STATUS bit
RECORD_DROPPED. A1 is a metal-only change on the routed A0 database, made from
spare cells by the scripts in `eco/a1`.

The RTL is frozen (commit 65e7275) and the outline is fixed: a die of
209.142 x 140.130 um (29,307 um2) around a core of 206.982 x 137.970 um
(28,557 um2). The A0 figures below come from the routed design of run eco-04
and its sign-off run signoff-10 (commit 568a33c; `runs/signoff.csv` is written
by `signoff run --record`). The A1 figures come from run a1-eco-02 and its
sign-off run a1-sign-01 (commit 99ffa5c). Both whole runs, `signoff run
signoff/pfu.toml` and `signoff run signoff/pfu-a1.toml` in both modes at every
corner, give SIGNOFF PASS with nothing pending, and every one of the project's
own checks passes. The runs are listed in `runs/runs.rst`.

### A0

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1,176 ps | +15.4 ps | eco-04, signoff-10 |
| Hub clock, setup at SS | 1,000 ps | +11.0 ps | eco-04, signoff-10 |
| Hold at FF | met | +6.4 ps (clk_core), +13.8 ps (clk_hub) | eco-04, signoff-10 |
| Records per 1,000 core cycles | at least 800 | 864 | signoff-10 (bench workload) |
| Descriptors per 1,000 hub cycles within a pass | at least 1,000 | 1,000 | signoff-10 (bench workload) |
| Die area | at most 29,308 um2 | 29,307 um2 | signoff-10 |
| Placed cells | about 50,000 | 61,589 routed (1,543 spares); depth 24, the lowest accepted | eco-04 |
| Utilization, spares in | 54%, 1.5:1 | 53.62% over the frozen core, 1.5002:1 | make utilization-check on eco-04 |
| Spares | about 2% of cell area, every cell within 25 um | 2.02% in 42 clusters, farthest cell 21.3 um | make spare-coverage on route-05 |
| SLVT share | at most 32% | 1.8% (1,092 cells) | make vt-check on eco-04 |
| Insertion delay, per domain | at most 350 ps | clk_core 326.4 ps, clk_hub 120.4 ps at SS | make clock-check on eco-04 |
| Skew, per domain | at most 80 ps | clk_core 71.6 ps, clk_hub 23.2 ps at SS | make clock-check on eco-04 |
| Signals on M1 to M7 | M1 to M7 | no signal or clock net above M7 | make layer-check on eco-04 |
| Static IR drop | 3% per rail | VDD 2.167%, VSS 2.122% | signoff-10 |
| DRC, LVS, gatesim, equivalence | pass | pass | signoff-10 |
| Clock pin slew at TT | at most 60 ps | 37.3 ps worst | signoff-10 |
| Bench runs | all pass | 12 of 12 | signoff-10 |
| Mutants | 85% and 70% caught | 29 of 30 caught and 3 proved equivalent (96.7%), 19 of 20 (95%) | signoff-10 |
| Coverage | 90% lines and branches | 98.17% lines, 98.76% branches | signoff-10 |
| A1 reserve at SS | 200 ps (project's, review row S6) | victim choice +203.5 ps, drop budgets +521.3 and +598.7 ps | make victim-paths on eco-04 |
| Scan chains flushed | every chain | 9 of 9 (8,013 flops) | make scan-check on eco-04 |
| Control outputs known after reset | no X | none X in Icarus from unknown flops | make xprop-check on eco-04 |

### A1

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Metal-only change | no cell added, removed, moved or resized | none; 46 spare cells rewired | a1-eco-02, a1-sign-01 (frozen) |
| GDS against A0 | differences on metal and via layers only | M1 to M7 and V1 to V6 differ, every base layer equal | make gds-xor on a1-eco-02 |
| Pins and pin order | as A0 | identical to A0 | doc/handoff, a1-sign-01 (frozen, rebuilt) |
| Core clock, setup at SS | 1,176 ps | +15.4 ps | a1-eco-02 |
| Hub clock, setup at SS | 1,000 ps | +11.0 ps | a1-eco-02 |
| Hold at FF | met | +6.9 ps (clk_core), +13.8 ps (clk_hub) | a1-eco-02 |
| Victim choice into the chip enables at SS | met | +145.0 ps (lane 0), +166.1 ps (lane 1) | a1-eco-02 |
| Drop into the sticky flop at SS | met | +187.2 ps (lane 0), +307.2 ps (lane 1) | a1-eco-02 |
| A1 runs | all pass | a1_skip, a1_drop, a1_forward on RTL, netlist and gates; a1_drop_clear in make a1-bench | a1-sign-01, make a1-bench |
| Equivalence with the patched RTL | proved | proved | a1-sign-01 |

What is closed: the specification, the interface, the review table, the two
Murphi models, the frozen RTL with `RANKER_DEPTH` set from the count, the
bench with mutants and coverage, the constraints by mode, the flow from a clean
checkout to GDS with its repair stage on the routed database, the spare
clusters placed for A1, the A1 ECO as scripted stages on the routed A0
database, the hand-off views of both revisions (`make views`, `make a1-views`),
the pin order and spare map of both (`doc/handoff`), and every check of
`signoff run` and of the project's own scripts on both revisions.

What is open:
- The cell count stays about 9% above 50,000 placed cells at the lowest
  accepted depth (22.5% above it routed); the plan gives the count by unit
  (plan, section 9.7).
- The sign-off equivalence with the RTL rests on 20,000 random cycles for 28
  of its 25,214 compare points (`config_unit.core_data_held[63:50]` and the
  hub's `response_data[127:114]`), as the check notes. The core registers'
  read data bits 63 to 50 only ever load 0, so synthesis makes them constant,
  while the configuration unit keeps its hold-enabled copies of them. No flow
  setting that weakens nothing was found to prove them; tying those bits in
  the RTL would, but the RTL is frozen.
- The A1 same-cycle rule (a drop wins over a clear of RECORD_DROPPED) can't be
  seen at the ports. Run a1_drop_clear checks it with a probe inside the
  design, so it runs in `make a1-bench` and `make test-a1-bench` (which shows
  it failing on a clear-wins mutant), not in the sign-off bench, which may not
  reach inside the design.
- The `config_apply` survivor is proved equivalent only at the specified
  clocks (`make proof-config-apply`); the proof takes the 9-cycle round trip of
  the hub crossing from a derivation, and at a core period of 1.5 ns the mutant
  is observable.
- The Liberty views take the SRAMs' typical-only timing under wider derates,
  so their macro arcs at SS and FF are estimates.
- At `--release` the extra bench of `pfu-a1` (handoff, core_reset, hash) is
  not counted, and two hash mutants of its draw survive there (27 of 30 pass
  the bar); the whole run catches them with the `hash` run.
- The A1 route stage moves each changed net's pins to a new net and renames it
  back, because incremental global routing routes only the nets connected in
  its own session.
- The project's timing reports (`worst-paths`, `victim-paths`, `clock-check`,
  the A1 timing stage) read the SDC before the SPEF, so port slacks there may
  lie a few ps from sign-off's; register paths are unaffected.
- The margins left are small: clk_core skew 71.6 ps against 80 ps, and the
  victim choice +203.5 ps against the 200 ps reserve.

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
| `make test` | The CI test: `signoff` lock, design, bench, coverage and mutants; the front_empty proof; the A1 bench on the patched RTL; the flow through placement; `signoff --early` on the placed database and, for `pfu-a1`, on the synthesised A1 netlist; the floorplan checks |
| `make bench` | The twelve bench runs with Verilator |
| `make proof`, `make proof-config-apply` | The k-induction proofs that the front_empty and config_apply mutants are equivalent, each with its case that must fail (SymbiYosys) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow stages, each with its checkpoint under `build/pfu/`; `eco` repairs the routed database and reroutes only what changed |
| `make scan-check`, `make xprop-check` | Scan shift through every chain and the four-state reset run, each with its bad case (`test-scan-check`, `test-xprop-check`) |
| `make clock-check`, `vt-check`, `layer-check`, `utilization-check` | Insertion delay and skew, SLVT share, signal layers and utilization of the routed design, each with its `test-` bad case |
| `signoff run signoff/pfu.toml` | The whole sign-off run on `build/pfu/6_final.*` |
| `make views` | The hand-off views in `build/pfu/views/`: GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, SDC by mode |
| `make signoff` | Every A0 stage from a clean checkout, the A1 ECO, the views, pin order and spare map of both, the whole sign-off run of `pfu` and `pfu-a1`, the GDS XOR, then every one of the project's own checks with its bad cases and both proofs; fails if any part fails |
| `make flow-checks` | Floorplan, supply and scan check, spare coverage, and the check's bad cases |
| `make a1-rtl`, `make a1-bench`, `make test-a1-bench` | The A1 RTL patch applied to a copy and linted; the A1 and A0 bench runs on it; the clear-wins mutant that a1_drop_clear must reject |
| `make a1-eco` | The A1 ECO on the routed A0 database as stages: spare rewiring (`a1-eco-logic`), stale wires removed and changed nets routed (`a1-eco-route`), final database, SPEF, netlist and GDS in `build/a1/pfu` (`a1-eco-final`), extracted timing of the changed nets (`a1-eco-timing`); each stops on any cell added, removed, moved or resized |
| `make a1-eco-equiv`, `a1-eco-bench`, `test-a1-eco-cells` | The A1 equivalence with the patched RTL, the A1 bench on its netlist, and the cell check's bad case |
| `make a1-synth`, `a1-tb`, `a1-early`, `a1-views` | The patched RTL synthesised, the patched bench, `signoff --early` for `pfu-a1`, and the A1 views in `build/a1/pfu/views/` |
| `signoff run signoff/pfu-a1.toml` | The whole A1 sign-off run, with its `[frozen]` table against `build/pfu/6_final.odb` |
| `make pin-order`, `spare-map`, `worst-paths`, `gds-xor`, `test-gds-xor` | Pin order and spare map (committed in `doc/handoff` and compared by sign-off), the five worst paths of each clock, and the GDS XOR of A1 against A0 by layer with its bad cases |
| `make victim-paths`, `test-victim-paths` | Setup slack of the A0 paths that A1 edits (victim choice, and each lane's drop budget to the sticky flop) against the 200 ps reserve, and two bad cases |
| `make layout-picture` | `build/pfu/reports/layout.png` |
| `make model` | The Murphi models (outside CI, about seven minutes) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
