Run 006: first routed spb_row and its first whole sign-off run
==============================================================

The row partition was taken from placement to GDS with the global-route
setting of run 003 and then run through sign-off whole. Two faults of the project's
flow showed up on the way, and one setup miss remained.

Extraction rules
----------------

The finishing stage first extracted with the kit's ``*.magic.rules`` sets
(maximum at slow, minimum at fast), and its report read a worst setup slack
of -11.552 ns. The reset tree's first gate, an ``sg13g2_or2_1``, drove
0.617 pF where the global route had estimated 0.169 pF. The same net
extracted with the kit's reference rules (``IHP_rcx_patterns.rules``) has
0.178 pF of wire, so the magic sets give about 3.3 times the capacitance of
the reference. Sign-off extracts with the reference rules and scales their
capacitance by 1.12 at slow and 0.88 at fast, so the flow now does the same
in the routing, finishing and view stages.

Names with brackets
-------------------

The same report held many ``STA-1648`` and ``STA-1650`` warnings::

    [WARNING STA-1648] build/spb_row/final_slow.spef line 657553, instance feedthrough_adc_out_data\[343\]:A not found.
    Found 61 unannotated drivers.
    Found 1334 partially unannotated drivers.

The feedthrough buffers are named after their output ports, brackets
included, and the SPEF reader takes a bare bracket for a bus index. Their
nets kept no parasitics, which sign-off's parasitics check would fail. The
scan stage now escapes those brackets as the synthesized names already are,
and the same read then finds 0 partially unannotated drivers. The 61
unannotated drivers are the clock tree's dummy loads, whose outputs are open.

Setup on the routed wires
-------------------------

With both fixes the routed database missed setup on 20 endpoints. The
worst paths start at the register bus's address registers at the south
edge, cross the partition to the calibration registers and come back to the
read-data register at the north edge. They had +0.335 ns on global-route
estimates. On extracted wires their long nets carry about 30% more
capacitance (0.079 pF against 0.061 pF behind an ``sg13g2_nor3_1``).

The finishing stage now reads the routed parasitics, resizes cells and adds
hold buffers only, so that every change shows as a new, resized or moved
cell, destroys the wires of those cells' nets, and routes them again
incrementally. Buffering was also tried in that step, but the resizer
inserted no buffer on extracted parasitics.

=====================================  ==============  ==============
Figure (slow corner unless noted)      Before repair   After repair
=====================================  ==============  ==============
worst setup slack, flow's extraction   -0.531 ns       -0.123 ns
total negative slack                   -3.031 ns       -0.123 ns
worst hold slack, fast                 0.028 ns        0.029 ns
cells changed                                          59
router violations                                      0
antenna violations                                     0 (190 diodes)
=====================================  ==============  ==============

Sign-off
--------

``signoff run signoff/spb_row.toml -j 8`` took about 5.5 minutes and gave
SIGNOFF FAIL with two failing checks::

    FAIL  slack        35 of 36 items passed, 51 s
            fail setup/func/slow_1p08V_125C: -0.048557 ns (at least 0), reg_out_addr[2]$_DFF_P_/Q to reg_rdata_out_data[0]$_DFF_P_/D; 1 of 3173 endpoints miss, by 0.04856 ns in all
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for spb_row: run once with --record, and commit it

Every other check passed, DRC and LVS included. The main figures were:

==========================  =============
Figure                      Value
==========================  =============
setup slack, slow           -0.049 ns
hold slack, fast            0.029 ns
hold slack, slow            0.161 ns
setup slack in shift        0.364 ns
clock latency (mean, slow)  1.448 ns
clock skew                  0.301 ns
port skew                   0.052 ns
clock slew                  87 ps
cell area                   299,539 um2
utilization                 57.3%
router violations           0
power                       13.88 mW
static IR drop              0.07%
==========================  =============

Sign-off's slack is 74 ps better than the flow's own figure on the same
path, because it loads one corner at a time. The remaining miss is taken up
in the next run by a larger setup margin, with buffering, at global route.
