Top routed, and flat timing
===========================

The top was taken from synthesis to the final stage on the partitions' routed views (the lane at
112.32 x 112.32 um, the merge at 83.7 x 150.93 um), which give an outline of 328.32 x 250.56 um.
Routing uses M2 to M7, with the H-tree on M6 and M7.
The top was timed alone, with the partitions' Liberty views, and flat, with their netlists and
SPEFs.
An earlier run on views written in the top's scratch folder (``top_htree.rst``) is kept beside it
in the tables.

Top alone
---------

=============  ======================  ======================
               scratch views           routed views
=============  ======================  ======================
func, SS       +114.5 ps setup         +128.2 ps setup
func, FF       +6.7 ps hold            +7.2 ps hold
shift, SS      +841.9 ps setup         +690.9 ps setup
shift, FF      +6.7 ps hold            +7.2 ps hold
cells          14,177                  14,358
hold buffers   8.8% of cell area       6.4% of cell area
SLVT           3.9%                    3.2%
=============  ======================  ======================

TNS is 0 in every case.
Global routing ended with one gcell edge one track over.
The worst setup paths run from ``cap_tready`` to the enables of the two capture clock gates::

    u_capture_out.u_skid_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1210.6 1082.4  128.2 (MET)

Before the clock tree, with ideal clocks and no timing repair, the placed top met setup with the
routed views, and missed by 108.4 ps on the slot selector with the scratch views, where
``u_trace_in.west_map`` steers 64 bits for each lane.
Repair after the tree closes it in both.

Repair after global routing put 4,212 buffers on 3,929 nets that run into or over the partitions::

    [INFO RSZ-9972] Found 3240 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 4212 buffers in 3929 nets.

No limit asks for these, and they are left in place until they cost timing or room.

The shift mode first missed setup by 1,813.6 ps.
With ``test_mode`` high the reset synchronizers are bypassed, and ``core_rst_n`` was timed with its
2 ns shift budget into the ``hclk`` domain under the crossing bound of 1,176 ps::

    u_ahb_slave.state[1]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_R) 1154.2 2967.8 -1813.6 (VIOLATED)

The tester holds both resets released while it shifts, so the constraints now set them to 1 by
case analysis in the shift mode alone, and the mode meets.

The rows along the die's south and north edges are removed, because their rails stood 9 nm beyond
the die, and the grid with them had 235 shapes there.
The M8 and M9 straps still reach 9 nm past the south and north edges (30 shapes).
Giving their ``add_pdn_stripe`` calls ``-extend_to_boundary`` left none in a trial, and is for the
grid script's owner to take up.

Sign-off checks
---------------

Parts of the sign-off command were run on this layout::

    PASS  placement    4 of 4 items passed, 26 s
    PASS  crossings    7 of 7 items passed, 73 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  electrical   13 of 13 items passed, 85 s
    PASS  slack        42 of 42 items passed, 85 s
    PASS  macros       11 of 11 items passed, 85 s
    PASS  clocks       16 of 16 items passed, 196 s
    FAIL  routing      5 of 6 items passed, 290 s
            fail rules/Lef58EolKeepOut/M6: 1 in .../routing/violations.txt: inst:u_merge and net4450 at 122.683 62.592 um
    figures: ... setup_slack_ns=0.11554 hold_slack_ns=0.004507

The one marker is where a top wire enters the merge's pin ``rec0_data[9]`` on M6.
In the merge's abstract every M6 pin on its west edge lies under an obstruction of the same layer
that starts at the edge (``RECT 0.0 10.752 83.7 10.848`` over the pin ``RECT 0 10.752 0.069 10.784``),
so a wire that reaches the pin ends inside an obstruction.
The router left one such pin with the marker on this run and two on the run before.
The obstructions must stop short of the pins, which is for the merge's abstract to mend.

The crossings check first failed on a second reset entry for the shift mode, which it does not
search, and that entry was removed.
The early run on the synthesized netlist passes (``SIGNOFF PARTIAL``, nothing failing).

Flat timing
-----------

``top-flat`` read every level's netlist, the top's extracted SPEF, and each partition copy's SPEF
by ``read_spef -path``: the lane's and the merge's from their routed views, the top's from this
run.

=========  ==========  ==========  ===============  ==========
corner     setup WNS   hold WNS    insertion        skew
=========  ==========  ==========  ===============  ==========
SS         +52.1 ps    +26.8 ps    394.7 ps         47.9 ps
FF         +309.1 ps   +9.3 ps     239.8 ps         32.5 ps
=========  ==========  ==========  ===============  ==========

Both modes pass at both corners.
Insertion and skew are over all 36,646 registers of ``core_clk``, late rising arrival with the
constraints' derates, memories and clock gates left out::

    level    registers   first ps    mean ps    last ps
    top          2010      347.8      365.8      375.8
    u_lane0      7075      365.7      379.0      390.3
    u_lane3      7075      370.2      383.5      394.7
    u_merge      6336      346.9      368.9      388.3

The worst setup path lies inside the lanes' byte aligners (``u_front.u_align.st_pos[0]``), and the
worst hold path is the trace input ``u_trace_in.west_data[196]`` from its pin.

Not checked
-----------

The top's GDS was merged with the partitions' own, but no full sign-off run was made: the function,
logic, power, drop and deck checks were not run on the top, and the routing check fails on the
marker above.
Static IR drop, and the sum of the top's and the partitions' drops, were not measured, and no
power sources for the bumps are given in the sign-off configuration yet.
