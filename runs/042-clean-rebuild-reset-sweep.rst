Run 042: both levels rebuilt from an empty build folder, and the bench's reset sweep
====================================================================================

Run 042 rebuilt both levels from a clean clone with an empty build folder on a
fresh machine at ``THREADS=8``, and ran ``make signoff`` and ``signoff run
--release`` with the bench that resets the ``clk`` domain at each edge of a
stored bin's pairing.

The stages ran from a clone of ``ff83afb``: the partition from synthesis to
its final views from 12:20 to 12:38 (``make views-row-final``, beside the
top's synthesis at ``THREADS=4``), then the top from its floorplan to GDS from
12:38 to 14:38 (``make final-top gds-top``). The checkout was then brought to
``bcf2fd7`` and ``make signoff THREADS=8`` ran from 14:41 to 15:22 and rebuilt
no stage. The commits in between change the testbench, the mutant proofs, CI
and documents, none of which is an input of a stage.

The bench
---------

``reset_clk`` now begins with 32 resets of the ``clk`` domain. Each follows
one stored bin whose rows 0 to 2 hold three maxima with no point of the next
row beside them, so that each pair unit has three points without a partner;
``rst_n`` falls after edge 1, 2, ... 32 of the bin, and ``UNMATCHED`` must
read 0 after every reset. The same bin without a reset must then add 9. With
the reset of ``spb_pair``'s ``unmatched`` register removed
(``tests/cases/bench_unmatched_reset_lost.patch``) the run fails::

    BENCH FAIL reset_clk: UNMATCHED reads 3 after rst_n fell 25 edges after a stored bin's strobe, expected 0
    BENCH FAIL reset_clk: UNMATCHED reads 3 after rst_n fell 26 edges after a stored bin's strobe, expected 0
    BENCH FAIL reset_clk: UNMATCHED reads 3 after rst_n fell 27 edges after a stored bin's strobe, expected 0

On the unchanged RTL all twelve runs pass, on the synthesized and the final
netlists too (the sign-off's ``gatesim``, 24 of 24 items) and on the assembled
netlist (``check-assembled-bench``).

The sign-off's mutant check of ``spb_row`` leaves one survivor in its draw,
25: Q of ``g_lane[1].u_lane.result_column[2]`` inverted. The inverted bit
also feeds the register's hold path, so it alternates between loads and is
right at every second edge after a load, and lane 1's result is read two
edges after its load. ``checks/mutants/row_lane_column.sby`` proves every
output of the row equal to the original's with strobes at least 14 cycles
apart (35 s), and with strobes 9 cycles apart it ends in a counterexample on
``pt_out_data``. ``make check-mutant-proofs``, now a step of ``make ci``,
passes with its three proofs and three expected failures in 6 min 29 s.

The layout
----------

Every stage's figure equals the one of run 040 (to the routed top) or run 041
(the partition, the ECO and after), whose stages had the same inputs:

======================================  =======  ============  ============
Figure                                  Run      Then          Run 042
======================================  =======  ============  ============
partition, sign-off: setup / hold (ns)  041      +0.148 /      +0.148 /
                                                 +0.011        +0.011
top, after the tree: setup / hold (ns)  040      +0.026 /      +0.026 /
                                                 +0.037        +0.037
top, GR end: setup / TNS (ns)           040      -0.162 /      -0.162 /
                                                 -0.402        -0.402
top, routed before the ECO: setup /     040      -0.181 /      -0.181 /
TNS (ns)                                         -1.650        -1.650
top, final: setup, hold slow / fast     041      +0.062,       +0.062,
(ns)                                             +0.163 /      +0.163 /
                                                 +0.049        +0.049
top cells (antenna diodes)              041      48,199        48,199
                                                 (4,896)       (4,896)
======================================  =======  ============  ============

The partition's own final report gives +0.066 ns of setup and +0.011 ns of
hold at fast, with 22,879 cells (422 antenna diodes). The first ECO round of
the top again moved ``g_bank[15].u_bank.write`` to
``clknet_leaf_264_clock_registers`` and made the same 3 buffered, 48 upsized
and 15 buffered drivers and 15 hold buffers; the second upsized 6 drivers and
buffered one.

Sign-off and checks
-------------------

``make signoff THREADS=8`` failed one step, ``check-bus-plan``::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS spb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=26962 ... cell_area_um2=8.5115e+05 wire_length_um=5.1539e+06 power_mw=110.01
      setup_slack_ns=0.12247 hold_slack_ns=0.072071
    make signoff: failed: check-bus-plan

The figures that the sign-off recorded equal run 041's, so ``runs/signoff.csv``
is unchanged. ``signoff run --release`` in the run's checkout then passed on
both levels (``SIGNOFF PASS spb_row: 29 passed``, ``SIGNOFF PASS spb_top: 31
passed``), from 15:23 to 15:52 at ``-j 4`` each.

Own checks, all as in run 041: flat timing passes in ``func`` and ``shift``
at slow and fast (setup +0.062 ns at ``func`` slow, hold +0.049 ns at fast and
+0.120 ns at slow); the assembled bench passes with 30, 5 and 8 cycles and 3.0
clusters; scan shift on both levels and four-state reset pass; the worst tie
net is 296.0 fF at the top and 59.9 fF in the partition; grid current is
39.54% of the limit at the top and 13.50% in the partition; IR drop is
0.226% of the top's own, 0.058% of the partition's and 0.187% of both levels;
plan-final passes at 54.01% and 52.83%. The bus plan fails on the same items
as run 041's::

    missed: Outbound cycle: station clock to output at station outputs, 0.979 ns against 0.800 ns
    BUS PLAN FAIL func: 1 items missed
    BUS PLAN PASS shift
    BUS PLAN FAIL layout: 1 of 15 segments disagree (ADC samples, station to u_row0 through the spine: stations)

What it decided
---------------

* ``make`` rebuilds the layout of ``main`` from committed files alone on a new
  machine: the partition in 18 minutes and the top in 2 hours at
  ``THREADS=8``, with every stage's figure as in runs 040 and 041.
* Run 042 is the layout of ``main``; its sign-off and own checks ran with the
  bench that cuts ``rst_n`` into the pairing of a stored bin.
* The open items are those of run 041: the bus plan, the route-start rule,
  the hold buffers, the station registers' 0.43 ns before the mean and the
  partition's utilization.
