Release 1.1
===========

Release 1.1 is commit e9efc2b. It was built from a clean clone of that
commit with an empty build folder by ``make signoff SIGNOFF_FLAGS=--record``:
the 1.0 flow to GDS, the ECO of change 1 on its routed database, the
hand-off views of both releases, the sign-off command on both configurations
side by side (``-j 7`` each) and the project's checks on both layouts. Once
it had ended, ``signoff run signoff/solleret_itu_eco1.toml --release -j 14
--out build/signoff/release_eco1`` judged the same build. No other
sign-off run, simulation, CI run or flow ran beside either, only syntax
checks of the bench patch.

=======================================  =====================================
step                                     time
=======================================  =====================================
flows, ECO and hand-off views            about 19 minutes (01:00 to 01:19 UTC)
sign-off runs of ``make signoff``        about 71 minutes, side by side
``make signoff`` in all                  91.0 minutes (5,458 s), exit status 0
release run of eco1                      66.8 minutes (4,008 s), exit status 0
=======================================  =====================================

Verdicts
--------

The last lines of ``make signoff``:

.. code-block:: text

   hand-off views: pass
   project checks: pass
   SIGNOFF PASS solleret_itu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS solleret_itu_eco1: 30 passed; not applicable: antenna, levels, faults, record

The release run:

.. code-block:: text

   SIGNOFF PASS solleret_itu_eco1: 31 passed; not applicable: antenna, levels, faults

``record`` is not applicable in a run that records: the two runs wrote the
rows of both levels in ``runs/signoff.csv``, which is committed from this
build. The release run compared its figures with the eco1 rows and passed
``record`` (18 of 18 items). ``levels`` has no hardened block to judge and
``faults`` no listed fault. The figures of both levels from ``make
signoff`` follow, and the release run printed the same eco1 line:

.. code-block:: text

   solleret_itu:      bench_ray_interval_cycles=6 bench_hit_latency_cycles=35 synth_cells=65556 die_area_um2=35279 core_area_um2=33641 cell_area_um2=12002 wire_length_um=5.9764e+05 power_mw=64.663 period_ns=0.943 setup_slack_ns=0.032197 hold_slack_ns=0.01062 timed_endpoints=58090 exceptions=18 excepted_endpoints=1228 max_delays_ns=5.943 rays_per_us=176.74
   solleret_itu_eco1: bench_ray_interval_cycles=6 bench_hit_latency_cycles=35 synth_cells=65485 die_area_um2=35279 core_area_um2=33641 cell_area_um2=12004 wire_length_um=5.9793e+05 power_mw=64.666 period_ns=0.943 setup_slack_ns=0.015538 hold_slack_ns=0.01062 timed_endpoints=71719 exceptions=18 excepted_endpoints=42107 max_delays_ns=15.943 rays_per_us=176.74

The eco1 level times more endpoints and excepts more, because its shift
constraints time ``scan_en`` and hold every path from that port to one
shift period with a maximum delay of 10 ns, which ``max_delays_ns`` adds to
the 1.0 figure. Its ``synth_cells`` is that of the patched RTL through
the 1.0 synthesis script, which the ECO's equivalence proofs compare with.

Slack
-----

From the two sign-off runs of ``make signoff``, in ps:

====================  ========  ========  ========  ========  ========  ========
slack (ps)            func SS   func TT   func FF   shift SS  shift TT  shift FF
====================  ========  ========  ========  ========  ========  ========
setup, 1.1 (eco1)     +15.5     +193.1    +254.1    +293.8    +488.3    +595.2
hold, 1.1 (eco1)      +27.7     +17.2     +10.6     +27.7     +17.2     +10.6
setup, 1.0            +32.2     +193.0    +254.1    +297.4    +490.6    +597.0
hold, 1.0             +27.7     +17.2     +10.6     +27.7     +17.2     +10.6
====================  ========  ========  ========  ========  ========  ========

The ECO's lookup terms cost the functional setup at SS 16.7 ps. Its worst
path runs from ``u_cache.retry_line[3]`` to a line's state through the
masked found-state bits (``runs/eco1.rst``).

Frozen figures and goals
------------------------

=====================  =====  ==========
figure                 1.1    goal
=====================  =====  ==========
cells added            15     at most 20
cells removed          0      0
cells resized          0      0
cells moved            0      0
nets rerouted          37     at most 45
=====================  =====  ==========

``frozen`` passed 7 of 7 items: ports, pins, pin order, outline, placement
and clock tree kept against the routed 1.0 DEF, with the CONTROL flop as the
one clock-tree exception, and every changed item listed.

Other figures
-------------

=======================================  =====================================
figure                                   1.1 (eco1)
=======================================  =====================================
port skew, clk                           41.2 ps at SS, 29.5 at TT, 22.4 at FF
                                         (limit 47.15)
clock slew, TT                           35.6 ps at most (limit 60)
static IR drop                           1.22% VDD, 1.88% VSS (limit 3%)
power, workload at TT                    64.7 mW
router violations, DRC markers judged    0, 0 (47,903 stock markers)
coverage                                 100% lines (1,017), 100% branches
                                         (236)
mutants caught                           29 of 30, 19 of 20 control
bench                                    12 runs, hit latency 35 cycles, one
                                         ray every 6 cycles (176.7 M rays/s)
=======================================  =====================================

Project checks on the ECO layout
--------------------------------

=====================================  ==========================================
check                                  result
=====================================  ==========================================
utilization                            59.6% routed (+5.6 points), pass
Vt mix                                 SLVT 3.2% of 82,782 cells, pass
stage delays                           29 stages pass, lookup 935.6 ps (1.0:
                                       910.1 ps), limit 943 ps
fan-out                                23 sinks, pass
scan shift                             17 chains flush 256 bits, chain 9 at 834
                                       flops, pass
four-state reset (patched RTL)         pass
hand-off view check (1.1 views)        pass, scan_en arcs present in the shift
                                       views
=====================================  ==========================================

The bench of this release is the patch of commit e9efc2b. The cases added
after the release (when a CONTROL write takes effect, a CONTROL write cut off
by an APB reset, a change of the bit with rays waiting) were not part of
these runs.

What the sign-off runs left out
-------------------------------

The notes of release 1.0 hold for both levels. The DRC deck ran on 77 of 384
windows, and 13 stock-broken rules (47,903 markers on the 1.1 layout) are
not judged. ASAP7 has no LVS deck, so the GDS's metal and vias were traced
to the cells' pins and no device was extracted. The routed-netlist
equivalence rests on random cycles for some compare points. SRAM timing,
power and IR drop use typical views only, so those figures are estimates.

Earlier attempts
----------------

``make signoff`` of commit 799ba91 (103.5 minutes) gave SIGNOFF PASS for
solleret_itu, but its eco1 run was killed by the out-of-memory killer 44
minutes in, after 16 checks had passed, because a CI run had been started
beside the two sign-off runs. Since then nothing else runs beside a release
build.

The eco1 level was then run again alone on that build, with the ``scan_en``
exception in the form that the timing audit matches (commit 5b7d665, see
``runs/eco1.rst``). Every check that ended passed (25 of them), but the
session closed before the timing audit and ``goals`` had ended, so that run
gave no verdict. Its slack equals that of the release build.
