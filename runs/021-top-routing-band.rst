Run 021: spb_top with a routing band in each bank channel
=========================================================

The track budget of run 019 showed that the mouths of the east bank channels
carry up to 398 nets against 267 usable tracks on Metal3 and Metal5, most of
them from other units' cells in the channels' spare rows. Each bank channel now
has 9 more rows in its middle, and those rows are kept in the spine only, so
they hold wires and no cells. The bank field grows by 36 rows to 1,383.48 um,
and the north band shrinks to 529.20 um. The global-route repair also took every
failing endpoint instead of the worst tenth.

Global routing ended without overflow for the first time on this top::

    Metal2        63120988        203569            0.32%             0 /  0 /  0
    Metal3          717031        204336           28.50%             0 /  0 /  0
    Metal4          598897        216763           36.19%             0 /  0 /  0
    Metal5         1052464         39618            3.76%             0 /  0 /  0
    TopMetal1         196426         19369            9.86%             0 /  0 /  0
    Total         65685806        683655            1.04%             0 /  0 /  0

The track budget on the routed database passes every cut, with the mouths at
0.48 to 0.90 of their usable tracks (E1: 332 nets against 369).

The setup repair at global route brought the design from -0.767 ns (TNS
-116.0 ns) to -0.337 ns with 37 failing endpoints. The hold repair and its
incremental route then cost setup again, and the stage ended at -0.658 ns
(TNS -6.5 ns, 43 endpoints, 41 of them the banks' write records). The worst
path runs from the pairing unit's ``tangent`` register through 1.0 ns of
``sg13g2_buf_16`` repeaters to the record arithmetic and the write register
beside bank 6, which is clocked 0.39 ns before the tangent register. The
requests from those registers into the banks had 1.0 ns to spare after the
tree, so run 022 clocks the banks' write registers 0.4 ns later than the other
registers and lets the banks' advance share the rest.

=============================  ============  ============  ============
Figure                         Run 019       Run 020       Run 021
=============================  ============  ============  ============
bank channel rows              17            17            26
setup after the tree           -0.062 ns     -0.315 ns     -0.131 ns
hold after the tree, slow      -0.035 ns     -0.054 ns     +0.023 ns
setup at global route, before  -0.975 ns     -0.851 ns     -0.767 ns
repair
setup at global route, after   -0.301 ns     --            -0.658 ns
repair                         (TNS -17.6)                 (TNS -6.5)
hold after repair, slow        +0.060 ns     --            +0.019 ns
global-route overflow          114           116           0
=============================  ============  ============  ============

Setup misses the 2% of the period that detailed routing waits for, so the run
stopped after global routing.
