Closing runs after release 1.0
==============================

Three clean ``make signoff`` runs were made in this job, each in a fresh clone with an empty build
folder at the Makefile's four threads, with the aim of releasing 1.1 from the last of them. The
first two carried the lane's upright grid straps on M3 (``lane_global_route.rst``, attempt six) and
failed at the top. The third rebuilt the release's layouts with every other change of the job.
Release 1.1 was not made: the release runs of the three levels, which take about 90 minutes one
after the other, did not fit in the time left after the third run.

Changes since release 1.0 that the runs carry
---------------------------------------------

- The tap report fails while a partition clock pin is on no tap, flat timing fails on register
  clock pins that no clock reaches, and nine new planted faults replay the tap report, flat
  timing, the drop across levels, the scan shift and the four-state reset run at a release
  (``checks_on_faults.rst``).
- The interface description states the merge's stall count after a core reset, and the restart
  run checks the first flush after a reset (``mutant_survivors.rst``).
- ``make lane-congestion-classes`` measures the lane's horizontal demand by net class, and ``make
  placement-pictures`` and ``make lane-congestion-picture`` draw the pictures of ``pictures.rst``.
- The RTL is unchanged since release 1.0.

First run, commit b93bb7b
-------------------------

The lane and the merge gave SIGNOFF PASS, and every own script up to the top's sign-off passed but
the lane's global route, which read 4 edges with the M3 grid. The top failed one check::

    FAIL  lvs          1 of 3 items passed, 982 s
            fail gds/cells: 1 cells differ between the GDS and the database: tdu_merge is not drawn as in its library

The rest of the top's checks that had finished passed, placement, grid, slack, clocks, routing,
power, mutants and IR drop among them, and the run was stopped during the top's DRC. Both
partitions' GDS hold a via cell ``VIA_VIA45_1_2_58_58``. With the lane's straps on M3 the lane's
differed from the merge's, the only pair of the 15 and 11 via cells of the two views that did, and
the top's merged GDS, which keeps one cell of each name, drew the merge with the lane's via. In the
release 1.0 build no pair differed.

Second run, commit c398377
--------------------------

Each partition's GDS view now renamed its via cells after the partition. A run of the top's LVS
alone on a merged GDS with the renamed views had passed (``PASS lvs 7 of 7 items passed, 890
s``). The whole run took 77 min 36 s and ended with::

    19 passed, 2 failed

The lane and the merge gave SIGNOFF PASS again, with the figures of the lane's attempt in
``lane_global_route.rst``, and the top failed two checks::

    FAIL  drc          3 of 4 items passed, 2386 s
            fail rule/M4.W.3: 698 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (314.66, 140.02) in tdu_top, ...
    FAIL  levels       0 of 2 items passed, 0 s
            fail tdu_lane: no run of its own has judged this GDS; see 'signoff help levels'
            fail tdu_merge: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL tdu_top (not signed off): 27 passed; failed: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

The DRC markers lie on the lanes' macros, on the M4 of the vias where the macros' own M5 straps
meet their M4 rails, 0.096 um high (``lane_global_route.rst``, At the top). ``levels`` failed
because each partition's own run had judged its ``6_final.gds``, not the renamed view that the top
reads. Every own script but the lane's global route passed::

    PASS taps SS: spread 17.0 ps, limit 20.0 ps
    PASS taps TT: spread 14.1 ps, limit 20.0 ps
    PASS taps FF: spread 12.3 ps, limit 20.0 ps
    PASS insertion SS: 411.2 ps, limit 600.0 ps
    PASS skew SS: 53.3 ps, limit 100.0 ps
    PASS insertion FF: 260.6 ps, limit 600.0 ps
    PASS skew FF: 47.2 ps, limit 100.0 ps
    PASS hold share of the design: 3331 cells, 225.9 of 26071.2 um2, 0.87% (limit under 10%)
    PASS drop across levels, limit 3.0% of 0.70 V

The lane's grid then went back to the release's M5 pairs and the views to plain copies (commit
49dcef4), since no grid that meets M4.W.3 at the macros was found in the time left.

Third run, commit 49dcef4
-------------------------

This run rebuilt every level with the release's layout scripts and the job's checks, bench and
configurations. It took 92 min 13 s of wall time (19:56 to 21:29) and ended with::

    20 passed, 1 failed

::

    SIGNOFF PASS tdu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's final DEF equals the release build's, and every figure of the three sign-off runs and
of the own scripts equals that of the closing run of release 1.0 (``signoff_closing.rst``), so the
figures written to ``signoff.csv`` were unchanged. The step that failed is the lane's global route,
with 35 edges as at the release. The own scripts gave::

    CHECK PASS hold share                                  (lane 0.42%, merge 0.31%, top 8.00%)
    CHECK PASS slvt share
    CHECK PASS utilization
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

The tap report and flat timing are the versions that now fail on a partition clock pin off the
tree and on register clock pins that no clock reaches, and both passed on the undamaged build.
The mutant checks, with the restart run's flush holds, caught 29 of 30 and 19 of 20 in the lane
(survivors 6 and 108), 29 of 30 and 19 of 20 in the merge (2 and 98), and 30 of 30 and 19 of 20 in
the top (96). Coverage read 98.2% and 98.1% in the lane, 100% in the merge and 99.0% and 98.9% in
the top.

What is open
------------

- Release 1.1. ``signoff run signoff/NAME.toml --release`` was not run at any level on this build,
  so the nine faults added in this job have been seen to fail only through ``--only faults`` on
  trial configurations (``checks_on_faults.rst``), and ``make handoff`` was not run on it.
  Release 1.1 was made afterwards from a fourth clean run, at commit 842e706
  (``release_1_1.rst``).
- The lane's global route, 35 edges, with six attempts recorded in ``lane_global_route.rst``.
  The M3 grid of the sixth needs macro vias that meet M4.W.3 before it can be tried again.
- CI (``.ci/run`` in a fresh clone with an empty home) passed at commit f185ac2 while this run was
  going, with ``7 passed, 0 failed`` in 23 min 31 s.
