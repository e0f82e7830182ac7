Release 1.1
===========

Release 1.1 is commit 842e706.
Its layouts are those of release 1.0 (commit 626a026): the lane's grid is the release's M5 pairs,
and every level's final DEF equals that of the 49dcef4 build (``closing_1_1.rst``), which rebuilt
release 1.0's.
What it adds are the checks, bench sections and records made since: the own checks seen to fail on
damaged inputs and the nine planted faults that replay them (``checks_on_faults.rst``), the bench
sections and proofs for the mutant survivors (``mutant_survivors.rst``), the placement pictures
and congestion maps (``pictures.rst``), and the record of the attempts on the lane's global route
(``lane_global_route.rst``).
Commit 842e706 itself changes where the drop across the levels reads its inputs, because the drop
fault failed on its clean copy when the faults were rehearsed on the 49dcef4 build
(``checks_on_faults.rst``, Faults rehearsed on a whole build).

Build
-----

The build is one ``make signoff`` in a fresh clone of commit 842e706, with an empty build folder
(not a link) and the Makefile's four threads.
It took 91 min 3 s of wall time (22:01:54 to 23:32:57) and ended with::

    SIGNOFF PASS tdu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    20 passed, 1 failed

The sign-off runs were made with ``--record`` and left ``signoff.csv`` unchanged.
The own scripts gave::

    CHECK PASS hold share                                  (lane, merge and top)
    CHECK PASS slvt share                                  (lane, merge and top)
    CHECK PASS utilization                                 (lane and merge)
    CHECK FAIL pins and overflow tdu_lane: 1 faults        (35 gcell edges over capacity)
    CHECK PASS pins and overflow tdu_merge
    CHECK PASS channels
    PASS taps SS: spread 11.5 ps, limit 20.0 ps
    PASS taps TT: spread 9.0 ps, limit 20.0 ps
    PASS taps FF: spread 7.7 ps, limit 20.0 ps
    PASS timing func SS, shift SS, func FF, shift FF
    PASS insertion SS: 423.6 ps, limit 600.0 ps
    PASS skew SS: 68.2 ps, limit 100.0 ps
    PASS insertion FF: 275.3 ps, limit 600.0 ps
    PASS skew FF: 61.0 ps, limit 100.0 ps
    PASS hold share of the design: 3687 cells, 249.9 of 26152.6 um2, 0.96% (limit under 10%)
    PASS drop across levels, limit 3.0% of 0.70 V
    PASS scan-shift-lane: every chain of tdu_lane at 6_final shifted
    PASS scan-shift-merge: every chain of tdu_merge at 6_final shifted
    PASS scan-shift-top: every chain of tdu_top at 6_final shifted
    PASS reset-x-top: no control output unknown in reset or after it, rtl and the 6_final netlists

The step that failed is the lane's fresh global route, which stays open (see below).

Release runs
------------

On the same clone and build, ``signoff run signoff/NAME.toml --release`` was made at each level,
one at a time, each into its own folder (``build/signoff/release_NAME``).
A release run repeats the whole sign-off and plants every fault of the configuration in a copy of
the project, the nine added since release 1.0 among them.

::

    SIGNOFF PASS tdu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tdu_merge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tdu_top: 31 passed; not applicable: frozen, antenna, rebuilt

======  ====================  ===========  ==========================================================
Level   Time                  Wall         Planted faults
======  ====================  ===========  ==========================================================
lane    23:36:24 to 23:53:01  16 min 37 s  9 of 9 caught in 107 s: the eight of release 1.0 and the
                                           scan chain cut in the lane's netlist
merge   23:53:01 to 00:08:15  15 min 14 s  3 of 3 caught in 44 s, as at release 1.0
top     00:08:15 to 01:12:02  63 min 47 s  9 of 9 caught in 203 s: the merge moved east, and the eight
                                           added since release 1.0 (two on the H-tree taps, three on
                                           the lane's clock pin for flat timing, the lane's drop
                                           raised, and the reset of ``hreadyout_q`` taken out of the
                                           RTL and opened in the netlist)
======  ====================  ===========  ==========================================================

The top's run also passed ``levels`` (2 of 2, on the partitions' runs of the same build), ``goals``
(3 of 3) and ``record`` (19 of 19), and its DRC took 3,617 s, against 3,158 s at release 1.0.
Each fault's command passed on the clean copy first, so each own check that it replays was seen to
pass and then fail on the same build.
The mutant checks drew the same survivors as the build's runs, apart from the top's mutant 12,
which survived the release run because the command's proof of it had no answer there, as in
``mutant_survivors.rst``. It is proved equal by the equivalence checker (``tools/README.rst``,
Mutant proofs). The top's release run therefore caught 29 of 30 and 19 of 20.

Figures
-------

Every figure of the build equals that of release 1.0's closing run (``signoff_closing.rst``).

=========================================  ============================  ============================
figure                                     release 1.0 (626a026)         release 1.1 (842e706)
=========================================  ============================  ============================
setup at SS, lane, merge, top              +51.8, +109.1, +104.0 ps      +51.8, +109.1, +104.0 ps
hold at FF, lane, merge, top               +16.6, +18.3, +22.5 ps        +16.6, +18.3, +22.5 ps
flat timing, setup at SS and hold at FF    +43.4 and +12.1 ps            +43.4 and +12.1 ps
insertion at SS and FF                     423.6 and 275.3 ps            423.6 and 275.3 ps
skew at SS and FF                          68.2 and 61.0 ps              68.2 and 61.0 ps
tap spread at SS, TT and FF                11.5, 9.0 and 7.7 ps          11.5, 9.0 and 7.7 ps
hold buffers over the design               0.96%                         0.96%
worst drop summed across levels            2.25% (merge, VDD)            2.25% (merge, VDD)
power of the workload at TT                88.74 mW                      88.74 mW
routed cells, lane, merge, top             28,566, 22,949, 15,634        28,566, 22,949, 15,634
lane global route                          35 edges                      35 edges
mutants caught, lane                       27 of 30, 19 of 20            29 of 30, 19 of 20
mutants caught, merge                      26 of 30, 16 of 20            29 of 30, 19 of 20
mutants caught, top                        29 of 30, 18 of 20            30 of 30, 19 of 20
planted faults caught, lane, merge, top    8, 3, 1                       9, 3, 9
=========================================  ============================  ============================

The mutant counts are those of the build's own sign-off runs.
Coverage reads 98.2% of lines and 98.1% of branches in the lane, 100% in the merge, and 99.0% and
98.9% in the top.

``make handoff`` then wrote the 33 views of the three levels from this build in 51 s (01:12:02 to
01:12:53), into ``build/handoff/<level>/`` (``doc/integration.rst``, Views).

What is open
------------

Every level gives SIGNOFF PASS, in the build and in its release run.
The design is still not signed off by the project's own rule, because the lane's fresh global route
leaves 35 gcell edges one track over their adjusted capacity while its detailed route is clean.
Six attempts are recorded in ``lane_global_route.rst``, and the item stays in the pending list.
The survivors lane 6 and 108, merge 2 and 98 and top 96 stay, with the reasons of
``mutant_survivors.rst``; the proofs of lane 6 and top 96 had no answer.

CI (``.ci/run`` in a fresh clone, with an empty home) passed at commit 11bf813, which records this
release, with ``7 passed, 0 failed`` in 19 min 53 s.
