Run 003: first placement of spb_top
===================================

The top was synthesized with the partitions and banks as black boxes
(25,509 cells, 5,723 flip-flops), floorplanned from the measured areas of both
levels and placed against the partition's provisional views, written from its
placed database one corner per session (``make views-row place-top
report-top``). The report::

    die                                          1459.20 x 3356.16 um (1:2.300)
    top utilization (cells and banks over the    53.6%
      core outside the partitions,               2701388 um2)
    u_row0 to u_row1                             26.46 um
    port registers                               868, all within 75.60 um of the north edge
    worst setup slack                            -0.068 ns
    total negative setup slack                   -0.111 ns

The worst paths are inside the pairing datapath (the charge sum and z of pair
unit 0), which is logic depth rather than floorplan, and they lie within the
-0.36 ns target. The long buses have between 1.2 and 4.1 ns of slack on
placement estimates.

The plan's estimate for the top's own logic was 15,000 cells and 285,000 um2.
Measured, it is 25,509 cells and 655,613 um2 after placement, which includes
7,523 tie cells (one per tied pin, each flip-flop of the kit has a reset pin)
and the repeaters of the long buses. The north band is therefore 510 um tall
rather than 180 um, and the partitions, which came out smaller than estimated,
leave it room within the 1:2.3 outline.

Not checked at this stage: hold, the clock tree, routing and congestion.
``check_power_grid`` fails with PSM-0069 on both supplies and is open.
