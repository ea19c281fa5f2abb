Run 024: spb_top routed, with the tilt register clocked early and two ECO rounds
===============================================================================

Run 024 starts from run 023's placement, with the tilt register in a clock
group of its own (see run 023). The tree gave that group 16 delay buffers
fewer than it needed to meet the others, which put it 0.58 ns ahead::

    mean latency at slow, after balancing:
      clock_registers          2.917 ns
      clock_bank_writes        3.376 ns
      clock_tilt               2.340 ns

After the tree, setup was -0.051 ns (TNS -0.119 ns), against -0.178 ns in run
023. At global route, again without overflow, the setup repair reached
-0.063 ns, and the hold repair and its incremental route left -0.361 ns
(TNS -4.2 ns, hold +0.034 ns). The worst paths now start at the pairing
unit's column selects, whose clock also arrives about 0.37 ns after that of
the pairing registers they feed, and at a weak gate on a long net::

    -0.361 u_pair.b_select[31]$_DFF_PN0_/Q -> u_pair.pair_charge[14][7]$_DFF_P_/D
    -0.272 u_pair.g_record[0].tangent[5]$_DFF_P_/Q -> records[223]$_DFF_P_/D
         4    0.077    0.751    0.667    5.352 v _29052_/Y (sg13g2_o21ai_1)

That is 5% of the period against the 2% that detailed routing waits for.
Detailed routing was started on it nevertheless, since most of the misses are
weak drivers on long nets, which the ECO rounds on the routed database are
made for. Detailed routing ended with no violation in 45
minutes. The extracted wires then read -0.456 ns (TNS -10.4 ns, hold -0.055 ns).

The finish stage that followed, a repair by sizes alone, reached an estimate of
-0.200 ns, but in run 022 its routed result had read 0.4 ns worse than its
estimate, and this run's finish was stopped during its antenna rounds and not
run again. The ECO round now runs on the routed
database in its place (commit ``92726e8``). Its edits, on the extracted wires
of every net it left alone, gave::

    weak drivers on violating paths: 115 upsized, 37 buffered
    [INFO RSZ-0051] Resized 49 instances: 49 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 53 instances.
    [INFO RSZ-0032] Inserted 47 hold buffers.
    after repair:
    worst slack max 0.050
    tns max 0.000
    worst slack min 0.051
    repair changed 244 cells, 440 nets are routed again

Its detailed route of the changed nets ended clean in 6 minutes, and left 393
nets over the antenna rule::

    [INFO ANT-0002] Found 393 net violations.

The first antenna round placed diodes and routed again, which took about an
hour and all 64 of the router's iterations and ended with 2 routing
violations::

    [INFO DRT-0199]   Number of violations = 2.
    [INFO ANT-0002] Found 25 net violations.

The second round was still routing when this record was written, so the
round's routed timing, the final database and everything that reads it (the
sign-off run of the top, flat timing, the bus plan, the assembled bench, the
top's scan shift and four-state checks, grid current, IR budget, the plan
check and the hand-off) are not measured in this run. Nothing here shows yet
whether the estimate of +0.050 ns holds on the rerouted wires, which in run
022 read 0.4 ns worse than the estimate of a repair by sizes alone.

The antenna rounds, not the timing edits, took most of the round's time. The
edits changed 244 cells and their 440 nets routed clean in 6 minutes, while
the 393 nets over the antenna rule needed diodes whose routing did not
converge in one pass.

==================================  ============  ============
Figure                              Run 023       Run 024
==================================  ============  ============
setup after the tree                -0.178 ns     -0.051 ns
setup after the global-route        -0.434 ns     -0.063 ns
setup repair
setup after the hold repair         -0.809 ns     -0.361 ns
                                    (TNS -9.3)    (TNS -4.2)
setup on the routed wires,          -0.901 ns     -0.456 ns
before repair                       (TNS -17.8)   (TNS -10.4)
setup after the ECO's edits,        -0.269 ns     +0.050 ns
estimate                            (run on a     (TNS 0)
                                    copy)
global-route overflow               0             0
detailed-route violations           0             0
==================================  ============  ============

The estimate of run 023's column comes from the same ECO script run on a copy
of run 023's routed database, whose routing was stopped before it ended.

The worst paths at global route now start at the pairing unit's column
selects (``u_pair.b_select``), whose clock arrives about 0.37 ns after that of
the pairing registers they feed, within the one group ``clock_registers``. A
lead for those selects, judged after the tree and at global route as for the
tilt register, is the next step. Runs 022 and 023 also show that the same
scripts and inputs give global-route results 0.56 ns apart on two machines, so
a figure repeats only on the machine and thread count that made it.
