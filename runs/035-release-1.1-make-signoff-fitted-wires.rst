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

Detailed routing started at 01:05 and ended at 02:41 (1 h 29 min in the
router, 8 h 33 min of processor time), with no violation left and 163 nets
over the antenna rule for the finish. Before the ECO the routed top reads
(``eco1_before.txt``)::

    worst slack max -0.367
    tns max -2.590
    worst slack min -0.135

against -0.988 ns, -25.9 ns and -0.088 ns for release 1.0 (run 033). The
drop from global route's end is 0.40 ns, against the aim of about 0.3 ns.
``flow/route_trace.py`` on the two stages' traces (``global_route_trace`` and
``route_trace`` in the build folder) gives::

    342 shared endpoints, mean change from global route to routed (ns): slack +0.080,
      launch clock -0.144, cells -0.051, wires -0.008, capture clock -0.113, setup time -0.002
    1291 nets on both views' paths: load 32.31 pF at global route, 31.99 pF routed (0.990);
      wire 128.26 mm and 106.52 mm (0.831)
    5 nets routed over 1.25 times their global route's length, with +0.00 pF of the -0.32 pF change

With the fitted wire models the routed load of the traced nets is within 1%
of global route's (release 1.0: 1.49 times), and on average the endpoints
gain slack. The worst endpoints lose it in their cells and their clocks:

=========================================  ======  ======  ======  ======  ======  =======
Endpoint                                   global  routed  launch  cells   wires   capture
=========================================  ======  ======  ======  ======  ======  =======
``u_fit_port.select_data[55]``             0.117   -0.235  -0.075  +0.304  +0.005  -0.120
``u_fit_port.select_data[119]``            0.178   -0.225  -0.075  +0.339  -0.005  -0.129
``u_pair.pair_charge[6][6]``               0.070   -0.215  -0.050  +0.189  +0.011  -0.139
``u_pair.g_record[6].z[1]``                0.126   -0.198  -0.050  +0.201  +0.031  -0.139
=========================================  ======  ======  ======  ======  ======  =======

(slack in ns at each stage, and the change in launch clock, cell delays,
wire delays and capture clock from global route to routing, where a
positive change of a delay costs slack). On these paths the routed cells are
0.19 to 0.34 ns slower and the capture clock arrives 0.12 to 0.14 ns
earlier than global route estimated. Which cells and clock nets make up
those differences was not traced further in this run.

The first ECO round repaired the routed top to +0.069 ns, TNS 0 and hold
+0.050 ns before its reroute (150 cells changed, 288 nets routed again, 276
of them guided over their pins' box). Its reroute ran the router's first
four iterations in 13 minutes at about seven threads (3,808, 1,222, 1,208
and 83 violations), and then went on in the router's "guides tiles"
iterations, which worked on the last 72 violations at about one thread.
The router alternates them with its "stubborn tiles" iterations:

=========  ==============  ==========  ==========  ===============
Iteration  Kind            Violations  Elapsed     Processor time
=========  ==============  ==========  ==========  ===============
4          guides tiles    72          16 min 42   19 min 16
5          guides tiles    70          14 min 15   14 min 15
6          guides tiles    70          18 min 10   17 min 33
7          stubborn tiles  55          2 min 35    14 min 33
8          guides tiles    55          13 min 23   13 min 22
9          stubborn tiles  55          1 min 02    5 min 58
=========  ==============  ==========  ==========  ===============

The guides-tiles iterations run on one thread and take 13 to 18 minutes
each for at most two violations; the stubborn-tiles iterations use the
threads and remove more in a few minutes. That is where the first ECO
round's reroute spends its time. Whether run 032's trial B spent its 1 h 47 min of reroute in
the same iterations was not read here.

At 04:28, when this record was written, the first ECO round was in its
tenth iteration (55 violations) after 1 h 30 min of reroute, so the run has
no top figures after it: the later ECO rounds, the finals, the top's
sign-off, flat timing, ``check-tie-load`` and ``check-bus-plan`` on the
routed top, and the run's total time are not measured. It shared the
machine throughout, so its stage times are not those of a clean machine
either.
