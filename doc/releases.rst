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
=======  =========  =============================================================  ======================

Release 1.0 is the block as first signed off. Its ``--release`` run was
started beside the sign-off run of ``make signoff`` on the same build, not
after it. The figures of runs/signoff.csv before release 1.1 came from the
whole run of commit aa5fb25, not from the release build.
