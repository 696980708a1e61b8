#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write the shift test's arguments."""

import argparse
import re
import sys
from collections import defaultdict

# Cells that a chain may pass through, with the polarity they add. Anything
# else between two scan flops breaks the chain.
PASS_CELLS = [
    (re.compile(r"^(BUF|HB\d)"), 0),
    (re.compile(r"^(INV|CKINVDC)"), 1),
]
SCAN_FLOP = re.compile(r"^SDF[HL]x")
REGISTER = re.compile(r"^(SDF[HL]x|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICGx")
# Spare flops have their inputs tied for a later ECO and stay out of the chains.
SPARE = re.compile(r"^spare_g\d+_")

TOKEN = re.compile(
    r"\\\S+"                                  # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bdhoBDHO][0-9a-fA-FxXzZ_?]+"  # sized constant
    r"|\d+"
    r"|[()\[\]{},;.:=#]"
)


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def expression(tokens, position, widths):
    """Read one connection expression; return its bit nets (None for constants) and the next position."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expression(tokens, position, widths)
            nets.extend(part)
        return nets, position + 1
    if "'" in token:
        return [None], position + 1
    name = plain(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            nets = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return nets, position + 5
        return [f"{name}[{high}]"], position + 3
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_netlist(path):
    tokens = tokens_of(open(path).read())
    modules = [tokens[i + 1] for i, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        sys.exit(f"error: {path} holds {len(modules)} modules; a flat netlist is needed")

    widths = {}
    ports = {}
    instances = []
    aliases = []
    position = tokens.index(";") + 1
    while position < len(tokens):
        token = tokens[position]
        if token == "endmodule":
            break
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1

        if token in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            bounds = None
            if rest and rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (plain(item) for item in rest if item != ","):
                if bounds:
                    widths[name] = bounds
                if token != "wire":
                    ports[name] = token
            continue

        if token == "assign":
            target, _ = expression(statement, 1, widths)
            equal = statement.index("=")
            source, _ = expression(statement, equal + 1, widths)
            aliases.extend(zip(source, target))
            continue

        instance = Instance(statement[0], plain(statement[1]))
        index = 2
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                if statement[index + 3] == ")":
                    instance.pins[pin] = []
                    index += 4
                else:
                    nets, index = expression(statement, index + 3, widths)
                    instance.pins[pin] = nets
                    index += 1
            else:
                index += 1
        instances.append(instance)

    port_bits = {}
    for name, direction in ports.items():
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                port_bits[f"{name}[{bit}]"] = direction
        else:
            port_bits[name] = direction
    return instances, aliases, port_bits


def pass_polarity(master):
    for pattern, polarity in PASS_CELLS:
        if pattern.match(master):
            return polarity
    return None


class Graph:
    def __init__(self, instances, aliases, port_bits):
        self.loads = defaultdict(list)
        self.outputs = {bit for bit, direction in port_bits.items()
                        if direction == "output" and bit.startswith("scan_out[")}
        for instance in instances:
            for pin, nets in instance.pins.items():
                for net in nets:
                    if net is not None:
                        self.loads[net].append((instance, pin))
        self.aliases = defaultdict(list)
        for source, target in aliases:
            if source is not None and target is not None:
                self.aliases[source].append(target)

    def endpoints(self, net, pin_filter):
        """Pins and scan outputs reached from net through buffers, inverters and assigns,
        each with its polarity."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, polarity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs:
                found.append((None, current, polarity))
            for target in self.aliases.get(current, []):
                stack.append((target, polarity))
            for instance, pin in self.loads.get(current, []):
                added = pass_polarity(instance.master)
                if added is not None and pin == "A":
                    for output in instance.pins.get("Y", []):
                        if output is not None:
                            stack.append((output, polarity ^ added))
                elif pin_filter(instance, pin):
                    found.append((instance, pin, polarity))
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True, help="file for the testbench's plusargs")
    parser.add_argument("--balance", type=int, default=1, help="largest difference of chain lengths")
    arguments = parser.parse_args()

    instances, aliases, port_bits = read_netlist(arguments.netlist)
    graph = Graph(instances, aliases, port_bits)
    faults = []

    spares = [i for i in instances if SPARE.match(i.name)]
    instances = [i for i in instances if not SPARE.match(i.name)]
    registers = {i.name for i in instances if REGISTER.match(i.master)}
    plain_registers = sorted(i.name for i in instances if REGISTER.match(i.master) and not SCAN_FLOP.match(i.master))
    if plain_registers:
        faults.append(f"{len(plain_registers)} registers are not scan flops, such as {plain_registers[0]}")

    # scan enable at every scan flop and clock gate
    def enable_pin(instance, pin):
        return pin == "SE" and (SCAN_FLOP.match(instance.master) or CLOCK_GATE.match(instance.master))

    enabled = {}
    for instance, pin, polarity in graph.endpoints("scan_en", enable_pin):
        if instance is not None:
            enabled[instance.name] = polarity
    for instance in instances:
        if SCAN_FLOP.match(instance.master) or CLOCK_GATE.match(instance.master):
            if instance.name not in enabled:
                faults.append(f"SE of {instance.name} is not driven by scan_en")
            elif enabled[instance.name]:
                faults.append(f"SE of {instance.name} is scan_en inverted")

    # chains
    def chain_pin(instance, pin):
        return pin == "SI" and SCAN_FLOP.match(instance.master)

    chained = {}
    lengths = []
    inversions = []
    for chain in range(arguments.chains):
        net = f"scan_in[{chain}]"
        length = 0
        polarity = 0
        while True:
            found = graph.endpoints(net, chain_pin)
            if len(found) != 1:
                names = ", ".join(f"{i.name}/{p}" if i else p for i, p, _ in found) or "nothing"
                faults.append(f"chain {chain}: {net} reaches {names} after {length} flops")
                break
            instance, pin, added = found[0]
            polarity ^= added
            if instance is None:
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if instance.name in chained:
                faults.append(f"chain {chain}: {instance.name} is already in chain {chained[instance.name]}")
                break
            chained[instance.name] = chain
            length += 1
            polarity ^= 1
            outputs = instance.pins.get("QN", [])
            if len(outputs) != 1 or outputs[0] is None:
                faults.append(f"chain {chain}: {instance.name} has no QN net")
                break
            net = outputs[0]
        lengths.append(length)
        inversions.append(polarity)
        print(f"chain {chain}: {length} flops, output {'inverted' if polarity else 'not inverted'}")

    missing = sorted(registers - set(chained))
    if missing:
        faults.append(f"{len(missing)} of {len(registers)} registers are in no chain, such as {missing[0]}")
    if lengths and max(lengths) - min(lengths) > arguments.balance:
        faults.append(f"chain lengths differ by {max(lengths) - min(lengths)} flops")
    spare_registers = sum(1 for i in spares if REGISTER.match(i.master))
    print(f"registers {len(registers)}, in chains {sum(lengths)}, spare flops outside the chains {spare_registers}")

    with open(arguments.plusargs, "w") as output:
        output.write(f"+chains={arguments.chains}\n")
        for chain, (length, polarity) in enumerate(zip(lengths, inversions)):
            output.write(f"+length_{chain}={length}\n+invert_{chain}={polarity}\n")

    for fault in faults[:20]:
        print(f"error: {fault}")
    if faults:
        print(f"SCAN TRACE FAIL ({len(faults)} faults)")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
