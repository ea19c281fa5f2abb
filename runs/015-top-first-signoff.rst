Run 015: the top's first whole sign-off run
===========================================

``make signoff-top`` ran the sign-off command whole on the routed top of run
013 (``signoff run signoff/spb_top.toml -j 9``, 1,103 s up to DRC). Every
check ran. DRC found no marker, levels and goals passed, and record is open
because the top has no row in ``runs/signoff.csv`` yet. Several checks
failed only on rows of the pending list that no longer had a miss under them
(placement, grid, antenna, structure, parasitics, corners, macros, gatesim,
power, routing, ir, lvs, drc, levels), and those rows are gone now.

The tool's own lines for the misses::

    OPEN  rtl          error run: [[inserted]] ports: u_row0/scan_ret_in* matches no port of the final netlist
    OPEN  crossings    fail unlisted/func: 53 crossings with no [[crossing]] entry
    OPEN  electrical   fail slew/func/slow_1p08V_125C: 54 pins over; worst u_bank_writer.write_address[90]$_DFF_P_/D 3.642 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 61 pins over; worst row_adc_data[213]$_DFF_P_/Q 387.2 fF (at most 300)
    OPEN  slack        fail setup/func/slow_1p08V_125C: -0.60426 ns, u_pair.pair_unit[0]$_DFF_PN0_/Q to u_pair.pair_charge[0][55]$_DFF_P_/D; 165 of 13112 endpoints miss
                       fail hold/func/fast_1p32V_m40C: -0.001676 ns, records[70]$_DFF_P_/Q to g_bank[2].u_bank.wdata[6]$_DFF_P_/D
                       fail hold/shift/slow_1p08V_125C: -1.6996 ns, u_cfg.held_wdata[11]$_DFFE_PP_/Q to reg_wdata[11]$_DFFE_PP_/D; 31 of 13108 endpoints miss
    OPEN  clocks       fail slew/func/typ_1p20V_25C: 244.18 ps (at most 150), u_fit_port.bank_data_q[324]$_DFF_P_/CLK; 3 of 5724 pins over

Passed: lock, design, size, bench, coverage, mutants (30 of 30, control 95%),
constrained, exceptions, sdc, and in substance placement, grid, antenna,
structure, parasitics, corners, macros, gatesim, power, routing, ir (0.18% on
VDD, 0.15% on VSS), DRC and LVS (the partition and the banks as black boxes),
levels and goals. Power is 96.4 mW.

Diagnosis and next fixes:

* Setup at slow is the pairing unit's charge and the fit port's column
  select, on long nets of the spread north band. The sign-off figure
  (-0.604 ns) is better than the flow's (-0.811 ns), which reads the same
  parasitics with the flow's derates.
* The hold miss in shift is the register crossing. The shift constraints time
  ``sc_clk`` and ``clk`` together, and the held data into ``reg_wdata`` has no
  exception there as it has in func. The crossing does not operate while
  shifting, so the shift constraints need the same bound as func.
* The crossings of the register front end and the resets were never listed
  for the top. Entries for them were added after this run (reset for both
  synchronizers, synchronizer for the request, acknowledge and idle levels,
  qualified for the held data, other for ``scan_out``). A run of the command
  with ``--only crossings`` then passed them (7 of 8 items, the eighth being the
  pending row that is now removed).
* The ``[[inserted]]`` entry must name ``u_row0``'s rewired scan return in a
  form the command matches in the final netlist, so that rtl and equiv can
  start.
* Slew and capacitance misses go with the long-wire repair at placement named
  in run 013.

Checks of the project's own on the same finals (``make check-…``):

==========================  ================================================
check                       result
==========================  ================================================
flat timing                 FAIL: setup -0.811 ns func slow, hold -0.024 ns
                            func fast, -1.740 and -0.850 ns in shift; 767
                            drivers without parasitics in the joined SPEF
assembled bench             PASS, 12 runs; write 30, fit 5, clusters 3.000
scan shift, top             PASS, chains of 3,012, 3,016, 3,012 and 3,017
four-state, final           PASS, ``scan_out`` and ``cfg_ack`` never unknown
plan, top                   FAIL: utilization 57.60% against 52%; channels
                            26.46 um and outline 1:2.3000 pass
plan, row                   FAIL: utilization 57.37% against 54%
bus plan, grid current      not run before landing
==========================  ================================================
