#!/usr/bin/env python3
"""Hand-worked checks of the reference model."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spb_model as model
from spb_model import Bin, Point


def quiet_rows():
    return [[0] * model.SAMPLES for _ in range(model.ROWS)]


def test_calibrate():
    assert model.calibrate([100], [30], [128]) == [70]
    assert model.calibrate([100], [30], [200]) == [109]
    assert model.calibrate([20, 30], [30, 30], [128, 128]) == [0, 0]
    assert model.calibrate([1023], [0], [255]) == [1023]
    assert model.calibrate([500], [10], [0]) == [0]


def test_log_table():
    for m, value in enumerate(model.LOG_FRACTION):
        assert value == round(64 * math.log2(1 + m / 32))
    assert model.L(0) == 0
    assert model.L(1) == 0
    assert model.L(2) == 64
    assert model.L(3) == 101
    assert model.L(63) == 383
    assert model.L(100) == 425
    assert model.L(1023) == 639
    assert model.L(3069) == 739


def test_plateau():
    charges = [0] * model.SAMPLES
    charges[4:8] = [100, 300, 300, 50]
    charges[8:12] = [50, 200, 200, 60]
    assert model.find_maxima(charges, 20) == [5, 9]

    # over the threshold only
    charges = [0] * model.SAMPLES
    charges[12] = 20
    assert model.find_maxima(charges, 20) == []
    charges[12] = 21
    assert model.find_maxima(charges, 20) == [12]


def test_edge_samples():
    charges = [0] * model.SAMPLES
    charges[0:2] = [500, 400]
    charges[16:18] = [800, 900]
    assert model.find_maxima(charges, 20) == []
    charges[17] = 800
    assert model.find_maxima(charges, 20) == [16]


def test_neighbour_clamp():
    # L(200) = 489, L(50) = 361, L(250) = 509, Qm clamped to 1
    assert model.offset_terms(0, 200, 50) == (361, 1234)
    assert model.lane_estimate(0, 200, 50, 4) == Point(3, 512 + 37, 250, 509)

    # a neighbour below the pedestal, from the samples
    samples = [0] * model.SAMPLES
    samples[3:6] = [25, 230, 80]
    charges = model.calibrate(samples, [30] * model.SAMPLES, [128] * model.SAMPLES)
    assert charges[3:6] == [0, 200, 50]
    points, dropped = model.row_points(samples, [30] * model.SAMPLES, [128] * model.SAMPLES, 20, 2)
    assert points == [Point(3, 549, 250, 509)] and dropped == 0

    # both neighbours clamped: num = 0
    assert model.lane_estimate(0, 300, 0, 16) == Point(15, 2048, 300, model.L(300))

    # half a pad: Qp equal to Q0, Qm clamped
    assert model.lane_estimate(0, 100, 100, 16) == Point(15, 2112, 200, model.L(200))


def test_negative_offset():
    # L(150) = 461, L(300) = 525, L(40) = 341: num = -120, den = 496
    # floor(15360 / 496) = 30 on the magnitude, so -30 and not -31
    assert model.offset_terms(150, 300, 40) == (-120, 496)
    assert model.lane_estimate(150, 300, 40, 10) == Point(9, 1250, 490, 572)


def test_zero_denominator():
    assert model.offset_terms(0, 1, 0) == (0, 0)
    assert model.lane_estimate(0, 1, 0, 7) == Point(6, 896, 1, 0)

    # 200 and 203 share L = 489
    assert model.offset_terms(200, 203, 203) == (0, 0)
    assert model.lane_estimate(200, 203, 203, 3).pos == 384


def test_dispatch():
    maxima = [1, 3, 5, 7, 9, 11, 13, 15]
    assert model.dispatch(maxima, 2) == ([1, 3, 5, 7, 9, 11], 2)
    assert model.dispatch(maxima, 1) == ([1, 3, 5], 5)
    assert model.dispatch(maxima, 3) == (maxima, 0)
    assert model.dispatch([2, 9], 2) == ([2, 9], 0)


def test_partner_choice():
    a = Point(5, 768, 400, 540)
    left = Point(4, 650, 300, 500)
    right = Point(6, 850, 300, 520)
    same = Point(5, 700, 10, 200)
    assert model.choose_partner(a, {4: left, 6: right}) is left
    heavier = right._replace(charge=301)
    assert model.choose_partner(a, {4: left, 6: heavier}) is heavier
    assert model.choose_partner(a, {4: left, 5: same, 6: heavier}) is same
    assert model.choose_partner(a, {7: right._replace(col=7)}) is None

    # one partner serves two points, a far point is unmatched
    points_r = [Point(3, 512, 200, 480), Point(5, 768, 400, 540), Point(8, 1152, 90, 410)]
    points_r1 = [Point(4, 640, 250, 500), Point(10, 1408, 90, 410)]
    records, unmatched = model.pair(points_r, points_r1, 0)
    assert sorted(records) == [3, 5]
    assert unmatched == 1


def test_record():
    # z = 10, 10 * -45 = -450 >>> 6 = -8, charge 700 >> 4 = 43
    a = Point(5, 768, 400, 540)
    b = Point(4, 650, 300, 500)
    assert model.make_record(a, b, -45, 3) == 0x2F828563
    assert model.unpack_record(0x2F828563) == (760, 10, 43, 3)
    assert model.pack_record(1000, -3, 100, 7) == 0x3E8F4C87
    assert model.unpack_record(0x3E8F4C87) == (1000, -3, 100, 7)


def test_z_clamp():
    def z(difference):
        return model.z_estimate(Point(0, 0, 0, 600 + difference), Point(0, 0, 0, 600))

    assert z(200) == 31
    assert z(128) == 31
    assert z(127) == 31
    assert z(3) == 0
    assert z(-3) == -1
    assert z(-5) == -2
    assert z(-128) == -32
    assert z(-129) == -32
    assert z(-200) == -32


def test_tilt_shift():
    def correction(z, tilt):
        a = Point(0, 1000, 0, 0)
        b = Point(0, 0, 0, 0)
        a = a._replace(logq=4 * z + 256)
        b = b._replace(logq=256)
        return model.unpack_record(model.make_record(a, b, tilt, 0))[0] - 1000

    assert correction(-3, 5) == -1
    assert correction(3, 5) == 0
    assert correction(3, -5) == -1
    assert correction(-32, -128) == 64
    assert correction(31, -128) == -62
    assert correction(-32, 127) == -64


def test_bank_order():
    registers = model.Registers()
    rows = quiet_rows()
    for row in range(model.ROWS):
        rows[row][2:5] = [40, 200 + 10 * row, 60]
    result = model.process_bin(rows, registers, 2, 4)
    assert [(col, unit) for col, unit, _ in result.writes] == [(2, 0), (2, 1), (2, 2)]
    assert result.unmatched == 0
    assert all(word & 0x1F == 4 for _, _, word in result.writes)


def simple_bins(flags_and_gaps):
    return [Bin(quiet_rows(), flag, gap) for flag, gap in flags_and_gaps]


def test_close_by_length():
    registers = model.Registers()
    registers.write(model.EVENT_BINS, 1)
    outcome = model.simulate(simple_bins([(True, 14), (False, 14), (False, 14)]),
                             registers, 2, 50)
    event = outcome.events[0]
    assert (event.bins, event.closed_by, event.close) == (2, "length", 14)
    assert (event.offer, event.release) == (45, 95)
    assert outcome.counters[:3] == [0, 0, 1]


def test_close_by_next_event():
    registers = model.Registers()
    outcome = model.simulate(simple_bins([(True, 14), (False, 14), (True, 14), (False, 14)]),
                             registers, 2, 50)
    assert len(outcome.events) == 1
    event = outcome.events[0]
    assert (event.bins, event.closed_by, event.close, event.offer) == (2, "event", 14, 45)
    assert outcome.open_event.buffer == 1
    assert outcome.open_event.bins == 2
    assert outcome.counters[:3] == [0, 0, 0]


def test_lowered_event_bins():
    # EVENT_BINS = 1 written before the fourth bin, when the event holds three
    registers = model.Registers()
    bins = simple_bins([(True, 14), (False, 14), (False, 14), (False, 14), (False, 14)])
    outcome = model.simulate(bins, registers, 2, 50, later=[(3, model.EVENT_BINS, 1)])
    event = outcome.events[0]
    assert (event.bins, event.closed_by, event.close) == (4, "length", 42)
    assert outcome.counters[:3] == [0, 0, 1]


def test_late_close():
    # the closing strobe 40 cycles after the last bin, past its last write
    registers = model.Registers()
    bins = simple_bins([(True, 14), (False, 40), (True, 14)])
    outcome = model.simulate(bins, registers, 2, 50)
    event = outcome.events[0]
    assert (event.bins, event.closed_by, event.close) == (2, "event", 14)
    assert (event.ready, event.ready_latest) == (55, 91)
    assert (event.release, event.release_latest) == (106, 142)
    assert not outcome.warnings

    # a close known 4 edges before the offer edge keeps it exact
    outcome = model.simulate(simple_bins([(True, 14), (False, 26), (True, 14)]), registers, 2, 50)
    assert outcome.events[0].ready == outcome.events[0].ready_latest == 44


def test_release_window():
    # The first event may be released from edge 106 to 142, so an adc_event
    # at 114 that needs its buffer is reported.
    registers = model.Registers()
    bins = simple_bins([(True, 14), (False, 40), (True, 60), (True, 14)])
    outcome = model.simulate(bins, registers, 2, 50)
    assert (outcome.events[0].release, outcome.events[0].release_latest) == (106, 142)
    assert any("bin 3: adc_event at edge 114" in warning for warning in outcome.warnings)


def test_dropped_event():
    # event 0 is released at 131, so event 1 is offered at 131 + 4 = 135
    def run(last_start):
        registers = model.Registers()
        registers.write(model.EVENT_BINS, 0)
        bins = simple_bins([(True, 14), (True, 14), (True, last_start - 28), (True, 14)])
        return model.simulate(bins, registers, 2, 100)

    outcome = run(131)
    assert [(e.buffer, e.offer, e.release) for e in outcome.events] == \
        [(0, 31, 131), (1, 135, 235), (0, 239, 339)]
    assert outcome.counters[:3] == [0, 1, 1]
    assert outcome.warnings

    outcome = run(130)
    assert len(outcome.events) == 2
    assert outcome.counters[:3] == [0, 2, 2]


def test_counters():
    registers = model.Registers()
    registers.write(model.DISCARDED_BINS, 65535)
    registers.write(model.UNMATCHED, 7)
    registers.write(model.dropped_clusters(1), 0x12345)
    rows = quiet_rows()
    for pad in (1, 3, 5, 7, 9, 11, 13, 15):
        rows[1][pad] = 100
    rows[0][3] = 100
    outcome = model.simulate([Bin(rows, False, 14)], registers, 2, 50)
    assert outcome.counters == [7, 0, 65535, 0, 0x2345 + 2, 0, 0]

    # one stored bin with a single unmatched point
    registers.write(model.EVENT_BINS, 0)
    rows = quiet_rows()
    rows[0][3] = 100
    outcome = model.simulate([Bin(rows, True, 14)], registers, 2, 50)
    assert outcome.counters[0] == 8


def test_own_release():
    registers = model.Registers()
    bins = simple_bins([(True, 14), (True, 14), (True, 14), (False, 14)])
    outcome = model.simulate(bins, registers, 2, 50, releases={0: 9})
    assert [(event.offer, event.release) for event in outcome.events] == [(31, 40), (45, 95)]


def test_plan_timing():
    # Event 1's only bin writes bank 2 at edges 41 to 43 while event 0 is read.
    rows = quiet_rows()
    for row in range(model.ROWS):
        rows[row][2:5] = [40, 200 + 10 * row, 60]
    registers = model.Registers()
    bins = [Bin(quiet_rows(), True, 14), Bin(rows, True, 14), Bin(quiet_rows(), True, 14)]
    plan = [model.PlanStep(0, 9, model.RECORD_READ, 0, 0, 8),
            model.PlanStep(0, 10, model.COUNT_READ, 0, 0, 8),
            model.PlanStep(0, 10, model.DONE, 0, 0, 0)]
    outcome = model.simulate(bins, registers, 2, 50, releases=model.plan_releases(plan))
    assert outcome.events[0].offer == 31 and outcome.events[0].release == 41
    assert [edge for edge, col in outcome.writes] == [41, 42, 43]
    timing = model.plan_timing(outcome, plan)
    assert timing == {0: (40, 44, 8), 1: (41, 45, 8)}
    assert model.check_plan(outcome, plan) == []

    # columns 3 to 6 are not written, and a request two edges after a waiting one is refused
    plan[0] = plan[0]._replace(column=3)
    plan[1] = plan[1]._replace(offset=11)
    problems = model.check_plan(outcome, plan)
    assert any("latency 8, the port gives 5" in problem for problem in problems)
    assert any("a read after the done" in problem for problem in problems)
    plan[0] = plan[0]._replace(column=0)
    assert any("fit_req_ready low at edge 41" in problem for problem in model.check_plan(outcome, plan))

    text = model.encode_step(model.PlanStep(21, 0x123, model.COUNT_READ, 15, 95, 8))
    assert text == "0151231f5f8"
    assert model.decode_step(text) == (21, 0x123, 1, 15, 95, 8)


def test_early_steps():
    # One-bin events that write bank 2 at strobe + 27 to 29. Event 0's done
    # at 41 meets event 1's first write, event 1 is released by an early done
    # at 44, the edge at which fit_event_ready rises for it, and event 2's
    # strobe at 44 takes event 0's buffer.
    rows = quiet_rows()
    for row in range(model.ROWS):
        rows[row][2:5] = [40, 200 + 10 * row, 60]
    registers = model.Registers()
    registers.write(model.EVENT_BINS, 0)
    bins = [Bin(rows, True, 14), Bin(rows, True, 30), Bin(rows, True, 14)]
    plan = [model.PlanStep(0, 10, model.DONE, 0, 0, 0),
            model.PlanStep(1, 30, model.EARLY_DONE, 0, 0, 0),
            model.PlanStep(2, 1, model.EARLY_COUNT_READ, 0, 0, 5),
            model.PlanStep(2, 29, model.EARLY_COUNT_READ, 0, 1, 5)]
    outcome = model.simulate(bins, registers, 2, 50, releases=model.plan_releases(plan),
                             early_releases=model.plan_early_releases(plan))
    events = outcome.events
    assert [(event.buffer, event.start, event.ready, event.release) for event in events] == \
        [(0, 0, 30, 41), (1, 14, 44, 44), (0, 44, 74, 125)]
    assert events[2].writes == [(71, 2), (72, 2), (73, 2)]
    assert model.plan_timing(outcome, plan) == {2: (45, 46, 5), 3: (73, 74, 5)}
    assert model.early_counts(events[2], 46, 0) == [0] * model.COLUMNS
    assert model.early_counts(events[2], 74, 1)[2] == 3
    assert model.check_plan(outcome, plan) == []

    # a read on the strobe's edge, one whose count is still moving, and a
    # done before fit_event_ready rises
    plan[2] = plan[2]._replace(offset=0)
    plan[3] = plan[3]._replace(offset=26, index=0)
    problems = model.check_plan(outcome, plan)
    assert any("event 2 is not the oldest unreleased one" in problem for problem in problems)
    assert any("count word at edge 71 is not that of bins below 0" in problem for problem in problems)
    plan[1] = plan[1]._replace(offset=29)
    outcome = model.simulate(bins, registers, 2, 50, releases=model.plan_releases(plan),
                             early_releases=model.plan_early_releases(plan))
    problems = model.check_plan(outcome, plan)
    assert any("early done at edge 43, fit_event_ready rises at 44" in problem for problem in problems)


def test_case_encoding():
    rows = [[(row * 18 + ch) * 7 for ch in range(model.SAMPLES)] for row in range(model.ROWS)]
    current = Bin(rows, True, 200)
    text = model.encode_bin(current)
    assert len(text) == 184
    assert text.startswith("c801")
    assert model.decode_bin(text) == current


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print("model self-check passed (%d tests)" % len(tests))


if __name__ == "__main__":
    main()
