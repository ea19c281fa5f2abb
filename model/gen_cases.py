#!/usr/bin/env python3
"""Generates the testbench cases in tests/cases from the reference model."""

import argparse
import os
import random
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import spb_model as model
from spb_model import Bin

DEFAULT_OUTPUT = os.path.join(os.path.dirname(HERE), "tests", "cases")
STROBE_GAP = 14
LAST_GAP = 64
IDLE = 8
ODD_PADS = list(range(1, 17, 2))


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# Samples

def spaced(rng, count, low=1, high=16):
    room = high - low + 1 - (count - 1)
    picks = sorted(rng.sample(range(room), count))
    return [low + pick + index for index, pick in enumerate(picks)]


def amplitude(rng, low=90, high=600):
    return int(low * (high / low) ** rng.random())


def sample_for(rng, charge, pedestal, gain):
    if charge == 1023:
        return 1023
    if charge == 0:
        return pedestal - rng.choice((0, rng.randint(0, min(pedestal, 30))))
    difference = max(charge * 128 // gain - 1, 0)
    while min((difference * gain) >> 7, 1023) < charge:
        difference += 1
    return pedestal + difference


def neighbour(rng, bound, zero_share):
    if bound <= 0:
        return 0
    draw = rng.random()
    if draw < zero_share:
        return 0
    if draw < zero_share + 0.06:
        return bound
    return rng.randint(max(1, bound // 12), max(1, bound * 3 // 4))


def cluster_targets(rng, peaks, threshold, heights, zero_share):
    targets = [None] * model.SAMPLES
    for pad in peaks:
        targets[pad] = heights[pad]
    for index in range(model.SAMPLES):
        if targets[index] is not None:
            continue
        bounds = []
        if index - 1 in heights:
            bounds.append(heights[index - 1])
        if index + 1 in heights:
            bounds.append(heights[index + 1] - 1)
        if bounds:
            targets[index] = neighbour(rng, min(bounds), zero_share)
        else:
            targets[index] = background(rng, threshold)
    return targets


def background(rng, threshold):
    if rng.random() < 0.3:
        return 0
    return rng.randint(0, threshold)


class Builder:
    def __init__(self, name, lanes):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random(zlib.crc32(("%s/%d" % (name, lanes)).encode()))
        self.registers = model.Registers()
        self.writes = []
        self.bins = []
        self.release = None
        self.release_margin = model.RELEASE_MARGIN
        self.idle = IDLE
        self.settings = []
        self.plan = []

    # A write made after some bins goes in the gap before the next one.
    def write(self, address, data):
        self.writes.append((len(self.bins), address, data & 0xFFFF))
        self.registers.write(address, data)

    def write_tilts(self, tilts):
        for unit, tilt in enumerate(tilts):
            self.write(model.TILT[unit], tilt & 0xFF)

    def random_calibration(self, rows=range(model.ROWS), gains=True, low=8, high=90):
        for row in rows:
            base = model.row_base(row)
            for ch in range(model.SAMPLES):
                self.write(base + model.PED_OFFSET + ch, self.rng.randint(low, high))
                if gains:
                    self.write(base + model.GAIN_OFFSET + ch, self.rng.randint(112, 144))

    def row(self, row, peaks, heights=None, zero_share=0.12, low=90, high=600):
        ped = self.registers.ped(row)
        gain = self.registers.gain(row)
        threshold = self.registers.threshold(row)
        for _ in range(500):
            chosen = dict(heights or {})
            for pad in peaks:
                if pad not in chosen:
                    chosen[pad] = amplitude(self.rng, max(low, threshold + 1), high)
            targets = cluster_targets(self.rng, peaks, threshold, chosen, zero_share)
            samples = [sample_for(self.rng, targets[ch], ped[ch], gain[ch])
                       for ch in range(model.SAMPLES)]
            if max(samples) > 1023:
                continue
            if model.find_maxima(model.calibrate(samples, ped, gain), threshold) == list(peaks):
                return samples
        raise CaseError("%s: no samples for row %d with maxima %s" % (self.name, row, peaks))

    def exact_row(self, row, clusters):
        """Samples whose charges match the given (left, centre, right) at each pad."""
        ped = self.registers.ped(row)
        gain = self.registers.gain(row)
        threshold = self.registers.threshold(row)
        fixed = {}
        for pad, values in clusters.items():
            for index, value in zip((pad - 1, pad, pad + 1), values):
                require(fixed.get(index, value) == value,
                        "%s: clusters disagree at sample %d" % (self.name, index))
                fixed[index] = value
        for _ in range(500):
            targets = [fixed.get(index, background(self.rng, threshold))
                       for index in range(model.SAMPLES)]
            samples = [sample_for(self.rng, targets[ch], ped[ch], gain[ch])
                       for ch in range(model.SAMPLES)]
            charges = model.calibrate(samples, ped, gain)
            if max(samples) > 1023:
                continue
            if any(charges[index] != value for index, value in fixed.items()):
                continue
            if model.find_maxima(charges, threshold) == sorted(clusters):
                return samples
        raise CaseError("%s: no exact samples for row %d" % (self.name, row))

    def track_bin(self, count, keep=0.9, noise=0.3, zero_share=0.12):
        rng = self.rng
        count = min(count, len(ODD_PADS))
        pads = [spaced(rng, count)]
        for _ in range(model.ROWS - 1):
            moved = []
            for pad in pads[-1]:
                if rng.random() > keep:
                    continue
                shifted = min(max(pad + rng.choice((-1, 0, 0, 1)), 1), 16)
                if moved and shifted - moved[-1] < 2:
                    continue
                moved.append(shifted)
            pads.append(moved)
        for row in range(model.ROWS):
            if rng.random() < noise:
                free = [pad for pad in range(1, 17)
                        if all(abs(pad - other) >= 2 for other in pads[row])]
                if free:
                    pads[row] = sorted(pads[row] + [rng.choice(free)])
        return [self.row(row, pads[row], zero_share=zero_share) for row in range(model.ROWS)]

    def add(self, rows, event=False, gap=STROBE_GAP):
        self.bins.append(Bin(rows, event, gap))

    def finish(self, last_gap=LAST_GAP):
        last = self.bins[-1]
        self.bins[-1] = Bin(last.rows, last.event, last_gap)

    def case(self):
        return model.Case(self.lanes, list(self.writes), list(self.bins), self.release, self.idle,
                          tuple(self.plan))


def quiet_rows():
    return [[0] * model.SAMPLES for _ in range(model.ROWS)]


def run(builder, release=None):
    case = builder.case()
    if release is not None:
        case = case._replace(release=release)
    return model.run_case(case, builder.release_margin)


def timing_run(builder, release):
    """Event timing only: the bin contents do not change it."""
    bins = [Bin(quiet_rows(), current.event, current.gap) for current in builder.bins]
    case = builder.case()._replace(bins=bins, release=release)
    return model.run_case(case, builder.release_margin)


def bench_reads(counts, step=4):
    """The count word, then every start column that covers a record, at each index."""
    reads = 1
    for index in range(max(counts)):
        for first in range(0, model.COLUMNS, step):
            if any(counts[(first + lane) % model.COLUMNS] > index for lane in range(4)):
                reads += 1
    return reads


def default_release(outcome, step=4):
    # the reads plus room for latency and write conflicts
    reads = max([bench_reads(event.counts(), step) for event in outcome.events] + [1])
    return (reads + 40 + 7) // 8 * 8


def event_counts(builder, bins):
    counts = [0] * model.COLUMNS
    for number, current in enumerate(bins):
        result = model.process_bin(current.rows, builder.registers, builder.lanes, number)
        for col, _, _ in result.writes:
            counts[col] += 1
    return counts


def check_clean(builder, outcome):
    require(not outcome.warnings, "%s: %s" % (builder.name, "; ".join(outcome.warnings)))


# Cases

def build_workload(b):
    b.random_calibration()
    for row in range(model.ROWS):
        b.write(model.row_base(row) + model.THRESHOLD_OFFSET, b.rng.randint(20, 40))
    b.write(model.EVENT_BINS, 15)
    b.write_tilts([b.rng.randint(20, 110), -b.rng.randint(20, 110), b.rng.randint(20, 110)])

    for event in range(5):
        for number in range(16):
            heights = [None] * model.ROWS
            # strong row above a weak one, both ways, for the z clamps
            if event == 0 and number in (1, 2):
                strong, weak = (0, 1) if number == 1 else (1, 0)
                heights[strong] = {pad: b.rng.randint(550, 650) for pad in ODD_PADS}
                heights[weak] = {pad: b.rng.randint(45, 70) for pad in ODD_PADS}
            rows = [b.row(row, ODD_PADS, heights[row], low=45) for row in range(model.ROWS)]
            b.add(rows, event=number == 0)
    b.finish()

    # The reads of an event need about 200 cycles here, so the release is the
    # longest that keeps every event, and the buffer is freed on the same edge
    # as the adc_event that takes it.
    b.release_margin = 0
    for release in range(400, 0, -1):
        outcome = timing_run(b, release)
        if outcome.counters[1] == 0 and not outcome.warnings:
            b.release = release
            break
    require(b.release is not None, "workload: no release delay keeps every event")


def check_workload(b, outcome):
    require(len(outcome.events) == 5, "workload: five events expected")
    require(outcome.counters[1:3] == [0, 0], "workload: nothing may be dropped or discarded")
    require(outcome.counters[0] == 0, "workload: every resolved point must pair")
    for event in outcome.events:
        require(event.bins == 16 and event.closed_by == "length", "workload: events of 16 bins")
    resolved = min(3 * b.lanes, len(ODD_PADS))
    for row in range(model.ROWS):
        expected = len(b.bins) * (len(ODD_PADS) - resolved)
        require(outcome.counters[3 + row] == expected, "workload: dropped clusters of row %d" % row)


def workload_note(b, outcome):
    latency = model.write_edge(b.lanes)
    writes = set()
    for strobe, status in zip(outcome.strobes, outcome.status):
        if status is not None:
            writes.update(strobe + latency - 1 - step for step in range(3))
    reads = max(bench_reads(event.counts()) for event in outcome.events)
    blocked = max(sum(1 for edge in writes if event.offer < edge <= event.release)
                  for event in outcome.events)
    return "%d reads, %d write edges per window" % (reads, blocked)


def build_event_pause(b):
    b.write(model.EVENT_BINS, 3)
    b.write_tilts([-b.rng.randint(10, 60), b.rng.randint(10, 60), -b.rng.randint(10, 60)])
    for event in range(2):
        for number in range(4):
            b.add(b.track_bin(b.rng.randint(2, 3 * b.lanes + 1)), event=number == 0)
        b.finish(255)

    # Event C takes new tilts, then new calibration, then an EVENT_BINS below
    # its bin count, each written in a pause while it is open.
    b.write(model.EVENT_BINS, 7)
    settings = []
    for number in range(5):
        if number == 2:
            b.write_tilts([b.rng.randint(60, 120), -b.rng.randint(60, 120), b.rng.randint(60, 120)])
            settings.append(len(b.bins))
        elif number == 3:
            b.write(model.row_base(1) + model.GAIN_OFFSET + 6, 80)
            b.write(model.row_base(2) + model.PED_OFFSET + 9, 60)
            b.write(model.row_base(3) + model.THRESHOLD_OFFSET, 150)
            settings.append(len(b.bins))
        elif number == 4:
            b.write(model.EVENT_BINS, 2)
        b.add(b.track_bin(b.rng.randint(3, 3 * b.lanes + 1)), event=number == 0)
        if number < 4:
            b.finish(255)

    # The bin after C is discarded. Events D and E have two bins each. The
    # adc_event of E comes during the writes of D's last bin, on the edge at
    # which C is released, and the adc_event of F after all writes of E and
    # after D is released.
    b.add(b.track_bin(b.rng.randint(2, 3 * b.lanes + 1)))
    for number in range(7):
        b.add(b.track_bin(b.rng.randint(2, 3 * b.lanes + 1)), event=number in (0, 2, 4))
    b.finish()
    b.release = default_release(run(b, 1))
    b.release_margin = 0
    b.settings = settings

    latency = model.write_edge(b.lanes)
    first_d = len(b.bins) - 7
    outcome = timing_run(b, b.release)
    gap = outcome.events[2].release - (latency - 2) - outcome.strobes[first_d]
    require(STROBE_GAP <= gap <= 255, "event_pause: no gap of %d cycles for event D" % gap)
    b.bins[first_d] = b.bins[first_d]._replace(gap=gap)
    b.bins[first_d + 1] = b.bins[first_d + 1]._replace(gap=latency - 2)

    outcome = timing_run(b, b.release)
    last_e = outcome.strobes[first_d + 3]
    gap = max(latency + 8, outcome.events[3].release_latest + model.RELEASE_MARGIN - last_e)
    require(gap <= 255, "event_pause: no gap of %d cycles for event F" % gap)
    b.bins[first_d + 3] = b.bins[first_d + 3]._replace(gap=gap)


def check_event_pause(b, outcome):
    require(len(outcome.events) == 6, "event_pause: six events expected")
    first, second, third, fourth, fifth, sixth = outcome.events
    require(first.closed_by == "length" and second.closed_by == "length",
            "event_pause: the first two events close by length")
    require(first.release + model.RELEASE_MARGIN <= outcome.strobes[4],
            "event_pause: the first event must be offered and released in the pause")
    require((third.bins, third.closed_by) == (5, "length"),
            "event_pause: event C closes with its next bin once EVENT_BINS is below its count")
    discarded = third.first_bin + third.bins
    require(outcome.counters[1:3] == [0, 1] and outcome.status[discarded] is None,
            "event_pause: only the bin after event C is discarded")

    # each setting changes the records of the first bin that uses it
    before = model.Registers()
    for bin_index, address, data in b.writes:
        if bin_index < b.settings[0]:
            before.write(address, data)
    for index in b.settings:
        changed = model.Registers()
        for bin_index, address, data in b.writes:
            if bin_index <= index:
                changed.write(address, data)
        old = model.process_bin(b.bins[index].rows, before, b.lanes)
        new = model.process_bin(b.bins[index].rows, changed, b.lanes)
        require(old.writes != new.writes, "event_pause: the writes before bin %d change nothing" % index)
        before = changed

    last = outcome.strobes[fourth.first_bin + 1]
    closing = outcome.strobes[fifth.first_bin]
    latency = model.write_edge(b.lanes)
    require((fourth.bins, fourth.closed_by) == (2, "event"), "event_pause: event D of two bins")
    require(last + latency - 3 <= closing <= last + latency - 1,
            "event_pause: the adc_event of E must come during the writes of D's last bin")
    require(closing == third.release and fifth.buffer == third.buffer,
            "event_pause: E takes the buffer that C frees on the same edge")
    last = outcome.strobes[fifth.first_bin + 1]
    closing = outcome.strobes[sixth.first_bin]
    require((fifth.bins, fifth.closed_by) == (2, "event") and closing > last + latency,
            "event_pause: event E of two bins, closed after its last write")
    require((sixth.bins, sixth.closed_by, sixth.buffer) == (3, "length", fourth.buffer),
            "event_pause: event F of three bins in the buffer that D frees")
    others = [outcome.strobes[index] for index, current in enumerate(b.bins)
              if current.event and index != fifth.first_bin]
    require(all(abs(strobe - event.release) >= model.RELEASE_MARGIN
                for strobe in others for event in outcome.events),
            "event_pause: adc_event strobes near a release")


def build_event_long(b):
    b.write(model.EVENT_BINS, 4)
    b.write_tilts([b.rng.randint(10, 60), b.rng.randint(10, 60), -b.rng.randint(10, 60)])
    for number in range(10):
        if number < 5:
            rows = b.track_bin(b.rng.randint(2, 3 * b.lanes + 1))
        else:
            rows = [b.row(row, ODD_PADS) for row in range(model.ROWS)]
        b.add(rows, event=number == 0)
    for number in range(5):
        b.add(b.track_bin(b.rng.randint(2, 3 * b.lanes + 1)), event=number == 0)
    b.finish()
    b.release = default_release(run(b, 1))


def check_event_long(b, outcome):
    require(len(outcome.events) == 2, "event_long: two events expected")
    require(outcome.counters[2] == 5, "event_long: bins 5 to 9 are discarded")
    require([event.bins for event in outcome.events] == [5, 5], "event_long: events of 5 bins")
    require(all(status is None for status in outcome.status[5:10]), "event_long: bins 5 to 9")


def build_buffers_full(b):
    b.write(model.EVENT_BINS, 3)
    b.write_tilts([b.rng.randint(10, 60), -b.rng.randint(10, 60), b.rng.randint(10, 60)])
    for length in (2, 2, 3):
        for number in range(length):
            b.add(b.track_bin(b.rng.randint(2, 3 * b.lanes + 1)), event=number == 0)
    b.release = max(default_release(run(b, 1)), 160)

    # the fourth event starts a little after the first release
    first_release = timing_run(b, b.release).events[0].release
    b.finish(first_release + 8 - timing_run(b, b.release).strobes[-1])
    for number in range(4):
        b.add(b.track_bin(b.rng.randint(2, 3 * b.lanes + 1)), event=number == 0)
    b.finish()


def check_buffers_full(b, outcome):
    require(outcome.counters[1:3] == [1, 3], "buffers_full: one dropped event of three bins")
    require([event.buffer for event in outcome.events] == [0, 1, 0],
            "buffers_full: events in buffers 0, 1, 0")
    require([event.closed_by for event in outcome.events] == ["event", "event", "length"],
            "buffers_full: closes")
    require(outcome.events[2].first_bin == 7, "buffers_full: the fourth event is stored")


def build_last_round_column(b):
    b.write(model.EVENT_BINS, 3)
    b.write_tilts([-b.rng.randint(10, 60), b.rng.randint(10, 60), b.rng.randint(10, 60)])
    resolved = min(3 * b.lanes, 8)
    for number in range(4):
        last = 16 if number == 0 else b.rng.randint(2 * resolved - 1, 16)
        rows = []
        for row in range(model.ROWS):
            pads = spaced(b.rng, resolved - 1, 1, last - 2) + [last]
            if resolved == 3 * b.lanes and last <= 14 and b.rng.random() < 0.7:
                pads.append(b.rng.randint(last + 2, 16))
            rows.append(b.row(row, pads))
        b.add(rows, event=number == 0)
    b.finish()
    b.release = default_release(run(b, 1))


def check_last_round_column(b, outcome):
    require(len(outcome.events) == 1, "last_round_column: one event")
    for current in b.bins:
        result = model.process_bin(current.rows, b.registers, b.lanes)
        last = {points[-1].col for points in result.points}
        require(len(last) == 1, "last_round_column: last resolved maxima in one column")
        col = last.pop()
        units = [unit for write_col, unit, _ in result.writes if write_col == col]
        require(units == [0, 1, 2], "last_round_column: three writes to column %d" % col)


def build_neighbour_pedestal(b):
    b.random_calibration(gains=False, low=20, high=100)
    b.write(model.row_base(0) + model.GAIN_OFFSET + 6, 144)
    b.write(model.row_base(3) + model.THRESHOLD_OFFSET, 0)
    b.write(model.EVENT_BINS, 3)
    b.write_tilts([-7, 100, -128])

    # Pad edges, clamps and one-count clusters in row 3 (threshold 0). The
    # heavy clusters at pads 11 and 12 pair to sums above 4095, which sets the
    # top bit of the record charge in columns 10 and 11.
    b.add([
        b.exact_row(0, {1: (0, 300, 120), 8: (0, 250, 0), 11: (700, 900, 650),
                        16: (90, 280, 0)}),
        b.exact_row(1, {1: (0, 180, 0), 8: (60, 240, 0), 11: (600, 800, 700),
                        16: (0, 200, 0)}),
        b.exact_row(2, {2: (0, 150, 40), 9: (0, 330, 330), 12: (600, 850, 700),
                        15: (100, 220, 0)}),
        b.exact_row(3, {1: (0, 1, 0), 8: (0, 90, 0), 12: (600, 900, 650), 16: (0, 1, 0)}),
    ], event=True)

    # Equal logarithms, a partner tie, a heavier c+1 and a shared partner. The
    # charge of 2 at pad 5 of row 3 is over the threshold of 0 by bit 1 alone.
    b.add([
        b.exact_row(0, {4: (200, 203, 203), 10: (0, 400, 0)}),
        b.exact_row(1, {4: (0, 120, 30), 9: (50, 300, 100), 11: (100, 300, 50)}),
        b.exact_row(2, {3: (0, 100, 20), 5: (20, 150, 0), 10: (80, 260, 80)}),
        b.exact_row(3, {5: (0, 2, 0), 10: (0, 200, 0)}),
    ])

    # a saturated charge over a weak one and back, for both z clamps
    b.add([
        b.exact_row(0, {6: (500, 1023, 450), 12: (0, 140, 0)}),
        b.exact_row(1, {6: (0, 60, 0), 12: (0, 150, 0)}),
        b.exact_row(2, {6: (300, 900, 300), 12: (35, 70, 0)}),
        b.exact_row(3, {6: (10, 200, 30), 13: (0, 80, 0)}),
    ])

    # Row 0 has points in columns 0, 2, 4 and 6 and row 1 none before column
    # 8, so the running unmatched count of unit 0 reaches 4 by column 6.
    pads = [[1, 3, 5, 7], spaced(b.rng, 3, 9, 16)] + [spaced(b.rng, 3) for _ in range(2)]
    b.add([b.row(row, pads[row], zero_share=0.6) for row in range(model.ROWS)])
    b.finish()
    b.release = default_release(run(b, 1))


def check_neighbour_pedestal(b, outcome):
    require(len(outcome.events) == 1 and outcome.events[0].bins == 4,
            "neighbour_pedestal: one event of four bins")
    columns = outcome.events[0].columns
    for col in (10, 11):
        require(any(model.unpack_record(word)[2] >= 256 for word in columns[col]),
                "neighbour_pedestal: a record charge of 256 or more in column %d" % col)
    second = model.process_bin(b.bins[1].rows, b.registers, b.lanes)
    require(any(point.col == 4 and point.charge == 2 for point in second.points[3]),
            "neighbour_pedestal: a point of charge 2 at pad 5 of row 3")
    if 3 * b.lanes >= 4:
        last = b.bins[-1]
        result = model.process_bin(last.rows, b.registers, b.lanes)
        require(early_unmatched(result.points[0], result.points[1]) >= 4,
                "neighbour_pedestal: four unmatched points of row 0 in columns 0 to 6")


def early_unmatched(points, partners, last_col=6):
    """Points in columns 0 to last_col that find no partner."""
    table = {point.col: point for point in partners}
    return sum(1 for point in points
               if point.col <= last_col and model.choose_partner(point, table) is None)


def build_full_column(b):
    b.write(model.EVENT_BINS, 31)
    b.write_tilts([b.rng.randint(10, 100), b.rng.randint(10, 100), -b.rng.randint(10, 100)])
    for number in range(32):
        rows = []
        for row in range(model.ROWS):
            extra = b.rng.randint(0, min(3 * b.lanes - 2, 6))
            pads = [1] + (spaced(b.rng, extra, 3, 14) if extra else []) + [16]
            rows.append(b.row(row, pads))
        b.add(rows, event=number == 0)
    b.finish()
    b.release = default_release(run(b, 1))


def check_full_column(b, outcome):
    require(len(outcome.events) == 1, "full_column: one event")
    counts = outcome.events[0].counts()
    require(counts[0] == 96 and counts[15] == 96, "full_column: columns 0 and 15 hold 96")


def covering_bins(b, bins_per_event, count):
    """Bins with records in every column, or in as many as a single lane allows."""
    best = None
    for _ in range(2000):
        bins = [b.track_bin(count, keep=1.0, noise=0.5) for _ in range(bins_per_event)]
        counts = event_counts(b, [Bin(rows, False, STROBE_GAP) for rows in bins])
        covered = sum(1 for value in counts if value)
        if best is None or covered > best[0]:
            best = (covered, bins, counts)
        if covered == model.COLUMNS:
            break
    require(best[0] == model.COLUMNS or b.lanes == 1,
            "%s: no bins with records in every column" % b.name)
    return best[1], best[2]


def build_fit_edges(b):
    b.write(model.EVENT_BINS, 3)
    b.write_tilts([b.rng.randint(10, 60), -b.rng.randint(10, 60), -b.rng.randint(10, 60)])
    for _ in range(200):
        bins, counts = covering_bins(b, 4, 3 * b.lanes)
        if len(set(counts[12:16] + counts[:1])) >= 3:
            break
    for number, rows in enumerate(bins):
        b.add(rows, event=number == 0)
    b.finish()
    b.release = default_release(run(b, 1), step=1)


def check_fit_edges(b, outcome):
    require(len(outcome.events) == 1, "fit_edges: one event")
    counts = outcome.events[0].counts()
    require(min(counts) > 0, "fit_edges: records in every column")
    require(len(set(counts[12:16] + counts[:1])) >= 3, "fit_edges: counts of columns 12 to 15 and 0")


def build_fit_contention(b):
    b.write(model.EVENT_BINS, 2)
    b.write_tilts([-b.rng.randint(10, 60), -b.rng.randint(10, 60), b.rng.randint(10, 60)])

    # Pairs of events back to back, so that the writes of the second meet
    # the first pass of reads of the first. The first event closes by the
    # next adc_event.
    lengths = (2, 3, 3, 3, 3, 3)
    follows = (False, True, False, True, False, True)
    contents = [covering_bins(b, length, 3 * b.lanes)[0] for length in lengths]
    reads = 1
    for bins in contents:
        counts = event_counts(b, [Bin(rows, False, STROBE_GAP) for rows in bins])
        reads = max(reads, bench_reads(counts))
    b.release = (reads + 40 + 7) // 8 * 8

    # each event as early as its buffer allows, and an event that must be
    # followed back to back is delayed until its successor can start
    gaps = [STROBE_GAP] * len(lengths)
    shortest = [STROBE_GAP] * len(lengths)
    index = 1
    while index < len(lengths):
        longest = STROBE_GAP if follows[index] else 255
        placed = False
        for gap in range(shortest[index], longest + 1):
            gaps[index] = gap
            b.bins = []
            for number in range(index + 1):
                for position, rows in enumerate(contents[number]):
                    b.add(rows, event=position == 0)
                if number < index:
                    b.finish(gaps[number + 1])
            outcome = timing_run(b, b.release)
            if outcome.counters[1] == 0 and not outcome.warnings:
                placed = True
                break
        if placed:
            index += 1
            continue
        require(index > 1, "fit_contention: no schedule")
        shortest[index] = STROBE_GAP
        shortest[index - 1] = gaps[index - 1] + 1
        index -= 1
    b.finish()
    add_release_trials(b)
    add_new_event_trials(b)


# Release trials of fit_contention, one for each event of a chain. Event A
# has two bins and is closed by the adc_event of the next event B, whose
# first bin writes banks 4, 6 and 8 (and 10) while the fit unit reads A and
# releases it. A trial (wait, done, column, index, next) takes a record read
# of A that waits that many edges for B's writes, a count read on the edge
# before or after it, and the done that many edges after the record read.
# The adc_event after B comes that many edges after the done and takes A's
# buffer. A wait of 0 stands for a record read and three count reads on the
# edges up to the done.
RELEASE_TRIALS = (
    (3, 1, 4, 1, 4),
    (3, 2, 4, 1, 0),
    (3, 3, 6, 0, 4),
    (3, 4, 8, 2, 0),
    (3, 0, 2, 1, 4),
    (2, 0, 5, 0, 4),
    (2, 1, 3, 2, 0),
    (2, 2, 4, 1, 4),
    (2, 3, 7, 1, 0),
    (1, 0, 4, 2, 0),
    (1, 1, 1, 1, 4),
    (1, 2, 8, 0, 0),
    (0, 0, 4, 4, 0),
    (0, 0, 6, 3, 1),
)
TRIAL_PADS = (5, 7, 9, 11)


def add_release_trials(b):
    latency = model.write_edge(b.lanes)
    pads = TRIAL_PADS[:min(len(TRIAL_PADS), 3 * b.lanes)]
    existing = timing_run(b, b.release)
    first = len(existing.events)

    # EVENT_BINS = 31 once the last event is out, and the chain after its release
    start = max(event.release for event in existing.events) + model.RELEASE_MARGIN
    gap = start - existing.strobes[-1]
    require(latency + 60 <= gap <= 255, "fit_contention: no gap of %d cycles before the trials" % gap)
    b.bins[-1] = b.bins[-1]._replace(gap=gap)
    b.write(model.EVENT_BINS, 31)

    # First strobes of the chain's events. B needs two bins before the next
    # adc_event, which may come a little after the done with LANES = 1.
    strobes = [start, start + 2 * STROBE_GAP]
    releases = []
    for wait, done, _, _, following in RELEASE_TRIALS:
        if wait:
            releases.append(strobes[-1] + latency - 1 - wait + done)
        else:
            releases.append(strobes[-1] + latency + 4)
        strobes.append(max(releases[-1] + following, strobes[-1] + 2 * STROBE_GAP))
        step = strobes[-1] - strobes[-2]
        require(2 * STROBE_GAP <= step <= STROBE_GAP + latency - model.CLOSE_MARGIN,
                "fit_contention: trial strobes %d cycles apart" % step)

    # The last event closes by length once EVENT_BINS is lowered.
    for number in range(len(strobes)):
        b.add([b.row(row, pads) for row in range(model.ROWS)], event=True)
        if number < len(strobes) - 1:
            b.add([b.row(row, pads) for row in range(model.ROWS)],
                  gap=strobes[number + 1] - strobes[number] - STROBE_GAP)
        else:
            b.finish(latency + 90)
            b.write(model.EVENT_BINS, 1)
            b.add([b.row(row, pads) for row in range(model.ROWS)])
    b.finish()

    b.plan = []
    for number, (wait, done, column, index, _) in enumerate(RELEASE_TRIALS):
        offer = strobes[number] + STROBE_GAP + latency + 1
        release = releases[number]
        if wait:
            take = strobes[number + 1] + latency - 1 - wait
            reads = [(take, model.RECORD_READ), (take - 1 if done == 0 else take + 1, model.COUNT_READ)]
        else:
            reads = [(release - 3, model.RECORD_READ)] + [(release - before, model.COUNT_READ)
                                                            for before in (2, 1, 0)]
        for edge, kind in sorted(reads):
            b.plan.append(model.PlanStep(first + number, edge - offer, kind, column, index, 0))
        b.plan.append(model.PlanStep(first + number, release - offer, model.DONE, 0, 0, 0))

    outcome = run(b)
    timing = model.plan_timing(outcome, b.plan)
    b.plan = [step._replace(latency=timing[number][2]) if number in timing else step
              for number, step in enumerate(b.plan)]
    b.release_margin = 0


def check_release_trials(b, outcome):
    latency = model.write_edge(b.lanes)
    problems = model.check_plan(outcome, b.plan)
    require(not problems, "fit_contention: %s" % "; ".join(problems))
    timing = model.plan_timing(outcome, b.plan)
    chain = outcome.events[CONTENTION_EVENTS:CONTENTION_EVENTS + len(RELEASE_TRIALS) + 2]
    near = set()
    for number, (wait, done, column, index, following) in enumerate(RELEASE_TRIALS):
        event, after, taker = chain[number:number + 3]
        require((event.bins, event.closed_by) == (2, "event"), "fit_contention: trial events of two bins")
        require(event.offer == outcome.strobes[event.first_bin + 1] + latency + 1,
                "fit_contention: trial event %d not offered on time" % event.index)
        start = outcome.strobes[taker.first_bin]
        following = max(following, outcome.strobes[after.first_bin] + 2 * STROBE_GAP - event.release)
        require(start == event.release + following and taker.buffer == event.buffer,
                "fit_contention: the adc_event after trial event %d" % event.index)
        if following < model.RELEASE_MARGIN:
            near.add(taker.first_bin)

        # what a read of B's buffer would give instead
        first_bin = [[word for word in records if word & 0x1F == 0] for records in after.columns]
        counts = event.counts()
        require(counts != [len(records) for records in first_bin] and max(counts) > 0,
                "fit_contention: trial event %d has the counts of its neighbours" % event.index)
        steps = [(n, step) for n, step in enumerate(b.plan) if step.event == event.index]
        reads = [(n, step) for n, step in steps if step.kind == model.RECORD_READ]
        require(len(reads) == 1, "fit_contention: one record read in trial %d" % number)
        n, step = reads[0]
        taken, access, answer = timing[n]
        group = [(step.column + lane) % model.COLUMNS for lane in range(4)]
        compared = [col for col in group if step.index < counts[col]]
        require(compared, "fit_contention: the record read of trial %d compares nothing" % number)
        if wait:
            require(any(step.index < len(first_bin[col])
                        and event.columns[col][step.index] != first_bin[col][step.index]
                        for col in compared),
                    "fit_contention: the record read of trial %d would not tell the events apart" % number)
            require(answer == model.FIT_LATENCY + wait and taken <= event.release <= access,
                    "fit_contention: the record read of trial %d does not wait for the done" % number)
        else:
            edges = [timing[n][0] for n, step in steps if step.kind == model.COUNT_READ]
            require(event.release in edges and event.release - 1 in edges,
                    "fit_contention: count reads of trial %d" % number)

    # Apart from those of the trials, adc_event strobes stay clear of releases.
    near |= check_new_event_trials(b, outcome)
    starts = [outcome.strobes[index] for index, current in enumerate(b.bins)
              if current.event and index not in near]
    require(all(abs(start - event.release) >= model.RELEASE_MARGIN
                for start in starts for event in outcome.events),
            "fit_contention: adc_event strobes near a release")


# New event trials of fit_contention, after the release trials, with
# EVENT_BINS = 0, so that every event has one bin and closes by length. Each
# trial has events A, B and C, and C takes the buffer that A's done frees.
#
# * spaced: A and B released 9 edges after their offers, C's strobe 30 edges
#   after B's done, and count reads of C on the six edges after its strobe
#   and once its bin is written,
# * fastest: A's done and a count read of A on B's first write edge, B's done
#   three edges later, where fit_event_ready rises for it, C's strobe on that
#   edge, and count reads of C on the six edges after it,
# * waiting: a record read of A that B's writes hold for three edges, a count
#   read behind it on A's done edge, and C's strobe on that edge.
NEW_EVENT_TRIALS = ("spaced", "fastest", "waiting")
CONTENTION_EVENTS = 6
EARLY_READS = 6


def add_new_event_trials(b):
    latency = model.write_edge(b.lanes)
    pads = TRIAL_PADS[:min(len(TRIAL_PADS), 3 * b.lanes)]
    existing = run(b)
    first = len(existing.events)
    released = max(event.release for event in existing.events)
    gap = released + model.RELEASE_MARGIN - existing.strobes[-1]
    require(latency + 60 <= gap <= 255, "fit_contention: no gap of %d cycles before the new event trials" % gap)
    b.bins[-1] = b.bins[-1]._replace(gap=gap)
    b.write(model.EVENT_BINS, 0)

    # each trial once the events before it are released
    trials = list(b.plan)
    steps = []
    start = released + model.RELEASE_MARGIN
    for number, name in enumerate(NEW_EVENT_TRIALS):
        event_a, event_b, event_c = (first + 3 * number + position for position in range(3))
        offer = start + latency + 1
        if name == "spaced":
            strobes = [start, start + 60, start + 130]
            steps.append(model.PlanStep(event_a, 9, model.DONE, 0, 0, 0))
            steps.append(model.PlanStep(event_b, 9, model.DONE, 0, 0, 0))
            steps.extend(model.PlanStep(event_c, edge, model.EARLY_COUNT_READ, 0, 0, 0)
                         for edge in range(1, EARLY_READS + 1))
            steps.append(model.PlanStep(event_c, latency - 1, model.EARLY_COUNT_READ, 0, 1, 0))
        else:
            done = start + STROBE_GAP + latency - 3
            if name == "fastest":
                strobes = [start, start + STROBE_GAP, done + 3]
                steps.append(model.PlanStep(event_a, done - offer, model.COUNT_READ, 0, 0, 0))
                steps.append(model.PlanStep(event_b, done + 3 - strobes[1], model.EARLY_DONE, 0, 0, 0))
                steps.extend(model.PlanStep(event_c, edge, model.EARLY_COUNT_READ, 0, 0, 0)
                             for edge in range(1, EARLY_READS + 1))
            else:
                strobes = [start, start + STROBE_GAP, done]
                steps.append(model.PlanStep(event_a, done - 1 - offer, model.RECORD_READ, 4, 1, 0))
                steps.append(model.PlanStep(event_a, done - offer, model.COUNT_READ, 0, 0, 0))
            steps.append(model.PlanStep(event_a, done - offer, model.DONE, 0, 0, 0))
        for position, edge in enumerate(strobes):
            if position > 0:
                b.bins[-1] = b.bins[-1]._replace(gap=edge - previous)
            b.add([b.row(row, pads) for row in range(model.ROWS)], event=True)
            previous = edge
        b.plan = trials + steps
        outcome = timing_run(b, b.release)
        start = max(event.release for event in outcome.events) + model.RELEASE_MARGIN
        b.bins[-1] = b.bins[-1]._replace(gap=start - previous)
    b.finish()

    outcome = run(b)
    timing = model.plan_timing(outcome, b.plan)
    b.plan = [step._replace(latency=timing[number][2]) if number in timing else step
              for number, step in enumerate(b.plan)]


def check_new_event_trials(b, outcome):
    """Checks each trial's edges and returns the bins whose strobes come near a release."""
    timing = model.plan_timing(outcome, b.plan)
    first = CONTENTION_EVENTS + len(RELEASE_TRIALS) + 2
    near = set()
    for number, name in enumerate(NEW_EVENT_TRIALS):
        a, after, taker = outcome.events[first + 3 * number:first + 3 * number + 3]
        require(all((event.bins, event.closed_by) == (1, "length") for event in (a, after, taker)),
                "fit_contention: new event trial %s, events of one bin" % name)
        require(taker.buffer == a.buffer and after.release < taker.release,
                "fit_contention: new event trial %s, C takes A's buffer" % name)
        require(max(a.counts()) > 0, "fit_contention: new event trial %s, A holds no record" % name)
        reads = sorted(timing[n][0] for n, step in enumerate(b.plan)
                       if step.event == taker.index and step.kind == model.EARLY_COUNT_READ)
        if name == "spaced":
            require(after.release < taker.start and reads[:EARLY_READS] == list(
                        range(taker.start + 1, taker.start + EARLY_READS + 1)),
                    "fit_contention: new event trial spaced, reads of C")
        elif name == "fastest":
            require(after.release == a.release + 3 and a.release <= taker.start <= after.release
                    and reads == list(range(a.release + 4, a.release + 4 + EARLY_READS)),
                    "fit_contention: new event trial fastest, reads of C from A's done + 4")
            near.add(taker.first_bin)
        else:
            waiting = [timing[n] for n, step in enumerate(b.plan)
                       if step.event == a.index and step.kind == model.COUNT_READ]
            require(waiting == [(a.release, a.release + 4, model.FIT_LATENCY + 3)]
                    and taker.start == a.release,
                    "fit_contention: new event trial waiting, count read on A's done edge")
            near.add(taker.first_bin)
    return near


def check_fit_contention(b, outcome):
    events = CONTENTION_EVENTS
    require(len(outcome.events) == events + len(RELEASE_TRIALS) + 2 + 3 * len(NEW_EVENT_TRIALS)
            and outcome.counters[1:3] == [0, 0],
            "fit_contention: six stored events before the trials")
    check_release_trials(b, outcome)
    latency = model.write_edge(b.lanes)
    for event in outcome.events[:events]:
        require(min(event.counts()) > 0 or b.lanes == 1, "fit_contention: records in every column")
    for event, following in zip(outcome.events[0:events:2], outcome.events[1:events:2]):
        strobes = outcome.strobes[following.first_bin:following.first_bin + following.bins]
        writes = [strobe + latency - 1 - step for strobe in strobes for step in range(3)]
        # a single lane leaves too few records for a long pass of reads
        reads = bench_reads(event.counts()) if b.lanes > 1 else b.release
        require(any(event.offer < edge <= event.offer + reads for edge in writes),
                "fit_contention: the reads of event %d meet no writes" % event.index)


def clear_counters(b):
    for address in model.COUNTERS:
        b.write(address, 0)


def build_reset_clk(b):
    clear_counters(b)
    b.write(model.EVENT_BINS, 2)
    b.write_tilts([b.rng.randint(10, 60), -b.rng.randint(10, 60), b.rng.randint(10, 60)])
    b.add(b.track_bin(3))
    for number in range(3):
        b.add(b.track_bin(b.rng.randint(2, 3 * b.lanes + 1)), event=number == 0)
    b.finish()
    b.release = default_release(run(b, 1))


def check_reset_clk(b, outcome):
    require(len(outcome.events) == 1 and outcome.counters[2] == 1,
            "reset_clk: a discarded bin and one event")


def build_reset_sc(b):
    clear_counters(b)
    b.write(model.EVENT_BINS, 2)
    b.write_tilts([-b.rng.randint(10, 60), b.rng.randint(10, 60), b.rng.randint(10, 60)])
    for number in range(3):
        b.add(b.track_bin(b.rng.randint(2, 3 * b.lanes + 1)), event=number == 0)
    b.finish()
    b.release = default_release(run(b, 1))


def check_reset_sc(b, outcome):
    require(len(outcome.events) == 1 and outcome.counters[2] == 0, "reset_sc: one event")


def distinct(values, mask, reset):
    chosen = []
    for value in values:
        value &= mask
        while value == reset or value in chosen:
            value = (value + 1) & mask
        chosen.append(value)
    return chosen


def build_registers(b):
    b.write(model.EVENT_BINS, 0x0B)
    b.write_tilts([0x5A, -0x59, 0x3C])
    for address, value in zip((model.UNMATCHED, model.DROPPED_EVENTS, model.DISCARDED_BINS),
                              (0xC3A5, 0x5A3C, 0x9669)):
        b.write(address, value)
    channels = model.ROWS * model.SAMPLES
    pedestals = distinct([0x2A5 + 37 * index for index in range(channels)], 0x3FF, 0)
    gains = distinct([0x5B + 53 * index for index in range(channels)], 0xFF, 128)
    for row in range(model.ROWS):
        base = model.row_base(row)
        for ch in range(model.SAMPLES):
            b.write(base + model.PED_OFFSET + ch, pedestals[row * model.SAMPLES + ch])
        for ch in range(model.SAMPLES):
            b.write(base + model.GAIN_OFFSET + ch, gains[row * model.SAMPLES + ch])
        b.write(base + model.THRESHOLD_OFFSET, (0x155, 0x2AA, 0x0F0, 0x30F)[row])
        b.write(base + model.DROPPED_CLUSTERS_OFFSET, (0x1357 + 0x2468 * row) & 0xFFFF)
    b.release = 16


def check_registers(b, outcome):
    written = {address for _, address, _ in b.writes}
    require(written == set(model.WRITABLE), "registers: every writable register once")
    for _, address, data in b.writes:
        require(data & model.WRITABLE[address][1] == data, "registers: value wider than its field")
    require(outcome.counters == [b.registers.values[address] for address in model.COUNTERS],
            "registers: counters keep the written values")


CASES = (
    ("workload", build_workload, check_workload),
    ("event_pause", build_event_pause, check_event_pause),
    ("event_long", build_event_long, check_event_long),
    ("buffers_full", build_buffers_full, check_buffers_full),
    ("last_round_column", build_last_round_column, check_last_round_column),
    ("neighbour_pedestal", build_neighbour_pedestal, check_neighbour_pedestal),
    ("full_column", build_full_column, check_full_column),
    ("fit_edges", build_fit_edges, check_fit_edges),
    ("fit_contention", build_fit_contention, check_fit_contention),
    ("reset_clk", build_reset_clk, check_reset_clk),
    ("reset_sc", build_reset_sc, check_reset_sc),
    ("registers", build_registers, check_registers),
)


# Coverage of the arithmetic rules

def features(case, outcome):
    found = set()
    registers = model.Registers()
    for bin_index, address, data in case.writes:
        if bin_index == 0:
            registers.write(address, data)
    for event in outcome.events:
        found.add("close by " + ("length" if event.closed_by == "length" else "adc_event"))
        if max(event.counts()) == model.MAX_RECORDS:
            found.add("column of 96 records")
    initial = registers.counters()
    if outcome.counters[1] > initial[1]:
        found.add("dropped event")
    if outcome.counters[2] > initial[2]:
        found.add("discarded bin")

    for index, (current, status) in enumerate(zip(case.bins, outcome.status)):
        for bin_index, address, data in case.writes:
            if bin_index == index and index > 0:
                registers.write(address, data)
        points = []
        for row in range(model.ROWS):
            ped = registers.ped(row)
            gain = registers.gain(row)
            samples = current.rows[row]
            charges = model.calibrate(samples, ped, gain)
            resolved, dropped = model.dispatch(
                model.find_maxima(charges, registers.threshold(row)), case.lanes)
            if dropped:
                found.add("dropped clusters")
            if any((sample - pedestal) * factor >> 7 > 1023
                   for sample, pedestal, factor in zip(samples, ped, gain)):
                found.add("calibration clamp at 1023")
            for pad in resolved:
                left, centre, right = charges[pad - 1:pad + 2]
                num, den = model.offset_terms(left, centre, right)
                if centre == right:
                    found.add("plateau")
                if left == 0 or right == 0:
                    found.add("neighbour clamp at 1")
                for index in (pad - 1, pad + 1):
                    if ped[index] > 0 and samples[index] < ped[index]:
                        found.add("neighbour below pedestal")
                    if ped[index] > 0 and samples[index] == ped[index]:
                        found.add("neighbour at pedestal")
                if centre & ~2 <= registers.threshold(row):
                    found.add("threshold passed by bit 1")
                if (pad == 1 and left == 0) or (pad == 16 and right == 0):
                    found.add("clamp at a pad edge")
                if den == 0:
                    found.add("zero denominator")
                elif abs(num) * 128 // den == 64:
                    found.add("half-pad offset")
                if num < 0 and (abs(num) * 128) % den:
                    found.add("negative offset, inexact")
                if num > 0:
                    found.add("positive offset")
            points.append([model.lane_estimate(charges[p - 1], charges[p], charges[p + 1], p)
                           for p in resolved])
        if status is None:
            continue

        for unit in range(model.PAIR_UNITS):
            partners = {point.col: point for point in points[unit + 1]}
            if early_unmatched(points[unit], points[unit + 1]) >= 4:
                found.add("four unmatched by column 6")
            used = []
            for a in points[unit]:
                b = model.choose_partner(a, partners)
                if b is None:
                    found.add("unmatched point")
                    continue
                used.append(b.col)
                left = partners.get(a.col - 1)
                right = partners.get(a.col + 1)
                if a.col not in partners and left and right:
                    found.add("partner tie" if left.charge == right.charge else "two candidates")
                if b.col == a.col + 1:
                    found.add("partner at c+1")
                if (a.charge + b.charge) >> 4 >= 256:
                    found.add("record charge over 255")
                raw = (a.logq - b.logq) >> 2
                if raw > 31:
                    found.add("z clamp at 31")
                if raw < -32:
                    found.add("z clamp at -32")
                product = model.z_estimate(a, b) * registers.tilt(unit)
                if product < 0 and product % 64:
                    found.add("negative tilt product")
            if len(used) != len(set(used)):
                found.add("shared partner")
    return found


REQUIRED_FEATURES = (
    "plateau", "neighbour clamp at 1", "neighbour below pedestal", "neighbour at pedestal",
    "clamp at a pad edge", "zero denominator", "half-pad offset", "negative offset, inexact",
    "positive offset", "calibration clamp at 1023", "dropped clusters", "unmatched point",
    "partner tie", "two candidates", "partner at c+1", "shared partner", "z clamp at 31",
    "z clamp at -32", "negative tilt product", "close by length", "close by adc_event",
    "dropped event", "discarded bin", "column of 96 records", "record charge over 255",
    "four unmatched by column 6", "threshold passed by bit 1",
)


# Files

def case_files(case, outcome):
    meta = [case.lanes, len(case.writes), len(case.bins), len(outcome.events),
            case.release, case.idle]
    files = {
        "meta.hex": ["%08x" % value for value in meta],
        "regs.hex": ["%04x%03x%04x" % write for write in case.writes],
        "bins.hex": [model.encode_bin(current) for current in case.bins],
        "events.hex": [line for event in outcome.events for line in model.event_lines(event)],
        "counters.hex": ["%04x" % value for value in outcome.counters],
        "plan.hex": [model.encode_step(step) for step in case.plan],
    }
    return {name: "".join(line + "\n" for line in lines) for name, lines in files.items()}


def verify_folder(folder, case, outcome):
    """Reads the files back and recomputes them."""
    problems = []
    read, event_count = model.read_case(folder)
    if read != case:
        problems.append("case inputs do not read back")
    if event_count != len(outcome.events):
        problems.append("meta.hex event count")
    again = model.run_case(read, 0)
    expected, counters = model.read_expected(folder)
    problems.extend(model.compare(again, expected, counters))

    problems.extend(model.check_plan(again, read.plan))

    widths = {"regs.hex": 11, "bins.hex": 184, "counters.hex": 4, "meta.hex": 8, "plan.hex": 11}
    for name, width in widths.items():
        with open(os.path.join(folder, name)) as handle:
            if any(len(line.rstrip("\n")) != width for line in handle):
                problems.append("%s: line width" % name)
    for counts, columns in expected:
        if any(count > model.MAX_RECORDS for count in counts):
            problems.append("a count past 96")
        for records in columns:
            fields = [model.unpack_record(word) for word in records]
            bins = [field[3] for field in fields]
            if bins != sorted(bins):
                problems.append("records out of bin order")
            if any(field[0] > 2176 or field[2] > 383 for field in fields):
                problems.append("record field out of range")
    return problems


def generate(lanes, output, check_only):
    failures = 0
    coverage = {}
    for name, build, check in CASES:
        builder = Builder(name, lanes)
        try:
            build(builder)
            case = builder.case()
            outcome = model.run_case(case, builder.release_margin)
            check_clean(builder, outcome)
            check(builder, outcome)
        except CaseError as error:
            print("FAIL %s" % error)
            failures += 1
            continue
        for feature in features(case, outcome):
            coverage.setdefault(feature, []).append(name)

        folder = os.path.join(output, name)
        files = case_files(case, outcome)
        if check_only:
            stale = []
            for file_name, text in files.items():
                path = os.path.join(folder, file_name)
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(file_name)
            problems = ["%s differs from the generator" % file_name for file_name in stale]
        else:
            os.makedirs(folder, exist_ok=True)
            for file_name, text in files.items():
                with open(os.path.join(folder, file_name), "w") as handle:
                    handle.write(text)
            problems = []
        if not problems:
            problems = verify_folder(folder, case, outcome)
        for problem in problems:
            print("FAIL %s: %s" % (name, problem))
        failures += bool(problems)

        records = sum(sum(event.counts()) for event in outcome.events)
        note = workload_note(builder, outcome) if name == "workload" else ""
        print("%-19s %3d bins %2d events %5d records  R %3d  %3d writes%s"
              % (name, len(case.bins), len(outcome.events), records, case.release,
                 len(case.writes), ("  " + note) if note else ""))

    # With nine or more resolved maxima a row can drop none, and with three a
    # unit can leave no more than three points unmatched.
    required = [feature for feature in REQUIRED_FEATURES
                if (feature != "dropped clusters" or 3 * lanes < len(ODD_PADS))
                and (feature != "four unmatched by column 6" or 3 * lanes >= 4)]
    missing = [feature for feature in required if feature not in coverage]
    for feature in required:
        if feature in coverage:
            print("  %-26s %s" % (feature, ", ".join(coverage[feature])))
    for feature in missing:
        print("FAIL no case covers: %s" % feature)
    return failures + len(missing)


def main():
    parser = argparse.ArgumentParser(description="write the testbench case folders")
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--check", action="store_true",
                        help="compare the folders with a fresh generation, write nothing")
    args = parser.parse_args()
    failures = generate(args.lanes, args.output, args.check)
    if failures:
        print("%d failures" % failures)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
