Run 017: spb_row at the frozen outline
======================================

The partition was rebuilt from synthesis for three reasons. Synthesis now keeps
every RTL register until cell mapping, so that the comparison with the RTL finds
a partner for each flip-flop, which added one flip-flop per lane. The outline is
frozen, so the partition takes the top's core width of 1,529.28 um. And run 007
ended at 57.4% after routing against the 54% target, because the floorplan
sized the core for the placed cells only.

The floorplan now sizes the core for the routed partition. In run 007 the
clock tree, hold buffers and antenna diodes made the routed cell area 13.7%
larger than the synthesized netlist that the floorplan measures, so the growth
factor went from 1.07 to 1.14::

    Cell area 263808 um2 at 54%: core 1519.68 x 366.66 um (97 rows), die 1529.28 x 374.22 um

The partition's timing views are now written without a driving cell on any
input, since write_timing_model counts that cell into the arcs and makes hold
at the top look better than it is.

The whole back end (scan, tree, routing, finish, GDS and views) took 19
minutes at 8 threads. Detailed routing ended clean, and the whole sign-off run
with ``--record`` ended::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

==================================  ============  ============
Figure                              Run 007       Run 017
==================================  ============  ============
die                                 1,449.60 x    1,529.28 x
                                    370.44 um     374.22 um
die area (goal 575,000 um2)         536,990 um2   572,290 um2
setup slack, slow (sign-off)        +0.171 ns     +0.170 ns
setup slack in shift, slow          +0.373 ns     +0.379 ns
hold slack, fast (sign-off)         +0.025 ns     +0.026 ns
cell area                           299,801 um2   296,072 um2
utilization after routing           57.4%         53.1%
antenna diodes                      187           542
port skew, slow (sign-off)          0.053 ns      0.105 ns
IR drop, worst rail                 0.07%         0.06%
power                               13.88 mW      14.00 mW
==================================  ============  ============

The project's own checks on the routed partition all pass: check-plan-final
(53.14% within 2 points of 54%), check-grid-current, check-ir-budget and
check-scan-shift through the four chains.

The fast hold slack is still only 26 ps, on the ADC feedthrough arcs
(``adc_in_data[576]`` to ``adc_out_data[396]``), as in run 007.
