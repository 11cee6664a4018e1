# Zydeco-PFU

Zydeco-PFU is the page-fault unit of one memory partition of a discrete GPU. It
takes tiled-resource faults from four texture samplers, counts repeats in a
2,048-entry fault table held in eight 256x64 SRAMs, ranks the most urgent faults
(coarsest mip level first, then highest count) and writes them as 128-bit
descriptors to the driver's ring over a credit-based hub link. It is one flat
block, `pfu`, in ASAP7 at 850 MHz (core) and 1.0 GHz (hub), with ten SRAM macros.

![Placed design, run place-04](runs/place-04-layout.png)

The picture is the placed design of run place-04 (commit 755830d): the eight
table macros in two rows with their pins facing the channels, the two queue
macros in the east, and the M8/M9 power mesh. `runs/route-01-layout.png` shows
the filled and routed design of run route-01.

## Status

A whole `signoff run` on the routed and repaired design, both modes at every
corner (run signoff-06), gives SIGNOFF PASS: 28 checks pass, and no sign-off
check is pending. The block is still not ready for hand-off: its RTL is not frozen, the
outline is not fixed, and two of the project's own checks miss their targets
(the clk_core insertion delay and skew, and the utilization); they stand in
`signoff/pending`.

The figures below come from the routed and repaired design of run eco-01 and
sign-off run signoff-06 (commit 97cf0d4; `runs/signoff.csv` is written by
`signoff run --record`), the placed design of run place-04 (commit 755830d),
and the bench at commit 9b48a40. The runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1,176 ps | +9.3 ps routed (place-04: -36.4 ps placed, bound -59 ps) | signoff-06 |
| Hub clock, setup at SS | 1,000 ps | +26.2 ps routed (place-04: +15.4 ps placed) | eco-01 |
| Hold at FF | met | +10.2 ps on clk_core, +17.5 ps on clk_hub | signoff-06, eco-01 |
| Records per 1,000 core cycles | at least 800 | 864 | bench workload |
| Descriptors per 1,000 hub cycles within a pass | at least 1,000 | 1,000 | bench workload |
| Placed cells | about 50,000 | 54,729 placed (1,443 spares), 61,617 routed; depth 24, the lowest accepted | place-04, eco-01 |
| Utilization, spares in | 54%, 1.5:1 | 54.47% routed (51.5% placed) over a 205.85 x 136.35 um core, 1.51:1 | make utilization-check on eco-01 (missed) |
| Spares | about 2% of cell area, every cell within 25 um | 1.89%, farthest cell 21.0 um | place-04 |
| SLVT share | at most 32% | 0.2% (114 cells) | make vt-check on eco-01 |
| Insertion delay, per domain | at most 350 ps | clk_core 378.0 ps, clk_hub 134.8 ps at SS | make clock-check on eco-01 (missed) |
| Skew, per domain | at most 80 ps | clk_core 85.0 ps, clk_hub 16.8 ps at SS | make clock-check on eco-01 (missed) |
| Signals on M1 to M7 | M1 to M7 | no signal or clock net above M7 | make layer-check on eco-01 |
| Static IR drop | 3% per rail | VDD 2.955%, VSS 2.984% | signoff-06 |
| DRC | no marker beyond a stock block's | none in the judged rules | signoff-06 |
| Routing rules | no marker | none | signoff-06 |
| Transition | at most 0.32 ns | none over (12 pins at up to 0.3261 ns before the repair stage) | signoff-06 |
| LVS, gatesim, equivalence | pass | pass | signoff-06 |
| Bench runs | all pass | 11 of 11 | signoff-06 |
| Mutants | 85% and 70% caught | 26 of 30 caught and 3 proved equivalent (86.7%), 19 of 20 (95%) | signoff-06 |
| Coverage | 90% lines and branches | 98.0% lines, 98.4% branches | signoff-06 |
| Scan chains flushed | every chain | 9 of 9 (876, 869 and 1,009 flops) | make scan-check on place-04 |
| Control outputs known after reset | no X | none X in Icarus from unknown flops | make xprop-check on place-04 |

What is closed: the specification, the interface, the review table, the two
Murphi models, the full RTL with `RANKER_DEPTH` set from the count, the bench
with mutants and coverage, the constraints by mode, the flow to GDS with its
repair stage on the routed database, and every check of `signoff run` on the
current design.

What is open:
- Two of the project's own checks, also in `signoff/pending`: the clk_core
  insertion delay and skew (378.0 and 85.0 ps), which the tree builder pads
  to balance about 6,000 sinks behind 67 clock gates, and the routed
  utilization of 54.47%, since the outline was sized from synthesis before
  RTL freeze. A tree with SLVT clock buffers gave 325.6 ps and 62.5 ps at the
  tree stage (`runs/eco-01-routed-repair.rst`); it is not yet in the flow.
- RTL freeze and the outline fixed at freeze have not been declared.
- The cell count stays about 9% above 50,000 at the lowest accepted depth.
- The A1 victim path has no reserved setup margin yet (review row S6), and A1
  itself is not built.
- At a core period of 1.5 ns, which the specification does not use, two bench
  runs (merge and hub_reset) fail their wait for a report. The cause is not traced.
- Three mutants survive that the bench cannot show, by reasoning that is not a
  proof; they are listed in `doc/verification.rst`.
- The flow's guards against an illegal macro and an unconnected supply have not
  been seen to fail on a bad input.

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

The tools are those installed on the machine: Yosys, OpenROAD, Verilator and
KLayout, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off. `rumur` (Debian package)
is needed for `make model` only.

| Command | What it does |
| --- | --- |
| `make test` | The CI test: `signoff` lock, design, bench, coverage and mutants; the flow through placement; `signoff --early` on the placed database; the floorplan checks |
| `make bench` | The eleven bench runs with Verilator |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow stages, each with its checkpoint under `build/pfu/`; `eco` repairs the routed database and reroutes only what changed |
| `make scan-check`, `make xprop-check` | Scan shift through every chain and the four-state reset run, each with its bad case (`test-scan-check`, `test-xprop-check`) |
| `make clock-check`, `vt-check`, `layer-check`, `utilization-check` | Insertion delay and skew, SLVT share, signal layers and utilization of the routed design, each with its `test-` bad case |
| `signoff run signoff/pfu.toml` | The whole sign-off run on `build/pfu/6_final.*` |
| `make flow-checks` | Floorplan and scan check, spare coverage, and the check's bad case |
| `make layout-picture` | `build/pfu/reports/layout.png` |
| `make model` | The Murphi models (outside CI, about seven minutes) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
