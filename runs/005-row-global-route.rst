Run 005: global routing of spb_row overflows in the pin window
===============================================================

The first global route of the row partition, after scan stitching and the
clock tree, used the flow's layer adjustments (Metal2 0.65, Metal3 and Metal4
0.15) and stopped with overflow after 50 congestion iterations::

    Metal2           46893         33517           71.48%             0 /  2 / 12
    Metal3          144483         98930           68.47%             3 /  0 / 55
    Metal4          114538         46175           40.31%             0 /  2 / 22
    Total           305914        178622           58.39%             3 /  4 / 89
    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed gcell lay inside the pin window (x from 490 to 955 um), most
of them in the top 60 um. The window carries the partition's own inputs and
about 700 feedthroughs from the north edge straight to the south edge, on
Metal2 and Metal4 only. With Metal2 derated by 0.65, the vertical capacity
left in the window is about 2.5 wires per micron, and the feedthroughs alone
take 1.5 of it over the whole height. The horizontal overflow sits where the
slot-0 samples leave the window for the calibration logic.

The following were tried on the same clock-tree database. Runs marked as
estimates report setup slack from global-route parasitics before any repair.

==============================================  ==========  ===============
Change                                          Overflow    WNS (ns)
==============================================  ==========  ===============
flow adjustments, 50 iterations                 89          not read
150 iterations                                  88          -0.793
clock on Metal2 to Metal4 without NDR, 150 it.  91          -0.911
as above, Metal3 at 0.05                        33          -0.678
Metal1 as a routing layer (0.6)                 133         -1.321
Metal2 at 0.25 in 36 um bands at both ends      202         -1.036
of the window only
Metal2 at 0.3 over the window's full height     0           -1.304
Metal2 0.5, Metal3 and Metal4 0.1 everywhere    0           -0.353
==============================================  ==========  ===============

The bands at the window's ends only moved the overflow to their inner edge,
which showed that the feedthroughs need the capacity over the full height. The run
kept the flow's adjustments outside the window and gave Metal2 an adjustment
of 0.3 inside it, so the rest of the partition keeps the derating that keeps
detailed routing short. Note that a region adjustment in OpenROAD reduces the
capacity that the layer adjustment leaves, so the script clears the layer's
value and sets each region explicitly.

The floorplan was widened by 4.8 um while this was tried, and the flow ran
again from synthesis. On the new floorplan the routed result was:

==========================  ================  ================
Figure                      First route       Window setting
==========================  ================  ================
overflow                    89                0
Metal2 usage                71.5%             62.8%
Metal3 usage                68.5%             63.3%
setup slack before repair   not read          -0.708 ns
setup slack after repair    not reached       -0.041 ns
hold slack after repair     not reached       0.041 ns
antenna violations          not reached       0 (174 diodes)
==========================  ================  ================

The slacks are global-route estimates at the slow corner. Detailed routing
of that database took 8 minutes on 8 threads and ended with no violation. The
window setting was not tried without the change of floorplan.
