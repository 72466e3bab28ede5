CI time with the change 1 bench
===============================

``.ci/run`` was run alone on a fresh clone of commit 0ab613b, the first
commit with the three bench cases added after release 1.1. The tests and the
flow part ended at 661 s, and the sign-off RTL checks of 1.0 passed (bench at
539 s, coverage at 548 s, mutants at 904 s). The same checks of the patched
RTL had not passed the bench after 40 minutes, when the run was stopped: the
sign-off command's build of the bench had taken 25 minutes, and its
coverage build was still compiling after 38.

Cause
-----

Both builds spent their time in one C++ file. The simulator inlines every
task at each call, and the bench's APB access (about 100 lines with its
waits and checks) was called from some 220 places through the register
read, write and expect tasks. The initial process became a single coroutine
of 257,000 lines, which the compiler cannot split and optimizes slowly:

=================================  ===============  ==================
bench                              largest file     build at ``-O1``
=================================  ===============  ==================
1.0                                9.5 MB           5.2 minutes
change 1, commit e9efc2b           14.5 MB          about 14 minutes
change 1, commit 0ab613b           19.0 MB          25 minutes
change 1, one APB process          5.5 MB           4.2 minutes
=================================  ===============  ==================

The build times come from the file times of the sign-off runs: 1.0 and
0ab613b from the CI run alone, e9efc2b from the release build, where the
other level's sign-off run ran beside it. The last row is a build alone with
the sign-off command's options.

Fix
---

One process of the patched bench now makes every APB access, and the access
task only hands it the request and waits for its result. The access and its
checks are compiled once. The task keeps the bus lock, so the caller's
outputs are set before another thread can start an access, and the process
starts each access in the time step of the call, so every access keeps its
cycles. The twelve runs pass with the same CONTROL sweep and cut-write
results as before. The 1.0 bench is left as released.

A task that is kept out of line would have served too, but the simulator
refuses it for tasks that use the module's variables (IMPURE), which all of
the bench's tasks do.

Result
------

``.ci/run`` alone on a fresh clone of commit a817652 passed (exit status 0)
in 1,099 s (18.3 minutes). The landing CI of commit e9efc2b, before the new
cases, had taken 2,136 s.

==================================  =========  ===========  ==========
part                                bench      coverage     mutants
==================================  =========  ===========  ==========
sign-off RTL checks, 1.0            636 s      656 s        1,096 s
sign-off RTL checks, patched RTL    328 s      339 s        841 s
tests and flow                      ended at 797 s
==================================  =========  ===========  ==========

Run again alone on commit e9b186f, whose bench patch differs only in its
documentation, ``.ci/run`` passed in 1,051 s (17.5 minutes). The 1.0 mutant
check now ends last. Each sign-off run has six cores and the
tests and flow three, as before, so no check was dropped or moved.

With the grade
--------------

From release 1.2 on, the flow part also runs the grade's early sign-off
(``make g1150-early``: lock, sdc, constrained, exceptions and taps at 869 ps
on the stitched placement). The grade's RTL and bench are those of change 1,
whose sign-off RTL checks already run, so no other check was added.
``.ci/run`` alone on a fresh clone of commit b0de6b4 passed (exit status 0)
in 984 s (16.4 minutes). The tests and flow part, with the grade's early run
(``SIGNOFF PARTIAL solleret_itu_g1150: 5 passed``), ended at 878 s, and the
1.0 mutant check ended last at 980 s.

With the doubled time-outs
--------------------------

``.ci/run`` with HOME empty, alone on a fresh clone of commit ddea7e0 (the
configurations with ``patience = 2`` and the 1.2 release records), passed
(exit status 0) in 949 s (15.8 minutes). The tests and flow part ended at
859 s. That clone had no locked limits beside it, so ``lock`` was not
applicable in its sign-off runs (``SIGNOFF PARTIAL solleret_itu_g1150: 4
passed; not applicable: lock``), as on CI's own checkout. An earlier try of
the same run with the whole environment cleared, not only HOME, failed in
synthesis on the unset ``FLOW_HOME`` of the machine's flow installation
and was stopped.

With change 2
-------------

From release 1.3 on, the two RTL sign-off parts run on the products, 1.0
with change 2 and 1.1 with change 2, whose benches carry the change 2 sweep
in short_reset. ``.ci/run`` with HOME empty, alone on a fresh clone of
commit 1eb8457, passed (exit status 0) in 1,370 s (22.8 minutes), over the
20-minute aim. The tests and flow part ended at 997 s. The part of 1.0 with
change 2 ended last, at 1,369 s: its bench check took 934 s and its mutant
check 1,361 s, against 417 s and 947 s for 1.1 with change 2 on as many
cores. The clone had no locked limits beside it, so ``lock`` was not
applicable.
