Broach-SPB specification
========================

Broach-SPB builds space points for one tracklet chip. The ADC bank delivers
one time bin every 14 cycles of the 140 MHz main clock: 18 samples of 10 bits
for each of four pad rows. Each row is handled by a hardened partition
(``spb_row``, placed four times as ``u_row0`` to ``u_row3``) that calibrates
the samples, finds three-pad local maxima and estimates the sub-pad position of
each cluster. The top level (``spb_top``) pairs points of adjacent rows,
estimates z from their charge split, corrects the position for the pad tilt and
writes 32-bit records into 16 column banks, which a fit unit reads four columns
at a time. The ports, protocols and conflict rules are in the Broach-SPB
interface specification, and the registers in the Broach-SPB register map.

Every number in this page is normative. The reference model in ``model/``
implements the arithmetic below bit for bit, and the testbench compares the
design's records against it.

Levels, clocks and modes
------------------------

==================  ===============  ==========================================
Item                Name             Notes
==================  ===============  ==========================================
Top level           ``spb_top``      SRAMs, pairing, fit port, register port
Partition           ``spb_row``      one design, placed as ``u_row0``..``u_row3``
Sizing parameter    ``LANES``        estimator lanes per row, 1 to 3, set in
                                     ``spb_row`` itself
Main clock          ``clk``          7.142 ns (140 MHz)
Slow-control clock  ``sc_clk``       25 ns (40 MHz), asynchronous to ``clk``
Resets              ``rst_n``,       active low, asserted asynchronously,
                    ``sc_rst_n``     released through a synchronizer
Modes               ``func``,        in ``shift`` both clocks run at 40 ns and
                    ``shift``        ``scan_en`` is 1
==================  ===============  ==========================================

Timing is signed off at the slow corner (1.08 V, 125 C, maximum RC) for setup
and at the slow and fast (1.32 V, -40 C, minimum RC) corners for hold, with
0.214 ns of setup and 0.05 ns of hold uncertainty and 5% OCV derates.

Function
--------

Calibration
~~~~~~~~~~~

Each row has a pedestal ``PED[ch]`` (10 bits), a gain ``GAIN[ch]`` (8 bits,
128 means 1.0) for each of its 18 channels, and a threshold ``THRESHOLD``
(10 bits). A sample ``a`` of channel ``ch`` becomes the charge::

    d    = max(a - PED[ch], 0)
    C    = min((d * GAIN[ch]) >> 7, 1023)

Peak finding
~~~~~~~~~~~~

Samples 0 and 17 belong to the neighbour chips' pads, so maxima are searched
on pads ``p`` = 1 to 16 only. Pad ``p`` is a maximum when::

    C[p] > THRESHOLD  and  C[p] > C[p-1]  and  C[p] >= C[p+1]

The asymmetric comparison gives exactly one maximum on a plateau, and two
maxima of one row are always at least two pads apart, so a row has at most
eight. The column of a maximum is ``p - 1`` (0 to 15).

Dispatch
~~~~~~~~

The maxima of a bin are numbered ``j`` = 0, 1, ... in ascending column order.
Maximum ``j`` goes to lane ``j mod LANES`` in round ``j div LANES``. There
are three rounds per bin, so ``3 * LANES`` maxima are resolved. The rest are
dropped, and ``DROPPED_CLUSTERS`` of that row grows by their number. This
happens for every captured bin, stored or not.

Position estimate
~~~~~~~~~~~~~~~~~

A lane takes the three charges ``C[p-1]``, ``C[p]``, ``C[p+1]`` of its
maximum. The neighbours are clamped at 1 before the logarithm, because the
calibration clamps at 0 and a zero would push the offset to the pad edge::

    Qm = max(C[p-1], 1)      Q0 = C[p]      Qp = max(C[p+1], 1)
    Qsum = C[p-1] + C[p] + C[p+1]            (unclamped, 12 bits)

Logarithms are base 2 in units of 1/64, from a 32-entry table. For ``x`` >= 1
let ``e`` be the position of the leading one and ``m`` the five bits below it
(filled with zeros when ``e`` < 5)::

    m    = (x << (5 - e)) & 31     if e < 5
         = (x >> (e - 5)) & 31     otherwise
    L(x) = 64 * e + F[m]           L(0) = 0

    F = 0  3  6  8 11 13 16 18 21 23 25 27 29 31 34 35
       37 39 41 43 45 47 48 50 52 53 55 56 58 60 61 63

``F[m]`` is ``64 * log2(1 + m/32)`` rounded to the nearest integer. ``L`` is
10 bits wide for both 10-bit charges and the 12-bit ``Qsum``.

The sub-pad offset ln(Q+/Q-) / (2 ln(Q0^2 / (Q+ Q-))) is computed in the same
base::

    num = L(Qp) - L(Qm)                       (signed, |num| <= 639)
    den = 2 * (2 * L(Q0) - L(Qp) - L(Qm))     (0 to 2556)
    q   = 0                                   if den = 0
        = floor(|num| * 128 / den)            otherwise
    offset = -q if num < 0 else q

Because ``Q0`` is at least as large as both clamped neighbours and ``L`` never
decreases, ``|num| <= den / 2`` and ``q`` lies between 0 and 64 (half a pad).
The divider is a restoring divider that produces two quotient bits per cycle
over four cycles. The position, in units of 1/128 pad from the centre of
sample 0, is::

    pos = 128 * p + offset                    (64 to 2112, 12 bits)

Point word
~~~~~~~~~~

Each resolved cluster leaves the row as a 38-bit point:

=========  ========  ====================================================
Bits       Field     Value
=========  ========  ====================================================
37:34      col       column ``p - 1``
33:22      pos       position as above
21:10      charge    ``Qsum``
9:0        logq      ``L(Qsum)``
=========  ========  ====================================================

Pairing
~~~~~~~

Pair unit ``r`` (0 to 2) pairs row ``r`` with row ``r+1``. A point of row
``r`` in column ``c`` looks for a partner in row ``r+1``: the point in column
``c`` if there is one, otherwise the one of columns ``c-1`` and ``c+1`` with
the larger ``charge``, and column ``c-1`` on a tie. A point of row ``r+1`` may
be the partner of two points of row ``r``. A point of row ``r`` without a
partner adds one to ``UNMATCHED``. Points of row 3 are only partners.

Each pair gives one record in row ``r``'s column ``c``. A bank can therefore
receive at most three records per bin, one from each pair unit.

z, tilt and the record
~~~~~~~~~~~~~~~~~~~~~~

With ``a`` the row ``r`` point and ``b`` its partner::

    z      = clamp((a.logq - b.logq) >>> 2, -32, 31)     (6 bits, signed)
    pos'   = a.pos + ((z * TILT[r]) >>> 6)                (0 to 2176)
    charge = (a.charge + b.charge) >> 4                   (0 to 383)

``>>>`` is an arithmetic shift (rounding towards minus infinity). ``TILT[r]``
is row ``r``'s signed tilt tangent (8 bits, a register), so the correction is
at most half a pad. The record is:

=========  ========  ==================================================
Bits       Field     Value
=========  ========  ==================================================
31:20      pos       ``pos'``
19:14      z         ``z``, two's complement
13:5       charge    ``charge``
4:0        bin       time bin number within the event (0 to 31)
=========  ========  ==================================================

Events and buffers
~~~~~~~~~~~~~~~~~~

Bank addresses 0 to 127 form buffer 0 and 128 to 255 buffer 1. An event is a
run of time bins that the fit unit reads as one.

* A strobe with ``adc_event`` high starts an event. An event that is open at
  that moment closes with its previous bin. The new event takes the next
  buffer if it is free. Buffers are taken in turn (0, 1, 0, ...), which is
  exact because the fit unit releases them in order. If the next buffer is not
  free, the whole event is dropped, ``DROPPED_EVENTS`` grows by one, and all
  its bins, the first included, are discarded and counted in
  ``DISCARDED_BINS``.
* Bins are numbered from 0 within an event. An event closes after
  ``EVENT_BINS + 1`` bins (1 to 32), so the 5-bit bin number never wraps.
* A strobe that finds no open event (after a close by length, inside a dropped
  event, or before the first event since reset) is discarded and adds one to
  ``DISCARDED_BINS``. The rows still process it, and the top ignores its
  points.
* A record is written at the address ``128 * buffer + n``, where ``n`` is the
  number of records already in that column for this event. A column receives
  at most three records per bin and an event has at most 32 bins, so a column
  never holds more than 96 records, and no record is ever dropped for space.
  The 16 column counts of a buffer are cleared at the sixth edge after the
  done that releases it, before the next event in that buffer can be read.
* A closed event is offered to the fit unit once its last record is written,
  which is at most 37 cycles after its closing bin's strobe. The fit unit
  reads it and releases the buffer with ``fit_event_done``.

Pipeline and latency
--------------------

The rows and the top run one fixed schedule, without back-pressure, so every
row's points reach the top in the same cycles and no realignment is needed.
Edge *n* is the *n*-th rising edge of ``clk`` after the cycle in which a bin's
samples and strobe are on the pins (edge 1 samples them).

Row partition
~~~~~~~~~~~~~

===========================  ====================================================
Edge                         Stage
===========================  ====================================================
1                            ADC station at the top's north pins
2                            partition input register (clock-gated by the strobe)
3                            pedestal subtract and clamp
4                            gain multiply, shift and clamp
5                            peak mask and the 18 charges registered
6 + 4k                       round k (0 to 2) loaded into the lanes
6 + 4k + 1                   lane: clamps, three logarithms, ``Qsum``
6 + 4k + 2                   lane: ``num``, ``den``, ``L(Qsum)``
6 + 4k + 3 to 6 + 4k + 6     lane: divider, two quotient bits per edge
13 + 4k + i                  lane ``i``'s point on the point bus
20 + LANES                   done flag of the bin (with the last slot's point)
===========================  ====================================================

A lane takes a new cluster every four edges, and its result register holds
until the point bus has taken it, since the last slot of a round (13 + 4k +
LANES - 1) comes before the next result (12 + 4k + 4). The point bus carries
at most one point per slot and raises done on the last slot of round 2 whether
or not it holds a point, so a bin with no maxima still has its done.

Top level
~~~~~~~~~

Let ``D = 21 + LANES`` be the edge at which the top registers a bin's done
flag.

===========  ===================================================================
Edge         Stage
===========  ===================================================================
14 to D      each row's points registered at the top (one cycle of long bus)
15 to D + 1  each point written into its row's column table
D + 2        pair unit 0: partner choice, z and the charge sum
D + 3        pair unit 0: tilt and record; pair unit 1: partner, z, charge
D + 4        record frame of unit 0 in the bank write registers; unit 1
             record; unit 2 partner, z, charge; the column tables are cleared
D + 5        unit 0's records written; unit 1's frame loaded; unit 2 record
D + 6        unit 1's records written; unit 2's frame loaded
D + 7        unit 2's records written (the bin's last write)
===========  ===================================================================

One datapath of 16 columns serves the three pair units in turn, so each unit
issues its records within three edges and each bank takes at most one write per
edge. The last write of a bin is at edge ``W = D + 7 = 28 + LANES``:

=======  =====  =====  ===========  =====================
LANES    D      W      bound        reserve (edges)
=======  =====  =====  ===========  =====================
1        22     29     37           8
2        23     30     37           7
3        24     31     37           6
=======  =====  =====  ===========  =====================

Write edges are ``W - 2`` to ``W``. The next bin's first point reaches the
column tables at edge 15 + 14 = 29, after the tables were read at ``D + 4``
(at most 28), so one set of tables is enough. The long buses have no stations.
A station costs an edge on the way out and one on the way back, which every
allowed ``LANES`` can still absorb.

Fit read
~~~~~~~~

=====  ==============================================================
Edge   Stage
=====  ==============================================================
t      request registered at the pins
t+1    banks clocked, unless a write holds one of its four banks
t+2    read data registered beside each bank
t+3    column select (four of 16 banks) registered
t+4    response registered at the pins; the fit unit samples it at t+5
=====  ==============================================================

A request that meets no write is answered within 5 cycles. A request that
meets a write waits one edge per write edge, at most three, so the worst
contended latency is 8 cycles. The full rules are in the interface
specification, section Fit port.

Sizes and floorplan
-------------------

The first estimates are 18,000 cells for a partition and 15,000 for the top's
own logic, 87,000 in all. ``LANES`` is set after the first synthesis so that
``spb_row`` comes nearest 18,000 cells. The measured counts below replace the
estimates, and the run records keep how they were reached.

The outline is a rectangle of 1:2.3 with north as the short edge. From the
first estimate: a partition of 18,000 cells at about 19 um2 is 340,000 um2 of
cells, or 630,000 um2 of core at 54%. The top's own cells (285,000 um2) and
the 16 banks (16 x 416.64 x 118.78 um = 792,000 um2) need 2.07 mm2 at 52%,
counted over the core outside the partitions. The core is then about 4.6 mm2,
or roughly 1,420 by 3,270 um.

From north to south the core holds a band of about 180 um with the ADC
station, the fit port, pairing, event control and the register front end
(west); the bank field of about 1,140 um with eight banks on each flank of a
central bus spine of about 500 um; then ``u_row0`` to ``u_row3``, stacked
with channels of at most 30 um. Each flank holds four mirrored pairs of banks
whose pins face a shared channel, which holds each bank's read-data register,
its write register and the hold delay on its inputs. The banks sit north
because of the five-cycle read.

The buses of rows 1 to 3 pass through the partitions north of them. All
copies are identical, so each carries the same feedthroughs in slots. Slot 0
on the north edge is the partition's own row, and slot ``s`` on the north edge
leaves on the south edge as slot ``s - 1``. Points flow back the other way.
Bit ``b`` of slot ``s`` sits at position ``4b + s`` on the edge, so a
feedthrough moves by one pin pitch and a partition's south pins lie exactly
under the north pins of the partition below.

Measured sizes
~~~~~~~~~~~~~~

The counts in this subsection are measured, not normative. With ``LANES`` = 2
a partition synthesizes to 20,985 cells (run 007), the count nearest 18,000 in
the accepted range. The top's own logic synthesizes to
27,115 cells and 487,690 um2, against 15,000 cells and 285,000 um2 in the first
estimate. The planned size of the top is therefore the measured one, about
27,000 cells, or about 111,000 cells with the four partitions. Nothing is added
or removed to meet the estimate, and the cell ceilings in the specification's
limits stay at twice the first estimates (36,000 and 30,000).

=========================================  ==================================  ======  ==========  ==========
Unit (instance)                            RTL modules                         Cells   Flip-flops  Area (um2)
=========================================  ==================================  ======  ==========  ==========
pairing, z, tilt and records (``u_pair``)  ``spb_pair``, 64 clock gates        19,810  3,276       313,575
fit port (``u_fit_port``)                  ``spb_fit_port``, 1 clock gate      2,883   817         57,336
bank writer (``u_bank_writer``)            ``spb_bank_writer``                 2,059   882         53,891
ADC station (``u_adc_station``)            ``spb_adc_station``, 1 clock gate   724     722         35,408
register front end (``u_cfg``)             ``spb_cfg``, ``spb_cfg_clk``,       343     128         9,114
                                           ``spb_cfg_sc``, 3 ``spb_sync``,
                                           1 ``spb_reset_sync``
top counters (in ``u_regs``)               3 ``spb_top_counter``               474     48          6,652
top registers (``u_regs``)                 ``spb_top_regs``                    219     29          3,132
event control (``u_event_ctrl``)           ``spb_event_ctrl``                  153     32          2,620
bin tag FIFO (``u_tag_fifo``)              ``spb_tag_fifo``                    76      18          1,493
main reset synchronizer                    ``spb_reset_sync``                  4       2           114
bank wrappers (``g_bank[*].u_bank``)       16 ``spb_bank``                     48      0           406
bank address multiplexer and enables       ``spb_top``                         322     0           3,948
all                                                                            27,115  5,954       487,690
=========================================  ==================================  ======  ==========  ==========

The table comes from ``make size-top``, which runs the steps of the flow's
synthesis on the current RTL with the hierarchy kept and sums the standard
cells of each module from the kit's slow Liberty. Of these cells, 1,488 are
buffers that ABC adds. The flow's own synthesis of the same RTL is flat and
gives 27,104 standard cells and 484,187 um2, 0.7% less, because it can
optimize across module boundaries. Neither count includes the partitions or
the banks.

The estimate assumed about 19 um2 per cell, but 5,954 of the top's cells are
flip-flops of 49 um2 each, which take 60% of its area. Most of them hold data
for a whole bin: the pairing unit's column tables (1,984 flip-flops for four
rows of 16 columns) and its record frame (512), the ADC station's sample
registers (720), the write register beside each bank (656, in the bank writer)
and the read-data register beside each bank (512, in the fit port). The pairing
unit is also the largest block of logic. Its one 16-column datapath chooses the
partners, estimates z and corrects the tilt for the three pair units in turn,
which with its table multiplexers takes about 16,500 cells.

The floorplan stage removes ABC's buffers and gives every tied pin its own tie
cell, 7,688 at the top in the floorplan of run 022, of which placement keeps
3,120 (see the Broach-SPB top-level floorplan, section Tie cells). The outline locked at RTL freeze is sized from the routed
utilization of both levels: a die of 1,538.88 by 3,539.43 um for ``spb_top``
with a core 1,529.28 um wide, and partitions of 1,529.28 by about 374 um.

Clocks, resets and scan
-----------------------

``clk`` enters at the east end of the north edge. The port registers (ADC
station, fit port) hang on an early branch of the tree, so that their
insertion delay stays inside the port budgets (see the bus plan). The trunk
runs down the spine on TopMetal1 over the partitions, where each partition's
grid leaves a clock lane clear, and a buffer in each channel drives the
next channel's and, through delay buffers and a pin driver in the same
channel, the partition's ``clk`` port. The top's tree balances the partitions' ports, the
16 bank clocks and the top's registers, using each partition's insertion delay
from its timing views.

``rst_n`` is synchronized once at the top and sent to all partitions through
the ``rst_n`` feedthroughs as a timed reset, so all rows leave reset in the
same cycle. Each partition registers it once more, in a flip-flop that
``rst_n`` clears asynchronously and that loads 1, and resets its own
flip-flops from that register. The partitions therefore leave reset one edge
after the top's logic, all in the same cycle. Nothing changes at the ports,
because a strobe sampled at the first edge after the top's reset ends reaches a
partition one edge later, and the register front end waits 15 cycles before its
first access. ``sc_rst_n`` resets only the register front end. Both synchronized
resets are forced inactive while ``scan_en`` is 1, inside the reset
synchronizer, whose flip-flops stay out of the scan chains. In ``shift``
``rst_n`` and ``sc_rst_n`` are held high.

Clock gates are ``spb_clock_gate`` (around ``sg13g2_slgcp_1``, with its test
enable on ``scan_en``) and synchronizers are ``spb_sync`` and
``spb_reset_sync``. The banks are ``spb_bank``, a wrapper around
``RM_IHPSG13_1P_256x32_c2_bm_bist`` with its BIST port tied off and ``A_DLY``
tied to 1.

Scan uses four chains. Chain ``i`` enters at ``scan_in[i]`` on the south
edge, passes ``u_row3`` to ``u_row0`` from south to north, then the top's own
registers, and returns south through the ``scan_ret`` feedthroughs to
``scan_out[i]``. Flip-flops on ``sc_clk`` form their own segment at the end of
the top's part, behind a lockup latch.

Power
-----

Partitions use Metal1 rails and TopMetal1 straps, with their power pins on
TopMetal1. The top adds TopMetal2 straps (power only), TopMetal1 straps, and
Metal5 straps over the banks to reach their Metal4 supply pins. The drops of
the two levels add, so the 3% static IR-drop limit is split into 2% for the
top and 1% for a partition.
