#!/usr/bin/env python3
# usage: trace_chains.py --top MODULE --chains N --models LIST.f --table OUT NETLIST...
# OUT gets one line a chain: index, flops, inversions
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT = re.compile(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*(?!input\b|output\b)\w+)*)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bits(name, widths):
    if name in widths and widths[name] is not None:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def parse_expression(tokens, position, widths):
    # returns the bits of one connection, most significant first
    token = tokens[position]
    if token == "{":
        result = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, widths)
            result.extend(part)
        return result, position + 1
    if re.match(r"\d+'", token):
        base = token.split("'")[1][0].lower()
        size = int(token.split("'")[0])
        digits = token.split("'")[1][1:].replace("_", "")
        if base == "b":
            value = digits.rjust(size, "0")
        else:
            value = bin(int(digits, 16 if base == "h" else 10))[2:].rjust(size, "0")
        return [f"1'b{bit}" for bit in value[-size:]], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    return bits(name, widths), position


def parse_netlist(text, modules):
    tokens = TOKEN.findall(strip_comments(text))
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        module.widths[name] = width
                        if keyword != "wire":
                            module.ports[name] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = parse_expression(tokens, position + 1, module.widths)
                right, position = parse_expression(tokens, position + 1, module.widths)
                for a, b in zip(left, right):
                    module.aliases.setdefault(a, []).append(b)
                    module.aliases.setdefault(b, []).append(a)
                position += 1
            else:
                master = keyword
                name = tokens[position + 1].lstrip("\\")
                position += 2
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        position += 1
                    position += 1
                    name = tokens[position].lstrip("\\")
                    position += 1
                connections = {}
                position += 1
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == ")":
                            connections[pin] = []
                        else:
                            connections[pin], position = parse_expression(tokens, position, module.widths)
                        position += 1
                    else:
                        position += 1
                module.instances.append((master, name, connections))
                position += 2
        position += 1


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            declared = OUTPUT.findall(match.group(2))
            outputs[match.group(1)] = {pin.strip() for group in declared for pin in group.split(",")}
    return outputs


class Netlist:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.loads = {}
        self.groups = {}
        for module in modules.values():
            self.index(module)

    def output_pins(self, master):
        if master in self.modules:
            return {pin for pin, direction in self.modules[master].ports.items() if direction == "output"}
        if master in self.outputs:
            return self.outputs[master]
        sys.exit(f"scan flush: no model of cell {master}")

    def index(self, module):
        groups = {}
        for net in module.aliases:
            if net in groups:
                continue
            stack = [net]
            members = set()
            while stack:
                item = stack.pop()
                if item in members:
                    continue
                members.add(item)
                stack.extend(module.aliases.get(item, []))
            for item in members:
                groups[item] = members
        self.groups[module.name] = groups
        loads = {}
        for master, name, connections in module.instances:
            outputs = self.output_pins(master)
            child = self.modules.get(master)
            for pin, nets in connections.items():
                if pin in outputs:
                    continue
                if child is not None:
                    pin_bits = bits(pin, child.widths)
                else:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                for pin_bit, net in zip(pin_bits, nets):
                    loads.setdefault(net, []).append((master, name, pin_bit, connections))
        self.loads[module.name] = loads

    def same(self, module, net):
        return self.groups[module].get(net, {net})

    def net_of(self, module, instance_name, pin_bit):
        for master, name, connections in self.modules[module].instances:
            if name != instance_name:
                continue
            child = self.modules[master]
            pin = pin_bit.split("[")[0]
            for candidate, net in zip(bits(pin, child.widths), connections.get(pin, [])):
                if candidate == pin_bit:
                    return net
        return None


def trace(netlist, top, chain, context_limit=4):
    # each step looks for the one scan element behind a net: a flop's SI, a
    # port of the current module or an input of a hardened block below
    path = [(top, "")]
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    visited = set()
    flops = []
    while True:
        module, prefix = path[-1]
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inverted = frontier.pop()
            for alias in netlist.same(module, current):
                if alias in seen:
                    continue
                seen.add(alias)
                port = alias.split("[")[0]
                if port == "scan_out" and netlist.modules[module].ports.get(port) == "output":
                    found.append(("port", alias, inverted))
                for master, name, pin, connections in netlist.loads[module].get(alias, []):
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", (master, name, connections), inverted))
                    elif master in netlist.modules and pin.startswith("scan_in["):
                        found.append(("block", (master, name, pin), inverted))
                    elif BUFFER.match(master) or INVERTER.match(master):
                        output = connections.get("Y", [None])[0]
                        if output is not None:
                            frontier.append((output, inverted + (1 if INVERTER.match(master) else 0)))
        if len(found) != 1:
            where = f"{prefix}{net}"
            if not found:
                raise ValueError(f"chain {chain}: ends at net {where} after {length} flops")
            names = ", ".join(str(item[1] if item[0] == "port" else item[1][1]) for item in found)
            raise ValueError(f"chain {chain}: forks at net {where} after {length} flops into {names}")
        kind, item, inverted = found[0]
        inversions += inverted
        if kind == "flop":
            master, name, connections = item
            key = prefix + name
            if key in visited:
                raise ValueError(f"chain {chain}: loops back to {key}")
            visited.add(key)
            flops.append(key)
            length += 1
            inversions += 1 if "QN" in connections else 0
            output = connections.get("QN", connections.get("Q", [None]))[0]
            if output is None:
                raise ValueError(f"chain {chain}: flop {key} drives no net")
            net = output
        elif kind == "block":
            master, name, pin = item
            if len(path) > context_limit:
                raise ValueError(f"chain {chain}: hierarchy too deep at {prefix}{name}")
            path.append((master, f"{prefix}{name}/"))
            net = pin
        else:
            if len(path) == 1:
                if item != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain}: reaches {item} instead of scan_out[{chain}]")
                return length, inversions, flops
            path.pop()
            parent, parent_prefix = path[-1]
            instance_name = prefix[len(parent_prefix):-1]
            net = netlist.net_of(parent, instance_name, item)
            if net is None:
                raise ValueError(f"chain {chain}: port {item} of {instance_name} is not connected")


def count_scan_flops(netlist, module):
    total = 0
    for master, name, connections in netlist.modules[module].instances:
        if SCAN_FLOP.match(master):
            total += 1
        elif master in netlist.modules:
            total += count_scan_flops(netlist, master)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--models", required=True, help="Icarus command file of '-l MODEL' lines")
    parser.add_argument("--table", required=True)
    parser.add_argument("--flops")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        with open(path) as handle:
            parse_netlist(handle.read(), modules)
    if arguments.top not in modules:
        sys.exit(f"scan flush: module {arguments.top} is not in {' '.join(arguments.netlists)}")
    with open(arguments.models) as handle:
        models = [line.split()[1] for line in handle if line.startswith("-l ")]
    netlist = Netlist(modules, cell_outputs(models))

    failed = False
    on_chains = 0
    lines = []
    listing = []
    for chain in range(arguments.chains):
        try:
            length, inversions, flops = trace(netlist, arguments.top, chain)
        except ValueError as error:
            print(f"SCAN FLUSH FAIL {arguments.top}: {error}")
            failed = True
            continue
        on_chains += length
        lines.append(f"{chain} {length} {inversions}")
        listing.extend(f"{chain} {flop}" for flop in flops)
        print(f"{arguments.top} chain {chain}: {length} flops, {inversions} inversions")

    total = count_scan_flops(netlist, arguments.top)
    print(f"{arguments.top}: {on_chains} of {total} scan flops on the {arguments.chains} chains")
    if not failed and on_chains != total:
        print(f"SCAN FLUSH FAIL {arguments.top}: {total - on_chains} scan flops are on no chain")
        failed = True

    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.flops:
        with open(arguments.flops, "w") as handle:
            handle.write("\n".join(listing) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
