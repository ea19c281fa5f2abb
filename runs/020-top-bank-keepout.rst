Run 020: spb_top with a wider keep-out beside the banks
=======================================================

Run 019's overflow sat along the banks' inner edges, where a TopMetal1 strap
pair stands on each flank's edge. This run widened the keep-out beside each
bank on the spine side from 10 to 40 sites (19.2 um), so that no cell stood
under those straps, and the global-route repair took every failing endpoint.

The overflow did not move::

    Metal3          716520        215878           30.13%             1 /  0 /  4
    Metal4          596612        222517           37.30%             0 /  2 / 13
    Metal5         1050760         47410            4.51%             2 /  0 / 80
    TopMetal1         196426         14800            7.53%             0 /  2 / 19
    Total         65680018        706573            1.08%             3 /  4 / 116

It was still horizontal, at the mouths of the east channels (x = 1,100 to
1,200 um) and of the northern west channel. The track budget, written while this
run went on (``check-track-budget``), gave the cause. On run 019's database the
mouths of channels E0 to E2 carry 311 to 398 nets against 267 usable tracks on
Metal3 and Metal5, and W0 carries 301. Most of the excess comes from other
units' cells that placement puts in the channels' spare rows (mostly the fit
port's column select), with their buffers and ties. The keep-out was taken out
again, and run 021 gives each channel a band of 9 rows that hold only wires.

Setup after the tree read -0.315 ns here against -0.062 ns in run 019, from the
changed placement alone. The run was stopped during the global-route repair.

Run 019's global route was also taken through detailed routing outside the
flow, at 6 threads, to see how the router copes with such overflow. It went
from 42,623 violations to 3 in about 30 rounds, and then held at 3 for more
than ten rounds, all at the mouth of channel E1 (a Metal5 short to VDD at
x = 1,163 um and two Metal2 faults at x = 1,124 um). That attempt was stopped
and not used.

=============================  ============  ============
Figure                         Run 019       Run 020
=============================  ============  ============
keep-out beside a bank         4.8 um        19.2 um
setup after the tree           -0.062 ns     -0.315 ns
setup at global route, before  -0.975 ns     -0.851 ns
repair
global-route overflow          114           116
=============================  ============  ============
