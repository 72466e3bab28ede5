Release 1.0
===========

Release 1.0 is commit ec3f2bc, tagged ``v1.0``. It was built from a clean
clone of that commit with an empty build folder: ``make signoff`` ran the
flow to GDS, the hand-off with its view check, the whole sign-off run and the
project's checks, and ``signoff run signoff/solleret_itu.toml --release -j 8
--out build/signoff/release`` judged the same build.

To fit the session, the release run was started as soon as ``make signoff``
had built the layout and the hand-off and had begun its own sign-off run, so
the two sign-off runs ran side by side on the same files rather than one
after the other. Both read only what ``make signoff`` had built before them.

=======================================  =====================================
step                                     time
=======================================  =====================================
flow to GDS and hand-off                 7.7 minutes (13:35 to 13:43 UTC)
sign-off run of ``make signoff``         87.6 minutes (5,254 s)
release run                              70.7 minutes (4,239 s)
``make signoff`` in all                  99.5 minutes (5,967 s), exit status 0
=======================================  =====================================

Verdicts
--------

.. code-block:: text

   make signoff:        SIGNOFF PASS solleret_itu: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff --release:   SIGNOFF PASS solleret_itu: 30 passed; not applicable: frozen, antenna, levels, faults

The last lines of ``make signoff``:

.. code-block:: text

   hand-off views: pass
   project checks: pass
   SIGNOFF PASS solleret_itu: 30 passed; not applicable: frozen, antenna, levels, faults

Both runs gave the same figures:

.. code-block:: text

   figures: bench_ray_interval_cycles=6 bench_hit_latency_cycles=35 synth_cells=65556 die_area_um2=35279 core_area_um2=33641 cell_area_um2=12002 wire_length_um=5.9764e+05 power_mw=64.663 period_ns=0.943 setup_slack_ns=0.032197 hold_slack_ns=0.01062 timed_endpoints=58090 exceptions=18 excepted_endpoints=1228 max_delays_ns=5.943 rays_per_us=176.74

Main figures
------------

==================  ========  ========  ========  ========  ========  ========
slack (ps)          func SS   func TT   func FF   shift SS  shift TT  shift FF
==================  ========  ========  ========  ========  ========  ========
setup               +32.2     +193.0    +254.1    +297.4    +490.6    +597.0
hold                +27.7     +17.2     +10.6     +27.7     +17.2     +10.6
==================  ========  ========  ========  ========  ========  ========

=====================================  ========================================
figure                                 value
=====================================  ========================================
die                                    230.04 x 153.36 um (35,278.9 um2)
cells (synthesis)                      65,556, 13,410 registers
utilization, routed                    59.6% (54.8% at the floorplan)
clock slew, TT                         35.6 ps at most (limit 60)
port skew, clk                         41.2 ps at SS, 29.5 at TT, 22.4 at FF
                                       (limit 47.15)
static IR drop                         1.22% VDD, 1.88% VSS (limit 3%)
power, workload at TT                  64.7 mW (31.6 mW in the SRAMs)
router violations, DRC markers judged  0, 0
coverage                               100% lines, 100% branches
mutants caught                         29 of 30, 19 of 20 control
bench                                  12 runs, hit latency 35 cycles, one
                                       ray every 6 cycles (176.7 M rays/s)
=====================================  ========================================

The layout tool's own figures for the same layout: setup +22.3 ps at SS and
hold +11.4 ps at FF after the ECO, global route overflow 48 tracks on 46
edges with no edge short of tracks, no router violation.

What the sign-off run left out
------------------------------

The runs passed with these notes, which say what the checks did not judge:
the DRC deck ran on 77 of the die's 384 windows, and 47,900 markers in 13
rules that stock blocks also break were not judged; the kit has no LVS deck,
so the GDS's metal and vias were traced to the cells' pins; equivalence of
the routed netlist rests on 20,000 random cycles for 468 of 42,281 compare
points (``make equivalence`` proves the stitched netlist); SRAM timing,
power and IR drop rest on their typical-only views; power leaves out glitch
power; the IR drop is static with ideal supplies on the M9 pins. Two mutants
survive (13 and 94 of this draw) and are discussed in the bench notes.

Project checks
--------------

``make checks`` in ``make signoff``, on the final DEF and netlist with the
ECO stage's SS parasitics:

.. code-block:: text

   utilization 59.6% (cells, taps and macros over the core; fill and decap left out)
   pass SLVT share 3.2% of 82767 logic cells, limit 25%
   pass stage delays: 29 stages within 471.5 to 943 ps
   pass largest fan-out 23 sinks (u_datapath.gen_dot[0].u_dot.stage1_mantissa_a[55]$_SDFF_PP0_/QN), limit 24, 0 register outputs over
   SCAN SHIFT PASS: 17 chains, 256 bits each
   RESET X PASS: 3577 samples from the start of each reset, result (tag 5a3) at 135.5 ns

The stages run from 661.8 ps (issue read) to 920.4 ps (reciprocal 2). The
hand-off's view check passed, and its seven committed views equal the ones
built (sign-off ``rebuilt``, 7 of 7).
