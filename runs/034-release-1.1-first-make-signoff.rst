Run 034: release 1.1's first clean make signoff (not ended)
============================================================

``make signoff THREADS=8`` started at 19:44 in a fresh clone of commit
``df4989f`` with an empty build folder. That commit holds release 1.1's flow
changes: spare cells at both levels, tie cells shared within their limit,
scan chains ordered by clock group with lock-up latches, the repeaters of
passing nets out of the bank channels and a repair after the antenna diodes
at global route. It shared the machine with run 033 and its trials, and it
was still in the top's detailed routing when the session ended, so it has no
top figures after global route. The checks changed after ``df4989f``
(``check-bus-plan``, ``check-tie-load``) are not in it.

The partition
-------------

The partition with its 20 spare clusters passed its sign-off in the run::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3.0206e+05 wire_length_um=1.2141e+06 power_mw=14.441 period_ns=7.142
      setup_slack_ns=0.24394 hold_slack_ns=0.022245 timed_endpoints=8354

=========================================  ==========  ==========
Figure                                     Run 033     Run 034
                                           (1.0)       (1.1)
=========================================  ==========  ==========
cells, routed (antenna diodes)             23,442      23,841
                                                       (551)
cell area, routed (um2)                    296,072     302,065
utilization, routed                        53.1%       54.2%
final setup / hold at slow / hold at fast  +0.076 /    +0.150 /
(flow's extraction, ns)                    +0.148 /    +0.140 /
                                           +0.025      +0.021
sign-off setup / hold (ns)                 +0.170 /    +0.244 /
                                           +0.026      +0.022
power, sign-off (mW)                       13.997      14.441
=========================================  ==========  ==========

The spares cost 1.1 points of utilization, which puts the routed partition
0.2 points over the 54% of the floorplan. Setup improved by the buffer that
now drives each chain's wire to ``scan_out``. Hold at fast lost 4 ps.

The top up to global route
--------------------------

=========================================  ==========  ==========
Figure                                     Run 033     Run 034
=========================================  ==========  ==========
spare clusters (cells)                     --          18 (270)
utilization at placement, before and       --          46.51% /
with the spares                                        46.67%
tie cells after sharing                    1,864       2,027
repeaters moved into the spine             --          176
lock-up latches in the chains              1           21
hold buffers at the tree                   1,806       1,278
after the tree: setup / hold (ns)          +0.117 /    +0.142 /
                                           -0.023      -0.003
GR: before repair (ns)                     -1.260      -0.611
GR: after the first repair (ns)            +0.046      -0.003
GR: after the antenna diodes (ns)          -0.164      -0.017
GR end: setup / TNS (ns)                   -0.164 /    +0.056 / 0
                                           -0.210
GR end: hold at fast (ns, estimate)        -0.231      -0.172
GR overflow                                62 gcells   none
=========================================  ==========  ==========

Global route ends with no overflow and +0.056 ns, which meets the rule for
starting detailed routing (no overflow, setup within 0.143 ns) for the first
time in a clean run. Detailed routing started at 22:03, beside run 033's ECO,
and was in its third iteration at 22:52 with 15,189 violations (release 1.0:
15,279 at the same iteration) when the run was stopped for the session's end.
Its trace against the global route (``global_route_trace`` and ``route_trace``
in the build folder), the routed slack and the time of the first ECO round
are still to come. The run predates the fitted wire models of the top, the
tie check and the budget check of the bus plan, so the next clean run starts
from a later commit.
