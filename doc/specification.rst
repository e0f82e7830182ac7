Finfoot-TDU specification
=========================

Finfoot-TDU decodes four streams of branch-broadcast instruction trace into
64-bit branch records and writes them, ordered by timestamp interval, to a
capture memory controller over a 256-bit AXI4-Stream. It is built in ASAP7
with an 850 MHz core clock as one top level (``tdu_top``) holding four copies
of a hardened lane (``tdu_lane``, instances ``u_lane0`` to ``u_lane3``) and
one hardened merge (``tdu_merge``, instance ``u_merge``).

The lanes are numbered 0 (south-west), 1 (north-west), 2 (south-east) and
3 (north-east). The ports and registers are listed in the interface
description (Finfoot-TDU interface, all sections), which is the document to
verify from. This document gives the function, the structure and the sizes.

Levels and sizes
----------------

========= ============= ======== ================== ================== =============
level     module        copies   planned cells      synthesized cells  SRAM macros
========= ============= ======== ================== ================== =============
top       ``tdu_top``   1        10,000 of its own  7,015 of its own   none
lane      ``tdu_lane``  4        24,000 each        23,612 each        4 each
merge     ``tdu_merge`` 1        18,000             19,363             8
========= ============= ======== ================== ================== =============

The synthesized counts are those of the project's synthesis at commit
5801a82 (lane, 32 contexts) and 72e21ac (top and merge). The top's own logic
and the merge stay at their synthesized sizes, which are the function's, and
are not padded or cut to the plan's estimates.

The number of contexts per lane, ``NUM_CONTEXTS`` in the package
``tdu_pkg``, sets the size of the lane. It may lie between 8 and 32 and is
32, the value that brings the synthesized lane nearest its planned 24,000
cells (16 contexts gave 16,627 cells). It is a package parameter and is
never overridden per instance, so the four lanes are one hardened block.
With 32 contexts each context's return stack holds 8 entries, and the stack
recurrence selects the top of stack among 32 contexts.

Trace stream
------------

A beat on ``trc_data`` holds four 64-bit slots. Slot ``s`` is
``trc_data[64*s+63:64*s]``, and within a slot byte 0 (bits 7:0) is the first
byte of the stream. A beat is accepted on a rising edge of ``core_clk`` with
``trc_valid`` and ``trc_ready`` both high. Lane ``k`` receives slot
``slot_map[k]`` of every accepted beat while it is enabled (register CTRL).
Each lane decodes its own byte stream. Nothing ties the streams together
but the timestamps in them.

Packets
~~~~~~~

Every packet starts with a header byte. Multi-byte values are little-endian,
so the first payload byte holds the least significant bits.

=============== ================ ======= ===================================
packet          header           bytes   payload
=============== ================ ======= ===================================
pad             ``0x00``         1       none
sync            ``0x01``         8       bytes 1 to 6 are ``0x00``, byte 7 is
                                         ``0x80``
context         ``0x02``         2       byte 1 bits 4:0: context number,
                                         bits 7:5 ignored
call            ``0x08``         8       byte 1 flags, byte 2 zero, bytes 3 to
                                         5 target bits 23:0, bytes 6 and 7
                                         return address bits 15:0
return          ``0x09``         8       byte 1 flags, byte 2 zero, bytes 3 to
                                         7 target bits 39:0
exception       ``0x0A``         8       byte 1 flags, byte 2 bits 6:0 vector
                                         number, bit 7 ignored, bytes 3 to
                                         7 target bits 39:0
commit          ``0x0C``         1       none
cancel          ``0x0D``         1       none
timestamp       ``0x10 + n``     n + 1   n from 1 to 7, bytes 1 to n time bits
                                         8n-1:0
branch          ``0x20 + n``     n + 1   n from 1 to 6, bytes 1 to n target
                                         bits 8n-1:0
atom            ``0x81`` to      1       see below
                ``0xFF``
=============== ================ ======= ===================================

Every other header value is a decode error. Bit 0 of the flags byte of a
return or an exception, when set, means that the target is omitted; its
target bytes are then ignored. The other flag bits are ignored.

An atom header ``1aaaaaaa`` carries a count and the atoms. The most
significant set bit of the low seven bits marks the count, and the bits below
it are the atoms, bit 0 first, where 1 means taken. ``0x81`` carries no atom,
``0x83`` one taken atom, and ``0xC0`` six not-taken atoms.

Alignment
~~~~~~~~~

After a core reset a lane is not aligned. It discards bytes until it finds
the eight bytes of a sync packet, at any byte offset and across slot
boundaries, and is aligned from the byte that follows. While aligned, a sync
header is taken as an eight-byte packet without effect, and its payload is
not checked. A decode error gives an error record and returns the lane to
the unaligned state, and the search for a sync starts at the byte after the
failing header.

Pad bytes between packets are discarded without using a decode slot, so a
slot of eight pads costs nothing (see Throughput).

Records
-------

Every record is 64 bits.

========= ============================================================
bits      field
========= ============================================================
63:60     kind: 1 branch, 2 call, 3 return, 4 exception, 5 timestamp,
          6 context, 15 error
59:58     lane, zero from the lane and written by the merge
57:53     context
52:48     flags: bit 48 speculative history, bit 49 no target, bit 50
          wrap, bit 51 not taken, bit 52 zero
47:0      target address
========= ============================================================

A timestamp record holds the lane time in bits 55:0 in place of the context,
flags and target, and bits 57:56 are zero. A context record holds zero in
bits 47:0. An error record holds the header byte that failed in bits 7:0 and
zero in bits 47:8.

Decode
------

Each lane keeps a current context, a 56-bit lane time, and for each context a
48-bit last address and a return stack. All are zero after a core reset.
A decode error changes none of them.

- A context packet sets the current context to its number modulo
  ``NUM_CONTEXTS`` and gives a context record, which carries the new
  context.
- A timestamp packet with n bytes replaces bits 8n-1:0 of the lane time and
  gives a timestamp record with the new lane time.
- A branch packet with n bytes gives a branch record whose target is the last
  address with bits 8n-1:0 replaced.
- An atom packet gives one branch record for each atom, in order, with the
  last address as target and the not-taken flag set for a not-taken atom.
- A call gives a call record. Its target is the last address with bits 23:0
  replaced, and its return address, which is pushed on the context's stack,
  is the last address with bits 15:0 replaced. Both are formed from the last
  address as it was before the call.
- A return pops the context's stack. Its target is the popped entry when the
  target is omitted, else the last address with bits 39:0 replaced. An
  omitted target with an empty stack gives a return record with target zero
  and the no-target flag.
- An exception takes the entry of the exception-vector table selected by its
  vector number (bits 47:0 of the entry) when the target is omitted, else the
  last address with bits 39:0 replaced. It does not touch the stack.
- Every branch, call, return and exception record with a target sets the last
  address of the current context to that target. An atom record does not
  change it.
- Commit and cancel act on the speculation window. Sync and pad give nothing.

Records carry the current context in bits 57:53, timestamp records aside.

Return stack
------------

Each context has a ring of ``STACK_DEPTH`` = 256 / ``NUM_CONTEXTS`` entries
(8 with 32 contexts) with a top index and a count from 0 to
``STACK_DEPTH``. A push advances the top index, writes the entry and
increments the count unless it is already full. A push onto a full stack
overwrites the oldest entry and sets the wrap flag of the call record. A pop
of a non-empty stack returns the entry at the top index, moves the top index
back and decrements the count. A pop of an empty stack changes nothing.

The top two entries of each context are held in registers and all entries in
a 256x64 SRAM (``fakeram_256x64``), at address ``context * STACK_DEPTH +
index``. The SRAM has one port. Every push writes the SRAM as well as the
registers. When a read takes the port in the same cycle, or an earlier write
is still waiting, the write waits in a pending write register of one entry
and is made in the next cycle in which the port is free. A read of the
address that waits there returns the pending value, so the SRAM and the
pending write together always hold the whole ring.

A pop reads the SRAM to refill a register that it empties. When pops follow
each other in one context, the read data is bypassed into the top register.
A return that takes its target from the stack, and whose context will not
have a valid top register when it reaches L5, has its entry read while it is
still in L4, from the pointer that it will find after the operation in L5
and after a cancel ahead of it among its own two packets. That read takes
the port ahead of a refill and of a waiting write. It gives way only to a
push in the same cycle that finds a write already waiting, and the return
then stalls in L5 for one cycle for its own read. A return that the window
holds in L5 behind a cancel among its own packets can also need one more
cycle for a second read when it is released. The pop, the pointer update
and the selection of the next top of stack among the ``NUM_CONTEXTS``
contexts on 48 bits complete in one cycle, so returns can follow each other
in every cycle in one context.

Speculation window
------------------

Every record that a lane forms is written into its speculation window, two
``fakeregfile_128x64`` macros holding 256 records. Bank 0 holds records with
even sequence numbers and bank 1 the odd ones, so two records can be written
and two read in every cycle. Records are either committed or speculative.
Only committed records leave the lane, in order.

In one cycle the window takes two entries in stream order, each a record, a
commit or a cancel. When two atoms of one atom packet and a commit or cancel
packet start in one slot, it takes the two records together with the commit
or cancel ahead of them or behind them, as in the stream. A commit behind two
records waits, with the second record, while the window holds two ranges of
implicitly committed records (see below), or holds one while a flush or the
first record commits implicitly in the same cycle. It does not wait when the
second record itself commits the window implicitly.

- A commit packet commits every speculative record and loads each context's
  checkpoint of its stack pointer (top index and count) from the live
  pointer.
- A cancel packet removes every speculative record and restores every
  context's stack pointer from its checkpoint in one cycle. The two stack
  registers of every context are marked for refill, and the context's next
  pop takes its entry from the SRAM (see Return stack). The current context,
  the lane time and the last addresses are not restored.
- An entry that a cancelled call overwrote, after a pop that the cancel
  undoes, is not restored. A later pop returns what the SRAM then holds,
  which is the cancelled call's return address.
- When a record is written and the window then holds
  ``IMPLICIT_COMMIT_RECORDS`` = 248 speculative records, all of them are
  committed implicitly, and each leaves with the speculative-history flag
  set. Timestamp records are the exception, because bit 48 is part of their
  time. An implicit commit leaves the checkpoints as they are, so a later
  cancel still restores the pointers of the last commit packet.
- A flush request from the merge (``rec_flush``) commits every speculative
  record already in the window implicitly in the same way. Records still in
  L4 and L5 are not flushed. A flush commits the records written before its
  cycle. The entries that the window takes in that cycle act after it, so a
  cancel among them removes only later records.
- The lane keeps at most two ranges of implicitly committed records that have
  not yet left. A commit packet that would start a third waits until the
  oldest range has left, which can only happen when flushes and commit
  packets alternate within the unsent records.
  A commit packet that the window takes second in the cycle of a flush also
  waits while one range is held, even where the flush joins that range, so
  in that case it waits one cycle longer than the rule needs. For the same
  reason a commit packet that the window takes in the cycle after a flush or
  an implicit commit waits one cycle while one range is held, even where
  that flush or implicit commit joined the held range.

Speculation is all or nothing. Every record counts as speculative from its
window write to the next commit packet or implicit commit, and the
checkpoints are zero after a core reset.

The implicit commit is placed short of the 256 entries so that a lane whose
commit packets do not come keeps one slot per cycle. The output sees the
committed records two cycles after the write that commits them and reads
them at once, and the free count shows each read two cycles after it is
made. The window therefore takes records in the three cycles after the
implicit commit before any entry comes free, which is at most six records at
two a cycle. The point must not exceed 250, and 248 leaves a margin of two
entries.

Timestamp hold
~~~~~~~~~~~~~~

A lane raises ``rec_hold`` while its window holds a timestamp record,
committed or speculative, that has not yet been sent to the merge. The merge
uses it to keep other lanes' newer records back (see Merge order). The signal
rises in the cycle after the timestamp's window write and falls no earlier
than the cycle after the record is sent, so the merge never sees a
timestamp in neither place.

Exception-vector table
----------------------

Each lane holds 128 entries of 64 bits in a ``fakeram7_128x64`` macro,
reached over the configuration port. A write of the low word of an entry
stores it in a holding register. A write of the high word writes the whole
entry, high word and held low word, in one cycle. A read of either word reads
the SRAM. A configuration access waits at most one cycle for the SRAM, and
then stalls the lane's decode for one cycle. An exception lookup in the same
cycle as a configuration write reads the old entry, so every lookup returns a
whole old or a whole new entry.

Lane pipeline
-------------

========= ====================== ==========================================
stage     unit                   work
========= ====================== ==========================================
L1        input port             register ``slot_valid`` and ``slot_data``,
                                 write the input buffer
L2        byte aligner           find the packet boundaries of a slot from
                                 the entry offset, skip pads, find syncs
L3        packet parser          take up to two packets from the slot and
                                 the next one, decode type and payload
L4        decode                 expand atoms, track context and lane
                                 time, schedule stack operations, start
                                 the stack read for a return, start a
                                 vector read
L5        record formation       merge compressed addresses, pop or push
                                 the stack, take the stack or vector
                                 target, form up to two records
L6        speculation window     write up to two records, one per bank
========= ====================== ==========================================

The input buffer holds ``SLOT_CREDITS`` = 12 slots. The lane returns one
``slot_credit`` pulse for every slot that leaves it. Address reconstruction
sits in L5 rather than L4 because an omitted exception target arrives from
the vector SRAM in L5, and a branch behind it in the same cycle needs it as
its base. The lane's output reads committed records from the window, two per
cycle, and sends them on ``rec_data`` while it holds credits from the merge.

Return latency
~~~~~~~~~~~~~~

A return packet is written into the window at the end of L6, six cycles
after the slot in which it starts is at the lane's input port (L1). This
holds for a return that is not queued behind earlier trace of its lane and
whose slots arrive in consecutive cycles. Earlier trace holds a return back
while the input buffer or the window stalls the lane, and a second stack
operation or an atom run among its own two packets delays it as well.

Two stalls can fall on a return that is not queued, and each costs it one
cycle:

- a configuration access to the vector table, either a read of one of the
  lane's vector words or a write of an entry's high word, which holds decode
  for one cycle whether or not a lookup is pending (see Exception-vector
  table);
- a stack read that a push kept from the SRAM port (see Return stack).

A return therefore reaches the window 7 cycles after L1 when one of these
falls on it, and 8 cycles after L1 when both do. The architecture's bound of
6 cycles is met only when neither does. A commit packet ahead of the return
among its own two packets, taken by the window in the cycle after a flush
while a range of implicitly committed records is held, waits one cycle (see
Speculation window) and adds a cycle to the return as well. The bench does
not measure that case.

The stack conflict needs three contexts, with calls and returns at full
rate and a context packet ahead of each return in its slot. Both returns
below find their context's top register empty, as a cancel leaves it. A
call meets the early read of a return in another context, so its SRAM write
waits. The return's context holds a second entry, so the refill after the
return takes the port in the next cycle, and a call in that context one
cycle later still finds the write waiting.
That call keeps the return in a third context, which follows it, from its
early read, and this return stalls in L5 for its own read.

Throughput
~~~~~~~~~~

A lane accepts one slot per cycle as long as each slot starts at most two
packets other than pads and syncs and gives at most two records. A packet
counts in the slot where it starts. The merge passes at most four records a
cycle for all four lanes together, and at most one timestamp record every two
cycles for all four lanes together (see Merge order). The lanes therefore
keep this rate only while their streams together give no more than four
records a cycle and no more than one timestamp record every two cycles, on
average over the depth of the windows and FIFOs. An
atom packet of n atoms gives n records, so longer atom runs take more cycles.
Call, return and exception packets are eight bytes long, so at most one stack
or vector operation starts per slot on average. Back-to-back returns in one
context run at one slot per cycle.

Top data flow
-------------

The top registers the trace beat at the west edge, steers slot
``slot_map[k]`` to lane ``k`` in a 4x4 selector, and carries it to each lane
in three register stages. The lane registers it at its port, so a beat
reaches the farthest lane's input register four clock edges after it is
accepted at the pins.

Flow control from lane to top is by credits. The top keeps a credit count for
every lane, which starts at ``SLOT_CREDITS``, falls by one for every beat
sent to the lane, and rises by one for every ``slot_credit`` pulse. The credit
pulses return through three register stages. ``trc_ready`` is registered and
is high only while every enabled lane holds at least one credit after the
current cycle's updates, and the core domain is not in reset. With no lane
enabled every beat is accepted and dropped.

A write of CTRL takes effect as one update between two core cycles, so every
beat is steered entirely by the old or entirely by the new slot map and
enables. A disabled lane keeps decoding the slots it has already received.

Merge
-----

The merge holds a FIFO for each lane made of two ``fakeregfile_128x64``
macros written and read together as one memory of 128 entries, each a record
pair. It grants credits to each lane, one for each free entry, with no more
than ``MERGE_MAX_CREDITS`` = 8 outstanding, and only while the lane's timestamp
queue has room for two timestamp records for every outstanding credit.

Merge order
~~~~~~~~~~~

Every record has a lane time, the time of the latest timestamp record before
it in its lane's stream (zero before the first). The merge keeps, for each
lane, a queue of the times of the timestamp records in that lane's FIFO
(``MERGE_TIME_QUEUE`` = 16 entries) and the newest timestamp time that the
lane has sent. A lane holds a timestamp older than time t when:

- the oldest timestamp record in its FIFO, the first in its lane's order,
  has a time below t, or
- its FIFO holds no timestamp record, ``rec_hold`` is high, and the newest
  timestamp time that the lane has sent is below t.

A record of lane j with lane time t may leave unless another lane holds a
timestamp older than t. A timestamp record of lane j with time t may leave
unless another lane holds a timestamp older than t, or a lower-numbered lane
holds one equal to t. Timestamp records therefore leave in order of time
except around a release (see Stalls), lanes drain in parallel between
timestamps, and an empty lane holds nobody back. Records of one lane always
leave in their lane's order.

Up to four records leave in each cycle, at most two from one lane, as one
256-bit AXI4-Stream beat. Lanes are offered slots in a rotating order, which
advances every cycle, and each takes up to two records until the four slots
are used. A second record from a lane may go with the first only if it is
not a timestamp record. Each timestamp record needs a fresh comparison, so
at most one timestamp record leaves every two cycles.

Where the tie rule meets a lane that has no timestamp in its FIFO but holds
one in its window, a newest-sent time equal to t counts as an equal
timestamp, so the order stays deterministic.

Stalls
~~~~~~

A stalled cycle is one in which at least one FIFO holds a record, the merge's
own output stage can take a beat, and no record leaves. The stage holds the
beat on ``m_axis_*`` and one more in a skid register, and it can take a beat
while its skid register is empty, whatever ``cap_tready`` is. The merge counts stalled
cycles. The count holds in other cycles, returns to zero whenever a record
leaves, and stops at 32. A stall runs from one record leaving to the next.

In a stalled cycle in which the count reaches ``FLUSH_CYCLES`` = 16, or
already stands at 16 or more, the merge pulses ``rec_flush`` for one cycle to
every lane whose ``rec_hold`` is high and that has had no flush since the
stall began and since its ``rec_hold`` last rose. The flush commits the
lane's speculative records (see Speculation window). A lane whose
``rec_hold`` rises later in the stall, after an earlier flush, therefore gets
a flush of its own in the first stalled cycle after the merge has registered
that ``rec_hold`` high. Every flush sets the count to 16, so the release
below waits 16 stalled cycles after the latest flush. In a stalled cycle in
which no lane qualifies no flush is sent, and the count rises as usual, so a
count of 16 with no ``rec_hold`` high sends nothing and counts in neither
FLUSHES nor IRQ_STATUS bit 9.

A lane can still hold a timestamp back after its flush, when a cancel has
removed the timestamp that the flush was sent for and the lane has written a
new speculative one before its ``rec_hold`` fell. A release is therefore made
only in a settled stall. A stall is settled in a cycle in which the head of
every non-empty FIFO has been loaded in that cycle and in the one before,
and in which no lane with an empty FIFO held back a head in the cycle
before. A lane holds back a head that is not a timestamp record when it
holds a timestamp older than the head's lane time, and a timestamp record at
the head when it holds one older than its time, or equal to it from a
lower-numbered lane (see Merge order). That cycle's comparison decides it,
with the merge's copy of ``rec_hold`` of that cycle, which the merge
registers one cycle after its pin. A FIFO is empty when it holds no record.
A record on ``rec_valid`` in one cycle is in the merge's input register in
the next, where it is not yet in the FIFO, and in the FIFO from the cycle
after.

In a stalled cycle in which the count stands at ``RELEASE_CYCLES`` = 32, every
lane whose FIFO is empty, which held back a head in the cycle before, and
whose copy of ``rec_hold`` is high in the present cycle, is flushed again,
whether or not it had a flush earlier in the stall. The count returns to 16
as after any flush. Such a flush is repeated every 17 stalled cycles for as
long as the lane keeps ``rec_hold`` high without sending a record, which
needs a new speculative timestamp in its trace before every flush arrives,
and no release is made in that time. A lane that holds back no head neither
stops the release nor gets this flush.

When the count stands at 32 in a settled stall, the head record of the
lowest-numbered non-empty FIFO leaves regardless of order. The release ends
the deadlock that a backward step of trace time can cause, for example when
the traced chip restarts and its time begins again from zero. After such a
step the order of the records around it is not defined. A release always
takes the head of the lowest-numbered non-empty FIFO. When that lane's records are held back by another lane's
queued step while its own time is still below that of the other lane's
records ahead of the step, each release frees one of its records, and the
merge drains at about one record every 33 cycles until its time passes
theirs. While time rises on every lane, the oldest timestamp in a
FIFO is also its lowest, so in a stall the lane that holds the oldest
timestamp has an empty FIFO and holds back a head, and the stall never
settles. That lane is
flushed until its timestamp reaches its FIFO, so the rule orders all records
and no release is made.

Every cycle in which a flush is sent counts once in FLUSHES and sets
IRQ_STATUS bit 9, however many lanes the flush reaches. Every release counts
in RELEASES and sets bit 8.

Capture output
~~~~~~~~~~~~~~

Each beat on ``cap_tdata`` holds up to four records, packed from slot 0
upward, ordered by lane number and then by the lane's order. The merge writes
the lane number into bits 59:58 of each record. ``cap_tkeep`` has eight bits
set for each slot that holds a record, and ``cap_tlast`` is high on every
beat. ``cap_tvalid`` and the data are held until ``cap_tready`` is high.

Registers and configuration
---------------------------

The AHB-Lite port on ``hclk`` holds no state that the trace path uses. Every
register, counter and vector-table entry lies in the ``core_clk`` domain and
is reached by a request and acknowledge handshake through two-stage
synchronizers, with ``hreadyout`` low until the access completes. Inside the
core domain the top forwards accesses to the lanes and the merge over their
configuration ports (``cfg_*``). The register map is in the interface
description (Finfoot-TDU interface, Registers).

Counters are 32 bits wide, counted in ``core_clk``, wrap at the top, and are
read as a snapshot taken in the core cycle that serves the read. Interrupt
status bits are sticky in ``core_clk`` and cleared by writing 1. Only the
pending level, status AND enable, is synchronized to ``hclk`` and drives
``irq``.

Stall interrupt
~~~~~~~~~~~~~~~

IRQ_STATUS bit 10 flags a trace input that stays stalled. STALL_LIMIT (16 bits) sets the length of a stall run, counted in
stalled core edges at the pins, at which IRQ_STATUS bit 10 is set. The run
is taken from the same registered stall signal that STALLS counts, which is
low in core reset. A 16-bit run counter is zero while that signal is low,
counts up while it is high and holds at 0xFFFF. A hit is formed when the
counter reaches STALL_LIMIT - 1 with a non-zero limit, in the cycle after
the run's L-th edge, and a flag that clears with the run lets only the first
hit of a run through. The hit passes the event register that the other
interrupt events use, so bit 10 is set at edge E(L+2) of the run, E1 being
its first stalled edge. The interface description (Finfoot-TDU interface,
Registers, Stall interrupt) gives the outcome of writes, clears and resets
that meet a run.

Floorplan
---------

Every outline lies on a grid of 1.728 um in x and 8.64 um in y, where the
placement sites, the rows and the M4 to M7 tracks of ASAP7 meet, so that the
partitions' pins and free M6 tracks fall on the top's tracks in every copy.
Utilization is standard cells, taps and macros over the core area, as the
design-area report and the sign-off figure count it, and is measured on the
routed layout.

============ ================== ============== ===================
level        die (um)           utilization    routed
============ ================== ============== ===================
lane         112.32 x 112.32    54%            54.3%
merge        81.97 x 150.93     52%            52.1%
top          326.59 x 250.56    not set        not applicable
============ ================== ============== ===================

The routed lane holds 6,721 um2 (1,625 um2 of it the four SRAMs), so 54%
needs a core of 12,446 um2, 111.6 um square. On the grid the die is 112.32
um square with a core of 111.24 um, which gives 54.3%. The merge's height is
set by two macro columns of four regfiles with a 15 um gap at mid-height,
and its routed 6,316 um2 at 52% give a core 80.9 um wide, 1,498 sites, so
the die is 81.97 um wide. The port budgets that flat timing gave the
partitions took most of the merge's hold buffers away, which is why its
outline is one grid step narrower than the first routed merge's.

The top's outline follows from the partitions and the channel rule. The
west channel is the widest that the x grid allows within 12 um, and the east
channel the nearest to it on the grid that stays within 12 um, so the width
is 112.32 + 10.37 + 81.97 + 9.61 + 112.32 = 326.59 um. The height is two
lanes and the middle regions of at least 20 um, rounded up to the y grid
(112.32 + 25.92 + 112.32 = 250.56 um), so the die holds 81,831 um2.

The lanes sit in the four corners, the east pair mirrored (MY), with their
macros along their outer edges and their pins on the edge that faces the
centre column. The merge sits at the centre between x = 122.69 and 204.66
um and y = 51.84 and 202.77 um. The two plain channels between the lanes and
the merge are 10.37 and 9.61 um wide (at most 12 um). The middle regions
between the south and north lanes are 25.92 um high and hold the trace input
stages (west) and the capture output stage (east). The region south of the
merge holds the AHB-Lite interface, the handshake, the core-side registers,
the counters and the clock root, and the region north of it the last trace
stage of the north lanes. The top computes these positions from the
partitions' abstracts.

Partitions route on M1 to M6 and leave every third M6 track free, and their
abstracts open those tracks to the top. The top routes signals up to M7, and
M8 and M9 carry its power grid, which reaches the partitions' M6 straps.

Clock tree
----------

``core_clk`` enters on the south edge at the centre. A root buffer in the
south region drives an M7 trunk north over the merge to the die centre,
where it splits on the top's M6 tracks to a level-1 buffer in each vertical
channel at mid-height. Each level-1 buffer drives level-2 buffers at matched
distance, one for each partition clock pin and for each group of the top's
registers, the same number on each side. The merge's clock pin, at
mid-height of its west edge, hangs on the west level-1 buffer, so root,
trunk and split are shared by every partition. The taps are balanced with
the tree's own buffers and matched wire at the typical corner.

A tap is the end of a level-2 branch: a partition's clock pin, the input of
the buffer from which the tree builder grows the local tree of one group of
the top's registers, or a clock gate of the top, which is moved to the end
of a branch of its own and followed by a buffer of the same kind. Root,
level-1 and level-2 buffers are ``BUFx12f`` (LVT). The tree's nets are routed
on M6 and M7 at twice the width and spacing, and the level-2 branches are
laid out at matched length, the merge's branch running down the west channel
and back up to its pin. Balancing steps a level-2 buffer down to ``BUFx10``
or ``BUFx8`` one size at a time, and keeps a step only where the tap spread
at TT shrinks. The top's register groups are then padded with clock buffers
after their taps to the middle of the partitions' register arrivals. The
tap report gives every tap's arrival and the spread at SS, TT and FF on the
routed top with extracted wires, and fails a corner whose spread exceeds
20 ps. It also fails while the clock pin of a lane or the merge is not the
load of a level-2 branch, because such a pin would be left out of the
spread.

Inside each partition the SRAM clock pins hang on an early branch that
reaches them 30 to 70 ps before the registers, which saves hold buffers on
the SRAM inputs. The partitions' own trees have a mean latency of 217 ps
(lane) and 201 ps (merge) at SS, and the top's registers are padded to the
middle of those delays. The west group, which captures the trace input, gets
one pad less and is clocked about 12 ps earlier at TT, because its hold
against the ports' minimum of 0 counts from the mean arrival of the top's
registers, while its setup has over 250 ps in hand.

============================================= ============ ==============
budget                                        limit        first routed top
============================================= ============ ==============
insertion, root to any flop, SS               600 ps       395 ps
skew across the hierarchy, SS                 100 ps       48 ps
H-tree tap spread, SS, TT and FF              20 ps        9.9, 7.3, 5.8 ps
============================================= ============ ==============

Clocks and resets
-----------------

========== ============ ========================================
clock      frequency    domain
========== ============ ========================================
core_clk   850 MHz      everything but the AHB-Lite interface
hclk       200 MHz      AHB-Lite interface, handshake and irq
========== ============ ========================================

The two clocks are asynchronous. ``core_rst_n`` and ``hresetn`` each pass
into their own domain, and ``core_rst_n`` also into the ``hclk`` domain,
through a two-stage synchronizer whose stages reset asynchronously
(``DFFASRHQNx1``, non-scan, bypassed by ``test_mode``), followed by one
ordinary register. Every other register, the port gates among them, uses
that register's output, so a reset is asserted and released on a clock edge
of its own domain. No ASAP7 scan flip-flop has an asynchronous reset, so
every other register resets synchronously.

A core reset takes effect at the second ``core_clk`` edge after
``core_rst_n`` falls at the latest. From the edge at which the core domain
enters reset, ``trc_ready`` and ``cap_tvalid`` are low, no beat is accepted
or sent, and AHB accesses to the core domain complete with an ERROR response.
The partitions receive the core reset on ``rst_n`` and register it once more.

A reset of one domain leaves the other running. Every register that the
trace path uses, and every counter and interrupt status bit, is in the
``core_clk`` domain under core reset. During ``hresetn`` alone the trace path
keeps decoding with its configuration, and ``hreadyout`` is high.

Test
----

Scan is full scan with clock gating, in two modes, functional (``func``,
``scan_en`` and ``test_mode`` at 0) and scan shift (``shift``, both at 1,
with both clocks at 100 MHz). Clock gates are ``ICGx1`` cells behind a
wrapper with ``SE`` on ``scan_en``. Synchronizers and SRAMs sit behind
wrappers too, and each SRAM wrapper gates the macro's clock with its access
enable. The non-scan flip-flops are the reset synchronizers' stages and the
first stage of each data synchronizer.

There are nine chains. Chains 0 to 7 run through the top's ``core_clk``
registers and then through lane ``c / 2`` (its chain ``c mod 2``), and
chains 0 and 1 end with the merge's two chains. Chain 8 holds the ``hclk``
registers. Chains never mix clock domains, so they need no lockup latches.
In the top the flip-flops behind one clock gate are stitched in one run, so
that few scan hops cross between gated branches of the tree.
ASAP7's scan flip-flop has only an inverted output, so a chain can invert
its data.
