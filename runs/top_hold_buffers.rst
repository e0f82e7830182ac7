Hold buffers of the top
=======================

The routed top at commit 67d9438 holds 2,503 hold buffers, 216.8 of its 2,049.2 um2 of standard
cells, or 10.58% against the specification's limit of under 10%.
Hold repair runs twice in the top's flow, after the clock tree (1,783 buffers) and after global
routing (720), each with the hold margin of 20 ps::

    [INFO RSZ-0046] Found 1029 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1783 hold buffers.
    [INFO RSZ-0046] Found 400 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 720 hold buffers.

Classes
-------

``scripts/hold_buffer_classes.tcl`` (``make top-hold-classes``) takes every instance named
``hold*``, as the share check counts them, and gives it the class of the worst hold path through
its input.
It times the routed top alone with the partitions' Liberty views, at FF with extracted wires, in the
functional mode with ``scan_en`` left free, so that the shift paths are timed as the flow's repair
saw them.
It stops on a database without parasitics beside it, and was seen to do so on ``5_1_grt.odb``.
Class by class at commit 67d9438:

===========================  ======  ========  ======
class                        cells   um2       share
===========================  ======  ========  ======
trace inputs                 1,346   119.38    55.1%
``trc_ready``                0       0         0
capture outputs              0       0         0
``cap_tready``               2       0.17      0.1%
top to lane slots            0       0         0
lane records to merge        0       0         0
merge to top                 4       0.29      0.1%
configuration bus            0       0         0
AHB-Lite                     0       0         0
resets                       9       0.77      0.4%
scan shift                   988     83.14     38.3%
other paths inside the top   154     13.06     6.0%
all                          2,503   216.82
===========================  ======  ========  ======

The paths that needed the most delay in the large classes, with the slack left at FF, the delay of
their hold buffers, the launching clock and the capturing clock (late) in ps.
For a port, the launch figure is the port's arrival, which is the early clock arrival at the
register that the budgets count from plus the driving cell, and for a partition's pin it is the
early arrival at the partition's clock pin, whose own tree lies inside its view::

    trace_inputs  u_trace_in.west_data[1]$_DFF_P_/D                    trc_data[1]                                56.7   86.1   7   194.8   226.7
    trace_inputs  u_trace_in.west_data[176]$_DFF_P_/D                  trc_data[176]                              54.8   82.7   7   194.4   226.0
    scan_shift    u_cfg_master.rdata_q[27]$_DFF_P_/SI                  u_capture_out.skid_payload[120]$_DFF_P_/QN   34.9   46.9   3   183.0   221.7
    scan_shift    u_cfg_master.rdata[12]$_DFFE_PP_/SI                  u_capture_out.skid_payload[146]$_DFF_P_/QN   34.5   42.1   3   182.6   221.6
    scan_shift    u_core_regs.acc_wdata[6]$_DFFE_PP_/SE                scan_en                                    44.6   43.2   3   198.3   229.2
    top_internal  u_capture_out.out_payload[182]$_DFF_P_/D             u_capture_out.skid_payload[182]$_DFF_P_/QN   41.6   28.3   2   182.6   223.1
    resets        u_core_reset_sync.u_first_stage/RESETN               core_rst_n                                 28.8   65.1   4   194.0   225.8
    merge_to_top  u_capture_out.skid_payload[173]$_DFF_P_/D            u_merge/m_axis_tdata[173]                  57.1   15.5   1    87.3   216.2

Of the scan buffers, 431 lie on hops between the capture stage's ``skid_payload`` and
``out_payload`` registers, 344 on hops between these and the south registers (``u_cfg_master``,
``u_core_regs``), and 116 on hops among the trace stages.
142 of the other paths are the capture stage's own transfer from ``skid_payload`` to
``out_payload``.

Causes
------

The rebudgeted partition minimums are not the cause.
No hold buffer lies on a path to or from a lane pin, and 4 lie on paths from the merge's capture
bus, so no partition budget is changed.

Every trace input bit needs about 50 ps of delay.
Its capturing register in the west group is clocked at 226.7 ps (late, FF), while the port's data
counts from the early arrival of the reference register, 193.5 ps.
About 20 ps of that gap is the OCV of the two branches, and about 12 ps is the west group's later
arrival at FF, although the groups are aimed alike at TT.
The trace inputs have 272 ps of setup slack at SS, so their group can be clocked earlier.

The scan chains were stitched in one serpentine over every ``core_clk`` flop, which alternates
between the ``skid_payload`` and ``out_payload`` flops of each bit.
These two groups hang on the branches of their own clock gates, and the ``skid_payload`` group
arrives 9.5 ps earlier at TT.
A hop from a ``skid_payload`` flop launches at about 183 ps at FF, and one into ``out_payload`` or
the south registers captures at 221 to 223 ps, so almost every such hop took two or three buffers,
while hops within one branch took few.

The hold cell is the third cause.
The flow bars every ``*xp*`` cell, so repair pads with BUFx2, about 11.5 ps at FF for 0.073 um2.
On the same trace input path the HB cells give 14.4 ps for 0.058 um2 (HB1xp67), 22.7 ps for
0.073 um2 (HB2xp67) and 32.7 ps for 0.087 um2 (HB3xp67), up to 2.4 times the delay per area.

The flow also pads well past its margin: the trace inputs end with 44 to 57 ps of hold slack after
routing, against the 20 ps aimed for.
Repair after global routing reads these paths some 20 ps worse than the extracted wires do, and
adds two buffers a bit there.
This was not changed, and the hold margin was left at 20 ps.

Attempts
--------

Each attempt rebuilt the top from the synthesized netlist of commit 67d9438 to the final stage, on
the partition views that the reference used, with the flow of commit a480960 and the changes named
below, and the figures come from ``make owncheck-top``, ``make top-timing``, ``make top-taps`` and
``make top-flat``.

The first attempt took the HB cells out of the flow's bar on weak cells for the whole top.
Repair then used 1,541 of them as ordinary repeaters as well, the detailed router started from
2,495 violations against 924, and a repeater chain to ``scan_out[5]`` through a 61.5 fF wire
missed setup at SS::

    scan_out[5] (output)                  979.9 1085.4 -105.4 (VIOLATED)

The second attempt kept the bar and freed the HB cells for the hold repair after the clock tree
alone (``HOLD_DELAY_CELLS``, ``flow/scripts/top_cts.tcl``).
That repair then put in 1,071 buffers, but the repair after global routing still used BUFx2 for
1,098 more.
In this run the router's trunk from the root to the level-1 buffers read 146 ps at SS against
70 ps in the reference, which raised every arrival, the partitions' included, by about 75 ps.
The cause was not found.

The third attempt added three changes.
The hook before global routing splits that stage's repair into setup and hold, so that its hold
repair may also take the HB cells (``flow/scripts/top_route.tcl``).
The scan stitch keeps the flops behind one clock gate together (``SCAN_GROUP_GATES``), so that a
chain crosses from one gated branch to another once.
The west group, which captures the trace input, is aimed one pad (about 12 ps at TT) ahead of the
others (``HTREE_EARLY_GROUPS``).
A rule that padded the earlier of two sibling clock gates was tried with them and did not act,
since the capture stage's gates ended 6.0 ps apart at TT, under half a pad, so it was left out.
The new chain order also moved the top's registers in global placement: the tree's groups came out
as 661 registers in the south-west group, 675 in the west, 87 in the north-west and three east
groups of 2 to 4 registers, against 89, 730, 103, 142 and 143 before, and repair after global
routing added 3,867 buffers against 4,855.

============================  ===============  ================  ================  =================
figure                        67d9438          first             second            third
============================  ===============  ================  ================  =================
hold buffers                  2,503            2,007             2,184             672
hold buffer area              216.8 um2        131.4 um2         166.3 um2         49.4 um2
standard-cell area            2,049.2 um2      2,094.7 um2       2,067.8 um2       1,754.5 um2
hold buffer share             10.58%           6.27%             8.04%             2.81%
cells                         16,444           17,845            17,015            13,263
top setup SS, func / shift    +108.1 / +682.4  -105.4 / +504.3   +92.5 / +647.3    +111.9 / +852.5
top hold FF, func / shift     +14.2 / +14.2    +12.2 / +12.2     +12.0 / +12.0     +4.0 / +4.0
flat setup SS, func / shift   +52.9 / +682.4   -130.6 / +504.3   +52.9 / +647.3    +52.9 / +852.5
flat hold FF, func / shift    +14.2 / +14.2    +12.2 / +12.2     +16.6 / +16.6     +4.0 / +4.0
insertion SS                  406.3 ps         410.7 ps          485.2 ps          401.5 ps
skew SS / FF                  49.7 / 28.0 ps   49.3 / 26.0 ps    56.1 / 28.3 ps    80.7 / 35.7 ps
tap spread SS / TT / FF       8.1 / 6.9 / 6.4  10.1 / 9.1 / 8.6  11.9 / 9.1 / 8.3  13.4 / 10.8 / 9.4
SLVT                          3.8%             8.4%              4.7%              3.0%
plain channels                pass             pass              pass              pass
router violations at the end  0                0                 0                 0
============================  ===============  ================  ================  =================

Hold buffers by class, cells and um2:

=========================  =============  ==========  ==========  ==========
class                      67d9438        first       second      third
=========================  =============  ==========  ==========  ==========
trace inputs               1,346 / 119.4  668 / 49.2  929 / 76.5  258 / 24.8
scan shift                 988 / 83.1     965 / 60.2  831 / 58.9  332 / 19.5
other paths in the top     154 / 13.1     247 / 14.5  238 / 16.4  45 / 2.6
merge to top               4 / 0.3        99 / 5.8    145 / 11.2  4 / 0.2
configuration bus          0              19 / 1.1    30 / 2.5    0
AHB-Lite                   0              0           0           21 / 1.3
resets and ``cap_tready``  11 / 0.9       9 / 0.6     11 / 0.8    12 / 0.8
=========================  =============  ==========  ==========  ==========

In the third attempt the scan hops between ``skid_payload`` and ``out_payload`` took 70 buffers
against 431, and those between the capture stage and the south registers none against 344.
A trace input bit takes two HB cells, since its register is clocked at 212.8 ps against a port
arrival of 190.5 ps.

Result
------

The third attempt's flow is kept: HB cells for hold repair alone at both repair stages, chains
stitched by clock gate, and the trace input group one pad early.
Rebuilt once more with the sibling rule taken out, it gave the same tree, the same 672 hold buffers
and the same timing to the last digit.
It meets every target checked here, and every scan chain of the hierarchy shifts in
``make scan-shift-top``.
Three figures moved against the reference.
Hold at FF is 4.0 ps, on the scan hop into ``u_core_regs.cfg_wdata[0]/SI``, against 14.2 ps.
Skew at SS is 80.7 ps, because the reset synchronizers and part of ``u_cfg_master`` are clocked
from 320.7 ps against a mean of 363.9 ps, which also puts
``u_core_reset_sync`` about 43 ps from the mean, under the port skew limit of 58.8 ps.
And the three east groups of 2 to 4 registers each take a level-2 buffer and four or five pads.

The sign-off command's timing groups (``--only timing``) pass on this layout, with the partitions
by their views.
Its hold at FF is thinner than the flow's, on the same scan hop, and the port skew stands as
estimated above::

    hold/func/FF | pass | 0.001381 ns (at least 0), u_cfg_master.rdata_q[157]$_DFF_P_/QN to u_core_regs.cfg_wdata[0]$_DFFE_PP_/SI
    port_skew/func/SS/core_clk | pass | 0.038735 ns (at most 0.0588), u_core_reset_sync.reset_q$_DFF_P_/CLK at 0.3056, mean 0.3443; 0 of 579 port registers over
    setup/func/SS | pass | 0.097979 ns (at least 0), cap_tready to u_capture_out.u_skid_gate.u_icg/ENA

The hop launches from ``u_cfg_master.rdata_q[157]``, one of the registers that the tree clocks
earliest (322.8 ps at SS against a mean of 363.9 ps), and repair after global routing read it at
20 ps or more.
At 1.4 ps it passes with nothing to spare, so the layout should not be handed off on this run
alone: a hold buffer on this hop by ECO, or a local tree of its own for the reset and
configuration registers, would restore the margin, and neither was tried.

Not run: the rest of the sign-off command, equivalence, and the four-state reset run.
The placement check ``make check-top`` passes its constraint checks, and its layout check stops
with ``no targets for tdu_top``, since ``scripts/check_layout.tcl`` holds targets for the
partitions only.

Hold margin with the third attempt
----------------------------------

The thin hop came from the gap between the repair after global routing and the extracted layout,
about 16 ps on that hop, not from the hold cells or the scan order.
The top was rebuilt from the tree on with the third attempt's files and a larger
``HOLD_SLACK_MARGIN``, and flat timing was run on each.
The growth in hold buffers is almost all on scan hops, whose own slack lies between 20 and 30 ps.

================  ==========================  ===========  ===================  ==========
margin            hold buffers                share        flat hold FF, both   skew SS
================  ==========================  ===========  ===================  ==========
20 ps             672, 49.4 um2               2.81%        +4.0 ps              80.7 ps
25 ps             1,880, 119.9 um2            6.53%        +10.0 ps             80.8 ps
30 ps             2,344, 149.9 um2            8.06%        +17.4 ps             78.2 ps
================  ==========================  ===========  ===================  ==========

The flow keeps 25 ps, which leaves the scan hop 10 ps of flat hold and the share 3.5 points under
the specification's 10%.
Flat setup stays at +52.9 ps at SS (inside the lane) for all three, and insertion at 400 ps.
These were built on the partitions of commit 67d9438, so the closing sign-off run gives the figures
of the design as released.
