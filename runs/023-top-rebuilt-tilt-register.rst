Run 023: both levels rebuilt from a clean checkout
==================================================

Both levels were built again from nothing on a new machine, at ``THREADS=8``,
with the flow of run 022. The first attempt stopped at the top's floorplan,
whose key reads the partition's views while no rule asked for them::

    sha256sum: build/spb_row/final_views/spb_row.lef: No such file or directory

The floorplan rule now names the views as prerequisites. The partition came out
exactly as in run 017, and its whole sign-off run ended::

    SIGNOFF PASS spb_row: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

with setup +0.170 ns and hold +0.026 ns, as before. Its own checks pass
(scan shift through the four chains, grid current at 11.36% of the LEF's limit,
its own IR drop 0.057%, utilization 53.14%).

The top did not repeat run 022. From the same netlist, views and scripts, the
clock tree ended at -0.178 ns, and global routing, still free of overflow, at
-0.809 ns after repair (TNS -9.3 ns), against -0.249 ns in run 022. Every
one of the 12 worst endpoints is a record register fed by one flip-flop::

    -0.809 u_pair.g_record[0].tangent[5]$_DFF_P_/Q -> records[223]$_DFF_P_/D
    -0.801 u_pair.g_record[0].tangent[5]$_DFF_P_/Q -> records[222]$_DFF_P_/D
    -0.755 u_pair.g_record[0].tangent[5]$_DFF_P_/Q -> records[220]$_DFF_P_/D
    -0.275 u_pair.g_record[0].tangent[1]$_DFF_P_/Q -> records[89]$_DFF_P_/D

These eight flip-flops are the pairing unit's tilt register ``pair_tilt``,
named by synthesis after the first column's ``tangent``. The register feeds the
tilt multipliers of all 16 columns, so each bit drives the whole spine. Its
path spends 1.44 ns from its clock pin through seven buffers before the first
multiplier gate, and its clock arrived 0.38 ns after the records' (3.278 ns
against 2.895 ns). The register's own input, a select of the three
configured tilts, had 4.30 ns to spare. Run 022 had the same structure and
was only luckier in its placement.

The tilt register now has a clock group of its own, which the tree clocks up to
0.6 ns ahead of the other registers (run 024). Detailed routing of this run's
database had been started beside that change, and it ended clean in 46
minutes, but its extracted setup was -0.901 ns (TNS -17.8 ns, hold -0.050 ns
at slow), so its finish was stopped and the database was not used.

==================================  ============  ============
Figure                              Run 022       Run 023
==================================  ============  ============
setup after the tree                -0.192 ns     -0.178 ns
setup at global route, before       -0.687 ns     -0.789 ns
repair
setup after the global-route        -0.249 ns     -0.809 ns
repair                              (TNS -4.2)    (TNS -9.3)
hold after repair, slow             +0.018 ns     +0.024 ns
global-route overflow               0             0
==================================  ============  ============
