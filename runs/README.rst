Runs
====

One row for each run that decided something. Figures are at the slow corner
for setup and at the fast corner for hold, in ns. Placement figures use ideal
clocks and estimated wires, global-route figures the router's estimates, and
sign-off figures the sign-off command's own extraction. A dash means the
stage did not produce the figure. Each run has a record of its own in this
folder, and ``signoff.csv`` holds the figures that the sign-off command
recorded for both levels in run 042, the same as run 041's (before them,
run 039's).

=====  =======  ===================  =======  =======  =======  ========  =====  ============
Run    Level    Stage reached        WNS      TNS      Hold     Overflow  DRC    Cell area
                                                                                 (um2)
=====  =======  ===================  =======  =======  =======  ========  =====  ============
001    spb_row  synthesis            --       --       --       --        --     244,754
002    spb_row  placement, first     -0.516   -7.522   --       --        --     280,198
002    spb_row  placement, fixed     +0.301   0        --       --        --     285,957
003    spb_top  placement            -0.068   -0.111   --       --        --     655,613
005    spb_row  global route, first  -0.793   --       --       89        --     --
005    spb_row  global route, fixed  -0.041   --       +0.041   0         --     --
006    spb_row  sign-off, whole      -0.049   --       +0.029   0         0      299,540
007    spb_row  sign-off, whole      +0.171   0        +0.025   0         0      299,801
011    spb_top  power grid, placed   -0.037   -0.102   --       --        --     --
012    spb_top  clock tree           -0.026   -0.043   +0.002   --        --     --
013    spb_top  global route         -2.354   -152.2   -0.029   45        --     --
013    spb_top  routed, final        -0.811   -73.8    -0.024   0         0      764,165
015    spb_top  sign-off, whole      -0.604   --       -0.002   0         0      764,165
016    spb_top  clock tree           -0.015   -0.015   -0.010   --        --     --
016    spb_top  global route         -1.520   -50.1    -0.094   71        --     --
016    spb_top  routed, first        -3.196   -117.8   -0.039   --        0      --
017    spb_row  sign-off, whole      +0.170   0        +0.026   0         0      296,072
018    spb_top  clock tree           -0.215   -0.750   -0.064   --        --     --
018    spb_top  before GR repair     -2.204   -135.7   -0.122   1,253     --     --
019    spb_top  clock tree           -0.062   -0.086   -0.035   --        --     --
019    spb_top  global route         -0.301   -17.6    +0.060   114       --     871,888
020    spb_top  clock tree           -0.315   -1.906   -0.054   --        --     --
020    spb_top  before GR repair     -0.851   -120.5   -0.136   116       --     --
021    spb_top  clock tree           -0.131   -0.345   +0.023   --        --     --
021    spb_top  global route         -0.658   -6.5     +0.019   0         --     876,069
022    spb_top  clock tree           -0.192   -0.591   -0.026   --        --     --
022    spb_top  global route         -0.249   -4.2     +0.018   0         --     878,824
023    spb_row  sign-off, whole      +0.170   0        +0.026   0         0      296,072
023    spb_top  clock tree           -0.178   -0.649   -0.024   --        --     --
023    spb_top  global route         -0.809   -9.3     +0.024   0         --     --
023    spb_top  routed, unrepaired   -0.901   -17.8    -0.050   --        0      --
024    spb_top  clock tree           -0.051   -0.119   -0.005   --        --     --
024    spb_top  global route         -0.361   -4.2     +0.034   0         --     --
024    spb_top  routed, unrepaired   -0.456   -10.4    -0.055   --        0      --
025    spb_row  sign-off, whole      +0.170   0        +0.026   0         0      296,072
025    spb_top  clock tree           -0.020   -0.020   +0.010   --        --     --
025    spb_top  global route         -0.308   -3.1     -0.180   0         --     --
025    spb_top  routed, unrepaired   -0.623   -13.6    -0.122   --        0      --
025    spb_top  sign-off, first ECO  -2.595   -55.6    -0.103   0         0      890,723
025    spb_top  sign-off, 2nd ECO    +0.012   0        +0.064   0         0      890,718
025    spb_top  sign-off, 3rd ECO    +0.032   0        +0.064   0         0      890,872
026    spb_row  sign-off, whole      +0.170   --       +0.026   0         0      296,072
026    spb_top  clock tree           -0.009   -0.010   -0.012   --        --     --
026    spb_top  global route         -1.204   -10.1    -0.248   0         --     --
026    spb_top  routed, unrepaired   -1.665   -30.7    -0.098   --        0      --
026    spb_top  final, one ECO       -0.609   -5.976   +0.024   --        0      --
027    spb_top  final, two ECOs      -0.093   -0.640   +0.033   --        0      --
027    spb_top  sign-off, whole      +0.109   0        +0.071   0         0      875,862
028    spb_row  sign-off, whole      +0.170   --       +0.026   0         0      296,072
028    spb_top  clock tree           -0.005   -0.008   -0.012   --        --     --
028    spb_top  global route         -0.122   -0.342   -0.021   0         --     --
028    spb_top  routed, unrepaired   -0.726   --       -0.075   --        0      --
028    spb_top  final, two ECOs      -0.662   -1.299   +0.050   --        0      --
028    spb_top  sign-off, whole      -0.509   -0.509   +0.066   0         0      888,838
029    spb_row  sign-off, whole      +0.170   --       +0.026   0         0      296,072
029    spb_top  clock tree           -0.125   -0.222   -0.006   --        --     --
029    spb_top  global route         -0.691   -10.6    -0.055   0         --     --
029    spb_top  routed, unrepaired   -1.186   -35.8    -0.034   --        0      --
029    spb_top  after ECO round 1    -0.383   -1.734   -0.025   --        0      --
029    spb_top  final, two ECOs      -0.524   -1.973   +0.052   --        0      --
029    spb_top  sign-off, whole      -0.265   -0.686   +0.066   0         0      872,610
030    spb_row  sign-off, whole      +0.170   --       +0.026   0         0      296,072
030    spb_top  clock tree           +0.117   0        -0.023   --        --     --
030    spb_top  global route         -0.164   -0.210   -0.231   62        --     --
030    spb_top  routed, unrepaired   -0.988   -25.9    -0.088   --        0      --
030    spb_top  after ECO round 1    +0.061   0        -0.219   --        0      --
030    spb_top  final, two ECOs      +0.061   0        +0.037   --        0      --
030    spb_top  sign-off, whole      +0.204   0        +0.072   0         0      875,199
031    spb_row  sign-off, whole      +0.170   --       +0.026   0         0      296,072
031    spb_top  global route         -0.164   -0.210   -0.231   62        --     --
031    spb_top  routed, unrepaired   -0.988   -25.9    -0.088   --        0      --
031    spb_top  final, two ECOs      +0.061   0        -0.002   --        0      --
031    spb_top  sign-off, whole      +0.206   0        +0.044   0         0      875,308
032    spb_row  sign-off, whole      +0.170   --       +0.026   0         0      296,072
032    spb_top  global route         -0.164   -0.210   -0.231   62        --     --
032    spb_top  GR, trial B          +0.010   0        -0.534   0         --     --
032    spb_top  routed, unrepaired   -0.988   -25.9    -0.088   --        0      --
032    spb_top  after ECO round 2    +0.061   0        -0.002   --        0      --
032    spb_top  final, three ECOs    +0.061   0        +0.051   --        0      --
032    spb_top  sign-off, whole      +0.206   0        +0.072   0         0      875,455
033    spb_row  sign-off, whole      +0.170   --       +0.026   0         0      296,072
033    spb_top  global route         -0.164   -0.210   -0.231   62        --     --
033    spb_top  GR, trial in flow    +0.046   0        -0.583   0         --     --
033    spb_top  routed, unrepaired   -0.988   -25.9    -0.088   --        0      --
034    spb_row  sign-off, whole      +0.244   --       +0.022   0         0      302,065
034    spb_top  after the tree       +0.142   0        -0.003   --        --     --
034    spb_top  global route         +0.056   0        -0.172   0         --     --
035    spb_row  sign-off, whole      +0.244   --       +0.022   0         0      302,065
035    spb_top  after the tree       +0.142   0        -0.003   --        --     --
035    spb_top  global route         +0.035   0        -0.216   0         --     --
035    spb_top  routed, unrepaired   -0.367   -2.590   -0.135   --        0      --
036    spb_row  final, P1 shared     -0.003   -0.003   +0.024   --        0      295,979
036    spb_row  final, P3 split      +0.066   0        +0.011   --        0      300,944
036    spb_top  GR, trial T1         +0.004   0        -0.178   0         --     --
036    spb_top  GR, trial T2         +0.024   0        -0.090   0         --     --
037    spb_row  sign-off, whole      +0.148   --       +0.011   0         0      300,940
037    spb_top  after the tree       +0.095   0        --       --        --     --
037    spb_top  global route         -0.563   -6.462   -0.253   1 gcell   --     --
037    spb_top  routed, unrepaired   -0.302   -4.480   -0.154   --        0      --
037    spb_top  final, two ECOs      +0.050   0        +0.046   --        0      --
037    spb_top  sign-off, whole      +0.269   0        -0.073   0         0      842,980
038    spb_row  sign-off, whole      +0.148   --       +0.011   0         0      300,944
038    spb_top  after the tree       +0.133   0        +0.020   --        --     --
038    spb_top  global route         +0.006   0        -0.129   1 gcell   --     --
038    spb_top  routed, unrepaired   -0.295   -1.249   -0.070   --        0      --
038    spb_top  final, two ECOs      +0.063   0        +0.051   --        0      --
038    spb_top  sign-off, whole      +0.237   0        +0.069   0         0      844,774
039    spb_row  sign-off, whole      +0.148   --       +0.011   0         0      300,944
039    spb_top  after the tree       +0.026   0        +0.037   --        --     --
039    spb_top  global route         -0.024   -0.033   -0.188   1 gcell   --     --
039    spb_top  routed, unrepaired   -0.352   -1.380   -0.085   --        0      --
039    spb_top  final, two ECOs      +0.012   0        +0.014   --        0      --
039    spb_top  sign-off, whole      +0.195   0        +0.053   0         0      850,714
040    spb_top  after the tree       +0.026   0        +0.037   --        --     --
040    spb_top  global route         -0.162   -0.402   -0.183   0         --     --
040    spb_top  routed, unrepaired   -0.181   -1.650   -0.126   --        0      --
040    spb_top  final, two ECOs      +0.079   0        +0.051   --        0      --
040    spb_top  sign-off, whole      +0.139   0        +0.070   0         0      851,128
041    spb_row  sign-off, whole      +0.148   --       +0.011   0         0      300,944
041    spb_top  final, two ECOs      +0.062   0        +0.049   --        0      --
041    spb_top  sign-off, whole      +0.122   0        +0.072   0         0      851,155
042    spb_row  sign-off, whole      +0.148   --       +0.011   0         0      300,944
042    spb_top  global route         -0.162   -0.402   -0.183   0         --     --
042    spb_top  routed, unrepaired   -0.181   -1.650   -0.126   --        0      --
042    spb_top  final, two ECOs      +0.062   0        +0.049   --        0      --
042    spb_top  sign-off, whole      +0.122   0        +0.072   0         0      851,155
=====  =======  ===================  =======  =======  =======  ========  =====  ============

Run 007 gave SIGNOFF PASS for ``spb_row``, and run 017 again at the frozen outline.
Run 015 failed for ``spb_top`` (see its record), and runs 016 to 022 rebuild the top
with the fixes it called for. Run 018 used the partition's provisional views, runs 019
on its final views. Run 023 rebuilt both levels from a clean checkout on a new machine,
and run 024 is the first top routed at the frozen outline. Run 025 took the top through
three ECO rounds on one routed database and a whole sign-off run after each. Run 026
rebuilt both levels with one ``make signoff`` from a clean checkout, and run 027 split
its ECO stage into two rounds on run 026's routed database. Run 028 rebuilt both levels
with one ``make signoff`` from a clean checkout; its top's floorplan differed from run
026's (the order fixed in commit ``4695ef9``). Run 029 rebuilt both levels with
one ``make signoff`` from a clean checkout of ``be1fc5a``, moved to ``abd2615``
(the ECO's pin-box guides) when the ECO began. Run 030 rebuilt both levels
from a clean clone of ``ac2475a``, moved to ``cbde4e1`` (placement reweighted
at five overflows, the pair stage and records on a late clock) before the
top's global placement. Run 031 rebuilt both levels with one ``make signoff``
from a clean clone of ``ba66d3d`` without a stop, repeated run 030 up to the
ECO, and is the first in which both levels pass the sign-off command (also
with ``--release``). Run 032 rebuilt both levels with one ``make signoff``
from a clean clone of ``d3c9e7a`` without a stop, with three ECO rounds; both
levels and every own check pass in it, and ``d3c9e7a`` is release 1.0. Its
row "GR, trial B" is a trial beside it (the third attempt at the rule for
starting detailed routing), not part of the run. Run 033 repeated run 032 on
a new machine as far as the top's first ECO round, where it was stopped, and its row
"GR, trial in flow" is the route-start change of commit ``556ea2d`` on its
partition. Run 034 is release 1.1's first ``make signoff`` at ``df4989f``,
which had not ended when its record was written, and run 035 its second at
``7f9785c``, which had not ended either. Run 036 holds trials beside run 035:
the partition with shared ties (P1; its sign-off failed the clock pins' slew
at typical), with the split derived again (P2 at 0.5 ns an arc, P3 at 0.55 ns
with split clock leaves) and the top's spine with strong repeaters (T1, and
T2 at 800 um). Run 037 was the first layout with the fit port's buffer per
request (``00c41c9``), and its global route showed the conflict test's round
trip to the banks; run 038 is the layout of ``main`` with the fit port's own
write enables (``d57362d``) and the ECO that mends run 037's two sign-off
misses (``9a0c445``), and its ``make signoff`` at ``93f9048`` passes both
levels and every own check but the bus plan. Run 039 is the layout of
``main`` with a released buffer's count clear timed from its release
(``01a136b``), and its ``make signoff`` at ``d7e46e1`` passes both levels and
every own check but the bus plan. Run 040 laid out the top with the
partitions' nets kept out of the banks' own (``2446c54``), and its top failed
the sign-off's clock check on one late port register; run 041 is the layout
of ``main``, run 040's routed top with the ECO stage run again at
``218d545``, which moves that register to the registers' tree. Run 042 rebuilt
both levels from an empty build folder on a new machine and ran ``make
signoff`` at ``bcf2fd7``, with the bench's reset sweep; every figure equals
runs 040 and 041, and it is the layout of ``main``. The "final" rows are the
flow's own report on its extraction. Global-route figures are after repair, except in the rows "before GR repair". The RTL is
frozen from run 014 on, with one change for a report (run 016) and the fit
port's repair (runs 037 to 039). The top's area column counts the
top's own cells only, without banks and partitions.
