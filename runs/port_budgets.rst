Partition port budgets from flat timing
=======================================

The partitions were first built with half the period on each side of every port (588 ps for
-max and 0 for -min against the mean register clock arrival), since every partition port is
registered.
They were rebudgeted once from flat timing of the routed hierarchy, as the specification's
Floorplan section asks.

Measurement
-----------

``make top-budgets`` (``scripts/port_budgets.tcl``) reads every level's routed netlist and
parasitics in one session a corner, as the flat timing does, and measures each port group of each
partition copy against that copy's mean register clock arrival.
For an input the outside delay is the latest arrival at the first cell inside, and the inside delay
runs from there to the capturing register; an output is measured the other way round.
Outside, inside and setup slack add up to the period less 35 ps.
It ran on the routed top of ``top_fixes.rst`` and the partitions signed off at commit 38a70d0.
The worst copy of each group, in ps (outside and inside at SS for the maximum, at FF for the
minimum)::

    level     group           dir  out max  out min   in max   in min    setup     hold     -max   -min
    tdu_lane  slot            in     556.4     45.7    242.4      2.4    404.7     64.4      730     25
    tdu_lane  record          out    439.5     58.2    309.6     36.1    445.6    105.6      700     35
    tdu_lane  config_in       in     710.3     65.7    251.5      1.0    215.8     93.2      800     45
    tdu_lane  scan_in         in     807.1     25.1    176.6      0.5    171.0     18.3      910      5
    tdu_merge rec2            in     517.4     83.6    245.5      2.8    445.6    106.3      770     60
    tdu_merge capture         out    472.9      7.2    356.8     30.6    399.0     50.7      630      0
    tdu_merge config_out      out    296.1     -2.0    338.9     27.4    555.9     44.0      550      0

Each group's new -max lies between the worst outside delay and the period less 35 ps less the worst
inside delay.
The partition keeps half of that window, or a third where another partition sits at the far end
(record buses, credits and flushes, scan chains), so that the top's wires keep the rest.
Each -min is the least outside delay at FF less 20 ps for the tap spread, never below 0.
The constraints of both partitions and their sign-off configurations carry the new figures for
every group.

Two corrections
---------------

The first lane built on the new budgets missed setup by 215 ps after the tree, with 7,278 failing
endpoints::

    0 |  0 |  0 |  0 | 0 | 0 | +0.0% | -215.213 | -577195.4 | 7278 | u_record.u_stack.u_sram.u_macro/addr_in[1]
    2b | 502 | 7064 | 1780 | 0 | 0 | +1.2% | -160.961 | -694594.9 | 7310 | u_decode.u_op_gate.u_icg/SE

``scan_en`` and ``test_mode`` had been put in one group with ``scan_in`` and took its 910 ps of
outside delay.
The flow leaves ``scan_en`` free so that repair sees the shift paths, and 231 ps were left to reach
every scan flop and clock gate.
Both are held by case analysis in each mode, so flat timing gives them no split, and they keep
588 ps.

The same lane missed hold in shift mode by 21.4 ps at ``reset_held``, because the shift mode kept a
-min of 0 while the flow had repaired hold against the functional -min of 85 ps.
The outside minimum is the same wire and clock-to-output delay in both modes, so each -min now holds
in both, and the sign-off configurations list the groups in shift mode too.
A hold miss of 5 ps on a scan input after routing also led the partitions' hold margin from 10 to
20 ps.

Results
-------

Both partitions were rebuilt on the corrected budgets, with the hold margin of 20 ps and the merge's
narrower outline, and the top on their views.
The top built on them (commit 58a0024) failed sign-off's slew check at 32 pins: the lanes' record
outputs had been sized down to BUFx2 against their 5 fF load, so the top added 6,564 slew buffers,
990 of them at the south end of the west channel, and the router detoured wires there to three
times their length (``signoff_second.rst``).
With every partition output sized for 15 fF and a hold margin of 20 ps at the top (commit 4a12ba5),
the rebuilt hierarchy reads:

=======================================  ======================  ======================
                                         half the period         rebudgeted
=======================================  ======================  ======================
lane setup SS / hold FF, own flow        +52.1 / +2.8 ps         +40.7 / +17.3 ps
merge setup SS / hold FF, own flow       +68.3 / +9.1 ps         +55.0 / +19.8 ps
hold buffers, lane                       0.47%                   0.15%
hold buffers, merge                      2.99%                   0.22%
hold buffers, top                        6.40%                   8.07%
hold buffers, all levels                 334 um2, 1.31%          196 um2, 0.75%
flat setup SS / hold FF, func            +52.1 / +9.3 ps         +40.7 / +12.7 ps
=======================================  ======================  ======================

Fewer hold buffers are needed in all, and most of them have moved from the partitions to the top,
which now holds the outside minimums that the partitions' timing models ask for.

The same script on the final hierarchy shows every group's outside delay within its -max budget.
Five output groups take less outside delay at FF than their -min budget assumed, each covered by
flat hold slack of at least 53 ps::

    level     group           dir  out max  out min   in max   in min    setup     hold
    tdu_lane  slot_credit     out    346.3     45.2    356.5     85.7    443.6    125.1
    tdu_lane  record          out    336.2     14.0    322.0     30.7    542.5     67.7
    tdu_merge rec2_control    out    384.6     94.6    272.0     29.2    484.4    115.8
    tdu_merge rec3_control    out    202.2     58.1    229.0     29.3    730.0     88.1
    tdu_merge config_out      out    239.7     -3.7    346.6     31.5    575.4     53.4

Their -min budgets are 60, 35, 105, 70 and 0 ps.
The budgets were not rebudgeted a second time, as the specification asks for one rebudget.
