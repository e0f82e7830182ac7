Mutant survivors after release 1.0
==================================

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic
at each level.
At release 1.0 (commit 626a026) every level passed its limits, but eleven mutants survived the
closing run and one more the top's release run.
Each survivor was traced to what the testbench does not reach, and new sections of the generated
cases and new bench checks were written from the specification for the ones that a test can reach.
The RTL is unchanged.

New sections and checks
-----------------------

=====================================  ==========  ===============================================================
section or check                       run         what it reaches
=====================================  ==========  ===============================================================
``refill_section``                     returns     a return that meets another context's early read, which takes
                                                   the stack SRAM port from its refill, and a return behind a push
                                                   that finds a write waiting, served from the top register
vector-table reads in traffic          returns     the setup's vector entries read back over AHB while the trace
                                                   runs at full rate, with at most one trace stall a read and at
                                                   least one stall in all
idle cancel beside a timestamp         staggered   a timestamp beside a commit, cancelled after the window has
                                                   stood idle
commit ahead of a nearly full window   specfull    a commit ahead of two atoms of one packet with the window two
                                                   records short of full, and a cancel behind them
``cancelled_hold_section``             returns     a speculative timestamp of lane 1 cancelled 16 beats after
                                                   lane 0's newer records start to wait behind it, before a flush
                                                   may commit it
``stamp_rate_section``                 returns     lane 0's timestamps leaving at the highest rate the merge
                                                   allows, beside a lane filling every output beat
``queue_pair_section``                 hold        two held timestamps that reach the merge as one record pair,
                                                   with another lane's timestamp between them
``far_time_section``                   hold        lane times that differ only in bits 47 to 40 while a hold is
                                                   in place
merge counters after ``MERGE_CLEAR``   restart     ``RECORDS``, ``RELEASES`` and ``FLUSHES`` read zero after the
                                                   clear
paired beats                           restart     fourteen beats given alike to lanes 0 and 2, then to lanes 1
                                                   and 3, each ending its slot with a commit behind a packet
                                                   that gives records, with the trace paused after each
=====================================  ==========  ===============================================================

The paired beats rest on three facts of the specification: every lane is the same block and gets
its slot through the same register stages, no lane holds another back while no timestamp waits in a
window or FIFO, and an output beat has room for two records from each of two lanes.
The two lanes of a pair must therefore have as many records as each other in every output beat,
and the capture monitor checks this.
A second check fails when fewer output beats were compared than paired beats were sent.
The specification gives no latency from the lane port to ``cap_tdata``, so no bound in cycles is
used.

The hold run now drains 400 beats after its history section before the new sections, because lane
2's timestamps of that section leave one every two cycles.
Every merge mutant that these sections catch was also run on a copy of the merge with the fault
planted by hand, and the bench failed on each.

Results
-------

The counts after come from ``signoff run signoff/NAME.toml --only design,bench,coverage,mutants``
at commit 50d517a (every section but the paired beats) and at commit f006681 (all of them), one
level at a time.

=======  ====================================  ================================  ================================
level    release 1.0 (626a026)                 commit 50d517a                    commit f006681
=======  ====================================  ================================  ================================
lane     27 of 30 (6, 7, 15),                  29 of 30 (6),                     29 of 30 (6),
         control 19 of 20 (108)                control 19 of 20 (108)            control 19 of 20 (108)
merge    26 of 30 (1, 2, 8, 13),               29 of 30 (2),                     29 of 30 (2),
         control 16 of 20                      control 18 of 20 (98, 102)        control 18 of 20 (98, 102)
         (98, 102, 108, 109)
top      29 of 30 (28),                        29 of 30 (28),                    30 of 30,
         control 18 of 20 (99, 103)            control 20 of 20                  control 19 of 20 (96)
=======  ====================================  ================================  ================================

The runs that caught the survivors are returns (lane 7 and 15, merge 1 and 109), hold (merge 8 and
13), restart (merge 108 and top 28), staggered (top 99) and specfull (top 103).
With mutant 28 on, the restart run fails with::

    [core 1484] capture: records in one beat: lane 0 1, lane 2 0, after the same bytes in both lanes

and with the lane masks of the paired beats cleared by hand it fails with::

    [core 2632] bench: 0 capture beats from 14 paired beats

Control mutant 96 (``reset_held`` of lane 1 stuck at 1 in the decode's stack controls) survived
the top's release run and the run at f006681, and was proved equivalent in the run at 50d517a.
The command's proof runs for about a minute, and on the busier machine it was left undecided.
Coverage is unchanged at 98.2% of lines and 98.1% of branches in the lane, 100% in the merge, and
99.0% and 98.9% in the top.
The twelve bench runs take about 7 s of wall time together, and the restart run grew from 159 to
181 beats.

Survivors that stay
-------------------

The following survivors are kept, for the reasons given.
These reasons come from reading the RTL and the mutant's change, and none has been proven.

=======  ======  ============================================================================================
level    mutant  reason
=======  ======  ============================================================================================
lane     6       The clock of context 2's second stack register is inverted, so the register takes its value
                 half a cycle early. No logic reads that register in the cycle that writes it, so in a
                 simulation without delays no output changes.
lane     108     The vector table's response register loses its reset. It differs only when a reset starts in
                 the first cycle of an access, and then only in ``cfg_rdata`` while the core is in reset,
                 which the configuration master reads only with an acknowledge.
merge    2       The register block's request edge detector is held in reset, so a request level answers in
                 every cycle it stays high. The top's configuration master drops its request after the first
                 acknowledge, and the extra acknowledges are not seen at the top's ports.
merge    98      A FIFO's newest time takes the wrong record of a pair. It shows only after the lane time steps
                 backwards, where the specification leaves the order free.
merge    102     The stall counter resets to 1 instead of 0, which moves the first flush after a reset by one
                 cycle (see below).
top      96      The decode's registered stack push and pop of lane 1 lose their reset. They can differ only in
                 the first cycle of a core reset, while the stack's counts and valid bits are held in reset,
                 and no port accepts a transfer then.
=======  ======  ============================================================================================

Sign-off with the new bench
---------------------------

One ``make signoff`` was run in a fresh clone of commit 50d517a, with an empty build folder, at the
Makefile's four threads, beside the mutant runs and a CI run (1 h 55 min of wall time).
The RTL and the flow are those of release 1.0, and every level was rebuilt to the same figures
(lane setup +51.8 ps, merge +109.1 ps, top +104.0 ps, top hold +22.5 ps, 88.74 mW).
It ended as the release build did::

    SIGNOFF PASS tdu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    20 passed, 1 failed

The step that failed is again the lane's fresh global route (35 gcell edges).
On that build, with the bench of commit dd01278 (which adds the paired beats), the bench and its
gate-level runs were repeated at each level with ``--only design,bench,gatesim``::

    PASS  gatesim      24 of 24 items passed, 307 s      (tdu_lane)
    PASS  gatesim      24 of 24 items passed, 231 s      (tdu_merge)
    PASS  gatesim      24 of 24 items passed, 143 s      (tdu_top)

What was not run
----------------

The release runs (``--release``) were not repeated with the new bench.
The merge's stall counter (102) would be caught only by a cancel that reaches the merge between
the 15th and the 16th stalled cycle of a hold that begins after a reset, before any record has left.
The ports show a flush only through the records that such a cancel no longer removes, and placing
the cancel in that cycle rests on pipeline latencies that the specification does not give, so no
such test was written.

Settling the six survivors
--------------------------

The six survivors above were taken one at a time at commit eed77fb, with the RTL and the draw
unchanged. Each level was measured with ``signoff run signoff/NAME.toml --only
design,bench,coverage,mutants`` before and after the bench change below. Merge 102 is now caught,
and the reasons given here for the others replace those of the table above.

Merge 102, the stall count's reset value, is now caught. The interface description did not say
when the first flush after a reset comes, and neither the specification nor the reference model
(which does not model the merge's timing) gives the count's value after a reset. The design
resets the count to zero, as a leaving record does, and the interface description (Capture
output) now says so. The restart run opens with two equal holds, in which lane 0 keeps a
speculative timestamp while lane 1's newer one waits in the merge until a flush commits lane
0's. The first follows the reset before any record has left, and the second follows two
committed timestamps of each of the two lanes, so that it meets the window banks and time queue
entries as the first did. The trace stops ahead of each hold until every earlier record has arrived and then
sends its beats without gaps, and the held timestamp must reach ``cap_tdata`` as many cycles
after its first beat in both holds. Each hold must also end by a flush (``FLUSHES`` counts it,
``RELEASES`` stays 0). With the design as it is the run prints::

    flush holds: held timestamp 43 cycles after its beat after reset, 43 later

and with mutant 102 on it fails with::

    flush holds: held timestamp 42 cycles after its beat after reset, 43 later
    [core 548] bench: first flush after reset: held timestamp after 42 cycles, 43 in the same hold later

The merge's mutant check after the change gives::

    PASS  mutants      2 of 2 items passed, 314 s
    all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    102,control,caught,test=restart,"rtl/tdu_merge_order.sv:220: bit 0 of a constant inverted in 'if (rst) begin', ..."

Lane 108 and lane 6 were put to the equivalence checker (``tools/mutant_proof.sh``, with its job
and a log excerpt in ``tools/``). The job compares the level as the mutant check reads it
(its ``mutated.v`` with no mutant selected) with a synthesis of the same file with one mutant
selected, from a reset of two cycles on ``rst_n`` and with ``scan_en`` and ``test_mode`` held at
0. With no mutant selected it proves the lane equal, so the job itself is sound. Lane 108 is not
equal at the lane's ports: ``cfg_ack`` differs after a reset. The mutant keeps the response
register's value through the reset, so a reset that starts in the first cycle of an access gives
one acknowledge in the lane's first cycle after it. At the top that acknowledge meets no
request, because the top's configuration master holds no request after a reset and the first
access after a core reset is served several ``hclk`` cycles later (interface description,
AHB-Lite). No bench run can see it, and a proof would have to take in the top's register path.
Lane 6 gave no answer: the search ran out of its 900 s budget at 734 s, and the checker names
the inverted clock of the mutant's clock gate as the cause. A second run that lets registers
without a reset take any value after it, which would have been a weaker claim, also ran out of
its 600 s budget without an answer. An undecided proof is not a proof, so both stay survivors.

Merge 2 and merge 98 are visible at the top's ports in principle, so no proof can settle them,
and no test from the documents reaches them. With merge 2 a ``MERGE_CLEAR`` write clears the
merge counters in the three cycles after the one it should, while the top still holds its
request, so records that leave the merge in those cycles are lost from ``RECORDS``. The
documents give no cycle for the clear relative to ``hreadyout``, and an AHB write takes up to
six ``hclk`` cycles (about 25 core cycles), so a bench that bounds the count by the records seen
before and after the write cannot tell the two designs apart. Merge 98 stops lane 0's newest
time from following its timestamps, so only a backward step of lane 0's time loses the one-cycle
pause of the other lanes. Around such a step the specification leaves the order free, and the
record that would leave one cycle early differs only in cycle from one the documents allow.

Top 96 (lane 1's decode keeps ``stack_pop`` through a reset) survived again. Its proof in the
command found no answer within the command's CPU limit of 20 s and left an empty log. The top
also has a new survivor, 12 (bit 1 of lane 2's header byte 0 stuck at 0 where the parser decides
whether the packet at byte 0 runs past its slot). Its proof ended the same way while the machine
was busy with other runs. A packet that starts at byte 0 is at most eight bytes long, so that
decision is false for every header.

Both were put to the equivalence checker on the whole top, with both clocks, both resets
asserted at the start and the rule on pulses of clocks and resets turned off, so glitches there
were not looked for. The 24 SRAM macros are compared at their pins. With no mutant selected the
top is proved equal, and mutant 12 is proved equal as well (about 6 minutes each), so top 12 is
settled by proof. Mutant 96 gave no answer: the search ran out of its 1,200 s budget at 1,060 s
without finding a relation between the registers. The excerpts of these runs are in
``tools/README.rst`` (Mutant proofs).

It stays a survivor with the reason of the table above: after a reset the held pop meets a stack
whose counts and valid bits are zero, and no beat reaches the decode in that cycle.

=======  ======================================  ======================================
level    before (eed77fb)                        after (this change)
=======  ======================================  ======================================
lane     29 of 30 (6), control 19 of 20 (108)    29 of 30 (6), control 19 of 20 (108)
merge    29 of 30 (2), control 18 of 20          29 of 30 (2), control 19 of 20 (98)
         (98, 102)
top      30 of 30, control 19 of 20 (96),        29 of 30 (12), control 19 of 20 (96)
         from the run at f006681
=======  ======================================  ======================================

Coverage is unchanged: 98.2% of lines and 98.1% of branches in the lane, 100% in the merge,
and 99.0% and 98.9% in the top. The twelve bench runs take about 7 s of wall time together,
and the restart run grew from 181 to 277 beats.

The survivors that stay are lane 6 and 108, merge 2 and 98, and top 96, with the reasons above.
Top 12 is proved equal by the equivalence checker, but the command's own count still lists it,
because its proof there had no answer. The top was not measured again before the change. Its
column before comes from the run at f006681, which has the same RTL and bench as eed77fb.

The gate-level runs of the bench (``--only gatesim``) and the release runs were not repeated
with the flush holds, and the proofs of lane 108, lane 6 and top 96 at the top's scope with the
register path of the configuration master were not attempted.

Release 1.1
-----------

The build of release 1.1 (commit 842e706, ``release_1_1.rst``) drew the same survivors in its own
sign-off runs: lane 6 and 108, merge 2 and 98, and top 96, with top 12 proved equal by the
command itself this time. In the top's release run the command's proof of mutant 12 had no answer
again, so it was counted as a survivor there (29 of 30). Every score stays above its limit.

Top 96 was put to the equivalence checker once more on that build's draw, with the settings above
and a budget of 2,700 s, over twice the first. It ran out of time without an answer
(``tools/README.rst``, Mutant proofs), so it stays a survivor with the reason of the table above.
Lane 6 was not tried again.

Configuration-port testbenches
------------------------------

The interface description (Partition ports) says that a partition starts one access on each
rising edge of ``cfg_req``, and that ``cfg_ack`` is a one-cycle acknowledge. The top's bench
cannot observe a partition port: a checker bound into the partitions from the bench was refused
by the sign-off command, which counts it as reaching inside the design
(``fail bench/inside: 2 places where the bench reaches inside the design``). Each partition
therefore has a second testbench (``tb/tdu_lane_cfg_tb.sv``, ``tb/tdu_merge_cfg_tb.sv``, an
``[[extra_bench]]`` of its sign-off configuration) that holds the partition alone as ``dut`` and
drives its configuration port as the top's configuration master does
(``tb/tdu_tb_cfg_master.sv``). A checker on the port (``tb/tdu_tb_cfg_port.sv``) holds the
handshake to that text: an acknowledge must answer a rising edge of ``cfg_req`` seen before it,
it lasts one cycle, and the request and its fields stay stable until it comes. A reset ends the
open access, and only an acknowledge already on its way may follow in the first two cycles of the
reset. The lane testbench writes and reads back vector entries, and gives resets of one and two
cycles that start in each of the first cycles of a read. The merge testbench reads and clears the
merge counters on an idle merge.

Mutant 108 (the vector table's response register without its reset) then gives an acknowledge
after a one-cycle reset with no access open, and mutant 2 (the merge register block's request
edge detector held in reset) answers the first request twice::

    108,control,caught,tdu_lane_cfg_tb.test=config,"rtl/tdu_vector_table.sv:86: reset_held stuck at 1 in 'if (rst) begin', in the logic of u_vector_table.respond"
    2,all,caught,tdu_merge_cfg_tb.test=config,"rtl/tdu_merge_regs.sv:34: rst stuck at 1 as the condition of 'if (rst) begin', in the logic of u_regs.request_seen"

with ``cfg_ack with no access open`` and ``cfg_ack high for a second cycle``. Before the mutant
runs, both faults were planted by hand in copies of the RTL, and each testbench failed with these
messages, while it passes on the RTL as it is.

The top's reset synchronizer never gives the partitions a reset shorter than two cycles, so
mutant 108 still cannot be reached from the top's pins. The command counts an extra testbench for
coverage and mutants but not at a release, so a release run still lists both as survivors.

=======  ==========================================  ===========================================
level    before (bench of the top alone)             with the configuration-port testbench
=======  ==========================================  ===========================================
lane     29 of 30 (6), control 19 of 20 (108)        29 of 30 (6), control 20 of 20
merge    29 of 30 (2), control 19 of 20 (98)         30 of 30, control 19 of 20 (98)
=======  ==========================================  ===========================================

The counts come from ``signoff run signoff/NAME.toml --only design,bench,coverage,mutants`` on the
lane and the merge, one at a time, before and after the change. Coverage is unchanged (lane 98.2%
of lines and 98.1% of branches, merge 100%). The gate-level runs of the new testbenches and the
release runs were not made. The checker reads the top's master as dropping ``cfg_req`` two
samples after ``cfg_ack`` at the partition port, one cycle later than the interface description's
"in the next cycle" if that is counted at the partition. The top registers ``cfg_ack`` before its
master sees it, so the interface description now counts that cycle from the top's register.

Release 1.2
-----------

The build of release 1.2 (commit e17505a, ``release_1_2.rst``) ran every level's mutant check with
the configuration-port testbenches in place, and the ECO'd top's with the test patch of ECO 1.

=============  =====================================  =============================================
level          all                                    control
=============  =====================================  =============================================
lane           29 of 30 (6)                           20 of 20 (108 caught by ``test=config``)
merge          30 of 30 (2 caught by ``test=config``) 19 of 20 (98)
top            30 of 30 (12 proved equal)             20 of 20 (96 proved equal)
ECO'd top      30 of 30                               19 of 20 (96)
=============  =====================================  =============================================

By the design's own bench alone, which is what counts at a release, the lane reads 95% in control
logic (108 survives) and the merge 96.7% over all modules (2 survives). On the release's top the
command's own proof decided mutants 12 and 96 in this build and found both equal, so the top has no
survivor. On the ECO'd top the same mutant 96 (``u_lane1``'s ``reset_held`` held at 1 in the
decode's stack controls) is drawn again, and there the proof had no answer, so it counts as a
survivor of that run. No mutant of the ECO'd top fell in the new logic of ECO 1; ``eco1.rst``
(Tests) gives the hand mutations that were run on it instead.

Release 1.3
-----------

The build of release 1.3 (commit 564e457, ``release_1_3.rst``) runs the stall interrupt's bench in
the registers run of the top, and the new sections of the merge's and the lane's mends in the
restart, registers and specfull runs.

=============  =====================================  =============================================
level          all                                    control
=============  =====================================  =============================================
lane           29 of 30 (6)                           20 of 20 (108 caught by ``test=config``)
merge          30 of 30 (2 caught by ``test=config``) 19 of 20 (98)
top            30 of 30                               20 of 20
=============  =====================================  =============================================

The release runs, which count the design's own bench alone, list lane 6 and 108 and merge 2 and 98,
and no survivor at the top. A mutant written by hand in the merge's new flush logic, which never
clears a lane's flush mark while its ``rec_hold`` is low, survives the bench: only a cancel of the
held timestamp between the flush decision and the flush reaching the lane, followed by a new
timestamp, reaches that clearing, and that race is one cycle wide. No bench section was written for
it, and the specification states the case that escapes the flush rule.


Release 1.4
-----------

The build of release 1.4 (commit fa6bc97, ``release_1_4.rst``) draws the merge's mutants on its new
netlist, and the release runs at commit f0edfe5 add the restart run's roles section.

=============  =====================================  =============================================
level          all                                    control
=============  =====================================  =============================================
lane           29 of 30 (6)                           20 of 20 (108 caught by ``test=config``)
merge          29 of 30 (14)                          19 of 20 (98)
top            30 of 30                               20 of 20
=============  =====================================  =============================================

Merge mutant 14 holds bit 0 of ``hold & ~flushed`` in ``tdu_merge_order``'s ``flush_now`` at 0, so
lane 0 never takes the flush at count 16 and is flushed only at count 32, by the rule for an empty
lane that holds a head back. No record leaves out of order, and no check of the bench at the build
bounded the flush's timing closely enough. The roles section of the release commit compares the
delay of a held timestamp over all 12 ordered pairs of holding and waiting lanes, and the merge's
release run caught mutant 14 in ``test=restart``. The release runs, which count the design's own
bench alone, list lane 6 and 108 and merge 2 and 98, as in release 1.3, and no survivor at the top.
