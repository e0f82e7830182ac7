Partition outlines
==================

Both partitions are sized so that the routed layout meets the specification's utilization, counted as
the design-area report and the sign-off figure count it: standard cells, taps and macros over the core.
The lane's outline keeps to the top's grid of 1.728 um in x and 8.64 um in y, on which the partitions'
origins lie, so each side is a whole number of grid steps. The core lies two rows (0.54 um) inside the
die on every side.

Lane
----

With ``NUM_CONTEXTS`` at 32 the lane synthesizes to 23,612 cells and 7,075 registers. A first outline
of 115.776 x 112.32 um was taken from the growth between synthesis and placement that the first
placement runs showed at 16 contexts, and the lane was run through routing in it. The areas below are
those of the design-area report, macros included (1,625.2 um2 for the four SRAMs).

==========================================  ==============  ==============
Stage                                       Area (um2)      Share of core
==========================================  ==============  ==============
synthesis, macros included                  5,565.7         --
detailed placement (scan, repair, taps)     6,181           48.4%
routed, with tree, hold and route repair    6,601           51.7%
==========================================  ==============  ==============

The tree, the hold buffers and the repairs after placement added 420 um2, 3.3 points. The hold
buffers are few, about 260, because the scan chains are stitched again by clock leaf after the tree
and the SRAM clocks lead the registers (see the clock tree record); before that the same lane took
about 1,550.

A routed lane of 6,601 um2 at 54% needs a core of 12,224 um2, 110.6 um square. On the top's grid the
outline is 112.32 um square (65 x-grid and 13 y-grid steps), with a core of 111.24 um square, which
gives 53.3% for the same area. The next step down, 110.592 um wide, would give 54.2% and leaves no
room for ECOs, so the square is kept. Routed in it, the lane came out at 6,573 um2, 53.1%.

Merge
-----

The merge kept its height of 150.93 um, which its four FIFO macros and the 15 um bus gap in each
column set. At 90.72 um wide it routed at 48.0% (6,446 um2 over 13,433 um2), four points under its
target. A core of 12,396 um2 meets 52%, and at the same height that is 82.73 um wide. The core is
82.62 um (1,530 sites), so the die is 83.70 um wide. Routed in it, the merge came out at 6,437 um2,
52.0%, with no global-route overflow and no detailed-route violation. Its pins stay on the west, east
and south edges as before.

Integration
-----------

The top must take the following from the partitions. The views are written by ``make views-lane`` and
``make views-merge`` into ``build/tdu_lane/views`` and ``build/tdu_merge/views``.

===================  ===================================  ===================================
Item                 Lane                                 Merge
===================  ===================================  ===================================
outline (um)         112.32 x 112.32                      83.70 x 150.93
clock pin            east edge, y = 56.16, M4             west edge, mid-height, M4
signal pins          east edge, M4 (bands below)          as before, M6 west and east, M5 south
supply pins          M6 straps, 10.8 um pitch             M6 straps, 10.8 um pitch
routing layers       M1 to M6                             M1 to M6
free M6 tracks       y = 0.144 + 0.192 k (538 of 585)     y = 0.144 + 0.192 k (726 of 786)
clock latency, SS    217 ps mean                          201 ps mean
clock latency, TT    157 ps mean                          148 ps mean
clock latency, FF    124 ps mean                          119 ps mean
===================  ===================================  ===================================

The free M6 tracks are in the partition's own coordinates. The partitions' origins lie on the 8.64 um
grid, so these tracks fall on the top's M6 tracks (offset 0.016, pitch 0.064) in every placed copy,
mirrored or not. The tracks that a supply strap covers, or comes within spacing of, are not free.
The partition's router is kept off them by an obstruction on each, laid after the power grid, and in
the routed DEFs none of the 9,382 M6 wire and via segments of the lane and the 8,372 of the merge
touches one. Each abstract leaves every free track open on M6, as wide as a top wire and its spacing
on both sides, and blocks the rest of M6 and all of M1 to M5.

The lane's pins lie in bands on its east edge, with the record bus on both sides of the clock pin,
because that is the only band that the merge faces in the south and the north lane alike.

===================================  ========================
Ports                                y on the east edge (um)
===================================  ========================
reset and test                       3 to 9
input slot                           10 to 46.2
record bus, bits 0 to 63, valid      48.2 to 55.6
``core_clk``                         56.16
record bus, bits 64 to 127, credit   56.8 to 64.2
configuration                        66.2 to 102.3
===================================  ========================

The clock latencies above are the mean arrival at the registers from the partition's clock pin,
midway between early and late, as the sign-off run reads them on the extracted layout. Of the 600 ps
from the root to any flop, about 200 ps were planned for each partition's tree, and the lane's takes
217 ps at SS (late arrivals up to 246 ps), so the H-tree may take at most about 350 ps to the lane
taps. The top's tree allows for the latency that the views give. The merge's tree is 16 ps shorter
than the lane's at SS and 5 ps at FF, which the top's branch to the merge can make up.
