Run 040: partition nets take their repeaters in the spine
=========================================================

In run 039 the timed reset reached ``u_row3`` at 4.057 ns, after the 3.9 ns
with which ``spb_row`` is signed off. Global placement's timing repair had
buffered the reset tree so that one net, ``net38922``, drove both
``u_row0/rst_n`` and the reset of ``g_bank[8].u_bank.write`` beside bank 8.
The repair after global placement counts every net with a pin beside the
banks among the banks' own nets, which get no repeaters, so the net's driver
(``place38923``) stayed in the bank channels and the wire ran 1,431 um to the
buffer in front of ``u_row0/rst_n``. On run 039's unrepaired placement 19 nets
that reach a partition input were such bank nets: the reset and 18 ADC slots
whose last buffer stood at a bank channel's mouth (one of them ran 1,075 um
unbuffered, ``net39842``).

Commit ``2446c54`` makes partition nets the spine's. The repeaters of passing
nets now move into the spine before the repair as well as after it, a
partition net that still has a pin beside the banks gets a buffer of its own
in the spine that drives its partition inputs alone, fed from the net before
the buffers beside the banks, and ``bank_nets`` never counts a net that
reaches a partition. A partition net left with a pin beside the banks stops
the flow. That guard fails on run 039's unrepaired database, as it must::

    Error: 19 partition nets have a pin beside the banks: net39709 net39998 net39864 ...

In run 040 the repair moved 26 repeaters into the spine before it ran and
split one branch (the reset's, as ``partition_branch_142164`` in the north
band, fed from ``row_rst_n[0]``). With placement parasitics the reset
reached ``u_row0/rst_n`` at 2.045 ns after the synchronizer's clock instead of
2.371 ns.

Run 040 ran in a fresh clone of ``2446c54`` with an empty build folder at
``THREADS=8``. The partition and the top's synthesis, floorplan and grid were
copied from run 039, whose content keys they share, and the floorplan and
grid stages ran again on them. The top ran from global placement at 20:25 to its
GDS at 22:29, and ``make signoff`` at ``7a5ab38`` (a document change) from
22:30 to 23:16.

The top
-------

======================================  ============  ============
Figure                                  Run 039       Run 040
======================================  ============  ============
after the tree: setup / hold (ns)       +0.026 /      +0.026 /
                                        +0.037        +0.037
GR: before repair (ns)                  -0.618        -0.622
GR: after the first repair (ns)         -0.223        -0.162
GR end: setup / TNS (ns)                -0.024 /      -0.162 /
                                        -0.033        -0.402
GR end: hold at fast (ns, estimate)     -0.188        -0.183
GR overflow (gcells)                    1             0
detailed routing                        31 min        30 min
routed, before the ECO: setup / TNS     -0.352 /      -0.181 /
(ns)                                    -1.380        -1.650
final: setup, hold slow / fast (ns)     +0.012,       +0.079,
                                        +0.149 /      +0.163 /
                                        +0.014        +0.051
======================================  ============  ============

Global route ends with no overflow, but at -0.162 ns, 0.019 ns past 2% of the
period, on a path of the pairing unit (``u_pair.b_select[29]`` to
``u_pair.g_record[13].z[0]``) that its last two repairs left as it was.

Sign-off and checks
-------------------

``spb_row`` passed (28 items). ``spb_top`` failed one item::

    fail port_skew/func/slow_1p08V_125C/clk: 0.52445 ns (at most 0.5),
      g_bank[15].u_bank.write$_DFF_PN0_/CLK at 3.856, mean 3.331; 1 of 870 port registers over
    SIGNOFF FAIL spb_top (not signed off): 29 passed; failed: clocks

The register is the last flip-flop of scan chain 2, before ``scan_out[2]``,
and hangs on the bank writers' tree. Run 039 passed the same item with the
same register at 0.494 ns. Run 041 repeats the ECO stage on this run's
routed database with a rule for such registers.

Flat timing, the assembled bench, scan shift, four-state reset, the tie
check, grid current, the IR budget and plan-final passed. ``check-bus-plan``
with run 039's table failed on the station's clock to output (0.979 ns
against 0.8 ns), on the ADC pins' segment slack (0.794 ns against the
table's 1.458 ns) and on the stations of the ADC spine and the timed reset.
The timed reset's stations failed because the table named the bank
channels, where no cell of the segment stands any more. Every port of every
copy met its delay, ``rst_n`` at 2.416, 2.838, 3.370 and 3.846 ns::

    rst_n              inp    3.900     2.416     2.838     3.370     3.846  PASS

The ADC pins' slack fell because a hold cell (``hold48337``) now stands on
``adc_strobe`` before the sample gate's enable.

What it decided
---------------

* Partition nets stay out of the banks' nets, and the reset meets its budget
  at every copy with its repeaters in the north band and the spine, at most
  726 um apart.
* The ECO needs a rule for port registers on late trees (run 041).
* Global route now ends without overflow, but 0.019 ns past 2% of the period.
  The route-start rule stays open.
