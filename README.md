# Solleret-ITU

Solleret-ITU is the instance transform and oriented-box test unit of the
ray-tracing core. It takes a ray at an instance leaf, fetches the 96-byte
instance record through a 64-line instance cache, transforms the ray into
the instance's object space with a fused dot product, and tests it against
the four child boxes of the root node with directed rounding, so that no box
is missed. Results leave in arrival order through a 64-slot reorder buffer.
The block is one flat ASAP7 hard macro, `solleret_itu`, with seven SRAMs,
closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![placed layout](doc/images/placed.png)

The picture is the detailed placement of commit 0c0c9d5 (230.04 by 153.36
um): the stash pair at the north-west corner, the reorder pair at the
north-east corner, the record SRAMs on the south edge, and the 25 um bus band
between record 1 and record 2.

## Targets and results

The design is **not signed off**. Figures are from the runs named in
`runs/`, on the commit given.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock at SS, placed, func mode | WNS no worse than -47 ps | +41.5 ps, TNS 0 (ideal clocks) | `placed_timing`, 0c0c9d5 |
| cache-hit latency | at most 38 cycles | 35 cycles | bench `hit_latency`, 0fe2543 |
| ray rate | one ray every 6 cycles (176.5 M rays/s) | 6.000 cycles (176.7 M rays/s) | bench `workload`, 0fe2543 |
| size | about 52,000 cells planned | 65,186 cells at DOT_UNITS = 1 | `synthesis_dot_units`, 0c0c9d5 |
| utilization at the floorplan | 54% | 54.7% (56.1% after repair) | `placed_timing`, 0c0c9d5 |
| die outline | 1.5:1, long side east-west | 230.04 x 153.36 um | `placed_timing`, 0c0c9d5 |
| SLVT share | at most 25% of cells | 3.3% | `placed_timing`, 0c0c9d5 |
| arithmetic | bit-exact against the model | every unit and bench result exact | `make test` |
| routing, IR drop, DRC, LVS, hold at FF | sign-off limits | not yet run | |

## What is closed and what is open

Closed: the specification, the interface and register documents, the
review table, the bit-exact reference model and its containment self-test,
the Murphi models of the cache protocol, the full RTL at one dot-product unit,
the unit benches and the twelve-run testbench (all pass, in Verilator and in
the four-state simulator), coverage and mutants in the sign-off command's
RTL checks, and the flow from synthesis through detailed placement with its
checks (floorplan and scan check, planted-fault checks, early sign-off,
equivalence of the stitched netlist with the RTL).

Open: the clock tree, routing, GDS and the whole sign-off run, the
project's own stage-delay, fan-out, Vt-mix and scan-flush scripts, power and
IR drop, and RTL freeze. Every check that the sign-off command cannot judge
yet is listed with its reason in `signoff/pending`.

## Building and testing

The test command is `make test`: the model self-test, the unit benches and
the top-level bench. CI (`.ci/run`) also runs the sign-off command's RTL
checks and `make flow-ci` (synthesis and layout through the stitched
placement, the floorplan check, the planted-fault checks, the early sign-off
and equivalence).

| target | what it does |
|---|---|
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model-selftest` | containment and arithmetic self-test of the model |
| `make model` | Murphi models of the cache protocol (outside CI, needs rumur) |
| `make unit` | unit benches of the arithmetic against the model |
| `make bench` | the twelve top-level bench runs in Verilator |
| `make synth` ... `make detail` | one flow stage each, rerun when its inputs change |
| `make flow-ci` | the flow through global placement and its checks |

The project needs Verilator, OpenROAD, Python 3 with NumPy, the ASAP7 kit
and the OpenROAD flow's ASAP7 platform, the `signoff` command, which is the
project's sign-off, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` lists with their versions and
the steps they run. `build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: units, arithmetic, pipeline schedule, cache
  protocol, resets and clocking, size and floorplan.
- `doc/protocol_check.rst`: the model check of the cache protocol.
- `doc/interface.rst`, `doc/registers.rst`: ports and registers.
- `doc/design_review.rst`: the review findings of the plan and their tests.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
