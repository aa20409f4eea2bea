#!/usr/bin/env python3
"""Flat SPEF of the top and its slices"""

import re
import sys
import time

# OpenSTA keeps a net that crosses a hierarchical pin as two networks and times the driver on one
# of them, so the slice side or the top side of every boundary net is lost with read_spef -path.
# This script writes one flat SPEF in which every boundary net is a single network.


class SpefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.names = {}
        self.ports = []
        self.divider = "/"
        self.delimiter = ":"
        self.read_header()

    # Read everything ahead of the first net
    def read_header(self):
        section = None
        with open(self.path) as spef:
            for line in spef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*D_NET":
                    break
                if words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = words[0]
                    continue
                if section == "*NAME_MAP" and words[0].startswith("*"):
                    self.names[words[0]] = words[1]
                    continue
                if section == "*PORTS":
                    self.ports.append(words)
                    continue
                if words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                    self.units[words[0]] = " ".join(words[1:])
                if words[0] == "*DIVIDER":
                    self.divider = words[1]
                if words[0] == "*DELIMITER":
                    self.delimiter = words[1]
                self.header.append(line.rstrip("\n"))
        if self.delimiter != ":":
            raise SpefError(f"{self.path}: delimiter {self.delimiter} is not ':'")

    def expand(self, token):
        if token.startswith("*") and len(token) > 1 and token[1].isdigit():
            index, colon, rest = token.partition(":")
            if index not in self.names:
                raise SpefError(f"{self.path}: {index} is not in the name map")
            name = self.names[index]
        else:
            name, colon, rest = token.partition(":")
        # A slash that is not the hierarchy divider is part of a flat name.
        if self.divider != "/":
            name = re.sub(r"(?<!\\)/", r"\\/", name)
        return name + colon + rest

    # Yield each net as its name, total capacitance and lines, with names expanded
    def nets(self):
        net = None
        with open(self.path) as spef:
            for number, line in enumerate(spef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "*D_NET":
                    if net is not None:
                        raise SpefError(f"{self.path} line {number}: *D_NET inside a net")
                    net = {"name": self.expand(words[1]), "cap": float(words[2]), "conn": [], "cap_lines": [],
                           "res_lines": [], "section": None}
                    continue
                if net is None:
                    continue
                if words[0] == "*END":
                    yield net
                    net = None
                elif words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    net["section"] = words[0]
                elif net["section"] == "*CONN":
                    # Node coordinates (*N) are not needed for timing.
                    if words[0] in ("*I", "*P"):
                        words[1] = self.expand(words[1])
                        net["conn"].append(words)
                elif net["section"] == "*CAP":
                    nodes = words[1:-1]
                    net["cap_lines"].append([words[0]] + [self.expand(node) for node in nodes] + [words[-1]])
                elif net["section"] == "*RES":
                    net["res_lines"].append([words[0], self.expand(words[1]), self.expand(words[2]), words[3]])
                elif net["section"] == "*INDUC":
                    raise SpefError(f"{self.path} line {number}: inductance is not handled")
        if net is not None:
            raise SpefError(f"{self.path}: the last net has no *END")


class Writer:
    def __init__(self, path):
        self.out = open(path, "w")
        self.count = 0

    # Write one net, with coupling grounded on this net's own node as read_spef does by default
    def net(self, name, cap, conn, caps, resistors):
        self.count += 1
        lines = [f"*D_NET {name} {cap:.6g}", "*CONN"]
        lines += [" ".join(words) for words in conn]
        lines.append("*CAP")
        for index, (node, value) in enumerate(caps, 1):
            lines.append(f"{index} {node} {value}")
        lines.append("*RES")
        for index, (first, second, value) in enumerate(resistors, 1):
            lines.append(f"{index} {first} {second} {value}")
        lines.append("*END\n")
        self.out.write("\n".join(lines) + "\n")


# Map the nodes of one net section to the names used in the flat file
def translate(net, node_name, own_pins, owner):
    caps = []
    for words in net["cap_lines"]:
        if len(words) == 3:
            caps.append((node_name(words[1]), words[2]))
            continue
        if len(words) != 4:
            raise SpefError(f"net {net['name']}: unreadable capacitor {' '.join(words)}")
        mine = [word for word in words[1:3] if owner(word, net["name"], own_pins)]
        if not mine:
            raise SpefError(f"net {net['name']}: coupling capacitor {words[0]} touches none of its nodes")
        caps.append((node_name(mine[0]), words[3]))
    resistors = [(node_name(words[1]), node_name(words[2]), words[3]) for words in net["res_lines"]]
    return caps, resistors


def owned(node, net_name, own_pins):
    base, _, suffix = node.rpartition(":")
    if plain(base) == plain(net_name) and suffix.isdigit():
        return True
    return plain(node) in own_pins


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        sys.exit("usage: stitch_spef.py OUT TOP_SPEF INSTANCE SLICE_SPEF [INSTANCE SLICE_SPEF ...]")
    started = time.time()
    out_path, top_path = sys.argv[1], sys.argv[2]
    pairs = list(zip(sys.argv[3::2], sys.argv[4::2]))

    # Read the headers and require the same units
    top = Spef(top_path)
    slices = {}
    for instance, path in pairs:
        slices.setdefault(path, Spef(path))
        if slices[path].units != top.units:
            raise SpefError(f"{path} has units {slices[path].units}, the top {top.units}")
    instances = [instance for instance, _ in pairs]

    # Keep each slice's port nets, which join a top net
    boundary = {}
    for path, spef in slices.items():
        boundary[path] = {}
        for net in spef.nets():
            ports = [plain(words[1]) for words in net["conn"] if words[0] == "*P"]
            if len(ports) > 1:
                raise SpefError(f"{path}: net {net['name']} reaches ports {ports}, a feedthrough is not handled")
            if ports:
                boundary[path][ports[0]] = net
        print(f"stitch: {path} has {len(boundary[path])} port nets", flush=True)

    writer = Writer(out_path)
    replaced = {"*DESIGN": '*DESIGN "wagga_sb"', "*DIVIDER": "*DIVIDER /"}
    header = [replaced.get(line.split()[0], line) for line in top.header]
    writer.out.write("\n".join(header) + "\n\n*PORTS\n")
    writer.out.write("".join(" ".join(words) + "\n" for words in top.ports) + "\n")

    # Write the top's nets, each joined with the slice port nets that it reaches
    joined = {instance: set() for instance in instances}
    for net in top.nets():
        name = net["name"]
        conn, caps, resistors = [], [], []
        junctions = {}
        sections = []
        for words in net["conn"]:
            instance, _, pin = plain(words[1]).partition(":")
            if words[0] == "*I" and instance in instances:
                junctions[plain(words[1])] = f"{name}:{900000000 + len(junctions)}"
                path = dict(pairs)[instance]
                if pin in boundary[path]:
                    sections.append((instance, path, pin, len(junctions)))
                    joined[instance].add(pin)
                continue
            conn.append(words)
        own_pins = {plain(words[1]) for words in net["conn"]}

        def top_node(node):
            return junctions.get(plain(node), node)

        top_caps, top_resistors = translate(net, top_node, own_pins, owned)
        caps += top_caps
        resistors += top_resistors
        total = net["cap"]
        for instance, path, pin, number in sections:
            part = boundary[path][pin]
            offset = 1000000 * number
            junction = junctions[f"{instance}:{pin}"]
            part_pins = {plain(words[1]) for words in part["conn"]}

            def slice_node(node, part=part, offset=offset, junction=junction, pin=pin, instance=instance):
                if plain(node) == pin:
                    return junction
                base, _, suffix = node.rpartition(":")
                if plain(base) == plain(part["name"]) and suffix.isdigit():
                    return f"{name}:{offset + int(suffix)}"
                return f"{instance}/{node}"

            for words in part["conn"]:
                if words[0] != "*P":
                    conn.append([words[0], f"{instance}/{words[1]}"] + words[2:])
            part_caps, part_resistors = translate(part, slice_node, part_pins, owned)
            caps += part_caps
            resistors += part_resistors
            total += part["cap"]
        writer.net(name, total, conn, caps, resistors)
    print(f"stitch: {top_path} written with {sum(len(pins) for pins in joined.values())} slice port nets joined",
          flush=True)

    # Write every slice's own nets under its instance, and port nets that reach nothing at the top
    for instance, path in pairs:
        spef = slices[path]
        alone = []
        for net in spef.nets():
            ports = [plain(words[1]) for words in net["conn"] if words[0] == "*P"]
            if ports and ports[0] in joined[instance]:
                continue
            if ports:
                alone.append(ports[0])
            name = f"{instance}/{net['name']}"
            own_pins = {plain(words[1]) for words in net["conn"]}

            def slice_node(node, net=net, name=name, instance=instance, ports=ports):
                if ports and plain(node) == ports[0]:
                    return f"{name}:{800000000}"
                base, _, suffix = node.rpartition(":")
                if plain(base) == plain(net["name"]) and suffix.isdigit():
                    return f"{name}:{suffix}"
                return f"{instance}/{node}"

            conn = [[words[0], f"{instance}/{words[1]}"] + words[2:] for words in net["conn"] if words[0] != "*P"]
            caps, resistors = translate(net, slice_node, own_pins, owned)
            writer.net(name, net["cap"], conn, caps, resistors)
        print(f"stitch: {instance} written, port nets that reach nothing at the top: {' '.join(alone) or 'none'}",
              flush=True)

    writer.out.close()
    print(f"stitch: {writer.count} nets in {out_path}, {time.time() - started:.0f} s", flush=True)


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, ValueError, IndexError) as error:
        sys.exit(f"stitch: {error}")
