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

The table below describes the routed top of run 030 (the clean rebuild with the
late clock of the pair stage), with the routed partition. Run 030 renewed the
slack column, which held run 027's figures, and named the hold cell that its
second ECO round put on the ADC segment from the station to ``u_row0``. The
clock row names the pin drivers and delay buffers of each partition's branch,
in place since run 019, and the layers that the routed trunk takes (see Clock
trunk below).
The slack column comes from flat timing of both levels' final netlists with their extracted parasitics joined at the partition ports. ``make
check-bus-plan`` measures every column again on the routed database and fails
on any difference.

Buses and segments
------------------

=========================  ==============================  ==================  ==================  ================================  ============
Bus                        Segment                         Layer               Feedthrough         Stations and repeaters            Slack (ns)
=========================  ==============================  ==================  ==================  ================================  ============
ADC samples                pins to ADC station             Metal2 to Metal4    none                station at the pins, port         0.750
                                                                                                   buffers, hold cells
ADC samples                station to ``u_row0`` through   Metal2 to Metal4    none                repeaters in the north band, the  0.538
                           the spine                                                               spine and the bank channels,
                                                                                                   hold cells
ADC samples                through ``u_rowk``              Metal2, Metal4      slot s to s-1       one buffer per arc within 0.8 ns  1.139
ADC samples                channel between partitions      Metal2 to Metal4    none                none                              0.538
ADC samples                own slot to the input register  Metal2 to Metal4    none                input register, port buffers,     0.538
                           of ``u_rowk``                                                           hold cells
Points                     own register to the north pins  Metal2 to Metal4    none                port buffers                      3.998
                           of ``u_rowk``
Points                     through ``u_rowk``              Metal2, Metal4      slot s to s+1       one buffer per arc within 0.8 ns  3.998
Points                     ``u_row0`` to the pair units    Metal2 to Metal4    none                repeaters in the spine            3.998
                           through the spine
Timed reset                reset synchronizer to           Metal2 to Metal4    ``rst_n`` to        buffers per arc within 0.8 ns,    1.063
                           ``u_row3``                                          ``rst_thru_n``      repeaters in the north band and
                                                                                                   the spine
Register bus               master to ``u_row0``, then row  Metal2 to Metal4    none                one register per partition, port  1.649
                           to row                                                                  buffers, repeaters in the north
                                                                                                   band, the spine and the
                                                                                                   partitions
Register responses         row to row, then ``u_row0`` to  Metal2 to Metal4    none                one register per partition, port  3.563
                           the master                                                              buffers, repeaters in the spine
Scan chains                south pins to ``u_row3``, then  Metal2 to Metal4    ``scan_ret`` to     one buffer per arc, port          16.005
                           north through the rows                              the south           buffers, hold cells, repeaters
                                                                                                   in the north band, the spine and
                                                                                                   the bank channels
Scan enable                south pin to the top through    Metal2 to Metal4    ``scan_en`` to      buffers per arc, port buffers     constant
                           every row                                           ``scan_en_thru``
Fit request and bank data  fit pins to the banks and back  Metal2 to Metal5    none                registers as in the fit budget,   0.130
                                                                                                   port buffers, hold cells,
                                                                                                   repeaters in the north band, the
                                                                                                   spine and the bank channels
Clock                      trunk over the partitions       Metal3 to           none                one buffer in each channel, pin   no data path
                                                           TopMetal1                               drivers, delay buffers
=========================  ==============================  ==================  ==================  ================================  ============

A layer range such as Metal2 to Metal4 includes the layers between. The
feedthrough arcs keep at least 94% of their length on the vertical Metal2 and
Metal4, as planned. Every other segment also takes Metal3, where it turns
across the north band, a partition, a channel or a bank channel. The top
obstructs Metal2 to Metal4 beside the partitions, so a top net crosses a
partition only on Metal5 or TopMetal1. In the spine and on the register bus the
router still puts up to 13% of the length on Metal5 and TopMetal1, which the
table leaves out.

The stations and repeaters column names the kinds of cell on a segment, and
every kind that the database holds there is named. The terms are these:

* A station is a register on the bus. The long buses have none, so the only
  stations are the ADC registers at the pins, each row's input register, the
  register bus's register in each partition and the registers of the fit
  budget.
* A port buffer is the buffer that the flow puts on every switching port of its
  level, the top's pins or a partition's ports.
* A hold cell is a delay cell from hold repair. Hold repair places it on the
  port side of a port buffer, as on every ADC pin, every ``scan_in`` pin and
  most inputs of each row's own slot.
* An arc buffer is one of the cells that carry a feedthrough from a
  partition's input to its output. The ADC, point and ``scan_ret`` arcs have
  one buffer each. The ``rst_n`` arc has its port buffers and one repeater, and
  the ``scan_en`` arc runs through the partition's buffer tree of ``scan_en``.
* Any other repeater is named by where it stands: the north band, the spine
  between the bank flanks, the bank channels, the channels between the
  partitions, the south band under ``u_row3``, or inside the partitions.

On run 030's routed top, 128 of the 4,869 repeaters between the station and
``u_row0`` stand in the mouth of a bank channel, at most 78 um from the spine,
and one hold cell (``sg13g2_dlygate4sd3_1``, from the second ECO round) stands
in the north band. The fit port's read data starts in the bank channels, so its
repeaters stand there as well.

The slack of a segment is the worst setup or recovery slack of any path
through its pins, at the slow corner, in ``func`` (``shift`` for the scan
chains). Segments of one bus therefore share the figure of the bus's worst
path. In run 030 the ADC path through ``u_row0``'s strobe feedthrough to the
row's sample gate gives 0.538 ns to every segment after the pins, the data
arcs through the rows 1.139 ns, and the points 3.998 ns. The timed reset
ends at the register that each partition puts on ``rst_n`` (see the design
review, case 15), and its slack is the recovery check there. ``scan_en`` is
held constant in both modes, so its own paths are buffered but not timed.

With this table ``make check-bus-plan`` passes on run 030's routed top (every
column of all 15 segments; the run's own check had failed on the slack column,
which held run 027's figures, and on the hold cell), and again on run 031's
and run 032's, the clean rebuilds at the next commits (fit request and bank
data 0.131 ns and 0.132 ns).
The worst ADC arc
takes 0.527 ns (``u_row1``, ``adc_in_data[299]`` to ``adc_out_data[119]``)
against its 0.8 ns, and the fit segment has 0.130 ns, on the request path to
the enable of bank 13. Runs 013 to 016 missed both (0.817 ns on an arc of
``u_row0``, -0.065 ns on the fit request), before the spine's repeaters were
placed by this plan and each partition's clock pin was balanced on its own.

Outbound cycle
--------------

The station registers the samples at edge 1, and the input register of each
row captures its own slot at edge 2. Row 3 is the farthest, because its slot
passes three partitions on the way. We give the outside of a partition 4.5 ns,
counted from the station's clock pin to row 3's north pins, which leaves row 3
the rest of the cycle for its own input register.

=====================================================  ===========  ===========
Part of the cycle                                      Budget (ns)  Routed (ns)
=====================================================  ===========  ===========
station clock to output                                0.5          1.310
spine, from the station to ``u_row0``                  0.6          2.046
three feedthrough arcs (``u_row0`` to ``u_row2``)      2.4          1.337
three channels of at most 30 um                        0.1          in the arcs
margin                                                 0.9
row 3's own slot at its north pins                     4.5          4.693
inside row 3, with 0.214 ns of uncertainty             2.428        1.367
=====================================================  ===========  ===========

The budget assumed a spine of about 1.3 mm with repeaters every 300 to 400 um
on Metal4, which drive such a segment in about 0.16 ns at the slow corner. A
feedthrough arc is one partition height, about 370 um, with one buffer.

The routed column is the worst outbound path of flat timing, from
``row_adc_data[676]`` to ``u_row3/samples[136]`` (slack 0.995 ns), and row 3's
figures are taken at its first cell. The routed top spends the cycle differently
from the budget. Its north band is about 510 um deep, so the station lies about
1.7 mm north of ``u_row0``. The station's flip-flops (``sg13g2_sdfrbpq_1``)
drive the spine directly, and the spine has about one repeater per bit (729 for
722 bits), not one every 300 to 400 um. Its longest net has 3.0 mm of wire.
The transition reaches 2.1 ns at ``u_row0``'s input, and station and
spine take 3.36 ns against their 1.1 ns. The arcs and channels take 1.34 ns of
their 2.5 ns. Counted from row 3's own clock, which arrives 0.105 ns after the
station's, the samples reach row 3's first cell at 4.59 ns, just over the 4.5 ns
that the partition was signed off with. Row 3's own path takes 1.367 ns of its
2.428 ns, so the cycle still closes. The check does not time this split, and the
spine's repeaters and slew stay open.

Return cycle
------------

The points of row ``r`` leave a register in the row at edge ``13 + 4k + i`` and
are registered at the top one edge later. We give the own points the same
4.5 ns of outside, now from row 3's north pins back to the top's register, so a
row has 2.428 ns from its clock to its own north pins. Each point feedthrough is
held to 0.8 ns like the ADC ones.

Partition budgets
-----------------

Every copy of ``spb_row`` is the same design, so a port's budget covers the copy
in which that port has the least room. For a feedthrough this is the latest
arrival that its slot can have in any copy. Slot ``s`` of the ADC bus carries
the samples of row ``k + s`` in ``u_rowk``, so it still has ``s`` arcs to go and
arrives ``0.8 s`` ns before the own slot of row 3 would. The matching output
then gets what is left of the cycle after one arc:

    output delay = period - 0.214 - input delay - 0.8

which holds every arc to 0.8 ns without a timing exception. The point slots
run the other way, and input slot ``s`` arrives one arc later for every hop
behind it. Budgets count from the mean clock arrival at the registers, so the
insertion delay of the partition's tree cancels.

======================================  ==========  =========================
Ports                                   Direction   Delay in ``func`` (ns)
======================================  ==========  =========================
``adc_in_*`` slot 0, ``rst_n``          in          4.5
``adc_in_*`` slot 1, 2, 3               in          3.7, 2.9, 2.1
``adc_out_*`` slot 0, 1, 2              out         2.428, 3.228, 4.028
``pt_out_*`` slot 0                     out         4.5
``pt_in_*`` slot 0, 1, 2                in          2.428, 3.228, 4.028
``pt_out_*`` slot 1, 2, 3               out         3.7, 2.9, 2.1
``rst_thru_n``                          out         1.628
``reg_in_*``, ``reg_rdata_in_*``        in          3.0
``reg_out_*``, ``reg_rdata_out_*``      out         3.0
``row_id``                              in          3.0
``scan_in``, ``scan_en``,               in          40% of the period
``scan_ret_in``
``scan_out``                            out         40% of the period
``scan_en_thru``, ``scan_ret_out``      out         period - 0.214 - 40% of
                                                    the period - 0.8
======================================  ==========  =========================

Minimum delays are 0 on every port. The same rules give the ``shift`` budgets
with a period of 40 ns. ``scan_en`` is held by case analysis in both modes, and
``rst_n`` is held high in ``shift``. The register bus is registered once in every partition, so each hop
is a full cycle and 3.0 ns on each side leaves room for the spine on the first
hop. ``row_id`` is tied to a constant for each copy at the top, but it keeps an
ordinary input delay.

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
``make check-bus-plan`` fails if a trunk buffer lies outside its channel, if
one channel's trunk buffer is not fed by the one before, if a pin driver or
delay buffer stands outside its channel, or if a pin driver drives anything
but its partition's ``clk`` (antenna diodes aside); ``make selftest-bus-plan``
removes the trunk buffer in ``u_row2``'s channel and sees the check fail.
