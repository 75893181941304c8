#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[{}()\[\]:,.=;#]")

SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")


def bit_name(name, index=None):
    if name.startswith("\\") and re.fullmatch(r"\\[A-Za-z_][A-Za-z0-9_$]*", name):
        name = name[1:]
    return name if index is None else f"{name}[{index}]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.cells = []
        self.assigns = []
        self.flop_count = 0
        self.clock_gate_count = 0

    def expand(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, i) for i in range(msb, lsb + step, step)]
        return [bit_name(name)]


class Netlist:
    def __init__(self, paths):
        texts = [open(path).read() for path in paths]
        names = set()
        for text in texts:
            names.update(re.findall(r"^\s*module\s+(\S+)", text, re.M))
        self.module_names = names
        self.modules = {}
        for text in texts:
            self.parse(TOKEN.findall(text))
        for module in self.modules.values():
            self.index(module)

    # statements of a structural netlist
    def parse(self, tokens):
        position = 0
        module = None
        count = len(tokens)
        while position < count:
            word = tokens[position]
            if word == "module":
                module = Module(bit_name(tokens[position + 1]))
                self.modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif word == "endmodule":
                module = None
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                self.declare(module, word, tokens[position + 1:end])
                position = end + 1
            elif word == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                lhs = self.expression(module, tokens[position + 1:equal])
                rhs = self.expression(module, tokens[equal + 1:end])
                module.assigns.append((lhs, rhs))
                position = end + 1
            else:
                position = self.instance(module, tokens, position)

    def declare(self, module, kind, words):
        words = [word for word in words if word not in ("wire", "reg", "logic")]
        msb = lsb = None
        if words and words[0] == "[":
            msb, lsb = int(words[1]), int(words[3])
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = bit_name(word)
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if kind != "wire":
                module.ports[name] = kind
                module.port_bits[name] = module.expand(name)

    def expression(self, module, words):
        bits = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
            elif "'" in word:
                size, value = word.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                width = int(size)
                if base == "b":
                    text = digits.rjust(width, "0")
                else:
                    text = format(int(digits, {"d": 10, "h": 16, "o": 8}[base]), f"0{width}b")
                bits.extend(f"1'b{digit}" for digit in text[-width:])
                position += 1
            elif position + 1 < len(words) and words[position + 1] == "[":
                name = bit_name(word)
                if words[position + 3] == ":":
                    msb, lsb = int(words[position + 2]), int(words[position + 4])
                    step = -1 if msb >= lsb else 1
                    bits.extend(bit_name(name, i) for i in range(msb, lsb + step, step))
                    position += 6
                else:
                    bits.append(bit_name(name, int(words[position + 2])))
                    position += 4
            else:
                bits.extend(module.expand(bit_name(word)))
                position += 1
        return bits

    def instance(self, module, tokens, position):
        end = position
        depth = 0
        while True:
            word = tokens[end]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif word == ";" and depth == 0:
                break
            end += 1
        cell = bit_name(tokens[position])
        if SCAN_FLOP.match(cell):
            module.flop_count += 1
        elif CLOCK_GATE.match(cell):
            module.clock_gate_count += 1
        keep = (cell in self.module_names or SCAN_FLOP.match(cell) or BUFFER.match(cell)
                or INVERTER.match(cell) or CLOCK_GATE.match(cell))
        if keep:
            words = tokens[position + 1:end]
            if words[0] == "#":
                depth = 0
                skip = 1
                while True:
                    if words[skip] == "(":
                        depth += 1
                    elif words[skip] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    skip += 1
                words = words[skip + 1:]
            name = bit_name(words[0])
            pins = {}
            index = 2
            while index < len(words) - 1:
                if words[index] == ".":
                    pin = bit_name(words[index + 1])
                    depth = 0
                    start = index + 3
                    close = start
                    while True:
                        if words[close] == "(":
                            depth += 1
                        elif words[close] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        close += 1
                    pins[pin] = self.expression(module, words[start:close])
                    index = close + 1
                else:
                    index += 1
            module.cells.append((cell, name, pins))
        return end + 1

    # loads and drivers of every net bit
    def index(self, module):
        module.loads = defaultdict(list)
        module.drivers = {}
        module.by_name = {}
        for number, (cell, name, pins) in enumerate(module.cells):
            module.by_name[name] = number
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    port_bits = child.port_bits.get(pin, [])
                    direction = child.ports.get(pin)
                    for offset, bit in enumerate(bits):
                        if offset >= len(port_bits):
                            break
                        if direction == "input":
                            module.loads[bit].append((number, pin, offset))
                        elif direction == "output":
                            module.drivers[bit] = (number, pin, offset)
                elif pin in ("Y", "QN", "GCLK"):
                    module.drivers[bits[0]] = (number, pin, 0)
                elif bits:
                    module.loads[bits[0]].append((number, pin, 0))
        module.aliases = defaultdict(list)
        module.assigned = {}
        for lhs, rhs in module.assigns:
            for target, source in zip(lhs, rhs):
                module.aliases[source].append(target)
                module.assigned[target] = source
        module.output_bits = {}
        module.input_bits = {}
        for port, direction in module.ports.items():
            for offset, bit in enumerate(module.port_bits[port]):
                if direction == "output":
                    module.output_bits[bit] = (port, offset)
                elif direction == "input":
                    module.input_bits[bit] = (port, offset)


class Design:
    def __init__(self, netlist, top):
        self.netlist = netlist
        self.top = netlist.modules[top]
        self.contexts = {(): self.top}

    def module(self, context):
        if context not in self.contexts:
            parent = self.module(context[:-1])
            cell = parent.cells[parent.by_name[context[-1]]][0]
            self.contexts[context] = self.netlist.modules[cell]
        return self.contexts[context]

    # scan flops and scan_out ports that a net reaches through buffers
    def successors(self, context, net):
        found = []
        queue = [(context, net, 0)]
        seen = set()
        while queue:
            context, net, inversion = queue.pop()
            if (context, net) in seen:
                continue
            seen.add((context, net))
            module = self.module(context)
            for target in module.aliases.get(net, ()):
                queue.append((context, target, inversion))
            for number, pin, offset in module.loads.get(net, ()):
                cell, name, pins = module.cells[number]
                if cell in self.netlist.module_names:
                    child = self.netlist.modules[cell]
                    queue.append((context + (name,), child.port_bits[pin][offset], inversion))
                elif SCAN_FLOP.match(cell):
                    if pin == "SI":
                        found.append(("flop", context, name, inversion))
                elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                    queue.append((context, pins["Y"][0], inversion))
                elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                    queue.append((context, pins["Y"][0], inversion ^ 1))
            if net in module.output_bits:
                port, offset = module.output_bits[net]
                if not context:
                    if port == "scan_out":
                        found.append(("port", context, bit_name(port, self.port_index(port, offset)), inversion))
                else:
                    parent = self.module(context[:-1])
                    cell, name, pins = parent.cells[parent.by_name[context[-1]]]
                    bits = pins.get(port, [])
                    if offset < len(bits):
                        queue.append((context[:-1], bits[offset], inversion))
        return found

    def port_index(self, port, offset):
        msb, lsb = self.top.ranges.get(port, (0, 0))
        return msb - offset if msb >= lsb else msb + offset

    # the driver behind a net's buffers and inverters
    def source(self, context, net, stop_ports=()):
        inversion = 0
        for _ in range(200):
            module = self.module(context)
            if net.startswith("1'b"):
                return ("constant", context, net, inversion)
            if net in module.assigned:
                net = module.assigned[net]
                continue
            if net in module.drivers:
                number, pin, offset = module.drivers[net]
                cell, name, pins = module.cells[number]
                if cell in self.netlist.module_names:
                    context = context + (name,)
                    net = self.netlist.modules[cell].port_bits[pin][offset]
                    continue
                if (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins:
                    inversion ^= 1 if INVERTER.match(cell) else 0
                    net = pins["A"][0]
                    continue
                return ("cell", context, f"{cell} {name}", inversion)
            if net in module.input_bits:
                port, offset = module.input_bits[net]
                if not context or port in stop_ports:
                    return ("port", context, port, inversion)
                parent = self.module(context[:-1])
                cell, name, pins = parent.cells[parent.by_name[context[-1]]]
                bits = pins.get(port, [])
                if offset >= len(bits):
                    return ("open", context, port, inversion)
                context = context[:-1]
                net = bits[offset]
                continue
            return ("cell", context, "other logic", inversion)
        return ("loop", context, net, inversion)

    def flops(self, context=()):
        module = self.module(context)
        for cell, name, pins in module.cells:
            if cell in self.netlist.module_names:
                yield from self.flops(context + (name,))
            elif SCAN_FLOP.match(cell):
                yield context, name, pins

    def clock_gates(self, context=()):
        module = self.module(context)
        for cell, name, pins in module.cells:
            if cell in self.netlist.module_names:
                yield from self.clock_gates(context + (name,))
            elif CLOCK_GATE.match(cell):
                yield context, name, pins


def path(context, name):
    return "/".join(context + (name.lstrip("\\"),))


def trace(design, port):
    order = []
    inversion = 0
    context, net = (), port
    visited = set()
    while True:
        found = design.successors(context, net)
        if not found:
            return order, inversion, None, "ends in logic that is not a scan path"
        if len(found) > 1:
            names = ", ".join(path(entry[1], entry[2]) for entry in found[:3])
            return order, inversion, None, f"forks to {names}"
        kind, context, name, stage_inversion = found[0]
        inversion ^= stage_inversion
        if kind == "port":
            return order, inversion, name, None
        if (context, name) in visited:
            return order, inversion, None, f"loops back to {path(context, name)}"
        visited.add((context, name))
        order.append((context, name))
        module = design.module(context)
        pins = module.cells[module.by_name[name]][2]
        inversion ^= 1
        net = pins["QN"][0]


# a copy of the netlist whose middle flops of two chains exchange SI nets
def swap_copy(source_path, target_path, design, chains, pair):
    first, second = (chains[index][0][len(chains[index][0]) // 2] for index in pair)
    module = design.top
    nets = []
    for context, name in (first, second):
        if context:
            sys.exit("the swap works on flops of the top module only")
        nets.append(module.cells[module.by_name[name]][2]["SI"][0])
    text = open(source_path).read()
    for (context, name), old, new in ((first, nets[0], nets[1]), (second, nets[1], nets[0])):
        pattern = re.compile(r"(?<=\s)" + re.escape(name) + r"\s*\((?:[^;]*?)\.SI\((" + re.escape(old) + r")\s*\)", re.S)
        match = pattern.search(text)
        if match is None:
            sys.exit(f"SI of {name} not found")
        text = text[:match.start(1)] + new + " " + text[match.end(1):]
    open(target_path, "w").write(text)
    print(f"swapped SI of {path(*first)} (chain {pair[0]}) and {path(*second)} (chain {pair[1]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", help="port, length and inversion of each chain")
    parser.add_argument("--list", help="every chain in shift order")
    parser.add_argument("--swap", help="A:B, write a copy with two scan inputs exchanged")
    parser.add_argument("--swap-out")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    if arguments.swap and not arguments.swap_out:
        parser.error("--swap needs --swap-out")

    design = Design(Netlist(arguments.netlists), arguments.top)
    ports = design.top.port_bits.get("scan_in", [])
    if not ports:
        sys.exit(f"{arguments.top} has no scan_in port")
    errors = []
    notes = []

    # chains from every scan_in bit
    chains = {}
    for offset, port in enumerate(ports):
        index = design.port_index("scan_in", offset)
        order, inversion, end, problem = trace(design, port)
        if problem is None and end != f"scan_out[{index}]":
            problem = f"reaches {end}"
        if problem:
            errors.append(f"chain {index}: {problem} after {len(order)} flops")
        chains[index] = (order, inversion, problem)

    if arguments.swap:
        pair = [int(value) for value in arguments.swap.split(":")]
        swap_copy(arguments.netlists[0], arguments.swap_out, design, chains, pair)
        return 0

    # every scan flop on exactly one chain, with scan_en on SE
    chained = set()
    for order, _, _ in chains.values():
        chained.update(order)
    total = 0
    loose = []
    wrong_enable = []
    for context, name, pins in design.flops():
        total += 1
        if (context, name) not in chained:
            loose.append(path(context, name))
        kind, _, origin, inversion = design.source(context, pins["SE"][0])
        if kind != "port" or origin != "scan_en" or inversion:
            wrong_enable.append(path(context, name))
    if loose:
        errors.append(f"{len(loose)} of {total} scan flops on no chain, such as {', '.join(loose[:3])}")
    if wrong_enable:
        errors.append(f"{len(wrong_enable)} scan flops whose SE is not scan_en, such as {', '.join(wrong_enable[:3])}")

    # clock gates held open by scan_en
    gates = 0
    for context, name, pins in design.clock_gates():
        gates += 1
        kind, _, origin, inversion = design.source(context, pins["SE"][0])
        if kind != "port" or origin != "scan_en" or inversion:
            errors.append(f"clock gate {path(context, name)} has test enable from {origin}")

    # flops behind a clock gate, and chains that end on the reset pipeline
    gated = set()
    for context, name, pins in design.flops():
        kind, _, origin, _ = design.source(context, pins["CLK"][0])
        if kind == "cell" and CLOCK_GATE.match(origin):
            gated.add((context, name))
    reset_ends = []
    for index, (order, _, problem) in chains.items():
        if order and not problem:
            context, name = order[-1]
            module = design.module(context)
            pins = module.cells[module.by_name[name]][2]
            kind, _, origin, _ = design.source(context, pins["D"][0], stop_ports=("rst_n",))
            if kind == "port" and origin == "rst_n":
                reset_ends.append(index)
    if reset_ends:
        notes.append(f"chains ending on a reset pipeline flop: {' '.join(map(str, reset_ends))}")

    # lengths of each partition's chains
    groups = defaultdict(list)
    for index, (order, _, problem) in chains.items():
        if order and not problem:
            groups[order[0][0][:1]].append(len(order))
    for group, lengths in sorted(groups.items()):
        owner = group[0] if group else design.top.name
        notes.append(f"{owner}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    longest = max((len(order) for order, _, _ in chains.values()), default=0)
    shortest = min((len(order) for order, _, _ in chains.values()), default=0)
    if longest > shortest + 1:
        notes.append(f"chain lengths differ by {longest - shortest} ({shortest} to {longest})")

    if arguments.table:
        with open(arguments.table, "w") as table:
            for index in sorted(chains):
                order, inversion, problem = chains[index]
                if not problem:
                    table.write(f"{index} {len(order)} {inversion}\n")
    if arguments.list:
        with open(arguments.list, "w") as listing:
            for index in sorted(chains):
                order, inversion, problem = chains[index]
                state = problem or f"inversion {inversion}"
                listing.write(f"chain {index} length {len(order)} {state}\n")
                for position, (context, name) in enumerate(order):
                    gate = " gated" if (context, name) in gated else ""
                    listing.write(f"  {position} {path(context, name)}{gate}\n")

    print(f"{design.top.name}: {len(chains)} chains, {total} scan flops, {longest} longest, "
          f"{gates} clock gates, {len(gated)} flops behind them")
    for index in sorted(chains):
        order, inversion, problem = chains[index]
        print(f"chain {index}: {len(order)} flops, inversion {inversion}" + (f", {problem}" if problem else ""))
    for note in notes:
        print(f"note: {note}")
    for error in errors:
        print(f"FAIL {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
