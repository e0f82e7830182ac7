RTL freeze
==========

The RTL is frozen at commit 3f6111d, the lane change that brought the workload to 1000 lane beats a
kilocycle.
From there on an RTL change needs a reason from a sign-off or run report, a review finding, or a
failing test, and its commit message gives that reason.
Coverage (90% of lines and branches) runs in CI from the first landing after the freeze, in the
top's ``signoff run --only lock,design,bench,coverage,mutants``.

The outlines are fixed with it.
They follow from the specification's utilization of 54% in the lanes and 52% in the merge, measured
on the routed layouts, and from the channel rule at the top (Finfoot-TDU specification, Floorplan).

==========  ===========  ============  ============  ==========================
level       width (um)   height (um)   area (um2)    routed utilization
==========  ===========  ============  ============  ==========================
tdu_lane    112.32       112.32        12,615.8      54.3%
tdu_merge   81.972       150.93        12,372.0      52.1%
tdu_top     326.592      250.56        81,830.9      channels 10.37 and 9.61 um
==========  ===========  ============  ============  ==========================

The utilization is that of the project's own check on the partitions signed off at commit 67d9438.
The lane's outline is that of its first routed layout.
The merge's is one grid step (1.728 um) narrower than its first routed layout, because the
rebudgeted ports left it with fewer hold buffers (``port_budgets.rst``).

Changes after the freeze
------------------------

Speculative-history flag of a joined range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The failing test is the history section of bench run ``hold``. Lane 1 sends
900 records without a commit packet, and its early timestamps fill its time
queue in the merge behind the speculative timestamps of lane 2. Lane 1 then
stops reading inside a range that its full window committed, while flushes
commit its next records.

The window keeps implicitly committed records as at most two ranges of 9-bit
sequence numbers, and it flags a record that lies less than 256 records past
the start of a range and before its end. A flush whose records follow the head
range joins that range, and when the head range is still being read, the joined
range can span more than 256 records. Its records from the 257th on fail the
start test and leave without bit 48, which the specification sets on every
implicitly committed record (Finfoot-TDU specification, Speculation window).
The RTL was wrong, and the model and the specification agree.

The fix moves the start of a joined head range up to the read pointer when the
pointer lies inside it, since the records behind the pointer have left. A range
then never spans more than the 256 records that the window holds.

==================================  ===============================  ===========================
window                              run hold                         lane 1 records, bit 48
==================================  ===============================  ===========================
as frozen (3f6111d)                 BENCH FAIL, 16 check failures    534 to 549 left unflagged
with the fix                        BENCH PASS                       as the model
==================================  ===============================  ===========================

Both runs were made on commit a480960 with this change, the first with the
window module as frozen, built with the sign-off's simulator options. The
first and last failures read::

    [core 2236] capture: lane 1 record 534: got 1400e0eb607265d4, expected 1401e0eb607265d4
    [core 2245] capture: lane 1 record 549: got 1408e0eb607265d4, expected 1409e0eb607265d4

Records 534 to 549 are the 257th to 272nd of the joined range. The window now
counts such joins in the bench log (``head ranges extended past 256 records``),
and run ``hold`` reaches one.

With the fix the following checks pass, on commit a480960 with this change.

==============================================  =============================================
check                                           result
==============================================  =============================================
bench, twelve runs at each level                BENCH PASS in all, 5.1 s of simulation
coverage, top                                   lines 98.99%, branches 98.88%
mutants, top                                    28 of 30 caught, control 17 of 20
mutants, lane                                   27 of 30 caught, control 19 of 20
equivalence, lane at global placement           equivalent
==============================================  =============================================

Three cases of the window stay open on the pending list. No bench case places
a flush on a given cycle of a lane's window, so a flush with a commit in the
second slot, a flush with a cancel in the first slot, and a commit beside two
records that waits on full ranges or meets a flush are not reached, and their
event counts stay at zero in every run. A commit beside two records that meets
an implicit commit is reached in run ``specfull`` (lanes 2 and 3, once and
four times). The flush with a commit in the second slot is not corrected,
because it has no failing test yet.

Commit beside a flush and the limit of two ranges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The failing test is the window's unit test (``tests/spec_window_tb.sv``, run
by ``make window-test``), in its sequence of a flush with a commit packet in
the second slot. One range of implicitly committed records waits, two
records follow with a commit packet, and two more are speculative. A flush
then meets a record in the first slot and a commit packet in the second.

The flush acts ahead of the cycle's entries and starts the second range, so
the commit packet would commit the record explicitly behind two ranges. The
specification holds it back until the oldest range has left (Finfoot-TDU
specification, Speculation window). The window took it, because a commit in
the second slot looked only at the range registers, which see the flush's
range a cycle later. The next flush then extended the second range over the
explicitly committed record, and that record left with bit 48 set. The RTL
was wrong.

The fix holds a commit in the second slot while a flush of the same cycle
meets a held range or one that is about to be entered, which is the term
that a commit behind two records already used. Where the flush joins the
held range, the commit waits one cycle more than it needs to, and that costs
a cycle only in a flush cycle.

The test run on the window of commit b78299b, before this change, gives::

    [cycle 21] flush with a commit in the second slot: second slot (commit) taken while the rules hold it back, 2 ranges wait
    ERROR: rtl/tdu_spec_window.sv:537: [ProcAssertFail] concurrent assertion failed
    [cycle 41] flush with a commit in the second slot: record 9 left as 11cfee6000000009, expected 11ceee6000000009
    [cycle 67] flush with a commit in the second slot, the oldest range leaves: second slot (commit) taken while the rules hold it back, 2 ranges wait
    FAIL spec_window_tb: 3 check failures

Line 537 is the window's own assertion that an implicit commit with both
ranges in use extends the second.

=================================  =============================  ==========================================
window                             unit test, seed 1              sequence of a flush with a commit
=================================  =============================  ==========================================
b78299b                            FAIL, 3 check failures         commit taken, record 9 leaves with bit 48
with the fix                       PASS, 7,857 cycles             commit waits for the oldest range
=================================  =============================  ==========================================

Window unit test
^^^^^^^^^^^^^^^^

The test drives the window alone, with its entry inputs, ``rec_flush`` and a
credit that enables its reads set on given cycles. It keeps a queue
reference written from the specification's rules (Finfoot-TDU
specification, Speculation window and Timestamp hold), not from the RTL.
Every record must leave in order, once, with bit 48 set exactly when it was
committed implicitly and left alone on a timestamp record, and no cancelled
record may leave. A commit that the rules hold back must not be taken, and
an entry that the rules let in must be taken within four cycles, because the
window counts reads, cancels and departed ranges a cycle or two late.
``rec_hold`` must be high while a timestamp is unsent, and low again within
four cycles after the last one was sent or cancelled.

Directed sequences place a flush with a commit in the second slot, a flush
with a cancel in the first slot, with a lead cancel and with a cancel in the
second slot, commits and cancels beside two records while two ranges wait,
with a flush in their cycle and in the cycle of an implicit commit, and lead
events ahead of a nearly full window. Each directed sequence fails unless
its case was reached. 6,000 cycles of random traffic
follow, which mix records, commits, cancels, flushes and stalled credit.
The run ends in one PASS or FAIL line, and a time-out fails.

The test takes two facts from the window rather than from the
specification. The flush acts in the cycle after ``rec_flush``, because the
window registers it. The window can take the first slot of a pair and hold
the second, which its ports do not show, so the slots taken in each cycle
are read from its ``done`` signals and each one is checked against the
rules. The test leaves out the stack checkpoints, the lane's stages around
the window, resets in mid-traffic and the exact length of a wait. A commit
behind two records in the cycle in which the first record commits the
window implicitly, while a range is held, is not reached, because the
window would then hold 257 records, so the second record waits for room
instead. The test runs in the simulator only, not under the sign-off
command.

A cancel beside two records is never held back by the ranges. The
specification makes only a commit wait, and the window and the test agree.

Besides the window of b78299b, the test was run on copies of the window
with one fault each, and it failed on all five: a cancel in the first slot that
drops what a flush of its cycle committed (the error that was corrected by
reading before the freeze), a commit behind two records that ignores a flush
of its cycle, a lead commit that never waits, and the two window mutants
that survive the top's mutant check (99, ``done[0]`` stuck at 1 in
``clear[0]``, and 103, ``lead`` stuck at 0 in ``second_full``). Mutant 103
is caught by the sequences of a lead event ahead of a nearly full window,
and mutant 99 only by the random traffic.

With the fix the following checks pass, on commit b78299b with this change.

==============================================  ====================================  ==========
check                                           result                                time
==============================================  ====================================  ==========
window unit test, seeds 1 to 8                  PASS                                  0.5 s each
bench, twelve runs, top                         BENCH PASS                            66 s
bench, lane                                     BENCH PASS                            87 s
bench, merge                                    BENCH PASS                            73 s
coverage, top                                   lines 98.99%, branches 98.88%         87 s
mutants, top                                    29 of 30 caught, control 17 of 20     376 s
mutants, lane                                   27 of 30 caught, control 19 of 20     330 s
lane through global placement                   no flow error                         62 s
equivalence, lane at global placement           equivalent                            18 s
==============================================  ====================================  ==========

Synthesis gives the lane 24,193 cells with the fix and estimates that it
meets the clock by 1 ps. The routed lane has not been rebuilt since
commit 67d9438, so its signed-off timing does not include this change.

The window's three cases leave the pending list, since the unit test
reaches and checks them. The top-level bench still places no flush on a
given cycle of a lane, and its window counts stay at zero for them.

Merge grant loop and the hold run's history section
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the hold run gained its history section (commit e9323d9), the merge's
mutant check caught 25 of 30 in the 'all' draw, one below the
specification's limit of 85%. The lost mutant is 0, bit 1 of
``lane + 2'd1`` stuck at 0 in the merge's rotating grant loop
(``tdu_merge_order.sv``, line 165). The first adder of the unrolled loop is
affected, so the loop passes over lane 3 when ``first_lane`` is 1 and over
lane 0 when it is 2. No record is lost or reordered, and the merge only
loses slots. At commit 67d9438 the hold run caught it because the hold then
ended without a flush (``no flush requested in the hold case``). The
history section requests flushes of its own, and ``IRQ_STATUS`` bit 9 is
sticky, so that check no longer tells the two apart.

The returns run now ends with 1,600 beats in which lanes 0 and 3 each send
two atom records per beat, with a commit every 32 beats, while lanes 1
and 2 pad. This fills the four slots of every output beat, so any cycle in
which the grant loop passes over a busy lane holds up its input once the
merge FIFO and the lane's buffers are full. The run's throughput check then
fails. Copies of the merge with the fault in the loop's first and second
adders were run on both versions of the case. A copy with the fault in the
third adder was not built in time and is not checked.

==========================  ======================================  ======================================
copy of the merge           returns before                          returns after
==========================  ======================================  ======================================
no fault                    1,000 beats per 1000 cycles, 0 stalls   1,000 beats per 1000 cycles, 0 stalls
first adder (mutant 0)      1,000, 0 stalls, BENCH PASS             858, 225 stalls, BENCH FAIL
second adder                1,000, 0 stalls, BENCH PASS             607, 887 stalls, BENCH FAIL
==========================  ======================================  ======================================

The section makes the returns run 2,670 cycles long instead of 1,050 and
adds 0.2 s of simulation. The hold run keeps its history section unchanged.

With the longer returns run the sign-off command's mutant check gives the
following counts. The counts before are those of commit ea5920f.

=====================================  ========================  ========================  =========
check                                  before                    after                     time
=====================================  ========================  ========================  =========
mutants, merge                         25 of 30, control 16/20   26 of 30, control 16/20   305 s
mutants, lane                          27 of 30, control 19/20   27 of 30, control 19/20   290 s
mutants, top                           28 of 30, control 17/20   28 of 30, control 17/20   684 s
coverage, top                          not rerun                 lines 98.99%, branches    125 s
                                                                 98.88%
=====================================  ========================  ========================  =========

Mutant 0 is now caught by the returns run. The merge's other survivors
(1, 2, 8 and 13) are unchanged. The top's two survivors (12 and 28, both in
lane 2's parser) also survive at commit ea5920f without this change.
Mutant 12 was proven equivalent in an earlier run and is counted as a
survivor now, which accounts for the top's 28 in place of 29.
