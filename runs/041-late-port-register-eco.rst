Run 041: the ECO moves a late port register to the registers' tree
===================================================================

Run 040's top failed one item of the sign-off's clock check. Sign-off holds
every register on a port path to 0.5 ns of the mean clock arrival, and
``g_bank[15].u_bank.write``, the last flip-flop of scan chain 2 before
``scan_out[2]``, hangs on the bank writers' tree, whose leaves run about
0.5 ns late. It came 0.524 ns after the mean in run 040 and 0.494 ns in run
039. The ECO already moved the pairing unit's early port registers to the
nearest leaf of the registers' tree with room. Commit ``218d545`` does the
same for every port register whose clock comes more than 0.4 ns after the
mean at slow and that hangs on another tree, and starts an ECO round for it
when nothing else would. On run 040's routed and final databases the rule
finds that one register and no other.

Run 041 took run 040's routed top (``route.odb`` and its parasitics, copied
with the partition into a fresh clone of ``218d545``) and ran the ECO stage
and the finals again at ``THREADS=8``, from 23:02 to 00:10. ``make signoff``
ran at ``218d545`` from 00:11 and rebuilt no stage.

The ECO
-------

The first round moved the register::

    g_bank\[15\].u_bank.write$_DFF_PN0_ is a port register 0.527 ns after the mean clock arrival
    g_bank\[15\].u_bank.write$_DFF_PN0_ moves from clknet_leaf_119_clock_bank_writes to
      clknet_leaf_264_clock_registers (19.9 um away)

Beside it the round did what run 040's first round did: three delay cells
before ``scan_out[0]``, a buffer of its own for one bank register's clock
pin, 3 buffered drivers over the slew or capacitance limit, 48 upsized and
15 buffered weak drivers, 9 cells resized by the timing repair and 15 hold
buffers, 108 cells and 226 nets in all. The second round upsized 6 and
buffered one driver and added 4 hold buffers (11 cells, 23 nets).

======================================  ============  ============
Figure                                  Run 040       Run 041
======================================  ============  ============
routed, before the ECO: setup / TNS     -0.181 /      -0.181 /
(ns)                                    -1.650        -1.650
after ECO round 1: setup / hold (ns)    +0.006 /      -0.002 /
                                        -0.038        -0.036
final: setup, hold slow / fast (ns)     +0.079,       +0.062,
                                        +0.163 /      +0.163 /
                                        +0.051        +0.049
port skew (ns, sign-off)                0.524         0.428
top cells (antenna diodes)              48,194        48,199
                                        (4,891)       (4,896)
======================================  ============  ============

Sign-off and checks
-------------------

``make signoff THREADS=8`` failed one step, ``check-bus-plan``::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS spb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=26962 ... cell_area_um2=8.5115e+05 wire_length_um=5.1539e+06 power_mw=110.01
      setup_slack_ns=0.12247 hold_slack_ns=0.072071
    make signoff: failed: check-bus-plan

The worst port register is now the ADC station's, 0.428 ns before the mean
(the clock check's figure ``port_skew_ns``). ``signoff run --release`` in the
run's checkout after ``make signoff`` passed on both levels
(``SIGNOFF PASS spb_row: 29 passed``, ``SIGNOFF PASS spb_top: 31 passed``).

======================================  ============  ============
Own check                               Run 039       Run 041
======================================  ============  ============
flat timing, ``func`` slow setup (ns)   +0.012        +0.062
flat timing, hold at fast / slow (ns)   +0.014 /      +0.049 /
                                        +0.076        +0.120
assembled bench                         30 / 5 / 8    30 / 5 / 8
                                        cycles        cycles
scan shift, both levels                 pass          pass
four-state reset                        pass          pass
tie check, worst at the top (fF)        296.0         296.0
grid current, top (% of limit)          38.46         39.54
IR drop, top own / both levels          0.221% /      0.226% /
                                        0.200%        0.187%
utilization, partition / top            54.01% /      54.01% /
                                        52.81%        52.83%
``rst_n`` at ``u_row3`` (ns, 3.9 due)   4.057         3.846
bus plan                                fail          fail
======================================  ============  ============

The bus plan check in ``make signoff`` read the plan's table of run 039 and
failed on the station's clock to output, on the ADC pins' segment slack and
on the stations of the ADC spine and the timed reset. With the table renewed
from this run it fails on the real misses alone::

    missed: Outbound cycle: station clock to output at station outputs, 0.979 ns against 0.800 ns
    BUS PLAN FAIL func: 1 items missed
    BUS PLAN PASS shift
    BUS PLAN FAIL layout: 1 of 15 segments disagree (ADC samples, station to u_row0 through the
      spine: stations)

Every port of every copy meets its delay, the timed reset with 0.054 ns to
spare at ``u_row3``. The ADC spine still breaks three of the flow's repeater
rules: one wire reaches 804.6 um from its driver (``net47655``, driven by a
repeater from the repair at global route, after legalization), three 4x
buffers from the repair at the clock tree stage drive wires of 382 to
385 um, and 19 repeaters stand up to 13.7 um inside the bank channels'
mouths, where detailed placement's legalization puts them back after the
repair moves them to the spine's edge.

The hand-off set's port budgets refer to ``reg_wdata[7]``, whose clock
arrives 3.331 ns after the block's ``clk`` pin at slow and 1.465 ns at fast
(``sc_clk``: ``cfg_rdata[15]``, 0.519 and 0.215 ns), read from the finals and
the hand-off SPEF.

What it decided
---------------

* Run 041 is the layout of ``main``. Both levels pass the sign-off command
  with every own check but the bus plan, and the timed reset meets its
  budget at every copy.
* The margins are back at release 1.0's (flat setup +0.062 ns, hold at fast
  +0.049 ns); the tree's 1,239 hold buffers stay.
* The station's clock to output, the ADC spine's three repeater-rule misses,
  the route-start rule and the station registers' 0.43 ns before the mean
  stay open.
