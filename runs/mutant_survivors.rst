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
