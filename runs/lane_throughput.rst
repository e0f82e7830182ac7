Lane throughput
===============

The bench's workload run measures lane beats per 1,000 cycles between 5,780 and 8,888 ns, over
every lane, and the specification's goal is at least 1000.
Every earlier run read 992, and ``trc_ready`` was low in 21 cycles of the window.

Causes
------

Cycles in which a slot waited in a lane's input buffer and the aligner did not take it were counted
by cause with a probe in the simulation (not part of the repository).

==========  ==========  ==============  ==========================
lane        stalls      stack refill    two atoms and an event
==========  ==========  ==============  ==========================
0           16          14              2
1           19          15              4
2           20          14              6
3           18          17              1
==========  ==========  ==============  ==========================

- The first pop of each context after a cancel found its registers marked for refill and waited a
  cycle in L5 for the SRAM.
- A slot that held a two-atom packet and a commit or cancel packet gave the decode stage three
  entries for its two slots, and took two cycles.
- Once the refill read was moved earlier, five stalls were left where a call's SRAM write, one
  cycle ahead of a cancel and a return in one context, held the single port.

Fixes
-----

- A return that will take its target from the stack, and whose context will not have a valid top
  register in L5, has its entry read in L4, from the pointer that it will find in L5.
  That read has the port ahead of a refill and of a waiting write.
- A push's SRAM write waits in a one-entry register while a read holds the port, and a read of the
  waiting address takes the register's value.
- The decode stage passes a commit or cancel beside the two records of a slot, marked as ahead of
  or behind them, and the window takes all three in one cycle.
  A commit behind two records waits while the window's two ranges of implicitly committed records
  are in use.

The stack recurrence itself is no longer than before.
The specification's Return stack, Speculation window and Lane pipeline sections describe the new
behaviour and the one remaining stall (a return whose read a push kept from the port).

Results
-------

==============================  ==========  ==========  ==========
                                before      early read  all fixes
==============================  ==========  ==========  ==========
stalls, lanes 0 to 3            73          14          0
``trc_ready`` low in window     21          4           0
lane_beats_per_kcycle           992         998         1000
lane cells, synthesized         23,612      23,871      24,106
==============================  ==========  ==========  ==========

The figure has no margin: one lost cycle in the window would read 999.
Every bench run passes at the top and lane levels
(``signoff run --only lock,design,bench``, at commit 3f6111d).
Coverage of the top bench is 99.56% of lines and 99.50% of branches, and the top's mutant run
caught 29 of 30 and 15 of 20 in control logic.
Two survivors only change when a refill happens, which no output shows, and the third sits in the
wait of an event on full ranges, which no bench run reaches.

What the bench does not reach is listed in ``tb/pending``: a flush in the cycle of a cancel or of a
commit, and an event that waits on full ranges or meets an implicit commit.
The window's pointers for a cancel in the cycle of a flush were corrected by reading the RTL during
this work, not by a failing test.
