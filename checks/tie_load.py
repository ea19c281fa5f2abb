#!/usr/bin/env python3
"""Tie nets against their tie cell's max_capacitance at slow, on extracted parasitics."""

import argparse
import sys

CAP_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}
HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
DIRECTIONS = {"I", "O", "B"}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: {text} is not a number")


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise CheckError(f"missing {path} ({error.strerror})")


def read_table(path):
    nets = {}
    with open_input(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise CheckError(f"{path}:{line_number}: not read: {line.strip()}")
            net, inst, cell, limit, pins, count, loads = fields
            where = f"{path}:{line_number}"
            nets[plain(net)] = {
                "net": net, "inst": inst, "cell": cell, "limit": number(limit, where),
                "pins": number(pins, where), "count": int(count),
                "loads": {plain(load) for load in loads.split()},
            }
    return nets


def read_spef(path, wanted):
    """Summed capacitance and pins of the wanted nets, in farads, read from the whole file."""
    names = {}
    cap_unit = None
    delimiter = ":"
    section = "header"
    found = {}
    current = None

    def resolve(token):
        if token.startswith("*"):
            head, colon, tail = token.partition(delimiter)
            if head not in names:
                raise CheckError(f"{path}:{line_number}: {head} is not in the name map")
            return names[head] + colon + tail
        return token

    with open_input(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            where = f"{path}:{line_number}"

            # section keywords
            if keyword in HEADER and section == "header":
                if keyword == "*C_UNIT":
                    if len(fields) != 3 or fields[2].upper() not in CAP_UNITS:
                        raise CheckError(f"{where}: not read: {line.strip()}")
                    cap_unit = number(fields[1], where) * CAP_UNITS[fields[2].upper()]
                elif keyword == "*DELIMITER" and len(fields) == 2:
                    delimiter = fields[1]
                continue
            if keyword == "*NAME_MAP" and section == "header":
                section = "names"
                continue
            if keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS") and section in ("header", "names", "ports"):
                section = "ports"
                continue
            if keyword == "*D_NET" and section in ("header", "names", "ports", "between"):
                if len(fields) < 3:
                    raise CheckError(f"{where}: not read: {line.strip()}")
                name = plain(resolve(fields[1]))
                number(fields[2], where)
                section = "net"
                current = None
                if name in wanted:
                    if name in found:
                        raise CheckError(f"{where}: net {name} has a second *D_NET")
                    current = found[name] = {"capacitance": 0.0, "pins": set()}
                continue
            if keyword in ("*CONN", "*CAP", "*RES") and section in ("net", "*CONN", "*CAP", "*RES"):
                section = keyword
                continue
            if keyword == "*END" and section in ("net", "*CONN", "*CAP", "*RES"):
                section = "between"
                current = None
                continue

            # entries of the section
            if section == "names" and len(fields) == 2 and keyword[1:].isdigit():
                names[keyword] = fields[1]
            elif section == "ports" and (len(fields) >= 2 and fields[1] in DIRECTIONS or len(fields) == 1):
                pass
            elif section == "*CONN" and keyword in ("*P", "*I", "*N") and len(fields) >= 2:
                if current is not None and keyword == "*I":
                    inst, _, pin = resolve(fields[1]).rpartition(delimiter)
                    current["pins"].add(plain(inst) + "/" + plain(pin))
            elif section == "*CAP" and len(fields) in (3, 4) and keyword.isdigit():
                value = number(fields[-1], where)
                if current is not None:
                    current["capacitance"] += value
            elif section == "*RES" and len(fields) == 4 and keyword.isdigit():
                number(fields[3], where)
            else:
                raise CheckError(f"{where}: not read: {line.strip()}")
    if cap_unit is None:
        raise CheckError(f"{path} has no *C_UNIT")
    if section not in ("between", "ports", "names"):
        raise CheckError(f"{path} ends inside a section ({section})")
    for net in found.values():
        net["capacitance"] *= cap_unit
    return found


def loads_text(count):
    return f"{count} load" if count == 1 else f"{count} loads"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="tie nets written by checks/tie_load.tcl")
    parser.add_argument("--spef", required=True, help="the level's extracted parasitics at slow")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    try:
        ties = read_table(args.table)
        if not ties:
            raise CheckError(f"{args.table} lists no tie net")
        parasitics = read_spef(args.spef, set(ties))
        loads = []
        for name, tie in ties.items():
            ports = sorted(load[len("port:"):] for load in tie["loads"] if load.startswith("port:"))
            if ports:
                failures += 1
                lines.append(f"TIE LOAD FAIL: net {tie['net']}, tie cell {tie['cell']} ({tie['inst']}), reaches the"
                             f" port {' '.join(ports)}, whose load lies outside the level")
                tie["loads"] -= {"port:" + port for port in ports}
            if name not in parasitics:
                raise CheckError(f"net {tie['net']} of {tie['inst']} has no parasitics in {args.spef}")
            wire = parasitics[name]
            missing = tie["loads"] - wire["pins"]
            if missing:
                raise CheckError(f"the parasitics of net {tie['net']} lack the pins {' '.join(sorted(missing))}")
            loads.append((tie["pins"] + wire["capacitance"], wire["capacitance"], tie))
        loads.sort(key=lambda entry: entry[0], reverse=True)
        for total, wire, tie in loads:
            if total <= tie["limit"]:
                continue
            failures += 1
            lines.append(f"TIE LOAD FAIL: net {tie['net']}, tie cell {tie['cell']} ({tie['inst']}),"
                         f" {total * 1e15:.1f} fF (pins {tie['pins'] * 1e15:.1f} fF, wire {wire * 1e15:.1f} fF,"
                         f" {loads_text(tie['count'])}) against max_capacitance {tie['limit'] * 1e15:.0f} fF at slow")
        total, wire, worst = loads[0]
        figure = (f"{len(loads)} tie nets of {args.design}, the worst {total * 1e15:.1f} fF on {worst['net']}"
                  f" ({worst['cell']}, {loads_text(worst['count'])}) against {worst['limit'] * 1e15:.0f} fF")
        if failures:
            lines.append(f"TIE LOAD FAIL: {failures} of {figure}")
        else:
            lines.append(f"TIE LOAD PASS: {figure}")
    except CheckError as error:
        lines.append(f"TIE LOAD FAIL: {error}")
        failures = 1

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
