Run 016: the top's second pass
==============================

This run rebuilt the top from synthesis to GDS with the fixes that runs 013
and 015 called for, against the same routed partition (run 007). It ran as
``make build/spb_top/final.gds build/spb_top/final.png THREADS=10`` at commit
``eab22ef`` for the flow and ``eb1f65d`` for the RTL.

What changed
------------

* **Pairing unit select.** Run 015's worst setup paths (199 of the 225 failing
  endpoints in the flow's own timing) started at the one register behind the
  unit select. Its buffer tree to the table multiplexers of the 16 columns took
  1.7 ns at slow. Each column and side now loads its own copy of the decoded
  select on the edge before, so the latency is unchanged. Synthesis keeps the
  flip-flops of a register declared ``(* keep *)``. The top gains 64
  flip-flops (27,029 cells and 477,482 um2 synthesized, from 25,509 and
  469,778). The partition is now synthesized from its own files, and its
  netlist came out byte for byte the same, so it was not rebuilt.
* **Repair to half the slew limit.** ``repair_design`` works to half the
  Liberty slew and 70% of its capacitance at placement, after the tree and at
  global route. Placement had seen the long nets between the bank channels
  and the north band as short, and routed they came out at up to twice the
  length, around the banks through the spine.
* **Clock reach buffers.** A flip-flop more than 100 um from its clock driver
  gets a buffer of its own (141 of them), for the three flip-flops that saw
  244 ps of clock slew in run 015.
* **Limit fixes after routing.** The finish stage gives the driver of each net
  over the slew or capacitance limit the next size of its function, and where
  the kit has none, a buffer beside the driver that takes its loads. On run
  013's routed database this upsized 39 drivers and buffered 23 nets.
* **Obstructions.** The global-route obstructions beside the partitions leave
  the database before it is written, so the GDS stream check no longer filters
  any warning.

The first attempt at the reach buffers put a buffer in front of every clock
load more than 100 um from its driver, the tree's own buffers included. That
made 382 buffers and moved whole branches about 0.5 ns later (mean register
latency 3.20 ns at slow, from 2.65). At global route setup before repair was
-2.675 ns, against -2.053 ns in run 013, with 0.86 ns of skew on the worst
path. The run was stopped there and restarted from the tree with flip-flops
alone.

Checks on run 013's finals
--------------------------

While the top was rebuilt, the checks that run 015 had left open were run on
run 013's routed top, which run 015 signed, with the scripts, constraints and
configuration of this commit:

============================  ==================================================
Check                         Result
============================  ==================================================
slack in shift                hold +0.231 ns at slow with the crossing's
                              exceptions (was -1.700 ns, 31 endpoints);
                              -0.002 ns at fast, the func hold path
exceptions, sdc, constrained  pass; 16 exceptions, 165 excepted endpoints
equiv                         every register, output, clock and reset proved;
                              fails u_row0/scan_ret_in[0..3] (see below)
rtl                           fails 588 of 5,662 registers and 94 macro inputs
flat timing, shift slow       pass, hold +0.200 ns, no driver with a net
                              lacking parasitics
grid current                  pass, 32.2% of the LEF's DC limit at worst
                              (Metal1); every via segment judged
bus plan                      13 of 15 segments agree
============================  ==================================================

The rtl check pairs registers by name. Synthesis folds registers that load
the same next state into one (opt_merge), for example
``u_event_ctrl.open_buffer`` into ``tag_buffer`` and ``u_pair.phase[2]`` into
``pair_unit[0]``, and the column copies of ``write_address[7]`` and of the
records' bin number. It also turns the pairing unit's ``pair_pos`` and
``pair_charge`` into memories, packs eight columns into each word and names
the flip-flops after the packed words. A synthesis that maps the RTL's arrays
to flip-flops before generic synthesis and keeps every flip-flop until cell
mapping passed the rtl check on a synthesized top, with 167 more flip-flops
(484,187 um2 against 477,482). It also adds one flip-flop per lane to the
partition, so it waits for a rebuild of both levels.

The four ``scan_ret_in`` pins of ``u_row0`` are driven in the netlist by the
last flip-flop of each chain's top segment, while the RTL joins them to
``u_row0``'s ``scan_out``. The command's ``[[inserted]]`` entry takes only the
level's ports, and equiv compares every macro input, so these pins stay
pending as a fault of the command. The scan shift simulation through the
assembled chains stands in for them.

Stages
------

=============================  =========  =========  ==========  =========
Stage                          WNS (ns)   TNS (ns)   hold (ns)   overflow
=============================  =========  =========  ==========  =========
clock tree, placement wires    -0.015     -0.015     -0.010      --
global route, before repair    -3.384     -279.4     -0.391      71
global route, after repair     -1.520     -50.1      -0.094      --
=============================  =========  =========  ==========  =========

After the tree the mean latency of the top's registers is 2.679 ns at slow and
every group lies within 0.06 ns of it. Global route took the same 30 rounds as
before and kept 71 gcells of overflow, at the same east bank channels. Its
worst paths before repair are again the fit port's column select, where a
small gate drives a wire of about 0.25 pF::

     1    0.248    2.339    1.690    6.728 v _33963_/Y (sg13g2_a21oi_1)
     2    0.260    2.422    1.923    9.353 v _33968_/Y (sg13g2_nand2_1)
                                    -3.384   slack (VIOLATED)

Repair at global route buffered 282 nets and inserted 277 timing buffers, and
left -1.520 ns against -2.354 ns in run 013.

Detailed route
--------------

The detailed router needed 25 rounds and 1 h 45 min at 10 threads, against 12
rounds and 45 minutes at 14 threads in run 013. From the third round on, the
violations lay at x = 1,000 to 1,050 um, y = 2,300 to 2,750 um, where the east
banks' buses leave the spine, the same gcells that keep the global router's
overflow. There the router spent about 40 minutes on the last few hundred
violations, and it ended clean::

    [INFO DRT-0199]   Number of violations = 576.     (8th round)
    [INFO DRT-0199]   Number of violations = 11.      (16th round)
    [INFO DRT-0199]   Number of violations = 0.       (25th round)
    Total wire length = 5111440 um.
    Total number of vias = 357115.

Finish
------

On the routed parasitics setup at slow was -3.196 ns with TNS -117.8 ns
(run 013: -3.178 ns and -259.2 ns) and hold at fast -0.039 ns. The limit fixes
found only 8 nets over the slew or capacitance limit, upsized 5 drivers and
buffered 3 nets. Repair then resized 707 cells and added 14 hold buffers, and
the 2,436 nets of the 1,223 changed cells were routed again, clean after 30
minutes. The first round of antenna repair found 445 nets over the rule and
placed 819 diodes. Its pass of the detailed router started from 24,640
violations and was again slow at the east banks' channels (505 after seven
rounds, at about seven minutes a round).

That pass was still running when this record was written. The finals, the
GDS, the whole sign-off run and the project's checks on them follow in the
next record. The stages so far:

=============================  =========  =========  ==========  =========
Stage                          WNS (ns)   TNS (ns)   hold (ns)   overflow
=============================  =========  =========  ==========  =========
routed, before repair          -3.196     -117.8     -0.039      --
=============================  =========  =========  ==========  =========

Next fixes, in order:

* Synthesis keeps every RTL register, so that the rtl check can pair them.
  Registers with the same next state are folded by opt_merge, and two arrays
  of the pairing unit become memories whose flip-flops lose their element
  names (the rtl row of the pending list). This rebuilds both levels, since the
  partition gains one flip-flop per lane.
* The floorplan grows to the outline sized from the measured utilization, in
  the same rebuild.
* The east banks' channels, where global routing keeps its overflow and the
  detailed router spends most of its time, get more room or fewer crossing
  buses. The congestion report puts the overflow at x = 1,044 to 1,087 um,
  just east of the spine, on horizontal tracks shared by the registered read
  data of the east banks (``u_fit_port.bank_data_q``), their write data
  (``records``) and the tree's upper clock nets.
