Run 027: the top's ECO in two rounds on run 026's routed database
==================================================================

Commit ``2ad813f`` splits the ECO stage into two rounds (``eco1.odb``, then
``final.odb``). It ran in a fresh clone of that commit, with a copy of run
026's build folder: every stage up to the routed top (``route.odb``) and the
partition's finals kept their keys, so make reused them, and it ran
``eco1.odb``, ``final.odb`` and everything after. The steps of ``make
signoff`` then ran as separate make targets at ``THREADS=8`` for the
sign-off runs: the partition's sign-off beside the first ECO round, and the
top's sign-off beside the own checks that do not read its report; grid
current and IR budget after it. It is therefore not one ``make signoff``
run from an empty folder; run 026 was, up to its single ECO round.

First round
-----------

From the same routed database and the same edits, the first round repeated
run 026's ECO exactly (-0.609 ns, TNS -5.976 ns, hold +0.024 ns on the
extracted wires after its reroute and antenna rounds), which shows that the
top's stages repeat at a fixed thread count.

Second round
------------

On the first round's extracted wires::

    ECO: 8 pins over the slew or capacitance limit, a round follows
    drivers of nets over the slew or capacitance limit: 0 upsized, 2 buffered
    nets over the slew or capacitance limit with the strongest driver: 2 split at the centre of their loads
    weak drivers on violating paths: 31 upsized, 5 buffered
    [INFO RSZ-0051] Resized 24 instances: 24 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 20 instances.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    repair changed 72 cells, 149 nets are routed again

The changed nets routed clean, and the antenna rounds left no net over the
rule. The flow's final report on its own extraction (capacitance x1.12 at
slow)::

    top cells                              51196 (4626 antenna diodes)
    top utilization (cells and banks       53.6%
    worst setup slack, slow                -0.093 ns
    total negative setup slack, slow       -0.640 ns
    worst hold slack, fast                 0.033 ns

with no pin over the slew or capacitance limit. The worst path runs from
``u_pair.b_select[23]`` into ``u_pair.g_record[10].z[4]``.

Sign-off of the top
-------------------

``make signoff-top SIGNOFF_RECORD=--record`` (commit ``2ad813f``) ended::

    PASS  slack        36 of 36 items passed, 134 s
    FAIL  electrical   19 of 20 items passed, 128 s
            fail pending/*: nothing fails under the pending row spb_top:electrical: remove the row
    PASS  drc          3 of 3 items passed, 1365 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row spb_top:record: remove the row
            note: 17 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=8.7586e+05 wire_length_um=5.1612e+06 power_mw=104.43 period_ns=7.142 setup_slack_ns=0.10891 hold_slack_ns=0.070527 timed_endpoints=28165
    SIGNOFF FAIL spb_top (not signed off): 27 passed; failed: electrical, record; open: equiv, rtl; not applicable: frozen, rebuilt, faults

Every item of ``electrical`` passed: the BIST constant of run 025 is gone with
the tie cells that now sit beside their pins, and the two ECO rounds left no
pin over a limit. ``record`` wrote the top's first row of
``runs/signoff.csv``. Both failed only on their pending rows, which commit
``01fcd74`` removes. ``rtl`` and ``equiv`` stay open on ``u_row0``'s four
scan return pins (``tool:`` rows). DRC (1,365 s), LVS, antennas, routing,
grid, IR, power, gate-level simulation, bench, coverage, mutants, crossings,
clocks and the rest pass.

``make signoff-top`` at commit ``01fcd74``, on the same finals, without
``--record``, so that ``record`` compares the run with the row it wrote::

    OPEN  equiv        5 of 6 items passed, 196 s
    OPEN  rtl          5 of 6 items passed, 368 s
    PASS  drc          3 of 3 items passed, 1367 s
    figures: ... setup_slack_ns=0.10891 hold_slack_ns=0.070527 power_mw=104.43 cell_area_um2=8.7586e+05
    SIGNOFF OPEN spb_top (not signed off): 29 passed; open: equiv, rtl; not applicable: frozen, rebuilt, faults

The top is therefore not signed off: only the two ``tool:`` rows on
``u_row0``'s scan return pins stay open.

The project's own checks
------------------------

=================================  ======  ===========================================
Check                              Result  Figure
=================================  ======  ===========================================
``check-flat-timing``              fail    func slow setup -0.093 ns (TNS -0.64 ns) on
                                           the flow's parasitics; hold +0.033 ns; 3 of 4
                                           sessions pass
``check-bus-plan``                 pass    15 of 15 segments (second run, see below)
``check-scan-shift`` (top, row)    pass    4 chains of 3,074 flip-flops
``check-four-state`` (final)       pass
``check-assembled-bench``          pass    30 and 5 cycles, 3.0 clusters
``check-plan-final`` (top)         pass    utilization 53.62% (52% +- 2); channels
                                           26.46 um, outline 1:2.3000, pins
``check-plan-final`` (row)         pass    utilization 53.14% (54% +- 2)
``check-grid-current`` (top, row)  pass    30.55% and 11.36% of the LEF's DC limit
``check-ir-budget`` (top, row)     pass    top 0.235% own (VDD), 0.126% at the
                                           partitions; row 0.057%; both 0.183%
``make handoff``                   pass
=================================  ======  ===========================================

The first run of ``check-bus-plan`` failed on 7 segments: the slack column
still held run 025's figures (now run 027's), and two repeaters that the
second ECO round put on a scan chain stand in the bank channels, which the
plan did not name for that segment. The plan now names them, and the check
was run again with that plan on the same databases.

``rtl`` and ``equiv`` were tried once more with ``u_row0/scan_ret_in*``
under ``[[inserted]]`` ports on these finals (``--only rtl,equiv``, signoff
1.6d)::

    ERROR rtl          0 of 1 items passed, 10 s
            error run: [[inserted]] ports: u_row0/scan_ret_in* matches no port of the final netlist

==================================  ============  ============  ============
Figure                              Run 025       Run 026       Run 027
                                    (3rd round)   (one round)   (two rounds)
==================================  ============  ============  ============
tie cells                           3,124         1,817         1,817
setup after the tree                -0.020 ns     -0.009 ns     --
setup at global route, end          -0.308 ns     -1.204 ns     --
routed, before the ECO              -0.623 ns     -1.665 ns     --
flow's final report, setup          -0.209 ns     -0.609 ns     -0.093 ns
flow's final report, hold (fast)    +0.044 ns     +0.024 ns     +0.033 ns
utilization (check-plan-final)      54.11%        --            53.62%
setup at sign-off                   +0.032 ns     --            +0.109 ns
hold at sign-off                    +0.064 ns     --            +0.071 ns
pins over the slew limit            1             --            0
==================================  ============  ============  ============
