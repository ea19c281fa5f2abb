Run 029: both levels from a clean checkout with one ``make signoff``, ECO reroute on pin-box guides
====================================================================================================

``make signoff THREADS=8`` started in a fresh clone of commit ``be1fc5a`` with
an empty build folder at 15:19. It is the first run from the floorplan whose
order no longer follows the timer's lists (commit ``4695ef9``). When the
top's first ECO round began (17:09), the run was stopped and its checkout
moved to commit ``abd2615``, whose only change against ``be1fc5a`` is the
ECO stage (``flow/top_eco.tcl``, "Pin-box guides" below); ``make signoff
THREADS=8`` then went on in the same build folder from 17:25 to 19:30. The
stages before the ECO have the same inputs at both commits, so their content
keys kept them; everything from the ECO on (both rounds, the top's sign-off,
hand-off and every own check) ran at ``abd2615``, and the partition's
sign-off ran again there.

The verdicts: ``SIGNOFF PASS spb_row``; ``SIGNOFF FAIL spb_top`` on setup
(-0.265 ns, 3 endpoints) and on one clock pin's transition at typical. This
is the third clean rebuild of the top to miss its setup (runs 026, 028 and
029), each with a different ECO; the miss stays in ``signoff/pending``.

The partition
-------------

As in runs 017 to 028::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    setup_slack_ns=0.16972 hold_slack_ns=0.025715 cell_area_um2=2.9607e+05 power_mw=13.997

The top up to detailed routing
------------------------------

=========================================  ==========  ==========
Figure                                     Run 028     Run 029
=========================================  ==========  ==========
after the tree: setup / TNS / hold (ns)    -0.005 /    -0.125 /
                                           -0.008 /    -0.222 /
                                           -0.012      -0.006
global route, before repair (ns)           -0.680      -0.715
end of global route: setup / hold (ns)     -0.122 /    -0.691 /
                                           -0.021      -0.055
  TNS at the end of global route (ns)                  -10.570
antenna diodes at global route             620         652
global-route overflow                      0           0
detailed routing                           43.9 min    32.7 min,
                                                       0 violations
nets over the antenna rule after routing   180         163
routed, before the ECO: setup / TNS        -0.726 /    -1.186 /
                                           -6.928      -35.752
=========================================  ==========  ==========

The rule for starting detailed routing (setup within 2% of the period, 0.143
ns, at the end of global route) was missed by 0.548 ns; one ``make
signoff`` does not stop there, and the run went on to judge the new ECO.
Its worst paths before the ECO end in the fit port's column select
(``u_fit_port.select_data``, -1.19 ns) and in the record registers
(``records[255]``). The floorplan of ``4695ef9`` puts the bank channels'
registers in an order of their own; the floorplan of run 028, from the
timer's order, came out 0.57 ns better at global route. Neither order was
chosen for timing.

Pin-box guides
--------------

Runs 025 to 028 showed each ECO round's reroute undoing what its repair
estimated. Run 028's first round, read again on its databases: the
rerouted nets that existed before the round had 115 mm of wire before it and
122 mm after, and single nets grew by up to five times their span
(``net25866``, a 220 um net, from 219 um to 1,133 um of wire; ``net26282``
from 327 fF to 663 fF). The incremental global route caused it: it sees only
the tracks that the routed wires leave free, and its guides for
``net26282`` wandered 800 um across the spine. The detailed router sees the
real tracks.

Commit ``9e3b2d8`` gives each rerouted net, beside its global route, a guide
over its pins' bounding box on every signal layer. On run 028's routed top
(trial at 6 threads, same repair):

=========================================  ==============  ==============
First round on run 028's ``route.odb``     global routes   with pin-box
                                           alone (run 028) guides
=========================================  ==============  ==============
estimate before the reroute (ns)           +0.056          +0.056
wire of the nets that existed before (mm)  122             76 (115 before)
wire of the round's new nets (mm)          52              24
after the round: setup / TNS (ns)          -0.769 / -8.310 -0.371 / -0.371
after the round: hold (ns)                 +0.032          -0.053
=========================================  ==============  ==============

In that trial's second round the detailed router stopped in its guide-tile
iterations (``vector::_M_fill_insert``), also with the first round's guides
taken out; with the guide left off nets whose box is over 100 um both ways
(2 of 66) it ended clean, and the two rounds ended at setup +0.001 ns, TNS
0, hold +0.147 ns at slow and +0.049 ns at fast on the flow's extraction
(run 028's own two rounds: -0.662 ns). Commit ``abd2615`` adds that limit,
takes the guides out after routing, and routes again on the global routes
alone should the router still stop (it did not in this run). The trial's
first round had no limit, so the trial is not the flow of ``abd2615``.

Two ECO rounds
--------------

=========================================  ==========  ==========
Figure (flow's extraction, slow x1.12)     Run 028     Run 029
=========================================  ==========  ==========
routed, before the ECO: setup / hold       -0.726 /    -1.186 /
                                           -0.075      -0.034
pins over slew or capacitance              89          57
round 1: weak drivers upsized / buffered   145 / 53    188 / 109
round 1: estimate before its reroute       +0.056      +0.044
round 1: cells changed / nets rerouted     321 / 602   427 / 829
round 1: nets with pin-box guides          none        782 (49 wide)
after round 1: setup / TNS / hold          -0.769 /    -0.383 /
                                           -8.310 /    -1.734 /
                                           +0.032      -0.025
round 2: weak drivers upsized / buffered   48 / 12     13 / 3
round 2: estimate before its reroute       +0.003      +0.051
round 2: cells changed / nets rerouted     142 / 292   39 / 82
final: setup / TNS (ns)                    -0.662 /    -0.524 /
                                           -1.299      -1.973
final: hold at slow / fast (ns)            / +0.050    +0.157 /
                                                       +0.052
top utilization (flow's report)            54.0%       53.5%
=========================================  ==========  ==========

The first round now keeps most of its estimate: from -1.186 ns (TNS -35.8
ns) to -0.383 ns (TNS -1.7 ns). The second round did not: its worst
endpoint, ``records[255]``, went from -0.38 ns to -0.524 ns against an
estimate of +0.051 ns. That path is 35 cells deep, from
``u_pair.g_record[0].tangent[4]`` through a chain of ``sg13g2_xnor2_1``
(0.4 to 0.5 ns each at 0.3 to 0.4 ns of transition, on 10 to 30 fF) into the
record registers; the kit has no larger XNOR or XOR, and only six endpoints
(``records[250]`` to ``[255]``) miss.

A third round on run 029's finals (a trial outside the flow, 6 threads:
88 nets rerouted) ended at -0.305 ns, TNS -0.905 ns, on the same path.

Sign-off of the top
-------------------

``make signoff-top SIGNOFF_RECORD=--record`` (20 min, DRC 1,680 s)::

    FAIL  slack        35 of 36 items passed, 162 s
            fail setup/func/slow_1p08V_125C: -0.26535 ns (at least 0), u_pair.g_record[0].tangent[4]$_DFF_P_/Q to records[255]$_DFF_P_/D; 3 of 13574 endpoints miss, by 0.6863 ns in all
    FAIL  clocks       14 of 16 items passed, 424 s
            fail slew/func/typ_1p20V_25C: 199.12 ps (at most 150), scan_lockup_0/GATE_N; 1 of 5955 pins over
            fail slew/shift/typ_1p20V_25C: 199.12 ps (at most 150), scan_lockup_0/GATE_N; 1 of 5955 pins over
    figures: ... cell_area_um2=8.7261e+05 wire_length_um=5.0535e+06 power_mw=104.37 period_ns=7.142 setup_slack_ns=-0.26535 hold_slack_ns=0.065542 timed_endpoints=28164
    SIGNOFF FAIL spb_top (not signed off): 28 passed; failed: slack, clocks; not applicable: frozen, rebuilt, faults, record

Everything else passes: electrical, DRC, LVS, antennas, routing, ``rtl``,
``equiv``, gate-level simulation, mutants, IR, power. The clock miss is new:
the lock-up latch of the first scan chain hangs on a branch net of the
registers' tree (``clknet_7_69_0_clock_registers``, 263 fF behind a
``sg13g2_buf_8``, with three leaf buffers), placed so by the tree of this
floorplan; the ECO leaves clock nets alone. Its figures were recorded in the
run's clone and not taken into ``runs/signoff.csv``, whose top rows stay
run 027's.

Own checks
----------

``make signoff`` ended ``make signoff: failed: signoff-top check-flat-timing
check-bus-plan`` after 1 h 59 min of its second part.

=============================  =======  =========================================================
Check                          Result   Figure
=============================  =======  =========================================================
flat timing                    FAIL     func slow -0.524 ns; func fast, shift slow and fast pass
assembled bench                PASS     30 and 5 cycles, 3.0 clusters
scan shift, row and top        PASS     4 chains
four-state                     PASS
bus plan                       FAIL     5 of 15 segments: every slack is positive, but the
                                        column is run 027's and five differ by more than
                                        0.1 ns (fit pins to the banks and back: 0.071 ns
                                        against 0.351 ns)
grid current                   PASS     row 11.36%, top 51.20% of the DC limit
IR budget                      PASS     top own 0.223%, both levels 0.186%, row 0.057%
plan-final, row                PASS     53.14%
plan-final, top                PASS     53.52% (52% within 2 points), channels 26.46 um,
                                        outline 1:2.3000, 927 pins in the specification's order
hand-off                       PASS     every view written
=============================  =======  =========================================================

What it decided
---------------

* The pin-box guides stay in the flow: the first round kept its estimate to
  within 0.43 ns where run 028's lost 0.83 ns, and the top's sign-off setup
  miss fell from 0.509 ns to 0.265 ns on a worse placement.
* The top is not signed off by a clean run. This is the third clean rebuild
  (runs 026, 028, 029), each with a different ECO, to miss sign-off setup; the
  miss stays in ``signoff/pending`` with its best figure (run 029, -0.265 ns)
  and cause.
* The clock tree of this floorplan leaves the first chain's lock-up latch on
  a branch net at 199 ps of transition at typical: a new pending row. A
  ``sg13g2_buf_4`` beside the latch, tried on run 029's finals (the whole
  design rerouted incrementally and extracted again), took its clock pin
  from 277 to 41 ps at slow, with +1.62 ns of setup and +0.32 ns of hold on
  its paths in func and the worst setup (-0.52 ns) and hold (+0.05 ns)
  unchanged; the first ECO round does this since commit ``1dbbb7c`` for any
  clock pin on a branch net over 0.21 ns at slow (two pins on run 029's
  routed top), not yet in a run.
* The bus plan's slack column stays run 027's, the database that signs off.
