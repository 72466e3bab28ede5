# Solleret-ITU

Solleret-ITU is the instance transform and oriented-box test unit of the
ray-tracing core. It takes a ray at an instance leaf, fetches the 96-byte
instance record through a 64-line instance cache, transforms the ray into
the instance's object space with a fused dot product, and tests it against
the four child boxes of the root node with directed rounding, so that no box
is missed. Results leave in arrival order through a 64-slot reorder buffer.
The block is one flat ASAP7 hard macro, `solleret_itu`, with seven SRAMs,
closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C.

![routed layout](doc/images/routed_1_1.png)

The picture is the routed layout of release 1.1 (230.04 by 153.36 um, M1
to M7 shown, `make eco1-picture`): the stash pair at the north-west corner,
the reorder pair at the north-east corner, the record SRAMs on the south
edge, and the bus band between record 1 and record 2. It differs from
release 1.0 (`doc/images/routed.png`) by 15 cells near the APB block and
the cache's lookup logic.

## Releases

| version | commit | state | record |
|---|---|---|---|
| 1.0 | ec3f2bc | signed off: `make signoff` and `--release` both SIGNOFF PASS | `runs/release_1_0.rst` |
| 1.1 | e9efc2b | signed off: `make signoff` SIGNOFF PASS for both levels, `--release` SIGNOFF PASS for the ECO level | `runs/release_1_1.rst`, `runs/eco1.rst` |

Release 1.1 is release 1.0 with change 1, the CONTROL register at APB
offset 0x014 whose bit 0, CACHE_DISABLE, runs the unit with its instance
cache out of use (register map, Control). It is made as a functional ECO on
the routed 1.0 database: the RTL change is a patch in `eco/patches`, applied
by make to a copy of the sources, and `make eco1` edits the routed 1.0
netlist by script (15 new cells, no 1.0 cell moved, resized or removed),
places, stitches, routes and repairs only the change, and writes the 1.1
DEF, netlist and GDS. Its sign-off configuration is
`signoff/solleret_itu_eco1.toml`. The 1.1 shift constraints also time
`scan_en`, which 1.0 held by case analysis. `doc/releases.rst` lists the
releases with their verdicts.

## Targets and results

Releases 1.0 and 1.1 are **signed off**. The 1.1 column comes from one
build alone (run `release_1_1`): `make signoff SIGNOFF_FLAGS=--record` from
a clean clone of commit e9efc2b gave `SIGNOFF PASS solleret_itu: 29 passed;
not applicable: frozen, antenna, levels, faults, record` and `SIGNOFF PASS
solleret_itu_eco1: 30 passed; not applicable: antenna, levels, faults,
record`, with the hand-off views and the project's checks passing on both
layouts, and `signoff run signoff/solleret_itu_eco1.toml --release` on the
same build gave `SIGNOFF PASS solleret_itu_eco1: 31 passed; not applicable:
antenna, levels, faults`. The 1.0 column is the release 1.0 build's, and
the same `make signoff` gave 1.0 the same figures again.

| target | limit | 1.0 | 1.1 | run |
|---|---|---|---|---|
| setup and hold, both modes, SS, TT and FF, routed | no negative slack | setup +32.2 ps at SS; hold +10.6 ps at FF, +27.7 ps at SS | setup +15.5 ps at SS; hold +10.6 ps at FF, +27.7 ps at SS | sign-off `slack` |
| clock skew at port registers | at most 47.15 ps | 41.2 ps at SS | 41.2 ps at SS | sign-off `clocks` |
| clock slew at register clock pins | at most 60 ps at TT | 35.6 ps | 35.6 ps | sign-off `clocks` |
| cache-hit latency | at most 38 cycles | 35 cycles | 35 cycles | bench `hit_latency` |
| ray rate | 176.5 M rays/s | 176.7 M rays/s | 176.7 M rays/s | bench `workload` |
| stage delays (hit pipeline) | 471.5 to 943 ps | 29 stages, 661.8 to 920.4 ps | 29 stages, lookup 935.6 ps | `make checks` |
| fan-out of datapath registers | at most 24 sinks | 23 | 23 | `make checks` |
| SLVT share | at most 25% of cells | 3.2% | 3.2% | `make checks` |
| die outline | 230.04 x 153.36 um, at most 35,279 um2 | 35,278.9 um2 | 35,278.9 um2, outline frozen | sign-off `goals`, `frozen` |
| utilization | 54% at the floorplan | 59.6% routed | 59.6% routed | sign-off, `make checks` |
| ECO: cells added, removed, resized, moved | at most 20, 0, 0, 0 | n/a | 15, 0, 0, 0 | sign-off `frozen`, `goals` |
| ECO: nets rerouted | at most 45 | n/a | 37 | sign-off `frozen`, `goals` |
| ECO: ports, pins, pin order, outline, placement, clock tree kept | unchanged, CONTROL flop listed | n/a | 7 of 7 | sign-off `frozen` |
| equivalence | final netlist equal to synthesis and RTL | pass | pass | sign-off `equiv`, `rtl` |
| static IR drop | 3% per rail | 1.22% (VDD), 1.88% (VSS) | 1.22% (VDD), 1.88% (VSS) | sign-off `ir` |
| power | reported | 64.7 mW at TT | 64.7 mW at TT | sign-off `power` |
| routing, DRC, LVS | M1 to M7, no violation | pass | pass | sign-off |
| timing audit (sdc, constrained, exceptions, clocks) | pass | pass | pass | sign-off |
| scan | 16 + 1 chains, flushed | 17 chains flush | 17 chains flush, chain 9 at 834 flops | `make checks` |
| function | bit-exact against the model | 12 runs, 100% coverage, 29 of 30 and 19 of 20 mutants | 12 runs with the CACHE_DISABLE cases, 100% coverage, 29 of 30 and 19 of 20 mutants | sign-off |
| hand-off views | committed views equal the built ones | 7 of 7 | 7 of 7, scan_en arcs in the shift views | sign-off `rebuilt`, view checks |

## What is closed and what is open

Closed for 1.0: the specification, the interface and register documents,
the review table, the reference model, the Murphi models of the cache
protocol, the RTL, the benches, the flow to GDS in the frozen outline, the
hand-off views, the integration notes and the project's own checks. Its
sign-off passes with an empty `signoff/pending`.

Closed for change 1: the register is specified in the register map, the
interface and the specification; findings 12 to 15 of its review are in the
review table; both Murphi models carry the bit (the message model in full,
the pipeline model in a run at one line and two instances) with the new
invariant and three broken variants that fail; the RTL and bench patches;
the ECO stage with its equivalence proofs; the 1.1 views; CI runs the
sign-off RTL checks of both levels.

Closed for release 1.1: its sign-off from a clean checkout, both levels and
the release run, with an empty `signoff/pending` (`runs/release_1_1.rst`).

Open:

- Three bench cases of change 1 were added after the release (commit
  0ab613b): the time a CONTROL write takes effect, CONTROL writes cut off by
  an APB reset, and the bit changed while rays wait. They pass on the
  patched RTL and each of their checks was seen to fail on a broken copy
  (`tb/README.rst` in the patched copy, Checks seen to fail), but release
  1.1 was judged with the bench of its own commit, without them.
- `make eco1-bench-poppy` fails one run, a listed miss: in the four-state
  simulator, apb_reset with seed 1 reports "rays stopped during the APB
  reset" in a CONTROL write cut with the cache disabled. A traced copy of
  the bench showed 44 rays in flight and the next result 21.8 ns after
  `presetn` fell, just after the reset, so the check that results leave
  while `presetn` is low is stricter than its rule. The other eleven runs,
  seeds 2 to 5 of that run and Verilator seeds 1 to 7 pass
  (`tb/README.rst` in the patched copy, Cut CONTROL writes).
- A parked ray retried early at a change of the bit shows at the ports only
  as a changed request count, when the retry falls while the bit is 0 and
  the bit ends at 1 (the ray then attaches to the pending line), or as a
  held intake when such retries take the lookup. A retry that finds the
  line still locked otherwise costs one lookup cycle and nothing else.
- A ray accepted before a CONTROL write starts is looked up with the old
  value only when its intake lookup is made in the next cycle. A ray that
  waits in the input registers can see either value (interface, Cache
  disable); the bench checks the old value only with the unit idle.
- CI takes 18.3 minutes alone, close to its 20-minute aim; the 1.0 mutant
  check ends last. It had passed 40 minutes with the three new cases until
  the patched bench made its APB accesses in one process
  (`runs/ci_time.rst`).
- The ECO costs the lookup stage 25 ps: its worst path is 935.6 ps against
  943, and setup at SS is +15.5 ps against +32.2 in 1.0.
- The sign-off notes of 1.0 stand for both releases: the DRC deck ran on 77
  of 384 windows, with 47,900 markers in 13 stock-broken rules not judged;
  ASAP7 has no LVS deck; the routed equivalence rests on random cycles for
  some compare points; SRAM figures rest on typical-only views.
- Two mutants survive the sign-off mutant check in both releases and are
  proved equal to the design by `make mutant-proofs` (outside CI).
- Port skew passes with 6 ps to spare, and hold at FF with 10.6 ps.
- DOT_UNITS = 2 is not run by the top-level bench; the size is 26% above the
  planned 52,000 cells; the clock tree's wires keep double spacing only.

## Building and testing

The test command is `make test`: the model self-test, the unit benches and
the top-level bench. CI (`.ci/run`) runs it together with the sign-off
command's RTL checks (lock, design, bench, coverage, mutants) of both
levels, 1.1 on the patched copy, and `make
flow-ci` (synthesis and layout through the stitched placement, the floorplan
check with its bad copies, the planted faults of the flow, the early
sign-off and equivalence). Run alone on a fresh clone of commit a817652, it
passed in 18.3 minutes, and in 17.5 minutes on commit e9b186f
(`runs/ci_time.rst`).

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
| `make eco1-project`, `make eco1-bench` | the patched copy of change 1 and its bench |
| `make eco1`, `make eco1-handoff`, `make eco1-views` | the ECO of change 1 on the routed 1.0 database, and the 1.1 views |
| `make signoff` | both levels from a clean checkout: the 1.0 flow, the ECO, the hand-off views, the sign-off command on both configurations and the project's checks on both layouts; its last lines are the two verdicts, and it fails unless both are SIGNOFF PASS with every check passing |

A release is `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
with an empty `build/`, then `signoff run signoff/solleret_itu_eco1.toml
--release` once it has ended. The project's own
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
- `doc/releases.rst`: the releases, their commits and verdicts.
- `views/`, `views/eco1/`: the committed hand-off views of 1.0 and 1.1
  (generated).
- `eco/`: the patches and ECO scripts of change 1.
- `runs/`: the table of runs and a record of each run that decided something.
