Release 1.3
===========

Release 1.3 is commit 564e457. It mends three faults seen at the top's ports, two in the merge
and one in the lane, folds ECO 1 (the trace-stall interrupt of release 1.2) into the sources, and
states the return latency that the lane reaches where it misses the architecture's bound of 6
cycles. Every level is built anew from the sources by one ``make signoff``, since the merge and the
lane change; no ECO is applied. ECO 1's scripts and patches stay in ``eco/`` and run at release
1.2's commit e17505a, outside the build and CI.

Faults mended
-------------

Merge flush after a late speculative timestamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes 0, 1 and 2 each sent a committed timestamp, then lane 1 a speculative timestamp (T+200) and
lane 0 a timestamp (T+300) with a branch and a commit, and lane 2 a speculative timestamp (T+250) d
cycles later. Lane 0's records waited for lane 1, whose ``rec_hold`` was high. The merge pulsed
``rec_flush`` once, at the sixteenth stalled cycle, to the lanes whose ``rec_hold`` was high in
that cycle, which was lane 1 alone. Lane 2's ``rec_hold`` rose after that pulse and held both other
lanes back, no record left, and at the thirty-second stalled cycle the head of lane 0, T+300, was
released ahead of T+200 and T+250. The bench's sweep over d (restart run, ``restart/flushes``
section) failed for d from 21 to 29 on the old RTL::

    [core 8181] bench: sweep d = 21: lane 0's timestamp left before lane 1's older one
    sweep d = 21: lanes 1, 2 and 0 timestamps after 74, 76 and 49 cycles, RELEASES 1, flushes 2
    [core 8248] bench: sweep d = 21: RELEASES 1 while time rises on every lane

The merge now flushes, in every stalled cycle from the sixteenth on, each lane whose ``rec_hold``
is high and that has had no flush since the stall began and since its ``rec_hold`` last rose, and
every flush sets the stall count back to 16, so the release waits 16 stalled cycles after the
latest flush (specification, Stalls). After the mend every point of the sweep reads RELEASES 0,
with one flush for d up to 20 and from 32 on, and two for d from 21 to 31::

    sweep d = 21: lanes 1, 2 and 0 timestamps after 42, 44 and 46 cycles, RELEASES 0, flushes 2

One case is not covered: when a cancel removes a lane's held timestamp while its flush is on the
way and the lane writes a new speculative timestamp before its ``rec_hold`` has fallen, the lane is
not flushed again in that stall and the release can follow. The specification states it. A mutant
written by hand that never clears a lane's mark while its ``rec_hold`` is low survives the bench,
because only that one-cycle race reaches the clearing, and no bench section was written for it.

Speculative-history event from a timestamp's bit 48
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timestamp record with bit 48 of its time set (0x1_0000_0000_0005) set IRQ_STATUS bit 4+k,
because ``tdu_merge_output`` ORed bit 48 of every record in a taken beat into the lane's
speculative-history event. Timestamp records are now left out there. The speculation window, the
reference model's flush and the bench's capture checker already left them out, and the case
generator's flag coverage now does too. The registers run's ``registers/timestamps`` section sends
such timestamps on all four lanes with IRQ_ENABLE bits 7:4 set, and failed on the old RTL::

    [core 221773] bench: IRQ_STATUS 000000f0, expected 00000000 from the records seen, 0 releases and 0 flushes

Lane rate at an implicit commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane given a branch and a pad in every slot and no commit packet took 1,979 slots in 2,000
cycles. The window committed implicitly only when it held 256 speculative records, so every entry
was taken and none read, and the next record waited until the output had read committed records
and the free count, which shows a read two cycles late, showed room. The window now commits
implicitly at ``IMPLICIT_COMMIT_RECORDS`` = 248 records. Between the implicit commit and the first
entry coming free the window takes records for three cycles, at most six, so the point must not
exceed 250 (specification, Speculation window); trials at two records a slot gave 2,000 slots at
248 and 250 and 1,986 at 251. The specfull run's ``specfull/implicit`` section measures the filed
case at the pins over 2,000 cycles from 200 cycles after its first beat and fails below 2,000::

    before: [core 4656] bench: implicit commit case: 1979 beats in 2000 cycles, expected 2000
    after:  implicit commit case: 2000 beats in 2000 cycles from cycle 200

Return latency
--------------

The vectors run's ``latency`` section measures, at the pins, a return with an omitted target on
lanes 0 and 3, alone, after a vector-table read or high-word write started 0 to 24 core cycles
ahead, in a burst that makes a push keep its stack read from the SRAM port, and with both. Twelve
of the cycles from acceptance to ``cap_tdata`` lie outside the lane (three to the lane's input
port, nine from the window write to the sampled output), taken from the tries with no access. In
the release build's bench run::

    return to window, return alone: 8 tries, 8 in 6 cycles
    return to window, vector-table access: 150 tries, 139 in 6 cycles, 11 in 7 cycles
    return to window, burst without stack conflict: 8 tries, 8 in 6 cycles
    return to window, stack conflict: 8 tries, 8 in 7 cycles
    return to window, stack conflict and vector-table access: 150 tries, 138 in 7 cycles, 12 in 8 cycles
    FIGURE return_to_window_cycles 8

A return that is not queued behind earlier trace reaches the window 6 cycles after its slot is at
the lane's input port, 7 with one of the two stalls and 8 with both, against the 6 cycles that the
architecture fixes. The miss stands in ``signoff/pending`` (``tdu_lane_return_latency``) and the
README. The design review of these changes (``doc/design_review.rst``, rows V1 to V6) found a
third cycle that the bench does not measure: a commit packet ahead of the return, taken in the
cycle after a flush while a range of implicitly committed records is held.

Crossing reason
---------------

The top's crossing waiver for the handshake's address, write data and direction said that they
were loaded one ``hclk`` cycle before the request. They are loaded at the same edge. The reason now
says what makes the crossing safe: the core side takes them only at the edge after ``u_req_sync``
shows the request, at least two core periods after its first stage could capture it, and the
constraints bound their delay to one core period.

Build
-----

The first build of these sources, one ``make signoff`` in a fresh clone before the route repair
step below was written, gave SIGNOFF PASS at the lane, but the merge's sign-off failed its routing check::

    FAIL  routing      5 of 7 items passed, 413 s
            fail rules/Lef58SpacingEndOfLine/M4: 1 in .../routing/violations.txt: _06727_ and inst:g_lane[3].u_fifo.u_low.u_macro at 72.884 117.132 um
            fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: VDD and _06727_ at 72.858 117.156 um, ...

The detailed route had ended its 64 iterations with these three violations, swinging between one
and three. The net is the output ``rdata_out[2]`` of lane 3's low FIFO macro, whose M4 pin sits at
the macro's west edge just below a VDD pin of the macro. The router dropped a via to M5 on the pin,
and the via's M4 enclosure reached the macro's VDD pin and obstruction. Release 1.2's merge routed
the same pin cleanly; the new netlist moved the neighbouring routes. Rerouting that net alone from an
incremental global route gave the same access and the same three violations. The flow now has a
route repair step after the detailed route (``flow/scripts/route_repair.tcl``, at every level):
every signal net with wire within 2 um of a violation that the router left, 37 nets here, is ripped
up and routed again from an incremental global route, and the second pass writes its own report.
It left no violation, and it does nothing where the router left none, as in the lane and the top.
The build was stopped during the top's sign-off, and the layout check's scan tracer was corrected
at the same time (it stopped at a ``CKINVDCx20`` that repair had put on lane chain 0; the chain
itself was whole).

The release build is one ``make signoff`` in a fresh clone of commit 564e457, with its build folder
on a link and the Makefile's four threads. It took 58 min 6 s of wall time (03:41 to 04:39) and
ended with::

    SIGNOFF PASS tdu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    20 passed, 1 failed

The same sources had been built once before in the same way, on a machine that was replaced
before its commits were kept. This build repeats it from the commits above and gave the same
figures, ``signoff.csv`` equal line for line, and the same lane and merge pictures.

The step that failed is the lane's fresh global route (``owncheck-lane``), which now leaves 489 gcell
edges over capacity, where release 1.2's lane left 35. The lane's netlist differs from release 1.2's
only in the implicit commit compare (24,148 cells against 24,189), and its new placement puts 479
of the edges on horizontal layers, 425 of them one track over, most in the lane's middle and along
its south edge over window bank 1. The detailed route is clean. The own scripts gave::

    CHECK PASS hold share, slvt share                      (lane, merge and top)
    CHECK PASS utilization                                 (lane 53.9%, merge 52.5%)
    CHECK FAIL pins and overflow tdu_lane: 1 faults        (489 gcell edges over capacity)
    CHECK PASS pins and overflow tdu_merge
    CHECK PASS channels                                    (10.37 and 9.61 um)
    PASS taps SS: spread 16.6 ps, TT: 12.5 ps, FF: 9.7 ps
    PASS timing func SS, shift SS, func FF, shift FF
    PASS insertion SS: 387.2 ps, FF: 228.3 ps
    PASS skew SS: 46.4 ps, FF: 30.2 ps
    PASS hold share of the design: 3023 cells, 203.0 of 25901.9 um2, 0.78% (limit under 10%)
    PASS drop across levels, limit 3.0% of 0.70 V          (worst sum 2.25%, top and merge)
    PASS scan-shift-lane, scan-shift-merge, scan-shift-top
    PASS reset-x-top: no control output unknown in reset or after it, rtl and the 6_final netlists

========================  ================  ================  ================
figure                    release 1.2       release 1.3       note
========================  ================  ================  ================
lane setup at SS          +51.8 ps          +53.0 ps
merge setup at SS         +109.1 ps         +53.2 ps          selection path
top setup at SS           +79.7 ps          +127.9 ps         ECO 1 in RTL
flat setup, func SS       +43.4 ps          +41.4 ps
flat hold, func FF        +12.1 ps          +10.5 ps
lane hold share           0.42%             0.30%
merge hold share          0.31%             0.40%
top hold share            7.90%             6.78%
design hold share         0.96%             0.78%
tap spread SS             11.5 ps           16.6 ps
skew SS                   68.2 ps           46.4 ps
lane cells, synthesized   24,189            24,148
merge cells, synthesized  19,372            19,615
top cells, own            6,669             6,654             ECO 1 in RTL
lane global route         35 edges          489 edges         open
========================  ================  ================  ================

The merge's worst setup path now runs from lane 3's FIFO head (``head_valid``) through the order
selection to lane 0's timestamp count (``stamp_count``), at +53.2 ps. Neither mend of the merge lies
on it; the selection is the merge's deepest logic, and its new placement is slower. The figures of
each run are in ``signoff.csv`` and the table of runs.

Release runs
------------

Every level's build changed, so ``signoff run signoff/NAME.toml --release`` was made for each, one at
a time, on the same clone and build, each into its own folder (``build/signoff/release_NAME``),
from 04:39::

    SIGNOFF PASS tdu_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels     13 min 18 s
    SIGNOFF PASS tdu_merge: 30 passed; not applicable: frozen, antenna, rebuilt, levels    11 min 39 s
    SIGNOFF PASS tdu_top: 31 passed; not applicable: frozen, antenna, rebuilt              21 min 19 s

Every planted fault was caught (lane 9 of 9, merge 3 of 3, top 9 of 9), and the top's record check
compared its 20 figures with ``signoff.csv``. By the design's own bench alone, which is what a
release counts, lane 6 and 108 and merge 2 and 98 survive, as in release 1.2
(``mutant_survivors.rst``), and the top has none. ``make handoff`` then wrote the 33 views of the
three levels into ``build/handoff/<level>/`` in 17 s, after the merged GDS check had matched each
partition cell with the partition's own GDS.

The commits after 564e457 change the records, the README and documents only; none of them is read
by the build.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed at commit 564e457, the release, with
``7 passed, 0 failed`` in 24 min 0 s, while the release build ran beside it on four further cores.
An earlier CI run on these sources, before the release build, failed two steps: the model's test of
a timestamp's bit 48 at an implicit commit still expected the old point, and the layout check's scan
tracer stopped at a ``CKINVDCx20``. Both were corrected before the release build.

CI passed again at commit 7374c54, which holds the records of this release up to the paragraph above,
with ``7 passed, 0 failed`` in 19 min 3 s.
