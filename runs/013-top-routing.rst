Run 013: the top's first routing
================================

This run took the top from its clock tree (run 012) through
``flow/top_global_route.tcl``, ``flow/top_detail_route.tcl`` and
``flow/top_finish.tcl`` to GDS, with the routed partition's views, at 8 threads
for global routing and 14 for detailed routing and the finish.

Global route
------------

With the spine's Metal2 at an adjustment of 0.3, 0.65 elsewhere, 0.05 on
Metal3 to Metal5 and Metal2 to Metal4 obstructed beside the partitions, the
router ended with 45 gcells of overflow after 30 rounds::

    Metal3          590548        212136           35.92%             1 /  0 /  2
    Metal4          502273        215817           42.97%             1 /  2 /  4
    Metal5          917331         59129            6.45%             2 /  0 / 39
    Total         64332405        682818            1.06%             4 /  2 / 45

Nearly all of them lie at x = 1,080 to 1,100 um, y = 2,600 to 2,760 um, where
the read and write buses of the east banks leave the spine between the grid's
via stacks. The router's rounds did not move them, so it goes on with them and
leaves them to the detailed router.

Antenna repair then rerouted its nets incrementally through the same gcells.
It stopped on the overflow at first (``GRT-0232 Routing congestion too high``),
and with the router told to go on it had not ended after 35 minutes, single
threaded in ``updateDirtyRoutes``. Diodes for the top's own nets are therefore
placed on the routed wires in the finish stage, without jumpers.

Setup at slow on the router's parasitics was -2.053 ns before repair (TNS
-234.6 ns), against -0.026 ns on placement parasitics after the tree. Every one
of the worst paths is the fit port's column select, from a ``data_group``
register through the 4-to-1 bank select and the rotation into
``select_data``::

    6    0.199    1.261    1.145    4.168 ^ u_fit_port.data_group[3][1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    8    0.110    0.810    1.279    5.447 v _30627_/Y (sg13g2_inv_1)
    1    0.153    1.972    1.544    7.791 ^ _31612_/Y (sg13g2_a21oi_1)
    2    0.180    1.138    0.893    9.411 ^ place25879/X (sg13g2_buf_1)
                                    -2.053   slack (VIOLATED)

Each ``data_group`` bit selects among banks whose registered read data lies
beside the banks, over a field about 1 mm tall and 650 um wide, so one small
driver reaches 128 multiplexers across the die. The placement estimate saw
these nets at a third of their routed capacitance. Repair on the router's
parasitics (a tenth of the failing endpoints) left -0.905 ns.

Detailed route
--------------

The detailed router took the 45 gcells of overflow without trouble. It ended
clean after 12 rounds and 45 minutes at 14 threads::

    [INFO DRT-0195] Start 3rd optimization iteration.   Completing 100% with 2389 violations.
    [INFO DRT-0195] Start 10th optimization iteration.  Completing 100% with 2 violations.
                                                        Completing 100% with 0 violations.
    Total wire length = 4943153 um.
    Total number of vias = 352651.

On the routed parasitics setup at slow was -3.178 ns (TNS -259.2 ns) and hold
at fast -0.031 ns, again on the fit port's column select.

Finish
------

Repair on the routed parasitics resized 891 cells and added 18 hold cells, and
the 3,030 nets of the 1,491 changed cells were routed again. Rebuffering was
tried first and stopped with ``RSZ-0074 Failed to build tree from global
routes``, because the routed database read back holds no complete global
routes, so this stage resizes only. Two rounds of diodes (without jumpers)
cleared the antenna rule, each with a pass of the detailed router, and the
layout was filled and streamed to GDS with the partition's and the banks' own
layouts. From ``final_report.txt``::

    top cells                              47726 (4478 antenna diodes)
    top utilization (cells and banks       57.6%
    worst setup slack, slow                -0.811 ns
    total negative setup slack, slow       -73.798 ns
    worst hold slack, fast                 -0.024 ns
    mean clock arrival                     slow 2.866 ns, fast 1.256 ns

It also lists slew misses of up to 3.65 ns against the Liberty limit of 2.51 ns
on long nets of the bank writer, which the flow never buffered.

=============================  =========  =========  ==========  =========
Stage                          WNS (ns)   TNS (ns)   hold (ns)   overflow
=============================  =========  =========  ==========  =========
clock tree, placement wires    -0.026     -0.043     +0.002      --
global route, before repair    -2.053     -234.6     -0.258      45
global route, after repair     -2.354     -152.2     -0.029      45
routed, before repair          -3.178     -259.2     -0.031      --
final                          -0.811     -73.8      -0.024      --
=============================  =========  =========  ==========  =========

The GDS stream warns of three layers that it cannot map: they are the routing
obstructions that global routing puts on Metal2 to Metal4 beside the
partitions, which the database keeps. They have no place in the GDS and are
left out by name in the stream's check. They should be removed from the
database before the DEF is written.

Next fixes, in order:

* Keep the fit port's column select local: copies of the ``data_group``
  registers for each bank group, which the RTL freeze allows with this report
  as the reason (run 014).
* Repair long wires at placement with the routed wire model, and set a
  transition limit in the flow, so that slew misses like the bank writer's are
  buffered before routing, where rebuffering still works.
* Find the last overflow at the east banks' channels, so that incremental
  routes and antenna repair can run at global route again.
