#!/usr/bin/env python3
"""Bit-exact reference model of Broach-SPB at record level."""

import argparse
import os
import sys
from collections import namedtuple

SAMPLES = 18
PADS = 16
ROWS = 4
COLUMNS = 16
PAIR_UNITS = 3
ROUNDS = 3
MAX_RECORDS = 96
COUNTER_LIMIT = 65535

# 64 * log2(1 + m/32), rounded
LOG_FRACTION = (
    0, 3, 6, 8, 11, 13, 16, 18, 21, 23, 25, 27, 29, 31, 34, 35,
    37, 39, 41, 43, 45, 47, 48, 50, 52, 53, 55, 56, 58, 60, 61, 63,
)

Point = namedtuple("Point", "col pos charge logq")
Bin = namedtuple("Bin", "rows event gap")


def write_edge(lanes):
    return 28 + lanes


# Registers

ID_ADDRESS = 0x000
ID_VALUE = 0x5B50
EVENT_BINS = 0x001
TILT = (0x002, 0x003, 0x004)
UNMATCHED = 0x010
DROPPED_EVENTS = 0x011
DISCARDED_BINS = 0x012
STATUS = 0x013

PED_OFFSET = 0x00
GAIN_OFFSET = 0x20
THRESHOLD_OFFSET = 0x40
DROPPED_CLUSTERS_OFFSET = 0x41
LANES_OFFSET = 0x42


def row_base(row):
    return 0x100 * (row + 1)


def dropped_clusters(row):
    return row_base(row) + DROPPED_CLUSTERS_OFFSET


COUNTERS = (UNMATCHED, DROPPED_EVENTS, DISCARDED_BINS) + tuple(
    dropped_clusters(row) for row in range(ROWS))


def _writable():
    table = {
        EVENT_BINS: ("EVENT_BINS", 0x1F, 31),
        UNMATCHED: ("UNMATCHED", 0xFFFF, 0),
        DROPPED_EVENTS: ("DROPPED_EVENTS", 0xFFFF, 0),
        DISCARDED_BINS: ("DISCARDED_BINS", 0xFFFF, 0),
    }
    for unit, address in enumerate(TILT):
        table[address] = ("TILT%d" % unit, 0xFF, 0)
    for row in range(ROWS):
        base = row_base(row)
        for ch in range(SAMPLES):
            table[base + PED_OFFSET + ch] = ("ROW%d.PED%d" % (row, ch), 0x3FF, 0)
            table[base + GAIN_OFFSET + ch] = ("ROW%d.GAIN%d" % (row, ch), 0xFF, 128)
        table[base + THRESHOLD_OFFSET] = ("ROW%d.THRESHOLD" % row, 0x3FF, 20)
        table[base + DROPPED_CLUSTERS_OFFSET] = (
            "ROW%d.DROPPED_CLUSTERS" % row, 0xFFFF, 0)
    return table


WRITABLE = _writable()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Registers:
    def __init__(self):
        self.values = {address: entry[2] for address, entry in WRITABLE.items()}

    def write(self, address, data):
        entry = WRITABLE.get(address)
        if entry is not None:
            self.values[address] = data & entry[1]

    def read(self, address, lanes):
        if address in self.values:
            return self.values[address]
        if address == ID_ADDRESS:
            return ID_VALUE
        if address == STATUS:
            raise ValueError("STATUS depends on timing and is not modelled")
        if 1 <= address >> 8 <= ROWS and address & 0xFF == LANES_OFFSET:
            return lanes & 3
        return 0

    def count(self, address, amount):
        self.values[address] = min(self.values[address] + amount, COUNTER_LIMIT)

    def ped(self, row):
        base = row_base(row) + PED_OFFSET
        return [self.values[base + ch] for ch in range(SAMPLES)]

    def gain(self, row):
        base = row_base(row) + GAIN_OFFSET
        return [self.values[base + ch] for ch in range(SAMPLES)]

    def threshold(self, row):
        return self.values[row_base(row) + THRESHOLD_OFFSET]

    def tilt(self, unit):
        return signed(self.values[TILT[unit]], 8)

    def event_bins(self):
        return self.values[EVENT_BINS]

    def counters(self):
        return [self.values[address] for address in COUNTERS]


# Row partition

def calibrate(samples, ped, gain):
    charges = []
    for sample, pedestal, factor in zip(samples, ped, gain):
        difference = max(sample - pedestal, 0)
        charges.append(min((difference * factor) >> 7, 1023))
    return charges


def find_maxima(charges, threshold):
    maxima = []
    for p in range(1, PADS + 1):
        if charges[p] > threshold and charges[p] > charges[p - 1] and charges[p] >= charges[p + 1]:
            maxima.append(p)
    return maxima


def L(x):
    if x <= 0:
        return 0
    e = x.bit_length() - 1
    if e < 5:
        m = (x << (5 - e)) & 31
    else:
        m = (x >> (e - 5)) & 31
    return 64 * e + LOG_FRACTION[m]


def dispatch(maxima, lanes):
    resolved = list(maxima[:ROUNDS * lanes])
    return resolved, len(maxima) - len(resolved)


def offset_terms(cm, c0, cp):
    qm = max(cm, 1)
    qp = max(cp, 1)
    num = L(qp) - L(qm)
    den = 2 * (2 * L(c0) - L(qp) - L(qm))
    return num, den


def lane_estimate(cm, c0, cp, pad):
    num, den = offset_terms(cm, c0, cp)
    if den == 0:
        q = 0
    else:
        q = abs(num) * 128 // den
    offset = -q if num < 0 else q
    charge = cm + c0 + cp
    return Point(pad - 1, 128 * pad + offset, charge, L(charge))


def row_points(samples, ped, gain, threshold, lanes):
    charges = calibrate(samples, ped, gain)
    resolved, dropped = dispatch(find_maxima(charges, threshold), lanes)
    points = [lane_estimate(charges[p - 1], charges[p], charges[p + 1], p) for p in resolved]
    return points, dropped


def pack_point(point):
    return (point.col << 34) | (point.pos << 22) | (point.charge << 10) | point.logq


def unpack_point(word):
    return Point((word >> 34) & 0xF, (word >> 22) & 0xFFF, (word >> 10) & 0xFFF, word & 0x3FF)


# Pairing and records

def choose_partner(point, partners):
    same = partners.get(point.col)
    if same is not None:
        return same
    left = partners.get(point.col - 1)
    right = partners.get(point.col + 1)
    if left is None:
        return right
    if right is not None and right.charge > left.charge:
        return right
    return left


def z_estimate(a, b):
    return min(max((a.logq - b.logq) >> 2, -32), 31)


def pack_record(pos, z, charge, bin_number):
    return (pos << 20) | ((z & 0x3F) << 14) | (charge << 5) | bin_number


def unpack_record(word):
    return (word >> 20, signed(word >> 14, 6), (word >> 5) & 0x1FF, word & 0x1F)


def make_record(a, b, tilt, bin_number):
    z = z_estimate(a, b)
    pos = a.pos + ((z * tilt) >> 6)
    charge = (a.charge + b.charge) >> 4
    return pack_record(pos, z, charge, bin_number)


def pair(points_r, points_r1, tilt, bin_number=0):
    partners = {point.col: point for point in points_r1}
    records = {}
    unmatched = 0
    for a in points_r:
        b = choose_partner(a, partners)
        if b is None:
            unmatched += 1
        else:
            records[a.col] = make_record(a, b, tilt, bin_number)
    return records, unmatched


BinResult = namedtuple("BinResult", "points dropped writes unmatched")


def process_bin(rows, registers, lanes, bin_number=0):
    points = []
    dropped = []
    for row in range(ROWS):
        row_result = row_points(rows[row], registers.ped(row), registers.gain(row),
                                registers.threshold(row), lanes)
        points.append(row_result[0])
        dropped.append(row_result[1])

    # records in write order, unit 0 first
    writes = []
    unmatched = 0
    for unit in range(PAIR_UNITS):
        records, missing = pair(points[unit], points[unit + 1], registers.tilt(unit), bin_number)
        unmatched += missing
        for col in sorted(records):
            writes.append((col, unit, records[col]))
    return BinResult(points, dropped, writes, unmatched)


# Events and buffers

class Event:
    def __init__(self, buffer, first_bin, start):
        self.buffer = buffer
        self.first_bin = first_bin
        self.start = start
        self.bins = 0
        self.close = None
        self.closed_by = None
        self.ready = None
        self.ready_latest = None
        self.offer = None
        self.release = None
        self.release_latest = None
        self.index = None
        self.columns = [[] for _ in range(COLUMNS)]
        self.writes = []

    def counts(self):
        return [len(records) for records in self.columns]


# writes holds (edge, column) for every record written, unit u of a bin
# whose strobe is sampled at edge S writing at S + W - 3 + u
Outcome = namedtuple("Outcome", "events open_event counters strobes status warnings writes")

# Cases keep adc_event strobes this far from a release, so that an offer a
# few edges late shows as a latency failure and not as a dropped event. The
# interface fixes the offer edge of an event closed by adc_event only when that
# strobe comes this far ahead of the last bin's offer edge. A later one gives
# an offer window that ends 37 cycles after the closing strobe.
RELEASE_MARGIN = 4
CLOSE_MARGIN = 4
OFFER_BOUND = 37


def simulate(bins, registers, lanes, release_delay, release_margin=RELEASE_MARGIN, later=(),
             releases=None, early_releases=None):
    """Runs bins through the event control. The registers object is updated.

    later holds (bin, address, data) register writes made in the gap before
    that bin's strobe, with no bin in flight. releases maps an event number
    to its own release delay in place of release_delay. early_releases maps
    an event number to its done edge counted from its first strobe instead.
    """
    latency = write_edge(lanes)
    events = []
    held = [None, None]
    next_buffer = 0
    open_event = None
    last_done = None
    last_done_latest = None
    strobes = []
    status = []
    warnings = []
    writes = []
    previous = None
    edge = 0

    def close(event, close_edge, reason, closing=None):
        nonlocal last_done, last_done_latest
        event.close = close_edge
        event.closed_by = reason
        event.ready = close_edge + latency
        event.ready_latest = event.ready
        if closing is not None and closing + CLOSE_MARGIN > event.ready:
            event.ready = max(event.ready, closing + 1)
            event.ready_latest = closing + OFFER_BOUND
        if last_done is not None:
            event.ready = max(event.ready, last_done + 3)
            event.ready_latest = max(event.ready_latest, last_done_latest + 3)
        delay = (releases or {}).get(len(events), release_delay)
        event.offer = event.ready + 1
        event.release = event.offer + delay
        event.release_latest = event.ready_latest + 1 + delay
        if len(events) in (early_releases or {}):
            event.release = event.start + early_releases[len(events)]
            event.release_latest = event.release + event.ready_latest - event.ready
        last_done = event.release
        last_done_latest = event.release_latest
        events.append(event)

    for index, current in enumerate(bins):
        strobes.append(edge)
        for bin_index, address, data in later:
            if bin_index == index:
                registers.write(address, data)
        for buffer in range(2):
            if held[buffer] is not None and held[buffer].release is not None \
                    and held[buffer].release <= edge:
                held[buffer] = None

        if current.event:
            if open_event is not None:
                close(open_event, previous, "event", edge)
                open_event = None
            if held[next_buffer] is None:
                open_event = Event(next_buffer, index, edge)
                held[next_buffer] = open_event
                next_buffer ^= 1
            else:
                registers.count(DROPPED_EVENTS, 1)

        bin_number = open_event.bins if open_event is not None else 0
        result = process_bin(current.rows, registers, lanes, bin_number)
        for row in range(ROWS):
            registers.count(dropped_clusters(row), result.dropped[row])

        if open_event is None:
            registers.count(DISCARDED_BINS, 1)
            status.append(None)
        else:
            status.append((open_event, bin_number))
            registers.count(UNMATCHED, result.unmatched)
            for col, unit, word in result.writes:
                open_event.columns[col].append(word)
                open_event.writes.append((edge + latency - 3 + unit, col))
                writes.append((edge + latency - 3 + unit, col))
                if len(open_event.columns[col]) > MAX_RECORDS:
                    raise AssertionError("column %d past %d records" % (col, MAX_RECORDS))
            # A lowered EVENT_BINS closes the open event with its next bin.
            open_event.bins += 1
            if open_event.bins >= registers.event_bins() + 1:
                close(open_event, edge, "length")
                open_event = None

        if current.gap < 14:
            warnings.append("bin %d: strobe gap of %d cycles" % (index, current.gap))
        previous = edge
        edge += current.gap

    for index, event in enumerate(events):
        event.index = index
    for index, current in enumerate(bins):
        if not current.event:
            continue
        for event in events:
            if event.release - release_margin < strobes[index] < event.release_latest + release_margin:
                warnings.append("bin %d: adc_event at edge %d, release of event %d at edge %d"
                                % (index, strobes[index], event.index, event.release))
    return Outcome(events, open_event, registers.counters(), strobes, status, warnings, writes)


# Fit plan
#
# A plan gives the fit unit's own requests and done for some events, in
# edges after the offer edge (the first edge at which the fit unit sees
# fit_event_ready high). Events without a done step are read in full and
# released after the case's release delay.
#
# Two kinds act before the fit unit has seen the offer, and their edges count
# from the strobe of the event's first bin. An early count read is taken while
# the event is the oldest unreleased one, and its count word holds the event's
# records of the bins below the step's index. An early done is sampled at the
# edge at which fit_event_ready rises, so the next event becomes the oldest
# unreleased one an edge before the fit unit could otherwise release it.

PlanStep = namedtuple("PlanStep", "event offset kind column index latency")
RECORD_READ = 0
COUNT_READ = 1
DONE = 2
EARLY_COUNT_READ = 3
EARLY_DONE = 4
FIT_LATENCY = 5


def plan_releases(plan):
    return {step.event: step.offset for step in plan if step.kind == DONE}


def plan_early_releases(plan):
    return {step.event: step.offset for step in plan if step.kind == EARLY_DONE}


def step_edge(outcome, step):
    event = outcome.events[step.event]
    if step.kind in (EARLY_COUNT_READ, EARLY_DONE):
        return event.start + step.offset
    return event.offer + step.offset


def plan_timing(outcome, plan):
    """Take edge, bank access edge and latency of every read of the plan.

    A record read reaches its four banks one edge after it is taken, or at
    the first later edge at which no record write holds one of them. A
    request taken behind a waiting one reaches the banks one edge after it.
    The fit unit samples the response four edges after the access.
    """
    written = {}
    for edge, col in outcome.writes:
        written.setdefault(edge, set()).add(col)
    reads = sorted((step_edge(outcome, step), number)
                   for number, step in enumerate(plan)
                   if step.kind not in (DONE, EARLY_DONE) and step.event < len(outcome.events))
    timing = {}
    last_access = None
    for taken, number in reads:
        step = plan[number]
        access = taken + 1
        if last_access is not None:
            access = max(access, last_access + 1)
        if step.kind == RECORD_READ:
            banks = {(step.column + lane) % COLUMNS for lane in range(4)}
            while written.get(access, set()) & banks:
                access += 1
        timing[number] = (taken, access, access - taken + FIT_LATENCY - 1)
        last_access = access
    return timing


def early_counts(event, access, bins):
    """Count word of an event read before its offer, or None when it is not exact.

    The word counts every record written by the access edge and may count
    those written up to two edges later, so no record may fall there.
    """
    if any(access < edge <= access + 2 for edge, _ in event.writes):
        return None
    counts = [0] * COLUMNS
    for edge, col in event.writes:
        if edge <= access:
            counts[col] += 1
    expected = [sum(1 for word in records if word & 0x1F < bins) for records in event.columns]
    return counts if counts == expected else None


def check_plan(outcome, plan):
    """Problems with a plan that the fit port cannot carry out as written."""
    problems = []
    timing = plan_timing(outcome, plan)
    releases = plan_releases(plan)
    early = plan_early_releases(plan)
    for number, step in enumerate(plan):
        if step.event >= len(outcome.events):
            problems.append("plan step %d: no event %d" % (number, step.event))
            continue
        event = outcome.events[step.event]
        if step.kind in (DONE, EARLY_DONE):
            if event.release_latest != event.release:
                problems.append("event %d: released in a window" % step.event)
            if step.kind == EARLY_DONE and event.release != event.ready:
                problems.append("event %d: early done at edge %d, fit_event_ready rises at %d"
                                % (step.event, event.release, event.ready))
            if step.event in releases and step.event in early:
                problems.append("event %d: two done steps" % step.event)
            continue
        taken, access, latency = timing[number]
        if step.kind == EARLY_COUNT_READ:
            previous = outcome.events[step.event - 1].release if step.event > 0 else None
            if taken <= event.start or (previous is not None and taken <= previous) \
                    or taken >= event.offer or taken > event.release:
                problems.append("plan step %d: event %d is not the oldest unreleased one "
                                "before its offer at edge %d" % (number, step.event, taken))
            elif early_counts(event, access, step.index) is None:
                problems.append("plan step %d: the count word at edge %d is not that of bins "
                                "below %d" % (number, access, step.index))
        elif step.event not in releases or step.offset > releases[step.event]:
            problems.append("plan step %d: a read after the done or without one" % number)
        if step.latency != latency:
            problems.append("plan step %d: latency %d, the port gives %d"
                            % (number, step.latency, latency))
        # fit_req_ready is low at every edge at which a request taken
        # earlier has not reached the banks
        for other, (other_taken, other_access, _) in timing.items():
            if other_taken < taken - 1 < other_access:
                problems.append("plan step %d: fit_req_ready low at edge %d" % (number, taken - 1))
                break
    return problems


# Case files

BIN_DIGITS = 184
RECORD_LINES = COLUMNS * MAX_RECORDS
EVENT_LINES = COLUMNS + RECORD_LINES
Case = namedtuple("Case", "lanes writes bins release idle plan", defaults=((),))


def encode_bin(current):
    word = 0
    for row in range(ROWS):
        for ch in range(SAMPLES):
            sample = current.rows[row][ch]
            if not 0 <= sample <= 1023:
                raise ValueError("sample out of range: %d" % sample)
            word |= sample << (180 * row + 10 * ch)
    if not 0 <= current.gap <= 255:
        raise ValueError("gap out of range: %d" % current.gap)
    word |= int(bool(current.event)) << 720
    word |= current.gap << 728
    return "%0*x" % (BIN_DIGITS, word)


def encode_step(step):
    return "%03x%03x%x%x%02x%x" % step


def decode_step(text):
    if len(text) != 11:
        raise ValueError("plan line of %d digits" % len(text))
    word = int(text, 16)
    return PlanStep(word >> 32, (word >> 20) & 0xFFF, (word >> 16) & 0xF, (word >> 12) & 0xF,
                    (word >> 4) & 0xFF, word & 0xF)


def decode_bin(text):
    if len(text) != BIN_DIGITS:
        raise ValueError("bin line of %d digits" % len(text))
    word = int(text, 16)
    if (word >> 721) & 0x7F:
        raise ValueError("bits 727:721 of a bin are not zero")
    rows = []
    for row in range(ROWS):
        rows.append([(word >> (180 * row + 10 * ch)) & 0x3FF for ch in range(SAMPLES)])
    return Bin(rows, bool((word >> 720) & 1), word >> 728)


def _lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_case(folder):
    meta = [int(line, 16) for line in _lines(os.path.join(folder, "meta.hex"))]
    lanes, write_count, bin_count, event_count, release, idle = meta[:6]
    writes = []
    for line in _lines(os.path.join(folder, "regs.hex")):
        word = int(line, 16)
        writes.append((word >> 28, (word >> 16) & 0xFFF, word & 0xFFFF))
    bins = [decode_bin(line) for line in _lines(os.path.join(folder, "bins.hex"))]
    plan = tuple(decode_step(line) for line in _lines(os.path.join(folder, "plan.hex")))
    if len(writes) != write_count or len(bins) != bin_count:
        raise ValueError("%s: meta.hex does not match regs.hex or bins.hex" % folder)
    return Case(lanes, writes, bins, release, idle, plan), event_count


def read_expected(folder):
    lines = _lines(os.path.join(folder, "events.hex"))
    if len(lines) % EVENT_LINES:
        raise ValueError("%s: events.hex is not a whole number of events" % folder)
    expected = []
    for first in range(0, len(lines), EVENT_LINES):
        counts = [int(line, 16) for line in lines[first:first + COLUMNS]]
        words = [int(line, 16) for line in lines[first + COLUMNS:first + EVENT_LINES]]
        columns = []
        for col in range(COLUMNS):
            column = words[col * MAX_RECORDS:(col + 1) * MAX_RECORDS]
            columns.append(column[:counts[col]])
        expected.append((counts, columns))
    counters = [int(line, 16) for line in _lines(os.path.join(folder, "counters.hex"))]
    return expected, counters


def event_lines(event):
    lines = ["%02x" % count for count in event.counts()]
    for records in event.columns:
        padded = records + [0] * (MAX_RECORDS - len(records))
        lines.extend("%08x" % word for word in padded)
    return lines


def run_case(case, release_margin=RELEASE_MARGIN):
    registers = Registers()
    for bin_index, address, data in case.writes:
        if bin_index == 0:
            registers.write(address, data)
    later = [write for write in case.writes if write[0] > 0]
    return simulate(case.bins, registers, case.lanes, case.release, release_margin, later,
                    plan_releases(case.plan), plan_early_releases(case.plan))


def compare(outcome, expected, counters):
    problems = []
    if len(expected) != len(outcome.events):
        problems.append("%d events expected, the model offers %d"
                        % (len(expected), len(outcome.events)))
    for event, (counts, columns) in zip(outcome.events, expected):
        if counts != event.counts():
            problems.append("event %d: counts differ" % event.index)
        for col in range(COLUMNS):
            if columns[col] != event.columns[col]:
                problems.append("event %d: column %d records differ" % (event.index, col))
    if counters != outcome.counters:
        problems.append("counters %s, the model gives %s" % (counters, outcome.counters))
    return problems


# Command line

COUNTER_NAMES = ("UNMATCHED", "DROPPED_EVENTS", "DISCARDED_BINS") + tuple(
    "DROPPED_CLUSTERS%d" % row for row in range(ROWS))


def show_case(folder, check):
    case, _ = read_case(folder)
    outcome = run_case(case)
    print("%s: LANES %d, %d writes, %d bins, R %d"
          % (folder, case.lanes, len(case.writes), len(case.bins), case.release))
    for event in outcome.events:
        print("event %d: buffer %d, bins %d to %d, closed by %s at edge %d, "
              "offered at %d, released at %d, %d records"
              % (event.index, event.buffer, event.first_bin, event.first_bin + event.bins - 1,
                 event.closed_by, event.close, event.offer, event.release,
                 sum(event.counts())))
        if event.release_latest != event.release:
            print("  offered at %d at the latest, released by %d"
                  % (event.ready_latest + 1, event.release_latest))
        print("  counts %s" % " ".join(str(count) for count in event.counts()))
    timing = plan_timing(outcome, case.plan)
    for number, step in enumerate(case.plan):
        if step.event >= len(outcome.events):
            continue
        edge = step_edge(outcome, step)
        if step.kind in (DONE, EARLY_DONE):
            print("plan: event %d %sdone at edge %d"
                  % (step.event, "early " if step.kind == EARLY_DONE else "", edge))
        else:
            what = ("count read" if step.kind == COUNT_READ
                    else "early count read of bins below %d" % step.index
                    if step.kind == EARLY_COUNT_READ
                    else "record read of columns %d+ at index %d" % (step.column, step.index))
            print("plan: event %d %s taken at edge %d, banks at %d, latency %d"
                  % (step.event, what, edge, timing[number][1], step.latency))
    for problem in check_plan(outcome, case.plan):
        print("note: %s" % problem)
    if outcome.open_event is not None:
        print("event from bin %d is still open" % outcome.open_event.first_bin)
    for name, value in zip(COUNTER_NAMES, outcome.counters):
        print("%-18s %d" % (name, value))
    for warning in outcome.warnings:
        print("note: %s" % warning)
    if not check:
        return 0
    expected, counters = read_expected(folder)
    problems = compare(outcome, expected, counters)
    for problem in problems:
        print("mismatch: %s" % problem)
    print("check %s" % ("failed" if problems else "passed"))
    return 1 if problems else 0


def show_lane(cm, c0, cp, pad):
    point = lane_estimate(cm, c0, cp, pad)
    num, den = offset_terms(cm, c0, cp)
    print("num %d den %d" % (num, den))
    print("col %d pos %d charge %d logq %d point %010x"
          % (point.col, point.pos, point.charge, point.logq, pack_point(point)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Broach-SPB reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    case_parser = commands.add_parser("case", help="run the model on a case folder")
    case_parser.add_argument("folder")
    case_parser.add_argument("--check", action="store_true",
                             help="compare with events.hex and counters.hex")
    lane_parser = commands.add_parser("lane", help="estimate one cluster")
    for name in ("cm", "c0", "cp", "pad"):
        lane_parser.add_argument(name, type=int)
    args = parser.parse_args(argv)
    if args.command == "case":
        return show_case(args.folder, args.check)
    show_lane(args.cm, args.c0, args.cp, args.pad)
    return 0


if __name__ == "__main__":
    sys.exit(main())
