Integration notes
=================

Finfoot-TDU is delivered as one hard block, ``tdu_top``, with its four lanes
and its merge already placed inside it. These notes give what the chip must
provide around it. The ports and registers are in the Finfoot-TDU interface
description, and the function in the Finfoot-TDU specification.

Views
-----

``make`` builds every level from the repository and the installed tools.
The hand-off views of each level are written into its build folder.

============================ ============================================
view                         source
============================ ============================================
GDS                          ``build/<level>/6_final.gds``, the top merged
                             with its partitions
LEF abstract                 ``build/<level>/views/<level>.lef``
Liberty, SS, TT and FF       ``build/<level>/views/<level>_slow.lib`` and
                             the others, one timing session a corner
gate-level netlist           ``build/<level>/6_final.v``
parasitics                   ``build/<level>/6_final.spef``
constraints                  ``constraints/<level>.sdc``, both modes
============================ ============================================

The Liberty views are written from constraints without a driving cell,
because a timing model would otherwise count the driver into every arc.
Every figure that rests on the SRAMs' typical-only timing views, or on their
placeholder power, is an estimate.

Clocks
------

``core_clk`` (850 MHz) and ``hclk`` (200 MHz) are asynchronous to each
other. ``core_clk`` enters on the south edge at the centre, where the block's
own H-tree starts. The block's insertion delay from the ``core_clk`` pin to
its registers was 395 ps at SS and 240 ps at FF in the first routed top, and
the chip's clock tree must balance its other ``core_clk`` registers to that
latency. Both port budgets count from the mean clock arrival at the block's
registers, as the constraints state.

In scan shift both clocks run at 100 MHz, and ``scan_en`` and ``test_mode``
are held at 1.

Resets
------

``core_rst_n`` and ``hresetn`` may be asserted at any time and are
synchronized inside. Each should stay low for at least two cycles of the
slowest clock that it reaches (``core_rst_n`` reaches both, so 10 ns),
which is what the testbench applies. The synchronizers' first stages reset
asynchronously and catch shorter pulses, but none shorter has been
simulated at the top. The core domain is in reset from the second
``core_clk`` edge after ``core_rst_n`` falls at the latest. ``trc_ready``
rises at the third ``core_clk`` edge after ``core_rst_n`` rises. The first
AHB-Lite address phase that is served after either reset is the one sampled
at the fourth ``hclk`` edge after the reset pin rises, and an AHB-Lite
master released by the same ``hresetn`` must wait for it.

Trace input
-----------

The receive PHY's elastic buffer must present a beat only with
``trc_valid`` and hold it until ``trc_ready``, which is a register output.
A stream with nothing to send fills its slot with pad bytes, which cost no
decode cycle. A lane sustains one slot per cycle under the conditions of
the specification (Throughput). After a core reset every lane is unaligned
and needs a sync packet in its stream.

Capture output
--------------

The capture memory controller sees an AXI4-Stream master with 256-bit
beats, ``cap_tlast`` on every beat, and ``cap_tkeep`` packed from slot 0.
``cap_tvalid`` falls at the edge at which the core domain enters reset, and
a beat that was offered then is dropped.

Power
-----

The block's own grid ends in straps on M8 and M9, which the chip's grid
must reach. The static IR drop limit of 3% per rail is shared out as 2% for
the top and 1% for each partition. The partitions measured 0.62% (lane) and
0.72% (merge) with sources at the top's via stacks, and 2 mW added for each
SRAM macro.

Test
----

There are nine scan chains, ``scan_in[8:0]`` to ``scan_out[8:0]``. Chains 0
to 7 hold ``core_clk`` registers only and chain 8 the ``hclk`` registers, so
no chain needs a lockup latch. ASAP7's scan flip-flop has only an inverted
output, so a chain may invert its data. Chain lengths are written by the
project's scan-shift script, which shifts a pattern through every chain of
the routed netlists.

=============== =====================================================
chains          contents
=============== =====================================================
0 and 1         the top's ``core_clk`` registers, lane 0, the merge
2 to 7          the top's ``core_clk`` registers, lane 1 to 3
8               the top's ``hclk`` registers
=============== =====================================================
