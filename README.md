# Solleret-ITU

Solleret-ITU is the instance transform and oriented-box test unit of the
ray-tracing core. It takes a ray at an instance leaf, fetches the 96-byte
instance record through a 64-line instance cache, transforms the ray into
the instance's object space with a fused dot product, and tests it against
the four child boxes of the root node with directed rounding, so that no box
is missed. Results leave in arrival order through a 64-slot reorder buffer.
The block is one flat ASAP7 hard macro, `solleret_itu`, with seven SRAMs,
closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![routed layout](doc/images/routed.png)

The picture is the routed layout (230.04 by 153.36 um, M1 to M7 shown) of
commit 23f17fe (run `signoff_whole` in `runs/`): the stash pair at the
north-west corner, the reorder pair at the north-east corner, the record
SRAMs on the south edge, and the bus band between record 1 and record 2.

## Targets and results

The design is **not signed off**. The whole sign-off run on the layout of
commit 9929ac9 (run `signoff_whole` in `runs/`) passed 27 checks and failed
`clocks`: 16 register clock pins had 83.5 ps of slew at TT against 60 ps.
Commit 23f17fe gives the SRAM clock pins and three far-hung clock gates
leaf buffers of their own. On that layout sign-off's TT timing (run
`twin3_check`, whose `slack` and `electrical` checks pass) reads at most
56.1 ps on any register clock pin, but its `clocks` check had not reached a
verdict at this commit. The figures below are from the whole run unless a row
says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, both modes, SS, TT and FF, routed | no negative slack | sign-off `slack` passes (42 items); setup +21.6 ps at SS, hold +10.3 ps at FF | whole run, `review_barrier` |
| cache-hit latency | at most 38 cycles | 35 cycles | bench `hit_latency` |
| ray rate | 176.5 M rays/s | 6.000 cycles a ray, 176.7 M rays/s | bench `workload` |
| stage delays (hit pipeline) | 471.5 to 943 ps | 29 stages, 667.5 to 927.8 ps | `make checks` on the final layout |
| fan-out of datapath registers | at most 24 sinks | 24 | `make checks` on the final layout |
| SLVT share | at most 25% of cells | 2.9% | `make checks` on the final layout |
| utilization | 54% at the floorplan | 54.7% at the floorplan, 58.6% routed | `placed_timing`, `make checks` |
| die outline | 1.5:1, long side east-west | 230.04 x 153.36 um | `placed_timing` |
| static IR drop | 3% per rail, each SRAM at 1.5 mW | 1.90% (VDD), 1.21% (VSS); power 65.0 mW on the workload at TT | sign-off `ir` and `power`, whole run |
| size | about 52,000 cells planned | 65,563 cells at DOT_UNITS = 1 (13,410 registers) | synthesis of commit 0458189 |
| routing, DRC, LVS | M1 to M7, no violation | 0 router violations, 0 global overflow against tracks; sign-off `routing`, `drc` and `lvs` pass | whole run |
| scan | 16 + 1 chains, flushed | 17 chains flush 256 bits each | `make checks` on the final layout |
| arithmetic | bit-exact against the model | every unit and bench result exact | `make test` |

## What is closed and what is open

Closed: the specification, the interface and register documents, the review
table with both reviews' cases, the bit-exact reference model with its
containment self-test, the Murphi models of the cache protocol (with the
base write barrier), the full RTL at one dot-product unit, the unit benches
and the twelve-run testbench (all pass in Verilator), coverage and mutants
in the sign-off command's RTL checks, the flow from synthesis to GDS with
its routed ECO stage, and the project's own checks (floorplan and scan,
utilization, Vt mix, stage delays, fan-out, scan flush, unknowns after
reset, hand-off view consistency), each seen to fail on a planted fault.

The second review's three cases are answered in the review table: the base
write is now a barrier between record tables (RTL change 09bc3d5, bench run
`base_barrier`), a short core reset during an APB write was already safe
through the core's reset notice (bench run `short_reset`), and a tiny
negative offset already flushed outward (special case of the model and
bench).

Open, listed in `signoff/pending` with its figure and cause:

- Clock slew at TT: the fix of commit 23f17fe has not been judged by the
  sign-off command's `clocks` check (it needs the timing audit, about an
  hour), so no whole run has passed.

Also open, and not failing any check:

- The hold margin at FF is 10 ps in this block; timing at the top can read
  hold 4 to 6 ps worse than the block alone.
- A base write that an APB reset drops during its wait is specified but not
  covered by a bench run.
- DOT_UNITS = 2 is not run by the bench, which cannot override parameters;
  the unit benches cover the datapath at both counts.
- The size is 26% above the planned 52,000 cells; the specification corrects
  the plan.
- The clock tree's wires keep double spacing only, since the router dropped
  double width.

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
| `make synth` ... `make eco`, `make final` | one flow stage each, rerun when its inputs change; `final` writes the DEF, netlist, GDS and picture |
| `make flow-ci` | the flow through global placement and its checks |
| `make checks`, `make check-fails` | the project's own checks, and each one's planted fault |
| `make handoff` | LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS, stage-delay and fan-out reports |
| `make signoff` | the whole flow, the sign-off command, the project's checks and the hand-off |

The project's own checks are listed in `doc/checks.rst`. The project needs
Verilator, OpenROAD, KLayout, Python 3 with NumPy, the ASAP7 kit and the
OpenROAD flow's ASAP7 platform, the `signoff` command, which is the project's
sign-off, and the team's synthesis, layout, simulation and equivalence
tools, which `tools/README.rst` lists with their versions and the steps they
run. `build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: units, arithmetic, pipeline schedule, cache
  protocol, resets and clocking, size, floorplan, RTL freeze.
- `doc/protocol_check.rst`: the model check of the cache protocol.
- `doc/interface.rst`, `doc/registers.rst`: ports and registers.
- `doc/design_review.rst`: the review findings of the plan and their tests.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/checks.rst`: the project's own checks.
- `runs/`: the table of runs and a record of each run that decided something.
