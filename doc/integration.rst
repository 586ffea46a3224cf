Integration notes
=================

The block is delivered as a hard macro of 222.75 x 148.50 um. ``make views`` writes the hand-off set into
``build/flow/handoff``: the GDS, the LEF abstract, Liberty timing models at the slow, typical and fast corners, the
routed netlist, the SPEF and the constraints of both modes.

Pins and power
--------------

The gram stream enters on the west edge, the prior stream on the north edge west of the Gram macros, and the dmap
stream leaves on the east edge below the keep-out. ``clk``, ``rst_n`` and the scan ports stand on the south edge.
Signal pins are on M4 and M5. The supply pins ``VDD`` and ``VSS`` are the M9 straps, 1.6 um wide at a 10.8 um pitch,
which your grid should reach at every strap. The block routes signals on M2 to M7 and uses no M8 signal track, so
M8 and M9 above it belong to your grid.

The northeast corner holds an 18 x 24 um keep-out for the process and thermal monitor. The block places no cell in it
and draws nothing on M1 to M4 there.

Timing
------

Each stream's budget holds in both directions and counts from the mean clock arrival at the block's registers, so
your clock should reach ``clk`` with the block's insertion delay in mind. On the routed layout of run U that mean
insertion is about 350 ps at the slow corner and 200 ps at the fast one. The Liberty models were written without the
port driver, so they hold the block's own delays only.

============= ============ =============
Interface     Edge         Budget
============= ============ =============
gram_*        west         376 ps
prior_*       north        518 ps
dmap_*        east         423 ps
rst_n         south        half the period
scan_*        south        30% of the period
============= ============ =============

Hold ``scan_en`` low in functional operation. In scan shift the clock runs at 10 ns, and every port has 30% of
that period.

Memories and power figures
--------------------------

The six SRAMs are the kit's fakeram cells, which have one typical view. Sign-off derates their timing by 10%, and
every power and drop figure that includes them is an estimate, using 1.2 mW for each 256x128 macro and 0.7 mW for
each 128x64 macro in the drop analysis.
