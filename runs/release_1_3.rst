Release 1.3
===========

Release 1.3 puts change 2 on each product, as an ECO on the routed 1.0, 1.1
and 1.2 databases (``runs/eco2.rst``). Its release build is one clean clone
of commit 02f45f2 with an empty build folder, with the locked limits beside
the clone where the sign-off command looks for them, as CI has them. ``make
signoff SIGNOFF_FLAGS=--record`` there built the 1.0 flow to GDS, the change
1 ECO, the grade, the change 2 ECO on each of the three, and the hand-off
views of the three change 2 levels, then ran the sign-off command in two
waves (``solleret_itu_eco2`` and ``solleret_itu_eco1_eco2`` side by side at
``-j 7`` each, with the project's checks on the three layouts beside them;
then ``solleret_itu_g1150_eco2`` alone at ``-j 14``): all three SIGNOFF
PASS, ``lock`` passing in each. Once it had ended, ``signoff run
signoff/solleret_itu_g1150_eco2.toml --release -j 14 --out
build/signoff/release_g1150_eco2`` judged the same build.

A first build, of commit bfc204e, stopped after 11 minutes with exit status
2: the grade's start found no 1.1 timing views (``g1150: no
build/eco1/final/solleret_itu_ss.spef``). The change 2 level of 1.1 had
built the 1.1 database, which it reads, but not the 1.1 timing views, which
``make eco1`` writes and the grade reads. Commit 02f45f2 makes ``make
signoff`` build the 1.0, 1.1 and 1.2 levels first and in order, and changes
no input of a layout, a check or a configuration.

Nothing else ran beside these runs but a memory sampler, editing of these
records and, during the release run, one single-threaded reading of the
final files of this build and of the development build for their hashes
(``make layout-hashes``).

Times and memory
----------------

Memory is the machine's memory in use (MemTotal less MemAvailable in
/proc/meminfo), sampled every 5 s while the runs went on, of 47.2 GiB.

==========================================  ===============================  ==============
step (UTC, 22 December 2026)                time                             peak memory
==========================================  ===============================  ==============
first build, of bfc204e                     00:04:22 to 00:15:29, exit 2     2.2 GiB
flows, ECOs and hand-off views              00:25:32 to 00:54:25, 28.9 min   2.2 GiB
wave 1: 1.0 and 1.1 with change 2 at        00:54:25 to 02:05:33, 71.1 min   44.3 GiB at
``-j 7`` each, project checks beside them   (1.1 with change 2 ended         01:01:26
                                            02:03:37)
wave 2: the grade with change 2 at          02:05:33 to 03:17:01, 71.5 min   29.2 GiB at
``-j 14``                                                                    02:13:48
``make signoff`` in all                     171.5 min (2:51:27), exit 0
release run of the grade with change 2      03:17:18 to 04:32:09, 74.8 min,  29.8 GiB at
                                            exit 0                           03:29:15
==========================================  ===============================  ==============

Wave 1 left 2.9 GiB of the machine free at its peak, against 7 GiB in the
1.2 release build with the same two-run wave.

Verdicts
--------

The last lines of ``make signoff``:

.. code-block:: text

   hand-off views: pass
   project checks: pass
   SIGNOFF PASS solleret_itu_eco2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS solleret_itu_eco1_eco2: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS solleret_itu_g1150_eco2: 30 passed; not applicable: antenna, levels, faults, record

``lock`` passed in all three runs (3 of 3 items each). The release run, whose timing audits took 74 min against the 120 that
``patience = 2`` allows:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4457 s
   PASS  clocks       16 of 16 items passed, 4459 s
   PASS  constrained  19 of 19 items passed, 4460 s
   PASS  sdc          21 of 21 items passed, 4464 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS solleret_itu_g1150_eco2: 31 passed; not applicable: antenna, levels, faults

``record`` is not applicable in a run that records. The three runs wrote the
rows of their levels in ``runs/signoff.csv``. ``levels`` has no hardened
block to judge, ``faults`` no listed fault, and ``antenna`` reads that the
kit has no antenna rules. The figures of the three levels from ``make
signoff``:

.. code-block:: text

   solleret_itu_eco2:       bench_ray_interval_cycles=6 bench_hit_latency_cycles=35 synth_cells=65691 die_area_um2=35279 core_area_um2=33641 cell_area_um2=12002 wire_length_um=5.9763e+05 power_mw=64.663 period_ns=0.943 setup_slack_ns=0.032198 hold_slack_ns=0.01062 timed_endpoints=58090 exceptions=18 excepted_endpoints=1228 max_delays_ns=5.943 rays_per_us=176.74
   solleret_itu_eco1_eco2:  bench_ray_interval_cycles=6 bench_hit_latency_cycles=35 synth_cells=65523 die_area_um2=35279 core_area_um2=33641 cell_area_um2=12004 wire_length_um=5.9793e+05 power_mw=64.666 period_ns=0.943 setup_slack_ns=0.015518 hold_slack_ns=0.01062 timed_endpoints=71719 exceptions=18 excepted_endpoints=42107 max_delays_ns=15.943 rays_per_us=176.74
   solleret_itu_g1150_eco2: bench_ray_interval_cycles=6 bench_hit_latency_cycles=35 synth_cells=65523 die_area_um2=35279 core_area_um2=33641 cell_area_um2=12008 wire_length_um=5.9796e+05 power_mw=69.713 period_ns=0.869 setup_slack_ns=0.016773 hold_slack_ns=0.009301 timed_endpoints=71719 exceptions=18 excepted_endpoints=42107 max_delays_ns=15.869 rays_per_us=191.79

Slack
-----

From the three sign-off runs of ``make signoff``, in ps, with the figure of
the release each level changes in parentheses where it differs
(``runs/release_1_2.rst``).

=========================  ========  ========  ========  ========  ========  ========
slack (ps)                 func SS   func TT   func FF   shift SS  shift TT  shift FF
=========================  ========  ========  ========  ========  ========  ========
setup, 1.0 with change 2   +32.2     +193.0    +253.3    +297.4    +490.6    +597.0
                                               (+254.1)
hold, 1.0 with change 2    +27.7     +17.2     +10.6     +27.7     +17.2     +10.6
setup, 1.1 with change 2   +15.5     +193.0    +253.3    +293.8    +488.3    +595.2
                                     (+193.1)  (+254.1)
hold, 1.1 with change 2    +27.7     +17.2     +10.6     +27.7     +17.2     +10.6
setup, 1.2 with change 2   +16.8     +133.9    +187.4    +232.1    +418.1    +524.0
                                     (+133.4)  (+187.3)
hold, 1.2 with change 2    +19.4     +13.4     +9.3      +19.4     +13.4     +9.3
=========================  ========  ========  ========  ========  ========  ========

The worst paths at SS are those of the releases changed: the reciprocal's
residual (1.0 with change 2), the lookup into a line state (1.1 with change
2) and plane stage 3 (the grade). The functional setup at TT and FF moved
by up to 0.8 ps, on the path from ``l1_req_ready`` to the request gate.

Other figures
-------------

==========================  ======================  ======================  ======================
figure                      1.0 with change 2       1.1 with change 2       1.2 with change 2
==========================  ======================  ======================  ======================
port skew, clk, SS          41.2 ps (limit 47.15)   41.2 ps (limit 47.15)   41.2 ps (limit 43.45)
clock slew, TT              35.6 ps                 35.6 ps                 35.6 ps
static IR drop, VDD / VSS   1.22% / 1.88%           1.22% / 1.88%           1.28% / 2.04%
power, workload at TT       64.7 mW                 64.7 mW                 69.7 mW
frozen                      7 of 7, 0 cells         7 of 7, 0 cells         7 of 7, 0 cells
                            changed, 2 nets         changed, 2 nets         changed, 2 nets
                            rerouted                rerouted                rerouted
goals                       8 of 8                  8 of 8                  8 of 8
coverage, lines / branches  1,011 / 232, 100%       1,017 / 236, 100%       1,017 / 236, 100%
mutants caught              29 of 30, 19 of 20      29 of 30, 19 of 20      29 of 30, 19 of 20
rtl: compare points on      465 of 42,281           468 of 42,284           468 of 42,284
random cycles
==========================  ======================  ======================  ======================

The two surviving mutants are those of every earlier release (a bit of the
leading-one finder stuck at 0, and the eligible flag of slot 10 cleared by
a lock on any line). The bench of each level is its patched bench with the
change 2 sweep in its short_reset run, 12 runs.

Layouts
-------

``make layout-hashes`` read this build and the development build from
which the committed views were copied: all six
levels' final DEF, netlist and GDS are equal, and the 1.0, 1.1 and 1.2
layouts are those of the 1.2 release build (``runs/release_1_2.rst``).
SHA-256 of the change 2 levels:

.. code-block:: text

   eco2/final/solleret_itu.def          256324931246e475b65605b1d4f22d5bffdfa2285ac0a10a42b12d068845ecf9
   eco2/final/solleret_itu.v            32739fe9623f0e438e7f2953e1e9e1a69fbe79df26259bd58437860a33fd43cd
   eco2/final/solleret_itu.gds          4ec0e117055b9ad9d4498824433864f5265fb2f38851be047064160c17e24be8
   eco1_eco2/final/solleret_itu.def     7683478f9fcd18a8a69bd9e30bfd17548906bba31e5f75a02b2c6bbf41ec6d21
   eco1_eco2/final/solleret_itu.v       a23c488d350de37c428e915176b93d202c29e674c608d288fa885a740a633d24
   eco1_eco2/final/solleret_itu.gds     bf98bb2c8b4b93387598ef962fa9c7c8b59d60a03400e6e45868c200cf60f641
   g1150_eco2/final/solleret_itu.def    c0889467fa1c1fde6357bae86044e65c30529d170987016798ff6e775e2559ed
   g1150_eco2/final/solleret_itu.v      5b9ae178a71202d58035213494b725b810b975579d4e8fea1db3d4e4c4eb41ac
   g1150_eco2/final/solleret_itu.gds    0ce4dd41b930051a1ced0f4d1177b44b8b30e9a6c2e728c6ffa014edbea9684c

What was not run
----------------

Only the grade's level had a ``--release`` run: one release run takes over
an hour alone, and the levels of 1.0 and 1.1 with change 2 have ``make
signoff`` alone. The DRC deck ran on 77 of 384 windows, ASAP7 has no LVS
deck, and SRAM figures rest on typical-only views, as in every release.
