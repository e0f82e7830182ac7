H-tree of the top
=================

The H-tree is built by ``htree.tcl`` before the tree builder runs, and balanced and matched to the
partitions by ``top_cts.tcl`` after it.
All its cells are ``BUFx12f`` (LVT) unless the balancing resizes a level-2 buffer.
On the partitions' routed views the outline is 328.32 x 250.56 um, and the build report reads::

    channels west 112.320 to 122.688, east 206.388 to 216.000
    trunk 76.440 um north, split 46.845 um each way
    level 1 to level 2 34.560 um, level 2 to tap 39.597 um

Each partition's clock pin, each clock gate and each group of the top's registers hangs on a
level-2 buffer, the same number on each level-1 buffer.
A group's tap is the input of its own buffer at the end of its branch, and the tree builder grows
the group's local tree from that buffer.

Views
-----

The first tree was built on the placed partition views, which the top had been placed on.
Their clock pins stand for the partitions' whole unbuffered clock nets (816 fF for the lane and
1,143 fF for the merge at SS) and carry no tree delay, so the lane and merge taps came about
1 ns after the top's own::

    round 1 at TT: spread 1224.8 ps
    round 5 at TT: spread 1145.8 ps

Such a tree cannot be balanced, and its figures say nothing of the real one.
Until the partitions' routed views were written, the top used views written in its scratch
folder: the lane's from the lane run's clock-tree database, and the merge's from a clock tree built
there on the merge's placed database.
The halo and clock-gate decisions below were made on those views, and the final figures are from
the routed views.

Halo round the partitions
-------------------------

With the stock halo of 10 um round every partition, the 26 um middle regions kept 6 um of rows.
The 578 payload registers of the capture stage were spread from x = 117 to 340 um and from
y = 20 to 228 um, and the trees behind the two capture clock gates took five levels and 271 ps.
``MACRO_PLACE_HALO`` is now 2 um, and the same trees take two to three levels and 96 to 126 ps.

Clock gates
-----------

Behind a tree of their region's tap, the clock gates and their own trees put the 578 capture
registers 49 ps after the aim (370 ps against 321 ps, TT).
Clock gates are now taps themselves: each hangs on a level-2 branch of its own, is moved to its
end, and has a ``BUFx12f`` right after it, from whose net the tree builder starts.
Grown from the weak gate itself, each gated tree took four levels and 215 ps at SS, against three
levels and 155 to 190 ps from the buffer on the same placement; on the routed views the gated trees
take two and three levels and 114 to 141 ps.
On the routed views the two gates' registers came at 294 and 311 ps against an aim of 319 ps, and
one and two clock buffers after the gates' own buffers bring them to 320 and 324 ps.

Latencies
---------

The partitions' routed views give a tree delay at TT of 105.5 to 165.9 ps for the lane and 101.0 to
165.4 ps for the merge.
The earliest delay in a view is an SRAM clock pin's, which leads the partition's registers by about
40 ps, so the registers span the view's earliest delay plus 40 ps to its latest.
The top's registers are aimed at the middle of that span, 318.7 ps at TT, and 34 clock buffers
after the taps bring every group to 316 to 324 ps.

===================================================  =============  =============
aim of the top's registers                           flat skew, SS  flat skew, FF
===================================================  =============  =============
middle of each view's earliest and latest delay      81.3 ps        52.7 ps
the same, with the SRAM clock pins' lead taken off   69.8 ps        49.0 ps
and the clock gates' registers matched as well       47.9 ps        32.5 ps
===================================================  =============  =============

The top's registers now arrive at 347.8 to 375.8 ps at SS, among the lanes' (365.7 to 394.7 ps)
and the merge's (346.9 to 388.3 ps).

Taps
----

At TT the taps first spread over 10.0 ps, mainly between the two sides.
Level-2 buffers were taken down to ``BUFx10`` and ``BUFx8`` one step at a time, each kept only if
the spread shrank, which left 6.1 ps.
On the routed top, with extracted wires, the tap report gives::

    PASS taps SS: spread 9.9 ps, limit 20.0 ps
    PASS taps TT: spread 7.3 ps, limit 20.0 ps
    PASS taps FF: spread 5.8 ps, limit 20.0 ps

A region of fewer than 16 registers joins the nearest region on its side, since its own tap needed
eleven buffers to match three registers.
The lighter side's largest group is then split in two, so that each level-1 buffer drives as many
level-2 buffers as the other.

Not checked
-----------

The 40 ps lead of the SRAM clock pins is the plan's figure, not one read from the partitions.
The tap report and the aim rest on the partitions' views as they stand, and change with them.

Tap report at commit 67d9438
----------------------------

The tap report was run again, as ``make top-taps`` runs it, on a copy of the routed top of the
fourth sign-off round (commit 67d9438, partitions' views of that round), and gave the same file as
the build's own run.
Every tap is listed: the four lane clock pins, the merge's, the taps of the six register groups and
the two capture clock gates on the east branch::

    corner SS, 6_final.odb, extracted wires (6_final.spef), rising core_clk, derates off
    tdu_lane tree delay in its view: 143.5 to 230.8 ps
    tdu_merge tree delay in its view: 127.3 to 226.4 ps
      tap          pin                                  arrival ps
      east         htree_tap_east/A                          148.8
      east_2       htree_tap_east_2/A                        148.6
      east_gates   u_capture_out.u_skid_gate.u_icg/CLK       149.9
      east_gates.2 u_capture_out.u_out_gate.u_icg/CLK        149.8
      lane0        u_lane0/core_clk                          156.7
      lane1        u_lane1/core_clk                          155.2
      lane2        u_lane2/core_clk                          156.3
      lane3        u_lane3/core_clk                          154.6
      merge        u_merge/core_clk                          151.4
      north_west   htree_tap_north_west/A                    155.9
      south_east   htree_tap_south_east/A                    156.4
      south_west   htree_tap_south_west/A                    151.4
      west         htree_tap_west/A                          153.6
    PASS taps SS: spread 8.1 ps, limit 20.0 ps
    PASS taps TT: spread 6.9 ps, limit 20.0 ps
    PASS taps FF: spread 6.4 ps, limit 20.0 ps

At TT the taps lie between 112.2 and 119.1 ps, and at FF between 92.7 and 99.1 ps, with lane 0
latest at every corner and the east group earliest.
The report lists the taps that it finds on the H-tree's branch nets, so a partition whose branch
was missing would drop out of the list without failing the spread; that was checked by reading
the list, not by the script.

Tap report of the closing run
-----------------------------

The closing ``make signoff`` at commit 626a026 ran the tap report on its routed top.
The capture clock gates now hang on the south-east branch, whose group the side balancing split into
three, and the report lists all thirteen taps::

    corner SS, 6_final.odb, extracted wires (6_final.spef), rising core_clk, derates off
    tdu_lane tree delay in its view: 161.4 to 236.2 ps
    tdu_merge tree delay in its view: 128.1 to 227.2 ps
      tap          pin                                  arrival ps
      lane0        u_lane0/core_clk                          154.4
      lane1        u_lane1/core_clk                          152.4
      lane2        u_lane2/core_clk                          149.8
      lane3        u_lane3/core_clk                          151.6
      merge        u_merge/core_clk                          149.3
      north_west   htree_tap_north_west/A                    153.3
      south_east   htree_tap_south_east/A                    143.5
      south_east_2 htree_tap_south_east_2/A                  143.7
      south_east_3 htree_tap_south_east_3/A                  143.3
      south_east_gates u_capture_out.u_skid_gate.u_icg/CLK       144.7
      south_east_gates.2 u_capture_out.u_out_gate.u_icg/CLK        144.6
      south_west   htree_tap_south_west/A                    149.0
      west         htree_tap_west/A                          154.8
    PASS taps SS: spread 11.5 ps, limit 20.0 ps
    PASS taps TT: spread 9.0 ps, limit 20.0 ps
    PASS taps FF: spread 7.7 ps, limit 20.0 ps

The taps lie between 113.0 and 117.4 ps at TT and between 90.1 and 97.8 ps at FF, with lane 0
latest and the south-east groups earliest at every corner.
The H-tree script now stops when a clock pin is left on no net, so a register group that drops out
of the tree fails the build.
