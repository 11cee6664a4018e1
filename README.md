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
the filled and routed design.

## Status

The design is not signed off. The RTL, the bench, the constraints and the whole
flow to GDS are in place, and a whole `signoff run` on the routed design gives
SIGNOFF OPEN: 25 checks pass and three stand in `signoff/pending`: a hold miss of 2.9 ps at
FF on one scan input, the static IR drop of both rails, and two DRC rules on the
power grid's via stacks. The clk_core insertion delay also misses its cap.

The figures below come from the routed design of run route-01 and sign-off runs
signoff-01 and signoff-02 (design of commit 8a265a3, sign-off configuration of
commit 11e9b5a; `runs/signoff.csv` is written by `signoff run --record`), the
placed design of run place-04 (commit 755830d), and the bench at commit 9b48a40.
The runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS | 1,176 ps | +8.0 ps routed (place-04: -36.4 ps placed, bound -59 ps) | signoff-01 |
| Hub clock, setup at SS | 1,000 ps | +28.9 ps routed (place-04: +15.4 ps placed) | route-01 |
| Hold at FF | met | -2.9 ps on one scan input (clk_core); +13.5 ps on clk_hub | signoff-01 (pending) |
| Records per 1,000 core cycles | at least 800 | 864 | bench workload |
| Descriptors per 1,000 hub cycles within a pass | at least 1,000 | 1,000 | bench workload |
| Placed cells | about 50,000 | 54,729 placed (1,443 spares), 60,536 routed; depth 24, the lowest accepted | place-04, route-01 |
| Utilization, spares in | 54%, 1.5:1 | 54.07% routed (51.5% placed) over a 205.8 x 136.4 um core, 1.51:1 | make utilization-check on route-01 (missed) |
| Spares | about 2% of cell area, every cell within 25 um | 1.89%, farthest cell 21.0 um | place-04 |
| SLVT share | at most 32% | 0.2% (121 cells) | make vt-check on route-01 |
| Insertion delay, per domain | at most 350 ps | clk_core 373 ps, clk_hub 133 ps at SS | make clock-check on route-01 (missed) |
| Skew, per domain | at most 80 ps | clk_core 78.4 ps, clk_hub 17.1 ps at SS | make clock-check on route-01 |
| Signals on M1 to M7 | M1 to M7 | no signal or clock net above M7 | make layer-check on route-01 |
| Static IR drop | 3% per rail | VDD 5.95%, VSS 9.97% | signoff-01 (pending) |
| DRC | no marker beyond a stock block's | M6.W.2 (62), V7.M7.EN.1 (34) on the grid's via stacks | signoff-01 (pending) |
| LVS, gatesim, equivalence | pass | pass | signoff-01 |
| Bench runs | all pass | 11 of 11 | signoff-01 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff-01 |
| Coverage | 90% lines and branches | 98.0% lines, 98.4% branches | signoff-01 |
| Scan chains flushed | every chain | 9 of 9 (876, 869 and 1,009 flops) | make scan-check on place-04 |
| Control outputs known after reset | no X | none X in Icarus from unknown flops | make xprop-check on place-04 |

What is closed: the specification, the interface, the review table, the two
Murphi models, the full RTL with `RANKER_DEPTH` set from the count, the bench
with mutants and coverage, the constraints by mode, the flow to GDS, and a
whole sign-off run with every miss listed.

What is open:
- The three sign-off misses above, and two of the project's own checks, also in
  `signoff/pending`: the clk_core insertion delay, which the tree builder pads to
  balance about 6,000 sinks behind 67 clock gates, and the routed utilization of
  54.07%, since the outline was sized from synthesis before RTL freeze.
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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | The flow stages, each with its checkpoint under `build/pfu/` |
| `make scan-check`, `make xprop-check` | Scan shift through every chain and the four-state reset run, each with its bad case (`test-scan-check`, `test-xprop-check`) |
| `make clock-check`, `vt-check`, `layer-check`, `utilization-check` | Insertion delay and skew, SLVT share, signal layers and utilization of the routed design, each with its `test-` bad case |
| `signoff run signoff/pfu.toml` | The whole sign-off run on `build/pfu/6_final.*` |
| `make flow-checks` | Floorplan and scan check, spare coverage, and the check's bad case |
| `make layout-picture` | `build/pfu/reports/layout.png` |
| `make model` | The Murphi models (outside CI, about seven minutes) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
