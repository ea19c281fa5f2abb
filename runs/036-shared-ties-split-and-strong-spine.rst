Run 036: the partition with shared ties and the split derived again, and the top's spine with strong repeaters (trials)
=======================================================================================================================

Five trials beside run 035, each in a build folder of its own, to close what
release 1.1 still missed after run 034: the partition's utilization with its
spares (54.2% against 54%) and the bus plan's budgets (station and spine,
and seven partition ports at some copy). They are not a release run: the
partition trials ran ``make signoff-row views-row-final check-tie-load`` at
4 threads from clean clones, and the top trials ran the top's stage scripts
from run 034's or run 035's databases at 3 and 4 threads. The commits are
named with each.

P1: the partition's tie cells shared (``987308d`` and ``e5f37a4``)
--------------------------------------------------------------------

The floorplan gives every tied pin its own tie cell, and 1,225 of the
partition's 1,287 tie cells (release 1.0 to run 035) hold the ``RESET_B``
pins of flip-flops that have no reset, since every scan flip-flop of the kit
has one. ``share_ties``, which the top has used since run 026, now serves
both levels from ``flow/procs.tcl``. Its first place in the partition was
after global placement, where ``repair_design`` then crashed::

    Signal 11 received
     2# odb::dbITerm::getInst() const
     3# sta::Network::isTopLevelPort(sta::Pin const*) const
     4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
     5# rsz::RepairDesign::repairDriver(...)

The timing-driven global placement leaves the resizer holding the drivers it
has seen, and the removed tie cells' pins were among them. Editing the
netlist through the timer (``connect_pin``, ``delete_instance``) did not
change that; a stand-alone session on the same database, with a
``repair_design`` before and after the sharing, did not crash. Tie sharing
therefore opens the detailed-placement stage, in a session of its own. Its
second attempt stopped on the spare clusters' tie cells, which are held in
place (FIRM) by then::

    [ERROR ODB-0359] Attempt to change the origin of FIRM instance spare_1_0_tielo_3

and ``share_ties`` now leaves held tie cells with their pins. The third
attempt ran through: 843 of the 1,187 tie cells go and 344 stay, the
heaviest tie net is 98.0 fF estimated (8 loads) against 300 fF.

=========================================  ==========  ==========
Figure                                     Run 035     P1
=========================================  ==========  ==========
cells, routed (antenna diodes)             23,841      23,020
                                           (551)       (580)
cell area, routed (um2)                    302,065     295,979
utilization, routed                        54.2%       53.1%
final setup / hold at fast (flow, ns)      +0.150 /    -0.003 /
                                           +0.021      +0.024
sign-off setup / hold (ns)                 +0.244 /    +0.093 /
                                           +0.022      +0.025
power, sign-off (mW)                       14.441      14.44
=========================================  ==========  ==========

The utilization is within the floorplan's 54% again. The sign-off failed two
items::

    FAIL  clocks       8 of 10 items passed, 859 s
            fail slew/func/typ_1p20V_25C: 175.64 ps (at most 150), samples[106]$_DFF_P_/CLK; 2 of 1629 pins over
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 14.44, recorded as 13.997 (within 0.28)

The record item compares with ``runs/signoff.csv``, which ``make signoff``
renews (``--record``) and a stage run alone does not; run 034's spares had
already raised the power to 14.441 mW. The slew is the clock tree's: the
leaf net ``clknet_5_19_0_sample_clk`` of the samples' gated clock drives five
flip-flops from x = 787 um to x = 1,484 um and a dummy load, 735 um from its
``sg13g2_buf_8`` at x = 749 um, 0.192 pF and 229 ps at slow on the final
parasitics. A stronger driver does not help, since most of it is the wire's
own RC (the leaf's buffer at 16x still left 203 ps at slow on placement
parasitics). ``flow/cts.tcl`` now splits every leaf net of the tree whose
sinks span more than 200 um and gives its far half a buffer at its centre
(commit ``88c752b``): on P1's tree that splits six leaves and takes the worst
clock pin from 229 ps to 122 ps at slow on placement parasitics.

P2: the split derived again at 0.5 ns an arc (``074ab8c``)
----------------------------------------------------------

The partition's port budgets derived again (``doc/bus_plan.rst``, section
"Partition budgets"): at first 0.5 ns an arc of the slotted buses (ADC slots
at 4.5, 4.0, 3.5 and 3.0 ns), the timed reset at 3.9 ns in and 2.228 ns out,
register requests at 3.6 ns, and the scan return and scan enable at half the
period, with P1's shared ties. A second ``make`` was started in the same
build folder from the clock tree on, with the split leaves of ``88c752b``,
and the first was not stopped (``pkill -f`` matched neither ``make`` nor
``openroad``, whose command lines do not hold the folder). The first make's
chain ran to its final database; the second overwrote the stage databases
from the clock tree to routing beside it. Both were stopped when this was
found, during the first one's sign-off. The figures below are the first
make's final report and the sign-off items that had ended, read with that
reservation:

=========================================  ==========  ==========
Figure                                     P1          P2
=========================================  ==========  ==========
cells, routed (antenna diodes)             23,020      22,923
                                           (580)       (456)
cell area, routed (um2)                    295,979     301,646
utilization, routed                        53.1%       54.1%
final setup / hold at fast (flow, ns)      -0.003 /    +0.036 /
                                           +0.024      +0.011
feedthrough buffers: count, area (um2)     667, 6,051  667, 12,147
hold buffers: count, area (um2)            117, 1,911  178, 2,907
=========================================  ==========  ==========

At 0.5 ns an arc the repair upsized the feedthrough buffers to twice their
area, and the partition came to 54.1%. The clock pins' slew failed again
without the split leaves (``slew/func/typ_1p20V_25C: 158.46 ps (at most
150), samples[100]$_DFF_P_/CLK; 2 of 1629 pins over``). The slotted arcs
therefore get 0.55 ns (commit ``9861524``, trial P3), which leaves station
and spine 2.85 ns.

P3: 0.55 ns an arc, shared ties and split leaves
------------------------------------------------

P3 ran ``make signoff-row views-row-final check-tie-load`` from a clean clone
of ``9861524`` (the floorplan and earlier stages copied from P2, which the
content keys then redid from the floorplan on). The split leaves are in it
(eight leaves split) and the clock pins pass::

    SIGNOFF FAIL spb_row (not signed off): 27 passed; failed: record; not applicable: lock, frozen, macros, rebuilt, levels, faults
    FAIL  record       16 of 18 items passed, 0 s
            fail power_mw: 14.594, recorded as 13.997 (within 0.28)
            fail wire_length_um: 1.2508e+06, recorded as 1.2099e+06 (within 2.42e+04)
    figures: ... cell_area_um2=3.0094e+05 wire_length_um=1.2508e+06 power_mw=14.594 period_ns=7.142
      setup_slack_ns=0.14753 hold_slack_ns=0.011239 timed_endpoints=8354

The record item compares with ``runs/signoff.csv`` (see P1); every other
item passes, the clock pins' slew included. The make stopped there, and
``make check-tie-load TIE_LEVEL=spb_row`` run after it on the same finals
gives::

    TIE LOAD PASS: 456 tie nets of spb_row, the worst 59.9 fF on net1190 (sg13g2_tiehi, 9 loads) against 300 fF

Its heaviest net holds nine tied pins (the timed reset register's ``D``
and ``SCD`` and seven ``RESET_B``), one more than the kit's fanout of 8 that
``share_ties`` is given; neither the tie check, which sums capacitance, nor
the sign-off's electrical items, which passed, report it. The
floorplan gives that register's two pins one tie cell, and how the group
came to nine pins in ``share_ties`` was not found in this run.

=========================================  ==========  ==========  ==========
Figure                                     P1          P2          P3
=========================================  ==========  ==========  ==========
arc budget of the slotted buses (ns)       0.8         0.5         0.55
cell area, routed (um2)                    295,979     301,646     300,944
utilization, routed                        53.1%       54.1%       54.0%
feedthrough buffers: area (um2)            6,051       12,147      11,721
final setup / hold at fast (flow, ns)      -0.003 /    +0.036 /    +0.066 /
                                           +0.024      +0.011      +0.011
sign-off setup / hold (ns)                 +0.093 /    --          +0.148 /
                                           +0.025                  +0.011
=========================================  ==========  ==========  ==========

At 0.55 ns the repair still upsizes the feedthrough buffers (285 stay
``sg13g2_buf_2``, 123 become ``buf_4``, 202 ``buf_8`` and 57 ``buf_16``),
and the routed partition comes to 300,944 um2 of 557,210 um2, 54.01%, one
hundredth of a point over the floorplan's 54%. The worst arcs keep 0.15 ns
(``pt_out_data[89]``, 0.146 ns). The arc budget, the feedthrough buffers'
place between their pins and the partition's area are therefore still
open together.

T1: the top's long-wire repeaters at 8x (``4cc74f0``)
-----------------------------------------------------

On run 033's and run 035's global routes the station and spine reach
``u_row0`` 2.5 ns after the station's outputs, through six or seven
repeaters a bit, most of them ``sg13g2_buf_4`` and some ``sg13g2_buf_1`` and
``sg13g2_buf_2`` from placement, about 0.3 ns each at slow. The wire's own
RC is small on that length (Metal4 at 0.63 ohm/um), so the time is in the
drivers. ``strengthen_repeaters`` makes every 1x to 4x buffer that drives a
net longer than 150 um (half its box's perimeter) an ``sg13g2_buf_8``, after
the repair of global placement. T1 applied it to run 034's global placement
(6,376 buffers), legalized, and ran the top's stages to the end of global
route at 3 threads.

=========================================  ==========  ==========
Figure                                     Run 035     T1
=========================================  ==========  ==========
hold buffers at the tree                   1,278       840
after the tree: setup / hold (ns)          +0.142 /    +0.029 /
                                           -0.003      -0.002
GR: before repair (ns)                     -0.988      -0.775
GR: after the first repair (ns)            -0.018      -0.528
GR: after the antenna diodes (ns)          -0.199      -0.521
GR end: setup / TNS (ns)                   +0.035 / 0  +0.004 / 0
GR end: hold at fast (ns, estimate)        -0.216      -0.178
GR overflow                                none        none
design area at global route (um2)          3,951,013   4,015,470
=========================================  ==========  ==========

``check-bus-plan`` with ``BUS_PLAN_VIEW=estimate`` on T1's global route
(fitted wire models, against P2's budgets at 0.5 ns an arc, with run 034's
partition) passes every part of both cycles and every port at every copy:
the samples reach ``u_row0``'s north pins at 2.781 ns (run 035: 3.310 ns),
slot 3 at 2.693 ns, ``rst_n`` reaches ``u_row3`` at 3.705 ns (3.9 ns; run
035: 4.195 ns) and the register requests reach ``u_row0`` at 2.132 ns
(3.6 ns; run 035: 3.257 ns). Against the budgets at 0.55 ns an arc these
still pass, with 0.069 ns at the spine's far end (2.85 ns) and 0.157 ns on
slot 3. The station's registers settle at 0.768 ns against their 0.8 ns.

T1 costs 64,457 um2 of cells at global route, which takes the top from
53.4% to 55.5% of the core outside the partitions, over the 54% that the
plan check allows (52% within two points), so the flow takes T2's setting
instead.

T2: repeaters every 800 um, and 8x on nets over 300 um
------------------------------------------------------

T2 doubles the spine's repeater spacing to 800 um and makes only the 1x to
4x buffers on nets over 300 um ``sg13g2_buf_8`` (1,633 of them), on run
035's power grid and partition, at 4 threads, with the top's placement and
its repair in two sessions (commit ``df9d3ec``). Its first attempt crashed
in the repair right after the tie sharing, in the same place as P1's first::

    Signal 11 received
     2# odb::dbModITerm::getParent() const
     3# sta::Network::isTopLevelPort(sta::Pin const*) const
     4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
     5# rsz::RepairDesign::repairDriver(...)

with ``share_ties`` editing through the timer and again with it editing the
database, which runs 026 to 035 had done without a crash. The top's global
placement, spares and tie sharing now save their database, and the repair
reads it in a session of its own (``flow/top_global_repair.tcl``).

=========================================  ==========  ==========  ==========
Figure                                     Run 035     T1          T2
=========================================  ==========  ==========  ==========
repeaters made 8x                          --          6,376       1,633
hold buffers at the tree                   1,278       840         853
after the tree: setup / hold (ns)          +0.142 /    +0.029 /    -0.006 /
                                           -0.003      -0.002      -0.003
GR: before repair (ns)                     -0.988      -0.775      -0.686
GR: after the first repair (ns)            -0.018      -0.528      +0.014
GR: after the antenna diodes (ns)          -0.199      -0.521      +0.008
GR end: setup / TNS (ns)                   +0.035 / 0  +0.004 / 0  +0.024 / 0
GR end: hold at fast (ns, estimate)        -0.216      -0.178      -0.090
GR overflow                                none        none        none
design area at global route (um2)          3,951,013   4,015,470   3,919,589
top's cells and banks over its core        53.4%       55.5%       52.4%
outside the partitions (about)
=========================================  ==========  ==========  ==========

``check-bus-plan`` with ``BUS_PLAN_VIEW=estimate`` on T2's global route,
against the split at 0.55 ns an arc (run 035's partition):

=============================  ==========================  ===========  ==========  ==========
Part                           Far end                     Budget (ns)  Run 035     T2
=============================  ==========================  ===========  ==========  ==========
station clock to output        station outputs             0.800        0.785       0.949
spine                          ``u_row0`` north pins       2.850        3.310       2.169
arc through ``u_row0``         ``u_row0`` south pins       3.400        3.520       2.473
channel                        ``u_row3`` north pins       4.500        4.181       3.133
row 3's own slot               ``u_row3`` input registers  6.928        5.186       4.553
=============================  ==========================  ===========  ==========  ==========

(the table leaves out the far ends between). At every copy every port passes
but ``rst_n`` at ``u_row3``, 4.106 ns against 3.9 ns (run 035: 4.195 ns);
``u_row0``'s ADC slot 3 arrives at 2.102 ns against 2.85 ns (run 035:
3.176 ns) and the register requests at 2.433 ns against 3.6 ns. The station
registers, which now drive the first 800 um of the spine themselves, settle
0.949 ns after their clock against the 0.8 ns of their part, and the reset
still takes the spine to ``u_row0`` (2.707 ns) and three arcs. T2's
settings are the flow on ``main``; both misses stay open, and no routed top
has been made with them.
