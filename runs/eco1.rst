ECO 1: trace-stall interrupt
============================

ECO 1 adds the STALL_LIMIT register and bit 10 of IRQ_STATUS and IRQ_ENABLE to the top's register
block (specification, ECO 1), and is applied to the routed top of release 1.1. The RTL,
constraints and flow of release 1.1 are not edited. ``eco/rtl.patch`` and ``eco/test.patch`` are
applied to a copy of the sources in ``build/eco1/src``, and ``make eco1`` takes the release's
routed top (``build/tdu_top/6_final.odb``) to a new routed database, netlist, SPEF and GDS in
``build/tdu_top_eco1``. ``signoff/tdu_top_eco1.toml`` signs it off with the top's limits.

Plan
----

The plan was written before the patch and reviewed against the requirements and the
specification. Its nine faults, with their fixes, are rows E1 to E9 of the design review (ECO 1
review). The goals of the sign-off configuration were set in the plan before the first ECO run:
at most 600 cells added and 300 removed, no cell moved, and at most 800 nets rerouted.

Method
------

The gate-level change comes from the patched RTL synthesized with the release's synthesis script
and settings (``build/eco1/1_2_yosys.v``), compared with the release's synthesis
(``build/tdu_top/1_2_yosys.v``) by ``eco/cone_diff.py``. For every register input, partition input
and output port the two fan-in cones are compared, first by structure, with buffers, inverter pairs,
drive strengths and the order of swappable inputs left out, then by their truth table over the
registers and ports that they read (up to 20 of them), and above that by a SAT proof of the open
synthesis tool. The cones that differ are rebuilt in the routed database: each part that the
release already computes is taken from the gate of the routed netlist that drives it, and only the
rest is copied as new gates (``eco1_gate_N``). New registers get the names that synthesis gives
them. A cone comparison that changes a scan pin stops the run.

``eco/eco1.tcl`` then applies the change in the layout tool:

1. the new registers as ``SDFHx1`` scan flip-flops and the new gates, and the moved register
   inputs;
2. the gates of the release left without a load, removed until none is left;
3. each new cell at the mean place of the cells on its nets, the fillers in a box 3 um round those
   places removed, and the new cells legalized with every release cell locked;
4. each new flip-flop clocked from the nearest leaf that already clocks the register block, at
   most four new loads a leaf;
5. the new flip-flops stitched, nearest first, into the chain link of the register block nearest
   to them, in a chain that does not pass through the merge;
6. repair of slew, capacitance, setup and hold with every release cell and untouched net marked
   do-not-touch, and legalization again;
7. an incremental global route with the wires of every net whose pins changed removed, a detailed
   route, and the rows filled again.

The flow's final stage (``6_report``) and GDS merge then finish the database with the
partitions' release views.

Tests
-----

The test patch adds the reference model's prediction of bit 10, edge by edge (model class
``StallInterrupt``, with 12 unit tests), a generated case (``registers/stall``) and a bench
section in the registers run, written from the interface description. With the capture output
held closed, lane 0 fills and ``trc_ready`` stays low, and ``trc_valid`` then makes stall runs of
exact length at the pins. The section checks:

- runs of exactly STALL_LIMIT edges set bit 10 and raise ``irq`` when enabled, and runs one edge
  shorter do not, for limits 1, 3, 37 and 0xFFFF (runs of 65,534 and 65,535 edges);
- a limit of 0 never sets it (600 edges, and a fill run of over 1,000);
- a second run after a clear sets it again, and a clear within the run that set it does not;
- STALL_LIMIT writes during a run (below the run's length, lowered to 300 at edge 100, 0 then 700),
  a COUNT_CLEAR (the bit still at E302) and a CTRL write that turns lane 3 off and on (E252);
- ``hresetn`` alone early in a run and across the set edge, and a core reset alone with bit 10
  set and early in a run, each with STALL_LIMIT and IRQ_STATUS read in the first cycle after the
  reset ends;
- the ID, STALL_LIMIT's width (0xFFFFFFFF reads 0x0000FFFF) and the drain of all 2,016 records.

Where bit 10 can be seen, ``irq`` must stay low until the second ``hclk`` edge after the predicted
set edge and be high by the fourth, and IRQ_STATUS reads that end before it read 0 and those that
start after it read 1. The release's check of ERROR at 0x0028 (an unmapped address) moves to
0x002C in the patch, beside the write to 0x002C that was already there, and every run reads
STALL_LIMIT's reset value at its start.

The bench of the patched copy passes all twelve runs (the registers run takes 18.2 s of simulation,
220,417 cycles). Applied to the release's RTL without the RTL patch, it fails every run. Eleven hand
mutations of the new logic were simulated one at a time; ten were caught, among them the compare a
cycle late or early, ``run_fired`` never cleared or never set, a counter that wraps instead of
holding, STALL_LIMIT without its reset, and 0x002C mapped. The one not caught sets bit 10 one core
edge early (the hit written straight into IRQ_STATUS). The interface description gives ``irq``
only as following the pending level through a two-stage synchronizer, and the AHB-Lite reads are
too coarse to place the set edge within a core cycle, so that mistake stays within what the bench
allows. This is a weakness of the bench, listed here. The run length at which the bit is set is
checked exactly.

With the patch, ``signoff run signoff/tdu_top_eco1.toml --only design,bench,coverage,mutants``
gave coverage of 99.0% of lines and 98.9% of branches (no uncovered point in the new logic), and
mutants 30 of 30 and 19 of 20 in control logic; the survivor is the release's top 96. No drawn
mutant fell in the new logic, so the hand mutations above stand in for that.

Runs
----

The script was first tried on an older build of the top in the working build folder, whose lane
carried the upright M3 straps of the fifth global-route attempt (``lane_global_route.rst``). There
the comparison first found 1,328 changed cones, because it compared cell names and input order,
and the buffer trees of high-fanout nets differ between the two syntheses. Leaving out buffers,
inverter pairs, drive strengths and the order of swappable inputs brought this to 578, and the
truth tables and proofs to 93, all of them in ``u_core_regs`` and the AHB-Lite side's address decode.
The proof was seen to fail on the two cones that do change (``xfer_rdata[0]``, whose ID bit moves,
and ``u_ahb_slave.state[1]``, whose address decode gains 0x0028) and to pass on one that does not
(``u_trace_in.ready_q``, 34 leaves). On that build the ECO passed equivalence with the new
synthesis and with the RTL, setup and hold, the frozen check and every layout check; its DRC failed
only on the M3 trial lane's 698 markers of M4.W.3, none of them near the change.

It was then run on a clean rebuild of release 1.1 (commit 842e706) in a separate clone. The first
run there moved two release cells by one site (``_10662_`` and ``hold10070``), which the frozen
check reported::

    fail placement: 2 changes: _10662_ (was 141.858 30.51 R180, is 141.912 30.51 R180), hold10070 (was 140.724 31.05 MX, is 140.67 31.05 MX)
    fail cells_moved: 2 (at most 0)
    fail nets_rerouted: 804 (at most 800)

Locking the release's cells for the router alone left the same two moves. They came from the
repair, which places cells again round its changes, so the release's cells now stay locked from the
first legalization to the end, and repair runs with ``-skip_placing_again``. The next run moved no
cell, and the router then rerouted 41 untouched nets instead of 65, which brought the nets rerouted
from 804 to 780 and within the goal.

Result
------

=================  ======  ============================================================
figure             goal    ECO 1
=================  ======  ============================================================
cells_added        600     322 (37 registers, 278 gates, 7 repair buffers)
cells_removed      300     135 (gates and release buffers left without a load)
cells_moved        0       0
cells_resized              0
nets_rerouted      800     780 (322 new, 135 removed, 323 rewired)
=================  ======  ============================================================

.. image:: tdu_top_eco1.png

The picture shows the ECO's new cells among the placed cells of the south region, with wires and
fill left out (``make eco1-picture``, from the run on the clean rebuild of release 1.1).

The fillers are physical only: 2,339 were removed in a box of 14 by 41 um round the new cells and
the rows were filled again with 2,406. The new flip-flops hang on ten leaves of the south-west
tree, four on each of nine and one on the tenth, and form a run of 37 in chain 5, which grows from
3,821 to 3,858 registers and no longer inverts. ``make eco1`` takes about 2 minutes at four
threads: the new synthesis, the comparison (30 s), the ECO script, the final report with the
extraction, and the GDS merge.

The worst setup path of the ECO'd top at SS is new: from ``stall_limit[0]`` through the limit
compare to ``run_fired``, with 79.7 ps of slack, where the release's worst was 104.0 ps. Every
other figure of the top is within 0.5 ps or 0.2% of the release's.

The build of release 1.2 (``release_1_2.rst``) ran the same ECO in a fresh clone of commit
e17505a and gave the same report, a final DEF equal byte for byte to this one, the same sign-off
figures and SIGNOFF PASS of ``signoff/tdu_top_eco1.toml``.

Release 1.1 against ECO 1
-------------------------

Both columns come from the same clean rebuild of release 1.1: the release's top as its own
sign-off configuration times it, and the ECO'd top as ``signoff/tdu_top_eco1.toml`` and the own
scripts time it. Slack is in ps, in each mode at each corner.

==================================  ===================  ===================
figure                              release 1.1          ECO 1
==================================  ===================  ===================
setup, func SS / TT / FF            104.0 / 225.5 /      79.7 / 225.5 /
                                    293.5                293.5
setup, shift SS / TT / FF           832.3 / 947.8 /      856.4 / 965.3 /
                                    1010.8               1024.7
hold, func SS / TT / FF             54.9 / 34.2 / 22.5   55.4 / 34.6 / 22.6
hold, shift SS / TT / FF            59.4 / 35.4 / 22.5   59.4 / 35.4 / 22.6
flat setup, func SS / FF            43.4 / 297.1         43.4 / 297.1
flat setup, shift SS / FF           828.5 / 1009.4       846.9 / 1020.6
flat hold, func SS / FF             40.8 / 12.1          40.8 / 12.1
flat hold, shift SS / FF            40.8 / 18.3          40.8 / 18.3
insertion SS / FF                   423.6 / 275.3        423.6 / 275.3
skew SS / FF                        68.2 / 61.0          68.2 / 61.0
tap spread SS / TT / FF             11.5 / 9.0 / 7.7     11.5 / 9.0 / 7.7
top cells                           15,634               15,821
top standard-cell area (um2)        1,917.9              1,944.7
hold buffers, top                   2,419, 8.00%         2,424, 7.90%
hold buffers, whole design          0.96%                0.96%
SLVT cells, top                     513, 3.3%            524, 3.3%
power (mW)                          88.74                88.79
worst drop sum across levels        2.25%                2.25%
==================================  ===================  ===================

Write cut by hresetn
--------------------

After release 1.2 the test patch gained a case for the interface description's clause that a
STALL_LIMIT write which has passed to the core domain when ``hresetn`` falls completes there with no
response on the bus (design review, row E9). The documents give no ``hclk`` cycle by which a write
has passed, so the case waits until the write's own effect shows: the new limit lies below the
running stall's length, so bit 10 rises on ``irq`` while ``hreadyout`` is still low, and ``hresetn``
falls then. In the first cycle after the AHB-Lite side leaves reset, STALL_LIMIT must read the new
value and IRQ_STATUS bit 10 must be set. The bench's AHB-Lite driver gives the cut transfer up. The
bench of the patched copy passes all twelve runs with it (``--only lock,design,bench``), and the case
fails with ``STALL_LIMIT in the first cycle after hresetn cut a write to it ... gave 00000000`` on a
copy of the RTL in which the synchronized ``hresetn`` undoes such a write. Because ``hresetn`` falls
only after the core has applied the write, a design that drops a request caught by ``hresetn``
before the core sees it still passes. The opposite case, a write cut before it has passed, is not
tested, because the documents give no cycle at which it surely has not. The release 1.2 build and
its sign-off runs used the test patch without this case.
