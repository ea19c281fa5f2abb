Broach-SPB pin specification
============================

Every pin of ``spb_top`` lies on the north, west or south edge of the outline.
The north edge carries all wide interfaces, because the ADC bank and the fit
unit abut it: the four ADC buses from the west end, then the fit port, then
the clock and reset at the east end. The register port sits on the west edge
near the north end, and the scan pins on the south edge. The port functions
are in the Broach-SPB interface specification, section Top-level ports, and
the outline is derived in the Broach-SPB top-level floorplan.

The floorplan script places every pin from this order, so a change to the
order is made here first and then in the script. The final plan check of the
top (``make check-plan-final GRID_LEVEL=spb_top``) reads the order from the
first table of each edge's section below and from the rule for the ADC bits.
It reports every pin that lies on another edge or out of this order, and it
fails when a table or the rule can no longer be read, so both must keep their
present form.

North edge
----------

Pins are numbered by position from the west end. The ADC buses go channel by
channel, each channel from bit 0, and each bit for rows 0 to 3 in turn. Bit
``10c + b`` of ``adc_data<r>`` (channel ``c`` from 0 to 17, bit ``b`` from 0
to 9, row ``r`` from 0 to 3) therefore takes position ``40c + 4b + r``. For
example, ``adc_data1[0]`` is position 1 and ``adc_data0[10]`` (channel 1,
bit 0 of row 0) is position 40. Buses of the fit port run from bit 0.

=========  ======================================================
Position   Pins
=========  ======================================================
0 to 719   ``adc_data0`` to ``adc_data3``, at ``40c + 4b + r``
720        ``adc_strobe``
721        ``adc_event``
722        ``fit_req_valid``
723        ``fit_req_ready``
724-727    ``fit_req_col[0]`` to ``fit_req_col[3]``
728-734    ``fit_req_index[0]`` to ``fit_req_index[6]``
735        ``fit_req_count``
736        ``fit_rsp_valid``
737-864    ``fit_rsp_data[0]`` to ``fit_rsp_data[127]``
865        ``fit_event_ready``
866        ``fit_event_done``
867        ``clk``
868        ``rst_n``
=========  ======================================================

We chose the channel-major order because it is the order of the partition's
own north edge, where bit ``b`` of slot ``s`` sits at position ``4b + s`` and
slot ``s`` of ``u_row0`` is row ``s``. The ADC station registers sit under
their pins, and the 720 wires from the station to ``u_row0`` keep their order
all the way down the spine, so none of them crosses another. The strobe and
event follow the data, as the strobe slots follow the data slots on the
partition.

All 869 pins are on Metal4, one pin every third track (1.44 um). The edge is
1,538.88 um long, and 20 um are kept clear at each corner, which leaves
1.72 um per pin. The widest whole number of 0.48 um tracks that fits is three,
so each pin has two free Metal4 tracks beside it and can drop to Metal3 under
the edge without a detour. A single upright layer keeps Metal2 free for the
cells of the port register band under the pins. The group is centred on the
edge. In the floorplan of run 022 it spans x = 144.48 um (``adc_data0[0]``)
to 1,394.40 um (``rst_n``):

=================================  ========================
Pins                               x (um)
=================================  ========================
ADC buses, positions 0 to 719      144.48 to 1,179.84
``adc_strobe``, ``adc_event``      1,181.28 and 1,182.72
fit port, positions 722 to 866     1,184.16 to 1,391.52
``clk``                            1,392.96
``rst_n``                          1,394.40
=================================  ========================

West edge
---------

The register port is in ``sc_clk``, and its front end is placed at the west
end of the north band. Its 49 pins run from the north in the order below, on
Metal3 at every third track (1.26 um). The first pin is 120 um below the
core's north edge, rounded down to the 0.42 um track grid, so that the group
starts under the port register band. In the floorplan of run 022, ``sc_clk``
is at y = 3,414.18 um and ``cfg_rdata[15]`` at y = 3,353.70 um.

=========  ======================================================
Position   Pins
=========  ======================================================
0          ``sc_clk``
1          ``sc_rst_n``
2          ``cfg_req``
3          ``cfg_we``
4-15       ``cfg_addr[0]`` to ``cfg_addr[11]``
16-31      ``cfg_wdata[0]`` to ``cfg_wdata[15]``
32         ``cfg_ack``
33-48      ``cfg_rdata[0]`` to ``cfg_rdata[15]``
=========  ======================================================

South edge
----------

The scan chains enter and leave through ``u_row3``, so each scan pin is
placed exactly under the matching south pin of ``u_row3``, on the same layer,
and joins it by one straight wire. The partition's pins alternate between
Metal2 and Metal4 at a pitch of 0.48 um, so the scan pins do too. From the
west end, with the positions of the floorplan of run 022:

===============  =================================  ======  ==========
Pin              Partition pin of ``u_row3``         Layer   x (um)
===============  =================================  ======  ==========
``scan_in[0]``   ``scan_in[0]``                     Metal2  996.96
``scan_in[1]``   ``scan_in[1]``                     Metal4  997.44
``scan_in[2]``   ``scan_in[2]``                     Metal2  997.92
``scan_in[3]``   ``scan_in[3]``                     Metal4  998.40
``scan_en``      ``scan_en``                        Metal2  998.88
``scan_out[0]``  ``scan_ret_out[0]``                Metal4  999.36
``scan_out[1]``  ``scan_ret_out[1]``                Metal2  999.84
``scan_out[2]``  ``scan_ret_out[2]``                Metal4  1,000.32
``scan_out[3]``  ``scan_ret_out[3]``                Metal2  1,000.80
===============  =================================  ======  ==========

Pin shapes
----------

Every pin is 0.20 um wide, the minimum width of its layer, and reaches 1.00 um
into the die from its edge. TopMetal1 carries no pins, since its pitch of
3.28 um would not take the north edge, and TopMetal2 carries power only.
