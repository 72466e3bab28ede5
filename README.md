# Solleret-ITU

Solleret-ITU is the instance transform and oriented-box test unit of the
ray-tracing core. It takes a ray at an instance leaf, fetches the 96-byte
instance record through a 64-line instance cache, transforms the ray into
the instance's object space with a fused dot product, and tests it against
the four child boxes of the root node with directed rounding, so that no box
is missed. Results leave in arrival order through a 64-slot reorder buffer.
The block is one flat ASAP7 hard macro, `solleret_itu`, with seven SRAMs,
closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C in releases 1.0 and 1.1,
and at 869 ps (1.15 GHz) in release 1.2, its faster grade. Release 1.3 puts
change 2, which keeps a core reset from disturbing an APB answer being
taken, on all three as three macros.

![routed layout](doc/images/routed_1_2.png)

The picture is the routed layout of release 1.2 (230.04 by 153.36 um, M1
to M7 shown, `make g1150-picture`): the stash pair at the north-west corner,
the reorder pair at the north-east corner, the record SRAMs on the south
edge, and the bus band between record 1 and record 2. Its wires are those of
release 1.1 (`doc/images/routed_1_1.png`) but for 54 hold buffers and their
nets. Release 1.2 differs from 1.1 mainly in the threshold of 6,145 cells,
which the map below shows (`make g1150-threshold-picture`: SLVT cells red,
the 54 new cells blue, LVT cells grey, SRAMs dark).

![threshold map](doc/images/threshold_1_2.png)

## Releases

| version | commit | state | record |
|---|---|---|---|
| 1.0 | ec3f2bc | signed off: `make signoff` and `--release` both SIGNOFF PASS | `runs/release_1_0.rst` |
| 1.1 | e9efc2b | signed off: `make signoff` SIGNOFF PASS for both levels, `--release` SIGNOFF PASS for the ECO level | `runs/release_1_1.rst`, `runs/eco1.rst` |
| 1.2 | 4d2f6a3 | `make signoff` SIGNOFF PASS for all three levels with `lock` passing in each; the grade's `--release` run of 4d2f6a3 failed on a time-out of the timing audit, and the same run on the same build with the doubled time-outs of d8184dc SIGNOFF PASS (31 passed) | `runs/release_1_2.rst`, `runs/g1150.rst`, `runs/g1150_estimate.rst` |
| 1.3 | 02f45f2 | `make signoff` SIGNOFF PASS for the three change 2 levels with `lock` passing in each; `--release` of the grade's level SIGNOFF PASS (31 passed) on the same build | `runs/release_1_3.rst`, `runs/eco2.rst` |

Release 1.1 is release 1.0 with change 1, the CONTROL register at APB
offset 0x014 whose bit 0, CACHE_DISABLE, runs the unit with its instance
cache out of use (register map, Control). It is made as a functional ECO on
the routed 1.0 database: the RTL change is a patch in `eco/patches`, applied
by make to a copy of the sources, and `make eco1` edits the routed 1.0
netlist by script (15 new cells, no 1.0 cell moved, resized or removed),
places, stitches, routes and repairs only the change, and writes the 1.1
DEF, netlist and GDS. Its sign-off configuration is
`signoff/solleret_itu_eco1.toml`. The 1.1 shift constraints also time
`scan_en`, which 1.0 held by case analysis.

Release 1.2 is the 1.15 GHz grade of release 1.1: the same function, ports,
outline, pins and pin order, closed at 869 ps. The routed 1.1 database timed
at 869 ps missed on 21 of the 29 hit-pipeline stages by up to 66.6 ps, all
on LVT cells (`runs/g1150_estimate.rst`), so `make g1150` swaps the LVT
cells on every failing path for their SLVT twins, round by round (6,145
cells, SLVT 3.2% to 10.6%), which moves no cell and no wire, then repairs
hold at FF on the nets into the ends that the faster cells brought below
10 ps (54 buffers, only their nets routed) and writes the 1.2 DEF, netlist
and GDS (scripts in `grade/layout`). The clock tree keeps its cells and
their threshold. The constraints take the core period from `CORE_PERIOD_PS`,
and the grade's configuration `signoff/solleret_itu_g1150.toml` times the
1.1 constraints at 869 ps and keeps the 1.1 footprint by its `[frozen]`
table.

Release 1.3 is change 2 on each of the three: a core reset no longer clears
the APB handshake's acknowledge, so the core answers each access once and
its answer words stay as they are until the APB side has taken them
(specification, Change 2 ECO). The RTL change is a patch in `eco/change2`,
applied after the change 1 patches where a release has them. On each routed
database (`make eco2`, `make eco1-eco2`, `make g1150-eco2`) the edit moves
one input pin of the gate that computes the acknowledge's next state from
the core reset's net to the request's, so no cell is added, removed,
resized or moved and two nets are routed again. The levels are
`solleret_itu_eco2` (1.0 with change 2), `solleret_itu_eco1_eco2` (1.1
with change 2) and `solleret_itu_g1150_eco2` (1.2 with change 2), each with
the locked limits of the release it changes, and views in `views/eco2`,
`views/eco1_eco2` and `views/g1150_eco2`. The short_reset run of the
patched bench sweeps short core resets across the completion of reads and
writes, and fails on the RTL from before the change (`make
eco2-bench-fails`). `doc/releases.rst` lists the releases with their
verdicts.

## Targets and results

Release 1.3 is **signed off**: `make signoff` passed for its three levels,
and `signoff run signoff/solleret_itu_g1150_eco2.toml --release` on the same
build gave `SIGNOFF PASS solleret_itu_g1150_eco2: 31 passed; not
applicable: antenna, levels, faults` (record 18 of 18). The levels of 1.0
and 1.1 with change 2 had no release run of their own.
The columns below are its three macros, all from one clean clone of commit
02f45f2 with an empty build folder and the locked limits beside it (run
`release_1_3`). `make signoff SIGNOFF_FLAGS=--record` there, in two waves,
gave `hand-off views: pass`, `project checks: pass`, `SIGNOFF PASS
solleret_itu_eco2: 30 passed; not applicable: antenna, levels, faults,
record`, `SIGNOFF PASS solleret_itu_eco1_eco2: 30 passed; not applicable:
antenna, levels, faults, record` and `SIGNOFF PASS solleret_itu_g1150_eco2:
30 passed; not applicable: antenna, levels, faults, record`, with `lock`
passing in all three. Each slack, clock, drop and power figure equals that
of the release the macro changes (`runs/release_1_2.rst`) but for
functional setup at TT and FF, which moved by up to 0.8 ps. The build made the same final DEF, netlist and
GDS of all six levels as the development build, and the same 1.0, 1.1 and
1.2 layouts as the 1.2 release build (`make layout-hashes`).

| target | limit (1.0 and 1.1; 1.2 where it differs) | 1.0 with change 2 | 1.1 with change 2 | 1.2 with change 2 | run |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps; 1.2: 869 ps | 943 ps | 943 ps | 869 ps | constraints |
| setup and hold, both modes, SS, TT and FF, routed | no negative slack | setup +32.2 ps at SS; hold +10.6 ps at FF, +27.7 ps at SS | setup +15.5 ps at SS; hold +10.6 ps at FF, +27.7 ps at SS | setup +16.8 ps at SS; hold +9.3 ps at FF, +19.4 ps at SS | sign-off `slack` |
| clock skew at port registers | at most 47.15 ps; 1.2: 43.45 ps | 41.2 ps at SS | 41.2 ps at SS | 41.2 ps at SS | sign-off `clocks` |
| clock slew at register clock pins | at most 60 ps at TT | 35.6 ps | 35.6 ps | 35.6 ps | sign-off `clocks` |
| cache-hit latency | at most 38 cycles | 35 cycles | 35 cycles | 35 cycles | bench `hit_latency` |
| ray rate | 176.5 M rays/s; 1.2: 191.6 M rays/s | 176.7 M rays/s | 176.7 M rays/s | 191.8 M rays/s | bench `workload` |
| stage delays (hit pipeline) | 471.5 to 943 ps; 1.2: 434.5 to 869 ps | 29 stages, 661.8 to 920.4 ps | 29 stages, 661.9 ps to 935.6 ps (lookup) | 29 stages, 657.1 to 858.3 ps | `make eco2-checks` and the like |
| fan-out of datapath registers | at most 24 sinks | 23 | 23 | 23 | project checks |
| SLVT share | at most 25% of cells | 3.2% | 3.2% | 10.6% | project checks |
| die outline | 230.04 x 153.36 um, at most 35,279 um2 | 35,278.9 um2 | 35,278.9 um2 | 35,278.9 um2 | sign-off `goals`, `frozen` |
| utilization | 54% at the floorplan | 59.6% routed | 59.6% routed | 59.7% routed | sign-off, project checks |
| ECO: cells added, removed, resized, moved | change 2: 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off `frozen`, `goals` |
| ECO: nets rerouted | change 2: at most 5 | 2 | 2 | 2 | sign-off `frozen`, `goals` |
| ECO: ports, pins, pin order, outline, placement, clock tree, base layers kept | unchanged from the release changed | 7 of 7 | 7 of 7 | 7 of 7 | sign-off `frozen` |
| equivalence | final netlist equal to synthesis and RTL | pass | pass | pass | sign-off `equiv`, `rtl` |
| static IR drop | 3% per rail; 1.2: at or under the 1.1 figure where the straps allow | 1.22% (VDD), 1.88% (VSS) | 1.22% (VDD), 1.88% (VSS) | 1.28% (VDD), 2.04% (VSS), open (see below) | sign-off `ir` |
| power | reported | 64.7 mW at TT | 64.7 mW at TT | 69.7 mW at TT | sign-off `power` |
| routing, DRC, LVS | M1 to M7, no violation | pass | pass | pass | sign-off |
| timing audit (sdc, constrained, exceptions, clocks) | pass | pass | pass | pass | sign-off |
| scan | 16 + 1 chains, flushed | 17 chains flush | 17 chains flush | 17 chains flush | project checks |
| function | bit-exact against the model | 12 runs with the change 2 sweep, 100% coverage, 29 of 30 and 19 of 20 mutants | 12 runs with the CACHE_DISABLE cases and the change 2 sweep, 100% coverage, 29 of 30 and 19 of 20 mutants | the bench and RTL of 1.1 with change 2: 12 runs, 100% coverage, 29 of 30 and 19 of 20 mutants | sign-off |
| hand-off views | committed views equal the built ones | 7 of 7 | 7 of 7 | 7 of 7 | sign-off `rebuilt`, view checks |

The figures of releases 1.0, 1.1 and 1.2 themselves are in their records
(`runs/release_1_0.rst`, `runs/release_1_1.rst`, `runs/release_1_2.rst`).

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

Closed for release 1.2: the locked limits and bench copied in, with the open
items moved to `tb/pending`; the estimate at 869 ps and the choice of method
(`runs/g1150_estimate.rst`); the swap and hold stages and their final files
(`runs/g1150.rst`); the constraints' core period as a variable; the grade's
configuration with its `[frozen]` footprint table; the 1.2 views in
`views/g1150`; the specification's grade section with every rule stated in
core cycles or derived from the period worked again at 869 ps; review rows
19 to 21; the 1.2 columns of the integration notes; CI runs the grade's
early sign-off. Closed for the 1.2 release build: one `make signoff` of all three levels
from a clean clone of 4d2f6a3, SIGNOFF PASS for each with `lock` passing
(`runs/release_1_2.rst`), with the open items of `tb/pending` below.

Closed for change 2 (release 1.3): the RTL patch and the ECO on the
routed 1.0, 1.1 and 1.2 databases with no cell changed; the bench sweep and
the answer watch, both seen to fail on the RTL from before the change; the
equivalence of each edit with the patched synthesis and the failing start
netlists; the three levels' configurations, views and project checks; the
specification's Crossings at a reset and Change 2 ECO, the interface's
Reset, the integration notes' Release 1.3; `make signoff` of the three
levels from a clean clone of 02f45f2, SIGNOFF PASS for each with `lock`
passing, and the grade's `--release` run on that build, SIGNOFF PASS
(`runs/release_1_3.rst`); CI runs the sign-off RTL checks of 1.0
and 1.1 with change 2. The torn read answer at a core reset is no longer
in `tb/pending`.

Open (the first items are the release; the three after them are the rows of `tb/pending`):

- Release 1.3 had one `--release` run, of the grade's level
  (`solleret_itu_g1150_eco2`); the levels of 1.0 and 1.1 with change 2
  passed `make signoff` only, since each release run takes over an hour
  alone.
- Wave 1 of `make signoff` (two sign-off runs at `-j 7` and the project's
  checks) peaked at 44.3 of the machine's 47.2 GiB in the 1.3 release
  build, against 40.2 GiB in the 1.2 build; a smaller machine needs three
  waves.
- The change 2 checks are zero-delay: neither the bench's timing rule nor
  the answer watch can show a mixed answer or a metastable flop, and no
  timed netlist case was run. The watch is RTL only and outside CI. In the
  mended RTL the acknowledge has no reset term and clears once the request
  falls, which at power-up depends on the APB reset (the reset X check and
  gate-level simulation pass).
- `make eco1-bench-poppy` fails one run, a listed miss: in the four-state
  simulator, apb_reset with seed 1 reports "rays stopped during the APB
  reset" in a CONTROL write cut with the cache disabled. A traced copy of
  the bench showed 44 rays in flight and the next result 21.8 ns after
  `presetn` fell, just after the reset, so the check that results leave
  while `presetn` is low is stricter than its rule. The other eleven runs,
  seeds 2 to 5 of that run and Verilator seeds 1 to 7 pass
  (`tb/README.rst` in the patched copy, Cut CONTROL writes). The check is
  not changed yet.
- A master that clears `apb_psel` and `apb_penable` as `presetn` falls,
  inside the capture window of the `pclk` edge that would pass an access to
  the core, can make the core repeat the previous access, in every release
  and at both periods. This was found by a worked timing argument, not by
  simulation (specification, Crossings at a reset). The integration notes
  require the APB inputs to meet their input delay at that edge. An RTL fix
  and a timed netlist case are not made.
- The grade keeps the 1.1 grid, and its static drop (1.28% VDD, 2.04% VSS)
  is above the 1.1 figures that the top's share was set against. The straps
  on M8 and M9 carry under 0.3% of either rail's worst drop
  (`make g1150-ir-probe`), so only a new route of M1 to M7 could bring it
  back. The block passes its 3%, and the integration notes give the top's
  smaller share.
- A parked ray retried early at a change of the bit shows at the ports only
  as a changed request count, when the retry falls while the bit is 0 and
  the bit ends at 1 (the ray then attaches to the pending line), or as a
  held intake when such retries take the lookup. A retry that finds the
  line still locked otherwise costs one lookup cycle and nothing else.
- A ray accepted before a CONTROL write starts is looked up with the old
  value only when its intake lookup is made in the next cycle. A ray that
  waits in the input registers can see either value (interface, Cache
  disable); the bench checks the old value only with the unit idle.
- Release 1.1 was judged with the bench of its own commit, without the three
  change 1 cases added after it (CONTROL write timing, CONTROL writes cut
  off by an APB reset, the bit changed while rays wait). The 1.2 release
  build's runs of the 1.1 and grade levels run them.
- CI takes 1,370 s (22.8 minutes) alone on commit 1eb8457, over its 20-minute aim; the RTL sign-off of 1.0 with change 2 ends last (bench 934 s, mutants 1,361 s), and the grade's early sign-off runs in its flow part (`runs/ci_time.rst`).
- In 1.2 port skew passes with 2.25 ps to spare (41.2 of 43.45 ps), and hold
  at FF with 9.3 ps, below the 10 ps margin that the hold repair aimed at.
- The sign-off notes of 1.0 stand for all releases: the DRC deck ran on 77
  of 384 windows, with 47,900 markers in 13 stock-broken rules not judged;
  ASAP7 has no LVS deck; the routed equivalence rests on random cycles for
  some compare points; SRAM figures rest on typical-only views.
- Two mutants survive the sign-off mutant check in every release and are
  proved equal to the design by `make mutant-proofs` (outside CI).
- DOT_UNITS = 2 is not run by the top-level bench; the size is 26% above the
  planned 52,000 cells; the clock tree's wires keep double spacing only.

## Building and testing

The test command is `make test`: the model self-test, the unit benches and
the top-level bench. CI (`.ci/run`) runs it together with the sign-off
command's RTL checks (lock, design, bench, coverage, mutants) of 1.0 with
change 2 and of 1.1 with change 2, on their patched copies (the grade
shares the second), and `make flow-ci`
(synthesis and layout through the stitched placement, the floorplan check
with its bad copies, the planted faults of the flow, the early sign-off of
1.0 and of the grade, and equivalence). Run alone on a fresh clone of commit 1eb8457 with HOME empty, it passed in 1,370 s (22.8 minutes) (`runs/ci_time.rst`).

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
| `make g1150`, `make g1150-handoff`, `make g1150-views`, `make g1150-checks` | the 1.15 GHz grade on the routed 1.1 database (swap, hold repair, final files), its 1.2 views and the project's checks on its layout at 869 ps |
| `make g1150-early`, `make g1150-port-paths`, `make g1150-ir-probe` | the grade's early sign-off (in CI), its port paths, and the share of each rail's drop on the straps above M7 |
| `make eco2-project`, `make eco2-bench`, `make eco1-eco2-bench` | the patched copies of change 2 (on 1.0, and on 1.1 for 1.1 and the grade) and their benches |
| `make eco2`, `make eco1-eco2`, `make g1150-eco2` | the ECO of change 2 on the routed 1.0, 1.1 and 1.2 databases (synthesis of the patched RTL, the edit, final files, timing views); each has `-handoff`, `-views`, `-checks`, `-equivalence` and `-equivalence-fails` targets |
| `make eco2-answer-watch`, `make eco2-bench-fails` | every bench run with the answer words watched, and the change 2 test and watch on the RTL from before the change, which must fail (outside CI) |
| `make signoff` | the product levels from a clean checkout: the 1.0 flow, the change 1 ECO, the grade, the change 2 ECO on each, their hand-off views, and the sign-off command on the levels of `SIGNOFF_WAVES` (by default the three change 2 levels) in two waves (1.0 and 1.1 with change 2 side by side with the project's checks on the three layouts, then the grade's alone), so that the machine's 47 GiB suffice; its last lines are the verdicts, and it fails unless all are SIGNOFF PASS with every check passing. `SIGNOFF_WAVES="solleret_itu,solleret_itu_eco1 solleret_itu_g1150"` signs off 1.0, 1.1 and 1.2 the same way |
| `make layout-hashes` | content hashes of the six levels' final DEF, netlist and GDS in a build (the GDS's write dates read as zero), to show that two builds made the same layouts |

A release is `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
with an empty `build/`, then `signoff run` of the new release's
configuration with `--release` once it has ended
(`signoff/solleret_itu_g1150.toml` for 1.2,
`signoff/solleret_itu_g1150_eco2.toml` for 1.3). The project's own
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
- `views/`, `views/eco1/`, `views/g1150/`: the committed hand-off views of
  1.0, 1.1 and 1.2, and `views/eco2/`, `views/eco1_eco2/`,
  `views/g1150_eco2/` those of the three macros of release 1.3 (generated).
- `eco/`: the patches and ECO scripts of change 1, and in `eco/change2/`
  those of change 2.
- `grade/`: the layout stages and scripts of the 1.15 GHz grade.
- `tb/pending`: the open items of every level.
- `runs/`: the table of runs and a record of each run that decided something.
