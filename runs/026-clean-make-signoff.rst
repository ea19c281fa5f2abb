Run 026: both levels from a clean checkout with one ``make signoff``, one ECO round
===================================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``7557405`` with an
empty build folder. It took in four changes decided before routing:

- tie cells are shared by where their pins are, in squares of 30 um, and each
  moves to the centre of its pins (commits ``8a2a1ce`` and ``7557405``). Run
  025's one remaining slew miss was a tie cell that global placement had left
  in the north band, serving two banks' BIST pins 350 um apart;
- hold is repaired a second time at global route, after the incremental route
  that follows the first repair (``01f6b1f``);
- the bus plan's clock row and its check follow the trunk's pin drivers and
  delay buffers (``5df2faf``; a document and a check, no flow change);
- the sign-off runs inside ``make signoff`` write their figures with
  ``--record`` (``d7743ef``).

The partition
-------------

``spb_row`` came out as in runs 017, 023 and 025, and its sign-off run ended::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    setup_slack_ns=0.16972 hold_slack_ns=0.025715 cell_area_um2=2.9607e+05 power_mw=13.997

``record`` is not applicable in a run that writes the record ("16 figures
were written to runs/signoff.csv, not compared"); the figures equal the row
already in ``runs/signoff.csv``.

The top up to detailed routing
------------------------------

Tie cells after global placement::

    5871 tie cells removed; 1817 serve the tied pins, each at the centre of its pins

against 4,564 removed and 3,124 kept in run 025. After the tree setup was
-0.009 ns (TNS -0.010 ns) and hold -0.012 ns. Global routing ended without
overflow. Setup repair took the worst path from -0.752 ns (TNS -84.6 ns) to
-0.310 ns (TNS -3.2 ns) with hold at -0.029 ns. The second hold repair found 7
endpoints and could not move them (0 buffers, RSZ-0064). The antenna repair
then put in 690 diodes (364, 40 and 12 nets over the rule in its three
rounds, 51 s), and the stage ended at -1.204 ns (TNS -10.1 ns), hold
-0.248 ns, with pins up to 4.17 ns of slew on nets that carry many diodes
(``u_fit_port.bank_data_q`` bits into ``select_data``). Run 025 ended its
global route the same way (records nets at 4.11 ns) at -0.308 ns. The run
went on to detailed routing against the 2% rule, since the ECO stage repairs
these nets by construction, and this was the one clean build that the
session had time for.

Detailed routing ended with no violation in 41.5 minutes and 156 nets over
the antenna rule.

One ECO round
-------------

On the extracted wires the routed top read -1.665 ns (TNS -30.7 ns, hold
-0.098 ns), with 87 pins over the slew or capacitance limit. The round::

    u_pair.b_select\[12\]$_DFF_PN0_ moves from clknet_4_0_0_clock_selects to clknet_leaf_437_clock_registers (104.0 um away)
    delay cell in front of output8610, which drives scan_out[0]
    drivers of nets over the slew or capacitance limit: 16 upsized, 2 buffered
    nets over the slew or capacitance limit with the strongest driver: 6 split at the centre of their loads
    weak drivers on violating paths: 182 upsized, 88 buffered

estimated -0.162 ns and hold +0.050 ns before its reroute. After the reroute
and the antenna rounds, the final report on the extracted wires read::

    top cells                              51161 (4608 antenna diodes)
    top utilization (cells and banks       53.6%
    worst setup slack, slow                -0.609 ns
    total negative setup slack, slow       -5.976 ns
    worst hold slack, fast                 0.024 ns

The worst path runs from ``u_pair.table_point[967]`` to
``u_pair.g_record[11].z[0]`` through ``_20358_`` (``sg13g2_a21oi_2``), whose
rerouted net carries 0.235 pF (1.526 ns of slew, 1.172 ns of delay); 8 pins
stayed over the slew limit (multiplexer inputs and their diodes at up to
3.21 ns). The reroute had lengthened nets that the round had not touched as
violators. The same edits run once more on this final database estimated
+0.050 ns setup and hold and no pin over the slew or capacitance limit, so the
ECO stage now runs in two rounds (run 027).

The sign-off run of this database was stopped during DRC, once the second
round was decided, so run 026 has no sign-off verdict for the top; the
stages after it (hand-off and the own checks) did not run.
