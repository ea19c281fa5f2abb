Broach-SPB integration notes
============================

Broach-SPB is handed to chip integration as one hard block, ``spb_top``, with
the four row partitions (``u_row0`` to ``u_row3``, all ``spb_row``) and the
16 SRAM banks placed inside it. The chip sees the top's pins, its supply straps
and its timing at the pins. The partitions and banks are never connected from
outside. This page collects what is needed to place and connect the block. The
port functions are in the Broach-SPB interface specification, and the pin order
in the Broach-SPB pin specification.

Release 1.0 (commit ``d3c9e7a``) is signed off and handed over (see Open limits
below). The outline is frozen, and every position and size here is measured on
the databases of run 022, whose floorplan release 1.0 keeps. Timing and power
figures come from the run records and carry their run. A figure that rests on
the partition's abstract or timing views at the top is marked as an estimate.

Outline
-------

==========================  ====================================================
Item                        Value
==========================  ====================================================
die of ``spb_top``          1,538.88 x 3,539.43 um (1:2.3), north edge short,
                            origin at the south-west corner
core of ``spb_top``         1,529.28 x 3,530.52 um, from (4.80, 3.78) um
``spb_row``                 1,529.28 x 374.22 um, four copies at x = 4.80 um,
                            from the south ``u_row3`` at y = 18.90 um,
                            ``u_row2`` at 419.58 um, ``u_row1`` at 820.26 um
                            and ``u_row0`` at 1,220.94 um
channels between rows       26.46 um (at most 30 um)
bank field                  y = 1,621.62 to 3,005.10 um, eight banks on each
                            flank of a spine from x = 421.44 to 1,117.44 um
north band                  y = 3,005.10 um to the core's north edge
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

The order of every pin is listed in the Broach-SPB pin specification, and
``flow/top_pins.tcl`` places them from that order. In the floorplan of run 022
the 869 north pins run from x = 144.48 um (``adc_data0[0]``) to 1,394.40 um
(``rst_n``), with ``clk`` at 1,392.96 um. The west pins run from
y = 3,414.18 um (``sc_clk``) down to 3,353.70 um (``cfg_rdata[15]``), and the
scan pins lie at x = 996.96 to 1,000.80 um.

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

A root buffer at the ``clk`` pin drives one head for each group of sinks (the
port registers, the other registers, the banks' write registers, the clock
gates and the banks) and a trunk down the spine. The trunk has a buffer in
each channel, which drives the next channel and, through delay buffers and a
pin driver, the ``clk`` pin of the partition below it. Its wires take
TopMetal1 in a lane at the centre of the die over the partitions and Metal3
to Metal5 along the channels (43% of their length on TopMetal1 in run 027;
see the bus plan, section Clock trunk). Delay buffers bring every partition pin to the latest one
and every group to the partitions' registers. These groups are set apart on
purpose:

* The port registers stay 0.1 ns ahead, within the port skew window.
* The banks' write registers are clocked 0.4 ns later, because their data
  comes a long way from the pairing unit and their requests into the banks
  have time to spare (run 022).
* The pairing unit's last stage (its pair registers) and the record registers
  are clocked 0.4 ns later as well, because the paths into them, through the
  table multiplexers and the tilt correction, held the worst setup of run 029,
  and the records reach the banks' write registers, which lag by as much
  (run 030).
* The pairing unit's tilt register and its column selects are clocked early,
  by up to 0.6 ns and 0.5 ns, as far as the tree allows without delaying the
  rest, since their own inputs come from configuration and the phase register
  through one gate (runs 023 and 024).
* The banks themselves are clocked early, by an advance that shares the slack
  between the requests into the banks and their read data.

The flow's figures after the tree are at slow with placement wires, so they
are estimates. In run 019 the four partitions' ``clk`` pins lay within
0.051 ns of each other (1.544 to 1.595 ns), and register latency ran from
2.40 ns (the banks) to 3.48 ns (the pairing tables behind their clock gates).
In run 022 the banks' write registers have a mean latency of 3.348 ns. On the
routed top of run 027, with the flow's extracted wires (its final report, the
top's own registers only), ``clk`` reaches the registers from 2.386 to
4.461 ns at slow (mean 3.186 ns; the early end is the pairing unit's tilt
group and the late end the banks' write registers, both set apart on purpose)
and from 1.073 to 1.456 ns at fast (mean 1.401 ns); ``sc_clk`` from 0.456 to
0.539 ns at slow and 0.183 to 0.230 ns at fast. Paths inside the block are the
block's own concern, so the chip needs only the insertion delay at the pins.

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
partitions to ``scan_out[i]``. At the top a chain enters each clock group of
the tree once, through a lock-up latch that is open while the clock of the
flip-flop before it is low, and chain 0 ends with the ``sc_clk`` flip-flops
behind such a latch (21 latches in the four chains). The ten synchronizer
flip-flops are not in any chain. Each partition holds 407 flip-flops of every
chain, its 10 spare flip-flops included, and the top's own segment of every
chain holds 1,495, its spares included (run 034). A chain is therefore 3,123
flip-flops long. In ``func`` the ``scan_out`` pins show the last
flip-flop of each chain and toggle, and ``scan_in`` is ignored.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V nominal). The banks'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block. The supply
pins are the block's TopMetal2 straps, VDD and VSS pairs of 4.00 um width and
4.00 um spacing that run east to west across the whole core
(x = 4.80 to 1,534.08 um). Their pitch is 100.17 um, a quarter of the
partition pitch, and the first VDD strap is centred 20 um inside ``u_row3``
(y = 38.90 um). One more pair lies in the south band and in each channel
between partitions, with VDD from y = 4.00, 400.00, 800.00 and 1,200.00 um.
That makes 39 straps of each net (run 022). The chip's grid joins these straps
on TopMetal2.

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

===============  ===========  ============================================  ======================
Level            Share        Measured                                      Source
===============  ===========  ============================================  ======================
``spb_top``      2%           0.348% own drop, on VSS (static, with ideal   ``check-ir-budget``,
                              supplies at the 39 TopMetal2 pin shapes of    run 032
                              each net; an estimate, since the top's power
                              counts each partition from its own run)
``spb_row``      1%           0.057% own drop, on VDD                       ``check-ir-budget``,
                                                                            run 032
both levels      3%           0.235% on VDD (0.178% to the partitions'      ``check-ir-budget``,
                              pins, 0.057% inside)                          run 032
===============  ===========  ============================================  ======================

Sign-off gave 106.08 mW for the top with its four partitions (run 032, an
estimate: each partition counts with the 14 mW of its own run, and activity
comes from a run without cell delays, so glitch power is left out) and
14.00 mW for one partition (run 017). The grid's DC current density reaches
33.79% of the LEF's limit at the top and 11.36% in the partition
(``check-grid-current``, run 032).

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
Metal5              top signals and the bank straps
TopMetal1           top signals, straps, and the clock trunk in a lane of 24 um at
                    the centre of the die (x = 757.44 to 781.44 um)
TopMetal2           supply straps only
==================  ================================================================

The block carries fill cells. Metal fill and the kit's density rules have not
been judged for the partition (run 007), and the chip's own fill over the
block must not touch the TopMetal2 straps. At global routing the top also
obstructs Metal2 to Metal4 across the whole die width over each partition,
2 um clear of its pin edges, so that nets cross a partition on Metal5 or
TopMetal1 only (run 022). The finish stage removes these obstructions, so the
hand-off views do not carry them.

Timing views and corners
------------------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/``, with a manifest that names the database and command
behind each file and a checksum of each file. Run 032 wrote release 1.0's set.

==============  ======================================  ===============================
View            ``spb_top``                             ``spb_row``
==============  ======================================  ===============================
layout          GDS with ``spb_row`` as an empty        GDS
                cell, and GDS with the partitions'
                and banks' layouts merged
abstract        LEF (``write_abstract_lef``)            LEF, Metal1 to Metal4
                                                        obstructed over the core
timing          Liberty at slow, typical and fast       Liberty at slow, typical and
                (``write_timing_model``)                fast, from the routed database
netlist         final Verilog                           final Verilog
parasitics      SPEF at slow, typical and fast          SPEF at slow, typical and fast
constraints     ``spb_top_func.sdc``,                   ``spb_row_func.sdc``,
                ``spb_top_shift.sdc``, with the port    ``spb_row_shift.sdc``, with the
                budgets taken from the layout's clock   port budgets taken from the
                arrival                                 layout's clock arrival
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

Every budget counts from the clock pin of one register of its clock, not from
the block's clock pin. The constraints take each register's arrival midway
between early and late, average it over all the top's own registers with the
banks left out, and choose the register whose arrival differs least from that
mean, by the larger of its differences at slow and at fast. The hand-off's SDC
files name that clock pin as the reference pin of every port delay. The chip's
tree must therefore deliver ``clk`` to the block's pin earlier than to the ADC
bank and the fit unit by that register's insertion delay, or the budgets below
move by the difference. On the layout of ``main`` (run 041) that register is
``reg_wdata[7]``, whose clock arrives 3.331 ns after the block's ``clk`` pin
at slow and 1.465 ns at fast, and the ``sc_clk`` reference is
``cfg_rdata[15]`` at 0.519 and 0.215 ns. Release 1.0's figure was not
recorded, so for that release it must be read at the reference pin from the
handed-over netlist and SPEF.
Every input is modelled as driven by ``sg13g2_buf_4`` and every output loads
10 fF. Minimum delays are 0.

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

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later functional change
can be made in the metal layers alone. Every cluster contains the same cells,
named ``spare_<cluster>_<role>``:

=========================  =====  ============================================
Cell                       Count  Roles
=========================  =====  ============================================
``sg13g2_inv_1``           2      ``inv_0``, ``inv_1``
``sg13g2_nand2_1``         2      ``nand_0``, ``nand_1``
``sg13g2_nor2_1``          2      ``nor_0``, ``nor_1``
``sg13g2_a21oi_1``         1      ``aoi``
``sg13g2_o21ai_1``         1      ``oai``
``sg13g2_mux2_1``          1      ``mux``
``sg13g2_buf_8``           1      ``buffer``, for a weak driver or a long wire
``sg13g2_dlygate4sd3_1``   1      ``delay``, for a hold repair
``sg13g2_antennanp``       2      ``diode_0``, ``diode_1``, for an antenna
                                  repair on a rerouted net
``sg13g2_sdfrbpq_1``       2      ``flop_0``, ``flop_1``
``sg13g2_tielo``           4      ``tielo_0`` to ``tielo_3``
``sg13g2_tiehi``           1      ``tiehi_0``
=========================  =====  ============================================

Every input of a spare is tied and every gate output is left open. A tie
drives at most 8 inputs, the kit's fanout limit, and its load stays far below
the 300 fF ``max_capacitance`` of the tie cells at slow. The flip-flops are
the scan flip-flops of the rest of the netlist, and each one is a clock sink
of the tree like any register. Its ``CLK`` hangs from the tree of the clock
group of the registers beside it, ``D`` is tied low, ``RESET_B`` is tied
high, ``SCE`` is on the scan enable, and it has its own place in a scan chain
(``SCD`` from the flip-flop before it, ``Q`` to the one after it).
``flow/spares.tcl`` builds one cluster at a given point, and both levels use
it.

In ``spb_row`` there are 20 clusters, 400 cells in all, on a grid of 10
columns by 2 rows over the whole core, at a pitch of 152 um in x and 183 um
in y. Each cluster starts at its grid point, x = 80.8 um plus a multiple of
152.0 um and y = 95.4 or 278.8 um in the partition's own coordinates, and
takes about 25 um by four rows from there.
They are added after global placement, legalized with the rest of the logic
and then fixed, so no later stage moves them. All 40 flip-flops are on
``clk``, because every register near the grid points is. The chains take
them by location like any other flip-flop (8 to 14 in each chain), and each
chain is 407 flip-flops long in a partition.
Because the four rows are copies of one partition, each of its spares exists
four times in the block.

In ``spb_top`` there are 18 clusters, about 1% of its 27,124 synthesized
cells. Ten lie in the north band, in the most crowded squares of 150 um near
the fit port, the pairing unit, the register master, the top's registers, the
event control and the ADC station, and eight lie in the spine, one beside
each row of banks, a third of the spine's width in from its edges. None lies
in the mouth of a bank channel. The flip-flops of the cluster among the
register front end are on ``sc_clk``, and the others take the clock group of
the nearest register of the tree. At the top the clusters' tied inputs share
their tie cells with the logic around them, as every tied pin there does, so
a change disconnects a spare's input from a shared tie net.

A metal-only change uses the spares as follows:

* A spare flip-flop takes the place of a register by rewiring only ``D``
  (from its tie to the new logic) and ``Q`` (to the new loads). ``CLK``,
  ``SCE`` and ``SCD`` stay, and ``Q`` keeps driving the next flip-flop of its
  chain, so neither the tree nor the chains change. The flip-flop should come
  from the clock group of the logic that it joins, because another group at
  the top is up to 0.4 ns early or late. A register that needs the reset also
  moves ``RESET_B`` from its tie to the level's synchronized reset.
* A spare gate is used by moving its inputs from their tie to the logic's
  nets and connecting its output. An input that is not needed stays on the
  tie, and a tie left with no load stays in place.
* New wires must not break an antenna rule, since no diode can be added. A
  long new net takes one of the cluster's diodes instead.

The spare map of each level is part of the hand-off set
(``spb_row/spb_row_spares.txt`` and ``spb_top/spb_top_spares.txt``), written
by ``flow/spare_map.tcl`` from the final database. It has one line for every
spare cell, with its name, its cell, its clock group (for a flip-flop only)
and the lower-left corner of its place in um, in the level's own
coordinates. At the top the clock group is the name of the tree group
(``clock_registers``, for example), and in the partition the clock net that
the group had before the tree was built.

Open limits
-----------

Release 1.0 is commit ``d3c9e7a``. Both levels pass the sign-off command in
one clean ``make signoff`` at that commit (run 032), also with
``--release``, and every own check of the project passes in that run, flat
timing of both levels included. These items stay open for integration, and
each is a row of ``signoff/pending`` unless noted.

* Global route of the top ends with 62 gcells of overflow at the bank
  channels' mouths and -0.164 ns of setup (runs 030 to 032), against the
  rule for starting detailed routing; detailed routing ends clean, and the
  ECO closes timing. A change that meets the rule in a trial is recorded
  with run 032 and is not in the release's flow.
* DRC and LVS of the top ran with the partition and the banks as black boxes
  (run 032), each clean in its own run, and the assembled layout has not been
  checked as one (not in the pending list).
* The tie cells at ``u_row3``'s unused point inputs carry up to 716 fF,
  against the 300 fF ``max_capacitance`` of ``sg13g2_tielo``; their nets are
  constant and not checked by the timer or sign-off (not in the pending
  list).
