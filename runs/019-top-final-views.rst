Run 019: spb_top on the partition's final views
===============================================

The top was taken to global route on the views of run 017's routed partition,
with the second-pass flow of run 018 and the repeaters kept off the banks' own
nets.

The clock now reaches the four partitions together. Each ``clk`` pin has its
own ``sg13g2_buf_16`` driver, and delay buffers in front of it bring every pin
to the latest one (4 buffers for ``u_row0``, 3 for ``u_row1``, 1 for
``u_row2``)::

    u_row3 clk pin 1.558 ns
    u_row2 clk pin 1.552 ns
    u_row1 clk pin 1.595 ns
    u_row0 clk pin 1.544 ns

The banks' clock keeps an advance. With every group balanced the requests into
the banks had -0.042 ns and the read data 2.378 ns, and 13 delay buffers in
front of the banks' head brought them to 1.0 ns each.

Global routing left 114 gcells of overflow, one to three tracks each, nearly
all horizontal on Metal5, over the first 40 um of the banks beside the spine
(x = 1,116 to 1,160 um on the east flank, 380 to 410 um on the west). A
TopMetal1 strap pair stands on each flank's edge there, since the top's straps
follow the partitions' pattern, and its vias to the banks' Metal5 straps cross
the bank channels' wires. Clearing the Metal3 and Metal5 derating in a scratch
global route gave 168 gcells, so the cause is local and not the layers'
capacity.

After the repair at global route, setup was -0.301 ns with 134 failing
endpoints, against -1.520 ns in run 016. The repair took only the worst tenth of
the 354 failing endpoints. The worst paths end at the banks' write records (67),
the pairing unit's z registers (37) and its charges (21). The record path spends
1.2 ns in six buffers between the tangent register and the arithmetic, and the
register at its end is clocked 0.34 ns before its start point. The clock tree's
latency runs from 2.40 ns (the banks) to 3.48 ns (the pairing tables behind
their clock gates).

=================================  ============  ============
Figure                             Run 016       Run 019
=================================  ============  ============
spread of the partitions' clk      0.630 ns      0.051 ns
pins, slow
setup after the tree               -0.015 ns     -0.062 ns
hold after the tree, slow          -0.010 ns     -0.035 ns
setup at global route, before      -3.384 ns     -0.975 ns
repair
setup at global route, after       -1.520 ns     -0.301 ns
repair                             (TNS -50.1)   (TNS -17.6)
hold at global route, after        -0.094 ns     +0.060 ns
repair
global-route overflow              71            114
top cells and banks over the core  --            53.5%
outside the partitions, before
routing
=================================  ============  ============

The overflow and the setup after repair both miss what detailed routing needs,
so the run stopped here. Run 020 keeps cells 19.2 um from the banks on the
spine side and repairs every failing endpoint at global route.
