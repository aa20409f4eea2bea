#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []
        self.loads = None
        self.by_name = None


def strip_comments(text):
    text = re.sub(r"\(\*[^*]*\*\)", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(token)
    if statement:
        raise NetlistError("text after the last statement: " + " ".join(statement[:8]))


def range_of(tokens, position):
    # Read [msb:lsb] and return (msb, lsb, next position)
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] != ":" or tokens[position + 4] != "]":
            raise NetlistError("unread range: " + " ".join(tokens[position:position + 6]))
        lsb = int(tokens[position + 3])
        return msb, lsb, position + 5
    return None, None, position


def bits_of(module, tokens):
    # Expand one connection expression into single-bit net names, MSB first
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        if "'" in token:
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, 16 if base == "h" else 10))[2:].zfill(int(size))
            bits.extend("1'b" + digit for digit in digits[-int(size):])
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            if tokens[position + 2] == "]":
                bits.append("%s[%s]" % (name, tokens[position + 1]))
                position += 3
                continue
            msb, lsb, position = range_of(tokens, position)
            step = -1 if msb >= lsb else 1
            bits.extend("%s[%d]" % (name, index) for index in range(msb, lsb + step, step))
            continue
        if name in module.width:
            msb, lsb = module.width[name]
            step = -1 if msb >= lsb else 1
            bits.extend("%s[%d]" % (name, index) for index in range(msb, lsb + step, step))
        else:
            bits.append(name)
    return bits


def parse_netlist(path, modules):
    with open(path) as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    module = None
    for statement in statements(tokens):
        keyword = statement[0]
        if keyword == "module":
            module = Module(statement[1])
            modules[module.name] = module
            continue
        if module is None:
            raise NetlistError("%s: statement outside a module: %s" % (path, " ".join(statement[:6])))
        if keyword == "endmodule":
            module = None
            continue
        if keyword in ("input", "output", "inout", "wire"):
            msb, lsb, position = range_of(statement, 1)
            for name in statement[position:]:
                if name == ",":
                    continue
                if msb is not None:
                    module.width[name] = (msb, lsb)
                if keyword != "wire":
                    module.direction[name] = keyword
                    module.ports.append(name)
            continue
        if keyword == "assign":
            equal = statement.index("=")
            left = bits_of(module, statement[1:equal])
            right = bits_of(module, statement[equal + 1:])
            if len(left) != len(right):
                raise NetlistError("%s: assign of unequal widths: %s" % (path, " ".join(statement)))
            module.assigns.extend(zip(left, right))
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError("%s: unread statement: %s" % (path, " ".join(statement[:10])))
        cell, name = statement[0], statement[1]
        pins = {}
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError("%s: unread connection in %s: %s" % (path, name, " ".join(body[position:position + 6])))
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = bits_of(module, body[position + 3:end])
            position = end + 1
        module.instances.append((cell, name, pins))
    if module is not None:
        raise NetlistError("%s: module %s has no endmodule" % (path, module.name))


def evaluate(assigns, inputs, output, value):
    # Evaluate a one-input cell model from its assign statements
    signals = {inputs[0]: value}
    pending = list(assigns)
    for _ in range(len(pending) + 1):
        left = []
        for target, expression in pending:
            names = re.findall(r"[A-Za-z_]\w*", expression)
            if all(name in signals for name in names):
                text = re.sub(r"~\s*([A-Za-z_]\w*)", r"(1-\1)", expression)
                text = re.sub(r"[A-Za-z_]\w*", lambda match: str(signals[match.group(0)]), text)
                signals[target] = eval(text) & 1
            else:
                left.append((target, expression))
        pending = left
    return signals.get(output)


def read_cells(paths, library):
    # Return {cell: {"inputs", "outputs", "kind"}}, kind one of buffer, inverter, flop, register, other
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            inputs = re.findall(r"\binput\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header + ";" + body)
            outputs = re.findall(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header + ";" + body)
            kind = "other"
            if "SI" in inputs and "SE" in inputs and re.search(r"\balways\b", body):
                kind = "flop"
            elif path == library and re.search(r"\balways\s*@\s*\(\s*(posedge|negedge)", body):
                kind = "register"
            elif len(inputs) == 1 and len(outputs) == 1 and not re.search(r"\b(always|always_latch|always_ff)\b", body):
                assigns = re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]*);", body)
                truth = (evaluate(assigns, inputs, outputs[0], 0), evaluate(assigns, inputs, outputs[0], 1))
                kind = {(0, 1): "buffer", (1, 0): "inverter"}.get(truth, "other")
            cells[name] = {"inputs": inputs, "outputs": outputs, "kind": kind}
    return cells


def index_loads(module):
    if module.loads is None:
        module.loads = defaultdict(list)
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    module.loads[bit].append((cell, name, pin, len(bits) - 1 - offset))
        for left, right in module.assigns:
            module.loads[right].append(("assign", left, None, 0))
    return module.loads


def port_bits(module):
    bits = {}
    for port in module.ports:
        if port in module.width:
            msb, lsb = module.width[port]
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                bits["%s[%d]" % (port, index)] = (port, index)
        else:
            bits[port] = (port, None)
    return bits


class Tracer:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.port_bits = {name: port_bits(module) for name, module in modules.items()}

    def pins_of(self, context, instance):
        module = self.modules[context[-1][0]]
        if module.by_name is None:
            module.by_name = {name: pins for cell, name, pins in module.instances}
        return module.by_name[instance]

    def pin_net(self, context, instance, pin, index):
        bits = self.pins_of(context, instance).get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - (index or 0)]

    def follow(self, context, net):
        # Return the chain sinks that a net reaches through buffers, inverters and hierarchy.
        # A context is a tuple of (module, instance) pairs from the top down.
        sinks = []
        seen = set()
        stack = [(context, net, 0)]
        while stack:
            context, net, inversions = stack.pop()
            if (context, net) in seen:
                continue
            seen.add((context, net))
            module = self.modules[context[-1][0]]
            bit = self.port_bits[module.name].get(net)
            if bit and module.direction.get(bit[0]) == "output":
                if len(context) == 1:
                    if bit[0] == "scan_out":
                        sinks.append(("port", net, None, inversions))
                else:
                    parent = context[:-1]
                    instance = context[-1][1]
                    outer = self.pin_net(parent, instance, bit[0], bit[1])
                    if outer is not None:
                        stack.append((parent, outer, inversions))
            for cell, name, pin, index in index_loads(module).get(net, []):
                if cell == "assign":
                    stack.append((context, name, inversions))
                    continue
                if cell in self.modules:
                    inner = self.modules[cell]
                    inner_net = pin if pin not in inner.width else "%s[%d]" % (pin, index)
                    stack.append((context + ((cell, name),), inner_net, inversions))
                    continue
                info = self.cells.get(cell)
                if info is None:
                    continue
                if info["kind"] == "flop" and pin == "SI":
                    sinks.append(("flop", context, name, inversions))
                elif info["kind"] in ("buffer", "inverter") and pin in info["inputs"]:
                    output = self.pin_net(context, name, info["outputs"][0], None)
                    if output is not None:
                        stack.append((context, output, inversions + (info["kind"] == "inverter")))
                elif name.startswith("scan_out_gate_") and pin == "A":
                    # The AND gate that the stitching puts ahead of each scan_out, whose other input is
                    # scan_en: it passes the chain in shift, where the bench holds scan_en at 1
                    output = self.pin_net(context, name, info["outputs"][0], None)
                    if output is not None:
                        stack.append((context, output, inversions))
        return sinks

    def flop_output(self, context, instance):
        pins = self.pins_of(context, instance)
        for pin, inverting in (("QN", 1), ("Q", 0)):
            if pins.get(pin):
                return pins[pin][0], inverting
        return None, 0

    def trace(self, start, end):
        context = ((self.top, ""),)
        net = start
        length = 0
        inversions = 0
        visited = set()
        while True:
            sinks = self.follow(context, net)
            if not sinks:
                raise NetlistError("chain from %s ends at net %s in %s, which reaches no scan input and no scan_out"
                                   % (start, net, path_name(context)))
            if len(sinks) > 1:
                names = ", ".join(describe(sink) for sink in sinks[:4])
                raise NetlistError("chain from %s forks at net %s in %s into %s" % (start, net, path_name(context), names))
            kind, where, name, steps = sinks[0]
            inversions += steps
            if kind == "port":
                if where != end:
                    raise NetlistError("chain from %s ends at %s, not %s" % (start, where, end))
                return length, inversions % 2
            key = (where, name)
            if key in visited:
                raise NetlistError("chain from %s loops back to %s" % (start, describe(sinks[0])))
            visited.add(key)
            length += 1
            context = where
            net, inverting = self.flop_output(where, name)
            if net is None:
                raise NetlistError("chain from %s stops at %s, whose output is unconnected" % (start, describe(sinks[0])))
            inversions += inverting

    def count(self, kind, name=None):
        module = self.modules[name or self.top]
        total = 0
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                total += self.count(kind, cell)
            elif self.cells.get(cell, {}).get("kind") == kind:
                total += 1
        return total


def path_name(context):
    names = [instance for module, instance in context[1:]]
    return "/".join(names) if names else context[0][0]


def describe(sink):
    kind, where, name, steps = sink
    if kind == "port":
        return "port " + where
    prefix = "/".join(instance for module, instance in where[1:])
    return "flop " + (prefix + "/" if prefix else "") + name


def used_cells(modules, top):
    # Return {cell: has_pins} for every leaf cell under the top
    used = {}
    pending = [top]
    done = set()
    while pending:
        name = pending.pop()
        if name in done:
            continue
        done.add(name)
        for cell, instance, pins in modules[name].instances:
            if cell in modules:
                pending.append(cell)
            else:
                used[cell] = used.get(cell, False) or bool(pins)
    return used


def write_wrapper(path, module, chains, holds):
    lines = ["// Scan shift harness for %s" % module.name, "",
             "module scan_dut (", "  input  logic clk,",
             "  input  logic [%d:0] scan_in," % (chains - 1),
             "  output logic [%d:0] scan_out" % (chains - 1), ");", "",
             "  %s u_dut (" % module.name]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        width = module.width.get(port)
        size = abs(width[0] - width[1]) + 1 if width else 1
        if port in ("clk", "scan_in", "scan_out"):
            connections.append("    .%s(%s)" % (port, port))
        elif direction == "output":
            connections.append("    .%s()" % port)
        else:
            value = holds.get(port, 0)
            connections.append("    .%s(%d'd%d)" % (port, size, value))
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_stubs(path, names):
    with open(path, "w") as handle:
        handle.write("// Physical cells without logic\n\n")
        for name in sorted(names):
            handle.write("module %s ();\nendmodule\n\n" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--library", required=True, help="cell models written from Liberty")
    parser.add_argument("--models", action="append", default=[], help="own models of cells and macros")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in shift")
    parser.add_argument("--table", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--stubs", required=True)
    args = parser.parse_args()

    # Read netlists and cell models
    modules = {}
    try:
        for path in args.netlist:
            print("scan trace: reading %s" % path, flush=True)
            parse_netlist(path, modules)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print("scan trace: FAIL, netlist not read: %s" % error)
        return 1
    if args.top not in modules:
        print("scan trace: FAIL, module %s not in the netlists" % args.top)
        return 1
    cells = read_cells([args.library] + args.models, args.library)

    # Check that every cell has a model
    stubs = []
    missing = []
    for cell, has_pins in sorted(used_cells(modules, args.top).items()):
        if cell in cells:
            continue
        if has_pins:
            missing.append(cell)
        else:
            stubs.append(cell)
    if missing:
        print("scan trace: FAIL, no model for %s" % ", ".join(missing))
        return 1
    write_stubs(args.stubs, stubs)
    if stubs:
        print("scan trace: %d cell types without pins get empty models (%s)" % (len(stubs), ", ".join(stubs)))

    # Trace each chain from its scan_in to its scan_out
    tracer = Tracer(modules, cells, args.top)
    top = modules[args.top]
    failures = 0
    table = []
    chained = 0
    for chain in range(args.chains):
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        if start not in tracer.port_bits[args.top] or end not in tracer.port_bits[args.top]:
            print("scan trace: chain %d FAIL, %s has no port %s or %s" % (chain, args.top, start, end))
            failures += 1
            continue
        try:
            length, parity = tracer.trace(start, end)
        except NetlistError as error:
            print("scan trace: chain %d FAIL, %s" % (chain, error), flush=True)
            failures += 1
            continue
        if length == 0:
            print("scan trace: chain %d FAIL, %s reaches %s through no flop" % (chain, start, end))
            failures += 1
            continue
        chained += length
        table.append((chain, length, parity))
        print("scan trace: chain %d, %d flops, %s" % (chain, length, "inverting" if parity else "not inverting"), flush=True)

    # Every scan flop must sit on a chain, and every flop must be a scan flop
    total = tracer.count("flop")
    if not failures and chained != total:
        print("scan trace: FAIL, %d scan flops in %s but %d on chains" % (total, args.top, chained))
        failures += 1
    plain = tracer.count("register")
    if plain:
        print("scan trace: FAIL, %d flops of %s have no scan input" % (plain, args.top))
        failures += 1
    if failures:
        print("scan trace: FAIL, %d faults" % failures)
        return 1

    # Write the chain table and the harness for the shift simulation
    with open(args.table, "w") as handle:
        for chain, length, parity in table:
            handle.write("%d %d %d\n" % (chain, length, parity))
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    write_wrapper(args.wrapper, top, args.chains, holds)
    print("scan trace: PASS, %d chains, %d of %d scan flops" % (args.chains, chained, total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
