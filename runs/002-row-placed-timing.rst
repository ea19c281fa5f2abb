Run 002: placed timing of spb_row
=================================

The first placement of the row partition missed the placed-timing target of
-0.36 ns at the slow corner (ideal clocks, scan flip-flops, 5% OCV, 0.214 ns
uncertainty). Every failing path started at the register block or the reset::

    Startpoint: row_id[1] (input port clocked by clk)
    Endpoint: u_regs.dropped_clusters[6]$_DFF_PN0_
                                        -0.579   slack (VIOLATED)

``row_id`` has a 3.0 ns input budget, and behind it came the own-block
compare, the counter's write select, a 17-bit adder and the saturation. The
register read mux was a chain of priority ``if`` statements of about 25 gate
levels, the timed reset had 0.006 ns of recovery slack into 1,561 flip-flops,
and the divider's two restoring steps per cycle were the deepest datapath.

The RTL was changed at each cause: the own-block compare is registered with the
request, the read mux is an AND-OR over decoded selects, each row registers the
timed reset once (design review, case 15), and the divider is radix-4 with the
three trial subtractions in parallel. The parallel mux then made the synthesis
map every other path for its depth, because the ABC script carried no delay
target, and the partition grew by 4,000 cells. The target went into the ABC
script. Finally the floorplan sizes the core for the placed cell area, with a
growth of 7% measured from these runs, so that placed utilization lands at the
54% target.

===========================  ==========  ===========  ==============
Figure                       First run   RTL fixed    Synthesis and
                                                      floorplan fixed
===========================  ==========  ===========  ==============
placed cells                 21,809      25,851       22,469
cell area (um2)              280,198     310,079      285,957
utilization                  58.7%       57.7%        54.3%
WNS (ns)                     -0.516      +0.312       +0.301
TNS (ns)                     -7.522      0            0
===========================  ==========  ===========  ==============

The last column is ``make place-row report-row`` at commit 83196e5 with the
synthesis and floorplan changes of the following commit. The global-route
figures in between came from a scratch script and are not repeated here.
