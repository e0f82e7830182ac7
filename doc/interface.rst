Finfoot-TDU interface
=====================

This document gives what is seen at the ports and registers of
Finfoot-TDU, fully enough to verify the design from. The function behind it
is in the Finfoot-TDU specification.

Top-level ports
---------------

=================== ===== ======== ========= ====================================
port                dir   width    clock     function
=================== ===== ======== ========= ====================================
``core_clk``        in    1                  core clock, 850 MHz
``core_rst_n``      in    1        async     core reset, active low
``hclk``            in    1                  AHB-Lite clock, 200 MHz
``hresetn``         in    1        async     AHB-Lite reset, active low
``trc_valid``       in    1        core_clk  trace beat valid
``trc_ready``       out   1        core_clk  trace beat accepted when both high
``trc_data``        in    256      core_clk  four 64-bit stream slots
``cap_tvalid``      out   1        core_clk  capture beat valid
``cap_tready``      in    1        core_clk  capture beat taken when both high
``cap_tdata``       out   256      core_clk  up to four records
``cap_tkeep``       out   32       core_clk  eight bits for each record slot
``cap_tlast``       out   1        core_clk  high on every beat
``hsel``            in    1        hclk      AHB-Lite select
``haddr``           in    16       hclk      byte address
``htrans``          in    2        hclk      transfer type
``hwrite``          in    1        hclk      write
``hsize``           in    3        hclk      size, only word (2) is accepted
``hburst``          in    3        hclk      ignored
``hprot``           in    4        hclk      ignored
``hwdata``          in    32       hclk      write data
``hready``          in    1        hclk      bus ready
``hreadyout``       out   1        hclk      transfer done
``hrdata``          out   32       hclk      read data
``hresp``           out   1        hclk      1 for ERROR
``irq``             out   1        hclk      interrupt, high while pending
``scan_en``         in    1        static    scan shift enable
``test_mode``       in    1        static    test mode
``scan_in``         in    9        both      chain inputs, chain 8 on hclk
``scan_out``        out   9        both      chain outputs
=================== ===== ======== ========= ====================================

Trace input
~~~~~~~~~~~

A beat is accepted at a rising ``core_clk`` edge at which ``trc_valid`` and
``trc_ready`` are both high. ``trc_ready`` is a register output and may be
low with ``trc_valid`` low or high. ``trc_valid`` may fall without a beat
being accepted. ``trc_ready`` is low from the edge at which the core domain
enters reset until it leaves reset, and then rises as soon as every enabled
lane has credit, which is the first edge after reset is released.

Capture output
~~~~~~~~~~~~~~

This is an AXI4-Stream master. ``cap_tvalid`` stays high, with the data
unchanged, until a rising edge at which ``cap_tready`` is high. Record slot
``i`` is ``cap_tdata[64*i+63:64*i]`` and is valid when ``cap_tkeep[8*i+7:8*i]``
is all ones. Valid slots are packed from slot 0 upward, so ``cap_tkeep`` is
one of 0x000000FF, 0x0000FFFF, 0x00FFFFFF and 0xFFFFFFFF. ``cap_tvalid`` is
low while the core domain is in reset, and a beat that was offered is
dropped by the reset.

The merge's count of stalled cycles (Finfoot-TDU specification, Merge,
Stalls) is zero after a core reset, as it is after a record leaves. The
first flush of the first stall after a reset is therefore sent after 16
stalled cycles, as in every later stall, and a record held back by a lane's
speculative timestamp reaches ``cap_tdata`` as many cycles after its beat as
it would later in the same traffic.

AHB-Lite
~~~~~~~~

A transfer starts in an address phase with ``hsel``, ``hready`` and
``htrans`` NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait OKAY
response. Every accepted access takes several ``hclk`` cycles with
``hreadyout`` low while it crosses to the core domain and back. An ERROR is a
two-cycle response: ``hresp`` high with ``hreadyout`` low, then ``hresp``
high with ``hreadyout`` high. ``hrdata`` is valid in the last cycle of a read
with an OKAY response.

An access gets ERROR when ``hsize`` is not a word, when the address is not
word-aligned or not mapped, or when it starts while the core domain is in
reset. An access that starts in reset changes nothing. A core reset that
arrives while an access is under way ends it with ERROR, except within about
two ``hclk`` cycles of its completion, where the synchronizer may still let
it end with OKAY. A write to a read-only register is ignored with OKAY, and
``hrdata`` is 0 for writes. During ``hresetn`` ``hreadyout`` is high,
``hresp`` is low and ``irq`` is low.

The AHB-Lite side leaves reset at the third rising ``hclk`` edge after
``hresetn`` rises, and the first address phase served is the one sampled at
the fourth. Likewise the first access served after a core reset is the one
sampled at the fourth ``hclk`` edge after ``core_rst_n`` rises, because the
AHB-Lite side learns of the core reset through a third reset synchronizer.
Earlier transfers see ``hreadyout`` high and complete without effect, or with
ERROR while the core is in reset.

Registers
---------

Addresses are byte addresses on ``haddr``. Every register is 32 bits wide and
lies in the ``core_clk`` domain.

=========================== ======== ============ ======================================
address                     access   reset        contents
=========================== ======== ============ ======================================
0x0000 ID                   RO       0x54445502   identification
0x0004 CTRL                 RW       0x0000E40F   bits 3:0 lane enables, bits 15:8 slot
                                                  map (lane k reads slot bits 9+2k:8+2k)
0x0008 IRQ_STATUS           RW1C     0            see below
0x000C IRQ_ENABLE           RW       0            one enable per status bit
0x0010 + 4k BEATS k         RO       0            beats sent to lane k (k = 0 to 3)
0x0020 STALLS               RO       0            cycles with trc_valid high and
                                                  trc_ready low
0x0024 COUNT_CLEAR          WO       0            writing 1 to bit 0 clears BEATS and
                                                  STALLS
0x0028 STALL_LIMIT          RW       0            bits 15:0 stall run length at which
                                                  IRQ_STATUS bit 10 is set, 0 for never
0x0030 + 4k RECORDS k       RO       0            records of lane k sent on the capture
                                                  output
0x0040 RELEASES             RO       0            order releases of the merge
0x0044 FLUSHES              RO       0            cycles in which the merge sent a flush
                                                  to one or more lanes
0x004C MERGE_CLEAR          WO       0            writing 1 to bit 0 clears RECORDS,
                                                  RELEASES and FLUSHES
0x1000 + 0x400k + 8i        RW       unknown      vector entry i of lane k, bits 31:0
0x1004 + 0x400k + 8i        RW       unknown      vector entry i of lane k, bits 63:32
=========================== ======== ============ ======================================

Unused bits read 0. Write-only registers read 0. Every other address in
0x0000 to 0x1FFF that the table does not name (0x002C and 0x0048 among them),
and every address from 0x2000 up, gives ERROR.

BEATS and STALLS count one cycle after the event, and the merge counts
RECORDS where a record leaves the merge, ahead of the top's capture register
slice. A read therefore matches the counts at the pins once traffic has been
quiet for a few cycles.

Interrupt status bits are set by events in the core domain and stay set until
written with 1. Bits 7:0 are set when the record leaves the merge, which can
be some cycles before it is taken on ``cap_tdata``.

====== =============================================================
bit    event
====== =============================================================
3:0    an error record of lane k left on the capture output
7:4    a record of lane k other than a timestamp record left with the
       speculative-history flag (bit 48) set
8      the merge released a record out of order
9      the merge sent a flush to one or more lanes
10     a stall run reached STALL_LIMIT edges
====== =============================================================

``irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE,
after a two-stage synchronizer into ``hclk``.

Stall interrupt
~~~~~~~~~~~~~~~

A stalled edge is a rising ``core_clk`` edge at which
``trc_valid`` is high and ``trc_ready`` is low at the pins while the core
domain is out of reset, which is an edge that STALLS counts. A stall run is a
sequence of consecutive stalled edges. With the first edge of a run counted
as E1 and its L-th edge as EL, a run that reaches EL with L equal to
STALL_LIMIT sets IRQ_STATUS bit 10 at edge E(L+2). A run of STALL_LIMIT - 1
edges never sets it. Bit 10 is set at most once in a run, and never while
STALL_LIMIT is 0. A run of more than 65,535 edges stays as long as any limit.
Bits 31:16 of STALL_LIMIT are ignored on write. Bit 10 is enabled onto
``irq`` by IRQ_ENABLE bit 10 and cleared by a write of 1, as the other bits
are.

Vector-table entries are written by a write of the low word, which is held,
and then of the high word, which writes both words in one cycle. A read of
either word returns the SRAM's contents. The contents after power-up are
unknown, and a core reset does not clear them.

Where requests meet
-------------------

=============================================== ===========================================
requests                                        outcome
=============================================== ===========================================
exception lookup and a write of the same entry  the lookup returns the whole old or the
                                                whole new entry; which one is free
cancel and a pop of the same context in one     the cancel acts first: the pointer is
slot                                            restored, then the pop reads the SRAM
merge flush and records, a commit or a cancel   the flush commits the records written
taken by the lane's window in the same cycle    before its cycle. The entries taken in
                                                that cycle act after it, so a cancel
                                                among them removes only later records
cancel of a lane's held timestamp while the     no release. At a stall count of 32 the
merge's flush to that lane is on its way, and   lane, whose FIFO is empty and whose
a new speculative timestamp in that lane        ``rec_hold`` is high, is flushed again,
before its ``rec_hold`` falls                   and the new timestamp leaves in order
CTRL write and a beat in flight                 each beat is steered entirely by the old or
                                                entirely by the new CTRL; beats already
                                                accepted keep their lane
counter read and an increment in one cycle      the read returns the value before that
                                                cycle's increment
COUNT_CLEAR and an increment in one cycle       the counter reads 0 after the clear
IRQ_STATUS write of 1 and a new event of the    the bit stays set
same bit in one cycle
access while the core domain is in reset        ERROR, and no register changes
access in the first hclk cycle after hresetn    served normally
is released
access in the first cycle after core reset is   served normally; the register holds its
released                                        reset value
beat offered in the first core cycle after      accepted, as trc_ready is high at that
core reset is released                          edge
STALL_LIMIT write during a stall run            the run keeps its length, and the new
                                                value is compared from the edge after the
                                                write. If the run is already as long as
                                                the new value and has not set bit 10, the
                                                bit is set two edges after the write edge.
                                                Writing 0 stops the bit for the rest of
                                                the run unless a later write in the run
                                                makes the limit reachable
COUNT_CLEAR during a stall run                  STALLS reads 0 after the clear. The run
                                                and bit 10 are not affected
CTRL write during a stall run                   the run goes on while stalled edges go on
                                                at the pins, and the write affects it
                                                only through trc_ready
write of 1 to bit 10 in the run that set it     the bit clears and is not set again in
                                                that run
bit 10 set and a write of 1 to it in one cycle  the bit stays set
core reset alone during a stall run             the run ends, as edges in reset belong to
                                                no run. STALL_LIMIT, IRQ_STATUS and
                                                IRQ_ENABLE return to 0, so bit 10 stays
                                                clear until STALL_LIMIT is written again.
                                                After the reset a run counts from its
                                                first stalled edge
hresetn alone during a stall run                the core domain is not affected. The run
                                                goes on, bit 10 is set at the same edge
                                                as without the reset and STALL_LIMIT keeps
                                                its value, unless a write to it had
                                                already passed to the core domain when
                                                hresetn fell, which completes there with
                                                no response on the bus. ``irq`` is low
                                                during hresetn and follows the pending
                                                level again once the AHB-Lite side leaves
                                                reset
=============================================== ===========================================

Commands in one lane's stream act in stream order, so a commit or cancel
acts on exactly the records that precede it.

Partition ports
---------------

These ports matter to chip integration only through the top, but they are
the boundaries of the hardened blocks and are timed by their budgets. Every
partition input and output is a register at both ends.

Lane ``tdu_lane``
~~~~~~~~~~~~~~~~~

================ ===== ====== ==================================================
port             dir   width  function
================ ===== ====== ==================================================
``core_clk``     in    1      core clock
``rst_n``        in    1      synchronized core reset, active low
``slot_valid``   in    1      a slot for this lane
``slot_data``    in    64     the slot's eight bytes, byte 0 first
``slot_credit``  out   1      one pulse for each slot that leaves the input
                              buffer
``rec_valid``    out   2      01 one record in bits 63:0, 11 two records, 10
                              never
``rec_data``     out   128    record pair, bits 63:0 first
``rec_credit``   in    1      one pulse for each record pair the merge can take
``rec_hold``     out   1      the window holds an unsent timestamp record
``rec_flush``    in    1      commit every speculative record implicitly
``cfg_req``      in    1      configuration request, held until acknowledged
``cfg_we``       in    1      write
``cfg_addr``     in    10     byte offset within the lane's vector table
``cfg_wdata``    in    32     write data
``cfg_ack``      out   1      one-cycle acknowledge, read data valid with it
``cfg_rdata``    out   32     read data
``scan_en``      in    1      scan shift enable
``test_mode``    in    1      test mode
``scan_in``      in    2      chain inputs
``scan_out``     out   2      chain outputs
================ ===== ====== ==================================================

The lane's credit count for ``rec_credit`` is zero after reset. A transfer
with ``rec_valid`` not zero uses one credit.

Merge ``tdu_merge``
~~~~~~~~~~~~~~~~~~~

================= ===== ====== ==================================================
port              dir   width  function
================= ===== ====== ==================================================
``core_clk``      in    1      core clock
``rst_n``         in    1      synchronized core reset, active low
``recK_valid``    in    2      lane K's record pair valid, K = 0 to 3
``recK_data``     in    128    lane K's record pair
``recK_credit``   out   1      credit to lane K
``recK_hold``     in    1      lane K holds an unsent timestamp record
``recK_flush``    out   1      flush request to lane K
``m_axis_tvalid`` out   1      capture beat valid
``m_axis_tready`` in    1      capture beat taken
``m_axis_tdata``  out   256    up to four records
``m_axis_tkeep``  out   32     record slots valid
``m_axis_tlast``  out   1      high on every beat
``cfg_*``         \     \      as on the lane; byte offsets 0x030 to 0x04F
``evt_error``     out   4      an error record of lane k left
``evt_spec``      out   4      a record of lane k with the speculative-history
                               flag left, timestamp records aside
``evt_release``   out   1      a record was released out of order
``evt_flush``     out   1      a flush was sent to one or more lanes
``scan_en``,      in    1, 1,  as on the lane
``test_mode``,          2
``scan_in``
``scan_out``      out   2      chain outputs
================= ===== ====== ==================================================

The configuration port is a level handshake. The top raises ``cfg_req``
with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until
it sees ``cfg_ack``. The top registers ``cfg_ack``, so ``cfg_req`` is low at
the partition two cycles after ``cfg_ack`` and stays low for at least one
cycle. A partition starts one access on each rising edge of ``cfg_req``.
