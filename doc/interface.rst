Broach-SPB interface specification
==================================

This page gives everything that can be seen at the ports and registers of
``spb_top``, and of the ``spb_row`` partition as chip integration sees it. The
arithmetic behind the records is in the Broach-SPB specification, and the
register fields in the register map. Edge *t* means a rising edge of the port's
clock. A signal "sampled at edge *t*" is the value that the design's input
register captures at *t*, and an output "at edge *t*" is the value that its
output register takes at *t* and holds until the next edge.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - main clock, 7.142 ns
   * - ``rst_n``
     - in
     - 1
     - main reset, active low
   * - ``adc_strobe``
     - in
     - 1
     - a time bin's samples are valid
   * - ``adc_event``
     - in
     - 1
     - with ``adc_strobe``: first bin of an event
   * - ``adc_data0`` to ``adc_data3``
     - in
     - 180
     - samples of rows 0 to 3, channel ``ch`` in bits ``10*ch+9 : 10*ch``
   * - ``fit_req_valid``
     - in
     - 1
     - read request
   * - ``fit_req_ready``
     - out
     - 1
     - a request is taken when valid and ready
   * - ``fit_req_col``
     - in
     - 4
     - first column ``c`` of four
   * - ``fit_req_index``
     - in
     - 7
     - record index within the event
   * - ``fit_req_count``
     - in
     - 1
     - read the count word instead
   * - ``fit_rsp_valid``
     - out
     - 1
     - response valid
   * - ``fit_rsp_data``
     - out
     - 128
     - response data
   * - ``fit_event_ready``
     - out
     - 1
     - the oldest closed event is readable
   * - ``fit_event_done``
     - in
     - 1
     - the fit unit releases that event
   * - ``sc_clk``
     - in
     - 1
     - slow-control clock, 25 ns
   * - ``sc_rst_n``
     - in
     - 1
     - slow-control reset, active low
   * - ``cfg_req``
     - in
     - 1
     - register request (four-phase)
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - register address
   * - ``cfg_wdata``
     - in
     - 16
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - register acknowledge
   * - ``cfg_rdata``
     - out
     - 16
     - read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable (0 in ``func``)
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Inputs on ``clk`` are registered at the pins, and every output comes straight
from a register. The pin order on the outline is in the pin specification.

ADC input
---------

``adc_strobe`` is high for one cycle per time bin, at most once every 14
cycles, and the samples are valid in that cycle. ``adc_event`` counts only
together with ``adc_strobe``. Strobes closer than 14 cycles give undefined
records. While ``rst_n`` or its synchronized release is active, strobes are
ignored and nothing of them is counted.

The events, buffers and counters follow the specification, section Events and
buffers. The last record of a bin whose strobe is sampled at edge 1 is written
at edge ``W = 28 + LANES`` (at most 31).

Event offer and release
-----------------------

``fit_event_ready`` is a level. It is high while the oldest unreleased event is
closed and all its records are written, and low otherwise. It rises at edge
``W + 1`` after the closing bin's strobe, unless the previous event still
holds the fit side, so the fit unit sees it at ``W + 2``.

An event that the next ``adc_event`` strobe closes ends with the bin before
that strobe, and the rule above counts from that last bin's strobe as long as
the closing strobe is sampled at edge ``W - 3`` or earlier. A closing strobe
that comes later, for example during the last bin's writes, is only known
then. Counting the closing strobe's edge as edge 1, ``fit_event_ready`` then
rises at an edge from 2 to 38, and never before edge ``W + 1`` of the last bin.

``fit_event_done`` is taken when it is sampled high at edge *n* while
``fit_event_ready`` is high at edge *n*. The buffer is then free.
``fit_event_ready`` is low at edges *n + 1* and *n + 2*, and follows the rule
above from *n + 3*, so the fit unit can always tell the next event from the
one it released. A done sampled at edge *n* while ``fit_event_ready`` is low at
edge *n* is ignored. The fit unit must assert done for one cycle only and wait
until it has seen ``fit_event_ready`` low before it starts the next event.

An event whose ``adc_event`` strobe is sampled at the same edge as a taken
``fit_event_done``, or later, may use the buffer that the done frees.

Fit port
--------

A request is taken at edge *t* when ``fit_req_valid`` is sampled high at edge
*t* and ``fit_req_ready`` is high at edge *t - 1*. It reads the event that was
the oldest unreleased one at its take edge (the offered one while
``fit_event_ready`` is high), however long it waits. A request taken at the edge
of a taken ``fit_event_done`` reads the released event. With no unreleased
event the response data is free.

* With ``fit_req_count`` low, response bits ``32k+31 : 32k`` (``k`` = 0 to 3)
  hold the record at index ``fit_req_index`` of column ``(c + k) mod 16``.
  Indices past the column's count return whatever the bank holds there.
* With ``fit_req_count`` high, bits ``7c+6 : 7c`` hold the record count of
  column ``c`` (0 to 96) for ``c`` = 0 to 15, and bits 127:112 are zero.
  ``fit_req_col`` and ``fit_req_index`` are ignored. For an open event the
  count word counts every record written by the edge at which the request
  reaches the banks, and may count those written up to two edges later.

``fit_rsp_valid`` is high for one cycle per request, in request order, and
``fit_rsp_data`` holds its value until the next response. A record read
accesses its four banks at edge *t + 1*. If a record write holds any of those
banks at that edge, writes win and the read waits in a one-entry holding
register, trying again at each later edge. It then reads the banks as the
writes left them. A request that meets no write is answered at edge *t + 4*
(the fit unit samples it at *t + 5*), so the latency is 5 cycles. A count read
never waits for a write itself, but behind a waiting request it waits with it.

While ``fit_event_ready`` is low the oldest unreleased event may still be
open, and a read of it can then meet a write to the same address. For example,
if all three pair units write column 6 in one bin, at edges ``W - 2`` to
``W``, a request for column 6 at the index that unit 0 writes, taken at edge
``W - 3``, waits three edges, reaches the banks at ``W + 1`` and returns unit
0's new record after 8 cycles.

``fit_req_ready`` is low at every edge at which a request taken at an earlier
edge has not yet reached the banks, and during reset. Requests behind a waiting
one stay in order, and a request taken on the edge after a waiting one reaches
the banks one edge after it. A bank is written at most on three consecutive
edges of each bin (``W - 2`` to ``W``), and bins are at least 14 cycles apart,
so a read waits at most three edges. The worst contended latency is therefore
8 cycles, for the waiting request and for the one taken behind it.

Register port
-------------

The register port is a four-phase handshake in ``sc_clk``. The register block
drives ``cfg_req`` high with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
stable, and holds them until ``cfg_ack`` rises. It then lowers ``cfg_req``,
and ``cfg_ack`` falls at the second ``sc_clk`` edge after. ``cfg_rdata`` is
valid while ``cfg_ack`` is high. It holds the register value for a read and
the written data for a write.

Inside, the request crosses to ``clk`` as a level, and the acknowledge returns
as a level, each through a two-stage synchronizer. The address, data and
read-data holding registers are only sampled while the matching level is
stable. A request is started only when the synchronized acknowledge is low and
the ``clk`` side reports that it is idle and out of reset, so an acknowledge
from an earlier access can never complete a later one. An access takes about
10 ``sc_clk`` cycles for top registers and a few ``clk`` cycles more for a
row, whose request travels one partition per ``clk`` cycle.

Registers have no read side effects, so a repeated access after a reset gives
the same result. A write takes effect in the ``clk`` domain before
``cfg_ack`` rises.

Requests that can meet
----------------------

The table gives the outcome wherever two requests can meet on one address or
resource, and the testbench run (``+test=NAME``) that checks it.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Bench run
   * - Record read and record write on one bank at the same edge
     - The write wins and the read waits, at most three edges. The read then
       returns what the write left, so a read of the address being written
       returns the new record.
     - ``fit_contention``, ``workload``, ``last_round_column``
   * - Count read on a write edge
     - Does not wait for the write itself. Behind a waiting request it waits
       with it, and is answered after 8 cycles at most.
     - ``last_round_column``
   * - Two fit requests, the first one waiting
     - Answered in request order. A request taken on the edge after a
       waiting one reaches the banks one edge after it.
     - ``last_round_column``, ``fit_contention``
   * - Fit request in flight when ``fit_event_done`` releases its event, or
       when an ``adc_event`` takes the freed buffer
     - Returns the released event's records and counts. A count read of the
       event that takes the freed buffer counts only that event's own
       records, from the first edge at which it is the oldest unreleased one.
     - ``fit_contention``
   * - Register write and counter increment in the same cycle
     - The counter takes the written value plus that cycle's increment,
       saturating at 65535. Seen from the ports, the write takes effect at an
       edge between ``cfg_req`` rising and ``cfg_ack`` rising, and every
       increment from that edge on is added to the written value.
     - ``registers``
   * - Pedestal, gain, threshold or tilt write while an event is open
     - A bin whose strobe is sampled after ``cfg_ack`` rises uses the new
       value. A bin whose last write comes before ``cfg_req`` rises used the
       old one. Bins in flight between the two may use either, and the order
       is free.
     - ``event_pause``
   * - ``EVENT_BINS`` write while an event is open
     - The new value applies from the first strobe sampled after ``cfg_ack``
       rises. The open event closes with the first bin whose number is at
       least ``EVENT_BINS``, so an event that already holds more bins closes
       with its next bin. For a strobe in flight during the write the order is
       free.
     - ``event_pause``
   * - ``adc_event`` on the strobe that would close the open event by length
     - The ``adc_event`` wins. The open event closes with its previous bin and
       the strobe starts the next event.
     - ``fit_contention``
   * - ``adc_event`` while the closed event's last bins are still written
     - The new event takes the next buffer if it is free. The closed event is
       offered as usual.
     - ``workload``, ``event_pause``
   * - ``adc_event`` that closes an event during or after its last bin's
       writes
     - The event is offered within the window of section Event offer and
       release.
     - ``event_pause``
   * - Event close and a taken ``fit_event_done`` at the same edge
     - Independent. The close marks the open event, the done releases the
       offered one.
     - ``event_pause``
   * - ``adc_event`` strobe and a taken done at the same edge
     - The freed buffer is available to the new event.
     - ``workload``, ``event_pause``
   * - ``fit_event_done`` while ``fit_event_ready`` is low
     - Ignored, also on the edge before ``fit_event_ready`` rises and on the
       edge after a taken done.
     - ``event_pause``, ``buffers_full``, and every run with bins (a done 5
       edges after the first strobe)

Note that an increment lost in the cycle of a counter write looks the same at
the ports as a write one edge later. The ``registers`` run therefore checks
the counter rule in the form seen from the ports, and that a write and an
increment together saturate at 65535 instead of wrapping.

Resets
------

``rst_n`` alone resets the whole ``clk`` domain, rows included. Open and
offered events are lost, both buffers are free, the counters and registers of
the ``clk`` domain take their reset values, and requests in the fit pipeline
get no response. ``rst_n`` clears ``fit_rsp_data``. The banks keep their
contents. ``fit_req_ready`` and ``fit_event_ready`` are low during the reset,
and ``fit_req_ready`` is high from the third ``clk`` edge after ``rst_n``
rises. A register access that the ``clk`` side has not acknowledged when
``rst_n`` falls is carried out after the ``clk`` domain leaves reset, and
``cfg_ack`` stays low until then. One that it
has already acknowledged completes with ``cfg_ack`` as usual, and a write
completed so is cleared by the reset like every other register. The ``clk``
side takes no request for 15 cycles after its reset ends, so that an
acknowledge still on its way into ``sc_clk`` is seen there before the request
can be taken again (this holds for ``sc_clk`` periods up to about 35 ns).

``sc_rst_n`` alone resets only the request side of the register front end.
``cfg_ack`` falls at once. An access already handed to the ``clk`` side still
completes there, so a write may or may not take effect. After ``sc_rst_n``
rises, the next request waits until the ``clk`` side is idle. ``cfg_rdata``
and the holding registers have no reset.

The ``clk`` domain leaves reset at that third edge, so a fit request held
valid through the reset is taken at the fourth. A strobe sampled at the third
edge or later is handled as usual, and one sampled at the first or second edge
is ignored and not counted. The partitions leave reset one edge later, which
cannot be seen at the ports, because a strobe sampled at the third edge
reaches them at the fourth.

In the first cycle after either reset ends, a request on the port of that
domain is accepted as in normal operation: a fit request once
``fit_req_ready`` is high, and a register request as soon as the ``clk`` side
is idle.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Reset case
     - Bench run
   * - ``rst_n`` alone during ADC traffic, fit reads and a register access
     - ``reset_clk``, once with a write and an offered event, once with a read
       and a response on the fit port
   * - ``sc_rst_n`` alone during register accesses, with ``clk`` traffic
     - ``reset_sc``, twice among the case's strobes and reads, twice after it
   * - First strobe, fit request and register access after ``rst_n``
     - ``reset_clk``, with a strobe at the second edge in one cut and at the
       third in the other
   * - First register request after ``sc_rst_n``
     - ``reset_sc``, raised in the first ``sc_clk`` cycle after each cut
   * - ``rst_n`` after each edge of a stored bin, from its strobe to two
       edges past its last write
     - ``reset_clk``, with points without a partner in every pair unit;
       ``UNMATCHED`` reads 0 after each reset

No run checks that the banks keep their contents through ``rst_n``, or an
access that the ``clk`` side had already acknowledged when ``rst_n`` fell.

Partition ports
---------------

The partition ports are seen only by the top, but the budgets in the bus plan
refer to them.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 48

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - main clock (centre of the north edge)
   * - ``rst_n``, ``rst_thru_n``
     - in, out
     - 1
     - timed reset and its feedthrough
   * - ``row_id``
     - in
     - 2
     - row number, tied at the top
   * - ``adc_in_strobe``, ``adc_in_data``
     - in
     - 4, 720
     - slot ``s``: bit ``s`` and bits ``180s+179 : 180s``; slot 0 is the partition's own row
   * - ``adc_out_strobe``, ``adc_out_data``
     - out
     - 3, 540
     - slot ``s-1`` = input slot ``s``
   * - ``pt_out_valid``, ``pt_out_done``, ``pt_out_data``
     - out
     - 4, 4, 152
     - point slot ``s`` (38 bits each); slot 0 is the partition's own points
   * - ``pt_in_valid``, ``pt_in_done``, ``pt_in_data``
     - in
     - 3, 3, 114
     - become output slots 1 to 3
   * - ``reg_in_*``, ``reg_out_*``
     - in, out
     - 30
     - register request, registered once per partition. Every request is
       passed on, the row's own included.
   * - ``reg_rdata_out_*``, ``reg_rdata_in_*``
     - out, in
     - 17
     - register response towards the top
   * - ``scan_en``, ``scan_en_thru``
     - in, out
     - 1
     - scan enable and its feedthrough
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the partition's scan segments
   * - ``scan_ret_in``, ``scan_ret_out``
     - in, out
     - 4
     - return path of the chains

Feedthroughs are buffered wires without registers. A row answers a register
request for its own block (address bits 11:8 equal ``row_id + 1``) one edge
after its request register loads, and passes other responses on, each through
one register. Exactly one response returns for each request to a row's block.
