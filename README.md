# Zydeco-PFU

Zydeco-PFU is the page-fault unit of one memory partition of a discrete GPU. It
takes tiled-resource faults from four texture samplers, counts repeats in a
2,048-entry fault table held in eight 256x64 SRAMs, ranks the most urgent faults
(coarsest mip level first, then highest count) and writes them as 128-bit
descriptors to the driver's ring over a credit-based hub link. It is one flat
block, `pfu`, in ASAP7 at 850 MHz (core) and 1.0 GHz (hub), with ten SRAM macros.

![Routed design, run eco-03](runs/eco-03-layout.png)

The picture is the filled and routed design of run eco-03 (commit 0386fe8): the
eight table macros in two rows with their pins facing the channels, the two
queue macros in the east, and the M8/M9 power mesh over the standard cells.

## Status

The RTL is frozen and the outline is fixed: a die of 209.142 x 140.130 um
(29,307 um2) around a core of 206.982 x 137.970 um (28,557 um2). A whole
`signoff run` on the routed and repaired design, both modes at every corner
(run signoff-08), gives SIGNOFF PASS: 28 checks pass and none is pending. Every one of the
project's own checks passes on the same design. `make signoff` in a clean
checkout of commit 9452551 rebuilt the same layout (an identical DEF) and passed
every part in 63 minutes at 8 threads (run signoff-09).

The figures below come from the routed design of run eco-03 and sign-off run
signoff-08 (commit 0386fe8; `runs/signoff.csv` is written by `signoff run
--record`), the placed design of run route-04 (commit 65e7275), and the bench
at commit ef68335. The runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1,176 ps | +16.6 ps routed (worst of both clocks in sign-off +14.9 ps) | eco-03, signoff-08 |
| Hub clock, setup at SS | 1,000 ps | +14.9 ps routed | eco-03, signoff-08 |
| Hold at FF | met | +7.2 ps (clk_core), +14.4 ps (clk_hub) | signoff-08, eco-03 |
| Records per 1,000 core cycles | at least 800 | 864 | bench workload |
| Descriptors per 1,000 hub cycles within a pass | at least 1,000 | 1,000 | bench workload |
| Placed cells | about 50,000 | 61,233 routed (1,443 spares); depth 24, the lowest accepted | eco-03 |
| Utilization, spares in | 54%, 1.5:1 | 53.49% over the frozen core, 1.5002:1 | make utilization-check on eco-03 |
| Spares | about 2% of cell area, every cell within 25 um | 1.89%, farthest cell 21.3 um | make spare-coverage on route-04 |
| SLVT share | at most 32% | 1.8% (1,091 cells) | make vt-check on eco-03 |
| Insertion delay, per domain | at most 350 ps | clk_core 314.3 ps, clk_hub 121.3 ps at SS | make clock-check on eco-03 |
| Skew, per domain | at most 80 ps | clk_core 58.1 ps, clk_hub 23.8 ps at SS | make clock-check on eco-03 |
| Signals on M1 to M7 | M1 to M7 | no signal or clock net above M7 | make layer-check on eco-03 |
| Static IR drop | 3% per rail | VDD 2.167%, VSS 2.122% | signoff-08 |
| DRC | no marker beyond a stock block's | none in the judged rules | signoff-08 |
| Clock pin slew at TT | at most 60 ps | 36.6 ps worst | signoff-08 |
| LVS, gatesim, equivalence | pass | pass | signoff-08 |
| Bench runs | all pass | 12 of 12 | signoff-08 |
| Mutants | 85% and 70% caught | 28 of 30 caught and 3 proved equivalent (93.3%), 19 of 20 (95%) | signoff-08 |
| Coverage | 90% lines and branches | 98.0% lines, 98.4% branches | signoff-08 |
| A1 victim path reserve at SS | 200 ps (project's, review row S6) | +213.4 ps | make victim-paths on eco-03 |
| Scan chains flushed | every chain | 9 of 9 (876, 869 and 1,009 flops) | make scan-check on eco-03 |
| Control outputs known after reset | no X | none X in Icarus from unknown flops | make xprop-check on eco-03 |

What is closed: the specification, the interface, the review table, the two
Murphi models, the frozen RTL with `RANKER_DEPTH` set from the count, the
bench with mutants and coverage, the constraints by mode, the flow from a clean
checkout to GDS with its repair stage on the routed database, the hand-off
views (`make views`), and every check of `signoff run` and of the project's own
scripts on the current design.

RTL freeze was declared at commit 65e7275. From then on an RTL change needs a
reason from a report, a review row or a failing test.

What is open:
- The cell count stays about 9% above 50,000 at the lowest accepted depth.
- A1 is built only to its logic step. The RTL and bench patches (`eco/a1`,
  `make a1-rtl`, `make a1-bench`) pass 15 of 15 runs on the patched RTL, and the
  trial ECO on the routed A0 database (`make a1-eco-logic`, run a1-eco-01)
  rewires 40 spare cells with no cell added, moved or resized. It is proved
  equivalent to the patched RTL by the sign-off equivalence check and passes
  the A1 bench as a gate netlist. It is not yet routed, so its timing rests on a
  placement estimate (+127 ps on the victim path at SS), and A1's sign-off
  configuration, views and the XOR against A0 do not exist. The A1 rule that a drop wins over a
  clear in the same cycle is not visible at the ports and is not checked.
- Two mutants survive that the bench cannot show: `want_next` stuck at 0
  changes only the order and length of a walk, which the specification leaves
  free, and `config_apply` inverted needs a record held in a port register
  longer than any run holds one. Both rest on reasoning, not a proof
  (`doc/verification.rst`, section 8).
- The sign-off equivalence with the RTL rests on 20,000 random cycles for 28 of
  its 25,214 compare points (`config_unit.core_data_held`), as the check notes;
  the rest is proved.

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
| `make test` | The CI test: `signoff` lock, design, bench, coverage and mutants; the front_empty proof; the A1 bench on the patched RTL; the flow through placement; `signoff --early` on the placed database; the floorplan checks |
| `make bench` | The twelve bench runs with Verilator |
| `make proof` | The k-induction proof that the front_empty mutant is equivalent, and its case that must fail (SymbiYosys) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow stages, each with its checkpoint under `build/pfu/`; `eco` repairs the routed database and reroutes only what changed |
| `make scan-check`, `make xprop-check` | Scan shift through every chain and the four-state reset run, each with its bad case (`test-scan-check`, `test-xprop-check`) |
| `make clock-check`, `vt-check`, `layer-check`, `utilization-check` | Insertion delay and skew, SLVT share, signal layers and utilization of the routed design, each with its `test-` bad case |
| `signoff run signoff/pfu.toml` | The whole sign-off run on `build/pfu/6_final.*` |
| `make views` | The hand-off views in `build/pfu/views/`: GDS, LEF, netlists, SPEF, Liberty at SS, TT and FF, SDC by mode |
| `make signoff` | Every stage from a clean checkout to the views, the whole sign-off run, then every one of the project's own checks on the routed design; fails if any part fails |
| `make flow-checks` | Floorplan, supply and scan check, spare coverage, and the check's bad cases |
| `make a1-rtl`, `make a1-bench` | The A1 RTL patch applied to a copy and linted; the A1 and A0 bench runs on it |
| `make a1-eco-logic`, `a1-eco-equiv`, `a1-eco-bench` | The A1 spare rewiring on the routed A0 database, its equivalence with the patched RTL, and the A1 bench on its netlist |
| `make victim-paths` | Setup slack of the paths that the A1 victim change edits, against the 200 ps reserve |
| `make layout-picture` | `build/pfu/reports/layout.png` |
| `make model` | The Murphi models (outside CI, about seven minutes) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
