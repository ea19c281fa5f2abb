Broach-SPB bus plan
===================

Every wide bus of ``spb_top`` runs north and south along the central spine and
through the row partitions, and none of them has a station. The ADC samples
leave the ADC station at the north pins and reach all four rows in the next
cycle, and the points come back to the top in one cycle as well. The latency
budget in the Broach-SPB specification (section Pipeline and latency) counts on
exactly one edge each way, so this plan splits those two cycles between the top,
the partitions and the channels, and the partition budgets below follow from the
split.

Figures in this plan come from run 041 unless a table names another run.
Run 041 is the layout of ``main``: the top of run 040, laid out with the
repair rule for partition nets described below, with its ECO stage run again,
and run 039's ``spb_row`` unchanged. The figures
are timed flat across both levels at the slow corner, with both levels' final
netlists and extracted parasitics, and the layer, feedthrough and stations
columns of the segment table are compared with that run's routed top.

Buses and segments
------------------

=========================  ==============================  ===================  ==================  ==========================================  ============
Bus                        Segment                         Layer                Feedthrough         Stations and repeaters                      Slack (ns)
=========================  ==============================  ===================  ==================  ==========================================  ============
ADC samples                pins to ADC station             Metal2 to Metal4     none                station at the pins, port buffers, hold     0.801
                                                                                                    cells
ADC samples                station to ``u_row0`` through   Metal2 to TopMetal1  none                repeaters in the north band and the spine,  2.252
                           the spine                                                                at most 800 um between repeaters, 8x
                                                                                                    buffers on wires over 300 um, partition
                                                                                                    input buffers
ADC samples                through ``u_rowk``              Metal2 to Metal4     slot s to s-1       one buffer per arc within 0.55 ns           2.252
ADC samples                channel between partitions      Metal2 to Metal4     none                none                                        2.252
ADC samples                own slot to the input register  Metal2 to Metal4     none                input register, port buffers, hold cells,   2.252
                           of ``u_rowk``                                                            repeaters in the partitions
Points                     own register to the north pins  Metal2 to Metal4     none                port buffers                                4.003
                           of ``u_rowk``
Points                     through ``u_rowk``              Metal2 to Metal4     slot s to s+1       one buffer per arc within 0.55 ns           4.003
Points                     ``u_row0`` to the pair units    Metal2 to Metal5     none                none                                        4.003
                           through the spine
Timed reset                reset synchronizer to           Metal2 to TopMetal1  ``rst_n`` to        buffers per arc within 0.8 ns, partition    1.655
                           ``u_row3``                                           ``rst_thru_n``      input buffers, repeaters in the north
                                                                                                    band and the spine, at most 800 um
                                                                                                    between repeaters, 8x buffers on wires
                                                                                                    over 300 um
Register bus               master to ``u_row0``, then row  Metal2 to Metal4     none                one register per partition, port buffers,   2.715
                           to row                                                                   partition input buffers, repeaters in the
                                                                                                    north band, the spine and the partitions,
                                                                                                    at most 800 um between repeaters, 8x
                                                                                                    buffers on wires over 300 um
Register responses         row to row, then ``u_row0`` to  Metal2 to Metal4     none                one register per partition, port buffers    3.940
                           the master
Scan chains                south pins to ``u_row3``, then  Metal2 to Metal5     ``scan_ret`` to     one buffer per arc within 0.8 ns, port      16.792
                           north through the rows                               the south           buffers, hold cells, partition input
                                                                                                    buffers, repeaters in the north band, the
                                                                                                    spine and the bank channels, at most 800
                                                                                                    um between repeaters, 8x buffers on wires
                                                                                                    over 300 um
Scan enable                south pin to the top through    Metal2 to Metal4     ``scan_en`` to      buffers per arc within 0.8 ns, port         constant
                           every row                                            ``scan_en_thru``    buffers
Fit request and bank data  fit pins to the banks and back  Metal2 to Metal5     none                registers as in the fit budget, port        1.391
                                                                                                    buffers, hold cells, repeaters in the
                                                                                                    north band, the spine and the bank
                                                                                                    channels, 8x buffers on wires over 300 um
Clock                      trunk over the partitions       Metal3 to TopMetal1  none                one buffer in each channel, pin drivers,    no data path
                                                                                                    delay buffers
=========================  ==============================  ===================  ==================  ==========================================  ============

A layer range such as Metal2 to Metal4 includes the layers between. The
feedthroughs run mostly on the vertical Metal2 and Metal4 (91% of the points'
and 93% of the samples' wire in run 041) and turn on Metal3. Every other
segment also takes Metal3, where it turns across the north band, a partition, a
channel or a bank channel. The top obstructs Metal2 to Metal4 beside the
partitions, so a top net crosses a partition only on Metal5 or TopMetal1. In
the spine the router puts 7% of the samples' length on Metal5 and TopMetal1, so
that segment names every signal layer of the top. The timed reset puts 15% of
its 3,951 um on TopMetal1 and 1% on Metal5, and names every signal layer as
well. The points' spine segment and the scan chains put 3% to 6% on Metal5 and
at most 1% on TopMetal1, and name Metal2 to Metal5. Elsewhere the layers
outside the range carry 4% at most (TopMetal1 on the register bus).

The stations and repeaters column names the kinds of cell on a segment, and
every kind that the database holds there is named. The terms are these:

* A station is a register on the bus. The long buses have none, so the only
  stations are the ADC registers at the pins, each row's input register, the
  register bus's register in each partition and the registers of the fit
  budget.
* A port buffer is the buffer that the flow puts on every switching port of its
  level, the top's pins or a partition's ports.
* A hold cell is a delay cell from hold repair.
* A partition input buffer is a buffer at the top whose only load is one
  partition input. The top's repair after global placement puts a 4x buffer
  beside every partition input whose net comes from more than 40 um away, so
  that the partition sees the transition it was signed off with. Every ADC
  input of ``u_row0`` has one.
* An arc buffer is one of the cells that carry a feedthrough from a
  partition's input to its output. The ADC, point and ``scan_ret`` arcs have
  one buffer each. The ``rst_n`` arc has its port buffers and one repeater, and
  the ``scan_en`` arc runs through the partition's buffer tree of ``scan_en``.
  An arc's budget is what the partition's own port delays leave it of the
  cycle: 0.55 ns for the ADC and point slots, and 0.8 ns for the timed reset
  and both scan arcs (see "Partition budgets").
* Any other repeater is named by where it stands: the north band, the spine
  between the bank flanks, the bank channels, the channels between the
  partitions, the south band under ``u_row3``, or inside the partitions.

The top's repair after global placement spaces the repeaters of every net but
the banks' own at most 800 um apart, and moves each repeater of a net that
only passes the bank field from its bank channel into the spine, at the same
height, both before the repair and after it. A net that reaches a partition
input is never one of the banks' own: where such a net also feeds a cell
beside the banks, as the timed reset feeds the reset of a bank's write
register, its partition inputs get a buffer of their own in the spine, fed
from the net before the buffers beside the banks that drive it, and the flow
stops if a partition net keeps a pin beside the banks. It then makes every 1x to 4x buffer on a wire longer than 300 um an 8x
buffer (``sg13g2_buf_8``). In the table, at most 800 um between repeaters
means that no wire of the segment at the top reaches more than 800 um from its
driver to a load, counted from pin to pin along x and y. 8x buffers on wires
over 300 um means that every buffer at the top whose net spans more than
300 um (half the perimeter of its pins) drives at least as strongly as
``sg13g2_buf_8``.

On run 041's routed top 14 of the 15 rows agree with the database. The
register responses name no repeater at the top, since their longest top net is
672 um. The ADC samples' spine segment misses three rules of the flow's own.
The segment table keeps those rules, and the misses are these:

=========================  ================================  ==============================================
Segment                    Planned                           Measured in run 041
=========================  ================================  ==============================================
ADC samples, station to    at most 800 um between repeaters  804.6 um (``net47655``)
``u_row0``
ADC samples, station to    8x buffers on wires over 300 um   three 4x buffers on wires of 382 to 385 um
``u_row0``                                                   (``wire46178``, ``wire46179``, ``wire46182``)
ADC samples, station to    repeaters in the north band and   also 19 repeaters in the bank channels, at
``u_row0``                 the spine                         most 13.7 um from the spine (``place39558``
                                                             and 18 more)
=========================  ================================  ==============================================

The 19 repeaters in the bank channels are on nets that only pass the bank
field. The top's repair after global placement moves them to the spine's edge
before it runs and again after, and the legalization of detailed placement
then puts them back a few um inside the channels' mouths. ``net47655`` is
driven by ``wire47656``, an ``sg13g2_buf_8`` in the north band that the repair
at global route inserts, and after the legalization that follows that repair
its wire reaches 4.6 um past the limit. The three 4x buffers come from the
repair at the clock tree stage, which neither moves repeaters nor makes them
8x. These misses are for the top's flow to close.

The slack of a segment is the worst setup or recovery slack of any path
through its pins, at the slow corner, in ``func`` (``shift`` for the scan
chains), and the column gives run 041's figures. Segments of one bus share the
figure of the bus's worst path. A partition input is represented by the first
cells behind it and an output by the cell that drives it. The timed reset ends
at the register that each partition puts on ``rst_n`` (see the design review,
case 15), and its slack is the recovery check there. ``scan_en`` is held
constant in both modes, so its own paths are buffered but not timed.

In run 041 the ADC path through ``u_row0``'s strobe feedthrough
(``adc_in_strobe[3]`` to ``adc_out_strobe[2]``) gives 2.252 ns to every ADC
segment after the pins, the points have 4.003 ns, and the fit segment has
1.391 ns, at the read data register ``u_fit_port.bank_data_q[286]``. The ADC
segment from the pins has the least slack of the buses, 0.801 ns, on
``adc_strobe`` to the enable of the sample gate
(``u_adc_station.u_sample_gate.u_cell/GATE``). A hold cell (``hold48337``, an
``sg13g2_dlygate4sd3_1``) stands on that path, and the top's own timing with
its final parasitics gives it 0.739 ns.
``make check-bus-plan`` fails a segment whose slack is negative or more than
0.10 ns below the column, and passes a larger figure.

Outbound cycle
--------------

The station registers the samples at edge 1, and the input register of each
row captures its own slot at edge 2. Row 3 is the farthest, because its slot
passes three partitions on the way. The cycle is split into the parts below,
and each part's budget is the latest arrival at its far end, counted from the
station's clock (the mean clock arrival at the station registers that drive
the spine). Each far end includes the parts before it, so the first part that
misses its budget is the one that overspent.

The partition is signed off with 4.5 ns for its own slot, counted from its own
clock, which row 3's north pins must meet, and with 0.55 ns for each arc
(see "Partition budgets"). Three arcs, each with the channel below it, take
1.65 ns of that, so station and spine have until 2.85 ns to reach ``u_row0``'s
north pins, and that is also the partition's delay for slot 3. Of those, the
station registers get 0.8 ns from their clock to their outputs: the
clock-to-output delay of ``sg13g2_sdfrbpq_2`` at slow with the spine's first
wire is about 0.5 ns, and the registers of the station spread about 0.3 ns
around their mean clock. The spine then has 2.05 ns for about 1.3 mm from the
north band to ``u_row0``. Row 3 has the rest of the cycle after the setup
uncertainty, 7.142 - 0.214 - 4.5 = 2.428 ns, for its own path to the input
register, so that register's data pin is due at 6.928 ns with its setup time.

Release 1.0's split gave station and spine 1.1 ns and each arc 0.8 ns, and
left 0.9 ns of margin at row 3's north pins. The spine took 2.97 ns there
(run 033) and every arc less than 0.4 ns, so the split was derived again for
release 1.1 from the arcs that the partition measures. The budget has no
margin at row 3's north pins now; the margin is in each part's own figure.

=============================  ==========================  ===========  ============
Part                           Far end                     Budget (ns)  Run 041 (ns)
=============================  ==========================  ===========  ============
station clock to output        station outputs             0.800        0.979 *
spine                          ``u_row0`` north pins       2.850        2.199
arc through ``u_row0``         ``u_row0`` south pins       3.400        2.531
channel                        ``u_row1`` north pins       3.400        2.577
arc through ``u_row1``         ``u_row1`` south pins       3.950        2.712
channel                        ``u_row2`` north pins       3.950        2.726
arc through ``u_row2``         ``u_row2`` south pins       4.500        3.012
channel                        ``u_row3`` north pins       4.500        3.053
row 3's own slot               ``u_row3`` input registers  6.928        4.351
=============================  ==========================  ===========  ============

A far end is read at every bit of the bus that crosses it, all slots
together. A partition input is read at the first cells behind the pin and an
output at the cell that drives it, so a channel includes the short wires on
both sides of the partition edge, and the partition's budget for an arc
includes the channel below it. Station outputs are the outputs of the
registers that drive the spine, and the input registers are read at their
data pins with the flip-flop's setup time added.

The column gives run 041's routed figures and marks a miss with ``*``. The
station registers drive the first 800 um of the spine and settle 0.979 ns after
their clock, against their 0.8 ns, the latest being a data bit of row 3's
samples (``row_adc_data[617]``). The spine then takes 1.221 ns, so the samples reach
``u_row0``'s north pins at 2.199 ns, 0.65 ns inside the budget, and every far
end after the station meets its own. The arcs take 0.14 to 0.33 ns each and
the channels at most 0.05 ns, row 3's north pins see the samples at 3.053 ns,
and its input registers at 4.351 ns with setup, 2.58 ns before the budget. The
miss at the station outputs is thus spent within the station's and the spine's
2.85 ns together, and it stays open for the top's flow to close.

Return cycle
------------

The points of row ``r`` leave a register in the row at edge ``13 + 4k + i``
and are registered at the top one edge later. The return mirrors the
outbound cycle, counted from row 3's clock (the mean clock arrival at its
registers). The partition is signed off with an output delay of 4.5 ns on its
own points, so row 3 has 2.428 ns from its clock to its north pins. Each arc
with the channel below it gets 0.55 ns, as outbound, which reaches ``u_row0``'s
north pins by 4.078 ns; the spine from ``u_row0`` to the pair units in the
north band gets 1.95 ns, which leaves 0.9 ns to 6.928 ns for the wire in the
north band and the register's setup.

=============================  ==========================  ===========  ============
Part                           Far end                     Budget (ns)  Run 041 (ns)
=============================  ==========================  ===========  ============
row 3's own slot               ``u_row3`` north pins       2.428        1.223
channel                        ``u_row2`` south pins       2.428        1.287
arc through ``u_row2``         ``u_row2`` north pins       2.978        1.653
channel                        ``u_row1`` south pins       2.978        1.666
arc through ``u_row1``         ``u_row1`` north pins       3.528        2.011
channel                        ``u_row0`` south pins       3.528        2.031
arc through ``u_row0``         ``u_row0`` north pins       4.078        2.381
spine                          pair unit inputs            6.028        2.395
=============================  ==========================  ===========  ============

Pair unit inputs are the first cells past the spine's repeaters on the nets
from ``u_row0``'s point outputs.

In run 041 row 3's points leave its north pins 1.223 ns after its clock,
cross the three channels and arcs in 1.15 ns more, and reach the pair units
at 2.395 ns, 3.6 ns inside their budget.

Partition budgets
-----------------

Every copy of ``spb_row`` is the same design, so a port's budget covers the copy
in which that port has the least room. For a feedthrough this is the latest
arrival that its slot can have in any copy. Slot ``s`` of the ADC bus carries
the samples of row ``k + s`` in ``u_rowk``, so it still has ``s`` arcs to go and
arrives ``0.55 s`` ns before the own slot of row 3 would. The matching output
then gets what is left of the cycle after one arc:

    output delay = period - 0.214 - input delay - 0.55

which holds every arc to 0.55 ns without a timing exception. The point slots
run the other way, and input slot ``s`` arrives one arc later for every hop
behind it. Budgets count from the mean clock arrival at the registers, so the
insertion delay of the partition's tree cancels.

Release 1.0 gave every arc 0.8 ns. An arc of a slotted bus is one buffer
across the partition's height, and it takes 0.30 to 0.39 ns at slow in the
partition's own sign-off and 0.31 to 0.37 ns between copies at the top
(run 034's partition, on its own final parasitics and on global route's
estimate of the top). Station and spine had 1.1 ns of the outbound cycle and
took 2.968 ns in run 033, so release 1.1 derives the split again: 0.55 ns an
arc, which leaves station and spine 2.85 ns up to ``u_row0``'s north pins.
At 0.5 ns an arc the partition's repair doubled the area of its feedthrough
buffers (6,051 to 12,147 um2) and the routed partition came to 54.1%
(run 036, trial P2).

The timed reset, the scan return and the scan enable pass through all four
copies without a register, so no slot tells their copies apart and one pair of
delays holds at all four: the input delay is the latest arrival at any copy
(``u_row3``'s, after three arcs) and the output delay what the copies below
need at the latest (``u_row0``'s, before three arcs). Their arcs keep 0.8 ns,
since the reset's arc through its port buffers and a repeater takes 0.47 ns.

======================================  ==========  =========================
Ports                                   Direction   Delay in ``func`` (ns)
======================================  ==========  =========================
``adc_in_*`` slot 0                     in          4.5
``adc_in_*`` slot 1, 2, 3               in          3.95, 3.4, 2.85
``adc_out_*`` slot 0, 1, 2              out         2.428, 2.978, 3.528
``pt_out_*`` slot 0                     out         4.5
``pt_in_*`` slot 0, 1, 2                in          2.428, 2.978, 3.528
``pt_out_*`` slot 1, 2, 3               out         3.95, 3.4, 2.85
``rst_n``                               in          3.9
``rst_thru_n``                          out         2.228
``reg_in_*``                            in          3.6
``reg_rdata_in_*``                      in          3.0
``reg_out_*``, ``reg_rdata_out_*``      out         3.0
``row_id``                              in          3.0
``scan_in``                             in          40% of the period
``scan_out``                            out         40% of the period
``scan_en``, ``scan_ret_in``            in          50% of the period
``scan_en_thru``, ``scan_ret_out``      out         period - 0.214 - 50% of
                                                    the period - 0.8
======================================  ==========  =========================

Minimum delays are 0 on every port. The same rules give the ``shift`` budgets
with a period of 40 ns. ``scan_en`` is held by case analysis in both modes, and
``rst_n`` is held high in ``shift``. The register bus is registered once in
every partition, so each hop is a full cycle; a request gets 3.6 ns to reach
``u_row0`` from the register master in the north band over the spine, and
every other hop 3.0 ns on each side. ``row_id`` is tied to a constant for each
copy at the top, but it keeps an ordinary input delay.

At every copy
-------------

The same budgets must hold in each of the four copies, where the top and the
other copies, not a timing model, drive the ports. For an input, the check
takes the latest arrival at the first cells behind the pin, less the mean
late clock arrival at that copy's registers. For an output, it takes the
cycle less the setup uncertainty and the earliest required time at the cell
that drives the pin, plus the mean early clock arrival at the copy's
registers. Either figure compares directly with the partition's delay. Only
paths that ``clk`` launches and captures count, since the partition's delays
count from ``clk``: a path that ``sc_clk`` launches or captures is held by the
top's path delay between the two clocks, which counts from neither clock's
arrival, and the segment slack below judges it. In ``func`` the scan return of
chain 0 is such a path, from ``u_cfg.request`` to ``scan_out[0]``. A scan port
that no path of ``clk`` reaches in ``func`` reads ``no arrival`` (an input) or
``not timed`` (an output) and passes, since the scan ports carry no test data
in that mode.

The table gives run 041's routed figures, in ns from each copy's own clock.
A copy's port that the top ties to a constant (unused slots, ``row_id``) or
holds by case analysis (``scan_en``) reads ``constant``, an output that
nothing uses reads ``unused``, and a miss is marked with ``*``.

====================  ==========  ==========  ==========  ==========  ==========  ==========
Ports                 Direction   Delay (ns)  u_row0      u_row1      u_row2      u_row3
====================  ==========  ==========  ==========  ==========  ==========  ==========
``adc_in_*`` slot 0   in          4.500       1.933       2.326       2.535       2.872
``adc_in_*`` slot 1   in          3.950       1.975       2.124       2.538       constant
``adc_in_*`` slot 2   in          3.400       1.928       2.216       constant    constant
``adc_in_*`` slot 3   in          2.850       1.953       constant    constant    constant
``adc_out_*`` slot 0  out         2.428       1.857       1.938       1.886       constant
``adc_out_*`` slot 1  out         2.978       2.088       2.117       constant    constant
``adc_out_*`` slot 2  out         3.528       2.253       constant    constant    constant
``pt_in_*`` slot 0    in          2.428       1.315       1.226       1.280       constant
``pt_in_*`` slot 1    in          2.978       1.634       1.596       constant    constant
``pt_in_*`` slot 2    in          3.528       1.987       constant    constant    constant
``pt_out_*`` slot 0   out         4.500       0.541       0.840       1.154       1.414
``pt_out_*`` slot 1   out         3.950       0.278       0.696       1.027       constant
``pt_out_*`` slot 2   out         3.400       0.325       0.886       constant    constant
``pt_out_*`` slot 3   out         2.850       0.393       constant    constant    constant
``reg_in_*``          in          3.600       2.695       1.488       1.576       1.522
``reg_out_*``         out         3.000       1.696       1.788       1.717       unused
``reg_rdata_in_*``    in          3.000       1.524       1.433       1.493       constant
``reg_rdata_out_*``   out         3.000       0.429       1.419       1.330       1.386
``row_id``            in          3.000       constant    constant    constant    constant
``rst_n``             in          3.900       2.422       2.838       3.370       3.846
``rst_thru_n``        out         2.228       2.142       1.677       1.132       unused
``scan_en``           in          3.571       constant    constant    constant    constant
``scan_en_thru``      out         2.557       constant    constant    constant    constant
``scan_in``           in          2.857       1.576       1.493       1.549       1.601
``scan_out``          out         2.857       0.391       1.090       0.993       1.032
``scan_ret_in``       in          3.571       1.512       1.780       2.206       2.566
``scan_ret_out``      out         2.557       1.809       1.395       0.906       0.479
====================  ==========  ==========  ==========  ==========  ==========  ==========

In run 041 every port meets its delay at every copy. The timed reset leaves
the reset gate ``_40961_`` in the north band and passes
``partition_branch_142164`` (an ``sg13g2_buf_8`` at (1114.8, 3419.0) um in the
north band) and two ``sg13g2_buf_8`` in the spine (``wire42172`` and
``wire42171``) on its way to ``partition_input_75545842``, the buffer in front
of ``u_row0/rst_n``. No cell of the segment stands in the bank channels, and
its longest top wire is 726 um (``net42170``). The reset reaches ``u_row0`` at
2.422 ns, ``u_row1`` at 2.838 ns, ``u_row2`` at 3.370 ns and ``u_row3`` at
3.846 ns, so each arc with its channel adds 0.42 to 0.53 ns. The tightest
ports are ``rst_n`` at ``u_row3``, 0.054 ns inside its 3.9 ns, and
``rst_thru_n`` of ``u_row0`` (2.142 ns against 2.228 ns).


Pin window
----------

All signal pins of a partition lie on its north and south edges, in one window
centred on the partition and under the spine. A position in the window is one
x coordinate on both edges, so a south pin lies exactly under the matching north
pin of the partition below and the channel wires are straight. Within a slotted
bus, bit ``b`` of slot ``s`` takes position ``4b + s``, so a feedthrough moves
by one position from north to south.

=================================  ====================  ==========
Group                              Positions             Count
=================================  ====================  ==========
ADC slots (180 data bits and the   ``4b + s``            724
strobe, four slots)
point slots (38 data bits, valid   724 + ``4b + s``      160
and done, four slots)
register request and response      884 onwards           47
reset, scan and ``row_id``         931 onwards           12
=================================  ====================  ==========

Pins alternate between Metal2 and Metal4, and each keeps a free track beside it
on its own layer, so a position takes one track pitch of 0.48 um. The 943
positions and a gap of 13 pitches on either side of ``clk`` give a window of
464.16 um (x = 532.80 to 996.96 um in the partition of run 017), centred on a
partition of 1,529.28 um.
The partition is as wide as the top's core, rounded down to the site grid, so
these figures follow the top's plan. ``clk`` sits at the centre of the north
edge on Metal4.

The partition's power grid keeps TopMetal1 clear in a lane of 24 um around the
centre. Its strap pairs are placed symmetrically about the centre at a pitch of
78.72 um, so the lane falls in the middle of a 72 um gap between two pairs.

Clock trunk
-----------

The trunk leaves one ``sg13g2_buf_16`` where the spine meets the bank field and
has one more ``sg13g2_buf_16`` in the channel north of each partition, which
drives the next channel's trunk buffer and that partition's branch. Since run
019 each partition's ``clk`` pin is balanced on its own: the branch is a chain
of delay buffers (``sg13g2_buf_8``, as many as the pin needs to reach the
latest partition pin) and a pin driver (``sg13g2_buf_16``) in the same channel,
which drives the partition's ``clk`` and nothing else. Inside the pin window
every Metal2 and Metal4 track of a channel carries a feedthrough, so the
channel buffers stand about 10 um east of the window. The trunk runs south
between the channels, and the branches reach ``clk`` at the centre of the edge
along the channel.

On run 027's routed top the 17 nets of the trunk and its branches carry
3,125 um: 43% on TopMetal1, 20% on Metal4, 19% on Metal3, 17% on Metal5 and 1%
on Metal2; the longest is the 792 um from the spine to the first channel (run
025: 39% on TopMetal1 of 3,111 um). The
table therefore plans Metal3 to TopMetal1. Run 013's trunk, without branches,
had 86% on TopMetal1 and Metal5, which the table named until run 025.

Check
-----

``make check-bus-plan`` times both levels' final netlists as one design in
OpenSTA, with their extracted parasitics joined at the partition ports, at the
slow corner. It reads the three tables of this plan that carry figures (Buses
and segments, Outbound cycle and Return cycle) and the partition's port delays
from its own constraints, which OpenSTA writes out for ``spb_row`` alone. It
fails when a part of a cycle arrives at its far end after its budget, when a
copy misses one of the partition's delays, when a segment's slack is negative
or more than 0.10 ns below the table's figure, and when an input, a table, a
far end's pins or a verdict is missing. A figure better than the table's
passes and is printed as such, so the tables are renewed when a release
changes the layout rather than after every run.

Beside the timing, the check opens the top's routed database and the
partition's own (``final.odb`` of each level) in OpenROAD and measures every
row of the segment table. It follows each segment from the pins or registers
that the row names through buffers, inverters and delay cells, at the top and
inside one copy of the partition, and sorts every cell it passes into the
kinds above. A row passes when its layers, its feedthrough and its stations all
agree with the database:

* The named layers carry at least 95% of the segment's routed length and each
  of them at least 1%. Vias are not counted, and a partition net counts once in
  each copy. A top wire outside Metal1 to TopMetal1, or a partition wire
  outside Metal1 to Metal4, fails the row as well.
* The feedthrough names the partition ports that the segment passes, in the
  table's words (slot s to s-1, ``rst_n`` to ``rst_thru_n``, none).
* Every kind of cell that the stations column names is found on the segment,
  and no other kind. A station at the pins lies within 100 um of its pin. The
  register bus is registered once in the partition, and the fit request and
  read data pass the registers of the Broach-SPB specification (section Fit
  read), with the read data register in its bank's channel. An arc has the
  named number of buffers, and the partition's port delays leave it exactly the
  named budget. The spacing and the 8x buffers are measured as stated above.

Each row is printed with its planned and measured values and PASS or FAIL, and
the repeaters of every segment are listed in ``bus_plan_repeaters.txt`` beside
the log. The check reads the table of this document itself, so the document
and the check cannot drift apart. It fails on a row that it doesn't know, a
segment that the table leaves out, a clause it can't read, a net without
routed wires, and text in the table that docutils would reject or read as a
row of its own.

With ``BUS_PLAN_VIEW=estimate`` the check runs on the top's global route
database with estimated parasitics, for work before the routed top exists, and
it never passes there. Nets without routed wires are then measured on their
global route guides, and such a layer item reads ``ESTIMATE``.
``make selftest-bus-plan`` gives the cell that drives ``u_row3``'s own point
valid 3 ns more delay and sees row 3's own slot of the return cycle and the
point inputs of ``u_row2`` fail. In the same run it takes the buffer out of the
arc to ``adc_out_data[0]`` in the partition's database as read, and sees the
stations of the ADC feedthroughs fail on one arc without a buffer. All three
items pass on the true layout.
