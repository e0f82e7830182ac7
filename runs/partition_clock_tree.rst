Partition clock trees
=====================

Each partition's tree is built by the tree builder on the registers alone, from LVT buffers
(``BUFx4``, ``BUFx8``, ``BUFx12f``), with clock wires estimated at the resistance and capacitance of
M5, where the tree is routed, instead of the platform's average over all layers. The clock gates in
front of the SRAM clock pins are taken off the clock before the tree is built and hung on an early
branch afterwards, so that each SRAM clock pin leads the registers by about 40 ps. After that the
scan chains are stitched again by clock leaf, the constraints are read again so that the port budgets
count from the tree's mean arrival, and setup and hold are repaired at both corners with a hold margin
of 10 ps.

SRAM clock gates
----------------

The first tree hung the six SRAM gates of the lane on branches chosen for the registers' mean arrival
less 40 ps and less the average delay of the other clock gates. The SRAM clock pins then came out
106 to 163 ps after the registers instead of ahead of them::

    sram clocks: u_record.u_stack.u_sram.u_macro/clk          on clknet_3_1__f_core_clk   -163.2 ps ahead of the registers
    sram clocks: u_window.g_bank\[0\].u_bank.u_macro/wclk     on clknet_leaf_10_core_clk  -108.2 ps ahead of the registers

The wrappers' ``ICGx1`` drives the macro's clock pin, whose Liberty gives it 25 fF, in about 150 ps,
against 25 ps for a clock gate in front of registers. The script now gives each SRAM gate an
``ICGx4`` (LVT), measures each gate's own delay to its SRAM pin with the gate on the root, and then
picks for it the branch that brings the pin nearest 40 ps ahead, weighed at 0.5 ps for each micron of
wire. The size is a layout change only, and the equivalence checks treat it as one.

=============================  =====================  =====================
SRAM clock pins, lead at SS    ``ICGx1``, first tree  ``ICGx4``, final lane
=============================  =====================  =====================
return stack                   -163.2 ps              65.8 ps
vector table                   -129.1 ps              34.6 ps
window bank 0, write and read  -108.2, -108.4 ps      40.8, 29.8 ps
window bank 1, write and read  -106.0, -106.8 ps      46.6, 46.0 ps
=============================  =====================  =====================

The final figures are read on the extracted layout. The gates are hung on the placement's estimates,
so the routed leads spread from 30 to 66 ps in the lane and from 46 to 69 ps in the merge. A lead
over 40 ps costs setup on the SRAM inputs, where both partitions keep more than 50 ps.

Scan chains and hold buffers
----------------------------

Scan stitching by location joins flops that sit side by side but may hang on different leaves of the
tree, so in shift mode each such link sees the skew between two leaves. In the lane, before the
chains were stitched again, 1,551 hold buffers were inserted (994 after the tree and 557 after global
routing), and 1,348 of the chains of hold buffers ended on a scan input. The chains are now stitched
again after the tree: flops are grouped by the clock net at their pin, the groups are taken in a
serpentine by their centres, and the flops in a serpentine within each group. Each chain keeps its
length, and repeaters that served only the old links are removed.

====================================  ==============  ==============
Lane, same floorplan                  before          after
====================================  ==============  ==============
hold buffers after the tree           994             124
hold buffers after global routing     557             66
====================================  ==============  ==============

In the final lane 288 of the 7,075 links join two leaves, and in the merge 288 of 6,336. The
project's scan shift simulation of the routed netlists shifts through every chain: 3,537 and 3,538
flops in the lane, 3,168 and 3,168 in the merge.

Trees
-----

===========================  ==========================  ==========================
Figure                       lane                        merge
===========================  ==========================  ==========================
clock sinks                  7,075                       6,336
insertion at SS, estimated   219 to 238 ps               197 to 216 ps
late arrival, SS, extracted  221 to 246 ps, mean 235     198 to 240 ps, mean 220
late arrival, FF, extracted  123 to 145 ps, mean 134     117 to 140 ps, mean 129
hold buffers, final          261 (0.5% of cell area)     1,397 (3.0% of cell area)
===========================  ==========================  ==========================

The merge's hold buffers sit mostly on its record inputs: 519 of its 676 chains of hold buffers start
at an input port's buffer. Those budgets start at a minimum input delay of zero from the mean arrival,
which the top's rebudget will replace.
