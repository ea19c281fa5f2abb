Run 025: both levels rebuilt, the top through sign-off, and a second ECO round
==============================================================================

Both levels were built again from a clean build folder on a new machine, at
``THREADS=8``, at commit ``c7b6d1d`` for the top's tree and global route.

The partition
-------------

``spb_row`` came out as in runs 017 and 023, and its whole sign-off run ended::

    SIGNOFF PASS spb_row: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

with setup +0.170 ns and hold +0.026 ns, the figures of run 017.

The top's clock tree
--------------------

The pairing unit's 64 column selects (``a_select``, ``b_select``) are a clock
group of their own, led by up to 0.5 ns, as the tilt register was in run 024::

    mean latency at slow, after balancing:
      clock_registers          2.929 ns
      clock_bank_writes        3.388 ns
      clock_selects            2.456 ns
      clock_tilt               2.346 ns

After the tree setup was -0.020 ns (TNS -0.020 ns) and hold +0.010 ns, against
-0.051 ns in run 024. The group spans all 16 columns along the spine, so its
last column is clocked later than its mean: ``b_select[31]`` at 2.862 ns,
0.09 ns before the pair register it feeds.

Global route
------------

Global routing ended without overflow. Setup repair took the worst path from
-0.881 ns to -0.058 ns; after the hold repair and its incremental route the
stage ended at -0.308 ns (TNS -3.1 ns), with hold at -0.180 ns on a scan path
into a bank's write register (``u_fit_port.bank_data_q[447]`` to
``g_bank[13].u_bank.wdata[31]/SCD``). A second hold repair, run on a copy of
the database, met hold with 36 buffers and left setup where it was, so the
hold miss was left to the ECO round.

Antenna diodes now go in at global route (diodes only, ratio margin 30)::

    [INFO GRT-0012] Found 365 antenna violations.
    [INFO GRT-0012] Found 34 antenna violations.
    [INFO GRT-0012] Found 11 antenna violations.
    antenna repair at global route: 48 s

Detailed routing ended with no violation in 38 minutes, and left 183 nets
over the antenna rule (393 in run 024).

The first ECO round
-------------------

On the extracted wires the routed top read -0.623 ns (TNS -13.6 ns, hold
-0.122 ns), with 125 pins over the slew or capacitance limit, against 2 in
run 024. Its edits reached an estimate of +0.051 ns setup and hold; the changed
nets routed clean in 12 minutes and the antenna rounds in about 35 (186, then
20, then no nets over the rule). The final report then read::

    worst setup slack, slow                -2.717 ns
    total negative setup slack, slow       -62.916 ns
    worst hold slack, fast                 0.045 ns

The cause was the resizer's ``repair_design`` on the routed database. It
counts antenna diodes as fanout (sign-off does not), found 24 drivers over the
fanout limit of 8, and split them with buffers of size 1 whose nets it saw
without parasitics. Routed, one of them drove 0.95 pF with 6.9 ns of slew::

    fanout40432/X (sg13g2_buf_1) -> net40431: 0.930 pF of wire, loads from y = 1,835 to 2,863 um

The sign-off run of that database (``make signoff-top``) found:

- DRC, LVS, antennas, routing, grid, IR, power, gate-level simulation, bench,
  coverage, mutants, crossings, structure, macros, corners, parasitics, sdc,
  exceptions, constrained, levels and goals pass;
- setup at slow -2.595 ns, through those buffers
  (``u_fit_port.pin_index[4]`` to ``g_bank[4].u_bank.u_sram/A_ADDR[4]``);
- shift-mode output hold at fast -0.103 ns at ``scan_out[0]``, whose chain
  ends in the top's own segment in the ``sc_clk`` domain;
- port skew 0.588 ns against 0.5 ns for ``u_pair.a_select[12]``, the one
  select register on a port path (the end of a scan chain);
- slew and capacitance over the limit on the nets of those buffers;
- ``rtl`` and ``equiv`` did not run:
  ``[[inserted]] ports: u_row0/scan_ret_in* matches no port of the final netlist``.

The project's flat timing check on the same finals agreed: -2.717 ns at func
slow and -0.093 ns of hold at shift fast.

The second ECO round
--------------------

The round now replaces ``repair_design`` (commit ``f229b19``): a buffer or
inverter that drives a net over the slew or capacitance limit gets its
largest size, any other such driver a ``sg13g2_buf_16`` beside it, and a net
still over the limit a ``sg13g2_buf_16`` at the centre of its loads. The one
select register on a port path goes back to the registers' tree, and a delay
cell goes in front of ``scan_out[0]``'s buffer. The weak-driver pass also found
cells with escaped names, which it had skipped before::

    u_pair.a_select\[12\]$_DFF_PN0_ moves from clknet_4_1_0_clock_selects to clknet_leaf_53_clock_registers (22.5 um away)
    delay cell in front of output8610, which drives scan_out[0]
    drivers of nets over the slew or capacitance limit: 9 upsized, 2 buffered
    nets over the slew or capacitance limit with the strongest driver: 2 split at the centre of their loads
    weak drivers on violating paths: 167 upsized, 60 buffered
    [INFO RSZ-0051] Resized 41 instances: 41 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 44 instances.
    [INFO RSZ-0032] Inserted 93 hold buffers.
    repair changed 381 cells, 732 nets are routed again

The changed nets routed clean, and three antenna rounds took the nets over the
rule from 184 to 13, 1 and none. The flow's final report on the extracted
wires (capacitance x1.12 at slow) read::

    worst setup slack, slow                -0.224 ns
    total negative setup slack, slow       -1.516 ns
    worst hold slack, fast                 0.023 ns

The whole sign-off run of that database (``make signoff-top``) ended::

    SIGNOFF FAIL spb_top (not signed off): 25 passed; failed: slack, clocks; open: equiv, rtl, electrical, record; not applicable: frozen, rebuilt, faults

``slack`` and ``clocks`` failed only because their pending rows no longer
matched anything (``nothing fails under the pending row spb_top:slack: remove
the row``); both rows are now gone. The figures::

    setup_slack_ns=0.01156 hold_slack_ns=0.063917 power_mw=104.29 timed_endpoints=28164
    cell_area_um2=8.9072e+05 wire_length_um=5.2237e+06

The worst setup path at sign-off runs from ``u_pair.g_record[6].z[4]`` to
``records[222]`` (+0.012 ns). DRC (1,588 s), LVS, antennas and routing pass.
Still open:

- ``electrical``: 16 pins over the slew limit at slow, eight record registers'
  D inputs and their diodes at the far end of 1.1 mm of records data behind
  the ``sg13g2_buf_16`` that the round gave them (3.25 ns against 2.507 ns),
  ``g_bank[10]``'s ``A_BIST_WEN`` at typical (0.975 ns against 0.476 ns), and
  301.7 fF against 300 fF at ``place26477/X``. After a driver changes, the
  timer keeps the net's old extracted wire, so the round could not see that
  the strongest size was not enough, and split only 2 nets;
- ``rtl`` and ``equiv``: with ``[[inserted]]`` listing ports only again, both
  ran, and both find only ``u_row0/scan_ret_in[0..3]``, where the flow's scan
  segment sits between ``u_row0``'s ``scan_out`` and ``scan_ret_in``. ``rtl``
  now passes on every register (the pending row for registers is gone);
- ``record``: the top has no row in ``runs/signoff.csv``.

The project's own checks on the same finals:

=================================  ======  ===========================================
Check                              Result  Figure
=================================  ======  ===========================================
``check-flat-timing``              fail    func slow setup -0.224 ns (TNS -1.5 ns) on the
                                           flow's parasitics; hold +0.023 ns; 3 of 4
                                           sessions pass
``check-bus-plan``                 fail    14 of 15 segments; the clock trunk differs
``check-scan-shift`` (top)         pass    4 chains of 3,074 flip-flops
``check-four-state`` (final)       pass
``check-grid-current`` (top)       pass    31.32% of the LEF's DC limit
``check-ir-budget`` (top)          pass    0.155% own drop, 0.123% at the partitions
``check-plan-final`` (top)         fail    utilization 54.10% against 52%; channels,
                                           outline and pins pass
``check-assembled-bench``          pass    30 and 5 cycles, 3.0 clusters
``make handoff``                   pass
=================================  ======  ===========================================

The bus plan's table still held run 013's slack figures; they are now run
025's, and the plan names the north band for the timed reset's repeaters and
the spine for the scan chains' repeaters, where the repair put them. Flat
timing reads 0.236 ns worse than sign-off on paths into the record registers:
it times the flow's own extraction (capacitance x1.12 at slow), and sign-off
its own.

==================================  ============  ============
Figure                              Run 024       Run 025
==================================  ============  ============
setup after the tree                -0.051 ns     -0.020 ns
setup at global route,              -0.361 ns     -0.308 ns
after repair
hold at global route                +0.034 ns     -0.180 ns
antenna nets after detailed         393           183
routing
setup on the routed wires,          -0.456 ns     -0.623 ns
before the ECO
setup at sign-off                   --            +0.012 ns
hold at sign-off                    --            +0.064 ns
==================================  ============  ============

The third ECO round
-------------------

The second round split only the nets that the timer still saw over the limit,
and the timer keeps a net's old extracted wire when its driver changes. The
third round (commit ``0f1a9e1``) also splits every net that
was over the limit before the round and whose loads span more than 400 um, at
the centre of its loads. Everything else is as in the second round, from the
same routed database::

    drivers of nets over the slew or capacitance limit: 9 upsized, 2 buffered
    nets over the slew or capacitance limit with the strongest driver: 6 split at the centre of their loads
    weak drivers on violating paths: 167 upsized, 60 buffered

The flow's final report then read -0.209 ns (TNS -0.90 ns) and hold +0.044 ns
at fast, with 2 pins over the slew limit and 1 over the capacitance limit by
10 fF. The sign-off run of this database:

- ``slack`` and ``clocks`` pass: setup +0.032 ns at func slow (``u_pair.g_record[6].z[4]``
  to ``records[222]``), hold +0.064 ns at fast, every port register within
  the port-skew window;
- ``electrical`` is open on one net only: a shared constant that drives
  ``g_bank[10]``'s ``A_BIST_WEN`` and ``g_bank[8]``'s ``A_BIST_REN`` through
  0.55 pF of wire from the north band (1.107 ns against the SRAM pin's
  0.595 ns at slow, and 0.381 ns against 0.38 ns at fast for ``A_BIST_REN``).
  Its loads span 350 um, under the split span, and the buffer that the round
  put beside its tie cell stays 500 um from the banks. A tie cell beside
  each bank's BIST pins, where the floorplan shares tie cells, is the next
  attempt;
- ``rtl`` and ``equiv`` stay open on ``u_row0``'s four scan return pins, and
  ``record`` on the missing row;
- DRC, LVS, antennas, routing, grid, IR, power, gate-level simulation and
  the rest pass.

Own checks on these finals: flat timing -0.209 ns at func slow (TNS -0.90 ns)
on the flow's parasitics and the other three sessions pass (hold +0.044 ns);
the bus plan's slack column now holds these finals' figures, and only the
clock trunk differs; scan shift, four-state, the assembled bench (30 and 5
cycles, 3.0 clusters) pass; grid current 31.33% of the LEF's limit and IR
drop 0.160% own (0.122% at the partitions) pass; utilization is 54.11%. The
sign-off run's verdict::

    SIGNOFF OPEN spb_top (not signed off): 27 passed; open: equiv, rtl, electrical, record; not applicable: frozen, rebuilt, faults
    setup_slack_ns=0.032006 hold_slack_ns=0.063497 power_mw=104.29 cell_area_um2=8.9087e+05

Grid current and IR budget read the sign-off run's report, so the first time
they ran beside it, on an emptied folder, they failed on the missing report,
as they must; they pass when run after it.

==================================  ============  ============
Figure at sign-off                  Second round  Third round
==================================  ============  ============
setup, func slow                    +0.012 ns     +0.032 ns
hold                                +0.064 ns     +0.064 ns
pins over the slew limit at slow    16            1
pins over the capacitance limit     1             0
flow's final report, setup          -0.224 ns     -0.209 ns
==================================  ============  ============
