Run 035: release 1.1's make signoff with the fitted wire models
===============================================================

``make signoff THREADS=8`` started at 23:02 in a fresh clone of commit
``7f9785c`` with an empty build folder. Beside run 034's flow it has the
top's per-corner wire models fitted on release 1.0's routed top, the tie
check and the bus plan as a budget. It shared the machine with the trials of
run 036 (4 to 8 threads more, a load of up to 17 on 15 cores), so its times
are not the run time of a clean machine.

The partition
-------------

The partition repeated run 034 to the last figure (its flow and inputs did
not change)::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3.0206e+05 wire_length_um=1.2141e+06 power_mw=14.441 period_ns=7.142
      setup_slack_ns=0.24394 hold_slack_ns=0.022245 timed_endpoints=8354

It was at its final database at 23:32, 30 minutes after the start.

The top up to global route
--------------------------

Up to the clock tree the top repeated run 034 (the wire models reach the
placement's estimate only through the global routes): 18 spare clusters,
utilization 46.51% before them and 46.67% with them, 5,751 of the
floorplan's tie cells removed and 2,027 kept (heaviest estimated at
298.8 fF), 176 repeaters of passing nets moved into the spine, 755 partition
inputs with a buffer beside their pin, four chains of 1,495 flip-flops with
21 lock-up latches, 1,278 hold buffers at the tree and +0.142 / -0.003 ns
after it.

=========================================  ==========  ==========
Figure                                     Run 034     Run 035
=========================================  ==========  ==========
GR: before repair (ns)                     -0.611      -0.988
GR: after the first repair (ns)            -0.003      -0.018
GR: after the antenna diodes (ns)          -0.017      -0.199
GR end: setup / TNS (ns)                   +0.056 / 0  +0.035 / 0
GR end: hold at fast (ns, estimate)        -0.172      -0.216
GR overflow                                none        none
antenna diodes at global route             --          654
=========================================  ==========  ==========

With the fitted wire models global route sees the spine's long nets as
routing will (run 033's record), so its estimate before repair is 0.38 ns
worse than run 034's, and the repair starts from it. It ends with no
overflow and +0.035 ns, within the rule for starting detailed routing (setup
within 0.143 ns, no overflow).

``check-bus-plan`` with ``BUS_PLAN_VIEW=estimate`` on this global route
misses station and spine (3.310 ns at ``u_row0``'s north pins against
release 1.0's 1.100 ns and release 1.1's 3.0 ns) and, against release 1.1's
partition budgets, two ports: ``u_row0``'s ADC slot 3 (3.176 ns against
3.0 ns, the strobe behind a hold delay cell) and ``rst_n`` at ``u_row3``
(4.195 ns against 3.9 ns). ``doc/bus_plan.rst`` gives the tables, and run
036's trial T1 closes both.

Routing and after
-----------------

RESULT_ROUTE
