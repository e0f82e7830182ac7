Release 1.0
===========

Release 1.0 is commit 626a026.
Its build is the closing ``make signoff`` in a fresh clone of that commit, with an empty build
folder and the Makefile's four threads (``signoff_closing.rst``).
That run took 82 min 48 s of wall time and ended with::

    20 passed, 1 failed

The step that failed is the lane's own check of its fresh global route, which stays open (see
below).
On the same clone and build, ``signoff run signoff/NAME.toml --release`` was then made at each
level, one at a time, each with its own output folder.
A release run repeats the whole sign-off and also replays every planted fault of the
configuration, so each own check listed there is seen to fail on its bad input once more.

Verdicts
--------

::

    SIGNOFF PASS tdu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tdu_merge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tdu_top: 31 passed; not applicable: frozen, antenna, rebuilt

======  ====================  ===========  ==========================================================
Level   Time                  Wall         Planted faults
======  ====================  ===========  ==========================================================
lane    09:00:31 to 09:19:22  18 min 51 s  8 of 8 caught in 19 s: two constraint faults (a misspelt
                                           port, a missing output delay), overlapping macros, a macro
                                           facing the core edge, a flop off its supply, a broken scan
                                           chain, a pin on the wrong edge and excess cells under the
                                           utilization check
merge   09:19:22 to 09:36:45  17 min 23 s  3 of 3 caught in 8 s: hold buffers over the share, every
                                           cell SLVT, a pin on the wrong edge
top     09:57:31 to 10:50:24  52 min 52 s  1 of 1 caught in 9 s: the merge moved 3 um east, caught by
                                           the channel check
======  ====================  ===========  ==========================================================

The top's run also passed ``levels`` (2 of 2, on the partitions' runs of the same build), ``goals``
(3 of 3, with the frozen outline of 81,830.9 um2) and ``record`` (19 of 19), and its DRC took
3,158 s.
Its figures are those of the closing run: setup +104.0 ps, hold +22.5 ps, power 88.74 mW, 6,461
synthesized cells of its own.
Its mutant check drew survivors 28, 96, 99 and 103 and passed.
Mutant 96 (``reset_held`` of lane 1 stuck at 1) did not survive in the closing run, and is listed
with the other survivors in the README.

Own scripts
-----------

The own scripts ran in the closing ``make signoff`` on this build and are not repeated by a
release run.
Their result lines are in ``signoff_closing.rst``.
Every one passes except the lane's fresh global route:

::

    CHECK FAIL pins and overflow tdu_lane: 1 faults        (35 gcell edges over capacity)

The tap spread (11.5, 9.0 and 7.7 ps at SS, TT and FF), flat timing, insertion (423.6 ps at SS)
and skew (68.2 ps at SS), the hold-buffer and SLVT shares, utilization, channel widths, IR drop
summed over the levels (worst 2.25%), scan shift through every chain and the four-state reset run
pass.
``make handoff`` wrote the 33 views of all three levels from this build in 34 s.

What is open
------------

Every level gives SIGNOFF PASS, in the closing run and in its release run.
The design is still not signed off by the project's own rule, because the lane's fresh global route
leaves 35 gcell edges one track over their adjusted capacity while its detailed route is clean.
Four attempts are recorded in ``lane_global_route.rst``, and the item stays in the pending list.
The own checks that have no planted fault (the tap report, flat timing, the drop across levels,
scan shift and the four-state reset run) are not replayed by a release run.
