Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who were given only the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. A second round of
cases came from reading the plan against the requirements, and a few more were
found while the specification was derived. Each row gives the failing case,
its severity, what changed, and the test or run that covers it. A run that has
not been made yet is marked as open.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``adc_event`` marks only an event's first bin, so an event never
       closes, and bins past 31 wrap the 5-bit bin number into the same buffer.
     - serious
     - An event closes after ``EVENT_BINS + 1`` bins or at the next
       ``adc_event``. Later bins are discarded and counted. The event is
       offered once its last record is written.
     - bench runs ``event_pause``, ``event_long``, ``workload``
   * - 2
     - Three pair units can write one bank in one bin, which takes three
       edges, and ``LANES`` = 3 adds a serialization edge, so with a station
       on the long buses the last write came at edge 38 or 39.
     - serious
     - No stations. The schedule is derived for every ``LANES`` with three
       write edges: the last write is at edge ``28 + LANES``.
     - bench run ``last_round_column`` and ``workload``
       (``write_latency_cycles``); on the assembled netlist,
       ``check-assembled-bench`` on run 032's finals at the frozen outline
       (30 cycles, as on the finals of runs 013, 025 and 027)
   * - 3
     - A reset of one domain alone corrupts the register crossing: a stale
       acknowledge completes the next request with old data.
     - serious
     - Level request and acknowledge (see case 9). Resets clear control bits
       only. ``cfg_ack`` stays low until the ``clk`` side is idle and out of
       reset.
     - bench runs ``reset_clk`` and ``reset_sc``
   * - 4
     - In shift, a shifted 0 reaching a reset synchronizer's output resets a
       domain, so no pattern can be loaded.
     - serious
     - Synchronized resets are forced inactive while ``scan_en`` is 1, the
       synchronizer flip-flops stay out of the chains, and the reset pins are
       held high in ``shift``.
     - ``check-scan-shift`` through the four chains of the routed partition
       (run 017) and of run 013's assembled top
   * - 5
     - With a registered ``fit_req_ready`` and no holding stage, a request
       that loses to a write is overwritten, and contended reads fail the
       5-cycle figure.
     - moderate
     - A one-entry holding register, ready from its occupancy, responses in
       order. Uncontended and contended latencies are separate figures (5 and
       8 cycles).
     - bench runs ``fit_contention`` and ``workload``
   * - 6
     - The calibration clamps at 0, so a neighbour at or below pedestal gives
       ln 0 and pushes the offset to the pad edge.
     - moderate
     - The lanes clamp both neighbours at 1 before the log tables.
     - bench run ``neighbour_pedestal``; model self-check
   * - 7
     - Write queues and read registers beside each bank did not fit the bank
       channel at 52%, and the SRAM inputs need about 0.85 ns of hold.
     - moderate
     - Only the read-data register and one write register sit beside each
       bank, with the hold delay. The record frame sits at the spine side.
     - ``check-plan-final`` on the placed top (run 016) and
       ``check-track-budget`` on the globally routed top (run 021)
   * - 8
     - The fit outputs' 3.6 ns budget seemed to be eaten by the clock
       insertion delay.
     - moderate
     - Port budgets count from the clock pin of the register nearest the
       mean clock arrival over the top's own registers, the banks left out,
       and the port registers must lie within the port-skew window. See
       case 10.
     - sign-off timing of ``spb_top``, run 032 at the frozen outline, a
       clean ``make signoff``: the slack and clocks checks pass (setup
       +0.206 ns, hold +0.072 ns, every port register within the port-skew
       window)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - With toggles, ``rst_n`` alone between a request and its echo makes the
       toggles equal, so a lost write is acknowledged, and after an idle reset
       an old write is repeated. Whether it shows depends on whether the number
       of earlier accesses is odd or even.
     - serious
     - Level request and acknowledge. A new request starts only when the
       synchronized acknowledge is low and the ``clk`` side reports idle and
       out of reset. An access whose ``cfg_ack`` has not risen is carried out
       after a ``clk`` reset.
     - bench runs ``reset_clk`` and ``reset_sc``, after odd and even numbers
       of writes
   * - 10
     - Balancing the port registers with row 3's flip-flops puts 2.7 ns or
       more of insertion delay on the fit outputs and needs hold delay on
       every ADC input.
     - serious
     - The port registers hang on an early branch of the clock tree, with an
       insertion limit taken from the port budgets, and the skew between
       that branch and the partitions is budgeted in the bus plan.
     - sign-off timing of ``spb_top``, run 032 at the frozen outline: the
       slack and clocks checks pass, port skew included (its tree balances
       each partition's ``clk`` pin within 0.051 ns, run 019)
   * - 11
     - If ``fit_event_ready`` is a pulse, a missed pulse loses a buffer. If it
       is a level, it is still high in the cycle after ``fit_event_done``,
       and the fit unit reads the next, unfinished event.
     - moderate
     - A level for the oldest closed and written event. After a taken done it
       is low for at least two edges, a done while it is low is ignored, and
       the fit unit waits to see it low.
     - bench checks in every run; ``buffers_full``

Found while deriving the specification
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A lane starts a new round every four edges but needs six to finish, so
       its quotient is overwritten by the next round before the last slot of
       the point bus has taken it.
     - moderate
     - Each lane has a result register apart from the divider, and the point
       bus takes lane ``i`` at edge ``13 + 4k + i``, one edge later than the
       plan's table.
     - bench run ``last_round_column``
   * - 13
     - Pads 1 to 16 hold at most eight maxima, so with ``LANES`` = 3 a row
       can never resolve three clusters per lane in a bin, and the goal of 3
       for ``clusters_per_lane_bin`` cannot be reached.
     - serious
     - ``LANES`` is chosen between 1 and 2 only, and 3 stays in the RTL's
       range for integration studies.
     - bench run ``workload``
   * - 14
     - A column can receive at most 96 records in an event (32 bins of three),
       so the plan's counter of records past 96 could never count.
     - minor
     - The counter is not built. The specification states the bound.
     - bench run ``full_column``
   * - 15
     - The timed reset reaches row 3 after 4.5 ns of its cycle, which leaves
       too little for a reset tree to about 1,600 flip-flops: recovery slack
       was 0.006 ns after placement and negative after global routing.
     - moderate
     - Each partition registers the timed reset once and resets its
       flip-flops from that register, one edge after the top, still in the
       same cycle in every row.
     - placed timing of ``spb_row`` (run 002); bench run ``reset_clk``

Release 1.1
-----------

These findings came from reading release 1.0's layout and the plan for its
base-layer respin.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A spare flip-flop with a tied clock breaks the scan chains now and
       can't be clocked in a metal-only change, since no clock buffer can be
       added then.
     - serious
     - Spare flip-flops are sinks of the tree in the clock group of the
       logic beside them, with ``D`` tied, reset inactive, ``SCE`` on
       ``scan_en`` and a place in the chains.
     - ``check-scan-shift`` of the partition (run 033's trial); the top's
       open (run 034 not ended)
   * - 2
     - The bus plan's budget for station and spine (1.1 ns) was already
       missed, and a least-slack check can't show which part overspent.
     - serious
     - ``check-bus-plan`` holds each part to an arrival time at its far end
       and every partition copy to the delays that ``spb_row`` is signed off
       with. The split is derived again from the measured arcs (0.55 ns an
       arc, station and spine 2.85 ns); the spine's drivers are still to be
       reworked within the top's utilization.
     - ``selftest-bus-plan``; open: run 035's global route misses station
       and spine and two ports at one copy; trial T1 meets every item at
       about two points of the top's utilization (run 036)
   * - 3
     - The route-start change might not fit a session, because its first ECO
       round took 2 h 32 min in a trial.
     - serious
     - The change goes into the flow and one clean ``make signoff`` measures
       its time. The loss from global route to routing is traced to the
       wire models' capacitance.
     - runs 034 and 035 (global route met the rule; not ended); run 035
       routed at -0.367 ns before its ECO, and its trace shows the routed
       wires' load at 0.99 of global route's
   * - 4
     - Spares and margins can't carry a metal-only round if every release
       1.0 ECO round added or resized cells.
     - serious
     - Clusters hold a ``buf_8``, a delay cell and two antenna diodes, and
       flat-timing slack must not shrink from release 1.0's.
     - open (runs 034 and 035 not ended)
   * - 5
     - Tie nets at ``u_row3``'s unused point inputs carry up to 716 fF
       against 300 fF, and the timer skips constant nets.
     - moderate
     - Tie cells are shared only within their limit, and
       ``check-tie-load`` sums each tie net's load from Liberty and the
       extracted parasitics.
     - ``selftest-tie-load``; fails on release 1.0's routed top (run 033)
