Merge abstract at its pins
==========================

The top's LVS of the fourth sign-off round found one short between its wires to the merge pins
``rec0_data[67]`` and ``rec0_data[81]``.
The merge's abstract (``flow/scripts/write_views.tcl``) blocks M6 except the top's reserved tracks,
and it cut each strip that holds a signal pin back to 0.06 um past the pin.
Near the merge's bus gaps there are no reserved tracks, so a strip there is many tracks high, and
the cut hid the merge's own wires of other nets that run along the edge (for example
``rec0_data[81]``, drawn beside the ``rec0_data[34]`` and ``[35]`` pins).
The top's router was free to use that metal.

Attempts, each on the routed partitions of commit 67d9438 with the top rebuilt from synthesis:

==============================================  =====================================  ==============
abstract inside each cut                        routing check (top)                    LVS (top)
==============================================  =====================================  ==============
nothing (fourth round)                          pass                                   1 short
other nets' M6 metal added as drawn             50 end-of-line keep-out markers        not run
same, pins drawn with their own wire            142 markers                            not run
same, metal of other pins left to those pins    pass (6 of 6 items)                    pass
==============================================  =====================================  ==============

The end-of-line keep-out of M6 reaches 0.032 um to the side of a line end, exactly one spacing,
so a top wire ending on a 0.069 um pin read a marker against the merge's wire on the next track,
where in the merged layout the merge's own wire runs on from the pin.
Each pin now takes in the M6 metal of its own net that joins it in its strip (the wire to its via
at 0.32 um), the cut reaches 0.06 um past that, and other nets' metal inside the cut is written as
obstruction unless it already belongs to another pin.
In the third row that metal was written twice, as pin and as obstruction, which made the markers.

The merge's abstract now has 819 pins drawn with their wire and 1,228 pieces of other nets' metal
inside the cuts.
The lane's signal pins are on M4 and no cut is made there.
Runs: ``signoff run signoff/tdu_top.toml --only routing,lvs``, 480 s and 1,317 s, on the build of
this change (the top rebuilt in 3 minutes at 8 threads).
DRC of this top was not run separately; it runs in the whole sign-off.
