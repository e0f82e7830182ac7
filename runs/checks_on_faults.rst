Placement checks on damaged inputs
==================================

The continuous-integration target runs the lane through global placement and then two checks of the
project's own: the constraints of each mode against the placed database, and the floorplan, scan and
supply targets.
Each check was run once on a damaged copy of its input, made from the lane's global placement, and
failed as it must; on the undamaged inputs both pass.

===========================================  ==============================================================
Damage                                       Check output
===========================================  ==============================================================
port ``rec_credit`` misspelt in the SDC      ``FAULT func: [WARNING STA-0366] port 'rec_credt' not found.``
                                             ``FAULT func: Warning: There is 1 input port missing set_input_delay.``
output delay of ``rec_hold`` removed         ``FAULT func: Warning: There is 1 unconstrained endpoint.``
return stack moved 5 um onto the vectors     ``FAULT: macros u_record.u_stack.u_sram.u_macro and u_vector_table.u_sram.u_macro overlap``
vector table turned to R0 at the west edge   ``FAULT: macro u_vector_table.u_sram.u_macro faces its pins to the left edge of the core, 0.0 um away``
``VDD`` of one flop disconnected             ``FAULT: rst$_DFF_P_/VDD is not on a POWER net``
M4 to M5 vias over the vector table removed  ``FAULT: grid of VDD: PSM-0069``
``SI`` of one flop disconnected              ``FAULT: chain 1 ends at '', not scan_out[1]``
``rec_data[5]`` moved to the west edge       ``FAULT: port rec_data[5] on the left edge, not right``
===========================================  ==============================================================

Each failing run ended with ``CHECK FAIL`` and exit code 2 from make.
The SDC cases were read in the functional mode; the shift mode reads the same file.
Routing layers, the free third of the M6 tracks, the column gap of the merge and the utilization bound
were seen to fail only in the real runs: the merge at its planned width failed on utilization (65.2%
over 52%), and no damaged input was made for the other three.

Checks on the routed partitions
-------------------------------

Four more checks of the project's own run on each routed partition (``make owncheck-lane``,
``make owncheck-merge``): the hold buffers' share of the standard cell area, the SLVT share of the
cells, the routed utilization beside the sign-off figure, and the ports' edges with a fresh global
route of the repaired placement. Each was run on a damaged copy of the routed merge, or on an earlier
layout, and failed as it must.

===========================================  ==============================================================
Damaged input                                Check output
===========================================  ==============================================================
6,000 more hold buffers in the merge         ``hold buffers: 7397 cells, 561.2 of 4578.2 um2 of standard cells, 12.26%``
every RVT cell of the merge made SLVT        ``flavours of 24183 cells: LVT 1565, RVT 0, SLVT 22618, 93.5% (limit 25%)``
the lane in its trial outline, 115.776 um    ``CHECK FAIL utilization: 51.7% is more than 1 point from 54%``
``rec2_data[5]`` moved to the merge's west   ``FAULT: port rec2_data[5] on the left edge, not right``
===========================================  ==============================================================

The overflow half of the last check failed on the real lane, whose fresh global route had two gcell
edges one track over their adjusted capacity (332 on the lane of the throughput change). That miss stands in the sign-off pending file.

Plain channels of the top
-------------------------

``make owncheck-top`` runs the hold-buffer and SLVT shares on the routed top and measures every
plain channel between two partitions that face each other in x (``scripts/check_channels.tcl``).
With ``u_merge`` moved 3 um east in a copy of the routed top it failed::

    channel u_lane0 to u_merge: 13.37 um
    channel u_merge to u_lane2: 6.61 um
    widest plain channel 13.37 um (limit 12 um)
    CHECK FAIL channels

On the routed lane, which holds no partition, it failed with ``CHECK FAIL channels: 0 hardened
partitions placed, so there is no channel``.

Faults replayed by sign-off
---------------------------

Each damage above that an own check caught is now a ``[[fault]]`` of the level's sign-off
configuration, planted only at a release, so that ``signoff run --release`` shows again that the
check can fail.
The fault's build damages signoff's throw-away copy of the project: ``sed`` on the copy's
constraints, or ``make plant-fault``, which runs ``tests/faults/damage.tcl`` on a built database
in place.
Its command then runs the check on the databases as they stand (``make recheck-lane``, or ``make
owncheck-one-LEVEL OWN_CHECK=NAME``), with nothing rebuilt, and passes on a clean copy.

=============  ===========================  ===============================================  ==================================
level          fault                        damage                                           check output looked for
=============  ===========================  ===============================================  ==================================
lane           port_misspelt_in_sdc         ``rec_credit`` misspelt in the SDC               ``port 'rec_credt' not found``
lane           output_delay_removed         ``rec_hold`` taken off its output delays         ``1 output port missing``
                                                                                             ``set_output_delay``
lane           stack_on_vector_table        return stack moved 5 um onto the vector table    ``... overlap``
lane           vector_table_turned          vector table turned to R0                        ``faces its pins to the left``
                                                                                             ``edge of the core``
lane           flop_supply_open             ``VDD`` of one flop disconnected                 ``/VDD is not on a POWER net``
lane           scan_input_open              ``SI`` of one flop disconnected                  ``ends at '', not scan_out``
lane           record_pin_on_west_edge      ``rec_data[5]`` moved to the west edge           ``port rec_data[5] on the left``
                                                                                             ``edge, not right``
lane           cells_added_to_routed_lane   600 ``BUFx24`` cells added to the routed lane    ``CHECK FAIL utilization``
merge          hold_buffers_added           9,000 hold buffers added                         ``CHECK FAIL hold share``
merge          every_rvt_cell_slvt          every RVT cell made SLVT                         ``CHECK FAIL slvt share``
merge          record_pin_on_west_edge      ``rec2_data[5]`` moved to the west edge          ``port rec2_data[5] on the``
                                                                                             ``left edge, not right``
top            merge_moved_east             ``u_merge`` moved 3 um east                      ``CHECK FAIL channels``
=============  ===========================  ===============================================  ==================================

All twelve were run through ``signoff run --only faults`` from trial configurations in the build
folder, which include the level's configuration and repeat its faults without the release flag,
on copies of the lane, merge and top databases of the fourth sign-off round (commit 67d9438).
Every one was caught, and each command passed on the clean copy::

    PASS  faults       8 of 8 items passed, 38 s
    PASS  faults       3 of 3 items passed, 7 s
    PASS  faults       1 of 1 items passed, 5 s

The levels' own configurations were later run with ``--release`` on the closing build of release
1.0, where all twelve were caught again (``release_1_0.rst``).
The build folder of that trial was under the 3 GB above which signoff copies only the files that a
run or a fault's ``needs`` names, so those lists were not put to the test.
No fault was planted for the M4 to M5 vias of the first table, whose ``PSM-0069`` the stack fault
also brings about, nor for the tap report, flat timing, the drop across levels, the scan shift or
the four-state reset run.

The hold share over the whole design (``scripts/check_hold_total.py``, ``make hold-total``) sums
each level's own hold share result once a copy.
On the results of the fourth sign-off round it reads 1.00% and passes.
Given a level log that claims 100 um2 of hold buffers in 100 um2 of cells, it reads 100.00% and
fails, and a log that is missing stops it with an error and exit 1::

    FAIL hold share of the design: 5 cells, 100.0 of 100.0 um2, 100.00% (limit under 10%)

The top's scripts and the shift run
-----------------------------------

Five own scripts had not been seen to fail: the tap report (``make top-taps``), flat timing with
its insertion and skew (``make top-flat``), the drop summed across the levels (``make top-drop``),
the scan shift through every chain (``make scan-shift-LEVEL``) and the four-state reset run
(``make reset-x-top``).
Each was run on copies of a complete ``make signoff`` build of commit eed77fb, first undamaged and
then with one input damaged in a scratch copy of the repository.
Targets that rerun a check on the files as they stand, with nothing rebuilt, were added where a
check had none: ``make recheck-taps``, ``make recheck-scan-LEVEL`` and ``make recheck-reset-x``.
``top-flat`` and ``top-drop`` already rebuild nothing.
The tap report and flat timing now also print their verdict lines, which they had written only
into their reports.

On the undamaged copies every check passed with the figures of the build::

    PASS taps SS: spread 11.5 ps, limit 20.0 ps
    PASS insertion SS: 423.6 ps, limit 600.0 ps
    PASS skew SS: 68.2 ps, limit 100.0 ps
    PASS drop across levels, limit 3.0% of 0.70 V
    PASS scan-shift-lane: every chain of tdu_lane at 6_final shifted
    PASS scan-shift-top: every chain of tdu_top at 6_final shifted
    PASS reset-x-top: no control output unknown in reset or after it, rtl and the 6_final netlists

The tap report took 10 s for its three corners, flat timing 61 s for its four sessions in at most
1.1 GB, the shift runs 4 to 5 s and the reset run 2.4 s for the RTL and the netlists.

================================================  =============================================================================================================
Damage                                            Check output
================================================  =============================================================================================================
level-2 buffer of lane 0 made ``BUFx2``           ``FAIL taps SS: spread 47.6 ps, limit 20.0 ps``
(routed top)                                      (TT 31.6 ps, FF 22.1 ps, lane 0 at 190.9 ps against 154.4 ps)
``u_lane3/core_clk`` moved from its branch        ``PASS taps SS: spread 8.2 ps, limit 20.0 ps``
onto ``htree_east`` (routed top), before the fix
the same, after the fix                           ``FAIL taps SS: spread 8.2 ps, limit 20.0 ps, on no tap: u_lane3/core_clk``
lane 0's clock behind six ``HB4xp67``             ``FAIL insertion SS: 1033.5 ps, limit 600.0 ps``
(top netlist)                                     ``FAIL skew SS: 678.1 ps, limit 100.0 ps``
lane 0's clock behind three ``HB4xp67``           ``FAIL insertion SS: 774.3 ps, limit 600.0 ps``
(top netlist)                                     ``FAIL skew SS: 418.9 ps, limit 100.0 ps``
lane 0's clock pin on the ``core_clk`` port       ``PASS insertion SS: 433.8 ps, limit 600.0 ps``
(top netlist)                                     ``FAIL skew SS: 204.0 ps, limit 100.0 ps``
lane 0's clock pin left open (top netlist),       ``PASS timing func SS``, with the slack, insertion and skew of the undamaged build
before the fix
the same, after the fix                           ``FAIL timing func SS: 7143 register clock pins reached by no clock, such as u_lane0/reset_held$_DFF_P_/CLK``
lane's worst VDD drop in its log raised from      ``VDD    u_lane*       11.04    12.00    3.29``
4.15 to 12.0 mV, past its share of 1%             ``FAIL drop across levels, limit 3.0% of 0.70 V``
first scan input of the lane netlist left open    ``ERROR: tests/scan_shift_tb.sv:54: tdu_lane chain 0: 64 of 64 bits wrong through 3569 flops``
                                                  ``FAIL scan-shift-lane: exit 1, see build/tdu_lane/scan/6_final/shift.log``
reset of ``hreadyout_q`` removed in the RTL       ``rtl: ERROR: tests/reset_x_tb.sv:107: hreadyout unknown after reset, first at 97.608 ns as x``
                                                  ``FAIL reset-x-top: failed on rtl, see build/tdu_top/reset_x``
reset term of ``hreadyout_q`` tied off in the     ``6_final: ERROR: tests/reset_x_tb.sv:107: hreadyout unknown after reset, first at 97.608 ns as x``
top netlist (``AO221x1`` input C)                 ``FAIL reset-x-top: failed on 6_final, see build/tdu_top/reset_x``
D input of ``hreadyout_q`` left open in the       the same two lines
top netlist
================================================  =============================================================================================================

Every failing run exited with code 2 from make.
The flat runs with a late or early lane clock also failed setup or hold in every mode and corner,
and the one with three delay cells passed insertion at FF (408.2 ps).

Two checks could not be made to fail and were fixed.
The tap report takes its taps from the loads of the ``htree_branch_*`` nets, so a partition
clock pin moved off its branch simply dropped out of it, and the spread even shrank.
Moving lane 0 instead stopped the script with ``key "lane0" not known in dictionary``, only
because its tree delay line looks up that tap.
The report now fails while the clock pin of any lane or the merge is on no tap, and leaves out
the tree delay line of a partition whose tap is missing.
Flat timing judged only the registers that a clock reaches, so with lane 0's clock pin open its
7,143 register clock pins left every slack and the insertion and skew unchanged.
Such pins now fail the mode's timing verdict, and none is found on the undamaged build in either
mode.
The specification states the tap report's new rule.

Faults added
~~~~~~~~~~~~

=======  ==============================  ===============================================  ==========================================
level    fault                           damage                                           check output looked for
=======  ==============================  ===============================================  ==========================================
top      lane_branch_slowed              lane 0's level-2 buffer made ``BUFx2``           ``FAIL taps SS``
top      lane_clock_off_tree             ``u_lane3/core_clk`` moved onto ``htree_east``   ``on no tap: u_lane3/core_clk``
top      lane_clock_late                 lane 0's clock behind three ``HB4xp67``          ``FAIL insertion SS``
top      lane_clock_on_root              lane 0's clock pin on the ``core_clk`` port      ``FAIL skew SS``
top      lane_clock_open                 lane 0's clock pin left open                     ``register clock pins reached by no clock``
top      lane_drop_raised                lane's worst VDD drop raised to 12.0 mV          ``FAIL drop across levels``
top      ready_reset_removed_in_rtl      reset of ``hreadyout_q`` removed in the RTL      ``FAIL reset-x-top: failed on rtl``
top      ready_input_open_in_netlist     D of ``hreadyout_q`` open in the top netlist     ``FAIL reset-x-top: failed on 6_final``
lane     scan_chain_cut_in_netlist       first scan input of the lane netlist open        ``of 64 bits wrong through``
=======  ==============================  ===============================================  ==========================================

All nine are planted only at a release.
The tap faults use ``make plant-fault`` on the copy's routed top, the others ``sed`` on a copy of a
netlist, a drop log or the RTL, and each command reruns the check with nothing rebuilt.
The netlist damage of the reset run opens the register's D input rather than tying off its reset
term, because the name of that net changes with every synthesis.

``signoff run --release`` refuses ``--only`` (``a release runs every check``), so the faults were
run through ``signoff run --only faults`` from trial configurations in the build folder, which
include the level's configuration and repeat the new faults without the release flag.
In the first trial of the top's eight, the six other than the tap faults were caught in 121 s,
with the three flat faults side by side at four threads each.
The two tap faults failed on the clean copy, because the merge's Liberty views (2.5 MB) were not
copied into a project over 3 GB, and their ``needs`` now lists the six partition views.
The scan fault first looked for ``FAIL scan-shift-lane``, which make echoes with the recipe on a
clean copy too, so it now looks for the bench's own line.
Run again, the lane's fault and the two tap faults, beside the top's earlier channel fault, were
caught, and each command passed on the clean copy::

    PASS  faults       1 of 1 items passed, 8 s
    PASS  faults       3 of 3 items passed, 37 s

The levels' own configurations were not run with ``--release``, which is a whole sign-off.

Faults rehearsed on a whole build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the release runs, the faults of each level were run again in the same way, on the build of
the third clean ``make signoff`` toward release 1.1 (commit 49dcef4, ``closing_1_1.rst``).
The drop fault then failed on the clean copy::

    ERROR faults       8 of 9 items passed, 179 s
            error lane_drop_raised: the command fails without the fault: make: *** [flow/tdu_top/top.mk:104: top-drop] Error 1

``make top-drop`` read the levels' drop results from the sign-off folders
(``build/signoff/LEVEL/ir``), and the copy of the project in which a fault is planted holds those
folders without their files: ``VDD.log`` was not found, although its ``needs`` named it.
In the earlier trials the drop fault was caught on copied results, and why that copy held them
and this one did not was not found out.
Each level's sign-off step in ``make signoff`` (``signoff-lane``, ``signoff-merge``,
``signoff-top``) now copies the four drop results of its run (``VDD.log``, ``VSS.log`` and both
voltage maps) into ``build/drop/LEVEL/ir`` after the run, and fails if one is missing.
``make top-drop`` and the fault read them there (commit 842e706), and ``make keep-drop-LEVEL``
copies them from a build whose sign-off folders are already written.
On the same build, with that change applied, the drop across the levels gave the figures of the
run (worst sum 2.25%, on VDD of the merge), and the faults of all three levels were caught, each
command passing on the clean copy::

    PASS  faults       9 of 9 items passed, 189 s      (tdu_top)
    PASS  faults       9 of 9 items passed, 138 s      (tdu_lane)
    PASS  faults       3 of 3 items passed, 118 s      (tdu_merge)

These used trial configurations, outside the repository, that include the level's faults without
the release flag, as above.
Only the lane's shift run has a fault. A swap of two flops within one chain keeps its length and
polarity, which no shift test can see, and it was not tried.
