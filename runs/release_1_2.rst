Release 1.2
===========

Release 1.2 is the 1.15 GHz grade of release 1.1 (``runs/g1150.rst``).
Its release build is one clean clone of commit 4d2f6a3 with an empty build
folder, with the locked limits beside the clone where the sign-off command
looks for them, as CI has them. ``make signoff SIGNOFF_FLAGS=--record``
there built the 1.0 flow to GDS, the ECO of change 1, the grade's swap and
hold stages and the hand-off views of all three levels, then ran the
sign-off command in two waves (1.0 and 1.1 side by side at ``-j 7`` each,
with the project's checks on the three layouts beside them; then the grade
alone at ``-j 14``): all three SIGNOFF PASS, ``lock`` passing in each.

Once it had ended, ``signoff run signoff/solleret_itu_g1150.toml --release
-j 14 --out build/signoff/release_g1150`` judged the same build and failed:
the timing audit of the shift mode at SS was cut off unfinished at its
60-minute time-out, so ``sdc``, ``constrained``, ``exceptions`` and
``clocks`` had no verdict, and ``record`` missed the four figures that the
audit gives. Commit d8184dc sets ``patience = 2`` in the three sign-off
configurations, which doubles every tool's time-out and changes no limit
and no input of a layout. The ``--release`` run was then made again on the
same build with the clone brought to d8184dc (``--out
build/signoff/release_g1150_b``). No ``make signoff`` of d8184dc has run,
so the one build of a single commit that the release asks for, with the
fix in it, is still to be made.

Nothing else ran beside these runs but a memory sampler, editing of these
records, and, during the first release run, one single-threaded reading of
the build's final files for their hashes (``make layout-hashes``, 98 s, and
its three bad inputs, about 2 min).

Commit 4d2f6a3 differs from c93f476, the commit of the first 1.2 build, in
``make signoff``'s scheduling (the two waves) and in documents and records
only; no input of a layout, a check or a configuration changed.

Times and memory
----------------

Memory is the machine's memory in use (MemTotal less MemAvailable in
/proc/meminfo), sampled every 5 s while the runs went on, of 47.2 GiB.

=======================================  ===============================  ==============
step (UTC, 21 December 2026)             time                             peak memory
=======================================  ===============================  ==============
flows, ECO, grade and hand-off views     12:11:08 to 12:34:43, 23.6 min   2.6 GiB
wave 1: 1.0 and 1.1 at ``-j 7`` each,    12:34:43 to 13:43:09, 68.4 min   40.2 GiB at
project checks beside them               (1.0 ended 13:39:11, 1.1         13:17:44
                                         13:43:00)
wave 2: the grade at ``-j 14``           13:43:14 to 14:38:54, 55.7 min   32.5 GiB at
                                                                          13:48:42
``make signoff`` in all                  147.8 min (2:27:46), exit 0
release run of the grade, 4d2f6a3       14:39:13 to 15:48:55, 69.7 min,  31.5 GiB at
                                         exit 1 (audit time-out)          14:46:33
release run of the grade, d8184dc        15:49:56 to 17:13:11, 83.3 min,  30.7 GiB at
                                         exit 0                           15:59:44
=======================================  ===============================  ==============

Wave 1 left 7 GiB of the machine free at its peak, with two sign-off runs
and the project's checks (three layouts, run one after another) side by
side.

Verdicts
--------

The last lines of ``make signoff``:

.. code-block:: text

   hand-off views: pass
   project checks: pass
   SIGNOFF PASS solleret_itu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS solleret_itu_eco1: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS solleret_itu_g1150: 30 passed; not applicable: antenna, levels, faults, record

``lock`` passed in all three runs (3 of 3 items each). The first release
run, with the configuration of 4d2f6a3:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 4162 s
   ERROR exceptions   0 of 1 items passed, 4162 s
   ERROR clocks       0 of 1 items passed, 4162 s
   ERROR constrained  0 of 1 items passed, 4162 s
   FAIL  record       13 of 14 items passed, 0 s
           fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
   SIGNOFF FAIL solleret_itu_g1150 (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: antenna, levels, faults

Each of the four reads "openroad had not finished after 60 minutes". Every
other check passed, with the figures of ``make signoff``. The whole run was
about 30% slower than the grade's run in ``make signoff`` on the same build
and at the same thread count (``slack`` 525 s against 411, ``ir`` 1,783
against 1,458, ``routing`` 1,755 against 1,132), with nothing else heavy
running; the audit of the functional mode at SS took 52 min against 40,
and that of the shift mode at SS had written 9.1 of its 11.4 MB of
results when it was cut off, against 48 min to the end in ``make
signoff``. In ``make signoff`` the SS audits took 41 to 50 min (1.0: 42 and
41, 1.1: 48 and 50, the grade: 40 and 48), so all three configurations
were running near the time-out, and ``patience = 2`` went into all three.
The second release run, with the configuration of d8184dc on the same
build:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4971 s
   PASS  clocks       16 of 16 items passed, 4971 s
   PASS  constrained  19 of 19 items passed, 4971 s
   PASS  sdc          21 of 21 items passed, 4975 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS solleret_itu_g1150: 31 passed; not applicable: antenna, levels, faults

Its audits at SS took 62 min (functional) and 69 min (shift), both beyond
the 60 minutes that the first release run allowed, and ``record`` passed 18
of 18 against the grade's rows. Its figures line equals that of ``make
signoff``. The release run therefore passes on this build only with the
configuration of d8184dc, one commit after the one built.

``record`` is not applicable in a run that records. The three runs wrote
the rows of their levels in ``runs/signoff.csv``, and the rows written
equal the committed ones byte for byte: the 1.0 and 1.1 rows of the 1.1
release build and the grade's rows of the c93f476 build. ``frozen`` has
nothing to freeze at 1.0, ``levels`` has no hardened block to judge,
``faults`` no listed fault, and ``antenna`` reads that the kit has no
antenna rules. The figures of the
three levels from ``make signoff``:

.. code-block:: text

   solleret_itu:       bench_ray_interval_cycles=6 bench_hit_latency_cycles=35 synth_cells=65556 die_area_um2=35279 core_area_um2=33641 cell_area_um2=12002 wire_length_um=5.9764e+05 power_mw=64.663 period_ns=0.943 setup_slack_ns=0.032197 hold_slack_ns=0.01062 timed_endpoints=58090 exceptions=18 excepted_endpoints=1228 max_delays_ns=5.943 rays_per_us=176.74
   solleret_itu_eco1:  bench_ray_interval_cycles=6 bench_hit_latency_cycles=35 synth_cells=65485 die_area_um2=35279 core_area_um2=33641 cell_area_um2=12004 wire_length_um=5.9793e+05 power_mw=64.666 period_ns=0.943 setup_slack_ns=0.015538 hold_slack_ns=0.01062 timed_endpoints=71719 exceptions=18 excepted_endpoints=42107 max_delays_ns=15.943 rays_per_us=176.74
   solleret_itu_g1150: bench_ray_interval_cycles=6 bench_hit_latency_cycles=35 synth_cells=65485 die_area_um2=35279 core_area_um2=33641 cell_area_um2=12008 wire_length_um=5.9796e+05 power_mw=69.713 period_ns=0.869 setup_slack_ns=0.016773 hold_slack_ns=0.009301 timed_endpoints=71719 exceptions=18 excepted_endpoints=42107 max_delays_ns=15.869 rays_per_us=191.79

Same layout as the c93f476 build
--------------------------------

The first build of c93f476 was lost with its machine, so a clean clone of
c93f476 was built again after the release runs (``make final eco1 g1150``,
17:13 to 17:25, nothing else running), and ``make layout-hashes`` read both
builds. The final DEF, netlist and GDS of all three levels are equal, the
GDS with its write dates read as zero (``scripts/layout_hash.py``): the
release build made the same layouts as the c93f476 build. SHA-256 of this
build:

.. code-block:: text

   flow/final/solleret_itu.def         24e05d39cf03ad1aab3dba85de7629d3d6084d577df0c2214fb1f806e7227c23
   flow/final/solleret_itu.v           5f62bb5554dd682569952d58029c1a1fb6c3f901e8d3424b8980f100bb8c455d
   flow/final/solleret_itu.gds         e379580274bced907cc34eba4c1bd6558113640eec649eaab6dedbf617102268
   eco1/final/solleret_itu.def         c4fea44ddae14bca2a26fd4c1b23af85a6358790bc8e5fbdd381e5d64168d4aa
   eco1/final/solleret_itu.v           519730d36de5fc5154b02d7d00c575b6bdbcf5004e183c098b27bdbd54d284c8
   eco1/final/solleret_itu.gds         5a4a56cadbc48f1f3f6dd280a15725e5bd7615ea29270cdf9d95a74d952a42cc
   g1150/final/solleret_itu.def        a918ef04c0ca9af717eeb38d9562fafc3f3361998c18fe7e22f4ea8f3fa71f74
   g1150/final/solleret_itu.v          0d8eccdf299f3dfe9e0debf104b8dfb16ad0ffd8eecb5e4ab467b108d95b426e
   g1150/final/solleret_itu.gds        06d8f74160880b0ec276f41b29c7a9963347260b1b085ee5a2e2f16ad6f88c80

Slack
-----

From the three sign-off runs of ``make signoff``, in ps; the figures are
those of the c93f476 build and of the 1.1 release build.

====================  ========  ========  ========  ========  ========  ========
slack (ps)            func SS   func TT   func FF   shift SS  shift TT  shift FF
====================  ========  ========  ========  ========  ========  ========
setup, 1.2 at 869 ps  +16.8     +133.4    +187.3    +232.1    +418.1    +524.0
hold, 1.2             +19.4     +13.4     +9.3      +19.4     +13.4     +9.3
setup, 1.1 at 943 ps  +15.5     +193.1    +254.1    +293.8    +488.3    +595.2
hold, 1.1             +27.7     +17.2     +10.6     +27.7     +17.2     +10.6
setup, 1.0 at 943 ps  +32.2     +193.0    +254.1    +297.4    +490.6    +597.0
hold, 1.0             +27.7     +17.2     +10.6     +27.7     +17.2     +10.6
====================  ========  ========  ========  ========  ========  ========

The grade's worst setup path runs in plane stage 3, from
``gen_plane[1].u_plane.stage2_product_zero`` to ``stage3_magnitude[34]``,
and its worst hold path at FF ends at a scan input of plane stage 2.

Other figures
-------------

=======================================  =====================================
figure                                   1.2 (g1150)
=======================================  =====================================
port skew, clk                           41.2 ps at SS, 29.5 at TT, 22.4 at FF
                                         (limit 43.45)
clock slew, TT                           35.6 ps at most (limit 60)
static IR drop                           1.28% VDD (9.0 mV, stash-tag SRAM),
                                         2.04% VSS (14.3 mV) (limit 3%; 1.1:
                                         1.22%, 1.88%)
power, workload at TT                    69.7 mW (1.1: 64.7 mW)
frozen against the 1.1 DEF               ports, pins, pin order, outline: 4
                                         of 4
goals                                    hit latency 35 cycles (at most 38),
                                         191.79 M rays/s (at least 191.6),
                                         die 35,279 um2
coverage                                 100% lines (1,017), 100% branches
                                         (236)
mutants caught                           29 of 30, 19 of 20 control
bench                                    12 runs of the 1.1 bench, with the
                                         three change 1 cases added after
                                         release 1.1
=======================================  =====================================

The 1.1 level passed ``frozen`` 7 of 7 against the 1.0 DEF (no change to
ports, pins, pin order, outline, placement or clock tree outside its listed
exception) and its goals 8 of 8, as in the 1.1 release build.

Project checks
--------------

``make signoff`` ran them during wave 1: on the 1.0 and 1.1 layouts at 943
ps and on the grade's final DEF, netlist and SS SPEF at ``CHECK_PERIOD=869``,
with the four-state reset check on the RTL of each. All passed.

=====================================  =================  =================  ========================
check                                  1.0                1.1                1.2
=====================================  =================  =================  ========================
utilization (routed)                   59.6%              59.6%              59.7%
Vt mix, SLVT share                     3.2% of 82,767     3.2% of 82,782     10.6% of 82,836
stage delays                           29 within 471.5    29 within 471.5    29 within 434.5 to 869
                                       to 943 ps          to 943 ps          ps: 657.1 (issue read)
                                                                             to 858.3 (reciprocal
                                                                             5), lookup 855.7
fan-out                                23 sinks           23 sinks           23 sinks
scan shift                             17 chains flush    17 chains flush    17 chains flush
four-state reset                       pass               pass (patched)     pass (patched)
hand-off view checks                   pass               pass               pass
=====================================  =================  =================  ========================

The first 1.2 build
-------------------

The first release build, of commit c93f476, ran the three sign-off runs
side by side at ``-j 5``. The out-of-memory killer stopped the grade's run
41 minutes in (each run's own process held about 9 GB), and the 1.0 run was
stopped by hand to free memory; the 1.1 run passed (29 passed, ``lock`` not
applicable, since that clone could not see the locked limits). The grade
alone on that build then passed (29 passed, ``lock`` not applicable), and
its ``--release`` run passed (31 passed, ``record`` 18 of 18). That build
wrote the grade's rows in ``runs/signoff.csv``. ``make signoff`` was then
changed to run the levels in two waves (commit 776ce37), which this build
used.

What the sign-off runs left out
-------------------------------

The notes of release 1.0 hold for all three levels. The DRC deck ran on 77
of 384 windows, and 13 stock-broken rules (47,903 markers) are not judged.
ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins and no device was extracted. The routed-netlist equivalence rests on
random cycles for some compare points (468 of 42,281 at 1.0, 449 of 42,284
at 1.1 and at the grade). SRAM timing, power and IR drop use typical views only, so those
figures are estimates. The open items of ``tb/pending`` stand (README,
What is closed and what is open).
