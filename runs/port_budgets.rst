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

Both partitions were rebuilt on the corrected budgets (at commit cb2b1ce with the hold margin and
the merge outline of the later commits), and the top on their views.

=======================================  ======================  ======================
                                         half the period         rebudgeted
=======================================  ======================  ======================
lane setup SS / hold FF, own flow        +52.1 / +2.8 ps         +56.7 / +11.0 ps
merge setup SS / hold FF, own flow       +68.3 / +9.1 ps         +116.7 / +19.3 ps
hold buffers, lane                       0.47%                   0.15%
hold buffers, merge                      2.99%                   0.53%
hold buffers, top                        6.40%                   9.64%
hold buffers, all levels                 334 um2, 1.31%          260 um2, 0.98%
flat setup SS / hold FF, func            +52.1 / +9.3 ps         +49.4 / +10.5 ps
=======================================  ======================  ======================

The hold buffers moved from the partitions to the top, which now holds the outside minimums that
the partitions' timing models ask for, and fewer are needed in all.
The top's share is close to its limit of 10%.

The same script on the rebuilt hierarchy shows where the top's side has moved since::

    level     group           dir  out max  out min   in max   in min    setup     hold     -max   -min
    tdu_lane  slot            in     745.6     44.0    212.7     -6.0    187.3     41.3      730     25
    tdu_lane  config_in       in     805.4     84.9    160.4    -14.0    199.6     73.9      800     45
    tdu_lane  reset           in     810.0    205.9    171.0      6.1    169.4    203.9      735     85
    tdu_merge rec0            in     819.8    114.5    193.2    -17.3    201.2     92.8      755     65

(The last two columns are the budgets in force.)
Four input groups now take more outside delay than their budget (``rst_n`` by 75 ps, the merge's
``rec0`` by 65 ps, the lane slot by 16 ps and the lane configuration by 5 ps), because the rebuilt
top's routes and the partitions' shorter clock latencies moved the split.
Every such path still meets flat timing with at least 169 ps of setup slack.
The budgets were not rebudgeted a second time.
