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
lane, 32 trial     GDS              0 (+40.1)   0          +11.2       4 edges        27,555       0      51.7%
lane, 112 um       GDS              0 (+50.1)   0          +6.9        7 edges        --           1      53.5%
lane, final        GDS              0 (+52.1)   0          +2.8        none           27,143       0      53.1%
lane, sign-off     sign-off         0 (+64.6)   0          +4.9        --             27,143       0      53.1%
merge, 0.62        routed           --          --         --          35 edges       --           3      48.0%
merge, 0.50        routed           --          --         --          none           --           0      48.0%
merge, final       GDS              0 (+68.3)   0          +9.1        none           24,183       0      52.0%
merge, sign-off    sign-off         0 (+80.4)   0          +8.9        --             24,183       0      52.0%
top, first         placement        -257.5      -16,232    -3.9        1 edge         11,254       --     309.1 x 219.2 um
top, fixed RTL     placement        0 (+7.6)    0          -4.3        1 edge         10,696       --     309.1 x 219.2 um
top, scratch view  routed           +114.5      0          +6.7        1 edge         14,177       0      343.9 x 250.6 um
top, routed views  routed           +128.2      0          +7.2        1 edge         14,358       1      328.3 x 250.6 um
top, final views   routed           +128.2      0          +7.2        1 edge         14,358       1      328.3 x 250.6 um
top, sign-off      sign-off         +115.5      0          +4.5        --             14,358       1      328.3 x 250.6 um
=================  ===============  ==========  =========  ==========  =============  ===========  =====  =====================

The slack in parentheses is the worst setup slack where all paths meet.
The routed top is timed with propagated clocks and extracted wires, its hold at the fast corner,
and its overflow is that of its own global route.
The records of these runs are in ``placement_first.rst``; ``checks_on_faults.rst`` shows each of the
placement checks failing on a damaged input.
The top's later runs are recorded in ``top_placement_second.rst``, ``top_htree.rst`` and
``top_routed.rst``; the first routed top rests on partition views written in its scratch folder,
the second on the partitions' own routed views.
The top on the partitions' final views, with its grid kept inside the die and its sign-off run, is
recorded in ``top_signoff.rst``.
The partitions' routed rows give hold at the fast corner and the overflow at the end of the flow's
own global route; the sign-off rows give the sign-off command's figures.
Their outlines are derived in ``partition_outlines.rst``, and their runs are recorded in
``partition_clock_tree.rst``, ``partition_routing.rst`` and ``signoff_partitions.rst``.
