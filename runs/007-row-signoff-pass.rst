Run 007: spb_row passes sign-off
================================

Run 006 left one setup miss of 49 ps on the register read path, from the
register bus's address registers at the south edge to the read-data register
at the north edge. The global-route repair had seen that path at +0.3 ns and
left it alone, and it did so with buffering turned off, so its long nets stayed
behind single-drive gates.

The global-route stage now repairs setup with a margin of 0.3 ns and with
buffering allowed. It inserted 26 buffers and reached +0.128 ns on its own
estimates (the margin was not reached). The routed database still read worse
before the repair on extracted wires, but the misses were fewer and the
resizing in the finishing stage closed them::

    routed, before repair:
    worst slack max -0.727
    tns max -1.943
    repair changed 23 cells, 51 nets are routed again

==================================  ============  ============
Figure                              Run 006       Run 007
==================================  ============  ============
setup slack, slow (sign-off)        -0.049 ns     +0.171 ns
setup slack in shift, slow          +0.364 ns     +0.373 ns
hold slack, fast (sign-off)         +0.029 ns     +0.025 ns
hold slack, slow (sign-off)         +0.161 ns     +0.149 ns
failing endpoints                   1             0
global-route overflow               0             0
router violations                   0             0
antenna violations                  0             0
antenna diodes                      190           187
cell area                           299,539 um2   299,801 um2
utilization                         57.3%         57.4%
mean clock latency, slow            1.448 ns      1.445 ns
mean clock latency, fast            0.604 ns      0.603 ns
clock skew (sign-off)               0.301 ns      0.308 ns
port skew (sign-off)                0.052 ns      0.053 ns
power                               13.88 mW      13.88 mW
==================================  ============  ============

The whole sign-off run then ended with SIGNOFF FAIL only because
``runs/signoff.csv`` held no row for the partition. A second whole run with
``--record`` wrote that row and ended::

    SIGNOFF PASS spb_row: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The flow was then run again from the clock tree, after an obsolete option of
the tree builder and a repeated iteration of the post-route antenna repair
were taken out of the scripts. It gave the same database figures, and the
whole run, now comparing against the recorded row, ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

Each whole run took under six minutes on 8 cores. The flow from the placed
database to GDS took 19 minutes, of which detailed routing was about 8 and
the incremental routes of the finishing stage about 6.

Not checked here: the scan-shift simulation through the four chains (the
chain order is in ``build/spb_row/scan_chains.txt``), the kit's density rules
(sign-off notes that density was not checked, and the partition carries fill
cells but no metal fill), and the partition's views against flat timing at
the top. The fast-corner hold slack of 25 ps sits on the feedthrough outputs
(``adc_out_data``, ``pt_out_data``), which the flow's hold repair could not
raise to its margin of 0.05 ns.
