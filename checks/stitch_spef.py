#!/usr/bin/env python3
"""One SPEF for spb_top with its partitions, the nets joined at the partition ports.

OpenSTA keeps a net that crosses into a partition as two parasitic networks
when each level's SPEF is read with -path, and the driver sees only its own
level's part, so the wire on the far side of the port counts as zero. Here
each partition net that ends on a port is appended to the top net on that
port, whose node at the instance pin becomes the common node.
"""

import argparse
import re
import sys

CAP_UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6, "F": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.connections = []
        self.caps = []
        self.resistors = []


class Spef:
    """A SPEF with its name map resolved and its values in farads and ohms."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.cap_unit = None
        self.res_unit = None
        self.nets = []
        self.read()

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        head, colon, tail = token.partition(":")
        return self.names.get(head, head) + colon + tail

    def read(self):
        section = "header"
        net = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                fields = line.split()
                if not fields or line.startswith("//"):
                    continue
                keyword = fields[0]
                if keyword == "*C_UNIT":
                    self.cap_unit = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                elif keyword == "*R_UNIT":
                    self.res_unit = float(fields[1]) * RES_UNITS[fields[2].upper()]
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "skip"
                elif keyword == "*D_NET":
                    net = Net(self.resolve(fields[1]), float(fields[2]))
                    section = "net"
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*END":
                    self.nets.append(net)
                    net = None
                    section = "between"
                elif keyword in ("*INDUC", "*R_NET", "*D_PNET", "*R_PNET"):
                    sys.exit(f"{self.path}:{number}: {keyword} is not supported")
                elif section == "header":
                    self.header.append(line)
                elif section == "names":
                    self.names[keyword] = fields[1]
                elif section == "*CONN":
                    fields[1] = self.resolve(fields[1])
                    net.connections.append(fields)
                elif section == "*CAP":
                    net.caps.append([self.resolve(node) for node in fields[1:-1]] + [float(fields[-1])])
                elif section == "*RES":
                    net.resistors.append([self.resolve(fields[1]), self.resolve(fields[2]), float(fields[3])])
        if self.cap_unit is None or self.res_unit is None:
            sys.exit(f"{self.path}: no *C_UNIT or *R_UNIT")
        if net is not None:
            sys.exit(f"{self.path}: the last *D_NET has no *END")


def port_widths(path, module):
    """Bit numbers of each port of a module, most significant first."""
    with open(path) as netlist:
        text = netlist.read()
    body = re.search(r"\bmodule\s+" + module + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"{path}: no module {module}")
    widths = {}
    for found in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body.group(1), re.M):
        high, low, name = found.groups()
        if high is None:
            widths[name] = [None]
        else:
            step = -1 if int(high) >= int(low) else 1
            widths[name] = list(range(int(high), int(low) + step, step))
    return widths


def spef_name(verilog_name):
    name = verilog_name.strip()
    if name.startswith("\\"):
        return re.sub(r"([^A-Za-z0-9_.])", r"\\\1", name[1:])
    return name


def instance_nets(path, module, instances, widths):
    """The top net on each port bit of each partition instance, by (instance, SPEF port name)."""
    with open(path) as netlist:
        text = netlist.read()
    nets = {}
    for instance in instances:
        found = re.search(r"\b" + module + r"\s+" + instance + r"\s*\((.*?)\);", text, re.S)
        if not found:
            sys.exit(f"{path}: no instance {instance} of {module}")
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", found.group(1)):
            port, connection = pin.groups()
            if not connection:
                continue
            if connection.startswith("{"):
                parts = re.split(r",\s*", connection[1:-1].strip())
            else:
                parts = [connection]
            bits = widths.get(port)
            if bits is None or len(bits) != len(parts):
                sys.exit(f"{path}: {instance}.{port} has {len(parts)} bits, the partition's port {bits and len(bits)}")
            for bit, part in zip(bits, parts):
                if re.match(r"^\d+'[bh]", part.strip()):
                    continue
                key = port if bit is None else f"{port}[{bit}]"
                nets[(instance, key)] = spef_name(part + " ")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--module", default="spb_row")
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = Spef(args.top)
    partition = Spef(args.partition)
    cap_scale = partition.cap_unit / top.cap_unit
    res_scale = partition.res_unit / top.res_unit

    # partition nets by the port they end on
    port_nets = {}
    for net in partition.nets:
        ports = [fields[1] for fields in net.connections if fields[0] == "*P"]
        if len(ports) > 1:
            sys.exit(f"{args.partition}: net {net.name} joins the ports {', '.join(ports)}, which is not supported")
        if ports:
            port_nets[ports[0].replace("\\", "")] = net

    def inner(node, instance):
        if ":" in node:
            return f"{instance}/{node}"
        return f"{instance}:{node}"

    def write_net(out, net, extra):
        total = net.total + sum(part.total * cap_scale for part, _ in extra)
        out.write(f"\n*D_NET {net.name} {total:.6g}\n*CONN\n")
        for fields in net.connections:
            out.write(" ".join(fields) + "\n")
        for part, instance in extra:
            for fields in part.connections:
                if fields[0] == "*I":
                    out.write(" ".join(["*I", inner(fields[1], instance)] + fields[2:]) + "\n")
        out.write("*CAP\n")
        index = 0
        for *nodes, value in net.caps:
            index += 1
            out.write(f"{index} {' '.join(nodes)} {value:.6g}\n")
        for part, instance in extra:
            for *nodes, value in part.caps:
                index += 1
                out.write(f"{index} {' '.join(inner(node, instance) for node in nodes)} {value * cap_scale:.6g}\n")
        out.write("*RES\n")
        index = 0
        for first, second, value in net.resistors:
            index += 1
            out.write(f"{index} {first} {second} {value:.6g}\n")
        for part, instance in extra:
            for first, second, value in part.resistors:
                index += 1
                out.write(f"{index} {inner(first, instance)} {inner(second, instance)} {value * res_scale:.6g}\n")
        out.write("*END\n")

    instances = set(args.instance)
    joined = set()
    with open(args.out, "w") as out:
        for line in top.header:
            out.write(line)

        # top nets, each with the partition nets on its instance pins
        for net in top.nets:
            extra = []
            for fields in net.connections:
                instance, _, port = fields[1].partition(":")
                if fields[0] == "*I" and instance in instances:
                    key = port.replace("\\", "")
                    if key not in port_nets:
                        sys.exit(f"{args.partition}: no net on port {port}, which {net.name} reaches on {instance}")
                    extra.append((port_nets[key], instance))
                    joined.add((instance, key))
            write_net(out, net, extra)

        # Every partition net in every copy. A port net whose top net has no
        # wire of its own (an unused output) takes the top net's name, because
        # OpenSTA looks for a driver's parasitics on the highest net.
        top_names = {net.name for net in top.nets}
        widths = port_widths(args.partition_netlist, args.module)
        top_nets = instance_nets(args.top_netlist, args.module, args.instance, widths)
        for instance in args.instance:
            for net in partition.nets:
                ports = [fields[1].replace("\\", "") for fields in net.connections if fields[0] == "*P"]
                if ports and (instance, ports[0]) in joined:
                    continue
                name = f"{instance}/{net.name}"
                if ports and (instance, ports[0]) in top_nets:
                    name = top_nets[(instance, ports[0])]
                    if name in top_names:
                        sys.exit(f"{args.top}: net {name} does not list {instance}:{ports[0]}, which it reaches")
                renamed = Net(name, net.total * cap_scale)
                renamed.connections = [[fields[0], inner(fields[1], instance)] + fields[2:]
                                       for fields in net.connections if fields[0] == "*I"]
                renamed.caps = [[inner(node, instance) for node in nodes] + [value * cap_scale]
                                for *nodes, value in net.caps]
                renamed.resistors = [[inner(first, instance), inner(second, instance), value * res_scale]
                                     for first, second, value in net.resistors]
                write_net(out, renamed, [])

    print(f"{args.out}: {len(top.nets)} top nets, {len(joined)} joined at partition ports, "
          f"{len(args.instance)} copies of {len(partition.nets)} partition nets")


if __name__ == "__main__":
    main()
