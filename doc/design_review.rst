Design review
=============

The plan of Finfoot-TDU was reviewed against its requirements before design
work, and again after the first specification. Each row gives a failing case
that was shown on the plan, its severity, the fix now in the specification,
and the test or run that covers it, with its result on the design as it
stands. The results are those of the build of release 1.4, one ``make
signoff`` at commit fa6bc97 (``runs/release_1_4.rst``), unless a row names
another run.

First review
------------

====  ========  ============================================  ============================================  ============================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ============================================
R1    high      Two short returns in one slot in one context  Call, return and exception packets are eight  Bench run returns passes at 1,000 slots per
                need two stack operations a cycle, halving    bytes, so at most one stack operation starts  1,000 cycles, and the workload run reads
                the lane's rate, and the second return        per slot on average, and the lane takes one   1000 and fails below it, after the lane's
                reaches the window after seven cycles.        slot a cycle while each slot starts at most   stack read was moved into L4 and the window
                                                              two packets and gives two records.            took a commit or cancel beside two records
                                                                                                            (row S7). The vectors run's latency section
                                                                                                            measures a return's way to the window: 6
                                                                                                            cycles, or 7 and 8 where the stalls of row
                                                                                                            V1 fall on it, which misses the bound.
R2    high      Strict timestamp order with staggered lane    Order by timestamp interval, so lanes drain   Bench run staggered passes, with 8,978 order
                times lets only the oldest lane drain, and    in parallel between timestamps and an empty   checks.
                every lane falls to about half rate.          lane holds nobody back.
R3    high      A window full of speculative records behind   Commit and cancel carry no count, and a       Bench run specfull passes (lost commit, no
                a lost or stalled commit stalls the lane for  window holding 248 speculative records        hang, flagged records), and its implicit
                good and holds trc_ready low.                 commits them implicitly with a flag, which    commit section reads 2,000 slots in 2,000
                                                              leaves room for the records that follow.      cycles without commit packets.
R4    high      Cancelling 200 records over 16 contexts by    One checkpoint of every context's stack       Bench runs cancel and specfull pass, with
                per-record pointers or a walk back misses     pointer, loaded by each commit packet and     the lane's refill-stall assertion.
                the six-cycle bound.                          restored in one cycle, with refill from the
                                                              SRAM on the next pop.
R5    high      Trace-path state on hclk is lost by hresetn   Every trace-path register, counter and        Bench runs resets, slotmap and registers
                alone, glitches through per-bit               status bit is in core_clk behind a            pass.
                synchronizers, and counts too slowly.         handshake.
R6    medium    A core reset that is released synchronously   Asynchronous synchronizer stages, and         Bench run resets passes, with its pin check
                lets beats through for two edges after        trc_ready and cap_tvalid gated by the core    that no transfer completes in reset, and the
                core_rst_n falls.                             reset.                                        top's assertion.
R7    medium    An exception in every slot starves            A configuration access waits at most one      Bench run vectors passes.
                configuration writes of the vector table,     cycle, and the 64-bit entry is written in
                and a lookup between the two word writes      one cycle from a held low word.
                returns a torn entry.
R8    high      The merge's clock tap at the root leaves 370  The merge is fed from the west level-1        Flat timing of the routed top: 46.6 ps of
                ps unshared on lane-to-merge paths, and skew  buffer, sharing root, trunk and split.        skew at SS and 32.5 ps at FF over every
                reaches 107 ps.                                                                             register, insertion 387.3 ps at SS.
R9    medium    Utilization without macros under-sizes the    Utilization counts cells, taps and macros     Utilization script on each routed partition:
                partitions against the sign-off figure.       over the core, and the outlines grow.         lane 53.9%, merge 52.2%.
R10   medium    A merge tap padded with delay cells at SS     Taps are balanced with the tree's own         H-tree tap report on the routed top: spread
                arrives 32 ps early at FF.                    buffers and matched wire.                     15.8 ps at SS, 12.3 ps at TT and 9.9 ps at
                                                                                                            FF.
R11   medium    SRAM clock power is above 2 mW per macro,     Each SRAM wrapper gates the macro clock with  Sign-off drop: lane 0.62%, merge 0.72%, top
                and feeding a partition over all its straps   its access enable, and each partition's drop  1.65% on VDD and 1.52% on VSS with its bumps
                hides the strap drop.                         is computed with the top's feed points.       43.2 um apart and M8 and M9 straps every
                                                                                                            10.8 um. The largest sum of the top's drop
                                                                                                            and a partition's is 2.25%, at the merge.
R12   medium    Four stacked regfiles leave too few M6 pin    Each merge macro column is split into two     Pin-side and fresh global-route script on
                slots on the merge's east edge.               pairs with a gap for the buses.               the routed merge: pins on their sides, no
                                                                                                            overflow. The merge abstract draws each pin
                                                                                                            with its own wire and the merge's metal
                                                                                                            around it, and the top's routing and LVS
                                                                                                            pass (``merge_abstract.rst``).
R13   medium    Hold buffers on the merge's SRAM and record   SRAM clocks on an early branch and matched    Hold-buffer share script: lane 0.30%, merge
                inputs reach 15% of its cell area.            latencies.                                    0.10%, top 6.11% of cell area, 0.68% over
                                                                                                            the whole design, with HB cells for hold
                                                                                                            repair and scan stitched by clock gate at
                                                                                                            the top (``top_hold_buffers.rst``).
====  ========  ============================================  ============================================  ============================================

Second review
-------------

====  ========  ============================================  ============================================  ============================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ============================================
S1    high      Lane time steps backwards (the traced chip    After 32 cycles in which no record can        Bench run restart passes, with the deadlock
                restarts): two lanes' branches each wait for  leave, the head of the lowest-numbered non-   reached in two paced episodes and each
                the other's older timestamp, and the merge    empty FIFO leaves regardless of order.        release counted.
                deadlocks.
S2    high      A lane's older timestamp still waits in its   Each lane raises rec_hold while its window    Bench run hold passes, with 2,262 order
                speculation window while another lane's       holds an unsent timestamp, and the merge      checks and a flush.
                newer records leave, so timestamps leave out  holds other lanes' newer records back. After
                of order.                                     16 stalled cycles the merge flushes the
                                                              holding lane's speculation.
S3    high      One idle stream of pads costs four cycles a   Pads at packet boundaries are skipped         Bench run idle passes at 1,000 slots per
                slot and cuts all four lanes to a quarter     without using a decode slot or a cycle.       1,000 cycles on the three busy lanes.
                rate through the shared trc_ready.
S4    medium    An implicit commit moves the stack            Only a commit packet loads the checkpoints.   Bench run specfull passes.
                checkpoints, so a later cancel restores a
                pointer past cancelled calls.
S5    medium    The asynchronously asserted core reset gates  One ordinary register follows each reset      Bench run resets passes, with the top's
                trc_ready and cap_tvalid at any moment in     synchronizer, and every port gate and         assertion that no transfer completes in
                the cycle, inside the neighbours' setup       synchronous reset uses its output.            reset.
                windows.
S6    medium    NUM_CONTEXTS rises from 16 to 32 after the    The stack recurrence keeps its one-cycle      Routed lane meets setup by 53.0 ps at SS in
                first synthesis, which widens the stack's     select, and the lane grows to 112.32 um.      sign-off; bench runs returns and cancel
                top-of-stack select to 32 ways and halves                                                   pass.
                each context's stack.
S7    medium    The workload loses 8 slots in 1,000. A        A return's stack read starts in L4 from the   Workload run reads 1000 and fails below it.
                return's first pop after a cancel waits a     pointer that it will find in L5, a push's     Bench runs returns, cancel and specfull
                cycle for its refill, a slot with two atom    write waits in a one-entry register while     pass. The window's unit test passes, with
                records and a commit or cancel takes two      the port is busy, and the window takes two    flushes placed beside commits and cancels
                cycles, and a push's write holds the one      records with a commit or cancel in one        and commits held back by two ranges.
                port of the stack SRAM ahead of a refill.     cycle.
====  ========  ============================================  ============================================  ============================================

One further case did not hold. It assumed that the 530 ps trace input delay
counts from the clock port, so that about 430 ps of hold delay would be
needed on every trace input. The port budgets count from the mean clock
arrival at the registers, so the input hold margin is the skew between the
input registers and that mean. The routed top meets hold at the fast corner
with 10.5 ps to spare in flat timing of the routed hierarchy, trace inputs
included.

Row S6 is a change of the architecture after the first synthesis, reviewed
in the same way. Row S7 is a change of the lane's pipeline that the workload
run called for. Its failing case comes from that run, and it has had no
review apart from its author's. The other changes that the specification makes to the plan
(the rec_hold and rec_flush ports, the reset register after each
synchronizer, address reconstruction in L5) are the fixes of rows S2, S5
and R1.

ECO 1 review
------------

The plan of ECO 1 (the trace-stall interrupt, specification section Stall
interrupt) was reviewed before its patch was written, against the
requirements and the specification, by a reviewer with no part in it. Every
fault that the review showed is below, with its fix and the run that covers
it. The runs are recorded in ``runs/eco1.rst``, and the results are those of
release 1.2's build at commit e17505a, where the ECO was applied to release
1.1's routed top. From release 1.3 the interrupt is part of the sources, and
the bench sections of rows E6 and E9 run in the registers run of every
bench run.

====  ========  ============================================  ============================================  ============================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ============================================
E1    high      Every site of the routed top is filled, so    Fillers and decaps in a box round the new     The ECO's placement legalizes every new cell
                new cells legalized with every release cell   cells' target places are removed first, the   (check_placement clean), and sign-off's
                held in place find no free site.              new cells are legalized with a displacement   placement and frozen checks pass with no
                                                              limit, and the rows are filled again after    release cell moved.
                                                              routing.
E2    medium    Repair on the release's parasitics sees no    Repair runs on estimated wires of the         Sign-off's slack check on the ECO'd top's
                wire on the new nets, such as the path from   touched nets, and the result is judged on     own extraction, in both modes at SS and FF,
                the stall register in the west stage to the   the ECO'd top's own extraction; a second      and flat timing of the hierarchy.
                run counter, and nothing acts on the real     round would repair what that shows.
                figures.
E3    medium    Repair may upsize a release cell that has no  Every release cell and every untouched net    The ECO's report counts release cells whose
                free site beside it, which moves a neighbour  is marked do-not-touch during repair, so      master changed (none apart from fillers);
                or overlaps it.                               only new cells are sized and only touched     sign-off's frozen check (cells_resized 0,
                                                              nets are buffered.                            cells_moved 0).
E4    medium    All new flip-flops on one leaf of the tree    Each new flip-flop goes to the nearest leaf   Sign-off's clocks check, the tap report and
                would add about 17 fF to a frozen driver and  that already clocks the register block, with  flat insertion and skew on the ECO'd top.
                shift slew, latency and hold on it.           at most four new loads a leaf.
E5    medium    The goals (at most 600 cells added, 300       The frozen check counts no physical-only      Sign-off's goals on the ECO'd top: 322
                removed) fail once the removed and new        cell, so the goals hold logic cells alone,    added, 135 removed, none moved, 780 nets
                fillers are counted.                          and the fillers are reported apart.           rerouted.
E6    medium    The plan has no bench or model patch, and a   The test patch in ``eco/`` carries the        The ECO's bench section in its sign-off run
                bench written from the released interface     bench section and the model, and the ECO's    and in CI.
                description fails on the patched design.      sign-off reads the patched copy.
E7    low       The chain that takes the new flip-flops is    The new flip-flops go, nearest first, into    Scan shift through every chain of the ECO'd
                not named, and stitching before placement     the chain link nearest to them after          top; the integration notes give the new
                has no order; 37 inverting stages flip that   legalization, in a chain that does not pass   length and inversion.
                chain's polarity.                             through the merge.
E8    low       A scan pin whose cone differs by synthesis    The cone comparison stops with an error on    The ECO's run (the comparison finds no scan
                noise would be rewired to the port and drop   any scan pin, and dead gates are removed      pin), and scan shift.
                the top's segment from its chain.             until none is left.
E9    low       A STALL_LIMIT write whose request has         The interface description states that such    Bench section of ECO 1 (registers run),
                crossed to the core domain just before        a write completes in the core domain.         added after release 1.2: ``hresetn`` falls
                ``hresetn`` still lands, so STALL_LIMIT does                                                once the write's bit 10 shows on ``irq``
                not always keep its value through it.                                                       with ``hreadyout`` low, and STALL_LIMIT
                                                                                                            reads the new value after the reset.
====  ========  ============================================  ============================================  ============================================

Review of the merge, window and latency changes
-----------------------------------------------

The changes of release 1.3 to the merge's flush rule (Stalls), to the point
of the window's implicit commit (Speculation window) and to the stated
return latency (Lane pipeline, Return latency) were reviewed against the
requirements and the specification by a reviewer with no part in them,
after the RTL change and before the release build's sign-off. The reviewer
worked the cases through the documents and the RTL and ran small
simulations of the merge alone, the window alone and the window's rate,
which are not part of the project. The flush rule with rising time, its
stated exception, the counts, and the implicit commit at 248 with flushes,
cancels and credits near the point were found to hold. The exception,
a cancel that meets its lane's flush, no longer exists since release 1.4
(Review of the release rule, below).

====  ========  ============================================  ============================================  ============================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ============================================
V1    high      A configuration access to the vector table    None in the RTL. The specification states     Bench run vectors, latency section: 6 cycles
                holds decode for a cycle with no lookup       the cases and the figures (Lane pipeline,     without a stall, 7 with one, 8 with both
                waiting, and a push with a write waiting      Return latency), and the miss stands in the   (FIGURE return_to_window_cycles 8).
                keeps a return's early stack read from the    pending list and the README.
                SRAM port, so a return that is not queued
                reaches the window in 7 or 8 cycles against
                the 6 that the architecture fixes.
V2    medium    The throughput rule gave the limit of one     The rule gives the limit for the four lanes   Found in the review's simulation of the
                timestamp record every two cycles per lane,   together (Throughput).                        merge alone; no bench run measures it.
                but a timestamp that leaves holds every
                other lane for a cycle, so four lanes with a
                timestamp in every other record pass 1,000
                timestamps in 2,000 cycles together.
V3    medium    After a backward time step the release takes  None in the RTL. The specification states     Found in the review's simulation of the
                the lowest-numbered lane, whose records may   the drain after a step (Stalls).              merge alone. Bench run restart covers the
                be held back by another lane's queued step,                                                 release itself.
                so the merge drains one record every 33
                cycles until that lane's time passes the
                other's records ahead of the step.
V4    medium    A commit packet that the window takes in the  None in the RTL. The specification states     Found in the review's simulation of the
                cycle after a flush or implicit commit waits  the wait (Speculation window) and its cost    window alone; the bench does not measure the
                one cycle while one range is held, even       to a return (Return latency).                 return in that case.
                where the flush joined that range, which
                adds a cycle to a return behind it.
V5    low       The README claimed the return bound as held   The README gives the measured figures and     README and the pending list.
                by the lane's assertions, which check one     lists the miss.
                stage each.
V6    low       The stall count's definition named an output  The specification names the skid register of  Reading of the RTL (beat_ready is the skid
                register without saying which, and the        the merge's output stage (Stalls).            register's empty flag); not simulated.
                merge's output stage holds two beats.
====  ========  ============================================  ============================================  ============================================

Review of the release rule
--------------------------

The change of release 1.4 to the merge's release rule (Stalls) was reviewed
twice against the requirements and the specification by reviewers with no
part in it, once on a first version of the change and once on the version
that followed from the first review's findings. The reviewers worked the
cases through the documents and the RTL and ran simulations of the merge
alone with model lanes and of the top, which are not part of the project.
The second review also ran 270 random runs of 30,000 cycles of the merge
with model lanes that cancel a held timestamp as its flush arrives, 30 of
them with the fix of row W5, and found no release while time rises. Rows W1 and W2 are faults of the first version,
and W5 of the second.

====  ========  ============================================  ============================================  ============================================
id    severity  failing case                                  fix                                           covered by
====  ========  ============================================  ============================================  ============================================
W1    high      With the first version of the change, which   A release needs a settled stall, in which     Bench run restart, cancels section, commit
                flushed again every lane with an empty FIFO   every non-empty FIFO has had its head loaded  gaps of 1 to 20 slots: no release. The
                and rec_hold high at a count of 32, a lane    for a cycle (Stalls).                         section failed for gaps 8 and 9 on the first
                whose commit of its new timestamp came 8 or                                                 version and for gaps 8 to 20 on the RTL
                9 slots after it sent that timestamp into                                                   before the change. The merge's unit test,
                its FIFO at a count of 31 or 32. The FIFO                                                   case 4, runs random traffic with rising time
                had no head for two cycles and the                                                          and such cancels.
                comparisons were a cycle old, so the release
                went while time rose.
W2    medium    The first version flushed every empty lane    Only a lane that holds back a head stops the  Bench run restart, releases section, point
                with rec_hold high, so after a backward step  release and is flushed again (Stalls).        with lane 2's time newer than every waiting
                a lane that holds back no head, and that                                                    record: the release comes as without lane
                keeps rec_hold high with a timestamp and a                                                  2's trace, after one flush. The point failed
                cancel in every slot, postponed the release                                                 on the first version.
                for as long as its trace lasted.
W3    low       A lane that does hold back a head after a     None in the RTL, as the lane may still send   Bench run restart, releases section, point
                backward step, with a timestamp and a cancel  an older timestamp. The specification states  with lane 2's time older than a waiting
                in every slot, keeps rec_hold high with an    the wait and the flush every 17 stalled       record: no release during lane 2's trace,
                empty FIFO, and the release waits until its   cycles (Stalls).                              one within 57 cycles after it, 20 to 24
                trace stops. The RTL before the change did                                                  flushes (22 measured).
                the same with such a slot every 16 slots.
W4    low       A lane whose committed timestamp is in the    None. The specification defines the empty     The merge's unit test (merge-order-test),
                merge's input register at a count of 32, and  FIFO and the copy of rec_hold that the rule   case 3: a timestamp in the input register at
                which holds back a head, still counts as      uses (Stalls).                                a count of 32 takes the flush and no release
                empty with rec_hold high, and gets one more                                                 is made.
                flush, which also commits any later
                speculative record of that lane.
W5    low       After a backward step, the release was made   The stall is settled only when every head     The merge's unit test (merge-order-test),
                in the cycle in which a head was first        has been loaded in the present and the        case 1, which sweeps the cycle of a
                loaded, while an empty lane with rec_hold     previous cycle (Stalls).                      timestamp that the holding lane holds back
                high held that head back, because the vector                                                across the count of 32, and which fails on
                of holding lanes is a cycle old.                                                            RTL that makes the release in the cycle in
                                                                                                            which that head is first loaded.
W6    low       The Stalls text did not say which copy of     The specification names the merge's           Reading of the RTL; the review's simulation
                rec_hold decides whether a lane holds back a  registered copy of the previous cycle for     of the merge alone agrees with the text.
                head, and could be read as testing a          holding back and of the present cycle for
                timestamp head against its lane time as well  the flush, and gives the two tests apart
                as its own time.                              (Stalls).
====  ========  ============================================  ============================================  ============================================

