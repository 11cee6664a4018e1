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
macros in the east, and the M8/M9 power mesh.

## Status

The design is not signed off. The RTL, the bench, the constraints and the flow
through placement are complete, and the placed design meets the trial targets.
The clock trees, routing, GDS and a whole sign-off run are not built yet.

The figures below come from commit 755830d (flow and RTL) and 9b48a40 (bench
and mutants). The runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS, placed | 1,176 ps, WNS no worse than -59 ps at placement | WNS -36.4 ps, TNS -119.2 ps (11 endpoints) | place-04 |
| Hub clock, setup at SS, placed | 1,000 ps, WNS no worse than -50 ps at placement | WNS +15.4 ps | place-04 |
| Hold at SS, placed, ideal clocks | 10 ps uncertainty | +17.3 ps (core), +44.1 ps (hub) | place-04 |
| Hold at FF | met | not run | open |
| Records per 1,000 core cycles | at least 800 | 864 | bench workload |
| Descriptors per 1,000 hub cycles within a pass | at least 1,000 | 1,000 | bench workload |
| Placed cells | about 50,000 | 54,729 standard cells with 1,443 spares (depth 24, the lowest accepted) | place-04 |
| Utilization, spares in | 54%, 1.5:1 | 51.5% over a 205.8 x 136.4 um core (1.51:1), before trees and routing | place-04 |
| Spares | about 2% of cell area, every cell within 25 um | 1.89%, farthest cell 21.0 um | place-04 |
| SLVT share | at most 32% | 0% | place-04 |
| Insertion delay and skew per domain | 350 ps, 80 ps | no clock tree yet | open |
| Signals on M1 to M7 | M1 to M7 | not routed | open |
| Static IR drop | 3% per rail | not run | open |
| Bench runs | all pass | 11 of 11 pass (`signoff --only bench`) | bench |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | mutants |
| Coverage | 90% lines and branches | 98.0% lines, 98.4% branches | coverage |
| Constraints before routing | `signoff --early` | PASS (lock, placement, constrained, exceptions, sdc) | place-04 |

What is closed: the specification, the interface, the review table, the two
Murphi models, the full RTL with `RANKER_DEPTH` set from the count, the bench
with mutants, the constraints by mode, and the flow through placement within 5%
of both periods.

What is open:
- Clock trees, timing repair with both corners, routing, the ECO stage and GDS.
- A whole `signoff run`: gatesim, equivalence, crossings, slack at every
  corner, power, IR drop, DRC and LVS have not been run.
- The project's own checks that need a tree or routing: scan shift simulation,
  four-state simulation, insertion delay and skew, routing layers.
- The cell count stays about 9% above 50,000 at the lowest accepted depth.
- The A1 victim path has no reserved setup margin yet (review row S6).
- At a core period of 1.5 ns, which the specification does not use, two bench
  runs (merge and hub_reset) fail their wait for a report. The cause is not traced.
- Three mutants survive that the bench cannot show by reasoning; they are listed
  in `doc/verification.rst`.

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
| `make synth`, `make floorplan`, `make place` | The flow stages, each with its checkpoint under `build/pfu/` |
| `make flow-checks` | Floorplan and scan check, spare coverage, and the check's bad case |
| `make layout-picture` | `build/pfu/reports/layout.png` |
| `make model` | The Murphi models (outside CI, about seven minutes) |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.
