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
1.2      4d2f6a3    ``make signoff``: SIGNOFF PASS solleret_itu: 29 passed;        ``runs/release_1_2.rst``
                    not applicable: frozen, antenna, levels, faults, record

                    ``make signoff``: SIGNOFF PASS solleret_itu_eco1: 30
                    passed; not applicable: antenna, levels, faults, record

                    ``make signoff``: SIGNOFF PASS solleret_itu_g1150: 30
                    passed; not applicable: antenna, levels, faults, record

                    ``--release`` of the same build: SIGNOFF FAIL
                    solleret_itu_g1150 (not signed off): 26 passed; failed:
                    clocks, sdc, constrained, exceptions, record; not
                    applicable: antenna, levels, faults (timing audit cut
                    off at its time-out)

                    ``--release`` of the same build with the configuration
                    of d8184dc (``patience = 2``): SIGNOFF PASS
                    solleret_itu_g1150: 31 passed; not applicable: antenna,
                    levels, faults
1.3      02f45f2    ``make signoff``: SIGNOFF PASS solleret_itu_eco2: 30           ``runs/release_1_3.rst``
                    passed; not applicable: antenna, levels, faults, record

                    ``make signoff``: SIGNOFF PASS solleret_itu_eco1_eco2: 30
                    passed; not applicable: antenna, levels, faults, record

                    ``make signoff``: SIGNOFF PASS solleret_itu_g1150_eco2:
                    30 passed; not applicable: antenna, levels, faults,
                    record

                    ``--release`` of the same build: SIGNOFF PASS
                    solleret_itu_g1150_eco2: 31 passed; not applicable: antenna,
                    levels, faults
=======  =========  =============================================================  ======================

Release 1.3 puts change 2 on releases 1.0, 1.1 and 1.2 as three macros,
each an ECO on the routed database of the release it changes, with the
sign-off levels ``solleret_itu_eco2``, ``solleret_itu_eco1_eco2`` and
``solleret_itu_g1150_eco2`` and views in ``views/eco2``,
``views/eco1_eco2`` and ``views/g1150_eco2``. ``make signoff`` now signs
off these three levels by default. Its release build is one clean clone of
02f45f2 with the locked limits beside it; a first build, of bfc204e,
stopped after 11 minutes because ``make signoff`` did not yet build the 1.1
timing views that the grade reads, and 02f45f2 changes only that. Only the
grade's level had a ``--release`` run, since each takes over an hour alone.

Release 1.2 is the 1.15 GHz grade of release 1.1 at 869 ps, made by a
threshold swap and hold repair on the routed 1.1 database, and its views are
in ``views/g1150``. Its release build is one clean clone of 4d2f6a3 with the
locked limits beside it, so that ``lock`` passed in every run, and ``make
signoff`` ran the levels in two waves: 1.0 and 1.1 side by side, then the
grade alone. The grade's ``--release`` run on that build failed when the
timing audit of the shift mode was cut off at its 60-minute time-out; the
configurations of d8184dc double every time-out, and the release run with
them on the same build is the second ``--release`` line. Release 1.2 is not
one build of one commit with that fix. A first build, of commit c93f476, ran three levels side by side
and lost the grade's run to the out-of-memory killer; the grade alone and
its ``--release`` run passed on that build, and this build made the same
layouts again (``runs/release_1_2.rst``). Release 1.2 was judged with the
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
the file holds the rows of the 1.1 release build for 1.0 and 1.1, and since
release 1.2 those of the grade too; the 1.2 release build wrote the same
rows for all three levels.
