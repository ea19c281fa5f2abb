Broach-SPB top-level floorplan
==============================

The die of ``spb_top`` is 1,459.20 by 3,356.16 um, exactly 1:2.3 with north as
the short edge. From north to south the core holds a north band with the port
registers, pairing, event control, the fit port and the register front end;
the bank field, with eight banks on each flank of a central spine; and the four
row partitions ``u_row0`` to ``u_row3``, each as wide as the core, stacked with
narrow channels between them. The pins are listed in the Broach-SPB pin
specification.

Frozen outline
--------------

At RTL freeze the outline became a limit of the specification: at most
5,460,000 um2 for ``spb_top`` and 575,000 um2 for ``spb_row``. The floorplan
stage of run 021 gives:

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

The sections below derive the first outline, of 1,459.20 x 3,356.16 um, from
the first synthesis of both levels. The frozen outline follows the same rules
with the core width of 1,529.28 um (3,186 sites) that the limits allow.

All figures below come from one run of the floorplan stage
(``make floorplan-top``, whose log is ``build/spb_top/floorplan.log``) on the
first synthesis of both levels, with the partition placed at the core width
derived here.

Core width
----------

The core must hold the four partitions at their outlines, and the top's own
cells and the 16 banks at 52% over the rest of the core. The partition's
outline comes from its own floorplan, which sizes its core at 54% of its
placed cell area. The top's cells are counted as the floorplan stage has them:
the synthesized netlist without ABC's buffers, with the scan flip-flops
swapped in and one tie cell for each tied pin.

==========================================  ==============
Item                                        Area (um2)
==========================================  ==============
top cells (23,798 from synthesis, scan      585,451
flip-flops, 7,523 tie cells)
16 banks of 416.64 x 118.78 um              791,816
top cells and banks at 52%                  2,648,590
4 partitions of 1,449.60 x 370.44 um        2,147,959
core needed                                 4,796,549
==========================================  ==============

A core of W by 2.3 W holds 4,796,549 um2 from W = 1,444.11 um. The partitions
are as wide as the core, so this width is a shared number of both levels. It
is set to 1,450 um, which the site grid of 0.48 um rounds to 1,449.60 um. The
floorplan script repeats this sum on every run and stops when the partition
has become too narrow for the measured areas.

The die adds 10 sites (4.80 um) on the west and east sides, so it is
1,459.20 um wide and 3,356.16 um tall. The core takes the 885 whole rows that
fit with at least one row of margin at the south and north edges, so it is
1,449.60 by 3,345.30 um (4,849,347 um2). Outside the partitions this leaves
2,701,388 um2, which the top's cells and banks fill to 51.0% at the floorplan
and to 53.5% once placement has added the port and repair buffers.

Tie cells
---------

Synthesis leaves one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for the whole
level. The floorplan stage then gives every tied pin a tie cell of its own
(``repair_tie_fanout`` in ``flow/top_floorplan.tcl`` and
``flow/floorplan.tcl``), which placement puts beside that pin. Run 016's placed
database holds 5,607 ``sg13g2_tiehi`` and 1,916 ``sg13g2_tielo`` at the top,
each with exactly one load. The partition's synthesized netlist ties 1,185
pins high and 4 low. The pins they hold:

======================================================  ======  ============  ============  ===========
Pin                                                     Tie     Top, run 016  Top, current  Partition
                                                                              synthesis
======================================================  ======  ============  ============  ===========
``RESET_B`` of flip-flops without a reset               high    5,073         5,238         1,184
``D`` of the first stage of a reset synchronizer        high    2             2             1
bank write mask ``A_BM``, 32 per bank                   high    512           512
bank ``A_DLY``                                          high    16            16
bank BIST port (``A_BIST_*``), 77 per bank              low     1,232         1,232
unused ADC slot of ``u_row1`` to ``u_row3``             low     543           543
point slots and register response of ``u_row3``         low     137           137
``row_id`` of the four partitions                       both    8             8
``scan_out`` until the chains are stitched              low                                 4
all                                                             7,523         7,688         1,189
======================================================  ======  ============  ============  ===========

Two thirds of the ties hold the reset pins of registers that the RTL leaves
without a reset, because a valid bit or the schedule qualifies their contents. The kit
has no flip-flop without a reset pin, so each of them needs a tie. In the
current synthesis, which keeps every RTL register, these are the pairing
unit's column tables (1,984), records (512), pair position and charge (336),
point register (140) and z and tilt (104), the ADC station's samples (720),
the fit port's read-data registers (512), column select (128) and request
fields (42), the bank writer's write data (512) and addresses (128), the
register front end's holding registers (106) and the bin tag FIFO (14). In
the partition they are its sample, calibration, charge and lane registers and
the data of its outgoing point and register buses. The partition also ties the
``D`` input of the register that loads its timed reset. No gate input is tied,
since synthesis folds constants into the gates.

The bank pins take 1,760 ties in the bank channels and the partitions' unused
inputs 688 in the channels and the south band. All 7,523 tie cells cover
54,600 um2, 9.3% of the top's cell area at the floorplan. A floorplan of the
current synthesis will place 7,688.

Heights
-------

=====================  ===========  ===========  ============
Band                   From y (um)  To y (um)    Height (um)
=====================  ===========  ===========  ============
south band, 4 rows     3.78         18.90        15.12
``u_row3``             18.90        389.34       370.44
channel, 7 rows        389.34       415.80       26.46
``u_row2``             415.80       786.24       370.44
channel                786.24       812.70       26.46
``u_row1``             812.70       1,183.14     370.44
channel                1,183.14     1,209.60     26.46
``u_row0``             1,209.60     1,580.04     370.44
channel                1,580.04     1,606.50     26.46
bank field             1,606.50     2,838.78     1,232.28
north band             2,838.78     3,349.08     510.30
=====================  ===========  ===========  ============

A channel is the largest whole number of rows within the 30 um that the
specification allows. One row at each partition edge is kept free of cells, so
that the partition pins stay reachable, and five rows remain. They hold the tie
cells of the partition's unused inputs (the 180 data bits and the strobe of
ADC slot 3), and later the clock buffer that drives the partition's ``clk``.
The south band holds the buffers of the scan pins and the 120 tie cells of
``u_row3``'s unused point inputs. The north band takes what the aspect ratio
leaves over. At 510.30 um it is nearly three times the first estimate in the
Broach-SPB specification (section Sizes and floorplan), because the partitions
came out smaller than estimated there.

Bank field
----------

Each flank holds four pairs of banks. In a pair, the upper bank is placed as
drawn, with its pins on its south edge, and the lower bank is mirrored about
the x axis, so that both pin edges face the channel between them. The west
flank is flush with the core's west edge, and the east flank is its mirror
image about the spine. Pairs stand back to back, two rows apart, and those two
rows hold no cells. Every placement is on the row grid and on the
manufacturing grid, and the script checks that every bank's pins face its
channel.

=====  ================  ================  =============  =============
Pair   West, upper (R0)  West, lower (MX)  East, upper    East, lower
                                           (MY)           (R180)
=====  ================  ================  =============  =============
0      bank 0            bank 1            bank 8         bank 9
1      bank 2            bank 3            bank 10        bank 11
2      bank 4            bank 5            bank 12        bank 13
3      bank 6            bank 7            bank 14        bank 15
=====  ================  ================  =============  =============

The lower banks of the pairs start at y = 2,536.38, 2,226.42, 1,916.46 and
1,606.50 um, and the upper ones 181.44 um higher.

The pin channel holds each bank's read-data register, its write register
(address, data and enable), the address multiplexer in front of its pins and
the tie cells of its BIST port, plus one hold delay cell for each of the 43
bank inputs that logic drives. The script finds these cells by their
connections: every cell whose loads are all pins of one bank, and every
register that only that bank's read data loads. For the fullest pair this is
11,075 um2, which at 52% across a bank's width of 416.64 um needs 51.1 um, or
14 rows. With a free row at each bank edge the channel is 16 rows, and
62.66 um between the two banks' edges. A pair is then 80 rows (302.40 um) and
the field 4 x 80 + 3 x 2 = 326 rows, or 1,232.28 um.

The spine between the flanks is 616.32 um wide (x = 421.44 to 1,037.76 um).
It carries every bus between the north band and ``u_row0``, and the placer
spreads most of the pairing datapath along it, between the points coming up
from ``u_row0`` and the banks.

Feedthrough window
------------------

All signal pins of a partition lie in one window centred on its north and
south edges (see the Broach-SPB bus plan, section Pin window): 943 positions at
0.48 um with a gap of 13 pitches on each side of ``clk``, 464.16 um in all. In
the top's coordinates the window runs from x = 497.76 to 961.92 um, with
``clk`` at 729.60 um, the centre of the die. It lies inside the spine with
76.32 um to the west flank and 75.84 um to the east flank, so the buses from
the north band reach ``u_row0`` without passing the banks, and the south pins
of each partition lie exactly under the north pins of the next.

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
get to the bank pin it serves, and also fixed. In the placed run every
read-data register lies within 36.20 um of its bank's pin edge. Placement
regions were tried first for both groups. Global placement ignores inclusive
regions, and with exclusive fences around the channels it diverged
(GPL-0307), so the script places these cells itself.

Power grid
----------

=========  ===================================  ================================
Layer      Straps                               Reason
=========  ===================================  ================================
TopMetal2  VDD and VSS pairs across the core,   power only; four pairs on each
           4.00 um wide and 4.00 um apart,      partition, the first 20 um inside
           pitch 99.225 um                      ``u_row3``, none on a partition
                                                edge
TopMetal1  pairs of 2.20 um, 2.00 um apart,     the partitions' own pattern, so
           pitch 78.72 um, symmetric about the  the 24 um clock lane (x = 717.60
           centre, not over the partitions      to 741.60 um) stays clear over
                                                the whole height
Metal5     1.60 um, 1.60 um apart, pitch        crosses the banks' upright
           9.60 um, over each bank              Metal4 supply pins (VDD!,
                                                VDDARRAY!, VSS!)
Metal1     rails of 0.44 um on every row        the top's standard cells
=========  ===================================  ================================

The partitions' TopMetal1 supply pins are joined from TopMetal2 by a macro grid
that only adds the vias. The TopMetal2 straps are the top's supply pins.

Track budget
------------

Global routing of the top kept 45 gcells of overflow in run 013 and 71 in run
016, all at x = 1,044 to 1,094 um in the channels of the two northern east bank
pairs, and the detailed router spent most of its time there. We therefore keep
a budget of the bank field. ``make check-track-budget`` runs
``checks/track_budget.tcl`` on a top database from the floorplan on
(``TRACK_DB``, by default ``build/spb_top/global_route.odb``). It counts the
nets that must cross each cut and the tracks that each layer leaves free there,
and it fails where a cut needs more tracks than it may use. Its bad input,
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
Its congestion report of run 016 gives 0 to 3 tracks for gcells over bank 8,
where the bank straps leave 5 to 11 free, and its guides there carry 1 to 5
nets a gcell against 16 a layer in the channel. We removed the bank grid's
13,888 Metal4 to Metal5 via arrays from a copy of run 016's clock-tree
database and routed it again with the settings of
``flow/top_global_route.tcl``. The derated Metal5 resource rose by 0.1% and
the overflow went from 65 to 63 gcells (65 without the diodes at the
partitions' edges, against 71 in run 016), so those vias are not the cause, and
the cause is not known. The fill limit also comes from run 016. The router
overflowed at a pair cut that used 0.90 of its derated tracks (E1) and not at
one that used 0.89 (W0), so a cut may use 0.85 of them.

Supply
~~~~~~

Pairs are named by flank and counted from the north, so E0 holds banks 8 and
9. The TopMetal1 straps cross every channel five times, and at each crossing
the via stacks down to the Metal1 rails take 15 Metal3 and 45 Metal5 tracks.
These strap columns are the narrowest points of the channels. The free tracks
of one cut, from the check on run 016's global-route database and on the
power-grid database of the widened floorplan (``make pdn-top`` with the
present ``flow/plan.tcl``, before placement):

=========================  ==========  ======  ======  ======  ======  =========  ===========  ======
Cut                        Outline     Metal2  Metal3  Metal4  Metal5  TopMetal1  over banks   usable
=========================  ==========  ======  ======  ======  ======  =========  ===========  ======
field                      run 016     1,204   --      1,204   --      164        224          2,018
field                      widened     1,370   --      1,370   --      189        218          2,267
pair, clear of straps      run 016     --      149     --      149     --         313          280
pair, at a strap column    run 016     --      134     --      104     --         302          230
pair, at a strap column    widened     --      142     --      110     --         302          241
=========================  ==========  ======  ======  ======  ======  =========  ===========  ======

The over banks column holds TopMetal1 for a field cut and Metal5 for a pair
cut.

Budget of run 016
~~~~~~~~~~~~~~~~~

From the check on run 016's global-route database, with the overflow from
that run's congestion report:

==================  ======  ======  =====  ======  ===========================
Cut                 Nets    Usable  Ratio  Check   Overflow (gcells, run 016)
==================  ======  ======  =====  ======  ===========================
field, banks 0, 8   1,708   2,018   0.85   pass    0
field, banks 2, 10  1,793   2,018   0.89   pass    0
field, banks 7, 15  967     2,018   0.48   pass    0
W0, banks 0, 1      240     230     1.04   FAIL    0
W1, banks 2, 3      201     230     0.87   pass    0
W2, banks 4, 5      194     230     0.84   pass    0
W3, banks 6, 7      185     230     0.80   pass    0
E0, banks 8, 9      346     230     1.50   FAIL    53
E1, banks 10, 11    244     230     1.06   FAIL    10
E2, banks 12, 13    224     230     0.97   pass    0
E3, banks 14, 15    198     230     0.86   pass    0
==================  ======  ======  =====  ======  ===========================

The other field cuts lie between 0.71 and 0.88. The spine has room. At its
fullest cut (banks 2 and 10) the 1,793 nets are 703 ADC samples on their way
to ``u_row0``, 792 nets of the pairing and fit-port logic that placement
spreads along the spine, 128 read-data and 74 write-data nets, 34 clock nets,
30 of the register bus, 25 of scan and reset and 7 others.

The channels are where the budget is short. What crosses the pair cuts, found
by the pins beyond each cut (a net through buffers counts once for each
segment):

======================================  ============  ============  ==============
Nets                                    E0, run 016   W0, run 016   E0, widened
                                                                    floorplan
======================================  ============  ============  ==============
write data                              45            54            64
registered read data                    30            55            64
addresses                               14            14            15
enables and other bank registers        24            30            30
ties of bank pins placed in front       31            10            0
clock, scan chain and scan enable       12            5             2
buffers and hold cells                  54            46            0
logic of other units in the channel     136           26            12
all                                     346           240           187
======================================  ============  ============  ==============

The first two columns are taken 43 um from the mouth, the third at the second
strap column, 79 um in. A pair needs about 185 tracks for its own banks. In
run 016 the placer filled the channels' free rows (about half of each row) with
the fit port's column select and the bank writer, which sit under the fit port
pins at the east end of the north edge, and with repair buffers and ties, and
E0 came to 346.

The widened outline
~~~~~~~~~~~~~~~~~~~

The die grows to 1,538.88 by 3,539.42 um. The spine becomes 696.00 um wide
(x = 421.44 to 1,117.44 um), which adds 166 tracks each on Metal2 and Metal4 and
raises a field cut's usable supply by 12% to 2,267. The channels keep their
height of 17 rows (66.44 um) and their supply, 241 usable at a strap column.
The strap pattern is centred on the die, so the first strap column now lies 3
to 9 um inside every mouth, where the demand is highest.

On the power-grid database of the widened floorplan the check gives 168 to 170
nets for the west pairs and 186 to 188 for the east ones, 0.70 to 0.78 of the
usable supply, and 735 nets at most on the field cuts (every cell of the spine
is still unplaced there). We ran the global placement of
``flow/top_global_place.tcl`` on that database by hand, as it stands and with
three changes, and ran the check on each result:

=============================================  ====  ====  ====  ====  ====  ====  ====  ====  ==========
Trial placement                                W0    W1    W2    W3    E0    E1    E2    E3    field max
=============================================  ====  ====  ====  ====  ====  ====  ====  ====  ==========
present flow                                   268   224   196   168   480   459   339   187   1,760
bank cells packed into 5 rows at each pin      231   233   218   215   421   485   421   280   1,774
edge, middle 5 rows blocked
the same with 6 rows, middle 3 rows blocked    222   226   205   149   374   396   348   195   1,729
north pins at two tracks from 20 um, fit       492   413   265   175   332   337   258   187   1,791
port over the spine
=============================================  ====  ====  ====  ====  ====  ====  ====  ====  ==========

Usable supply is 241 to 267 on every pair cut and 2,267 on the field cuts.
Blocking the channels' middle rows did not keep the
logic out, because the fanout trees of reset and scan enable and the repeaters
of passing nets are built into the rows that remain. Moving the fit port to
the centre moved the load to the west pairs. The pairs nearest to the fit port
take its logic whichever flank they are on. A hard blockage over the whole
channel, and a partial one of 60%, both stopped detailed placement
(``DPL-0036``), because the ties of the bank pins then have no place.

We also routed run 016's clock-tree database again with Metal3 and Metal5 not
derated (adjustment 0 in place of 0.05). The overflow fell from 65 to 38
gcells, 30 of them in E0.

Recommendations
~~~~~~~~~~~~~~~

None of these was tried on a full run, and no trial reached zero overflow. The
effects below are estimates from the budget.

=====================================  ==========================  ====================================  ====================================
Change                                 Script                      Effect on the budget                  Cost
=====================================  ==========================  ====================================  ====================================
no derating of Metal3 and Metal5       ``flow/top_global_route``   usable supply of a pair cut +5%       none found, but the detailed router
                                       ``.tcl``                    (241 to 252), and 65 to 38 gcells     must fit the last track
                                                                   in the trial route
channels of 23 rows in place of 17,    ``flow/top_macros.tcl``     11.7 usable tracks a row at a strap   the field grows by 90.72 um, taken
the 6 new rows free of cells                                       column, 241 to 311                    from the north band (667 um), and
                                                                                                         the upper banks move that far from
                                                                                                         the fit port
every cell that does not serve its     ``flow/top_macros.tcl``,    about 185 nets a pair again, 0.70     a region or fence for the fit port,
bank kept out of the channel           ``flow/top_registers.tcl``  to 0.78 of today's supply             the bank writer and the reset and
                                                                                                         scan-enable trees, which diverged
                                                                                                         once (GPL-0307)
ties of the bank pins placed and       ``flow/top_registers.tcl``  up to 31 nets less a pair             none
fixed beside their pins
fit port pins over the spine           ``flow/top_pins.tcl``       moves the load from east to west,     ADC pins at two tracks
                                                                   no gain
bank order                             none                        each pair carries its own two banks,  none
                                                                   so the order does not change the
                                                                   demand
=====================================  ==========================  ====================================  ====================================

With the first two changes a pair cut offers 326 usable tracks on the widened
outline. That holds every pair of the present flow's trial placement except E0
(480), E1 (459) and E2 (339). Zero overflow therefore needs the third change as
well, which brings a pair back to about 185 nets, 0.57 of that supply. We keep
the bank order, with banks 0 to 7 on the west flank from the north and 8 to 15
on the east flank.

The budget counts a net once per cut and ignores detours, so a cut that passes
can still overflow locally. The shares and the fill limit rest on one routed
run (016). The power grid's IR drop was not rechecked for any of these changes.

Placed timing
-------------

These figures are estimates. They rest on the provisional abstract and timing
models of the partition, written from its placed database (no clock tree, so
the models leave out the clock tree path), at the slow corner with ideal
clocks, 5% derates and 0.214 ns of setup uncertainty, on estimated wires
(``make report-top``, report ``build/spb_top/place_report.txt``).

=============================================  ============
Path                                           Slack (ns)
=============================================  ============
worst of the design (pair unit select to the   -0.006
z register of record 15)
total negative slack                           -0.007
ADC station to the strobe input of ``u_row3``  2.878
ADC station to ``u_row0``                      3.795
timed reset to ``u_row3``                      2.062
points of ``u_row3`` back to the pair units    4.081
bank enables, addresses and data               1.729
bank read data to its register                 1.155
fit outputs, against 3.6 ns                    1.743
ADC pins to the station                        3.385
register bus to ``u_row0``                     3.641
=============================================  ============

The worst paths all lie inside the pairing datapath, from the pair unit
select register through partner choice and the z estimate, so they are a
matter of logic depth, not of the floorplan. The long buses keep 2 to 4 ns of
slack.

Not checked yet
---------------

Hold, clock tree, routing and congestion are not judged at this stage. The
power grid's connectivity check (``check_power_grid``) fails at the top with
PSM-0069 on both VDD and VSS and lists every rail as unconnected, although
each strap crossing carries its full via stack from Metal1 to TopMetal1 and
the same construction passes in the partition. The cause is not found yet, so
the grid's connectivity is unproven.
