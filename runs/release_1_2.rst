Release 1.2
===========

Release 1.2 is commit e17505a. It is release 1.1 (commit 842e706) with ECO 1, the trace-stall
interrupt, applied to the routed top as a scripted change (``eco1.rst``). The RTL, constraints and
flow of release 1.1 are unchanged, so the lane, the merge and the top of release 1.1 are rebuilt as
they were, and the ECO'd top is built from the top's routed database. The commit also adds the
configuration-port testbenches of the lane and the merge (``mutant_survivors.rst``,
Configuration-port testbenches).

Build
-----

The build is one ``make signoff`` in a fresh clone of commit e17505a, with an empty build folder
(not a link) and the Makefile's four threads. It took 124 min 21 s of wall time (about 04:26 to
06:30), beside other runs for part of it, and ended with::

    SIGNOFF PASS tdu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tdu_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    29 passed, 1 failed

The step that failed is again the lane's fresh global route (``owncheck-lane``, 35 gcell edges).
The sign-off runs of the lane, the merge and the top left ``signoff.csv`` unchanged. The ECO's run
wrote the 17 figures of ``tdu_top_eco1`` into it, which this record commits. The own scripts on the
release's top and on the ECO'd top gave::

    CHECK PASS hold share, slvt share                      (lane, merge, top and ECO'd top)
    CHECK PASS utilization                                 (lane and merge)
    CHECK FAIL pins and overflow tdu_lane: 1 faults        (35 gcell edges over capacity)
    CHECK PASS pins and overflow tdu_merge
    CHECK PASS channels                                    (top and ECO'd top)
    PASS taps SS: spread 11.5 ps, TT: 9.0 ps, FF: 7.7 ps   (top and ECO'd top)
    PASS timing func SS, shift SS, func FF, shift FF       (top and ECO'd top)
    PASS insertion SS: 423.6 ps, FF: 275.3 ps              (top and ECO'd top)
    PASS skew SS: 68.2 ps, FF: 61.0 ps                     (top and ECO'd top)
    PASS hold share of the design: 3687 cells, 249.9 of 26152.6 um2, 0.96%    (release's top)
    PASS hold share of the design: 3692 cells, 250.2 of 26179.4 um2, 0.96%    (ECO'd top)
    PASS drop across levels, limit 3.0% of 0.70 V          (top and ECO'd top)
    PASS scan-shift-lane, scan-shift-merge, scan-shift-top, scan-shift-top_eco1
    PASS reset-x-top: no control output unknown in reset or after it, rtl and the 6_final netlists   (top and ECO'd top)

The ECO in this build gave the same report as on the earlier clean rebuild of release 1.1, and its
final DEF is the same file byte for byte: 37 registers and 278 gates added, 135 gates removed,
2,339 fillers removed and 2,406 placed, 604 nets routed anew. The ECO's own sign-off read
``cells_added`` 322, ``cells_removed`` 135, ``cells_moved`` 0, ``cells_resized`` 0 and
``nets_rerouted`` 780, within every goal, and its DRC took 2,431 s with no marker outside the
kit's stock rules.

``make handoff`` then wrote the 33 views of the three levels into ``build/handoff/<level>/`` in 41 s,
the top's from the ECO'd top (its netlist holds the 37 new registers and the new gates), and the
partitions' from their builds of this commit (``doc/integration.rst``, Views).

Release run
-----------

The ECO'd top is the only level whose build changed, so ``signoff run
signoff/tdu_top_eco1.toml --release`` was made on the same clone and build, into its own folder
(``build/signoff/release_tdu_top_eco1``), from about 06:40 for 42 min 59 s::

    SIGNOFF PASS tdu_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

It passed ``levels`` (2 of 2, on the partitions' runs of the same build), ``goals`` (7 of 7, the
four ECO goals among them), ``record`` (19 of 19, against the figures that the build's run wrote)
and ``frozen`` (7 of 7), and its DRC took 2,572 s with no marker outside the kit's stock rules.
``faults`` is not applicable, because ``signoff/tdu_top_eco1.toml`` lists no planted fault: the
faults of the top's own scripts stay in ``signoff/tdu_top.toml`` and were last caught in release
1.1's top release run. The mutant check caught 30 of 30 and 19 of 20 (96, whose proof had no
answer), and coverage read 99.0% of lines and 98.9% of branches. The lane, the merge and the
release's top were not run again with ``--release``, because their builds equal release 1.1's.

Figures
-------

=========================================  ============================  ============================
figure                                     release 1.1 (842e706)         release 1.2 (e17505a)
=========================================  ============================  ============================
setup at SS, lane, merge, top              +51.8, +109.1, +104.0 ps      +51.8, +109.1, +79.7 ps
hold at FF, lane, merge, top               +16.6, +18.3, +22.5 ps        +16.6, +18.3, +22.6 ps
flat timing, setup at SS and hold at FF    +43.4 and +12.1 ps            +43.4 and +12.1 ps
insertion at SS and FF                     423.6 and 275.3 ps            423.6 and 275.3 ps
skew at SS and FF                          68.2 and 61.0 ps              68.2 and 61.0 ps
tap spread at SS, TT and FF                11.5, 9.0 and 7.7 ps          11.5, 9.0 and 7.7 ps
hold buffers, top and whole design         8.00% and 0.96%               7.90% and 0.96%
worst drop summed across levels            2.25% (merge, VDD)            2.25% (merge, VDD)
power of the workload at TT                88.74 mW                      88.79 mW
routed cells, lane, merge, top             28,566, 22,949, 15,634        28,566, 22,949, 15,821
lane global route                          35 edges                      35 edges
mutants caught, lane                       29 of 30, 19 of 20            29 of 30, 20 of 20
mutants caught, merge                      29 of 30, 19 of 20            30 of 30, 19 of 20
mutants caught, top                        30 of 30, 19 of 20            30 of 30, 19 of 20 (ECO'd top)
=========================================  ============================  ============================

The top's column for release 1.2 is the ECO'd top's. The mutant counts are those of each build's
own sign-off runs; the lane's and the merge's for release 1.2 include the configuration-port
testbenches, without which they read 29 of 30 and 19 of 20 for both.

What is open
------------

Every level and the ECO'd top give SIGNOFF PASS, in the build and, for the ECO'd top, in its
release run. The design is still not signed off by the project's own rule, because the lane's fresh
global route leaves 35 gcell edges one track over their adjusted capacity while its detailed route
is clean (``lane_global_route.rst``, ``signoff/pending``). The survivors are lane 6, merge 98 and
the ECO'd top's 96, with lane 108 and merge 2 survivors at a release (``mutant_survivors.rst``).
ECO 1's bench does not see bit 10 set one core cycle early (``eco1.rst``, Tests). The STALL_LIMIT
write cut by ``hresetn`` after it has passed to the core domain was added to the bench after this
release; a write cut before that is not tested (``eco1.rst``, Write cut by hresetn).

CI (``.ci/run`` in a fresh clone, with an empty home) passed at commit e17505a, the release, with
``8 passed, 0 failed`` in 16 min 51 s, and at commit 0e24df1, which records the build, in 18 min
28 s.
After the release it passed at commit d5f130c, which adds the case of a STALL_LIMIT write cut by
``hresetn``, in 19 min 39 s, and again at that commit on a newly started machine of the same kind,
in 8 min 24 s, with ``8 passed, 0 failed``.
