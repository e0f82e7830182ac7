Lane global route over the window banks
=======================================

The routed lane at 67d9438 passed its detailed route with no violation, but a fresh global route
of its routed database, as the project's check runs it on ``5_1_grt.odb``, left 271 gcell edges
over their adjusted capacity, and the flow's own global route ended with 208. The runs below were
made on that commit's RTL and synthesized netlist, with the changes of this record applied.

Cause
-----

The overflow was read from the check's congestion report. Of the 271 edges, 173 have a capacity of
4 tracks and lie over window bank 1 (x = 62 to 71 um, y = 3 to 33 um). Over a macro only M6 runs
east to west, since the macros block M1 to M4 and the top holds every third M6 track. A second,
smaller group lay in front of the vector table and under the stack's select logic (x = 40 to 56
um, y = 48 to 80 um), and a few edges ran under bank 1's south end.

The nets over bank 1 were bank 0's read and write data and the cells that the placer had put in the
16.4 um channel between the banks::

    _07288_: u_window.g_bank\[0\].u_bank.u_macro/rdata_out[20](46,4) _31969_/A1(102,4) _31902_/A1(102,4)
    _08621_: u_window.g_bank\[0\].u_bank.u_macro/wdata_in[25](46,14) _25575_/Y(76,15)
    _08435_: u_window.g_bank\[1\].u_bank.u_macro/wdata_in[0](71,10) _25389_/Y(58,11)

Bank 0's read data goes to the output select beside the record pins, and its write data comes from
the write select east of bank 1, so those wires must pass bank 1 in any case. The channel, however,
held 742 cells (146 um2) in the routed database, and many of them drive or read logic east
of bank 1, among them bank 1's own write select, whose outputs crossed the macro to reach its pins.
The global route of the placed design (``3_3_place_gp``) already showed 223 edges, so the cause was
placement and not the repairs after it.

Fix
---

``lane_macros.tcl`` now puts a soft placement blockage over the channel between the banks, taken from
the two banks' placed outlines. Global placement then leaves the channel almost empty, and bank 0's
wires leave it northward, round bank 1. A hard blockage was refused by detailed placement, since the
channel's row pieces hold end caps (DPL-9532), and a partial blockage of 10% failed the same way.

Each idea was judged at global placement by the check's own global route, and the ones that passed
that were taken through the tree to the flow's global route.

=========================================================  ===========  ===============  =============
Trial                                                      Global       Flow's global    Fresh global
                                                           placement    route            route
=========================================================  ===========  ===============  =============
as at 67d9438                                              223          208              271
soft blockage in the bank channel                          7            2                10
blockage with 20% density in the channel                   11           --               --
soft blockages in the channel and west of bank 0           4            --               --
rows split at the channel's sides, no cells there          11           7                14
rows split, bank channel narrowed to 8.4 um                0            9                33
placer given the global route's layer adjustments          11           --               --
soft blockage in the channel, no pin-swap setting          7            5                2
soft blockages in the channel and west of bank 0, same     4            62               90
=========================================================  ===========  ===============  =============

The layer adjustments read in the global placement hook changed nothing (the same wire length to
the hundredth of a micron), so the placer does not read them here. Splitting the rows and narrowing
the channel emptied it fully, but took about 280 um2 of rows out of placement, and the crowding then
grew in front of the vector table and over the narrowed bank 1. The last two rows were run after the
pin-swap setting was removed, as described below, and the second of them is the lane as built.

Results
-------

The lane was rebuilt from its synthesized netlist to GDS in this worktree. The figures at 67d9438 are
from the reference build of that commit.

==========================================  =================  =================
Figure                                      67d9438            This change
==========================================  =================  =================
Fresh global route, edges over capacity     271                2
Flow's global route, edges over capacity    208                5
Detailed route violations                   0                  0
Wire length after detailed route            368,624 um         346,709 um
Setup, func at SS                           +52.9 ps           +53.4 ps
Hold, func at FF                            +17.4 ps           +12.8 ps
Hold, shift at FF                           +18.9 ps           +14.0 ps
Utilization (project's check)               54.3%              53.9%
SLVT share of cells                         1.5%               2.0%
Hold buffers, share of cell area            0.17%              0.36%
Outline                                     112.32 x 112.32    112.32 x 112.32
==========================================  =================  =================

Setup and hold are those of the flow's final report on the extracted parasitics, not the sign-off
command's. The check now reports::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    global route: 2 gcell edges over their adjusted capacity
    CHECK FAIL pins and overflow tdu_lane: 1 faults

The two edges left lie at the east edge (x = 108 to 110 um, y = 47 to 48 um), among the input
buffer's read select and its rebuffered select nets, beside the input slot and record pins. They
have nothing to do with the banks, and the check still fails, so the row stays in the pending file
with this figure.

Settings whose reason had gone
------------------------------

``SKIP_PIN_SWAP = 1`` in the lane's configuration was set while the 32 stack registers that sign-off
found unlike the synthesized netlist were traced. Their cause was the scan reorder, which now moves
only the repeater that drives ``scan_out``, so the setting was removed and the repair after the tree
may swap pins again. The rebuilt lane's global placement netlist was compared with the RTL by the
equivalence target, and the routed lane by the sign-off command's lock, design and equivalence
stages. Both passed on this build::

    PASS equiv-lane: 3_3_place_gp.netlist.v equals the RTL of tdu_lane, Verdict: EQUIVALENT (exit 0)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 56 s

The other settings of every level were read against their stated reasons:

=================================================  ==========================================================
Setting                                            Finding
=================================================  ==========================================================
lane outline and core (412 rows, 2060 sites)       holds, the rows and sites follow from the core area
lane ``MACRO_ROWS_HALO_X = 4``                     holds, the banks have 212 pins and the stack 141
lane ``PLACE_DENSITY = 0.50``                      reason holds, its figure of 42% was stale and now reads
                                                   the 49% and 0.51 of this build's placement log
merge ``PLACE_DENSITY = 0.50``                     holds, the merge's cells fill 41.7% of the free core
merge outline and core                             holds, not rebuilt here
common library, scan and port buffer settings      hold, they follow from the kit and the scan method
partition ``HOLD_SLACK_MARGIN = 20``               kept, the 15 ps loss on a scan input was not measured again
top ``MACRO_PLACE_HALO = 2 2``                     holds, the middle regions are 25.92 um high
top ``HTREE_SRAM_LEAD = 40``                       kept, the partitions' SRAM clock lead was not measured again
=================================================  ==========================================================

Not checked
-----------

The sign-off command was run only on its lock, design and equivalence stages, so sign-off timing,
DRC and LVS of the rebuilt lane are not yet known. The top was not rebuilt on the new lane views.
The remaining two edges at the east edge were not worked on.

Edges at the east pins
----------------------

The two edges that the bank channel blockage left lay at the foot of the record band (x = 108.3 to
109.4 um, y = 47.3 to 48.5 um), where the check reported vertical congestion::

    violation type: Vertical congestion
    	comment: capacity:15 usage:16 congestion:1
    	bbox = (108.3000, 47.3100) - (108.8700, 47.8800) on Layer -

The record registers (``u_output.rec_data``) are placed at the lane's south edge beside the window
banks, at y = 1 to 11 um, because their select reads the banks. The record pins stand in the band
around mid-height, from y = 48.3 um up. Placement put each register's output inverter and its port
buffer against the east edge at y = 17 to 38 um, in the same column as the input slot's port buffers
(slot pins at y = 21.5 to 27.7 um), so the record wires rose to their pins in the last five gcell
columns. Of the 225 nets whose guides on M3 or M5 crossed y = 47.6 um east of x = 106 um, 127 were
nets of the record band's ports. The rest were the input buffer's read select, its rebuffered select nets and
six slot inputs whose hold buffers stand at y = 56 to 61 um, and their cells filled the hot gcells
themselves. The edges did not appear in the global route of the global placement, only after the
port buffers and the repairs.

``lane_pins.tcl`` now puts a soft placement blockage 3 um wide along the east edge of the core,
from the core's bottom to the top of the record band. The inverters and port buffers are then
placed west of it, and the record wires rise over a wider stretch. The strip ends at the record
band because the configuration pins above it need their cells at the edge.

Each trial was taken from the synthesized netlist of c564374 through the flow's global route, and
the check's global route was run on its global placement and on its ``5_1_grt.odb``.

=============================================  ===========  ============  ===============
Trial                                          Global       Fresh global  Flow's global
                                               placement    route         route
=============================================  ===========  ============  ===============
as at c564374                                  7            2             5
strip 3 um wide, y = 10 um to the band's top   0            6             5
blockage 6 um wide in the gap below the band   1            9             4
strip 3 um wide, core bottom to band's top     1            1             5
strip 2 um wide, y = 10 um to the band's top   3            2             4
strip 3 um wide over the whole east edge       140          575           369
strip 4 um wide, core bottom to band's top     6            19            22
strip 2.5 um wide, core bottom to band's top   0            14            6
strip 3 um wide, core bottom to band's foot    3            15            6
=============================================  ===========  ============  ===============

No edge over capacity stayed at the east pins in any trial with a strip. The edges that remained lay
over bank 1's east end (x = 67 to 71 um) and in front of the vector table (x = 26 to 45 um, y = 45
to 80 um), which are the two areas that were crowded at 67d9438, and their count moved from 1 to 19
with a strip width change of half a micron. The strip over the whole edge pushed the configuration
logic into the middle of the lane. The third row was built.

The lane was rebuilt from the same netlist to GDS in this worktree with that strip.

==========================================  =================  =================
Figure                                      c564374            Edge strip
==========================================  =================  =================
Fresh global route, edges over capacity     2                  1
Flow's global route, edges over capacity    5                  5
Detailed route violations                   0                  0
Wire length after detailed route            346,709 um         353,892 um
Setup, func at SS                           +53.4 ps           +57.9 ps
Hold, func at FF                            +12.8 ps           +12.2 ps
Hold, shift at FF                           +14.0 ps           +12.2 ps
Utilization (project's check)               53.9%              54.2%
SLVT share of cells                         2.0%               0.3%
Hold buffers, share of cell area            0.36%              0.16%
Outline                                     112.32 x 112.32    112.32 x 112.32
==========================================  =================  =================

The check now reports::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    global route: 1 gcell edges over their adjusted capacity
    CHECK FAIL pins and overflow tdu_lane: 1 faults

The edge left is vertical, in front of the vector table (x = 37.05 to 37.62 um, y = 71.82 to 72.39
um, capacity 21, usage 22), and the flow's own five edges lie in the same area (x = 26 to 42 um,
y = 46 to 74 um). None is at the east edge or over bank 1. The check still fails, so the row stays
in the pending file with this figure.

The sign-off command was not run on this build, so sign-off timing, DRC, LVS and equivalence of the
rebuilt lane are not known, and the top was not rebuilt on its views. Setup and hold above are the
flow's final report on the extracted parasitics. The crowding in front of the vector table was not
worked on.

Facing banks and a moved bank
-----------------------------

A clean build of the lane at 6e6cb92, which holds a small fix to the window RTL, left 3 edges over
their adjusted capacity in the check's global route of ``5_1_grt.odb``, and 4 in the flow's own::

    violation type: Horizontal congestion
    	srcs: net:_08466_ net:_08468_ net:_08480_ net:_08546_ net:net707
    	comment: capacity:4 usage:5 congestion:1
    	bbox = (69.5400, 13.1100) - (70.1100, 13.6800) on Layer -

Two edges lie over bank 1 (x = 69.54 to 70.68 um, y = 13.11 to 13.68 um) and one in the open area
above bank 0 (x = 33.06 um, y = 36.48 um, capacity 16, 17 nets with clock leaf nets among them).
The four data nets over bank 1 are bank 0's write data, driven by its write select (``OAI21x1``
cells at x = 75 to 77 um), which placement put east of bank 1 beside bank 1's own select. The
flow's route guides name 145 nets that cross bank 1 on M6. Of these, 93 reach bank 0's pins, and
most of the other 48 join a write select cell in the bank channel (x = 50 to 58 um) to its twin of
bank 1 east of the bank, since both read the same record bits (``u_record.entry_record``,
``u_record.u_stack.pending_value``). Global placement weighs wire length only, and sees no cost in
a wire that crosses a macro on M6, so the window's logic spreads on both sides of bank 1.

Since the cause lay in the arrangement of the macros, three arrangements were tried, in which no
bank's pins face the other bank's back. Each was taken from the synthesized netlist of 6e6cb92
through the flow's global route, without the bank channel blockage, and the check's global route
was run on its global placement and on its ``5_1_grt.odb``.

==============================================  ===========  ===============  ============
Trial                                           Global       Flow's global    Fresh global
                                                placement    route            route
==============================================  ===========  ===============  ============
as at 6e6cb92                                   1            4                3
bank 1 turned (R0) to face bank 0, 16.4 um      62           207              213
bank 1 turned, channel of 40 um                 10           53               58
bank 1 in the west column, above the table      17           343              579
==============================================  ===========  ===============  ============

With the banks facing each other the logic that reads both stayed east of bank 1, and its wires
now crossed the bank to reach the pins in the channel, 40 of the 62 edges at global placement
lying over bank 1. The wider channel moved bank 1 to x = 86 um, and the logic west of bank 0 then
crossed bank 0 as well. With bank 1 in the west column the window logic spread round bank 0, and
its 128 data wires to the distant bank overflowed the whole of bank 0 (x = 30 to 50 um). In each
case the macro that stands between a bank's pins and the logic it shares with the other bank is
crossed. No arrangement was better than the one built, so none was kept, and the lane's
scripts are unchanged.

The crossing is a property of two banks that share their write data and stand in one row, and it
would be removed by a placement that keeps each bank's select in front of its own pins and the
shared record registers north of both banks, which the placer is not given today. A fence for the
window's cells and a lower M6 adjustment over the macros alone were not tried. The check still
fails with 3 edges, and this is the third attempt that missed it, so the row stays in the pending
file with the figure of 6e6cb92. No trial was taken past the global route, so no timing,
utilization or share figure of this section is new.

Clock gates split by location
-----------------------------

The closing build at 626a026 left 35 edges in the check's fresh global route, 30 of them horizontal
edges in the lane's middle (x = 43 to 60 um, y = 63 to 79 um). Of the 568 net crossings that the
check's report lists on those edges, 91 were clock nets, and 54 of them were the first nets of gated
trees (``clknet_0_*``). The window x = 43 to 60 um, y = 60 to 80 um held 114 clock buffers and the
clock gates of the per-context registers. Each of the 96 registers of a context (stack top entry,
stack second entry and last address, 32 contexts) has its own clock gate, and its 48 bits are
placed beside their select logic across most of the lane::

    57.0 71.3 sinks 48 x 8.7..106.9 y 17.0..107.5 u_record.u_stack.g_entry\[0\].u_top_gate.u_icg
    55.8 72.4 sinks 48 x 13.6..98.0 y 31.6..99.9  u_record.g_last\[9\].u_last_gate.u_icg
    45.1 65.1 sinks 48 x 21.6..81.8 y 4.3..106.9  u_record.u_stack.g_entry\[0\].u_second_gate.u_icg

The placer puts each gate at the middle of its registers, so every gated tree started in the lane's
middle and its first net crossed the lane from there. A script in the clock tree stage's first hook
cloned each gate whose registers spanned more than 40 um (half-perimeter), halving its registers at
the median across the longer side until each group was within that span or under 16 registers, and
put each clone at the middle of its group, with the gate's clock, enable and scan enable. It split
102 of the 104 gates that drive no SRAM and added 317 clones. The trial was taken from the placed
database of the closing build through the flow's global route.

==========================================  =================  =================
Figure                                      Closing build      Gates split
==========================================  =================  =================
Clock buffers                               693                774
Clock wire at the tree                      45,229 um          40,899 um
Flow's global route, wire length            457,998 um         477,849 um
Flow's global route, edges over capacity    30                 16
Fresh global route, edges over capacity     35                 32
Clock nets among the crossings              91 of 568          43 of 490
Setup slack at the flow's global route      +41.9 ps           +25.5 ps
==========================================  =================  =================

The clock's share of the crowded edges halved, but the edges moved to the column at x = 60 to 66 um
and to bank 1's east end, and the wire length grew by 4%, since each enable and the scan enable now
reach four gates across the lane. Demand rose on every horizontal layer (M4 from 56.1% to 58.1%,
M6 from 49.6% to 52.6%). Setup at the global route lost 16 ps on the enables to the far clones. The
split was not kept and the scripts are unchanged. This is the fourth attempt that missed the check,
so the row stays in the pending file with the closing build's figure of 35 edges. Horizontal demand
in the middle (M4 at 56% over the whole lane) is the limit that all four attempts met.
