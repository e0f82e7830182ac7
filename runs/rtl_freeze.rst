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
