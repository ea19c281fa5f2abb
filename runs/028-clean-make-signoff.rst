Run 028: both levels from a clean checkout with one ``make signoff``, two ECO rounds
===================================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit ``5acec57`` with an
empty build folder, from 10:15 to 13:50 (3 h 35 min wall clock, beside the
experiments below). Against run 027 it changed one thing: the top's sign-off
configuration holds ``u_row0``'s four scan return pins at the RTL's 0 in the
functional comparison (the RTL ties the partition's ``scan_out`` low, so
these pins are 0 there in every mode; in the netlist they carry the top's
scan segment, which reaches only the partitions' ``scan_ret`` feedthroughs
and the ``scan_out`` ports). The flow's files were those of run 027.

The verdicts: ``SIGNOFF PASS spb_row``; ``SIGNOFF FAIL spb_top`` on one setup
endpoint (run 027's database, signed off again with the same configuration,
passes: see below); flat timing, the bus plan's slack column and the top's utilization
fail among the own checks. The run does not repeat run 027, because its
floorplan placed 120 bank address registers elsewhere (see "Floorplan
order" below).

The partition
-------------

As in runs 017, 023, 025 and 026::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    setup_slack_ns=0.16972 hold_slack_ns=0.025715 cell_area_um2=2.9607e+05 power_mw=13.997

The recorded figures equal the row in ``runs/signoff.csv``. ``signoff run
signoff/spb_row.toml --release -j 2`` on the same build and commit ended
``SIGNOFF PASS spb_row: 29 passed; not applicable: frozen, macros, rebuilt,
levels, faults`` (11 min 27 s).

The top up to detailed routing
------------------------------

=========================================  ==========  ==========
Figure                                     Run 026     Run 028
=========================================  ==========  ==========
after the tree: setup / TNS / hold (ns)    -0.009 /    -0.005 /
                                           -0.010 /    -0.008 /
                                           -0.012      -0.012
global route, before repair (ns)           -0.752      -0.680
global route, after repair (ns)            -0.310      -0.127
  hold after repair (ns)                   -0.029      -0.097
antenna diodes at global route             690         620
end of global route: setup / hold (ns)     -1.204 /    -0.122 /
                                           -0.248      -0.021
global-route overflow                      0           0
detailed routing                           41.5 min    43.9 min,
                                                       0 violations
nets over the antenna rule after routing   156         180
=========================================  ==========  ==========

For the first time the end of global route was within 2% of the period
(0.143 ns) with no overflow, the rule for starting detailed routing.

Two ECO rounds
--------------

=========================================  ==========  ==========
Figure (flow's extraction, slow x1.12)     Run 027     Run 028
=========================================  ==========  ==========
routed, before the ECO: setup / hold       -1.665 /    -0.726 /
                                           -0.098      -0.075
pins over slew or capacitance              87          89
round 1: weak drivers upsized / buffered   182 / 88    145 / 53
round 1: estimate before its reroute       -0.162      +0.056
round 1: cells changed / nets rerouted     471 / 926   321 / 602
after round 1: setup / TNS / hold          -0.609 /    -0.769 /
                                           -5.976 /    -8.310 /
                                           +0.024      +0.032
round 2: weak drivers upsized / buffered   31 / 5      48 / 12
round 2: estimate before its reroute       +0.050      +0.003
round 2: cells changed / nets rerouted     72 / 149    142 / 292
final: setup / TNS (ns)                    -0.093 /    -0.662 /
                                           -0.640      -1.299
final: hold at fast (ns)                   +0.033      +0.050
=========================================  ==========  ==========

Each round's reroute undoes what its estimate promised: the resizer times
the nets it changes on their old extracted wires, and the incremental route
of the changed nets through the pairing unit's area lengthens some of them.

Sign-off of the top
-------------------

``make signoff-top SIGNOFF_RECORD=--record``::

    FAIL  slack        35 of 36 items passed, 104 s
            fail setup/func/slow_1p08V_125C: -0.50874 ns (at least 0), u_pair.b_select[13]$_DFF_PN0_/Q to u_pair.g_record[5].z[1]$_SDFF_PP0_/D; 1 of 13574 endpoints miss, by 0.5087 ns in all
            note: compared only with scan_en = 0, sg13g2_sdfrbpq*/SCE = 0, u_row0/scan_ret_in* = 0
    figures: ... cell_area_um2=8.8884e+05 wire_length_um=5.1977e+06 power_mw=104.31 period_ns=7.142 setup_slack_ns=-0.50874 hold_slack_ns=0.065783 timed_endpoints=28164
    SIGNOFF FAIL spb_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

``rtl`` and ``equiv`` pass with the scan return pins held, so the two
``tool:`` rows of runs 025 and 027 are gone. Everything but one endpoint
passes: on the failing path ``_38308_`` (``sg13g2_xor2_1``) drives 141 fF
with 1.83 ns of transition and 1.446 ns of delay, and ``u_pair.b_select[13]``
drives 141 fF. The figures that the run wrote to ``runs/signoff.csv`` in its
clone were not taken over: the committed row stays run 027's.

Sign-off of run 027's database
------------------------------

``signoff run signoff/spb_top.toml -j 8`` on run 027's finals (built at
``2ad813f``), from the checkout at commit ``4695ef9``, whose sign-off
configuration is that of ``5acec57``, without ``--record`` (23 min)::

    PASS  equiv        6 of 6 items passed, 76 s
    PASS  rtl          6 of 6 items passed, 114 s
    PASS  slack        36 of 36 items passed, 117 s
    PASS  lvs          11 of 11 items passed, 455 s
    PASS  drc          3 of 3 items passed, 1384 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=8.7586e+05 wire_length_um=5.1612e+06 power_mw=104.43 period_ns=7.142 setup_slack_ns=0.10891 hold_slack_ns=0.070527 timed_endpoints=28165
    SIGNOFF PASS spb_top: 31 passed; not applicable: frozen, rebuilt, faults

The same run with ``--release`` (11 min, at commit ``e941316``, same
configuration) ended ``SIGNOFF PASS spb_top: 31 passed; not applicable: frozen,
rebuilt, faults``.

This is the first SIGNOFF PASS of the top. It is not a closing run: the
database comes from run 027, whose stages ran as separate targets on run
026's routed top, and run 028 shows that a clean rebuild of ``5acec57`` can
come out differently. ``levels`` read the partition's report of run 027's
build folder.

Own checks
----------

=============================  =======  =========================================================
Check                          Result   Figure
=============================  =======  =========================================================
flat timing                    FAIL     func slow -0.662 ns; func fast, shift slow and fast pass
assembled bench                PASS     30 and 5 cycles, 3.0 clusters
scan shift, row and top        PASS     4 chains of 3,074
four-state                     PASS
bus plan                       FAIL     9 of 15 segments: the slack column is run 027's, and
                                        run 028's slacks differ by more than 0.1 ns
grid current                   PASS     row 11.36%, top 57.62% of the DC limit
IR budget                      PASS     top own 0.169%, both levels 0.212%, row 0.057%
plan-final, row                PASS     53.14%
plan-final, top                FAIL     54.04%, more than 2 points from 52%
hand-off                       PASS     every view written
=============================  =======  =========================================================

Floorplan order
---------------

Run 028's floorplan differs from run 026's though the netlist, the
partition's views and the flow's files were the same: 120 bank address
registers (``u_bank_writer.write_address``) sit elsewhere in the bank
channels, and everything after it differs. The floorplan of commit
``5acec57`` run twice more, from another checkout, gave run 026's floorplan
both times.
The channel placement took its cells in the order of the timer's fanin and
fanout lists, which can change between runs, and its targets and its ties
followed that order: with the lists reversed, the floorplan of ``5acec57``
moves (80 DEF lines differ). Commit ``4695ef9`` takes bank cells in order of
name and breaks ties of target x by name; with the lists reversed, its
floorplan is identical to its own. Global placement from one floorplan, run
twice at ``THREADS=4``, was identical. No top has been routed from
``4695ef9``'s floorplan yet.

Attempts on the flat-timing miss (on run 027's routed database)
---------------------------------------------------------------

Each started from run 027's ``eco1.odb`` with its extracted wires, and
differs from run 027's second round in one setting:

=========================================  ==============  ===============
Attempt                                    Cells / nets    Final setup /
                                           rerouted        TNS (ns)
=========================================  ==============  ===============
run 027 second round, margin 0.05 ns       72 / 149        -0.093 / -0.640
margin 0.2 ns (8 threads)                  238 / 499       -0.235 / -1.317
margin 0.3 ns (6 threads)                  393 / 836       -0.099 / -0.558
a third round (6 threads)                  20 / 41         -0.178 / -0.837
=========================================  ==============  ===============

All estimated +0.05 ns or better before their reroute. A wider margin changes
more cells and reroutes more nets; the third round changed 20 cells and its
reroute took the net behind ``_26168_`` from 0.08 pF (estimate) to 0.212 pF.
In run 027's second round, the net behind ``place25610`` went from 0.057 pF to
0.114 pF and the net of ``_24809_`` from 0.023 pF to 0.035 pF. None of these
settings went into the flow. The cause to fix is the reroute of the changed
nets: an ECO that keeps each changed net within its old route, or times the
changed nets on their new routes before accepting them.
