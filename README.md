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

The picture is the routed layout (230.04 by 153.36 um, M1 to M7 shown) of the
run `ir_grid` in `runs/`: the stash pair at the north-west corner, the
reorder pair at the north-east corner, the record SRAMs on the south edge,
and the bus band between record 1 and record 2.

## Targets and results

The design is **not signed off**: no whole run of the sign-off command has
finished (see below). The RTL is frozen at commit 8ab65c2. Layout figures
come from the layout tool's reports of run `ir_grid`, built from commit
9c594e5, and from the sign-off command's run on that layout, which left out
the checks that wait for its timing audit. In that run lock, size,
structure, placement, grid, crossings, parasitics, slack, corners, lvs,
equiv, macros, power, routing, gatesim, ir and drc passed.

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, both modes, SS, TT and FF, routed | no negative slack | sign-off `slack` passes (42 items); layout tool: setup +21.8 ps at SS, hold +8.8 ps at FF | `ir_grid` |
| cache-hit latency | at most 38 cycles | 35 cycles | bench `hit_latency` |
| ray rate | 176.5 M rays/s | 6.000 cycles a ray, 176.7 M rays/s | bench `workload` |
| stage delays (hit pipeline) | 471.5 to 943 ps | 29 stages, 731.7 to 909.1 ps | `make checks`, packed RTL layout |
| fan-out of datapath registers | at most 24 sinks | 24 | `make checks`, packed RTL layout |
| SLVT share | at most 25% of cells | 3.0% | `make checks`, packed RTL layout |
| utilization | 54% at the floorplan | 54.7% at the floorplan, 60.1% routed | `placed_timing`, `make checks` |
| die outline | 1.5:1, long side east-west | 230.04 x 153.36 um | `placed_timing` |
| static IR drop | 3% per rail, each SRAM at 1.5 mW | 1.22% (VDD), 1.31% (VSS); power 54 mW on the workload | sign-off `ir` and `power`, `ir_grid` |
| size | about 52,000 cells planned | 65,186 cells at DOT_UNITS = 1 | `synthesis_dot_units` |
| routing, DRC, LVS | M1 to M7, no violation | 0 router violations, 0 global overflow against tracks; sign-off `routing`, `drc` and `lvs` pass | `ir_grid` |
| scan | 16 + 1 chains, flushed | 17 chains flush 256 bits each | `make checks` |
| arithmetic | bit-exact against the model | every unit and bench result exact | `make test` |

## What is closed and what is open

Closed: the specification, the interface and register documents, the review
table, the bit-exact reference model with its containment self-test, the
Murphi models of the cache protocol, the full RTL at one dot-product unit
(frozen), the unit benches and the twelve-run testbench (all pass in
Verilator and in the four-state simulator), coverage and mutants in the
sign-off command's RTL checks (29 of 30 and 19 of 20 mutants caught), the
flow from synthesis to GDS with its routed ECO stage, and the project's own
checks (floorplan and scan, utilization, Vt mix, stage delays, fan-out, scan
flush, unknowns after reset, hand-off view consistency), each seen to fail
on a planted fault.

Open, each listed with its figure and cause in `signoff/pending`:

- No whole sign-off run has finished. Its timing audit works through the
  1,573 ports one at a time, at about 9 s a port on the routed design, so
  the `sdc`, `constrained`, `exceptions`, `clocks` and `record` checks take
  some five hours. They passed in the early run on the placed design.
- The `rtl` check reads the RTL since the arrays were packed, but 564 of
  13,408 registers are not proved: 548 dot-product registers that synthesis
  restructured are unmatched and 16 box-test registers differ under the
  check's reader. The stitched netlist is proved equal to the RTL by
  `make equivalence`, and the bench passes on the final netlist.
- One clock leaf drives 25 pins against the SDC's fan-out limit of 24,
  because the tree stage joins an SRAM clock pin to a full leaf.
- The size is 25% above the planned 52,000 cells; the specification
  corrects the plan.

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
