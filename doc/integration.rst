Broach-SPB integration notes
============================

Broach-SPB is handed to chip integration as one hard block, ``spb_top``, with
the four row partitions (``u_row0`` to ``u_row3``, all ``spb_row``) and the
16 SRAM banks placed inside it. The chip sees the top's pins, its supply straps
and its timing at the pins. The partitions and banks are never connected from
outside. This page collects what is needed to place and connect the block. The
port functions are in the Broach-SPB interface specification, and the pin order
in the Broach-SPB pin specification.

The block is not signed off (see Open limits below). The outline below is the
one of the current rebuild. Figures that come from earlier runs are marked with
their run and will be replaced by those of the closing run. A figure that rests
on the partition's abstract or timing views at the top is marked as an
estimate.

Outline
-------

==========================  ====================================================
Item                        Value
==========================  ====================================================
die of ``spb_top``          1,538.88 x 3,539.42 um (1:2.3), north edge short
core of ``spb_top``         1,529.28 um wide (3,186 sites), 10 sites of margin
                            on the west and east sides
``spb_row``                 1,529.28 um wide, about 374 um tall, four copies
                            stacked in the south part of the core
channels between rows       at most 30 um
==========================  ====================================================

The north edge must face the ADC bank and the fit unit, because every wide
interface leaves there. The register port block sits to the west and the scan
controller's wires arrive from the south. The die area is within the
specification's limit of 5,460,000 um2 for the top, and a partition within
575,000 um2.

Pins
----

Every pin lies on the north, west or south edge. The east edge has none.

=======  ==================================  ======  ============================
Edge     Pins, in order                      Layer   Pitch
=======  ==================================  ======  ============================
north    ``adc_data0`` to ``adc_data3``      Metal4  1.44 um (three tracks), 869
         (channel by channel, each bit for           pins centred on the edge
         rows 0 to 3), ``adc_strobe``,
         ``adc_event``, the fit port in the
         fit unit's order, ``clk``,
         ``rst_n``
west     ``sc_clk``, ``sc_rst_n``,           Metal3  1.26 um, from 120 um below
         ``cfg_req``, ``cfg_we``,                    the core's north edge
         ``cfg_addr``, ``cfg_wdata``,                southwards
         ``cfg_ack``, ``cfg_rdata``
south    ``scan_in[3:0]``, ``scan_en``,      Metal2  0.48 um, each under the
         ``scan_out[3:0]``                   and     matching pin of ``u_row3``
                                             Metal4
=======  ==================================  ======  ============================

The position of every pin is listed in the Broach-SPB pin specification,
section North edge, and ``flow/top_pins.tcl`` places them from that order. The
positions listed there come from the floorplan of the old outline (1,459.20 um
wide). On the new die the same rule keeps the pitch at 1.44 um and centres the
869 north pins from x = 144.48 um (``adc_data0[0]``) to 1,394.40 um
(``rst_n``), with ``clk`` at 1,392.96 um. These positions are derived from the
script's rule and will be taken from the closing run's floorplan.

Every pin is 0.20 um wide and reaches 1.00 um into the die. Each north pin has
two free Metal4 tracks beside it, so the chip's wires can drop to Metal3 at the
edge without a detour.

Clocks
------

``clk`` (140 MHz, 7.142 ns) enters at the east end of the north edge and
clocks everything except the request side of the register port. ``sc_clk``
(40 MHz, 25 ns) is asynchronous to ``clk`` and clocks only that request side
(54 flip-flops beside the west pins). The two clocks may come from unrelated
sources.

The table gives the insertion delay from each clock pin to its sinks. We
measured it for these notes with OpenSTA on run 013's routed top (the database
that run 015 signed), with its extracted parasitics, propagated clocks and no
OCV derate. The partitions enter as their final timing views, so every figure
is an estimate until the closing run measures it again.

=====================================  ============================  ============================
Sinks                                  slow, min / mean / max (ns)   fast, min / mean / max (ns)
=====================================  ============================  ============================
top flip-flops on ``clk`` (5,669)      2.592 / 2.891 / 3.687         1.060 / 1.273 / 1.613
port registers (867)                   2.592 / 2.638 / 2.820         1.060 / 1.093 / 1.252
bank clocks (16)                       1.486 / 1.607 / 1.733         0.672 / 0.748 / 0.823
partition ``clk`` pins, rows 0 to 3    1.221, 1.385, 1.551, 1.705    0.614, 0.682, 0.753, 0.817
``sc_clk`` flip-flops (54)             0.498 / 0.514 / 0.526         0.205 / 0.211 / 0.217
=====================================  ============================  ============================

Inside each partition its own tree adds a mean of 1.445 ns at slow and
0.603 ns at fast (run 007), so the rows' registers are clocked about 2.67 to
3.15 ns after the pin at slow. Run 013's final report gives a mean clock
arrival of 2.866 ns at slow and 1.256 ns at fast. The port registers hang on
their own branches and lie within 0.23 ns of each other at slow. The banks are
clocked about 1.3 ns before the other registers on purpose, because that
helps the read path. The trunk is a chain through the channels, so the
partitions' pins are clocked about 0.16 ns apart, one after the other.

The skew of ``sc_clk`` is 28 ps at slow and 12 ps at fast. The skew of ``clk``
is dominated by the early banks, and we give no single figure for it. Paths
inside the block are the block's own concern, so the chip needs only the
insertion delay at the pins.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchronizer in its own clock domain, so its clock must run
for the release to take effect. A reset of one domain alone is allowed at any
time, and its effect on the other domain is specified in the Broach-SPB
interface specification, section Resets. The order of the two releases is
free.

===============  ============  ===================================================
Reset            Domain        Behaviour
===============  ============  ===================================================
``rst_n``        ``clk``       The top's logic leaves reset at the second ``clk``
                               edge after ``rst_n`` rises and every partition one
                               edge later, all rows in the same cycle.
                               ``fit_req_ready`` is high from the third edge. The
                               ``clk`` side takes no register request for 15
                               cycles.
``sc_rst_n``     ``sc_clk``    Only the request side of the register port is
                               reset. ``cfg_ack`` falls at once, and after the
                               release the next request waits until the ``clk``
                               side is idle.
===============  ============  ===================================================

At power-up both resets should be asserted while the supplies settle and held
until both clocks run. In ``shift`` both reset pins must be held high. The
synchronized resets are also forced inactive inside the block while
``scan_en`` is 1.

Register port
-------------

The register port is a four-phase handshake in ``sc_clk``. The register block
raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable and
holds all of them until ``cfg_ack`` rises. It then lowers ``cfg_req``, and
``cfg_ack`` falls at the second ``sc_clk`` edge after that. ``cfg_rdata`` is
valid while ``cfg_ack`` is high. An access to a top register takes about 10
``sc_clk`` cycles, and one to a row a few ``clk`` cycles more. The register map
is in the Broach-SPB register map. The port's outputs come straight from
``sc_clk`` registers, and its inputs are registered in ``sc_clk`` before they
cross.

Scan and modes
--------------

=========  ===========  =============  =====================  ========================
Mode       ``scan_en``  ``clk``        ``sc_clk``             ``rst_n``, ``sc_rst_n``
=========  ===========  =============  =====================  ========================
``func``   0            7.142 ns       25 ns, asynchronous    functional
``shift``  1            40 ns          40 ns, in phase with   held high
                                       ``clk``
=========  ===========  =============  =====================  ========================

The shift constraints time both clocks as 40 ns clocks with the same waveform,
so in ``shift`` the tester or the chip's scan controller must drive them from
one clock. Capture at speed is not part of the constraints.

There are four chains. Chain ``i`` enters at ``scan_in[i]``, passes ``u_row3``
to ``u_row0``, then the top's own flip-flops, and returns south through the
partitions to ``scan_out[i]``. Chain 0 ends with the 48 ``sc_clk`` flip-flops
behind a lockup latch that is open while ``clk`` is low. The ten synchronizer
flip-flops are not in any chain. In run 013 the chains held 3,012, 3,016,
3,012 and 3,017 flip-flops, and the rebuild will change these counts. In
``func`` the ``scan_out`` pins show the last flip-flop of each chain and
toggle, and ``scan_in`` is ignored.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V nominal). The banks'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block. The supply
pins are the block's TopMetal2 straps, VDD and VSS pairs of 4.00 um width and
4.00 um spacing that run east to west across the whole core. Their pitch is a
quarter of the partition pitch (99.225 um on the old outline, about 100 um on
the new one), and the first pair lies 20 um inside ``u_row3``. The chip's grid
joins these straps on TopMetal2.

=============  ======================================  ==============================
Layer          Straps inside the block                 Purpose
=============  ======================================  ==============================
TopMetal2      pins, as above                          power only
TopMetal1      pairs of 2.20 um, 2.00 um apart, pitch  feed the rails, clear of the
               78.72 um, symmetric about the centre    clock lane
Metal5         1.60 um at 9.60 um over each bank       reach the banks' Metal4
                                                       supply pins
Metal1         rails on every row                      standard cells
=============  ======================================  ==============================

The specification's static IR-drop limit of 3% per rail is counted from the
block's TopMetal2 pins and shared between the levels, 2% for the top and 1%
for a partition, because their drops add. The chip's grid down to the straps is
outside this share.

===============  ===========  ============================================  ===========
Level            Share        Measured                                      Source
===============  ===========  ============================================  ===========
``spb_top``      2%           0.18% on VDD, 0.15% on VSS (estimate, the     run 015
                              partitions enter as their abstracts)
``spb_row``      1%           0.073%                                        run 007
===============  ===========  ============================================  ===========

Sign-off gave 96.4 mW for the top (run 015, an estimate for the same reason)
and 13.88 mW for one partition (run 007). Whether the top's figure includes
the partitions' own power has not been checked. The grid's DC current density
stays at or below 32.2% of the LEF's limit at the top (run 015, estimate) and
19.0% in the partition (run 007).

Routing layers and keep-outs
----------------------------

The block uses every routing layer up to TopMetal1 for its own signals and
TopMetal2 for its supply. The chip must therefore route no signal over the
block on any layer, and use TopMetal2 over it only to join the block's straps.

==================  ================================================================
Layer               Use inside the block
==================  ================================================================
Metal1              cell pins and rails
Metal2 to Metal4    top signals and pins, and the partitions' own signals, which
                    the partition's abstract obstructs over its whole core
Metal5              top signals, the bank straps, the trunk along each partition's
                    north edge
TopMetal1           top signals, straps, and the clock trunk in a lane of 24 um at
                    the centre of the die (x = 757.44 to 781.44 um on the new die)
TopMetal2           supply straps only
==================  ================================================================

The block carries fill cells. Metal fill and the kit's density rules have not
been judged for the partition (run 007), and the chip's own fill over the
block must not touch the TopMetal2 straps.

Timing views and corners
------------------------

``make handoff`` copies the views of both levels into ``build/handoff/`` with a
checksum of each file.

==============  ======================================  ===============================
View            ``spb_top``                             ``spb_row``
==============  ======================================  ===============================
layout          GDS with the partitions' and banks'     GDS
                layouts merged
abstract        not built yet                           LEF, Metal1 to Metal4
                                                        obstructed over the core
timing          not built yet                           Liberty at slow, typical and
                                                        fast, from the routed database
netlist         final Verilog                           final Verilog
parasitics      SPEF at slow, typical and fast          SPEF at slow, nominal and fast
constraints     ``spb_top_func.sdc``,                   ``spb_row_func.sdc``,
                ``spb_top_shift.sdc``,                  ``spb_row_shift.sdc``,
                ``spb_top_ports.sdc``                   ``spb_row_ports.sdc``
==============  ======================================  ===============================

=========  ====================  =======================  ===========  ==================
Corner     Standard cells        SRAM Liberty             Wires        Used for
=========  ====================  =======================  ===========  ==================
slow       1.08 V, 125 C         1.08 V, 125 C            capacitance  setup and hold
                                                          x 1.12
typical    1.20 V, 25 C          1.20 V, 25 C             reference    clock slew
                                                          rules
fast       1.32 V, -40 C         1.32 V, -55 C            capacitance  hold
                                                          x 0.88
=========  ====================  =======================  ===========  ==================

The kit gives the SRAM's Liberty at these three corners, so no figure rests on
a memory model with a typical view only. Its fast view is characterized at
-55 C, not at the -40 C of the standard cells, and the fast corner combines the
two. The wire corners scale the capacitance of the kit's reference extraction
rules by the spread of its other rule sets. All timing is signed off with 5%
OCV derates, 0.214 ns of setup and 0.05 ns of hold uncertainty.

The top's own timing at the flow and at sign-off reads each partition as its
Liberty view, so those figures are estimates. Flat timing (``make
check-flat-timing``) reads both levels' netlists and parasitics and is the
figure that closes a path through a partition.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's port registers,
not from the ``clk`` pin. The chip's tree must therefore deliver ``clk`` to the
block's pin earlier than to the ADC bank and the fit unit by the port
registers' insertion delay (2.638 ns at slow and 1.093 ns at fast in run 013,
estimates), or the budgets below move by the difference. Every input is
modelled as driven by ``sg13g2_buf_4`` and every output loads 10 fF. Minimum
delays are 0.

=====================  ===========  ===========  ===================================
Ports                  Input delay  Output       Mode
                                    delay
=====================  ===========  ===========  ===================================
``adc_*``              2.9 ns                    ``func`` and ``shift``
``fit_*``              3.2 ns       3.6 ns       ``func`` and ``shift``
``cfg_*``              40% of the   40% of the   ``func`` and ``shift`` (10 ns of
                       period       period       ``sc_clk`` in ``func``)
``scan_*``             50% of the   50% of the   ``shift`` (20 ns)
                       period       period
``scan_*``             10% of the   10% of the   ``func``, where they carry no data
                       period       period
=====================  ===========  ===========  ===================================

``rst_n`` and ``sc_rst_n`` are asynchronous at the pins and have no budget.
Inside, each is bounded to one period of its clock on its way to the
synchronizer. The fit port and the register port do not accept a transfer
while the logic behind them is in reset.

Open limits
-----------

The block is not signed off. These items stay open for integration, and each
is a row of ``signoff/pending`` unless noted.

* Setup at slow misses by 0.604 ns on 165 endpoints of the pairing unit and
  the fit port's column select, and hold at fast by 2 ps (sign-off, run 015,
  estimates). Flat timing on the same database gives -0.811 ns of setup and
  -0.024 ns of hold.
* Slew and capacitance exceed the Liberty limits on some long nets, and three
  clock pins see more than 150 ps of slew at typical (run 015).
* Two segments of the bus plan miss their figures: the ADC arc through
  ``u_row0`` (0.817 ns against 0.8 ns) and the fit segment (-0.065 ns).
* The comparison of the synthesized top with its RTL loses 588 registers that
  synthesis folded, and equivalence cannot describe ``u_row0``'s four scan
  return pins. The scan shift simulation stands in for those pins.
* The utilization of both levels exceeds its target on the old outline, which
  the rebuild on the outline above is to correct.
* The top has no abstract or Liberty view in the hand-off yet (not in the
  pending list), so the chip has to work from the GDS, the netlist and the
  parasitics.
* DRC and LVS of the top ran with the partition and the banks as black boxes,
  each clean in its own run, and the assembled layout has not been checked as
  one (not in the pending list).
* Every clock figure, pin position and chain length above comes from the old
  outline (runs 007, 013 and 015) and will be replaced by the closing run's.
