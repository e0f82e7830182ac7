Design review
=============

The plan of Finfoot-TDU was reviewed against its requirements before design
work, and again after the first specification. Each row gives a failing case
that was shown on the plan, its severity, the fix now in the specification,
and the test or run that covers it. A row marked planned has no passing test
or run yet.

First review
------------

==== ======== ============================================ ============================================ ===========================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ===========================================
R1   high     Two short returns in one slot in one context Call, return and exception packets are eight bench runs ``returns`` and ``workload``
              need two stack operations a cycle, halving   bytes, so at most one stack operation starts (``FIGURE lane_beats_per_kcycle``), and the
              the lane's rate, and the second return       per slot on average, and the lane takes one  lane's return-latency assertions
              reaches the window after seven cycles.       slot a cycle while each eight bytes start at
                                                           most two packets and give two records.
R2   high     Strict timestamp order with staggered lane   Order by timestamp interval, so lanes drain  bench run ``staggered`` with the order
              times lets only the oldest lane drain, and   in parallel between timestamps and an empty  check on every record
              every lane falls to about half rate.         lane holds nobody back.
R3   high     A window full of speculative records behind  Commit and cancel carry no count, and a      bench run ``specfull`` (lost commit, no
              a lost or stalled commit stalls the lane for window full of speculative records commits  hang, flagged records)
              good and holds ``trc_ready`` low.            them implicitly with a flag.
R4   high     Cancelling 200 records over 16 contexts by   One checkpoint of every context's stack      bench runs ``cancel`` and ``specfull``, the
              per-record pointers or a walk back misses    pointer, loaded by each commit packet and    lane's refill-stall assertion
              the six-cycle bound.                         restored in one cycle, with refill from the
                                                           SRAM on the next pop.
R5   high     Trace-path state on ``hclk`` is lost by      Every trace-path register, counter and       bench runs ``resets``, ``slotmap`` and
              ``hresetn`` alone, glitches through per-bit  status bit is in ``core_clk`` behind a       ``registers``
              synchronizers, and counts too slowly.        handshake.
R6   medium   A core reset that is released synchronously  Asynchronous synchronizer stages, and        bench run ``resets`` with its check that no
              lets beats through for two edges after       ``trc_ready`` and ``cap_tvalid`` gated by    transfer completes in reset, and the top's
              ``core_rst_n`` falls.                        the core reset.                              assertion
R7   medium   An exception in every slot starves           A configuration access waits at most one     bench run ``vectors``
              configuration writes of the vector table,    cycle, and the 64-bit entry is written in
              and a lookup between the two word writes     one cycle from a held low word.
              returns a torn entry.
R8   high     The merge's clock tap at the root leaves     The merge is fed from the west level-1       H-tree tap report and the flat skew script
              370 ps unshared on lane-to-merge paths, and  buffer, sharing root, trunk and split.       (planned)
              skew reaches 107 ps.
R9   medium   Utilization without macros under-sizes the   Utilization counts cells, taps and macros    utilization script on each routed
              partitions against the sign-off figure.      over the core, and the outlines grow.        partition (planned)
R10  medium   A merge tap padded with delay cells at SS    Taps are balanced with the tree's own        H-tree tap report at SS, TT and FF
              arrives 32 ps early at FF.                   buffers and matched wire.                    (planned)
R11  medium   SRAM clock power is above 2 mW per macro,    Each SRAM wrapper gates the macro clock with IR-drop runs at both levels with the top's
              and feeding a partition over all its straps  its access enable, and each partition's drop via-stack feed points (planned)
              hides the strap drop.                        is computed with the top's feed points.
R12  medium   Four stacked regfiles leave too few M6 pin   Each merge macro column is split into two    placed merge with its pin sides checked and
              slots on the merge's east edge.              pairs with a gap for the buses.              no global-route overflow (planned)
R13  medium   Hold buffers on the merge's SRAM and record  SRAM clocks on an early branch and matched   hold-buffer share script at each level
              inputs reach 15% of its cell area.           latencies.                                   (planned)
==== ======== ============================================ ============================================ ===========================================

Second review
-------------

==== ======== ============================================ ============================================ ===========================================
id   severity failing case                                 fix                                          covered by
==== ======== ============================================ ============================================ ===========================================
S1   high     Lane time steps backwards (the traced chip   After 32 cycles in which no record can       bench run ``restart``
              restarts): two lanes' branches each wait for leave, the head of the lowest-numbered
              the other's older timestamp, and the merge   non-empty FIFO leaves regardless of order.
              deadlocks.
S2   high     A lane's older timestamp still waits in its  Each lane raises ``rec_hold`` while its      bench run ``hold``
              speculation window while another lane's      window holds an unsent timestamp, and the
              newer records leave, so timestamps leave out merge holds other lanes' newer records
              of order.                                    back. After 16 stalled cycles the merge
                                                           flushes the holding lane's speculation.
S3   high     One idle stream of pads costs four cycles a  Pads at packet boundaries are skipped        bench run ``idle``
              slot and cuts all four lanes to a quarter    without using a decode slot or a cycle.
              rate through the shared ``trc_ready``.
S4   medium   An implicit commit moves the stack           Only a commit packet loads the checkpoints.  bench run ``specfull``
              checkpoints, so a later cancel restores a
              pointer past cancelled calls.
S5   medium   The asynchronously asserted core reset       One ordinary register follows each reset     bench run ``resets`` and the top's
              gates ``trc_ready`` and ``cap_tvalid`` at    synchronizer, and every port gate and        assertion that no transfer completes in
              any moment in the cycle, inside the          synchronous reset uses its output.           reset
              neighbours' setup windows.
==== ======== ============================================ ============================================ ===========================================

One further case did not hold. It assumed that the 530 ps trace input delay
counts from the clock port, so that about 430 ps of hold delay would be
needed on every trace input. The port budgets count from the mean clock
arrival at the registers, so the input hold margin is the skew between the
input registers and that mean, which the hold check at the fast corner
covers.
