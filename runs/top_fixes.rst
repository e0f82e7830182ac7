Top: scan nets, merge pin cuts and the upper grid
==================================================

Three of the top's sign-off misses in ``top_signoff.rst`` came from the flow, not the design.
They were mended together and judged on a rebuilt top with
``signoff run signoff/tdu_top.toml --only structure,routing,ir``, at commit cf63d31, on the same
partition layouts as before.

Scan outputs with two drivers
-----------------------------

The scan stitch moved each ``scan_out`` port from a partition pin to the end of the top's own chain
segment and left the partition pin on a net that still bore the port's name.
The stitch now renames that net (``scan_chain_3_in``) when it takes the port off it.
The run reports no net with two drivers, and the allowance for the unread AHB-Lite inputs is taken::

    FAIL  structure    7 of 9 items passed, 47 s
            fail pending/unread_input: nothing fails under the pending row tdu_top:structure:unread_input: remove the row
            fail pending/drivers: nothing fails under the pending row tdu_top:structure:drivers: remove the row

Merge pins under their own obstruction
--------------------------------------

The merge abstract blocks M6 everywhere but the top's tracks, and its signal pins lay inside those
blocked strips, so a top wire that ended on a pin ended inside the obstruction
(``Lef58EolKeepOut`` at ``rec0_data[9]``).
A first fix cut a window 0.04 um round each pin.
The slivers of obstruction that it left between neighbouring pins took away every access point of
32 west pins, and global routing stopped::

    [ERROR DRT-0073] No access point for u_merge/rec0_credit (tdu_merge). 32 pins have none

The abstract now cuts each blocked strip that a signal pin touches back to 0.06 um past the pin's
end over the strip's whole height, and leaves the power pins as they were.
The top routes with no marker, and the routing check finds none.

Drop at the merge
-----------------

The currents of the earlier run showed where the merge's 15.8 mV on VSS arise.
The merge draws its current at a node in its middle, and from the M7 strap beside it the current ran
up to 10 um along M7 (0.544 um wide) to the next M8 strap, and another 10 um along M8 to the next M9
strap, because M8 and M9 stood every 21.6 um::

    M7,164.0000,128.4930,M7,164.0000,132.8200,1.666e-03
    M8,164.2340,134.0680,M8,174.5660,134.0680,2.491e-03
    M8,175.0340,134.0680,M8,176.0590,134.2270,4.103e-03

M8 and M9 carry no signals, so their straps now stand every 10.8 um, with the same width, and every
earlier strap, and so every bump, keeps its place.

====  ===============  ===============
rail  M8, M9 at 21.6   M8, M9 at 10.8
====  ===============  ===============
VDD   1.95% (13.6 mV)  1.37% (9.6 mV)
VSS   2.25% (15.8 mV)  1.58% (11.0 mV)
====  ===============  ===============

The mesh estimate of ``top_signoff.rst`` took the upper grid as an even sheet and gave it 0.2%, which
the currents above show to be far too little next to a partition that draws 28 mW at one point.

Side effects
------------

The rebuilt top's H-tree taps spread by 16.3 ps at SS, 13.2 ps at TT and 10.9 ps at FF, against 9.9,
7.3 and 5.8 ps before, still within 20 ps.
At the tree's build the taps lay within 6 ps at TT on estimated wires, so the extra spread comes from
the routes of the branches, which are not fixed by the tree's script.
Flat timing is unchanged: +52.1 ps setup at SS and +10.3 ps hold at FF.
The deck, LVS and the other checks were not run on this build.
