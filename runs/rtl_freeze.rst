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
