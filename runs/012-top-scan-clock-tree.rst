Run 012: the top's scan segments and clock tree
===============================================

This run took the placed top (routed partition's views) through
``flow/top_scan.tcl`` and ``flow/top_cts.tcl`` (``make scan-top cts-top`` with
``flow/top_back.mk``).

Scan
----

Each chain's own part of the top runs from ``u_row0``'s ``scan_out[i]``
through the top's flip-flops to its ``scan_ret_in[i]``, which the RTL joins
directly. The ten synchronizer stages (both reset synchronizers and the three
``spb_sync`` pairs) stay out and load their own D input while shifting. The
48 other ``sc_clk`` flip-flops end chain 0 behind a lockup latch
(``scan_lockup_0``, ``sg13g2_dllrq_1`` open while ``clk`` is low, reset tied
high)::

    5665 flip-flops on clk, 48 on sc_clk, 10 synchronizer stages left out
    chain 0: 1429 cells, ends on u_cfg.u_sc.req_pin$_DFF_PN0_ at (369, 3177) um
    chain 1: 1428 cells, ends on u_pair.table_valid\[41\]$_DFFE_PN0P_ at (623, 2274) um
    chain 2: 1428 cells, ends on u_pair.table_valid\[8\]$_DFFE_PN0P_ at (753, 2659) um
    chain 3: 1429 cells, ends on g_bank\[15\].u_bank.write$_DFF_PN0_ at (1062, 1763) um

In func mode ``scan_out`` shows the last flip-flop of the top's part, so every
chain ends on a flip-flop with a reset (the nearest one to the end of its order
is moved there). The first stitched netlist failed to compile in both checks,
because the lockup latch's tie cell and its net had one name. With that fixed,
the project's checks passed on the netlist of the scan stage with the routed
partition's netlist:

=============================  ==========================================
check                          result
=============================  ==========================================
four-state (``four_state.sh``)  ``scan_out`` 396 cycles checked, 0 unknown;
                               FOUR-STATE PASS
scan shift (``scan_shift.sh``)  chains of 3,012, 3,016, 3,012 and 3,017
                               flip-flops; SCAN SHIFT PASS
=============================  ==========================================

Clock tree
----------

A root buffer at the ``clk`` pin drives one head per group of sinks and the
trunk. The trunk has one buffer where the spine meets the bank field and one in
each channel above a partition. Trees are built below the heads and the 66
clock gates, and delay buffers in front of each head then bring every group to
the partitions' registers, whose clock arrives at their pin plus the midpoint of
the view's clock tree paths (1.289 ns at slow).

The first tree had one head for the port registers and one for the rest. The
tree builder does not balance the trees below the clock gates against the
registers beside them when it is given the nets, so the ungated port registers
were clocked 1.3 ns before the gated ones, and hold repair added 1,670 buffers.
A head for each group cured that.

The channel buffers first stood above each partition's ``clk`` pin, inside the
pin window, where every Metal2 and Metal4 track of the channel carries a
feedthrough. The global router then took the trunk around the partitions on
Metal2, through the 4.8 um between the core and the die's edge, at 0.66 ns a
partition, and ``u_row3/scan_in[1]`` missed hold by 1.487 ns at fast on global
route parasitics. The channel buffers now stand 10 um east of the window, and
Metal2 to Metal4 are obstructed across the die beside the partitions during
global routing, so the trunk crosses a partition on Metal5 or TopMetal1. The
figures of that run, at slow on placement parasitics:

========================  ===============  ==============  =============
group (sinks)             before balancing after balancing after repair
========================  ===============  ==============  =============
top registers (2,819)     2.446 ns         2.634 ns        2.656 ns
port registers (19)       0.632 ns         2.508 ns        2.627 ns
ADC station gate          1.073 ns         2.573 ns        2.680 ns
fit response gate         1.879 ns         2.536 ns        2.609 ns
pair unit gates (64)      1.972 ns         2.628 ns        2.661 ns
partitions' registers     2.622 ns         2.622 ns        2.635 ns
========================  ===============  ==============  =============

The port registers sit on their own branches from the root at the pin, but
they cannot be early, because sign-off holds every register on a port path
within the skew window of the mean of all registers, and the top's own tree is
2.4 ns deep. Their branches therefore carry 20, 16 and 7 delay buffers, and
they end 0.1 ns ahead of the rest. The 16 banks are left where the tree builder
puts them (1.18 ns at slow, about 1.4 ns early), which helps the read path.

The trunk is a chain, so the partitions' pins are clocked apart: 1.019 ns at
``u_row0``, 1.237, 1.455 and 1.649 ns at ``u_row3``. Only their mean is
balanced against the top's registers. Row 3's points leave 0.3 ns late and
row 0's samples are captured 0.3 ns early, which the 0.9 ns margin of the bus
plan's outbound and return cycles must carry. Flat timing will show whether it
does.

After the tree, setup at slow was -0.026 ns (TNS -0.043 ns) and hold
+0.002 ns, with 906 hold buffers. The mean clock arrival was 2.652 ns at slow
and 1.194 ns at fast. Four buffers split clock nets that the tree builder had
left with 16 loads.

Not judged here: the latencies rest on placement parasitics, and the trunk on
estimated wires.
