Run 030: both levels from a clean checkout with one ``make signoff``, the pair stage on a late clock and placement reweighted five times
========================================================================================================================================

``make signoff THREADS=8`` started in a fresh clone of commit ``ac2475a``
with an empty build folder at 20:47. The partition was built and signed off
there (SIGNOFF PASS). At 21:56, while the top's clock tree was being built
from stages identical to run 029's, the run was stopped and its checkout
moved to commit ``cbde4e1``, whose only changes are the top's global
placement and clock tree (below); ``make signoff THREADS=8`` went on in the
same build folder. The partition's stages, the top's synthesis, floorplan
and grid have the same inputs at both commits, so their content keys kept
them; the partition's sign-off ran again, and everything of the top from its
global placement on ran at ``cbde4e1``.

Cause read on run 029
---------------------

Run 029's worst paths at global route, and again on its routed top, ended in
the pairing unit's pair registers (``u_pair.pair_charge``, the z registers
``u_pair.g_record[c].z``) and in the record registers (``records[255]``).
Timed on the synthesized netlist without wires, the worst of them,
``u_pair.g_record[0].tangent`` into ``records[255]``, has +2.15 ns of slack;
at global route it had -0.630 ns, so 2.8 of its 7.1 ns went to wires and
repeaters. The tilt register sits at (858, 2,911) um and the tilt correction
of record 7 at about (540, 1,960) um, and the placement had spread the 16
records' multipliers between the pairing unit and the banks (x 330 to 1,070
um, y 2,000 to 2,800 um). On the routed and repaired top, the paths out of
those registers had 2.4 ns to spare (``records`` into the banks' write
registers and into the scan chain, the pair registers into the records).
Two changes follow, each tried on run 029's databases at 4 threads:

==========================================  =========  ==========  ==========
Trial on run 029's databases                run 029    five        late clock
                                                       reweights   group
==========================================  =========  ==========  ==========
global route, before repair (ns)            -0.715     -0.734      -0.598
end of global route: setup (ns)             -0.691     -0.063      -0.368
end of global route: hold (ns)              -0.055     -0.032      -0.144
global-route overflow (gcells)              0          59          0
==========================================  =========  ==========  ==========

* Global placement reweights the timer's worst nets at five points of its
  overflow (79, 64, 49, 29 and 20%) rather than the default two
  (``-timing_driven_net_reweight_overflow``, with a net weight of at most 5;
  the larger weight alone left the placement as it was, to the last figure).
  The placement is the same at 4 and 8 threads.
* The pair registers (charge, position and z of each column, 432
  flip-flops) and the 512 record registers form a clock group of their own,
  ``clock_records``, 0.4 ns later than the other registers, the lag of the
  banks' write registers that the records feed. On run 029's placement it
  took 1,933 hold buffers against 430 (3,700 um2 more), most of them where a
  scan chain steps into or out of the group.

Both went into ``cbde4e1``; their combination had not been tried before the
run.

The top up to the ECO
---------------------

=========================================  ==========  ==========
Figure                                     Run 029     Run 030
=========================================  ==========  ==========
global placement: worst slack at the last  -0.424      -1.069
  reweighting (virtual repair, ns)
after the tree: setup / hold (ns)          -0.125 /    +0.117 /
                                           -0.006      -0.023
hold buffers at the tree                   430         1,806
global route, before repair (ns)           -0.715      -1.260
global-route overflow (gcells)             0           62
end of global route: setup / TNS / hold    -0.691 /    -0.164 /
                                           -10.57 /    -0.210 /
                                           -0.055      -0.231
detailed routing                           32.7 min,   about 70 min,
                                           7 passes    11 passes,
                                                       0 violations
routed, before the ECO: setup / TNS / hold -1.186 /    -0.988 /
                                           -35.75 /    -25.91 /
                                           -0.034      -0.088
=========================================  ==========  ==========

The rule for starting detailed routing (no overflow, setup within 2% of the
period, 0.143 ns) was missed on both counts: 62 gcells of overflow at the
mouths of the bank channels (x 396 to 440 um, y 2,740 to 2,920 um, between
banks 1 and 0, and x 1,080 to 1,120 um at y 2,440 and 2,780 um), and -0.164
ns of setup. One ``make signoff`` does not stop there, and the run went on.
The detailed router spent its passes 3 to 10 at those mouths (449 violations
after pass 5, 202 after pass 8) and ended clean after about 70 minutes. The
worst path before repair at global route was the fit port's column select
(``u_fit_port.select_data[110]``, an ``sg13g2_a21oi_1`` on 0.161 pF), which
the repair's buffering took care of. The hold miss at the end of global
route was ``records[262]`` into ``g_bank[8].u_bank.wdata[6]``, a record
register placed beside its bank, whose write register's clock came 0.31 ns
later at fast; the first ECO round repaired it.

On the routed top before the ECO, the endpoints within 0.3 ns of failing,
by class (flow's extraction, slow):

=================================  ==============  ==============
Endpoints                          Run 029         Run 030
=================================  ==============  ==============
fit port column select             79, -1.186 ns   115, -0.988 ns
pair registers                     135, -0.575 ns  84, -0.312 ns
record registers                   52, -0.806 ns   21, -0.155 ns
=================================  ==============  ==============

Two ECO rounds
--------------

=========================================  ==========  ==========
Figure (flow's extraction, slow x1.12)     Run 029     Run 030
=========================================  ==========  ==========
round 1: weak drivers upsized / buffered   188 / 109   203 / 117
round 1: clock pins given a buffer         (none)      1
round 1: cells changed / nets rerouted     427 / 829   385 / 718
round 1: nets with pin-box guides          782         679
after round 1: setup / TNS / hold          -0.383 /    +0.061 /
                                           -1.734 /    0 /
                                           -0.025      -0.219
round 2: cells changed / nets rerouted     39 / 82     22 / 44
final: setup / TNS (ns)                    -0.524 /    +0.061 /
                                           -1.973      0
final: hold at slow / fast (ns)            +0.157 /    +0.149 /
                                           +0.052      +0.037
top cells (antenna diodes)                             51,175 (4,641)
top cell area (um2)                                    875,199
top utilization (flow's report)            53.5%       53.6%
=========================================  ==========  ==========

The first round met setup on its own reroute; the second only repaired hold
(22 hold buffers). The clock pin that the first round buffered is
``g_bank[10].u_bank.wdata[0]/CLK`` (``buffer_branch_sinks``, commit
``1dbbb7c``, in a run for the first time). The lock-up latch hangs on a
branch net again (``clknet_6_35_0_clock_registers``, 7 pins), below the
0.21 ns at slow at which the rule buffers a pin, and sign-off's clock check
passes (below).

Sign-off of the top
-------------------

``make signoff-top SIGNOFF_RECORD=--record`` (inside ``make signoff``; DRC
1,569 s)::

    FAIL  electrical   17 of 19 items passed, 134 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place36627/X 300.3 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst place36627/X 300.3 fF (at most 300)
            note: antenna diodes count as capacitance, and not as fanout
    PASS  slack        36 of 36 items passed, 136 s
    PASS  clocks       16 of 16 items passed, 351 s
    PASS  drc          3 of 3 items passed, 1569 s
    figures: ... cell_area_um2=8.752e+05 wire_length_um=5.2702e+06 power_mw=106.08 period_ns=7.142 setup_slack_ns=0.204 hold_slack_ns=0.072177 timed_endpoints=28166
    SIGNOFF FAIL spb_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Every other item passes, LVS, antennas, routing, ``rtl``, ``equiv``,
gate-level simulation, mutants, crossings, IR and power among them. The one
miss is ``place36627/X``, a ``sg13g2_buf_1`` with two loads (net
``net36626``) that global placement's repair put in: 300.3 fF against the
300 fF of its Liberty limit. Read on the final database with the flow's own
extraction, the net has 300.56 fF at slow and 237.2 fF at fast, yet neither
ECO round listed it: each takes its drivers from the timer's list of slew and
capacitance violators, and the second round reported no pin over. The ECO's
electrical check has no margin against sign-off's capacitance; a size up of
that one buffer is what the miss asks for. As in run 029, the figures were
recorded in the run's clone and not taken into ``runs/signoff.csv``.

Own checks
----------

``make signoff`` ended ``make signoff: failed: signoff-top check-bus-plan``
at 02:04, 4 h 8 min after it went on at ``cbde4e1``.

=============================  =======  =========================================================
Check                          Result   Figure
=============================  =======  =========================================================
flat timing                    PASS     func slow setup +0.061 ns, hold +0.156 ns; func fast hold
                                        +0.037 ns; shift slow and fast pass
assembled bench                PASS     30 and 5 cycles, 3.0 clusters
scan shift, row and top        PASS     4 chains
four-state                     PASS
bus plan                       FAIL     8 of 15 segments: seven differ from the slack column
                                        (run 027's) by more than 0.1 ns, every slack
                                        positive; the ADC samples' spine segment holds one
                                        hold cell that the plan doesn't name
grid current                   PASS     row 11.36%, top 33.79% of the DC limit
IR budget                      PASS     top own 0.348%, both levels 0.235%, row 0.057%
plan-final, row                PASS     53.14%
plan-final, top                PASS     53.60% (52% within 2 points), channels 26.46 um,
                                        outline 1:2.3000, pins in the specification's order
hand-off                       PASS     every view written
=============================  =======  =========================================================

What it decided
---------------

* The late clock group for the pair stage and the records, and placement
  reweighted at five overflows, stay: the top's sign-off setup went from
  -0.265 ns (run 029) to +0.204 ns, and flat timing on the flow's own
  parasitics passes for the first time (+0.061 ns, after -0.093 to -0.662 ns
  in runs 027 to 029). The first ECO round met setup on its own reroute.
* The placement broke the rule for detailed routing: 62 gcells of overflow
  at the bank channels' mouths and -0.164 ns of setup at global route, and
  detailed routing took about 70 minutes against 33 in run 029. The
  channels' mouths are the next thing to fix before routing.
* The top is still not signed off by a clean run, now on one pin's
  capacitance (300.3 fF against 300 fF), which the ECO's electrical check did
  not list. That check needs a margin against sign-off's capacitance; this is
  not yet in the flow or in a run.
* The bus plan's slack column stays run 027's; its renewal from a closing
  run and the hold cell on the ADC samples' spine segment are open.
