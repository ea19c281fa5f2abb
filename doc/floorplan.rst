Broach-SPB top-level floorplan
==============================

The die of ``spb_top`` is 1,538.88 by 3,539.43 um, 1:2.3 with north as the
short edge. The north band of the core holds the port registers, pairing,
event control, the fit port and the register front end. Below it lies the bank
field, with eight banks on each flank of a central spine, and below that the
four row partitions ``u_row0`` to ``u_row3``, each as wide as the core, stacked
with narrow channels between them. The pins are listed in the Broach-SPB pin
specification.

Frozen outline
--------------

At RTL freeze the outline became a limit of the specification: at most
5,460,000 um2 for ``spb_top`` and 575,000 um2 for ``spb_row``. The floorplan
stage of run 022 gives:

===============================  ==================================
Item                             Value
===============================  ==================================
die                              1,538.88 x 3,539.43 um (1:2.300),
                                 5,446,750 um2
core                             1,529.28 x 3,530.52 um (934 rows)
partition                        1,529.28 x 374.22 um (97 rows),
                                 572,290 um2
channels between partitions      26.46 um (7 rows)
bank field                       1,383.48 um, from y = 1,621.62 um
spine                            696.00 um (x = 421.44 to 1,117.44)
north band                       529.20 um
bank channel                     15 rows for cells at 52%, a halo
                                 row at each bank and a routing
                                 band of 9 rows
===============================  ==================================

Utilization is counted on the routed database, in the partition as cells over
the core and at the top as cells and banks over the core outside the
partitions. The routed figure is the one that the detailed router and the
power grid see, and it includes the clock tree, the hold buffers and the
antenna diodes, which in run 007 made the routed partition 13.7% larger than
the synthesized netlist that the floorplan measures. The partition's core is
therefore sized for 1.14 times the synthesized cell area at 54% (run 017 came
out at 53.1% routed), and the placed check in CI holds a placed partition to
54% / 1.054, the share that the later stages left in run 017.

Each bank channel's mouth at the spine must carry every net of its two banks'
cells, and the track budget below found up to 398 of them against 267 usable
tracks in run 019. The routing band in the middle of each channel keeps its
rows in the spine only, so it holds wires and no cells, and adds about 140
tracks at the mouth.

Every figure below is measured on the databases of run 022 (floorplan, power
grid, placement and global route) or reported by its stages, unless another
run is named.

Core width
----------

The core must hold the four partitions at their outlines, and the top's own
cells and the 16 banks at 52% over the rest of the core. The top's cells are
counted as the floorplan stage has them: the synthesized netlist without ABC's
buffers, with the scan flip-flops swapped in and one tie cell for each tied
pin.

==========================================  ==============
Item                                        Area (um2)
==========================================  ==============
top cells (33,098, with 7,688 tie cells)    607,893
16 banks of 416.64 x 118.78 um              791,816
top cells and banks at 52%                  2,691,748
4 partitions of 1,529.28 x 374.22 um        2,289,149
core needed                                 4,980,897
==========================================  ==============

A core of W by 2.3 W holds 4,980,897 um2 from W = 1,471.60 um. The partitions
are as wide as the core, so this width is a shared number of both levels, set
once in ``flow/plan.tcl``. The frozen width is 1,529.28 um (3,186 sites),
57.68 um more than the floorplan needs. That margin is taken up by what the
later stages add at the top: the port and repair buffers, the repeaters of the
bus plan (6,113 of them in run 022), the buffers at the partitions' inputs,
the clock tree, hold buffers and antenna diodes. Run 022 came to 53.7% before
detailed routing. The floorplan script repeats the sum above on every run and
stops when the partition has become too narrow for the measured areas.

The die adds 10 sites (4.80 um) on the west and east sides, so it is
1,538.88 um wide, and its height is 2.3 times that on the 5 nm grid,
3,539.425 um. The core starts one row above the south edge and takes the 934
whole rows that leave at least one row free at the north edge, so it is
1,529.28 by 3,530.52 um (5,399,154 um2). Outside the partitions this leaves
3,110,005 um2 for the top's cells and banks.

Tie cells
---------

Synthesis leaves one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for the whole
level. The floorplan stage then gives every tied pin a tie cell of its own
(``repair_tie_fanout``, through ``split_ties`` in ``flow/procs.tcl``), which
makes 5,772 ``sg13g2_tiehi`` and 1,916 ``sg13g2_tielo`` at the top. Those
7,688 cells crowded the bank channels, so after global
placement the pins that lie in one square of 30 um share one tie cell, up to
the kit's fanout of 8, and the tie cell moves to the centre of its pins before
legalization (``share_ties`` in ``flow/procs.tcl``, called from
``flow/top_global_place.tcl`` at the top and from ``flow/detail_place.tcl`` in
the partition, where it opens the detailed placement in a session of its own). The pins are grouped by where they are, not by
where global placement left their tie cells, which in run 025 let one tie cell
in the north band serve two banks' BIST pins 350 um apart. In run 026 this
removes 5,871 of them and keeps 1,817 (run 025, grouped by the tie cells'
place in squares of 20 um: 3,124). The partition shares its ties the same way
since release 1.1: of its 1,187 tie cells (the spare clusters' own, which are
held in place by then, keep theirs) 843 go and 344 stay in run 036, which saves 6,120 um2,
1.1% of its core. The pins they hold:

======================================================  ======  ============  ===========
Pin                                                     Tie     Top, run 022  Partition,
                                                                              run 017
======================================================  ======  ============  ===========
``RESET_B`` of flip-flops without a reset               high    5,238         1,186
``D`` of the first stage of a reset synchronizer        high    2
``D`` and ``SCD`` of the timed reset register           high                  2
bank write mask ``A_BM``, 32 per bank                   high    512
bank ``A_DLY``                                          high    16
bank BIST port (``A_BIST_*``), 77 per bank              low     1,232
unused ADC slot of ``u_row1`` to ``u_row3``             low     543
point slots and register response of ``u_row3``         low     137
``row_id`` of the four partitions                       both    8
all                                                             7,688         1,188
======================================================  ======  ============  ===========

The top column counts the floorplan's tie cells, one for each pin. The
partition column counts the pins of run 017's routed partition, where one tie
cell holds both pins of the timed reset register.

Two thirds of the ties hold the reset pins of registers that the RTL leaves
without a reset, because a valid bit or the schedule qualifies their contents.
The kit has no flip-flop without a reset pin, so each of them needs a tie. At
the top these are the pairing unit's column tables (1,984), records (512),
pair position and charge (336), point register (140) and z and tilt (104),
the ADC station's samples (720), the fit port's read-data registers (512),
column select (128) and request fields (42), the bank writer's write data
(512) and addresses (128), the register front end's holding registers (106)
and the bin tag FIFO (14). In the partition they are its sample, calibration,
charge and lane registers and the data of its outgoing point and register
buses. No gate input is tied, since synthesis folds constants into the gates.

The bank pins take 1,760 ties and the partitions' unused inputs 688. All 7,688
tie cells of the floorplan cover 55,796 um2, 9.2% of the top's cell area
there. Of the 3,120 that remained after sharing in run 022, 1,060 stood in
the bank channels beside the banks; run 026 keeps 1,817 in all.

Heights
-------

=====================  ===========  ===========  ============
Band                   From y (um)  To y (um)    Height (um)
=====================  ===========  ===========  ============
south band, 4 rows     3.78         18.90        15.12
``u_row3``             18.90        393.12       374.22
channel, 7 rows        393.12       419.58       26.46
``u_row2``             419.58       793.80       374.22
channel                793.80       820.26       26.46
``u_row1``             820.26       1,194.48     374.22
channel                1,194.48     1,220.94     26.46
``u_row0``             1,220.94     1,595.16     374.22
channel                1,595.16     1,621.62     26.46
bank field, 366 rows   1,621.62     3,005.10     1,383.48
north band, 140 rows   3,005.10     3,534.30     529.20
=====================  ===========  ===========  ============

The partitions stand at x = 4.80 um, flush with the core's west edge, and
repeat every 400.68 um. A channel is the largest whole number of rows within
the 30 um that the specification allows. One row at each partition edge is
kept free of cells, so that the partition pins stay reachable, and five rows
remain. The three channels between partitions hold the shared tie cells of
the partitions' unused inputs (38 in each), the clock buffers that drive the
partition's ``clk``, and from global routing on the antenna diodes at the
partition pins (862 in each). Placement puts a 4x buffer beside every
partition input whose net comes from more than 40 um away. All 755 of them
serve ``u_row0``, so they stand in the channel under the bank field (610) and
just above it in the spine (145).

The south band holds the buffers of the scan pins and the tie cells of
``u_row3``'s unused point inputs, in its three lower rows. The north band
takes what the aspect ratio leaves over. At 529.20 um it is nearly three times
the first estimate in the Broach-SPB specification (section Sizes and
floorplan), because the partitions came out smaller than estimated there and
the core width is fixed.

Bank field
----------

Each flank holds four pairs of banks. In a pair, the upper bank is placed as
drawn, with its pins on its south edge, and the lower bank is mirrored about
the x axis, so that both pin edges face the channel between them. The west
flank is flush with the core's west edge (x = 4.80 to 421.44 um), and the east
flank is its mirror image about the spine (x = 1,117.44 to 1,534.08 um). Pairs
stand back to back, two rows apart, and those two rows hold no cells. Every
placement is on the row grid and on the manufacturing grid, and the script
checks that every bank's pins face its channel.

=====  ================  ================  =============  =============
Pair   West, upper (R0)  West, lower (MX)  East, upper    East, lower
                                           (MY)           (R180)
=====  ================  ================  =============  =============
0      bank 0            bank 1            bank 8         bank 9
1      bank 2            bank 3            bank 10        bank 11
2      bank 4            bank 5            bank 12        bank 13
3      bank 6            bank 7            bank 14        bank 15
=====  ================  ================  =============  =============

The lower banks of pairs 0 to 3 start at y = 2,664.90, 2,317.14, 1,969.38 and
1,621.62 um, and the upper ones 219.24 um higher.

The channel holds each bank's read-data register, its write register
(address, data and enable), the address multiplexer in front of its pins and
the tie cells of its BIST port, plus one hold delay cell for each bank input
that logic drives. The script finds these cells by their connections: every
cell whose loads are all pins of one bank, and every register that only that
bank's read data loads. For the fullest pair the floorplan stage counts
11,924 um2, which at 52% across a bank's width of 416.64 um needs 55.04 um, or
15 rows.

A bank is 118.78 um tall and takes 32 rows. The channel adds a halo row at
each bank edge and the routing band of 9 rows, 26 rows in all, which leaves
100.46 um between the two banks' pin edges. Seen from the lower bank, the
channel holds the halo row, 7 rows for cells, the band, 8 rows for cells and
the halo row under the upper bank. The bands run from y = 2,816.10, 2,468.34,
2,120.58 and 1,772.82 um, 34.02 um each. A pair is 2 x 32 + 26 = 90 rows
(340.20 um), and the field 4 x 90 + 3 x 2 = 366 rows, or 1,383.48 um.

The band's rows exist only between the flanks, so the placer can put nothing
beside the banks there. The band adds rows to the channel rather than blocking
some of its rows. In hand trials of global placement on this outline before
run 018, blocking the middle rows of a channel did not keep other logic out,
because the fanout trees of reset and scan enable and the repeaters of passing
nets were built into the rows that remained. A hard blockage over the whole
channel stopped detailed placement (``DPL-0036``), because the ties of the bank
pins then had no place.

The spine between the flanks is 696.00 um wide (x = 421.44 to 1,117.44 um).
Beside a bank its rows keep 10 sites (4.80 um) clear of the bank's edge. It
carries every bus between the north band and ``u_row0``, and the placer
spreads most of the pairing datapath along it, between the points coming up
from ``u_row0`` and the banks. In the placed database the spine holds 25,932
cells, the north band 9,008 and the bank channels 2,557, tie cells and
partition input buffers aside.

Feedthrough window
------------------

All signal pins of a partition lie in one window centred on its north and
south edges (see the Broach-SPB bus plan, section Pin window): 943 positions
at 0.48 um with a gap of 13 pitches on each side of ``clk``, 464.16 um in all.
In the partition's own coordinates the window runs from x = 532.80 to
996.96 um with ``clk`` at 764.64 um (run 017). In the top's coordinates it
runs from x = 537.60 to 1,001.76 um, with ``clk`` at 769.44 um, the centre of
the die. It lies inside the spine with 116.16 um to the west flank and
115.68 um to the east flank, so the buses from the north band reach ``u_row0``
without passing the banks, and the south pins of each partition lie exactly
under the north pins of the next.

Port registers and bank cells
-----------------------------

The port registers are the first registers behind the clk-domain inputs of
the north edge and the last ones before its outputs, 868 of them (the ADC
station with its sample clock gate, and the fit port's pin and response
registers). They must later hang on one early branch of the clock tree, so
the floorplan script places each one under the pins it serves, nearest first,
and fixes it. They fill the rows to 60% and end 75.60 um below the north
edge, which leaves room beside them for the port buffers and their tie cells.

The bank cells found above are placed the same way, each as near as it can
get to the bank pin it serves, at 70% of the rows they use, and also fixed.
The floorplan fixes 1,331 of them, all within 30.24 um (8 rows) of their
bank's pin edge, so none stands in a routing band. Regions were tried first
for both groups. Global placement ignores inclusive regions, and with
exclusive fences around the channels it diverged (GPL-0307), so the script
places these cells itself.

Power grid
----------

=========  ===================================  ================================
Layer      Straps                               Reason
=========  ===================================  ================================
TopMetal2  VDD and VSS pairs across the core,   power only, with four pairs on
           4.00 um wide and 4.00 um apart,      each partition, the first VDD
           pitch 100.17 um, and one more pair   strap centred 20 um inside
           in the south band and in each        ``u_row3`` (y = 38.90 um), and
           channel between partitions           none on a partition edge
TopMetal1  pairs of 2.20 um, 2.00 um apart,     the partitions' own pattern, so
           pitch 78.72 um, symmetric about the  the 24 um clock lane (x = 757.44
           centre, the first VDD strap at       to 781.44 um) stays clear over
           x = 18.40 um                         the whole height
Metal5     1.60 um, 1.60 um apart, pitch        crosses the banks' upright
           9.60 um, 25 over each bank           Metal4 supply pins (VDD!,
                                                VDDARRAY!, VSS!)
Metal1     rails of 0.44 um on every row        the top's standard cells
=========  ===================================  ================================

The TopMetal2 pitch is a quarter of the partition pitch of 400.68 um. The
extra pairs, which ``pdngen`` adds, start at y = 4.00, 400.00, 800.00 and
1,200.00 um, so there are 39 VDD and 39 VSS straps, and these are the top's
supply pins. The partitions' TopMetal1 supply pins are joined from TopMetal2
by a macro grid that only adds the vias.

The top's TopMetal1 straps line up with the partitions' own and stop at each
partition, so the grid would fall into pieces that meet only through the
partitions' metal, and ``check_power_grid`` failed with PSM-0069 on such a
grid. The grid script therefore carries each strap across the partition on
top of the partition's strap of the same net (160 pieces). The power-grid
stage of run 022 then reports every shape of VDD and VSS as connected
(PSM-0040).

Track budget
------------

``make check-track-budget`` runs ``checks/track_budget.tcl`` on a top
database from the floorplan on (``TRACK_DB``, by default
``build/spb_top/global_route.odb``). It counts the nets that must cross each
cut of the bank field and the tracks that each layer leaves free there, and it
fails where a cut needs more tracks than it may use. Its bad input,
``tests/cases/checks_track_budget_narrow_channel.tcl``, narrows the southern
west channel to a fifth of its height beside the mouth, and
``make selftest-track-budget`` shows that this channel then fails.

The check knows two kinds of cut, each one gcell (7.2 um) across:

* A field cut runs across the core at the middle of a bank row. A net crosses
  it when it has placed pins both north and south of it. Metal2, Metal4 and
  TopMetal1 cross it in the spine. Over the banks only TopMetal1 does, because
  the banks' obstructions and upright supply pins close Metal2 and Metal4.
* A pair cut runs north to south through a bank pair, that is both banks and
  the channel between them. The check moves it from the mouth at the spine to
  the far end of the pair and reports the position with the highest ratio. A
  net crosses it when it has a pin in the pair beyond the cut and a pin in
  front of it, and a pin outside the pair counts as in front. Metal3 and
  Metal5 cross it in the channel, and Metal5 between the bank straps.

A track is free when no supply wire or via, bank obstruction, bank supply pin
or routing obstruction within the cut comes closer to it than the layer's
spacing. On a floorplan the pins of unplaced cells count as outside every pair
and are left out of the field cuts, and tie cells, which still wait outside the
core, are left out. The usable supply is the free tracks times the share of
each layer, times a fill limit of 0.85.

=========================  =====  ==================================================
Tracks                     Share  Reason
=========================  =====  ==================================================
Metal2                     0.70   derated by 0.3 in the spine at global route
Metal3, Metal4, Metal5     0.95   derated by 0.05 at global route
TopMetal1                  1.00   not derated
Metal5 over the banks      0.15   the router's own capacity there (see below)
=========================  =====  ==================================================

Over the banks the router finds far less room on Metal5 than the grid leaves.
Its congestion report of run 016 gave 0 to 3 tracks for gcells over bank 8,
where the bank straps leave 5 to 11 free. With the bank grid's Metal4 to
Metal5 vias removed from a copy of run 016's clock-tree database, the overflow
of a new global route hardly moved (65 to 63 gcells), so those vias are not
the cause, and the cause is not known. The fill limit also comes from run 016,
where the router overflowed at a pair cut that used 0.90 of its derated tracks
and not at one that used 0.89.

``checks/track_budget.tcl``, run on run 022's global-route database, shows that
every cut passes:

==================  =====  ===========  ======  =====
Cut                 Nets   Free tracks  Usable  Ratio
                           over banks
==================  =====  ===========  ======  =====
field, banks 0, 8   1,505  218          2,267   0.66
field, banks 2, 10  1,808  218          2,267   0.80
field, banks 3, 11  1,817  218          2,267   0.80
field, banks 7, 15  970    218          2,267   0.43
W0, banks 0, 1      326    313          400     0.81
W1, banks 2, 3      221    302          395     0.56
W2, banks 4, 5      216    302          395     0.55
W3, banks 6, 7      174    302          369     0.47
E0, banks 8, 9      318    428          411     0.77
E1, banks 10, 11    315    302          369     0.85
E2, banks 12, 13    284    302          369     0.77
E3, banks 14, 15    196    302          369     0.53
==================  =====  ===========  ======  =====

A field cut has 1,370 free tracks each on Metal2 and Metal4 and 189 on
TopMetal1 in the spine. At the reported position a pair cut has 222 to 231 on
Metal3 and 188 to 215 on Metal5 in the channel. The other field cuts lie
between 0.65 and 0.77. The budget counts a net once per cut and ignores
detours, so a cut that passes can still overflow locally.

History
~~~~~~~

On the old outline (1,459.20 x 3,356.16 um) global routing kept 45 gcells of
overflow in run 013 and 71 in run 016, at the mouths of the two northern east
bank channels, and the detailed router spent most of its time there. The
budget of run 016 put pairs E0, E1 and W0 at 1.50, 1.06 and 1.04 of their
usable tracks. A pair needs about 185 nets for its own banks, and the rest came
from the fit port's column select, the bank writer, repair buffers and ties
that placement had put in the channels' spare rows. The frozen outline widened the spine by 79.68 um
but kept channels of 17 rows, and runs 019 and 020 still ended with 114 and 116
gcells of overflow at the mouths (up to 398 nets against 267 usable tracks).
The routing band of run 021 removed it, and global routing has ended without
overflow since (runs 021 and 022). The records of runs 016 and 019 to 021
keep the details.

Timing at global route
----------------------

These figures are estimates from the flow's own timing at the slow corner, on
the partition's timing views of run 017 and the global router's parasitics,
with 5% derates and 0.214 ns of setup uncertainty. They are taken from the run
records.

=================================  ============  ============  ============
Figure                             Run 019       Run 021       Run 022
=================================  ============  ============  ============
setup after the tree               -0.062 ns     -0.131 ns     -0.192 ns
setup at global route, before      -0.975 ns     -0.767 ns     -0.687 ns
repair
setup after repair                 -0.301 ns     -0.658 ns     -0.249 ns
                                   (TNS -17.6)   (TNS -6.5)    (TNS -4.2)
hold after repair, slow            +0.060 ns     +0.019 ns     +0.018 ns
global-route overflow              114           0             0
=================================  ============  ============  ============

The worst paths of runs 019 and 021 ended at the banks' write registers, which
take their data from the pairing unit in the spine through long repeater
chains and were clocked 0.34 to 0.39 ns before their start points. Run 022
gives the 792 flip-flops in the bank channels whose data does not come from a
bank a clock group of their own, 0.4 ns later than the other registers. Its
setup after repair is 3.5% of the period, against the 2% that the flow waits
for before detailed routing.

Not checked yet
---------------

Run 024 routed the top at the frozen outline without overflow and without
routing violations, but its ECO round had not written the final database, so
its DRC, static IR drop, grid current density, timing on extracted parasitics
and the plan check of the final database (``make check-plan-final``) are not
judged here. The IR drop and current density of this grid were last measured
on the old outline (run 015).
