Integration notes
=================

Finfoot-TDU is delivered as one hard block, ``tdu_top``, with its four lanes
and its merge already placed inside it. These notes give what the chip must
provide around it. The ports and registers are in the Finfoot-TDU interface
description, and the function in the Finfoot-TDU specification.

Views
-----

``make handoff`` writes the views of every level into ``build/handoff/<level>/`` once ``make signoff``
has run. They come from the routed database (``6_final``) and from the parasitics that sign-off
extracted, and the target stops where a level has no such extraction. The views of ``tdu_lane`` and
``tdu_merge`` are the ones that the top was built on. The top is placed in the chip as a block, so
it has its own abstract and timing models as well.

=============================== ===================================================================
file                            contents
=============================== ===================================================================
``<level>.gds``                 The layout. The top's contains both partitions' layouts, and it is
                                copied only after each partition cell in it has been compared with
                                the partition's own GDS (bounding box, instances and shapes).
``<level>.lef``                 The abstract. A partition blocks M1 to M6 except the top's third of
                                the M6 tracks. The top blocks every layer up to M9, with its signal
                                pins on M4 to M6 and its supply pins on M1, M2, M6, M8 and M9.
``<level>_ss.lib``, ``_tt``,    The timing model at SS, TT and FF, each written in a session of its
``_ff``                         own in the functional mode.
``<level>.v``                   The gate-level netlist. The top instantiates the partitions as cells.
``<level>_ss.spef``, ``_tt``,   Sign-off's extraction. It is made once with one set of rules, so the
``_ff``                         three files are the same.
``<level>_func.sdc``,           The level's constraints resolved in each mode. Each port budget
``_shift.sdc``                  refers to the register nearest the mean clock arrival.
=============================== ===================================================================

The timing models are extracted from each level's boundary paths, as described in *Timing paths in
Liberty models with OpenROAD* (section "Sample analysis of a small design"), without the internal
paths that its ``-paths`` option would add. They are written from constraints without a driving
cell, because the model would otherwise count the driver into every arc. Every model written from
the databases of commit 67d9438 was read back, and each carries these arcs:

- setup and hold to the capturing clock on every input that reaches a register (``core_rst_n`` at
  the top has both, to ``core_clk`` and to ``hclk``)
- clock to output on every registered output, given twice (the group with an ``sdf_cond`` holds the
  early times, the other the late ones)
- the clock's latency on each clock pin as minimum and maximum clock tree paths, with its minimum
  period and minimum pulse width
- pin capacitance, maximum transition and maximum capacitance

The models carry no register-to-register path inside the level, and no combinational arc, because
no port reaches another without a register. ``scan_en`` and ``test_mode`` have no arc, since the
models are written in the functional mode with both held at 0, so shift timing at the chip must use
the netlists. Inputs that no logic reads have no arc either. These are ``cfg_addr[1:0]`` of the
lane, ``cfg_wdata[31:1]`` and bit 122 of each record input of the merge, and ``hburst``, ``hprot``
and ``htrans[0]`` of the top. The merge's ``m_axis_tlast`` is a constant and has no arc, so the top's
constraints hold it at 1. The top's clock-crossing exceptions (the 1,176 ps maximum delay between
``hclk`` and ``core_clk`` and the waived hold) are not carried, so the arcs from ``core_rst_n`` to
``hclk`` must be treated at the chip as that crossing.

================ ========= ================== ==================
level            clock     latency at SS (ps) latency at FF (ps)
================ ========= ================== ==================
``tdu_lane``     core_clk  136 to 223         80 to 126
``tdu_merge``    core_clk  121 to 220         72 to 130
``tdu_top``      core_clk  251 to 365         158 to 219
``tdu_top``      hclk      65 to 71           38 to 42
================ ========= ================== ==================

The latencies are the models' minimum and maximum clock tree paths at the smallest input
transition, from the databases of commit 67d9438. Every figure that rests on the SRAMs'
typical-only timing views, or on their placeholder power, is an estimate.

The partition models stand in for the partitions in the top's own timing (``make top-timing``).
Against flat timing of the routed hierarchy at commit 67d9438, the worst slack of every port group
agreed within 6.6 ps at SS and FF. The models read more optimistic than flat timing in six groups:

- Lane slots read up to 0.5 ps more hold slack (worst on ``slot_credit`` at SS).
- Lane records read up to 0.9 ps more hold slack (worst on ``rec_credit`` and ``rec_flush`` at FF).
- The merge output to the top reads up to 2.5 ps more hold slack (worst on ``m_axis_tready`` at SS).
- The configuration bus reads up to 1.5 ps more hold slack (worst on the partitions' inputs at SS).
- The resets read 0.4 ps more hold slack (``rst_n`` at FF).
- Scan reads up to 6.6 ps more setup slack on ``scan_in`` (at FF) and 0.2 ps more hold slack on
  ``scan_out`` (at SS).

The input paths that were traced show two causes. A model lumps the partition's input wiring into
one pin capacitance, which slows the top's last driver and so adds hold slack. The port budgets of
the top's own pins refer to a register chosen among the top's registers alone when the partitions
are models, which moved the ``scan_in`` budget 6.7 ps earlier at FF.

Clocks
------

``core_clk`` (850 MHz) and ``hclk`` (200 MHz) are asynchronous to each
other. ``core_clk`` enters on the south edge at the centre, where the block's
own H-tree starts, so the chip's tree must deliver it there and balance its
other ``core_clk`` registers to the block's insertion delay below. The port
budgets of the block and of its partitions count from the mean clock arrival
at the registers of the level concerned, as the constraints state. In scan
shift both clocks run at 100 MHz, and ``scan_en`` and ``test_mode`` are held
at 1.

The figures come from flat timing of the routed hierarchy (``make
top-flat``) and from the tap report (``make top-taps``), both on the layouts
of the release 1.4 build at commit fa6bc97. Insertion is the latest rising
arrival at a register from the ``core_clk`` pin, and skew the spread of
arrivals over all 36,948
``core_clk`` registers of the hierarchy, both with the constraints' derates.
The taps are the H-tree's ends: the four lane clock pins, the merge's clock
pin, and the inputs of the buffers that feed the top's register groups and
its two clock gates.

=============================  ==========  ==========  ==========  ==========
figure (commit fa6bc97)        SS          TT          FF          limit
=============================  ==========  ==========  ==========  ==========
insertion, pin to register     387.3 ps    not timed   231.6 ps    600 ps
skew across the hierarchy      46.6 ps     not timed   32.5 ps     100 ps
H-tree tap spread              15.8 ps     12.3 ps     9.9 ps      20 ps
=============================  ==========  ==========  ==========  ==========

Resets
------

``core_rst_n`` and ``hresetn`` may be asserted at any time, with no relation
to either clock. Each passes through a two-stage synchronizer whose stages
reset asynchronously, and ``core_rst_n`` also reaches the ``hclk`` domain
through a third one. Each pin should stay low for at least two cycles of the
slowest clock that it reaches, which is 10 ns for both, and this is what the
testbench applies. The synchronizers catch shorter pulses, but none shorter
has been simulated at the top. With ``test_mode`` high the synchronizers are
bypassed, and the tester must hold both pins high while it shifts.

================  ================================================  ===============================================
reset             what it does alone                                first transfer after it
================  ================================================  ===============================================
``core_rst_n``    The core domain is in reset from the second       ``trc_ready`` rises at the third ``core_clk``
                  ``core_clk`` edge after the pin falls at the      edge after the pin rises, and a beat offered
                  latest. ``trc_ready`` and ``cap_tvalid`` are      then is accepted. The first AHB-Lite access
                  low from that edge, and a capture beat that was   served is the one sampled at the fourth
                  offered is dropped. Registers, counters and       ``hclk`` edge after the pin rises.
                  interrupt status return to their reset values,
                  the vector table's contents are kept, and every
                  lane needs a sync packet before it decodes
                  again. AHB-Lite accesses are answered with ERROR
                  and change nothing.
``hresetn``       The AHB-Lite interface is in reset.               The first address phase served is the one
                  ``hreadyout`` is high, and ``hresp`` and ``irq``  sampled at the fourth ``hclk`` edge after the
                  are low. The trace path keeps decoding with its   pin rises, and a master released by the same
                  configuration, and the core registers keep        ``hresetn`` must wait for it.
                  their contents.
================  ================================================  ===============================================

Trace input
-----------

The block takes ``trc_data`` only at a ``core_clk`` edge at which
``trc_valid`` and ``trc_ready`` are both high, and ``trc_ready`` is a
register output. While ``trc_ready`` is low, the receive PHY's elastic buffer
may lower ``trc_valid`` or change the beat.
A stream with nothing to send fills its slot with pad bytes, which cost no
decode cycle. A lane sustains one slot per cycle under the conditions of
the specification (Throughput).

Capture output
--------------

The capture memory controller sees an AXI4-Stream master with 256-bit
beats, ``cap_tlast`` on every beat, and ``cap_tkeep`` packed from slot 0.

Timing at the pins
------------------

The block's constraints give every port a delay outside the block, counted
from the mean clock arrival at the block's registers of the port's clock.
For an input, the maximum is the latest arrival after that edge that the
block accepts, and the minimum the earliest change. For an output, the
maximum is the time that the chip's path to its capturing register may take,
setup included, and the minimum is the hold that this path needs. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` in
the constraints and every output drives 5 fF, so a longer wire or a weaker
driver on the chip needs a buffer next to the pin. In shift both clocks have
a period of 10 ns, and every port keeps 2,000 ps outside. Both resets are
held at 1 by case analysis in shift.

==============================================  =========  =========  =========  =========  =========
ports                                           dir        clock      func max   shift max  min
==============================================  =========  =========  =========  =========  =========
``trc_valid``, ``trc_data``                     in         core_clk   530 ps     2000 ps    0
``trc_ready``                                   out        core_clk   530 ps     2000 ps    0
``cap_tvalid``, ``cap_tdata``, ``cap_tkeep``,   out        core_clk   590 ps     2000 ps    0
``cap_tlast``
``cap_tready``                                  in         core_clk   590 ps     2000 ps    0
AHB-Lite inputs                                 in         hclk       2000 ps    2000 ps    0
``hreadyout``, ``hrdata``, ``hresp``, ``irq``   out        hclk       2000 ps    2000 ps    0
``core_rst_n``, ``scan_en``, ``test_mode``,     in         core_clk   530 ps     2000 ps    0
``scan_in[7:0]``
``hresetn``, ``scan_in[8]``                     in         hclk       530 ps     2000 ps    0
``scan_out[7:0]``                               out        core_clk   530 ps     2000 ps    0
``scan_out[8]``                                 out        hclk       530 ps     2000 ps    0
==============================================  =========  =========  =========  =========  =========

Partition budgets
-----------------

Each partition is timed alone against port budgets that
``constraints/tdu_lane.sdc`` and ``constraints/tdu_merge.sdc`` carry, one
``set_input_delay`` or ``set_output_delay`` pair for each port group, with
the mode's figure chosen by the ``port_budget`` procedure. The
``[[timing.port]]`` entries of ``signoff/tdu_lane.toml`` and
``signoff/tdu_merge.toml`` repeat the same figures, so that sign-off holds
each partition to them. As first written (commit 72e21ac), every port of
both partitions had half the period on each side in both modes, since every
partition port is registered: 588 ps maximum and 0 minimum in func, 5,000 ps
and 0 in shift.

The budgets were then rebudgeted once from flat timing of the routed
hierarchy (``make top-budgets``, on the top and partitions of commit
38a70d0, adopted at commit 192e357), as the run record "Partition port
budgets from flat timing" derives them. Each maximum keeps the measured
worst outside delay at SS and a share of the path's slack, and each minimum
is the least outside delay at FF less 20 ps for the tap spread, never below
0. Two groups were then corrected (commit cb2b1ce): ``scan_en`` and
``test_mode``, which are held by case analysis in each mode, so that flat
timing gives them no split, keep half the period, and every minimum now
holds in shift as in func, because the outside path is the same wire in both
modes. Shift keeps half its period for every maximum. The figures below are
in ps, and the minimum is the same in both modes.

=================================================  ====  =========  =========  =========  =======================
lane port group                                    dir   func max   shift max  min        source
=================================================  ====  =========  =========  =========  =======================
``slot_valid``, ``slot_data``                      in    730        5000       25         flat timing
``slot_credit``                                    out   675        5000       60         flat timing
``rec_valid``, ``rec_data``, ``rec_hold``          out   700        5000       35         flat timing
``rec_credit``, ``rec_flush``                      in    785        5000       75         flat timing
``cfg_req``, ``cfg_we``, ``cfg_addr``,             in    800        5000       45         flat timing
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``                         out   610        5000       0          flat timing
``rst_n``                                          in    735        5000       85         flat timing
``scan_in``                                        in    910        5000       5          flat timing
``scan_out``                                       out   675        5000       0          flat timing
``scan_en``, ``test_mode``                         in    588        5000       0          half the period
=================================================  ====  =========  =========  =========  =======================

=================================================  ====  =========  =========  =========  =======================
merge port group                                   dir   func max   shift max  min        source
=================================================  ====  =========  =========  =========  =======================
``rec0_valid``, ``rec0_data``, ``rec0_hold``       in    755        5000       65         flat timing
``rec0_credit``, ``rec0_flush``                    out   690        5000       70         flat timing
``rec1_valid``, ``rec1_data``, ``rec1_hold``       in    720        5000       60         flat timing
``rec1_credit``, ``rec1_flush``                    out   620        5000       55         flat timing
``rec2_valid``, ``rec2_data``, ``rec2_hold``       in    770        5000       60         flat timing
``rec2_credit``, ``rec2_flush``                    out   710        5000       105        flat timing
``rec3_valid``, ``rec3_data``, ``rec3_hold``       in    720        5000       65         flat timing
``rec3_credit``, ``rec3_flush``                    out   670        5000       70         flat timing
``m_axis_tvalid``, ``m_axis_tdata``,               out   630        5000       0          flat timing
``m_axis_tkeep``, ``m_axis_tlast``
``m_axis_tready``                                  in    560        5000       115        flat timing
``cfg_req``, ``cfg_we``, ``cfg_addr``,             in    755        5000       65         flat timing
``cfg_wdata``
``cfg_ack``, ``cfg_rdata``, ``evt_error``,         out   550        5000       0          flat timing
``evt_spec``, ``evt_release``, ``evt_flush``
``rst_n``                                          in    615        5000       95         flat timing
``scan_in``                                        in    825        5000       150        flat timing
``scan_out``                                       out   580        5000       60         flat timing
``scan_en``, ``test_mode``                         in    588        5000       0          half the period
=================================================  ====  =========  =========  =========  =======================

The budgets were not rebudgeted a second time. Where a partition output
sees less outside delay at FF than its minimum assumes, the path is left to
flat hold timing of the whole hierarchy, which passes at commit fa6bc97 with
the worst hold slack of 10.5 ps at FF. Every partition output is
sized for a 15 fF load, the top wire across a channel, and every input is
driven by a ``BUFx4_ASAP7_75t_R`` in the partition constraints.

Power
-----

The block's grid ends in straps on M8 and M9, 1.6 um wide, each rail's
straps 10.8 um apart on both layers. The chip's bumps must land on them.
The configuration that sign-off uses feeds each rail from 35 bumps on a
43.2 um grid, on crossings of that rail's own straps, with the two rails
staggered like a chess board, which leaves 26 to 31 um between neighbouring
VDD and VSS pad centres for 16 um pads. The bump positions are listed in the
power section of ``signoff/tdu_top.toml``.

The specification's limit of 3% static drop per rail is shared out between
the levels, because their drops add: 2% for the top and 1% for each
partition. The sum is taken at each partition's nodes in the top's analysis
plus that partition's own worst drop (``make top-drop``). All figures rest
on the power of the testbench's workload at TT, 88.8 mW for the whole block,
with 2 mW added for each SRAM macro.

==============================  ==========  ==========  ==========
static drop (commit fa6bc97)    VDD         VSS         limit
==============================  ==========  ==========  ==========
top alone                       1.65%       1.52%       2%
lane alone                      0.59%       0.62%       1%
merge alone                     0.60%       0.72%       1%
top and lane                    2.17%       1.91%       3%
top and merge                   2.25%       2.24%       3%
==============================  ==========  ==========  ==========

Test
----

There are nine scan chains, ``scan_in[8:0]`` to ``scan_out[8:0]``. Chains 0
to 7 run through the top's ``core_clk`` registers and then a lane's chain,
and chains 0 and 1 continue through the merge's two chains. Chain 8 holds the
``hclk`` registers alone, so no chain mixes clocks or needs a lockup latch.
ASAP7's scan flip-flop has only an inverted output, so a chain may invert
its data. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` high. The lengths are those that the scan-shift simulation
traced and shifted through the routed netlists of commit fa6bc97 (``make scan-shift-top``).

=======  ==========  =========================================  ==========  ==========
chain    clock       registers in order                         length      inverts
=======  ==========  =========================================  ==========  ==========
0        core_clk    255 of the top, lane 0 chain 0, merge      6,996       no
                     chain 0
1        core_clk    256 of the top, lane 0 chain 1, merge      6,999       yes
                     chain 1
2, 4, 6  core_clk    255 of the top, chain 0 of lanes 1 to 3    3,824       no
3, 5, 7  core_clk    256 of the top, chain 1 of lanes 1 to 3    3,826       no
8        hclk        the top's 98 ``hclk`` registers            98          no
=======  ==========  =========================================  ==========  ==========

Estimates
---------

The SRAM macros have typical timing views only, which the constraints
derate by 10% either way at every corner, and a placeholder power of 2 mW
each. Every figure that rests on them is an estimate: the power and every
static drop above, the setup and hold slack of paths that start or end at
an SRAM pin, and the partitions' timing views, whose arcs include such
paths. The clock figures, the pin timing and the port budgets rest on the
standard cells alone, apart from the views' clock tree delays that the
tap report reads.
