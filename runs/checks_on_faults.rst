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
