First placement of the lane, the merge and the top
==================================================

The three levels were built from the RTL as it stood, through synthesis, floorplan, scan swap, global
placement with scan stitching and detailed placement.
The partitions were placed first, their views were written from the placed databases, and the top was
placed on those views.

Synthesis
---------

=========  ======  =========  =====================  ==============================================
Level      Cells   Registers  Area (um2, macros in)  Synthesis estimate
=========  ======  =========  =====================  ==============================================
lane       16,627  4,558      4,270.9                clock met with 0 ps to spare
merge      19,363  6,336      5,420.5                clock met with 1 ps to spare
top         7,015  2,118      26,252.3               clock missed by 64 ps, from ``core_rst_n`` to ``cap_tvalid``
=========  ======  =========  =====================  ==============================================

The lane is 7,400 cells below the planned 24,000 at ``NUM_CONTEXTS`` = 16.
SLVT cells stayed between 2.5% and 3.8% of the placed cells at every level, against the limit of 25%.

Lane
----

The lane placed at 51.3% in 98.28 x 98.28 um with every setup path met; the worst are the aligner's
position registers::

    u_front.u_align.st_pos[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1100.4  998.9  101.4 (MET)
    u_front.u_align.st_pos[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1098.0  994.9  103.1 (MET)

A trial clock tree with hold repair, on the RTL one revision earlier, added 348 clock buffers and 1,756
hold buffers and took the lane from 51% to 54%.
Routing repair will add more, so at this outline the routed lane will end slightly above the 54% target.
The outline is left at 98.28 um until ``NUM_CONTEXTS`` is settled, since a lane of 24,000 cells needs
about 115 um.

Merge
-----

At the planned 64 x 150 um the merge placed at 65.2%, against 52% routed:

====================  ===============  ===============
                      64.26 x 150.93   90.72 x 150.93
====================  ===============  ===============
placed utilization    65.2%            46.4%
check                 fails            passes
====================  ===============  ===============

The merge is now 90.72 um wide, which leaves the same allowance of about 6 points for the tree, the hold
buffers on its 640 FIFO inputs and routing repair.
Each macro column keeps its 15.0 um gap at mid-height.
All setup paths meet; the worst are the FIFOs' timestamp bounds at +141 ps.

Top
---

With the wider merge the top grows to 309.096 x 219.24 um.
The partitions' origins lie on a 1.728 um grid in x and an 8.64 um grid in y, where sites, rows and the
M4 to M7 tracks meet, so the channels are 10.58 and 11.23 um wide and the middle regions 22.68 um high.

The top misses setup by 257.5 ps, all on its own ports::

    cap_tdata[180] (output)               551.0  808.5 -257.5 (VIOLATED)
    cap_tvalid (output)                   551.0  780.3 -229.3 (VIOLATED)
    trc_ready (output)                    611.0  809.0 -198.0 (VIOLATED)

The capture outputs are not driven by registers: ``u_capture_out.read_pointer`` selects between two
entries for about 290 outputs, and its buffer tree alone takes about 400 ps before the output buffers.
``trc_ready`` is reached from ``core_rst_n`` through the test-mode bypass of the core reset
synchronizer, which synthesis merged into an ``OA222`` with other logic, so the case analysis of
``test_mode`` no longer cuts it.
Both need RTL changes: capture outputs straight from registers at the east edge, and the bypass kept as
a cell of its own in the synchronizer wrapper.

Not yet done
------------

Clock tree, routing and sign-off timing were not run.
The hold figures above rest on ideal clocks, and every figure that involves the SRAMs rests on their
typical-only views and is an estimate.
The partitions' abstracts block M1 to M6 over their whole area, so the top can't yet use the M6 tracks
that the partitions leave free.
