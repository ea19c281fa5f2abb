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

This is the first form of the plan. The slack column will be filled from flat
timing on extracted parasitics across both levels once the top is placed and
routed. Until then it holds the slack of the placed partition alone, at the slow
corner with ideal clocks, which is an estimate.

Buses and segments
------------------

=====================  ===========================  ===============  =================  ==================  ==========
Bus                    Segment                      Layer            Feedthrough        Stations and        Slack (ns)
                                                                                        repeaters
=====================  ===========================  ===============  =================  ==================  ==========
ADC samples            pins to ADC station          Metal2, Metal4   none               station at the      not yet
                                                                                        pins
ADC samples            station to ``u_row0``        Metal2, Metal4   none               repeaters in the    not yet
                       through the spine                                                spine
ADC samples            through ``u_rowk``           Metal2, Metal4   slot s to s-1      one buffer per      0.514
                                                                                        arc, 0.8 ns
ADC samples            channel between partitions   Metal2, Metal4   none               none                not yet
ADC samples            own slot to the input        Metal2, Metal4   none               input register      1.628
                       register of ``u_rowk``
Points                 own register to the north    Metal2, Metal4   none               none                1.478
                       pins of ``u_rowk``
Points                 through ``u_rowk``           Metal2, Metal4   slot s to s+1      one buffer per      0.528
                                                                                        arc, 0.8 ns
Points                 ``u_row0`` to the pair       Metal2, Metal4   none               repeaters in the    not yet
                       units through the spine                                          spine
Timed reset            reset synchronizer to        Metal2, Metal4   ``rst_n`` to       buffers, 0.8 ns     0.288
                       ``u_row3``                                    ``rst_thru_n``     per arc
Register bus           master to ``u_row0``, then   Metal2, Metal4   none               one register per    2.361
                       row to row                                                       partition
Register responses     row to row, then             Metal2, Metal4   none               one register per    2.867
                       ``u_row0`` to the master                                         partition
Scan chains            south pins to ``u_row3``,    Metal2, Metal4   ``scan_ret``       none                0.518
                       then north through the rows                   to the south
Scan enable            south pin to the top         Metal2, Metal4   ``scan_en`` to     none                constant
                       through every row                             ``scan_en_thru``
Fit request and bank   north band to the banks      Metal3, Metal5   none               registers as in     not yet
                       and back to the fit pins                                         the fit budget
Clock                  trunk over the partitions    TopMetal1        none               one buffer in       not yet
                                                                                        each channel
=====================  ===========================  ===============  =================  ==================  ==========

The partition slacks come from the placed ``spb_row`` at the slow corner with
ideal clocks and estimated wires. The reset recovery at the partition's own
registers has 0.006 ns at the same stage, so the timed reset is the tightest of
these paths. ``scan_en`` is held constant in both modes, so its own paths are
buffered but not timed.

Outbound cycle
--------------

The station registers the samples at edge 1, and the input register of each
row captures its own slot at edge 2. Row 3 is the farthest, because its slot
passes three partitions on the way. We give the outside of a partition 4.5 ns,
counted from the station's clock pin to row 3's north pins, which leaves row 3
the rest of the cycle for its own input register.

=====================================================  ============
Part of the cycle                                      Budget (ns)
=====================================================  ============
station clock to output                                0.5
spine, about 1.3 mm from the station to ``u_row0``     0.6
three feedthrough arcs (``u_row0`` to ``u_row2``)      2.4
three channels of at most 30 um                        0.1
margin                                                 0.9
row 3's own slot at its north pins                     4.5
inside row 3, with 0.214 ns of uncertainty             2.428
=====================================================  ============

The spine figure assumes repeaters every 300 to 400 um on Metal4, which drive
such a segment in about 0.16 ns at the slow corner. A feedthrough arc is one
partition height, about 340 um, with one buffer. It measured 0.29 ns of its
0.8 ns in the placed partition.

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
464.16 um, centred at x = 722.40 um on a partition of 1,444.80 um. The
partition is as wide as the top's core, rounded down to the site grid, so these
figures follow the top's plan. ``clk`` sits at the centre of the north edge on
Metal4, under the top's clock trunk.

The partition's power grid keeps TopMetal1 clear in a lane of 24 um around the
centre for that trunk. Its strap pairs are placed symmetrically about the
centre at a pitch of 78.72 um, so the lane falls in the middle of a 72 um gap
between two pairs.
