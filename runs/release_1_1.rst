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
