Run 038: the layout of the fit port's repair
============================================

Run 038 is the layout of ``main`` with the fit port's repair: a request reads
the event that was the oldest unreleased one at its take edge, and the
conflict test uses the fit port's own copy of the write enables. It ran in a
fresh clone with an empty build folder on an unloaded machine, at
``THREADS=8``. The partition's stages were copied from run 037 (commit
``82a13a2``), whose content keys are those of every later commit, since the
partition's sources and flow did not change. The top started at 12:37 at
``d57362d``. Its first ECO round was stopped and started again at
``9a0c445``, whose ECO mends the two sign-off misses of run 037, and
``make signoff`` ran at ``93f9048`` from 15:01 and rebuilt no stage. The commits in between
change documents, the testbench's cases and the bus plan check, none of
which is an input of the top's stages.

The top
-------

======================================  ============  ============  ============
Figure                                  Run 035       Run 037       Run 038
======================================  ============  ============  ============
hold buffers at the tree                1,278         763           937
after the tree: setup / hold (ns)       +0.142 /      +0.095 / --   +0.133 /
                                        -0.003                      +0.020
GR: before repair (ns)                  -0.988        -1.783        -0.665
GR: after the first repair (ns)         -0.018        -0.712        -0.075
GR: after the antenna diodes (ns)       -0.199        -0.712        -0.134
GR end: setup / TNS (ns)                +0.035 / 0    -0.563 /      +0.006 / 0
                                                      -6.462
GR end: hold at fast (ns, estimate)     -0.216        -0.253        -0.129
GR overflow (gcells)                    0             1             1
detailed routing                        1 h 29 min    26 min        25 min
routed, before the ECO: setup / TNS     -0.367 /      -0.302 /      -0.295 /
(ns)                                    -2.590        -4.480        -1.249
after ECO round 1: setup / hold (ns)    +0.069 /      +0.050 /      +0.023 /
                                        +0.050        +0.047        +0.051
ECO rounds                              not ended     2             2
final: setup, hold slow / fast (ns)     --            +0.050,       +0.063,
                                                      +0.191 /      +0.173 /
                                                      +0.046        +0.051
top utilization (flow)                  --            52.57%        52.6%
======================================  ============  ============  ============

With the conflict test beside the request registers, global route ends at
+0.006 ns and TNS 0, within 2% of the period. Its last incremental route
leaves one gcell of overflow, at the west edge of bank 8 (x = 1,116 um,
y = 2,916 um), where 20 nets of the fit port's select logic pass between the
channel under bank 8 and the north band through a gcell with one free
track::

    violation type: Vertical congestion
        comment: capacity:1 usage:20 overflow:19
        bbox = (1116.0000, 2916.0000) - (1123.2000, 2923.2000) on Layer -

Detailed routing ended clean in 25 minutes. The first ECO round changed 114
cells and routed 218 nets again, with two delay cells more before
``scan_out[0]`` than run 037 had, and it moved ``u_pair.b_select[31]``, the
last register of chain 1's top segment, off its ``clock_reach_*`` buffer
onto the register tree. The second round took one driver near its
capacitance limit (295.6 fF against 300 fF) and two weak drivers on the
worst paths. Its port-register search found ``u_pair.b_select[31]`` again by
name, now on the register tree already, and moved it to the leaf it was on,
which reroutes that clock net for nothing.

Sign-off and checks
-------------------

``make signoff THREADS=8`` ran from 15:01 to 15:41 and failed one step,
``check-bus-plan``::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS spb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=26991 ... cell_area_um2=8.4477e+05 wire_length_um=5.183e+06 power_mw=109.33
      setup_slack_ns=0.23698 hold_slack_ns=0.06913
    make signoff: failed: check-bus-plan

The two items that failed run 037's top pass: shift-mode hold at
``scan_out[0]`` and the port registers' skew (worst 0.483 ns against 0.5 ns).

======================================  ============  ============
Own check                               Run 032       Run 038
                                        (release      (``main``)
                                        1.0)
======================================  ============  ============
flat timing, ``func`` slow setup (ns)   +0.061        +0.063
flat timing, hold at fast / slow (ns)   +0.051 /      +0.045 /
                                        +0.150        +0.112
assembled bench                         30 / 5        30 / 5 / 8
                                        cycles        cycles
scan shift, both levels                 pass          pass
four-state reset                        pass          pass
tie check, worst at the top (fF)        --            296.0
grid current, top (% of limit)          33.79         26.60
IR drop, both levels                    0.235%        0.183%
utilization, partition / top            53.14% /      54.01% /
                                        53.61%        52.62%
bus plan                                15 of 15      fail
======================================  ============  ============

``check-bus-plan`` at ``93f9048``, whose table came from run 037, failed on
the station's clock to output (0.996 ns against 0.8 ns), on the ADC pins'
segment slack against the column's old figure (1.414 ns against 1.516 ns),
and on five segments of the layout comparison. The table was then renewed
from this run (commit ``946b66f``): its slack column, the layers of the
points' spine segment and the scan chains (Metal5 carries 6% to 7% of their
wire), and the register responses' two repeaters in the spine. Run again on
run 038's finals with that table, the check still fails on the station's
budget and on three segments that break the flow's own repeater rules::

    missed: Outbound cycle: station clock to output at station outputs, 0.996 ns against 0.800 ns
    BUS PLAN FAIL layout: 3 of 15 segments disagree (ADC samples, station to u_row0 through the
      spine: stations; Register bus, master to u_row0, then row to row: stations; Scan chains,
      south pins to u_row3, then north through the rows: stations)
    BUS PLAN PASS shift

Every port of every partition copy meets the delays that ``spb_row`` is
signed off with, ``rst_n`` at ``u_row3`` included (3.419 ns against 3.9 ns,
a miss of 4.106 ns on trial T2's global route).

The hand-off set's port budgets refer to ``u_pair.table_valid[57]``, whose
clock arrives 3.375 ns after the block's ``clk`` pin at slow and 1.492 ns at
fast, read from the finals and the hand-off SPEF.

What it decided
---------------

* The fit port's repair goes through one layout of both levels with every
  check but the bus plan passing; the bus plan's misses and the one gcell of
  overflow at global route stay open in ``signoff/pending``.
* The top's flow from synthesis to GDS takes about 1 h 50 min on an
  unloaded machine at ``THREADS=8`` (58 minutes to the routed top, 48 for
  two ECO rounds), and ``make signoff``'s checks 40 minutes more.
* ``signoff run --release`` in the run's checkout after ``make signoff``
  passes on both levels (``SIGNOFF PASS spb_row: 29 passed``,
  ``SIGNOFF PASS spb_top: 31 passed``); release 1.1 is not named.
