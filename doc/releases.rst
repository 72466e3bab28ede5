Releases
========

Each release is one commit of this repository, built from a clean checkout
with an empty build folder. ``make signoff`` builds every level and runs the
sign-off command and the project's checks on it, and ``signoff run ...
--release`` then judges the same build. A release is named by its version
here, whatever tags a clone may carry.

=======  =========  =============================================================  ======================
version  commit     verdicts                                                       record
=======  =========  =============================================================  ======================
1.0      ec3f2bc    ``make signoff``: SIGNOFF PASS solleret_itu: 30 passed;        ``runs/release_1_0.rst``
                    not applicable: frozen, antenna, levels, faults

                    ``--release``: SIGNOFF PASS solleret_itu: 30 passed; not
                    applicable: frozen, antenna, levels, faults
1.1      e9efc2b    ``make signoff``: SIGNOFF PASS solleret_itu: 29 passed;        ``runs/release_1_1.rst``
                    not applicable: frozen, antenna, levels, faults, record

                    ``make signoff``: SIGNOFF PASS solleret_itu_eco1: 30
                    passed; not applicable: antenna, levels, faults, record

                    ``--release`` of the same build: SIGNOFF PASS
                    solleret_itu_eco1: 31 passed; not applicable: antenna,
                    levels, faults
1.2      c93f476    ``make signoff``: SIGNOFF PASS solleret_itu_eco1: 29           ``runs/release_1_2.rst``
                    passed; not applicable: lock, antenna, levels, faults,
                    record. No verdict for solleret_itu and
                    solleret_itu_g1150 (out of memory, then stopped)

                    the grade alone on the same build: SIGNOFF PASS
                    solleret_itu_g1150: 29 passed; not applicable: lock,
                    antenna, levels, faults, record

                    ``--release`` of the same build: SIGNOFF PASS
                    solleret_itu_g1150: 31 passed; not applicable: antenna,
                    levels, faults
=======  =========  =============================================================  ======================

Release 1.2 is the 1.15 GHz grade of release 1.1 at 869 ps, made by a
threshold swap and hold repair on the routed 1.1 database, and its views are
in ``views/g1150``. Its grade level passed its sign-off run and its release
run on one clean-clone build, but that build's ``make signoff`` ran three
levels side by side and the out-of-memory killer stopped the grade's run, so
no single ``make signoff`` has yet given all three verdicts. ``make
signoff`` now runs the levels in two waves. Release 1.2 was judged with the
bench of its commit, which holds the three change 1 cases added after
release 1.1.

Release 1.1 is release 1.0 with change 1 (cache disable), made as an ECO
on the routed 1.0 database, and its views are in ``views/eco1``. From 1.1
on, ``make signoff SIGNOFF_FLAGS=--record`` records the release build's
figures in runs/signoff.csv, and the ``--release`` run of the ECO level
follows once it has ended. Release 1.1 was judged with the bench patch of
its commit. The three bench cases of change 1 added after it (CONTROL write
timing, CONTROL writes cut off by an APB reset, the bit changed with rays
waiting) were run on the patched RTL afterwards and are not part of its
sign-off runs.

Release 1.0 is the block as first signed off. Its ``--release`` run was
started beside the sign-off run of ``make signoff`` on the same build, not
after it. The figures of runs/signoff.csv before release 1.1 came from the
whole run of commit aa5fb25, not from the release build. Since release 1.1
the file holds the rows of the 1.1 release build for both levels.
