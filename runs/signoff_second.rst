Sign-off after the RTL freeze
=============================

Every level was rebuilt on the frozen RTL (commit 3f6111d), the rebudgeted ports
(``port_budgets.rst``) and the final bench, and signed off whole with ``--record``, one run at a
time: the lane, then the merge, then the top.
Four rounds were needed.
The first (commit c3aaeef, partitions built at 58a0024) signed off both partitions and failed at
the top on slew.
The second sized the partitions' outputs for 15 fF (commit 4a12ba5), which mended the top and broke
the lane's equivalence.
The third (commit 6005b8f) traced that fault to the scan reorder.
The fourth (commit 67d9438, with the reorder corrected) is the state of the repository.

First round
-----------

Both partitions give SIGNOFF PASS::

    SIGNOFF PASS tdu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tdu_merge: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The lane's first whole run on the new RTL failed on its mutants, with 24 of 30 caught, because the
throughput change redrew them.
The bench then got the cases of ``lane_throughput.rst`` and its commit a7b7a17: a checkpoint above
index 3 restored by a cancel, a false sync at byte 6, 34 speculative timestamps cancelled in one
lane, and a workload that fails below 1000.

=============================  ========================  ========================
Figure                         lane                      merge
=============================  ========================  ========================
verdict                        PASS                      PASS
setup slack, SS                +62.4 ps                  +131.5 ps
hold slack, FF                 +16.9 ps                  +17.9 ps
utilization                    54.5%                     52.1%
synthesized cells              24,102                    19,372
port register skew, SS         11.3 ps (limit 58.8)      11.5 ps (limit 58.8)
clock slew at registers, TT    34.6 ps (limit 60)        31.4 ps (limit 60)
power, workload at TT          14.2 mW                   27.9 mW
static IR drop, worst rail     0.62% (limit 1%)          0.72% (limit 1%)
coverage, lines and branches   99.2% and 99.1%           100% and 100%
mutants caught, all            27 of 30 (90%)            26 of 30 (87%)
mutants caught, control        19 of 20 (95%)            16 of 20 (80%)
=============================  ========================  ========================

From the reports::

    setup/func/SS 0.062369 ns (at least 0), scan_in[0] to u_front.u_align.st_pos[1]$_SDFFE_PP0P_/SI
    hold/func/FF 0.016926 ns (at least 0), u_window.read_pointer[2]$_SDFFE_PP0P_/QN to u_window.g_bank[1].u_bank.u_macro/raddr_in[1]
    setup/func/SS 0.13146 ns (at least 0), u_order.stamp_clear_q[1]$_SDFF_PP0_/QN to g_lane[2].u_fifo.bound_time[44]$_SDFFE_PP0P_/D
    hold/func/FF 0.01791 ns (at least 0), g_lane[3].u_fifo.g_stamp[9].entry_time[42]$_DFF_P_/QN to g_lane[3].u_fifo.write_pointer[5]$_SDFFE_PP0P_/SI

The lane's closest setup path is now its scan input into the first flop of a chain, against the
rebudgeted 910 ps outside.
The lane survivors left are an inverted clock of one stack register's gate, a vector-table start
that only lengthens a configuration stall, and a stack-register flag whose loss only adds refill
reads that no stream of the bench provokes.

The lane's own global-route check still fails: a fresh global route of its repaired placement leaves
332 gcell edges over their adjusted capacity in the middle of the lane, where the new stack and
window logic meets the decode stage, although the detailed route is clean.
It stands in the pending list.

The top built on these partitions failed on slew, with every other check but the deck passing::

    FAIL  electrical   7 of 13 items passed, 107 s
            fail slew/func/SS: 32 pins over; worst load_slew10530/A 0.8383 ns (at most 0.32), load_slew10503/A 0.7634 ns (at most 0.32)

The 32 pins are the inputs of slew buffers at the south end of the west channel, each on a wire of
about 270 um between points 75 um apart.
The lanes' record outputs were BUFx2 cells, sized for the 5 fF output load of the partition
constraints, so the top's repair added 6,564 slew buffers (4,309 on the earlier top), 990 of them
at the south end of the west channel (342 before), and the detailed router detoured round the crowd
there.
A scripted repair of the routed top (extracted parasitics, one round of repair_design, incremental
routing) could not route that crowd again and stopped with 749 violations, and was dropped.
The deck of that run ended in an error, because its processes were stopped by a command meant for
another run.

Second and third rounds
-----------------------

Every partition output is now sized for 15 fF, the load of a top wire of about 60 um across a
channel, and the top keeps a hold margin of 20 ps.
On such partitions the top needs 4,401 slew buffers, and sign-off's electrical and slack checks pass
at the top.

The lane built this way fails sign-off's equivalence and RTL checks::

    fail registers: 32 of 7145 registers' next states differ from the synthesised netlist: u_record.u_stack.g_entry[0].top_stored[2], ...
    fail registers: 32 of 7145 registers' next states differ from the RTL: ...

The 32 registers are bit 2 of the top-of-stack register of every context.
The lane's netlist after detailed placement is proved equal to its RTL (``make equiv-lane
EQUIV_STAGE=3_place``), so the difference arises in the clock-tree and routing stages, and the bench
passes on the routed netlist.
A lane built again with pin swaps and logic-cone rebuilding off in the repair (commit 6005b8f), and a
trial with the last repair steps off as well, show the same 32 registers.

Sign-off's equivalence check on the DEF of each stage placed the fault in the clock-tree stage:
the detailed placement passes, the tree fails, the tree without its repair still fails, and the
tree without the scan reorder passes.
``scan_reorder.tcl`` stitches the chains again by clock leaf and moves the way in to ``scan_out``
from the old chain end to the new one.
It moved the first repeater on that way, and in this lane the repair had made that repeater also
drive the stack's logic from the old chain end, ``u_record.u_stack.g_entry[17].second_stored[2]``,
which feeds bit 2 of the next top of stack of every context.
The script now moves only the repeater that drives the port, and the tree stage with repair and
reorder then passes the check.
The lane of this run predates that correction.
The merge, built the same way, passes whole.

=============================  ========================  ========================
Figure                         lane (6005b8f)            merge (4a12ba5)
=============================  ========================  ========================
verdict                        FAIL, equiv and rtl       PASS
setup slack, SS                +58.2 ps                  +68.0 ps
hold slack, FF                 +17.8 ps                  +17.7 ps
utilization                    53.9%                     52.1%
synthesized cells              24,171                    19,372
static IR drop, worst rail     0.62% (limit 1%)          0.72% (limit 1%)
mutants caught, all            27 of 30 (90%)            26 of 30 (87%)
=============================  ========================  ========================

Top
---

The top built on the lane of 6005b8f and the merge of 4a12ba5 passes every check but two::

    FAIL  drc          3 of 4 items passed, 2996 s
            fail rule/M6.S.2: 2 of 'Min. horizontal spacing between M6 : 40nm' at (122.73, 62.67) in tdu_top, (122.76, 62.67) in tdu_top; stock blocks have none
    FAIL  levels       1 of 2 items passed, 0 s
            fail tdu_lane: build/signoff/tdu_lane/report.json says FAIL
    SIGNOFF FAIL tdu_top (not signed off): 27 passed; failed: drc, levels; not applicable: frozen, antenna, rebuilt, faults, record

The two markers lie at the merge's west edge where the top's wire reaches the pin ``rec0_data[9]``,
the place of the earlier end-of-line marker (``top_fixes.rst``).
The merge abstract now leaves the pin's strip open 0.06 um past the pin's end, and the top's wire
runs into that opening close enough to the merge's own M6 metal beside the pin to break the
spacing rule in the merged layout.
The opening must follow the merge's real metal, not a fixed reach.
The levels item follows from the lane's verdict.

=============================  ========================
Figure                         top
=============================  ========================
setup slack, SS (sign-off)     +73.7 ps
hold slack, FF (sign-off)      +10.3 ps
flat setup SS / hold FF        +55.0 / +11.8 ps
insertion, skew at SS          397.3 ps, 43.1 ps
tap spread SS / TT / FF        11.0 / 10.2 / 9.6 ps
static IR drop                 1.65% VDD, 1.51% VSS (limit 2%)
sum with a partition's drop    2.25% at the merge (limit 3%)
hold buffers, SLVT             9.10%, 4.6%
mutants caught                 29 of 30, 17 of 20
power, workload at TT          89.5 mW
=============================  ========================

The scan shift through every chain and the four-state reset run pass on the routed netlists of
every level, and the channels are 10.37 and 9.61 um wide.

Fourth round
------------

Both partitions were rebuilt with the corrected scan reorder (commit 67d9438), and the top on their
views, and each level was signed off whole again::

    SIGNOFF PASS tdu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tdu_merge: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL tdu_top (not signed off): 27 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ========================  ========================  ========================
Figure                         lane                      merge                     top
=============================  ========================  ========================  ========================
setup slack, SS (sign-off)     +49.5 ps                  +109.1 ps                 +103.1 ps
hold slack, FF (sign-off)      +17.6 ps                  +18.3 ps                  +16.4 ps
flat setup SS / hold FF                                                            +52.9 / +14.2 ps
insertion, skew at SS                                                              406.3 ps, 49.7 ps
tap spread SS / TT / FF                                                            8.1 / 6.9 / 6.4 ps
utilization                    54.3%                     52.1%                     channels 10.37, 9.61 um
hold buffers                   0.17%                     0.31%                     10.58%
SLVT cells                     1.5%                      1.9%                      3.8%
static IR drop, worst rail     0.62%                     0.72%                     1.65%
mutants caught, all            27 of 30 (90%)            26 of 30 (87%)            29 of 30 (97%)
=============================  ========================  ========================  ========================

The top fails on two items::

    FAIL  drc          3 of 4 items passed, 2913 s
            fail pending/rule/M6.S.2: nothing fails under the pending row tdu_top:drc:rule/M6.S.2: remove the row
    FAIL  lvs          6 of 7 items passed, 1793 s
            fail shorts: 1 shorts: net6450 to net6463

The deck found no marker in its windows this time, and the row kept for the third round's two
markers had to go; it is taken off the pending list.
The short joins the top's wires to the merge pins ``rec0_data[67]`` and ``rec0_data[81]`` at the
merge's west edge.
The merge abstract opens each M6 strip that holds a signal pin over the strip's whole height and
0.06 um past the pin, and such a strip can also hold the merge's own wire from a neighbouring pin,
which the top's router then cannot see.
Notches as high as the pins left three end-of-line markers in the top's detailed route in a trial,
notches 0.025 um higher shut the access points of 266 pins, and the whole obstruction of the first
runs left one marker.
The opening has to follow the merge's real metal; this was not done in this session.
LVS of the third round passed on the same abstract, so the short came with this round's routes.
The top's hold buffers take 10.58% of its cell area, over the limit of 10%.
Most stand at the trace inputs and the capture outputs in the middle regions, and with the
partitions' rebudgeted minimums the top also holds their outside minimum delays.
A hold margin of 15 ps in place of 20 at the top gave 10.34%, so the margin is not the cause; the
share stays open in the pending list.
The lane's fresh global route still leaves 271 gcell edges over their adjusted capacity, with a clean
detailed route.
The scan shift through every chain and the four-state reset run pass on the routed netlists.

The top alone drops 1.65% on VDD and 1.52% on VSS.
The script of ``make top-drop``, run afterwards on the sign-off folders of this round, adds the top's
drop at each partition's nodes to that partition's own::

    rail   instances    top mV   own mV   sum %
    VDD    u_lane*       11.20     4.15    2.19
    VDD    u_merge       11.53     4.21    2.25
    VSS    u_lane*        9.18     4.32    1.93
    VSS    u_merge       10.61     5.07    2.24
    PASS drop across levels, limit 3.0% of 0.70 V
