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

The picture is the routed layout of release 1.0 (230.04 by 153.36 um, M1 to
M7 shown): the stash pair at the north-west corner, the reorder pair at the
north-east corner, the record SRAMs on the south edge, and the bus band
between record 1 and record 2.

## Targets and results

The design is **signed off**. Release 1.0 (commit ec3f2bc, tag `v1.0`) was
built by `make signoff` from a clean checkout, whose sign-off run and the
release run (`signoff run signoff/solleret_itu.toml --release`) both ended
in `SIGNOFF PASS solleret_itu: 30 passed; not applicable: frozen, antenna,
levels, faults`, and whose project checks and hand-off view check passed
(run `release_1_0` in `runs/`). Every figure below is from that release
build unless its row names another run.

The worst hold slack is +10.6 ps at FF and +27.7 ps at SS. Flat timing of a
top over a block's netlist was seen to read hold inside the block 4 to 6 ps
worse than the block alone, so a top should expect about 5 ps of hold margin
at FF inside this block. The timing views are written without the input
driving cell, which would otherwise make them read hold about 23 ps better
than flat timing (`doc/integration.rst`).

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, both modes, SS, TT and FF, routed | no negative slack | setup +32.2 ps at SS; hold +10.6 ps at FF, +27.7 ps at SS; all 42 items pass | sign-off `slack` |
| clock slew at register clock pins | at most 60 ps at TT | 35.6 ps | sign-off `clocks` |
| clock skew at port registers | at most 47.15 ps | 41.2 ps at SS, 29.5 at TT, 22.4 at FF | sign-off `clocks` |
| cache-hit latency | at most 38 cycles | 35 cycles | bench `hit_latency` |
| ray rate | 176.5 M rays/s | 6.000 cycles a ray, 176.7 M rays/s | bench `workload` |
| stage delays (hit pipeline) | 471.5 to 943 ps | 29 stages, 661.8 to 920.4 ps | `make checks` |
| fan-out of datapath registers | at most 24 sinks | 23 | `make checks` |
| SLVT share | at most 25% of cells | 3.2% | `make checks` |
| die outline | frozen at 230.04 x 153.36 um, at most 35,279 um2 | 230.04 x 153.36 um, 35,278.9 um2 | sign-off `goals` |
| utilization | 54% at the floorplan | 54.8% at the floorplan, 59.6% routed | floorplan stage, sign-off |
| static IR drop | 3% per rail, each SRAM at 1.5 mW | 1.22% (VDD), 1.88% (VSS) | sign-off `ir` |
| power | reported | 64.7 mW on the workload at TT, 31.6 mW of it in the SRAMs | sign-off `power` |
| size | about 52,000 cells planned | 65,556 cells in synthesis (13,410 registers) | sign-off `size` |
| routing, DRC, LVS | M1 to M7, no violation | 0 router violations; sign-off `routing`, `drc` and `lvs` pass | sign-off |
| scan | 16 + 1 chains, flushed | 17 chains flush 256 bits each | `make checks` |
| function | bit-exact against the model | 12 bench runs and 24 gate-level runs pass; coverage 100% of lines and branches; 29 of 30 and 19 of 20 mutants caught | sign-off `bench`, `gatesim`, `coverage`, `mutants` |
| hand-off views | committed views equal the built ones | 7 of 7 equal; view check passes | sign-off `rebuilt`, `make handoff` |

## What is closed and what is open

Closed: the specification, the interface and register documents, the review
table with both reviews' cases, the bit-exact reference model with its
containment self-test, the Murphi models of the cache protocol, the full RTL
at one dot-product unit, the unit benches and the twelve-run testbench
(Verilator and the four-state simulator), the flow from synthesis to GDS in
the frozen outline with its routed ECO stage, the hand-off views for both
modes at SS and FF (committed in `views/`), the integration notes, and the
project's own checks, each seen to fail on a planted fault. The sign-off
command passes every check with an empty `signoff/pending`.

Open, and not failing any check:

- The sign-off runs passed with notes that say what they did not judge: the
  DRC deck ran on 77 of the die's 384 windows, and 47,900 markers in 13 rules
  that stock blocks also break were not judged; ASAP7 has no LVS deck, so
  the GDS's metal and vias were traced to the cells' pins; the equivalence
  of the routed netlist rests on random cycles for 468 of 42,281 compare
  points (`make equivalence` proves the stitched netlist in full); SRAM
  timing, power and IR drop rest on typical-only views.
- Two mutants survive the sign-off command's mutant check (the leading-one
  flag of bits 119 and 118, and the eligible flag of slot 10). `make
  mutant-proofs` proves both equal to the design by induction (74 runs as
  expected, about 27 minutes on four threads, outside CI); the cache proof
  rests on two intake rules that are checked in all twelve bench runs
  (`make mutant-environment`) but not proved. `tb/README.rst` gives the
  details.
- `scan_en` has no arc in the timing views and is held by case analysis in
  both sign-off modes, so the switch between shift and capture is not timed
  in the block; the integration notes say how the top covers it.
- Port skew passes with 6 ps to spare, and hold at FF with 10.6 ps.
- DOT_UNITS = 2 is not run by the top-level bench, which cannot override
  parameters; the unit benches cover the datapath at both counts.
- The size is 26% above the planned 52,000 cells; the specification corrects
  the plan.
- The clock tree's wires keep double spacing only, since the router dropped
  double width.
- The release run was started beside `make signoff`'s own sign-off run on
  the same build, not after it (`runs/release_1_0.rst`).

## Building and testing

The test command is `make test`: the model self-test, the unit benches and
the top-level bench. CI (`.ci/run`) runs it together with the sign-off
command's RTL checks (lock, design, bench, coverage, mutants) and `make
flow-ci` (synthesis and layout through the stitched placement, the floorplan
check with its bad copies, the planted faults of the flow, the early
sign-off and equivalence).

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
| `make mutant-proofs`, `make mutant-environment` | proofs that the two surviving mutants equal the design, and the bench check of the proofs' intake rules (outside CI) |
| `make handoff`, `make views` | LEF, Liberty for both modes at SS and FF, netlist, SPEF, SDC, GDS and the two reports; `views` copies the committed ones into `views/` |
| `make clock-figures` | insertion delay, skew and slew of both clocks per corner |
| `make signoff` | the whole flow, the hand-off, the sign-off command and the project's checks; its last line is the verdict, and it fails unless that is SIGNOFF PASS with every check passing |

A release is `make signoff` from a clean checkout with an empty `build/`,
then `signoff run signoff/solleret_itu.toml --release`. The project's own
checks are listed in `doc/checks.rst`. The project needs Verilator,
OpenROAD, KLayout, Python 3 with NumPy, the ASAP7 kit and the OpenROAD
flow's ASAP7 platform, the `signoff` command, which is the project's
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
- `views/`: the committed hand-off views (generated).
- `runs/`: the table of runs and a record of each run that decided something.
