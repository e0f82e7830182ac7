Runs
====

Each row is one run of a level from a clean build folder, at the slow corner in the functional mode,
with OCV and uncertainty of the constraints.
Timing before the clock tree is taken with ideal clocks, so hold figures there are only indicative.
Overflow is that of a trial global route on the placed design: gcell edges over their adjusted capacity.
Utilization counts standard cells, taps and macros (or partitions) over the core area.

=================  ===============  ==========  =========  ==========  =============  ===========  =====  =====================
Run                Stage reached    WNS (ps)    TNS (ps)   Hold (ps)   Overflow       Cells        DRC    Utilization or area
=================  ===============  ==========  =========  ==========  =============  ===========  =====  =====================
lane, first        placement        0 (+101)    0          +26.8       10 edges       18,358       --     51.3%
merge, first       placement        0 (+141)    0          +19.5       none           22,369       --     46.4%
top, first         placement        -257.5      -16,232    -3.9        1 edge         11,254       --     309.1 x 219.2 um
=================  ===============  ==========  =========  ==========  =============  ===========  =====  =====================

The slack in parentheses is the worst setup slack where all paths meet.
No run has reached routing yet, so no DRC count exists.
The records of these runs are in ``placement_first.rst``; ``checks_on_faults.rst`` shows each of the
placement checks failing on a damaged input.
