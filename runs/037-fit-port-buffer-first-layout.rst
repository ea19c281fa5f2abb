Run 037: the fit port's buffer per request, first layout
========================================================

Run 037 was the first layout after the fit port learned to keep the buffer of
the event that each request was taken for. It started at 11:37 in a fresh
clone with an empty build folder, on an unloaded machine, with
``THREADS=8`` for the flow and 4 for the sign-off. The partition ran at
``82a13a2`` and the top at ``00c41c9``, whose differences are in the top's RTL
alone, so the partition's stages kept their content keys. Its RTL was replaced
before it ended (run 038), so it is a record of what it showed and not a
result.

The partition
-------------

The partition reached its final database 18 minutes after the start and
passed its sign-off as in trial P3 of run 036, with the same figures::

    SIGNOFF PASS spb_row: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3.0094e+05 wire_length_um=1.2508e+06 power_mw=14.594
      setup_slack_ns=0.14753 hold_slack_ns=0.011239 timed_endpoints=8354

``check-plan-final`` read 54.01%, one hundredth of a point over the
floorplan's 54%.

Global route and the fit port
-----------------------------

The top's clock tree took 763 hold buffers, but global route read -1.783 ns
before its repair and ended at -0.563 ns (TNS -6.46 ns), against +0.024 ns in
trial T2 of run 036. Every violating endpoint was a register of the fit port::

    u_fit_port.pin_valid$_DFFE_PN0P_/D    9.58   10.14   -0.56 (VIOLATED)
    fit_req_ready$_DFF_PN0_/D             9.57   10.14   -0.56 (VIOLATED)
    u_fit_port.hold_index[1]$_DFFE_PP_/D 10.06   10.57   -0.51 (VIOLATED)

The path starts at ``hold_valid`` in the north band (y = 3,447 um), selects
the request's column, goes down the spine to the banks' write enables
(y = 2,037 to 2,593 um), and comes back through the OR tree of the conflict
test to ``pin_valid`` at y = 3,459 um. Its last gate in the banks' area, a
``nand4_1``, drove 0.099 pF with 1.78 ns of slew. The conflict test has
always made this round trip; this placement put it over the edge. The
fit port now registers ``record_valid`` itself (commit ``d57362d``), the next
state of the bank writer's ``write_enable``, so the whole test sits beside
the request registers. Run 038 has that change.

Routing and the ECO
-------------------

Detailed routing started although global route broke the rule for it
(-0.563 ns and one gcell of overflow beside bank 8, capacity 1 and 14 nets).
It ended clean in 26 minutes. The routed top read -0.302 ns (TNS -4.48 ns)
before the ECO. The first ECO round repaired it to +0.050 ns and hold
+0.047 ns, and its reroute, antenna rounds included, took 34 minutes. Its
"guides tiles" iterations removed 23 violations in one pass, against 13 to
18 minutes each for one or two violations in run 035, which shared its
machine. The second round had nothing to repair, and the top reached its
GDS at 13:38, 1 h 43 min after the partition's views.

=========================================  ==========  ==========
Figure                                     Run 035     Run 037
=========================================  ==========  ==========
hold buffers at the tree                   1,278       763
GR: before repair (ns)                     -0.988      -1.783
GR end: setup / TNS (ns)                   +0.035 / 0  -0.563 / -6.46
routed, before the ECO (ns)                -0.367      -0.302
after the first ECO round (ns)             +0.069      +0.050
detailed routing                           1 h 29 min  26 min
first ECO round                            not ended   34 min
=========================================  ==========  ==========

Sign-off and checks
-------------------

``make signoff THREADS=4`` on the finals failed the top's sign-off on two
items, and everything else but the bus plan passed::

    fail output_hold/shift/fast_1p32V_m40C: -0.072971 ns (at least 0), u_cfg.request$_DFFE_PN0P_/Q to scan_out[0]
    fail port_skew/func/slow_1p08V_125C/clk: 0.57821 ns (at most 0.5), u_pair.b_select[30]$_DFF_PN0_/CLK at 2.775, mean 3.353
    SIGNOFF FAIL spb_top (not signed off): 28 passed; failed: slack, clocks

* ``scan_out[0]`` had the ECO's one delay cell (0.258 ns at fast) and still
  missed its hold by 0.073 ns, with 3.09 ns of setup left at slow. The ECO
  now puts three delay cells there.
* ``u_pair.b_select[30]`` ends chain 1's segment at the top, and its output
  reaches ``scan_out[1]`` through the partitions' scan return, so it is a
  port register. The tree had hung it on a ``clock_reach_*`` buffer, and the
  ECO looked for early port registers by clock net name only. It now also
  looks by register name, and on run 037's finals it finds that register
  and no other (commit ``9a0c445``).

Flat timing passed in all four sessions (func slow +0.050 ns setup, hold
+0.004 ns at fast), as did the assembled bench, scan shift on both levels,
the tie check (worst 296.0 fF at the top), grid current, IR budget and
plan-final (top 52.57%). ``check-bus-plan`` of ``82a13a2`` failed on one
item, the station's clock to output at 1.001 ns against 0.8 ns.
