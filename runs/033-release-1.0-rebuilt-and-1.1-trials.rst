Run 033: release 1.0 rebuilt on a new machine, and the first trials of release 1.1
==================================================================================

``make signoff THREADS=8`` started at 17:27 in a fresh clone of commit
``9d28047`` (the flow of release 1.0, ``d3c9e7a``) with an empty build folder,
on a machine that had none of the earlier build folders. Release 1.1's changes
were written beside it and tried on its databases. Its detailed routing took
2 h 7 min beside the other runs, and it was stopped in the top's first ECO
round when the session ended, so it has no top sign-off of its own; release
1.0's sign-off figures stay those of run 032.

Release 1.0 repeated
--------------------

Every stage that ended repeated run 032 to the last figure:

=========================================  ==========  ==========
Figure                                     Run 032     Run 033
=========================================  ==========  ==========
``spb_row`` sign-off                       28 passed   28 passed
``spb_row`` setup / hold, sign-off (ns)    +0.170 /    +0.170 /
                                           +0.026      +0.026
top: hold buffers at the tree              1,806       1,806
top: after the tree, setup / hold (ns)     +0.117 /    +0.117 /
                                           -0.023      -0.023
top GR: before repair / after the first    -1.260 /    -1.260 /
repair / end (ns)                          +0.046 /    +0.046 /
                                           -0.164      -0.164
top routed, before the ECO: setup / TNS /  -0.988 /    -0.988 /
hold (ns)                                  -25.9 /     -25.9 /
                                           -0.088      -0.088
=========================================  ==========  ==========

Tie nets on release 1.0's top
-----------------------------

``check-tie-load`` is new in release 1.1. The timer skips constant nets, so
the check sums each tie net's load itself, from Liberty at slow (the
partition's slow view for its pins) and from the extracted SPEF. On run 033's
partition finals it passes (``TIE LOAD PASS: 1187 tie nets of spb_row, the
worst 12.4 fF``), since every tie there has one load. The top's tie nets were
read on its global-route database, pins alone: 61 of its 1,865 tie nets are
over the 300 fF of ``sg13g2_tielo`` before any wire is counted, the worst
711.6 fF on eight pins ``u_row3/pt_in_data[10..17]``. The others are
``adc_in_data`` of ``u_row1`` to ``u_row3``, ``u_row3/pt_in_data``,
``pt_in_done`` and ``reg_rdata_in_data``. On the routed top (``route.odb``
with its extraction at slow, whose tie nets the ECO does not change) the
whole check fails as it must::

    TIE LOAD FAIL: net net1669, tie cell sg13g2_tielo (u_row3_1670), 449.8 fF (pins 444.7 fF, wire 5.1 fF, 8 loads) against max_capacitance 300 fF at slow
    TIE LOAD FAIL: 61 of 1865 tie nets of spb_top, the worst 715.9 fF on net1370 (sg13g2_tielo, 8 loads) against 300 fF

The new ``share_ties`` adds pins to a tie only while the pins' load and a
wire allowance stay within the limit. On a copy of run 033's grid database,
through the top's global placement with only that change:

=====================================  ==========  ==========
Figure                                 Run 033     share_ties
                                                   with loads
=====================================  ==========  ==========
tie cells                              1,864       1,954
worst tie net, placement parasitics    715.2 fF    294.9 fF
tie nets over 300 fF                   61          0
setup / TNS after the stage (ns)       -0.244 /    -0.244 /
                                       -5.861      -5.861
=====================================  ==========  ==========

The margin rests on the allowance (star wire from the tie to each pin, 10 um
for legalization, the slow extraction's 1.12 and a factor of 2 for routing),
which no routed layout has calibrated yet.

Bus plan as a budget on release 1.0's top
-----------------------------------------

The reworked ``check-bus-plan`` holds each part of the outbound and return
cycles to an arrival time at its far end and each partition copy to the
delays that ``spb_row`` is signed off with. It ran on run 033's global-route
database with estimated parasitics (``BUS_PLAN_VIEW=estimate``, which can never
pass), since no routed top existed. It fails 14 items. Station and spine
arrive at ``u_row0`` at 2.968 ns against the plan's 1.100 ns, and station to
output at 0.772 ns against 0.500 ns. Row 3's input registers are reached at
5.347 ns against 6.928 ns, and every return part passes. Seven ports miss the
partition's delays at some copy (the table is in the bus plan), the worst
``reg_in_we`` at ``u_row0`` (3.499 against 3.0 ns) and the ADC slots 2 and 3
at ``u_row0`` and ``u_row1``. The self-test, which slows the driver of
``u_row3/pt_out_valid[0]`` by 3 ns, failed as it must. Flat timing, which
passed in run 032, times these paths whole, so the misses are in the budget
split, not in the closed layout.

Trial: the route-start change in the flow
-----------------------------------------

Commit ``556ea2d`` puts run 032's trial B into the flow: the repeaters of
nets that only pass the bank field move from the bank channels into the
spine after placement repair (176 to 233 of them), and global route repairs
setup and hold once more after the antenna diodes. On a copy of run 033's
partition finals and the top up to its grid, at 4 threads:

=========================================  ==========  ==========
Figure, end of global route                Run 033     Trial
=========================================  ==========  ==========
repeaters moved into the spine             --          233
before repair: setup (ns)                  -1.260      -0.626
after the first repair: setup (ns)         +0.046      -0.111
after the antenna diodes: setup / TNS      -0.164 /    -0.237 /
                                           -0.210      -0.827
end: setup / TNS (ns)                      -0.164 /    +0.046 / 0
                                           -0.210
end: hold at fast (ns, estimate)           -0.231      -0.583
overflow                                   62 gcells   none
=========================================  ==========  ==========

The trial meets the rule for starting detailed routing in the flow, as trial
B did by hand in run 032. Its detailed routing was stopped at the third
iteration (14,696 violations) to give the cores to the runs that matter more,
so the time of its first ECO round's reroute, the open question of trial B,
is still not measured.

Trials: spare cells and the scan order
--------------------------------------

The partition with its 20 spare clusters (400 cells, commit ``7e44c01``
without its scan-out buffer) went through the whole flow on its own, at 3
threads. Its spares kept their places from global placement to the finals,
all 40 spare flip-flops are on ``clk`` and in the chains (407 flip-flops a
chain), and ``check-scan-shift`` passed. Sign-off failed one item only,
``capacitance/func/slow_1p08V_125C: 1 pins over; worst samples[12]$_DFF_P_/Q
303 fF (at most 300)``: the last flip-flop of chain 0 drove the wire to
``scan_out[0]`` a millimetre away. A buffer beside each chain's last
flip-flop now drives that wire (commit ``7e44c01``).

=====================================  ==========  ==========
Partition figure                       Run 033     Spares
=====================================  ==========  ==========
cell area, placed                      281,012     286,819
                                       (50.4%)     (51.5%)
cell area, final (um2)                 296,072     301,653
                                       (53.1%)     (54.1%)
after the tree: setup / hold (ns)      +0.163 /    +0.177 /
                                       +0.054      +0.054
sign-off setup / hold (ns)             +0.170 /    +0.174 /
                                       +0.026      +0.024
=====================================  ==========  ==========

The top's new scan order enters each clock group once, through a lock-up
latch, and the scan and the tree now share one classification of the clock
groups. On a copy of run 033's placed top, scan and tree only:

=====================================  ==========  ==========
Figure after the tree                  Run 033     New order
=====================================  ==========  ==========
hold buffers at the tree               1,806       1,322
lock-up latches in the chains          1           21
setup / TNS (ns)                       +0.117 / 0  -0.077 /
                                                   -0.107
hold (ns)                              -0.023      -0.014
=====================================  ==========  ==========

Of the 1,806 hold buffers, 580 ended on scan inputs, and with the new order
49 do. What remains is functional: about 480 on the banks' ``A_DIN`` from the
bank write registers, 160 from the records into the bank write registers, 145
into the records and 110 from the bank write registers into the address
multiplexers. Run 029's 430 came before the records and bank writes had a
late clock, so the order of the chains alone can't return to it. The setup
miss after the tree is inside the records' group
(``u_pair.g_record[8].z[5]`` to ``records[287]``), across 0.48 ns of skew
between two leaves of that group's tree, and was not followed further.

Route trace: why release 1.0 lost 0.8 ns from global route to routing
----------------------------------------------------------------------

Run 033's top read -0.164 ns at the end of global route and -0.988 ns routed
(before the ECO), as run 032 did. ``flow/route_trace.tcl`` reported the worst
setup paths of both databases, the global route on its estimated parasitics
and the routed top on the flow's extraction at slow, and
``flow/route_trace.py`` compared them endpoint by endpoint (343 endpoints in
both lists)::

    endpoint                                  global   routed   launch    cells    wires  capture
    u_fit_port.select_data[105]$_DFF_P_/D      0.076   -0.800   -0.002   +0.933   -0.125   -0.039
    u_fit_port.select_data[16]$_DFF_P_/D       0.098   -0.613   +0.083   +0.569   +0.016   -0.031
    u_fit_port.select_data[126]$_SDFF_PP0_/D   0.176   -0.588   +0.082   +0.648   -0.001   -0.038
    u_fit_port.select_data[80]$_DFF_P_/D       0.134   -0.537   +0.083   +0.546   +0.005   -0.040

The loss is in the cells, not in clocks, detours or wire delay. The worst
routed path runs from ``u_fit_port.data_group[1][1]`` through a
``sg13g2_buf_1`` on 925 um of wire (1.093 ns, slew 1.39 ns) and a
``sg13g2_a22oi_1`` on 450 um (1.292 ns), weak drivers whose delay grows with
their load. Their routes are as long as the global routes (the 57 nets over
60 fF on the 40 worst routed paths: 33,991 um at global route, 31,209 um
routed, and only 2 of 1,177 path nets over 1.25 times their global route's
length), but their wire capacitance is 1.49 times the estimate. A least-squares
fit of each layer's capacitance per um on those nets (wire load against the
routed length on each layer) gives:

=========  ===========  =============  ====================
Layer      Estimate     Routed, slow   Share of the routed
           (fF/um)      (fF/um)        length
=========  ===========  =============  ====================
Metal2     0.133        0.208          11%
Metal3     0.170        0.229          38%
Metal4     0.161        0.222          20%
Metal5     0.084        0.233          30%
TopMetal1  0.076        0.199          2%
=========  ===========  =============  ====================

The wire models of the flow take their layer values from the kit's
correlation for OpenROAD, with Metal5 at less than half of what the long
buses of the spine carry once their neighbours are routed beside them, no
value of their own for TopMetal1, and no corner: the extraction's slow corner
has 1.12 times the nominal capacitance, and the estimates have the same value
at every corner. So repair at global route sized the spine's drivers for
about two thirds of their load.

The top's stages now set each layer's capacitance per corner (in
``read_top_checkpoint`` of ``flow/top_kit.tcl``), fitted by least squares on 19,149
nets of run 033's routed top over 50 um: the extracted nominal load without
the pins against each net's global-route length on each layer, since global
routes are what the estimate measures (they are 20% longer than the routes on
Metal2 and Metal3). The partition keeps its models, since its routed slack
comes out above its global-route figure.

==========  ==============  ==============
Layer       Kit's value     Fitted, nominal
            (fF/um)         (fF/um)
==========  ==============  ==============
Metal2      0.169           0.150
Metal3      0.183           0.170
Metal4      0.166           0.188
Metal5      0.086           0.174
TopMetal1   none            0.134
==========  ==============  ==============

Read again with these values, run 033's global-route database gives:

=========================================  ==========  ==========  ==========
Figure                                     Estimate,   Estimate,   Routed
                                           kit         fitted
=========================================  ==========  ==========  ==========
worst setup (ns)                           -0.164      -0.680      -0.988
TNS (ns)                                   -0.210      -19.053     -25.9
load of the shared paths' nets (pF)        30.33       38.74       38.95
=========================================  ==========  ==========  ==========

The worst endpoint (``u_fit_port.select_data[59]``) is now the same in both
views, and the gap at it falls from 0.82 ns to 0.31 ns; what is left is the
spine's buses, whose coupling is above the average that the fit gives every
net, and clock latency, which the fitted values now put 0.13 to 0.17 ns later
than routed. No run has used the fitted values yet, so their effect on
repair at global route, on routed slack and on the ECO is still to be
measured.
