Run 032: both levels from a clean checkout with one ``make signoff`` at one commit, with three ECO rounds
=========================================================================================================

``make signoff THREADS=8`` started in a fresh clone of commit ``d3c9e7a``
with an empty build folder at 08:05 and ran to its end without a stop.
Against run 031's commit (``ba66d3d``) the flow changes in one place: the
top's ECO runs three rounds (``eco1.odb``, ``eco2.odb``, then the finals),
the rounds after the first take the capacitance margin, and a round that
finds nothing to repair only fills and writes (commit ``0d186e3``). Run 031
failed flat timing by 0.002 ns of hold at fast after its second and last
round; the third round was tried on run 031's finals before this run.

The partition and the top up to the ECO
---------------------------------------

Every stage up to the top's second ECO round repeated run 031 to the last
figure: ``spb_row`` SIGNOFF PASS (28 passed; setup +0.170 ns, hold +0.026
ns); the top's global route -1.260 ns before repair, +0.046 ns after its
first repair, 62 gcells of overflow at the bank channels' mouths and
-0.164 ns / TNS -0.210 ns / hold -0.231 ns at its end; detailed routing
clean; -0.988 ns / hold -0.088 ns routed before the ECO; the first round
+0.061 ns / hold -0.219 ns after its reroute; the second round's three
size-ups for the capacitance margin and 22 hold buffers, and -0.002 ns of
hold at fast after its reroute.

The rule for starting detailed routing (no overflow, setup within 0.143 ns)
was missed as in runs 030 and 031; ``make signoff`` does not stop there.
The trials below are the third attempt at it.

Third ECO round
---------------

::

    routed, before the ECO:
    worst slack max 0.061
    worst slack min -0.002
    ECO: 0 pins over the slew or capacitance limit, a round follows
    0 drivers (and 0 of clock nets) within 3% of their capacitance limit at slow
    [INFO RSZ-0032] Inserted 9 hold buffers.
    repair changed 9 cells, 18 nets are routed again

=========================================  ==========  ==========
Figure (flow's extraction)                 Run 031     Run 032
=========================================  ==========  ==========
ECO rounds                                 2           3
last round: hold buffers                   22          9
final: setup / TNS at slow (ns)            +0.061 / 0  +0.061 / 0
final: hold at slow / fast (ns)            +0.149 /    +0.148 /
                                           -0.002      +0.051
top cells (antenna diodes)                 51,174      51,183
                                           (4,640)     (4,640)
top cell area (um2)                        875,308     875,455
=========================================  ==========  ==========

The round gave what the trial on run 031's finals gave (9 hold buffers,
+0.051 ns at fast).

Sign-off
--------

``make signoff-row`` and ``make signoff-top`` inside ``make signoff``, with
``--record`` (DRC of the top 1,613 s, beside a trial at 6 threads)::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 212 s
    PASS  slack        36 of 36 items passed, 214 s
    PASS  clocks       16 of 16 items passed, 388 s
    PASS  lvs          11 of 11 items passed, 659 s
    PASS  drc          3 of 3 items passed, 1613 s
    figures: ... cell_area_um2=8.7546e+05 wire_length_um=5.2689e+06 power_mw=106.08 period_ns=7.142 setup_slack_ns=0.20588 hold_slack_ns=0.072085 timed_endpoints=28166
    SIGNOFF PASS spb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures went into ``runs/signoff.csv`` (the top's replace run 031's;
the partition's are unchanged). The mutant check passes with the two
survivors that earlier runs listed (``u_cfg.u_clk.accept`` and
``u_pair.tag_empty``), as the command's notes show.

Then, in the run's checkout and build folder, each with its own ``--out``:
``signoff run signoff/spb_row.toml --release -j 4`` (started once the
partition's sign-off had ended) and ``signoff run signoff/spb_top.toml
--release -j 8`` (after the top's)::

    SIGNOFF PASS spb_row: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS spb_top: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs note that the kit's extra DRC rules were not run (a
release of over 10,000 cells) and that density was not checked; the top's
LVS and DRC take the partition as a black box that passed in its own
release run, and the banks as the kit's black boxes. The commit of this run,
``d3c9e7a``, is release 1.0.

Own checks
----------

``make signoff`` ended ``make signoff: every step passed`` at 12:41, 4 h 36
min after it started.

=============================  =======  =========================================================
Check                          Result   Figure
=============================  =======  =========================================================
flat timing                    PASS     func slow setup +0.061 ns, hold +0.150 ns; func fast
                                        hold +0.051 ns; shift slow and fast pass (hold
                                        +0.150 ns and +0.051 ns)
assembled bench                PASS     30 and 5 cycles, 3.0 clusters (12 runs)
scan shift, row and top        PASS     4 chains each (397 and 3,074 flip-flops)
four-state                     PASS
bus plan                       PASS     15 of 15 segments (fit request and bank data 0.132 ns
                                        against the plan's 0.130 ns)
grid current                   PASS     row 11.36%, top 33.79% of the DC limit
IR budget                      PASS     top own 0.348%, both levels 0.235%, row 0.057%
plan-final, row                PASS     53.14%
plan-final, top                PASS     53.61% (52% within 2 points), channels 26.46 um,
                                        outline 1:2.3000, pins in the specification's order
hand-off                       PASS     every view written (``build/handoff/MANIFEST``)
=============================  =======  =========================================================

The log line ``[ERROR DPL-0033] detailed placement checks failed`` in the
top's global route is the placement check after the antenna diodes, which the
stage catches and answers with an incremental route and a second check that
passes (as in runs 030 and 031).

Trials during the run: the third attempt at the rule for starting detailed routing
----------------------------------------------------------------------------------

Both trials ran at 4 threads on copies, beside the run, from the databases
after the clock tree; neither is in the flow. The cause read in run 031's
global-route log: its first repair ended at +0.046 ns of setup (TNS 0), and
the second hold repair's incremental route, the antenna diodes (770 of them
on the top's own nets) and their incremental route took it to -0.164 ns.
Nothing repaired setup after the diodes. Both trials therefore add one more
setup and hold repair after the diodes, with its incremental route
(``repair_timing -setup -setup_margin 0.05 -repair_tns 100`` and ``-hold
-hold_margin 0.06``, as in the first repair). Trial A takes run 031's
placement; trial B takes the placement of run 031's trial with the 112
repeaters of nets with no pin beside the banks moved from the bank channels
into the spine (the attempt before this one).

=========================================  ==========  ==========  ==========
Figure, end of global route                Run 032     Trial A     Trial B
=========================================  ==========  ==========  ==========
before repair: setup (ns)                  -1.260      -1.260      -0.622
after the first repair: setup (ns)         +0.046      +0.046      -0.112
after the antenna diodes: setup / TNS      -0.164 /    -0.164 /    -0.257 /
                                           -0.210      -0.210      -1.496
added repair: endpoints, buffers, sized    --          11, 2, 5    12, 12, 11
end: setup / TNS (ns)                      -0.164 /    +0.015 / 0  +0.010 / 0
                                           -0.210
end: hold at fast (ns)                     -0.231      -0.231      -0.534
overflow                                   62 gcells   62 gcells   none
stage time                                 --          20 min      17 min
=========================================  ==========  ==========  ==========

Trial B meets the rule at the end of global route: no overflow in the
first route or in any of its incremental routes, and setup at +0.010 ns
(the rule allows -0.143 ns). Trial A closes setup but keeps run 031's
overflow. The hold figure is the global router's estimate at one endpoint,
``g_bank[8].u_bank.wdata[6]`` (from ``records[262]``, on the records' late
clock), which the hold repair leaves alone in all three; on the placement's
estimate the same path reads +0.039 ns, and the ECO repairs it on the
routed parasitics (run 031: hold +0.050 ns after its first round).

Trial B then went on, at 6 threads, through detailed routing and the three
ECO rounds of ``d3c9e7a`` (its own build folder, with run 031's partition):

=========================================  ==========  ==========
Figure                                     Run 032     Trial B
=========================================  ==========  ==========
detailed routing                           66 min, 8   44 min, 6
                                           threads,    threads,
                                           0 viol.     0 viol.
routed, before the ECO: setup / TNS /      -0.988 /    -0.800 /
hold (ns)                                  -25.9 /     -12.3 /
                                           -0.088      -0.186
after round 1 (extracted): setup / hold    +0.061 /    -0.004 /
                                           -0.219      -0.343
round 1: time                              63 min      152 min
after round 2: setup / hold                +0.061 /    +0.058 /
                                           -0.002      -0.255
round 3: hold buffers                      9           69
final: setup at slow, hold at slow / fast  +0.061,     +0.055,
(flow's extraction, ns)                    +0.148 /    +0.131 /
                                           +0.051      +0.048
top cells (antenna diodes)                 51,183      50,931
                                           (4,640)     (4,517)
``check-flat-timing``                      PASS        PASS
``check-bus-plan``                         PASS        FAIL, 13 of
                                                       15 segments
=========================================  ==========  ==========

The first round's reroute on trial B (480 nets) took the detailed router
1 h 47 min: from its 12th iteration it worked on 41 down to 1 violation in
guide-tile iterations that ran on one thread, and it ended clean at the
43rd; with the antenna rounds the round took 2 h 32 min. Each round's hold
repair lost ground in the reroute that followed it (-0.343, then -0.255 ns),
so the third round needed 69 hold buffers. The bus plan check fails on
trial B in two slack columns only, where the layout has more slack than the
plan's figures, which come from run 031's layout: the ADC samples through
the partitions (1.342 ns against 1.139 ns) and the timed reset to
``u_row3`` (1.163 ns against 1.063 ns), each over the check's 0.10 ns.

The top's sign-off on trial B's finals (its own folder, run 031's partition
sign-off beside it, without ``--record``)::

    figures: ... cell_area_um2=8.7208e+05 wire_length_um=5.1819e+06 power_mw=105.88 period_ns=7.142 setup_slack_ns=0.19844 hold_slack_ns=0.072929 timed_endpoints=28166
    SIGNOFF PASS spb_top: 31 passed; not applicable: frozen, rebuilt, faults

What it decided
---------------

* Both levels pass the sign-off command in one clean ``make signoff`` at
  one commit (``d3c9e7a``), again with ``--release``, and every own check
  passes in the same run: the closure's aim is met, and ``d3c9e7a`` is
  release 1.0.
* The third ECO round repairs what the second round's reroute leaves, as
  the trial on run 031's finals showed.
* The rule for starting detailed routing is met in a trial (B: no overflow,
  +0.010 ns at the end of global route, and its finals pass flat timing
  and the top's sign-off),
  which is the third attempt; it stays out of the release's flow until a
  clean run of its own, since its first ECO round took 2 h 32 min, most of
  it in the detailed router. The miss stays a row of ``signoff/pending``.
