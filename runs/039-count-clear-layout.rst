Run 039: the layout of the count clear timed from the release
==============================================================

The fit port's repair (``00c41c9``) delayed the clear of a buffer's column
counts by five edges, so that a count read of the released event still sees
them. The delay was counted from the strobe of the new event that takes the
buffer, so a count read of that new event in its first edges returned the
counts of the buffer's previous event. With ``LANES`` = 2 and one-bin events,
three count reads taken on the edges after the new event's strobe returned 3
in columns 4, 6, 8 and 10 instead of zeros. Commit ``01a136b`` starts the
delayed clear at the take of the done that frees the buffer instead, so the
counts are cleared at the sixth edge after the done's edge. A read of the
released event taken at that edge reaches the banks four edges later at
most, and an event that takes the buffer is the oldest unreleased one four
edges after that edge at the earliest.

The testbench's ``fit_contention`` run gained three new event trials, which
read the counts of the event that takes a freed buffer on each edge from its
first one as the oldest unreleased event, and read the released event's
counts at its done's edge behind a waiting read. On the RTL of ``a67eaf2`` the
run fails (``tests/cases/bench_new_event_stale_counts.patch``)::

    BENCH FAIL fit_contention: event 24: count of column 4 expected 0, seen 3
      (at 10727.284 ns, clk edge 1502, case traffic)

In copies of the tree that were not kept, the clear one edge earlier failed
the first release trial and the third new event trial, and the clear one edge
later failed the second new event trial, so both margins are checked. The 14 release trials pass as before.
Coverage stays at 100% of lines and branches, and every mutant is killed or
proved.

Run 039 ran in a fresh clone with an empty build folder on an unloaded
machine, at ``THREADS=8``. The partition's stages were copied from run 038,
whose content keys are those of every later commit, since the partition's
sources and flow did not change. The top ran at ``01a136b`` from 16:40 to
18:38, and ``make signoff`` ran at ``d7e46e1`` from 18:45 to 19:26 and rebuilt
no stage. The commits in between change the testbench, its model and cases,
and documents, none of which is an input of the top's stages.

The top
-------

======================================  ============  ============
Figure                                  Run 038       Run 039
======================================  ============  ============
top cells after synthesis               26,991        26,962
hold buffers at the tree                937           1,239
after the tree: setup / hold (ns)       +0.133 /      +0.026 /
                                        +0.020        +0.037
GR: before repair (ns)                  -0.665        -0.618
GR: after the first repair (ns)         -0.075        -0.223
GR: after the antenna diodes (ns)       -0.134        -0.333
GR end: setup / TNS (ns)                +0.006 / 0    -0.024 /
                                                      -0.033
GR end: hold at fast (ns, estimate)     -0.129        -0.188
GR overflow (gcells)                    1             1
detailed routing                        25 min        31 min
routed, before the ECO: setup / TNS     -0.295 /      -0.352 /
(ns)                                    -1.249        -1.380
after ECO round 1: setup / hold (ns)    +0.023 /      +0.012 /
                                        +0.051        +0.014
final: setup, hold slow / fast (ns)     +0.063,       +0.012,
                                        +0.173 /      +0.149 /
                                        +0.051        +0.014
top utilization (flow)                  52.6%         52.8%
======================================  ============  ============

Global route ends at -0.024 ns (TNS -0.033 ns), within 2% of the period, and
its last incremental route leaves the same gcell of overflow as run 038's,
at the west edge of bank 8, now with 8 nets::

    violation type: Vertical congestion
        srcs: net:_08844_ net:_08859_ net:_09003_ net:_09008_ net:_09860_ ...
        comment: capacity:1 usage:8 overflow:7
        bbox = (1116.0000, 2916.0000) - (1123.2000, 2923.2000) on Layer -

Detailed routing ended clean in 31 minutes. The first ECO round changed 92
cells and routed 185 nets again: three delay cells before ``scan_out[0]``,
two buffered and one split net over the slew or capacitance limit, 38
upsized and 8 buffered weak drivers on violating paths, 9 cells resized by
the timing repair and 31 hold buffers. The search for port registers on early
clock groups found none. The second round found no pin over a limit and no
driver near its capacitance limit, and repaired the antennas of five nets
with four diodes.

Sign-off and checks
-------------------

``make signoff THREADS=8`` failed one step, ``check-bus-plan``::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS spb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=26962 ... cell_area_um2=8.5071e+05 wire_length_um=5.1725e+06 power_mw=109.99
      setup_slack_ns=0.19503 hold_slack_ns=0.053147
    make signoff: failed: check-bus-plan

======================================  ============  ============
Own check                               Run 038       Run 039
======================================  ============  ============
flat timing, ``func`` slow setup (ns)   +0.063        +0.012
flat timing, hold at fast / slow (ns)   +0.045 /      +0.014 /
                                        +0.112        +0.076
assembled bench                         30 / 5 / 8    30 / 5 / 8
                                        cycles        cycles
scan shift, both levels                 pass          pass
four-state reset                        pass          pass
tie check, worst at the top (fF)        296.0         296.0
grid current, top (% of limit)          26.60         38.46
IR drop, top own / both levels          0.198% /      0.221% /
                                        0.183%        0.200%
utilization, partition / top            54.01% /      54.01% /
                                        52.62%        52.81%
bus plan                                fail          fail
======================================  ============  ============

The bus plan check, with the table from run 038, failed on four items of
``func`` and on three segments of the layout::

    missed: Outbound cycle: station clock to output at station outputs, 0.983 ns against 0.800 ns
    missed: u_row*/rst_n: u_row3/rst_n: 4.057 ns against 3.900 ns
    missed: Timed reset, reset synchronizer to u_row3: slack 1.381 ns, the plan's figure 2.037 ns
    missed: Register bus, master to u_row0, then row to row: slack 2.539 ns, the plan's figure 2.959 ns
    BUS PLAN FAIL layout: 3 of 15 segments disagree (ADC samples, station to u_row0 through the
      spine: stations; Timed reset, reset synchronizer to u_row3: layer, stations; Register
      responses, row to row, then u_row0 to the master: stations)

The new miss is the timed reset at ``u_row3``, 0.157 ns over the delay that
``spb_row`` is signed off with (3.419 ns in run 038). Its net from the top's
reset tree, ``net38922``, also feeds the reset pin of bank 8's write
register, so the repair after global placement leaves its driver
(``place38923``) in the bank channels at (1199.0, 2857.7) um instead of moving
it into the spine, and the net then runs 1,431 um to the buffer in front of
``u_row0/rst_n`` without a repeater. Flat timing of the reset's recovery
passes at every copy, so the miss is one of the partition's budget, not of
the assembled design. It stays open in ``signoff/pending``.

The bus plan's measured figures were then renewed from this run (commit
``78c5515``). Its timed reset names Metal5, TopMetal1 and its driver in the
bank channels, as routed, and the register responses name no repeater at the
top, since their longest top net is 668 um. Run again on run 039's finals
with that table, the check fails on the real misses alone::

    missed: Outbound cycle: station clock to output at station outputs, 0.983 ns against 0.800 ns
    missed: u_row*/rst_n: u_row3/rst_n: 4.057 ns against 3.900 ns
    BUS PLAN FAIL func: 2 items missed
    BUS PLAN PASS shift
    BUS PLAN FAIL layout: 2 of 15 segments disagree (ADC samples, station to u_row0 through the
      spine: stations; Timed reset, reset synchronizer to u_row3: stations)

The ADC samples' segment breaks the flow's repeater rules with 1,075.1 um
between repeaters (``net39842``, whose driver is placed so in global
placement), three 4x buffers on spine wires of 382 to 385 um from the repair
at the clock tree stage, and 19 repeaters at the bank channels' mouths. The
timed reset has no repeater in the spine and runs 1,431.1 um.

The hand-off set's port budgets refer to ``u_pair.point_data[6]``, whose
clock arrives 3.346 ns after the block's ``clk`` pin at slow and 1.481 ns at
fast (``sc_clk``: ``cfg_rdata[15]``, 0.520 and 0.215 ns), read from the
finals and the hand-off SPEF.

What it decided
---------------

* The count clear's repair goes through one layout of both levels, and both
  pass the sign-off command with every own check but the bus plan.
* The timed reset's net to the partitions must not share a net with the
  bank field's registers, so that its repeaters stay in the spine. This is
  for the top's flow to close, beside the station's budget and the three
  segments that break the flow's repeater rules.
* ``signoff run --release`` in the run's checkout after ``make signoff``
  passes on both levels (``SIGNOFF PASS spb_row: 29 passed``,
  ``SIGNOFF PASS spb_top: 31 passed``); release 1.1 is not named.
* The margins are thinner than run 038's (flat setup +0.012 ns, hold at fast
  +0.014 ns) from the same flow, with 302 more hold buffers at the tree.
