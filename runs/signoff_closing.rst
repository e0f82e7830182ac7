Closing sign-off run
====================

One ``make signoff`` was run in a fresh clone of commit 626a026, with an empty build folder, at
the Makefile's four threads.
It built the lane, the merge and the top from synthesis to GDS, ran the three whole sign-off runs
with ``--record``, one at a time, and every own script of the project.
It took 82 min 48 s of wall time (07:29 to 08:52) and ended with::

    20 passed, 1 failed

The step that failed is the lane's own check of its fresh global route (``owncheck-lane``), which
stays in the pending list.

Verdicts
--------

::

    SIGNOFF PASS tdu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partitions' ``levels`` item is not applicable, and the top's passes on the partitions' runs of
the same build.
The top's ``goals`` item holds the frozen outline (81,830.9 um2), and the partitions' hold theirs.
``faults`` is not applicable because every planted fault is listed for a release only, and this
run was not a release run (see below).

Own scripts
-----------

::

    CHECK PASS hold share                                  (lane 0.42%, merge 0.31%, top 8.00%)
    CHECK PASS slvt share                                  (lane 3.2%, merge 1.9%, top 3.3%)
    CHECK PASS utilization                                 (lane 54.4%, merge 52.1%)
    CHECK PASS pins and overflow tdu_merge                 (0 gcell edges over capacity)
    CHECK FAIL pins and overflow tdu_lane: 1 faults        (35 gcell edges over capacity)
    CHECK PASS channels                                    (10.37 and 9.61 um, limit 12 um)
    PASS taps SS: spread 11.5 ps, limit 20.0 ps
    PASS taps TT: spread 9.0 ps, limit 20.0 ps
    PASS taps FF: spread 7.7 ps, limit 20.0 ps
    PASS timing func SS, shift SS, func FF, shift FF
    PASS insertion SS: 423.6 ps, limit 600.0 ps
    PASS skew SS: 68.2 ps, limit 100.0 ps
    PASS insertion FF: 275.3 ps, limit 600.0 ps
    PASS skew FF: 61.0 ps, limit 100.0 ps
    PASS hold share of the design: 3687 cells, 249.9 of 26152.6 um2, 0.96% (limit under 10%)
    PASS drop across levels, limit 3.0% of 0.70 V
    PASS scan-shift-lane: every chain of tdu_lane at 6_final shifted
    PASS scan-shift-merge: every chain of tdu_merge at 6_final shifted
    PASS scan-shift-top: every chain of tdu_top at 6_final shifted
    PASS reset-x-top: no control output unknown in reset or after it, rtl and the 6_final netlists

The figures in parentheses are taken from the same checks' result lines.
The drop across levels::

    rail   instances    top mV   own mV   sum %
    VDD    u_lane*       11.04     4.15    2.17
    VDD    u_merge       11.54     4.21    2.25
    VSS    u_lane*        9.04     4.32    1.91
    VSS    u_merge       10.63     5.07    2.24

Figures
-------

=================================  ====================  ====================  ====================
Figure                             lane                  merge                 top
=================================  ====================  ====================  ====================
setup slack, SS (sign-off)         +51.8 ps              +109.1 ps             +104.0 ps
hold slack (sign-off)              +16.6 ps              +18.3 ps              +22.5 ps
flat setup SS / hold FF, func                                                  +43.4 / +12.1 ps
flat setup SS / hold FF, shift                                                 +828.5 / +18.3 ps
static IR drop, VDD / VSS          0.59% / 0.62%         0.60% / 0.72%         1.65% / 1.52%
mutants caught, all / control      27/30, 19/20          26/30, 16/20          29/30, 18/20
coverage, lines / branches         98.2% / 98.1%         100% / 100%           99.0% / 98.9%
synthesized cells                  24,189                19,372                6,461 of its own
cell area                          5,053.2 um2           4,021.9 um2           1,917.9 um2
power, workload at TT              14.2 mW               28.0 mW               88.7 mW in all
=================================  ====================  ====================  ====================

The scan chains shifted 64 bits each through 6,987 and 6,989 flops (chains 0 and 1), 3,820 or
3,821 (chains 2 to 7) and 98 (chain 8).

Before and after
----------------

Against the fourth sign-off round at commit 67d9438 (``signoff_second.rst``):

=================================  ============================  ============================
Figure                             67d9438                       626a026
=================================  ============================  ============================
verdicts, lane / merge / top       PASS / PASS / FAIL            PASS / PASS / PASS
top LVS                            1 short at two merge pins     pass
top hold buffers                   10.58%                        8.00%
top setup / hold (sign-off)        +103.1 / +16.4 ps             +104.0 / +22.5 ps
flat setup SS / hold FF            +52.9 / +14.2 ps              +43.4 / +12.1 ps
insertion, skew at SS              406.3 ps, 49.7 ps             423.6 ps, 68.2 ps
tap spread SS / TT / FF            8.1 / 6.9 / 6.4 ps            11.5 / 9.0 / 7.7 ps
lane fresh global route            271 edges over capacity       35 edges over capacity
lane / merge / top SLVT            1.5% / 1.9% / 3.8%            3.2% / 1.9% / 3.3%
worst sum of drops                 2.25%                         2.25%
bench pending rows                 four                          none
=================================  ============================  ============================

Flat setup fell by 9.5 ps, inside the lane, whose own sign-off slack is 51.8 ps; skew and insertion
rose with the early clock of the trace input group and the scan order by clock gate
(``top_hold_buffers.rst``), and stay inside their limits.

Earlier clean runs
------------------

Two earlier clean runs were stopped.
The first, at commit ea5920f, gave SIGNOFF PASS at the lane and SIGNOFF FAIL at the merge, whose
mutant check caught 25 of 30 (limit 85%).
Its top lost the clock of 21 registers (``u_capture_out.out_valid``, ``skid_valid`` and
``u_cfg_master.rdata_q`` bits), and sign-off's equivalence, constraint and gate-level checks failed
on it.
The H-tree script named the second half of a split register group ``<group>_2``, and a group split
twice overwrote that half.
The script now numbers each half anew and stops on any clock pin left on no net, which it was seen
to do with the old naming (21 pins).
The merge's lost mutant is the grant loop's first adder, which only costs slots; the returns run
now ends with two lanes filling every output beat, and its throughput check catches it
(``rtl_freeze.rst``).
The second clean run, with the H-tree fix alone, was stopped when the bench change was ready.

What failed or was not run
--------------------------

The lane's fresh global route leaves 35 gcell edges one track over their adjusted capacity, with a
clean detailed route; four attempts are recorded in ``lane_global_route.rst`` and the item stays
pending.
After the run, ``signoff run signoff/NAME.toml --release`` was made on the same build and checkout
at each level, one at a time, and gave SIGNOFF PASS with every planted fault caught.
This build is release 1.0 (``release_1_0.rst``).
``make handoff`` was run on this build afterwards, in 34 s, and wrote the GDS, abstract, Liberty at
SS, TT and FF, netlist, parasitics and the SDC of each mode for all three levels (33 files); the
top's GDS held both partitions' layouts (``PASS tdu_lane: 527350 instances``, ``PASS tdu_merge:
388140 instances``).
