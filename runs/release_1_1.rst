Release 1.1 candidate: make signoff of commit 799ba91
=====================================================

Commit 799ba91 was built from a clean clone with an empty build folder by
``make signoff SIGNOFF_FLAGS=--record``: the 1.0 flow to GDS, the ECO of
change 1 on its routed database, the hand-off views of both releases, the
sign-off command on both configurations side by side (``-j 7`` each), and
the project's checks on both layouts. It took 103.5 minutes (21:12 to 22:56
UTC) and exited with status 2.

.. code-block:: text

   hand-off views: pass
   project checks: pass
   SIGNOFF PASS solleret_itu: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF FAIL solleret_itu_eco1: the sign-off command printed no verdict

The 1.0 level passed with the same figures as the release 1.0 build (setup
+32.2 ps at SS, hold +10.6 ps at FF, port skew 41.2 ps, power 64.7 mW), and
its run wrote the 1.0 rows of ``runs/signoff.csv`` (``record`` is not
applicable in a run that records).

The eco1 run was killed by the kernel's out-of-memory killer at 22:12
(8.5 GB resident), 44 minutes in, after 16 checks had passed (lock, rebuilt,
size, structure, design, frozen, electrical, parasitics, slack, placement,
corners, crossings, lvs, grid, equiv, antenna not applicable). A CI run on a
fresh clone (``.ci/run``, niced) had been started beside the two sign-off
runs at 22:06, and its two RTL sign-off runs and bench builds took the
memory. The ``--release`` run that followed could not pass without the eco1
rows of ``runs/signoff.csv`` and was stopped.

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

Sign-off of the eco1 level again, on the same build
---------------------------------------------------

The 1.1 shift constraints were then changed to the form of the ``scan_en``
exception that the sign-off timing audit matches (commit 5b7d665, see
``runs/eco1.rst``), the clone was brought to that commit, ``make eco1
eco1-handoff`` redid the shift repair, the finish and the views (the views
came out equal to the committed ones), and ``signoff run
signoff/solleret_itu_eco1.toml -j 14 --record`` was started alone at 23:22
UTC. At 00:14 UTC, when this record was written, every check that had ended
had passed:

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, frozen (7 of 7), placement,
         equiv (6 of 6), parasitics, electrical (19 of 19), slack (42 of 42),
         corners, grid, crossings (11 of 11), lvs, rtl (7 of 7),
         bench (16 of 16), macros, coverage, gatesim (24 of 24), power,
         drc, routing, mutants, ir
   not ended: sdc, constrained, exceptions, clocks (the timing audit), goals
   N/A   antenna (no rules), record (the run records)

The session ended before the timing audit, so this run gave no verdict, and
its figures were not written to ``runs/signoff.csv``. The ``scan_en``
exception's form passed ``exceptions`` and ``constrained`` on the 1.0 layout
in a run of the shift mode alone (``build/scratch``, not kept).

Slack of the 1.1 layout from this run's timing reports, in ps:

==================  ========  ========  ========  ========  ========  ========
slack (ps)          func SS   func TT   func FF   shift SS  shift TT  shift FF
==================  ========  ========  ========  ========  ========  ========
setup, 1.1          +15.5     +193.1    +254.1    +293.8    +488.3    +595.2
hold, 1.1           +27.7     +17.2     +10.6     +27.7     +17.2     +10.6
setup, 1.0          +32.2     +193.0    +254.1    +297.4    +490.6    +597.0
hold, 1.0           +27.7     +17.2     +10.6     +27.7     +17.2     +10.6
==================  ========  ========  ========  ========  ========  ========

The 1.0 rows of ``runs/signoff.csv`` that ``make signoff`` wrote were lost
with the clone's working copy, so the file still holds the figures of the
whole run of aa5fb25 for 1.0 and none for 1.1.

Left for the next session: one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout with nothing else running beside its two sign-off runs, then
``signoff run signoff/solleret_itu_eco1.toml --release``, and the commit of
``runs/signoff.csv`` from that build.
