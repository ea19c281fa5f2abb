#!/usr/bin/env python3
"""DC current density of the supply grid against the technology LEF's limits."""

import argparse
import csv
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10000


class CheckError(Exception):
    pass


def read_lef(path):
    """Layers in stack order, and the DC average limit of each that has one."""
    order = []
    kinds = {}
    limits = {}
    layer = None
    body = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        opening = re.fullmatch(r"LAYER\s+(\S+)", line)
        if layer is None and opening:
            layer = opening.group(1)
            body = []
            continue
        if layer is None:
            continue
        if line == f"END {layer}":
            for statement in " ".join(body).split(";"):
                words = statement.split()
                if words[:1] == ["TYPE"]:
                    kinds[layer] = words[1]
                if words[:1] == ["DCCURRENTDENSITY"]:
                    if len(words) != 3 or words[1] != "AVERAGE":
                        raise CheckError(f"DCCURRENTDENSITY of {layer} is a table, which is not read: {statement.strip()}")
                    limits[layer] = float(words[2])
            order.append(layer)
            layer = None
            continue
        body.append(line)
    stack = [name for name in order if kinds.get(name) in ("ROUTING", "CUT")]
    if not limits:
        raise CheckError(f"{path} gives no DCCURRENTDENSITY")
    return stack, kinds, limits


class Shapes:
    """Rectangles per net and layer, and vias per net and cut layer, in a bucket grid."""

    def __init__(self, path):
        self.dbu = None
        self.nets = {}
        self.port_layers = defaultdict(set)
        self.rects = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.via_counts = defaultdict(int)
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "dbu":
                    self.dbu = int(fields[1])
                elif fields[0] == "net":
                    self.nets[fields[1]] = fields[2]
                elif fields[0] == "rect":
                    box = tuple(int(value) for value in fields[3:7])
                    self.add(self.rects[(fields[1], fields[2])], box, (box, fields[7]))
                    if fields[7].startswith("port "):
                        self.port_layers[fields[1]].add(fields[2])
                elif fields[0] == "via":
                    box = tuple(int(value) for value in fields[3:7])
                    self.add(self.vias[(fields[1], fields[2])], box, (box, int(fields[7]), fields[8]))
                    self.via_counts[(fields[1], fields[2])] += 1
                else:
                    raise CheckError(f"unread line in {path}: {line.strip()}")
        if self.dbu is None or not self.nets:
            raise CheckError(f"{path} holds no units or no supply net")

    @staticmethod
    def add(index, box, entry):
        for i in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for j in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                index[(i, j)].append(entry)

    @staticmethod
    def at(index, point):
        x, y = point
        for entry in index.get((x // BUCKET, y // BUCKET), ()):
            box = entry[0]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                yield entry


def width_of(shapes, net, layer, first, second):
    """Narrowest conductor that holds a wire segment, across its direction.

    Overlapping shapes (a rail under a cell's pin, a strap under a block pin)
    each count alone, so the narrowest is taken. Where no single rectangle
    holds both ends, the segment crosses between rectangles of one polygon and
    the narrower side of the rectangles at its ends is taken.
    """
    index = shapes.rects.get((net, layer), {})
    both = [entry for entry in Shapes.at(index, first) if inside(entry[0], second)]
    if first[1] == second[1]:
        span = lambda box: box[3] - box[1]
    elif first[0] == second[0]:
        span = lambda box: box[2] - box[0]
    else:
        span = lambda box: min(box[2] - box[0], box[3] - box[1])
    if both:
        return min(((span(box), owner) for box, owner in both), key=lambda item: item[0])
    ends = list(Shapes.at(index, first)) + list(Shapes.at(index, second))
    if not ends:
        return None
    return min(((min(box[2] - box[0], box[3] - box[1]), owner + ", between rectangles") for box, owner in ends),
               key=lambda item: item[0])


def inside(box, point):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return (dx * dx + dy * dy) ** 0.5


def vias_between(shapes, net, layers, cut_layer, ends):
    """Vias of a cut layer whose cuts join the conductor at the lower end to the one at the upper end.

    The solver moves the node of a via to a node that already lies on the same
    conductor, often microns away (a via stack beside it, or the source layer's
    node pitch). So a via is found where the two conductors cross, not at the ends.
    """
    index = shapes.vias.get((net, cut_layer), {})
    lower = [entry[0] for entry in Shapes.at(shapes.rects.get((net, layers[0]), {}), ends[0])]
    upper = [entry[0] for entry in Shapes.at(shapes.rects.get((net, layers[1]), {}), ends[1])]
    found = {}
    for low in lower:
        for high in upper:
            if not overlap(low, high):
                continue
            region = (max(low[0], high[0]), max(low[1], high[1]), min(low[2], high[2]), min(low[3], high[3]))
            for i in range(region[0] // BUCKET, region[2] // BUCKET + 1):
                for j in range(region[1] // BUCKET, region[3] // BUCKET + 1):
                    for entry in index.get((i, j), ()):
                        if id(entry) not in found and overlap(entry[0], region):
                            found[id(entry)] = entry
    return found


def match_vias(shapes, net, cut_layer, segments):
    """Pairs each cut segment with its own via, nearest pairs first.

    The solver writes one resistor per via, so a via serves one segment only.
    Among vias at the same distance the one with fewer cuts is taken first.
    """
    pairs = []
    for index, segment in enumerate(segments):
        for key, entry in vias_between(shapes, net, segment["layers"], cut_layer, segment["ends"]).items():
            gaps = [distance(entry[0], end) for end in segment["ends"]]
            pairs.append((sum(gaps), entry[1], index, key, entry, max(gaps)))
    taken = set()
    matched = {}
    candidates = defaultdict(int)
    for gap, cuts, index, key, entry, farthest in sorted(pairs, key=lambda pair: pair[:3]):
        candidates[index] += 1
        if index in matched or key in taken:
            continue
        taken.add(key)
        matched[index] = (entry, farthest)
    return matched, candidates, shapes.via_counts[(net, cut_layer)] - len(taken)


def database_matches(report_path, database):
    """The database must be one that the sign-off run read, wherever it is kept now."""
    report = json.loads(Path(report_path).read_text())
    read = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".odb")}
    if not read:
        raise CheckError(f"{report_path} names no database among its inputs")
    digest = hashlib.sha256()
    with open(database, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 22), b""):
            digest.update(chunk)
    if digest.hexdigest() not in read.values():
        raise CheckError(f"{database} is not the database that the sign-off run read ({', '.join(sorted(read))})")


def check_net(net, path, shapes, stack, kinds, limits):
    """Worst segment per layer of one net, and the lines that could not be judged."""
    worst = {}
    counts = defaultdict(int)
    carrying = defaultdict(int)
    bridged = 0
    unresolved = []
    cut_segments = defaultdict(list)
    via_notes = []
    scale = shapes.dbu

    def judge(number, layer, amperes, size, shape, first, second):
        if layer not in limits:
            unresolved.append((number, f"the LEF gives no DC current limit for {layer}"))
            return
        density = amperes * 1e3 / size
        key = (layer, "pins" if shape.startswith("instance ") else "grid")
        counts[key] += 1
        if amperes > 0:
            carrying[key] += 1
        if key not in worst or density > worst[key]["density"]:
            worst[key] = {"density": density, "amperes": amperes, "size": size, "shape": shape,
                          "first": first, "second": second}

    # wires per um of width
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header != COLUMNS:
            raise CheckError(f"{path} has the columns {header}, not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            try:
                layers = (row[0], row[3])
                first = (round(float(row[1]) * scale), round(float(row[2]) * scale))
                second = (round(float(row[4]) * scale), round(float(row[5]) * scale))
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                unresolved.append((number, f"it is not read: {','.join(row)}"))
                continue
            if any(layer not in stack for layer in layers):
                unresolved.append((number, "it names a layer that the LEF has no routing layer for"))
                continue

            if layers[0] == layers[1]:
                layer = layers[0]
                found = width_of(shapes, net, layer, first, second)
                if found is None or found[0] <= 0:
                    unresolved.append((number, f"no {layer} shape of {net} holds the segment"))
                    continue
                bridged += found[1].endswith("between rectangles")
                judge(number, layer, amperes, found[0] / scale, found[1], first, second)
                continue

            low, high = sorted(stack.index(layer) for layer in layers)
            if high - low != 2 or kinds[stack[low + 1]] != "CUT":
                unresolved.append((number, f"it joins {layers[0]} and {layers[1]}, which are not adjacent"))
                continue
            ends = (first, second) if stack.index(layers[0]) == low else (second, first)
            cut_segments[stack[low + 1]].append({"number": number, "layers": (stack[low], stack[high]),
                                                 "ends": ends, "amperes": amperes, "first": first, "second": second})

    # vias per cut
    for layer in sorted(cut_segments, key=stack.index):
        segments = cut_segments[layer]
        matched, candidates, spare = match_vias(shapes, net, layer, segments)
        farthest = 0
        for index, segment in enumerate(segments):
            if index not in matched:
                lower, upper = segment["ends"]
                reason = "each via there serves another segment" if candidates[index] else "there is none"
                unresolved.append((segment["number"], f"no {layer} via of {net} joins its {segment['layers'][0]} at "
                                   f"{point_text(lower, scale)} to its {segment['layers'][1]} at "
                                   f"{point_text(upper, scale)}, as {reason}"))
                continue
            entry, gap = matched[index]
            if entry[1] <= 0:
                unresolved.append((segment["number"], f"the {layer} via {entry[2]} of {net} has no cut"))
                continue
            farthest = max(farthest, gap)
            judge(segment["number"], layer, segment["amperes"], entry[1], entry[2], segment["first"], segment["second"])
        via_notes.append((layer, len(matched), farthest / scale, spare))

    unresolved.sort()
    return worst, counts, carrying, bridged, [f"line {number}: {text}" for number, text in unresolved], via_notes


def point_text(point, scale):
    return "(%.3f, %.3f)" % (point[0] / scale, point[1] / scale)


def where(record, scale):
    first = point_text(record["first"], scale)
    if record["first"] == record["second"]:
        return first
    return first + " to " + point_text(record["second"], scale)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--shapes", required=True, help="dump of checks/grid_shapes.tcl")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--odb", required=True, help="the database that the dump was read from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        for path in (args.lef, args.shapes, args.report, args.odb):
            if not Path(path).is_file():
                raise CheckError(f"missing {path}")
        stack, kinds, limits = read_lef(args.lef)
        database_matches(args.report, args.odb)
        shapes = Shapes(args.shapes)
    except (CheckError, OSError, ValueError, KeyError) as error:
        failures.append(str(error))

    if not failures:
        say(f"DC average limits of {args.lef} (one value per layer, no temperature given)")
        say("  " + ", ".join(f"{layer} {limits[layer]:g} {'mA/cut' if kinds[layer] == 'CUT' else 'mA/um'}"
                             for layer in stack if layer in limits))
        say()
        say(f"{'net':<5} {'layer':<10} {'part':<6} {'segments':>8} {'with current':>12}  {'worst segment':<44} {'mA':>9} "
            f"{'width or cuts':>13} {'density':>9} {'limit':>6} {'use %':>7}  shape")
        worst_use = None
        for net in sorted(shapes.nets):
            path = Path(args.ir) / f"{net}.current.csv"
            if not path.is_file():
                failures.append(f"missing {path}")
                continue
            try:
                worst, counts, carrying, bridged, unresolved, via_notes = check_net(net, path, shapes, stack, kinds, limits)
            except CheckError as error:
                failures.append(str(error))
                continue
            if unresolved:
                failures.append(f"{net}: {len(unresolved)} of its segments could not be judged, the first because {unresolved[0]}")
            if not worst:
                failures.append(f"{net}: {path} holds no segment")
            for key in sorted(worst, key=lambda key: (stack.index(key[0]), key[1])):
                layer, part = key
                record = worst[key]
                limit = limits[layer]
                use = 100.0 * record["density"] / limit
                cut = kinds[layer] == "CUT"
                size = f"{record['size']:d} cuts" if cut else f"{record['size']:.3f} um"
                say(f"{net:<5} {layer:<10} {part:<6} {counts[key]:>8} {carrying[key]:>12}  "
                    f"{where(record, shapes.dbu):<44} {record['amperes'] * 1e3:>9.4f} {size:>13} "
                    f"{record['density']:>9.4f} {limit:>6g} {use:>7.2f}  {record['shape']}")
                if use > 100.0:
                    failures.append(f"{net} {layer} {part} at {use:.1f}% of its {limit:g} "
                                    f"{'mA/cut' if cut else 'mA/um'}, {where(record, shapes.dbu)}")
                if worst_use is None or use > worst_use[0]:
                    worst_use = (use, net, layer, where(record, shapes.dbu))
                # The sign-off run feeds a net at its pins on their highest layer as ideal
                # sources, so that layer's figure leaves out the current from outside the level.
                # Any other idle layer is a fault.
                if layer in shapes.port_layers[net]:
                    say(f"      note: {layer} of {net} holds the net's pins, which are its sources in the sign-off run, "
                        f"so the current that reaches them from outside is not judged at this level")
                elif carrying[key] == 0:
                    failures.append(f"{net} {layer} {part} carries no current in any of its {counts[key]} segments")
            if bridged:
                say(f"      note: {bridged} segments of {net} cross between two rectangles of one shape "
                    f"and are judged at the narrower one")
            for layer, matched, farthest, spare in via_notes:
                say(f"      note: {matched} {layer} segments of {net} are each judged at their own via, "
                    f"which lies up to {farthest:.3f} um from either node"
                    + (f", and {spare} of its {layer} vias {'carries' if spare == 1 else 'carry'} no segment" if spare else ""))
        say()

    if failures:
        for failure in failures:
            say(f"GRID CURRENT FAIL: {failure}")
    else:
        use, net, layer, place = worst_use
        say(f"GRID CURRENT PASS: worst {use:.2f}% of the LEF's DC limit, {net} {layer} at {place}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
