Top sign-off on the final partition views
=========================================

The top was built again from synthesis to the final stage on the partitions' signed-off views in
``build/tdu_lane/views`` and ``build/tdu_merge/views``, and then given a whole sign-off run.
The lane's RTL in the working tree was being changed when the build started, so synthesis read a
clean export of the committed ``rtl/`` (``git archive HEAD rtl``) in place of the working files.
The export gave the same netlist as the synthesis of ``top_routed.rst``.
The sign-off run reads the working files, and it was started while they equalled the committed RTL
again.

The final views are the same files, byte for byte, as the ones that the routed top of
``top_routed.rst`` was taken from: the lane at 112.32 x 112.32 um and the merge at 83.7 x 150.93 um.
The outline therefore stays at 328.32 x 250.56 um, and placement, the H-tree, routing and every
timing figure came out as before.
The changes of this run are in the grid and in the supply sources that sign-off is given.

Grid at the die's edge
----------------------

The M8 and M9 straps stopped 9 nm beyond the south and north edges of the die (30 shapes).
Their ``add_pdn_stripe`` calls in ``pdn_top.tcl`` now carry ``-extend_to_boundary``, and no supply
shape lies outside the die in the floorplan or in the final database.

Supply sources
--------------

The sign-off configuration feeds each rail at its package bumps, as points on its own M9 straps.
Each rail's M8 and M9 straps repeat every 21.6 um, with VDD 3.2 um east of or above VSS, so a bump
that sits on a crossing of its own rail's straps lies on a grid of 21.6 um.
The two rails' bumps alternate on that grid as on a chess board, which leaves 26 to 31 um between
the centres of neighbouring VDD and VSS pads, enough for 16 um pads.
Each rail thus has a bump every 43.2 um in both directions, 35 bumps a rail on this die, and each
bump is given as five points along the 16 um of strap under its pad.

The pitch is checked against the drop budget with an estimate of the mesh.
The top is allowed 2.0% of its own, and the sum with either partition (0.62% in the lane, 0.72% in
the merge) must stay within 3%.
With the 89.5 mW of the top and its partitions drawn evenly at 0.7 V (127.9 mA), the M8 and M9 mesh
of one rail acts as a sheet of 5.4 ohm a square (0.4 ohm a square in straps of 1.6 um every
21.6 um).
A bump of radius a (8 um) that feeds a round cell of the same area as its share of the die, of
radius b, then sees a drop of about I R (ln(b/a) - 1/2) / 2 pi at the cell's rim:

==============  ===================  ==================  ===================
bump pitch      current a bump       mesh drop           share of 0.7 V
==============  ===================  ==================  ===================
43.2 um         2.90 mA              1.5 mV              0.22%
64.8 um         6.53 mA              5.7 mV              0.82%
86.4 um         11.60 mA             13.0 mV             1.86%
==============  ===================  ==================  ===================

At 43.2 um the mesh takes a tenth of the top's 2.0%, and the rest of the budget is left for the M7
straps and the partitions' M6 pins below it.

Sign-off run
------------

``signoff run signoff/tdu_top.toml`` ran every check on the final stage in about 50 minutes, most of
them in the deck (2,964 s on 172 of the die's 858 windows).
It ends::

    SIGNOFF FAIL tdu_top (not signed off): 24 passed; failed: structure, routing, ir, levels, record; open: goals; not applicable: frozen, antenna, rebuilt, faults

The failing items are these::

    fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": hburst[0], hburst[1], hburst[2], hprot[0], hprot[1] and 3 more
    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    fail rules/Lef58EolKeepOut/M6: 1 in .../routing/violations.txt: inst:u_merge and net4450 at 122.683 62.592 um
    fail drop/VSS: 2.2521 % (at most 2), 15.8 mV at u_merge (164.538, 123.093)
    fail tdu_lane: build/signoff/tdu_lane/report.json says FAIL
    fail tdu_merge: build/signoff/tdu_merge/report.json says FAIL, but changed since: rtl/tdu_lane.sv, rtl/tdu_lane_decode.sv, rtl/tdu_lane_record.sv, rtl/tdu_return_stack.sv
    error run: runs/signoff.csv has no row for tdu_top: run once with --record, and commit it

The unread inputs are ``hburst``, ``hprot`` and ``htrans[0]``.
The slave ignores burst and protection and tells a transfer by ``htrans[1]`` alone, so these need an
``[[allow]]`` entry with that reason, which the configuration lacks.

The nets with two drivers are the partitions' scan outputs.
The scan stitch moves each ``scan_out`` port from the partition's pin to the end of the top's own
chain, and leaves the partition's pin on a net that keeps the port's name (``scan_out[3]`` on
``u_lane1/scan_out[1]``, with the port itself on ``net663``).
In the database they are separate nets, but in the netlist that sign-off writes from it both have
one name.
The stitch must rename the old nets.

The router marker is the one of ``top_routed.rst``, at the merge's pin ``rec0_data[9]``.
The final merge abstract still puts every one of its 851 M6 signal pins under an M6 obstruction that
begins at the edge (``RECT 0.0 10.752 83.7 10.848`` over ``RECT 0 10.752 0.069 10.784``).
A top wire that reaches such a pin ends inside the obstruction.
The top could only mend this by editing the merge's view, so the obstructions must stop short of
the pins in the merge's own abstract.

The levels check reads the partitions' whole runs, and both say FAIL on their mutants.
The merge's run was also made while the lane RTL in the working tree differed from the committed
RTL that the top was built from.
The goal of 1000 lane beats a kilocycle stays open at 992, as listed.
Setup, hold, clocks, crossings, equivalence, the bench, the gate-level simulation, mutants, the
grid, power, the deck and LVS pass.

Static drop
-----------

The sign-off drop is 1.95% on VDD and 2.25% on VSS, so VSS misses the top's 2.0%.
The worst node of both rails is the merge's own, in its middle, where its 28 mW are drawn::

    Worstcase IR drop: 1.36e-02 V     (VDD, u_merge)
    Worstcase IR drop: 1.58e-02 V     (VSS, u_merge)

The mesh estimate above gives about 1.5 mV of this, so most of the drop must lie below M8, in the
top's M7 straps and in the merge's own M6 straps.
The analysis at the top treats those M6 straps as wires, and the merge's current runs along them to
a node in its middle (2.7 mA on one strap next to that node).
Widening the top's M7 straps over the merge, or adding M7 straps between the present ones there,
is the next step.
The bump pitch is not the cause, and is not changed to pass the check.

``make top-drop`` (``scripts/check_ir_levels.py``) adds, for each rail, the top's worst drop at the
nodes of each partition to that partition's own worst drop:

======  ==========  ==========  ==========  ==========
rail    level       top (mV)    own (mV)    sum
======  ==========  ==========  ==========  ==========
VDD     lanes       12.57       4.15        2.39%
VDD     merge       13.63       3.13        2.39%
VSS     lanes       10.24       4.32        2.08%
VSS     merge       15.77       5.06        2.98%
======  ==========  ==========  ==========  ==========

Every sum stays within 3%, the merge's VSS by 0.02 points.

Before and after
----------------

The earlier column is the routed top of ``top_routed.rst``, on which only a part of the checks
was run.

==============================  ======================  ======================
                                routed views            final views
==============================  ======================  ======================
supply shapes beyond the die    30 (M8 and M9)          0
router markers                  1 (``rec0_data[9]``)    1 (``rec0_data[9]``)
setup slack, sign-off           +115.5 ps               +115.5 ps
hold slack, sign-off (FF)       +4.5 ps                 +4.5 ps
flat setup WNS, SS              +52.1 ps                +52.1 ps
flat hold WNS, FF               +9.3 ps                 +9.3 ps
insertion, SS                   394.7 ps                394.7 ps
skew, SS                        47.9 ps                 47.9 ps
tap spread SS, TT, FF           9.9, 7.3, 5.8 ps        9.9, 7.3, 5.8 ps
hold buffers                    6.4% of cell area       6.4% of cell area
SLVT                            3.2% of cells           3.2% of cells
supply sources                  none given              35 bumps a rail
static drop VDD, VSS            not run                 1.95%, 2.25%
power                           not run                 89.5 mW
==============================  ======================  ======================

The flat figures use the partitions' final netlists and SPEFs.
They are those of the functional mode, and the shift mode has +690.9 ps of setup at SS and +9.3 ps
of hold at FF.
Of the 89.5 mW, 85.4 mW are the partitions' own runs' power.

Not checked
-----------

The second whole run with ``--record``, which would write the top's row into ``runs/signoff.csv``,
was not made, so the record check fails.
The drop at the top includes the merge's and the lanes' M6 straps as wires, and their own runs
count the drop below their pins, so the sums above count a part of it twice.
The deck ran on a fifth of the die's windows, as it draws them.
