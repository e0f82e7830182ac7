Partition floorplans and routing
================================

The partitions were taken from placement through the tree, global and detailed routing with the
floorplans of the first placement runs. Neither routed as it stood. The causes were pin access at
the SRAM macros and crowding in front of their pins, and each was judged at global routing before
a detailed route was started. All figures in this record are from the lane at 32 contexts.

Pin access at the macros
------------------------

The first global route of the lane stopped before routing::

    [ERROR DRT-0073] No access point for u_vector_table.u_sram.u_macro/rd_out[0] (fakeram7_128x64).
    471 pins have none ... 471 pins of blocks lie on no track of their layer

The macro pins are 24 nm squares on M4, so an M4 track must run through the middle of each. The
macros sat on the row grid (0.54 um from the core's edge), which put every pin 12 nm off its track.
Macros are now placed with their pins on the M4 tracks, off the row grid where need be, since rows
are cut round the macros by their halo in any case.

The next detailed route left 318 violations, all at the pins of window bank 0, where the router had
dropped vias from M5 onto pins that lay on an M5 track. Their M4 met the macro's own M4 supply rails,
which start 48 nm inside its edge::

    violation type: Short   srcs: net:_07207_ net:VDD   bbox = (37.6320, 2.6390) - (37.6570, 2.6410) on Layer M4

The banks whose pins lay between two M5 tracks routed clean. Every macro is now placed with its pin
column halfway between two M5 tracks, so the router reaches each pin along M4. The lane's stacked
macros keep 0.96 um between them, since a pin 48 nm from the top edge of the vector table could not
be reached beside the return stack (one violation at 112.32 um).

Crowding in the lane
--------------------

The overflow below is that of the global route at the end of the stage, as gcell edges over their
adjusted capacity. Every step changed one thing, found from the congestion report and the nets in it.

=====  ====================================================================  ==========  ========
Run    Floorplan                                                             Overflow    DRC
=====  ====================================================================  ==========  ========
1      first floorplan, cells placed at a density of 0.60                     13          --
2      density 0.50, as the cells fill only 42% of the free core              6           318
3      pins off the M5 tracks; banks back to back, bank 0 facing west          264         7
4      scan chains stitched again after the tree                             128         --
5      rows keep 4 um from the macros' sides, where their pins escape         16          --
6      both banks facing east with a 12 um channel between them              6           --
7      both banks in the north-west corner                                   190         --
8      both banks in a north row                                             45          --
9      as 6, with the return stack below the vector table                    2           468
10     as 9, pins halfway between M5 tracks (115.776 um outline)             4           0
11     112.32 um outline                                                     7           1
12     bank 1 20 um from the east edge                                       104         --
13     as 11, 0.96 um between stacked macros, 16 um bank channel             3           0
14     bank 1 moved 0.43 um east                                             2           0
15     input slot pins below the record bus, configuration above it          0           0
=====  ====================================================================  ==========  ========

Run 3 moved the west column to the core's edge and left the banks back to back. The overflow then
lay in front of both banks' pins and over bank 1, whose wiring has only M6 over it. Bank 0's logic
had been placed east of the banks, so its write data, addresses and read data crossed both macros::

    _08165_: u_window.g_bank\[0\].u_bank.u_macro/wdata_in[16](37,2) _24621_/Y(71,15)
    _07974_: u_window.g_bank\[0\].u_bank.u_macro/waddr_in[2](37,2) _30718_/A3(75,23) ...

With both banks facing east (run 6), the window logic reaches them without crossing them. The
vector table's write data comes from the configuration registers near the east edge, and while the
table sat in the south-west corner its wires crossed the banks too, so the return stack now sits there
and the vector table above it, clear of the banks' rows (run 9). The north-west and north-row places
of runs 7 and 8 moved the crowding into the middle of the lane and were dropped.

The overflow that stayed after run 13 lay first in the gcells that hold bank 1's pin column, which the
macro covered to 71%. Moved 0.43 um east, the column lies early in its gcell, and those edges cleared.
The last two edges lay at the east edge of the die, where the input slot's nets ran from their pins
above the record bus down to their buffers at y = 17 to 27 um, next to the input buffer::

    slot_data[2]: input221/A(111,17) port:slot_data[2]
    slot_data[37]: input229/A(110,27) port:slot_data[37]

The input slot's pins now lie below the record bus and the configuration pins above it. The global
route then ends with no overflow, and the detailed route with no violation.

The merge
---------

The merge was placed at a density of 0.62. Its global route ended with 35 gcell edges over capacity,
in the middle of the block between the two macro columns, and the detailed route left three
violations at one FIFO pin. The cells filled 40% of the free core but were packed in its middle, as
in the first lane runs.

======================================  ===========  ==========  ========
Merge                                   Utilization  Overflow    DRC
======================================  ===========  ==========  ========
90.72 um wide, density 0.62             48.0%        35          3
90.72 um wide, density 0.50             48.0%        0           0
83.70 um wide, density 0.50             52.0%        0           0
======================================  ===========  ==========  ========

The last row is the merge as built.

Not checked
-----------

A fresh global route of the lane's repaired placement, as the project's own check runs it, finds two
gcell edges one track over their adjusted capacity, in the logic near x = 76 um and x = 94 um, while
the flow's incremental route of the same placement ends with none. Both lie within the tracks that
exist, and the detailed route is clean. The miss is listed in the sign-off pending file.
