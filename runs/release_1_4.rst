Release 1.4
===========

Release 1.4 is commit f0edfe5. It mends the merge's release rule, so that no record is released
out of order while time rises on every lane, and lowers the merge's placement density after the
mend's first build left a small overflow in the merge's global route. The merge changes, so every
level is built anew from the sources by one ``make signoff``, at commit fa6bc97; the release commit
adds one section to the bench (``restart/roles``, below), which no layout stage reads, and the
release runs ran at the release commit on that build. No ECO is applied. ECO 1's scripts and
patches stay in ``eco/`` and run at release 1.2's commit e17505a, outside the build and CI.

Release while time rises
------------------------

Every lane was enabled with the reset slot map, ``cap_tready`` was high and the beats of a point
were taken back to back. Lane 1 held a speculative timestamp T+200 (no commit) and lane 0 sent a
timestamp T+300 with a branch and a commit. Lane 1's newest sent time, T+100, was below T+300, so
lane 0's records waited. In beat 23 lane 1 sent a cancel and in beat 24 a speculative T+250. The
merge sent the flush of stall count 16 to lane 1 and set its flush mark. The flush reached lane 1's
window in the cycle after the window had taken the cancel, so it committed nothing, and T+250,
written in the flush's own cycle, stayed speculative. The window counts a cancel's removal a cycle
late and raises ``rec_hold`` at once for a new timestamp, so ``rec_hold`` never fell. The merge
cleared the mark only when a record left or when it registered ``rec_hold`` low, so lane 1 had no
second flush, and at count 32 the merge released lane 0's T+300 ahead of T+250.

The restart run's new ``restart/cancels`` section sweeps the cancel's beat c from 10 to 32 and the
pad slots g between the cancel and T+250 from 0 to 2, and in a second group puts lane 1's commit 1
to 20 beats after T+250 for c from 21 to 25. On release 1.3's RTL::

    [core 30889] bench: cancel sweep c = 23, g = 0: RELEASES rose from 0 to 1 while time rises on every lane
    [core 51616] bench: cancel sweep c = 23, g = 0, k = 8: RELEASES rose from 1 to 2 while time rises on every lane

and the same for k from 9 to 20, so the second group shows the same cause without a flush in
flight: lane 1's commit lets T+250 reach its FIFO near count 32, where the mark has long stopped
lane 1's flushes.

A first mend flushed again, at count 32, every lane with an empty FIFO and ``rec_hold`` high, and
released only when none was left. Its review found two faults, which the bench then showed::

    [core 51616] bench: cancel sweep c = 23, g = 0, k = 8: RELEASES rose from 0 to 1 while time rises on every lane
    [core 65659] bench: release sweep, lane 2 newer: released 405 cycles after lane 1's commit beat, expected at most 72

In the first, T+250 entered lane 1's FIFO at count 31 or 32. A FIFO that has just taken a record
has no head for two cycles, and the selection works on comparisons one cycle old, so no lane was
empty with ``rec_hold`` high and the release went. In the second, after a backward step, lane 2,
whose time was newer than every waiting record, put a timestamp and a cancel in every slot, so its
``rec_hold`` stayed high with an empty FIFO. It held nobody back, yet it was flushed every 17
stalled cycles and the release waited until its trace stopped (``restart/releases``). A second
review of the corrected rule found that the vector of holding lanes, being a cycle old, missed a
head loaded in the release cycle itself.

``tdu_merge_order`` now registers, from the selection's own comparisons, which lanes hold back
another lane's head (``holding_q``). A release needs a settled stall: every non-empty FIFO has had
its head loaded in the present and the previous cycle, and no lane with an empty FIFO held back a
head in the previous cycle. At count 32 each such lane whose ``rec_hold`` is high is flushed again
and the count returns to 16 (specification, Stalls). In a stall with rising time the lane that
holds the oldest timestamp has an empty FIFO and holds back a head, so the stall never settles and
that lane is flushed until its timestamp reaches the merge. The design review records the findings
(``doc/design_review.rst``, rows W1 to W6).

The restart run's ``restart/refresh`` section checks that a lane whose ``rec_hold`` falls and rises
again within one stall, while another lane still holds lane 0 back, is flushed at the rise. The
merge's unit test (``make merge-order-test``, in CI) runs the merge alone with model lanes through
these cases at the cycle and through random traffic with rising time. After the mend::

    cancel sweep c = 23, g = 0: lane 1 timestamps after none and 59 cycles, lane 0 after 61, RELEASES 0, flushes 2
    release sweep, lane 2 newer: released 48 cycles after lane 1's commit beat and -339 after lane 2's last beat, RELEASES 1, flushes 1
    release sweep, lane 2 older: released 405 cycles after lane 1's commit beat and 18 after lane 2's last beat, RELEASES 1, flushes 22
    PASS merge_order_tb

Every other bench run gives the same output as on release 1.3's RTL. The restart run failed with
155 check failures on release 1.3's RTL, of which the bench prints the first 20 (the commit
messages of the bench and of the mend give that printed count), and with 8 on the first mend. The merge unit test fails on
release 1.3's RTL in every case, the first release while time rises coming at cycle 3467 of its
random traffic.

Two variants of the new RTL written by hand were run against the bench and the unit test. One
that keeps a lane's flush mark while its ``rec_hold`` is low (the mark's clearing of release 1.3)
fails the restart run's refresh section (34 points) and the unit test's case 2 (121 failures).
One that drops the previous cycle's head condition from the settled stall passes the whole bench
and fails the unit test's case 1 (3 failures), since the bench at the pins cannot place a head's
loading within a cycle.

Merge global route
------------------

The first build of the mended sources, one ``make signoff`` in a fresh clone with the merge at
release 1.3's placement density of 0.50, gave SIGNOFF PASS at the lane, but the merge's own check
of a fresh global route failed::

    [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
    global route: 4 gcell edges over their adjusted capacity
    CHECK FAIL pins and overflow tdu_merge: 1 faults

The four edges are horizontal, one and two tracks over, in one column of gcells at x = 38.2 to 38.8
um and y = 29.6 to 35.9 um, and the flow's own global route had ended with 7 edges over there. The
spot holds the 16 clock gates of lane 2's timestamp queue and the 16 root buffers of their gated
clocks. Each gated clock reaches the 56 flops of one queue entry, which lie across the queue's whole
span from x = 18 to 66 um, so every root buffer sits at nearly the same centroid and the wires of
all 16 trees leave from it. Release 1.3's merge has the same structure a few microns lower and
routed without overflow; the mend's added cells moved the placement. The build was stopped during
the top's sign-off.

Two trials ran from the floorplan to the global route in scratch folders, each with the fresh
global route of the own check:

==============================================  ===============================  ================
trial                                           fresh global route               flow's route
==============================================  ===============================  ================
density 0.50, as built                          4 edges                          7 edges
density 0.50, 3 sites of padding on clock gates 2 edges                          not read
density 0.46                                    none                             none
==============================================  ===============================  ================

The padding spreads the gates but not the root buffers that the clock tree adds at the same
centroid. The lower density spreads the queue's flops and gates together. The trial at 0.46 was
routed to the end: setup +68.6 ps at SS, hold +20.3 ps at FF, no routing violation. The merge's
placement density is now 0.46 (``flow/tdu_merge/config.mk``); its utilization, measured on the
routed layout, does not depend on it.

Build
-----

The second build, started at commit fa6bc97 once the density was changed, was spoiled: the first
build's merge sign-off, which the stop had not reached, went on and wrote into the new build's
folder and into the clone's ``runs/signoff.csv``, and the new build's merge sign-off refused that
folder::

    SIGNOFF ERROR: /var/cache/finfoot-rel14/signoff/tdu_merge holds files that signoff did not write; give another --out

Its top sign-off failed only ``levels`` for that reason, with every other check passing.

The release build is one ``make signoff`` in a fresh clone of commit fa6bc97, with its build folder
on a link and the Makefile's four threads. It took 64 min 53 s of wall time (09:00 to 10:05) and
ended with::

    SIGNOFF PASS tdu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    20 passed, 1 failed

The step that failed is the lane's fresh global route (``owncheck-lane``), 489 gcell edges over
capacity as in release 1.3; the lane's netlist is unchanged (24,148 cells). The merge's own check
passes::

    CHECK PASS hold share, slvt share                      (lane, merge and top)
    CHECK PASS utilization                                 (lane 53.9%, merge 52.2%)
    CHECK FAIL pins and overflow tdu_lane: 1 faults        (489 gcell edges over capacity)
    CHECK PASS pins and overflow tdu_merge
    CHECK PASS channels                                    (10.37 and 9.61 um)
    PASS taps SS: spread 15.8 ps, TT: 12.3 ps, FF: 9.9 ps
    PASS timing func SS, shift SS, func FF, shift FF
    PASS insertion SS: 387.3 ps, FF: 231.6 ps
    PASS skew SS: 46.6 ps, FF: 32.5 ps
    PASS hold share of the design: 2587 cells, 175.0 of 25815.6 um2, 0.68% (limit under 10%)
    PASS drop across levels, limit 3.0% of 0.70 V          (worst sum 2.25%, top and merge)
    PASS scan-shift-lane, scan-shift-merge, scan-shift-top
    PASS reset-x-top: no control output unknown in reset or after it, rtl and the 6_final netlists

========================  ================  ================  ================
figure                    release 1.3       release 1.4       note
========================  ================  ================  ================
lane setup at SS          +53.0 ps          +53.0 ps          lane unchanged
merge setup at SS         +53.2 ps          +84.0 ps          density 0.46
top setup at SS           +127.9 ps         +131.2 ps
flat setup, func SS       +41.4 ps          +55.9 ps
flat hold, func FF        +10.5 ps          +10.5 ps
merge hold at FF          +18.6 ps          +19.3 ps
top hold at FF            +16.5 ps          +12.6 ps
merge hold share          0.40%             0.10%
top hold share            6.78%             6.11%
design hold share         0.78%             0.68%
tap spread SS             16.6 ps           15.8 ps
skew SS                   46.4 ps           46.6 ps
merge cells, synthesized  19,615            19,289
merge utilization         52.5%             52.2%
top cells, own            6,654             6,667
merge global route        none              none              4 edges at 0.50
lane global route         489 edges         489 edges         open
========================  ================  ================  ================

The merge's netlist is 326 cells smaller than release 1.3's, although the mend adds the holding
comparison and five registers; synthesis of the changed order stage came out smaller, which was
not examined further. The top's own cells rise by 13 with the new merge views. The figures of
each run are in ``signoff.csv`` and the table of runs.

The build's mutant runs, which count the configuration-port testbenches as well, caught lane 29
of 30 and 20 of 20, merge 29 of 30 and 19 of 20, top 30 of 30 and 20 of 20. The merge's survivor
14, bit 0 of ``hold & ~flushed`` in ``tdu_merge_order``'s ``flush_now`` stuck at 0, leaves lane 0
without the flush at count 16, so the lane is flushed only at count 32 by the settled-stall rule and
no order is broken. The release commit adds the restart run's ``restart/roles`` section for it: the
12 ordered pairs of a holding and a waiting lane must give the same delay of the held timestamp,
since the stall rules name no lane and every lane's paths have the same register stages. All 12
pairs read 42 cycles; RTL with survivor 14 reads 59 in the three pairs in which lane 0 holds and
fails the section. Merge survivor 98 stands as in release 1.3 (``mutant_survivors.rst``).

Release runs
------------

Every level's build changed, so ``signoff run signoff/NAME.toml --release`` was made for each, one at
a time, on the same build after the clone had moved to the release commit f0edfe5, each into its
own folder (``build/signoff/release_NAME``), from 10:36::

    SIGNOFF PASS tdu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels     17 min 16 s
    SIGNOFF PASS tdu_merge: 30 passed; not applicable: frozen, antenna, rebuilt, levels    15 min 25 s
    SIGNOFF PASS tdu_top: 31 passed; not applicable: frozen, antenna, rebuilt              20 min 57 s

Every planted fault was caught (lane 9 of 9, merge 3 of 3, top 9 of 9), and the top's record check
compared its 20 figures with ``signoff.csv``. By the design's own bench alone, which is what a
release counts, lane 6 and 108 and merge 2 and 98 survive, and the top has none; the merge's
mutant 14 of the build was caught by ``test=restart`` (``mutant_survivors.rst``). ``make handoff``
then wrote the 33 views of the three levels into ``build/handoff/<level>/`` in 16 s.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit fa6bc97 with ``8 passed, 0
failed`` in 24 min 2 s, beside the second build; the merge's unit test is its new step.

CI passed again at commit 69ab4d8, which holds the records of this release up to the paragraph above,
with ``8 passed, 0 failed`` in 23 min 15 s.
