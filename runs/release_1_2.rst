Release 1.2
===========

Release 1.2 is commit c93f476, the 1.15 GHz grade of release 1.1
(``runs/g1150.rst``). It was built from a clean clone of that commit with an
empty build folder by ``make signoff SIGNOFF_FLAGS=--record``: the 1.0 flow
to GDS, the ECO of change 1, the grade's swap and hold stages, the hand-off
views of all three levels, the sign-off command on the three configurations
side by side (``-j 5`` each) and the project's checks on the three layouts.

=======================================  =====================================
step                                     time (UTC)
=======================================  =====================================
flows, ECO, grade and hand-off views     08:09 to 08:32, about 23 minutes
sign-off runs of ``make signoff``        from 08:32, side by side
grade's run killed (out of memory)       about 09:13, 41 minutes in
1.0 run stopped by hand                  09:15
``make signoff`` in all                  99.8 minutes (5,985 s), exit 2
=======================================  =====================================

The out-of-memory killer stopped the grade's sign-off run 41 minutes in.
Each sign-off run's own process held about 9 GB beside its tools, and three
side by side took the machine's 47 GB. The 1.0 run was then stopped by hand,
so that the grade could run again on the same build beside the 1.1 run
alone. ``make signoff`` has since been changed to run the levels in two
waves (commit 776ce37), which this build did not use.

The last lines of ``make signoff``:

.. code-block:: text

   hand-off views: pass
   project checks: pass
   SIGNOFF FAIL solleret_itu: the sign-off command printed no verdict
   SIGNOFF PASS solleret_itu_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF FAIL solleret_itu_g1150: the sign-off command printed no verdict

``lock`` was not applicable in these runs because the clone stood where the
locked limits could not be found beside it. The release run below compared
them.

The grade on the same build
---------------------------

The grade's level was then run alone on the same build, with the 1.1 run
still ending beside it for its first 34 minutes, by ``signoff run
signoff/solleret_itu_g1150.toml -j 7 --record --out
build/signoff/g1150_alone`` (09:15 to 10:24, 68.7 minutes, exit 0):

.. code-block:: text

   SIGNOFF PASS solleret_itu_g1150: 29 passed; not applicable: lock, antenna, levels, faults, record
   figures: bench_ray_interval_cycles=6 bench_hit_latency_cycles=35 synth_cells=65485 die_area_um2=35279 core_area_um2=33641 cell_area_um2=12008 wire_length_um=5.9796e+05 power_mw=69.713 period_ns=0.869 setup_slack_ns=0.016773 hold_slack_ns=0.009301 timed_endpoints=71719 exceptions=18 excepted_endpoints=42107 max_delays_ns=15.869 rays_per_us=191.79

It wrote the grade's rows in ``runs/signoff.csv``. The 1.1 run of ``make
signoff`` wrote the same eco1 figures as the 1.1 release build, so its rows
are unchanged, and the 1.0 rows are those of the 1.1 release build, since
the 1.0 run of this build was stopped. Then, with nothing else running,
``signoff run signoff/solleret_itu_g1150.toml --release -j 14 --out
build/signoff/release_g1150`` judged the same build with the locked limits
in view (10:26 to 11:31, 65.2 minutes, exit 0). ``record`` passed 18 of 18
items against the grade's rows, and its figures line equals the one above:

.. code-block:: text

   SIGNOFF PASS solleret_itu_g1150: 31 passed; not applicable: antenna, levels, faults

Slack
-----

From the grade's run, in ps. The release run read the same figures.

====================  ========  ========  ========  ========  ========  ========
slack (ps)            func SS   func TT   func FF   shift SS  shift TT  shift FF
====================  ========  ========  ========  ========  ========  ========
setup, 1.2 at 869 ps  +16.8     +133.4    +187.3    +232.1    +418.1    +524.0
hold, 1.2             +19.4     +13.4     +9.3      +19.4     +13.4     +9.3
setup, 1.1 at 943 ps  +15.5     +193.1    +254.1    +293.8    +488.3    +595.2
hold, 1.1             +27.7     +17.2     +10.6     +27.7     +17.2     +10.6
====================  ========  ========  ========  ========  ========  ========

The worst setup path runs in plane stage 3, from
``gen_plane[1].u_plane.stage2_product_zero`` to ``stage3_magnitude[34]``,
and the worst hold path at FF ends at a scan input of plane stage 2. The
1.1 figures are those of run ``release_1_1``.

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

Project checks on the grade's layout
------------------------------------

``make signoff`` ran them on the grade's final DEF, netlist and SS SPEF at
``CHECK_PERIOD=869``, and the four-state reset check on the patched RTL.

=====================================  ==========================================
check                                  result
=====================================  ==========================================
utilization                            59.7% routed (+5.7 points), pass
Vt mix                                 SLVT 10.6% of 82,836 cells, pass
stage delays                           29 stages from 657.1 ps (issue read) to
                                       858.3 ps (reciprocal 5), lookup 855.7
                                       ps, within 434.5 to 869 ps, pass
fan-out                                23 sinks, pass
scan shift                             17 chains flush 256 bits, pass
four-state reset (patched RTL)         pass
hand-off view check (1.2 views)        pass
=====================================  ==========================================

What the sign-off runs left out
-------------------------------

The notes of release 1.0 hold for the grade. The DRC deck ran on 77 of 384
windows, and 13 stock-broken rules (47,903 markers) are not judged. ASAP7
has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
and no device was extracted. The routed-netlist equivalence rests on random
cycles for some compare points. SRAM timing, power and IR drop use typical
views only, so those figures are estimates. The 1.0 level has no verdict
from this build, and no single ``make signoff`` of this build gave all three
verdicts.
