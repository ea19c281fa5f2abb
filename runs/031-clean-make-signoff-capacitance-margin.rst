Run 031: both levels from a clean checkout with one ``make signoff`` at one commit, with a capacitance margin in the ECO's last round
====================================================================================================================================

``make signoff THREADS=8`` started in a fresh clone of commit ``ba66d3d``
with an empty build folder at 02:42 and ran to its end without a stop.
Against run 030's last commit (``cbde4e1``) the commit changes two things:

* The top's ECO (``flow/top_eco.tcl``): its last round also takes every
  driver whose net is loaded at slow to within 3% of the driving pin's
  ``max_capacitance`` in the kit's slow Liberty (tie cells left out, since
  their nets are constant). Cause, read on run 030's finals: the timer's
  verbose report marks ``place36627/X`` VIOLATED at 300.6 fF against 300 fF
  (slack shown as -0.00), while its violator list and violation count, which
  the ECO read, leave that pin out, and sign-off failed it at 300.3 fF. On
  run 030's ``eco1.odb`` the margin takes three drivers (``place36627``,
  ``place36631`` and ``place36632``, all ``sg13g2_buf_1`` at 295 to 301 fF),
  which the round sizes up to ``sg13g2_buf_16``.
* The bus plan's slack column renewed from run 030's measured figures, and
  the hold cell on the ADC samples' segment from the station to ``u_row0``
  named in the plan. With that table ``make check-bus-plan`` passed on run
  030's routed top before this run.

A trial before the run, at 8 threads: the second ECO round of ``ba66d3d`` on
run 030's ``eco1.odb`` gave the same 22 hold buffers as run 030 and the three
size-ups above, and the top's sign-off on its finals (in a folder without
the partition's sign-off, so ``levels`` and ``lvs`` could not judge the
partition there) passed electrical (19 of 19), slack (setup +0.206 ns, hold
+0.044 ns) and clocks.

The partition and the top up to the ECO
---------------------------------------

Every stage up to the top's first ECO round repeated run 030 to the last
figure (the same logs, the same netlist of the partition), as the content
keys and the pinned thread count lead one to expect: ``spb_row`` SIGNOFF PASS
(29 checks, setup +0.170 ns, hold +0.026 ns) at 03:13; the top's global route
-1.260 ns before repair, 62 gcells of overflow at the bank channels' mouths,
-0.164 ns / TNS -0.210 ns / hold -0.231 ns at its end; detailed routing from
03:58 to 05:04 (11 passes, 0 violations); -0.988 ns / TNS -25.9 ns / hold
-0.088 ns routed before the ECO; the first round +0.061 ns / 0 / -0.219 ns.

The rule for starting detailed routing (no overflow, setup within 0.143 ns)
was missed as in run 030; ``make signoff`` does not stop there.

Second ECO round
----------------

::

    ECO: 0 pins over the slew or capacitance limit, a round follows
    place36632/X (sg13g2_buf_1) drives 297.7 fF against its limit of 300 fF
    place36631/X (sg13g2_buf_1) drives 295.4 fF against its limit of 300 fF
    place36627/X (sg13g2_buf_1) drives 300.7 fF against its limit of 300 fF
    3 drivers (and 0 of clock nets) within 3% of their capacitance limit at slow
    drivers of nets over the slew or capacitance limit: 3 upsized, 0 buffered
    [INFO RSZ-0032] Inserted 22 hold buffers.

=========================================  ==========  ==========
Figure (flow's extraction)                 Run 030     Run 031
=========================================  ==========  ==========
round 2: drivers sized up (margin)         0           3
round 2: hold buffers                      22          22
final: setup / TNS at slow (ns)            +0.061 / 0  +0.061 / 0
final: hold at slow / fast (ns)            +0.149 /    +0.149 /
                                           +0.037      -0.002
top cells (antenna diodes)                 51,175      51,174
                                           (4,641)     (4,640)
top cell area (um2)                        875,199     875,308
=========================================  ==========  ==========

The hold miss at fast is ``u_bank_writer.write_address[83]``, the endpoint of
the net that ``place36627`` drives: from ``sg13g2_buf_1`` to
``sg13g2_buf_16`` the size-up shortened that path. The round's hold repair ran after the size-up and left
+0.050 ns on its estimate, with the net's old wire; the reroute of the
changed nets gave -0.002 ns on the final extraction. Sign-off's extraction
reads the same path as met (hold +0.044 ns at the top, below).

Sign-off
--------

``make signoff-row`` and ``make signoff-top`` inside ``make signoff``, with
``--record`` (DRC of the top 1,396 s)::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    PASS  electrical   19 of 19 items passed, 130 s
    PASS  slack        36 of 36 items passed, 130 s
    PASS  clocks       16 of 16 items passed, 308 s
    PASS  lvs          11 of 11 items passed, 618 s
    PASS  drc          3 of 3 items passed, 1396 s
    figures: ... cell_area_um2=8.7531e+05 wire_length_um=5.2687e+06 power_mw=106.08 period_ns=7.142 setup_slack_ns=0.20573 hold_slack_ns=0.044363 timed_endpoints=28166
    SIGNOFF PASS spb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

This is the first clean ``make signoff`` at one commit in which both levels
pass the sign-off command. Its figures went into ``runs/signoff.csv`` (the
top's replace run 027's; the partition's are unchanged).

Then, in the run's checkout and build folder, each with its own ``--out``:
``signoff run signoff/spb_row.toml --release -j 4`` (started once the
partition's sign-off had ended) and ``signoff run signoff/spb_top.toml
--release -j 8`` (after the top's)::

    SIGNOFF PASS spb_row: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS spb_top: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs note that the kit's extra DRC rules were not run (a
release of over 10,000 cells) and that density was not checked; the top's
LVS and DRC take the partition as a black box that passed in its own
release run, and the banks as the kit's black boxes.

Own checks
----------

``make signoff`` ended ``make signoff: failed: check-flat-timing`` at 06:56,
4 h 14 min after it started.

=============================  =======  =========================================================
Check                          Result   Figure
=============================  =======  =========================================================
flat timing                    FAIL     func slow setup +0.061 ns, hold +0.149 ns; func fast
                                        hold -0.002 ns; shift slow passes; shift fast hold
                                        -0.002 ns (the same path)
assembled bench                PASS     30 and 5 cycles, 3.0 clusters
scan shift, row and top        PASS     4 chains
four-state                     PASS
bus plan                       PASS     15 of 15 segments (fit request and bank data 0.131 ns
                                        against the plan's 0.130 ns)
grid current                   PASS     row 11.36%, top 33.79% of the DC limit
IR budget                      PASS     top own 0.348%, both levels 0.235%, row 0.057%
plan-final, row                PASS     53.14%
plan-final, top                PASS     53.61% (52% within 2 points), channels 26.46 um,
                                        outline 1:2.3000, pins in the specification's order
hand-off                       PASS     every view written
=============================  =======  =========================================================

The flat-timing miss is the path of the second round's hold miss above,
timed on the flow's own extraction. Sign-off times the top on its own
extraction and reads hold +0.044 ns.

Trials after the run
--------------------

Both at 4 threads, on copies; neither is in a run.

* **A third ECO round.** The second round run again on run 031's finals
  (its own code, ``ECO_ROUND=2`` with the finals as input) found no driver
  near its capacitance limit, put in 9 hold buffers and ended at hold
  +0.051 ns at fast and setup +0.061 ns at slow on its final extraction.
  The commit after this record makes it the flow: the ECO runs three rounds
  (``eco1.odb``, ``eco2.odb``, then the finals), the rounds after the first
  take the capacitance margin, and a round that finds nothing to repair only
  fills and writes. The third round of that commit (``ECO_ROUND=3``), run
  on run 031's finals, inserted the same 9 hold buffers and ended at hold
  +0.051 ns at fast, +0.148 ns at slow and setup +0.061 ns on its final
  extraction. On those finals (with the partition of run 031), ``make
  check-flat-timing`` passes in all four sessions (hold +0.051 ns at fast,
  setup +0.061 ns at func slow), and the top's sign-off, run without
  ``--record`` in its own folder, gives ``SIGNOFF PASS spb_top: 31 passed``
  (setup +0.206 ns, hold +0.072 ns, the record check within 2% of run
  031's figures). These finals come from a round run by hand, not from a
  ``make signoff``.
* **Repeaters out of the bank channels.** Of the buffers that run 030's
  (and run 031's) placement put in the channel between banks 0 and 1, 105
  are repeaters of nets with no pin beside the banks: each adds two
  crossings of that channel's mouth, where global route overflowed. A step
  after the placement's repair that moves every such buffer or inverter
  into the spine at its own height (112 of them), then global placement to
  global route from run 030's grid:

  =========================================  ==========  ==========
  Figure                                     Run 031     trial
  =========================================  ==========  ==========
  after the tree: setup / hold (ns)          +0.117 /    +0.117 /
                                             -0.023      -0.023
  global route, before repair (ns)           -1.260      -0.622
  global-route overflow (gcells)             62          0
  after the setup repair (ns)                +0.046      -0.112
  end of global route: setup / TNS / hold    -0.164 /    -0.257 /
                                             -0.210 /    -1.496 /
                                             -0.231      -0.534
  detailed routing                           66 min, 8   58 min, 4
                                             threads,    threads,
                                             11 passes   7 passes,
                                                         0 violations
  routed wire (m)                            5.26        5.16
  =========================================  ==========  ==========

  It removes the overflow and shortens routing, but the end of global
  route stays outside the 2% rule (worse in setup by 0.093 ns), and its hold
  repair could not mend ``g_bank[8].u_bank.wdata[6]`` (the same class that
  run 030's first ECO round repaired). It is not in the flow.

What it decided
---------------

* Both levels pass the sign-off command in one clean ``make signoff`` at
  one commit (``ba66d3d``), and again with ``--release``: the capacitance
  margin closed the one pin that failed run 030.
* One own check still fails, flat timing, by 0.002 ns of hold at fast on the
  flow's extraction, caused by the margin's own size-up in the last ECO
  round. A third ECO round follows in the flow; it has been tried on this
  run's finals only.
* The rule for starting detailed routing stays missed (62 gcells, -0.164
  ns); moving repeaters out of the bank channels removes the overflow in a
  trial but not the setup gap.
