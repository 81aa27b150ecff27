#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "xcheck"))
from cell_map import read_cells  # noqa: E402

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}():;,.=#]")


class ChainError(Exception):
    pass


def kit_base(cell):
    return KIT_SUFFIX.sub("", cell)


def is_scan_flop(base):
    return base.startswith("SDF")


def is_plain_flop(base):
    return base.startswith("DFF")


def is_buffer(base):
    return base.startswith("BUF") or base.startswith("HB")


def is_inverter(base):
    return base.startswith("INV")


# NETLIST PARSER

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def chain_bits(self, name):
        return sorted(self.port_bits(name), key=lambda bit: int(bit.rsplit("[", 1)[1].rstrip("]")))


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def constant_bits(token):
    width, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width)
    if base == "b" and not re.search("[xXzZ]", digits):
        bits = digits.zfill(width)[-width:]
    elif re.search("[xXzZ]", digits):
        bits = "x" * width
    else:
        number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        bits = format(number, "b").zfill(width)[-width:]
    return [f"CONST:{bit}" for bit in bits]


def parse_expression(tokens, position, module):
    """Returns (bits, next position); bits are MSB first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        if tokens[position].isdigit() and tokens[position + 1] == "{":
            count = int(tokens[position])
            inner, position = parse_expression(tokens, position + 1, module)
            bits = inner * count
            if tokens[position] != "}":
                raise ChainError(f"unexpected {tokens[position]} in a replication")
            return bits, position + 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    if token.isdigit():
        return [f"CONST:{bit}" for bit in format(int(token), "032b")], position + 1
    name = token[1:] if token.startswith("\\") else token
    escaped = token.startswith("\\")
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            position += 5
        else:
            lsb = msb
            position += 3
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position
    if escaped and name not in module.ranges:
        return ["\\" + name], position
    return module.port_bits(name), position


def parse_netlist(paths):
    modules = {}
    for path in paths:
        module = None
        for statement in split_statements(tokenize(open(path).read())):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                module = Module(statement[1])
                modules[module.name] = module
                continue
            if module is None:
                continue
            if keyword == "endmodule":
                module = None
            elif keyword in ("input", "output", "inout", "wire"):
                body = statement[1:]
                span = None
                if body and body[0] == "[":
                    span = (int(body[1]), int(body[3]))
                    body = body[5:]
                for token in body:
                    if token == ",":
                        continue
                    name = token[1:] if token.startswith("\\") else token
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                        module.ports.append(name)
            elif keyword == "assign":
                equal = statement.index("=")
                left, _ = parse_expression(statement, 1, module)
                right, _ = parse_expression(statement, equal + 1, module)
                module.assigns.append((left, right))
            elif len(statement) > 2 and (statement[1] == "#" or statement[2] == "("):
                cell = statement[0]
                position = 1
                if statement[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        if statement[position] == "(":
                            depth += 1
                        elif statement[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                    position += 1
                name = statement[position]
                name = name[1:] if name.startswith("\\") else name
                position += 2
                pins = {}
                while position < len(statement) and statement[position] == ".":
                    pin = statement[position + 1].lstrip("\\")
                    position += 3
                    if statement[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = parse_expression(statement, position, module)
                    position += 1
                    if statement[position] == ",":
                        position += 1
                module.instances.append((cell, name, pins))
    return modules


# CONNECTIVITY

class Connectivity:
    def __init__(self, module, cell_directions, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.loads = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            self.instances[name] = (cell, pins)
            directions = self.pin_directions(cell, cell_directions)
            for pin, bits in pins.items():
                pin_bits = self.instance_pin_bits(cell, pin, len(bits))
                for pin_bit, net in zip(pin_bits, bits):
                    net = self.find(net)
                    direction = directions.get(pin.split("[")[0])
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for port in module.ports:
            if module.directions[port] == "output":
                for bit in module.port_bits(port):
                    self.loads.setdefault(self.find(bit), []).append((None, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            if ra.startswith("CONST:"):
                ra, rb = rb, ra
            self.parent[ra] = rb

    def pin_directions(self, cell, cell_directions):
        if cell in self.modules:
            return self.modules[cell].directions
        return cell_directions.get(kit_base(cell), {})

    def instance_pin_bits(self, cell, pin, width):
        if cell in self.modules and "[" not in pin:
            return self.modules[cell].port_bits(pin)
        return [pin] * width

    def pin_net(self, instance, pin_bit):
        cell, pins = self.instances[instance]
        if cell in self.modules and pin_bit not in pins:
            port = pin_bit.split("[")[0]
            for bit, net in zip(self.modules[cell].port_bits(port), pins.get(port, [])):
                if bit == pin_bit:
                    return self.find(net)
            return None
        bits = pins.get(pin_bit, [])
        return self.find(bits[0]) if bits else None


# CHAIN TRACE

def trace_module(name, modules, cell_directions, in_port, out_port, sync_patterns, results):
    """Traces every chain of a module. Returns {in bit: (out bit, flops, inversions)} and records problems."""
    module = modules[name]
    net_map = Connectivity(module, cell_directions, modules)
    problems = results.setdefault("problems", [])
    sub_chains = {}
    for cell, _, _ in module.instances:
        if cell in modules and cell not in sub_chains and {in_port, out_port} <= set(modules[cell].ports):
            sub_chains[cell] = trace_module(cell, modules, cell_directions, in_port, out_port, sync_patterns, results)
    if in_port not in module.ports or out_port not in module.ports:
        raise ChainError(f"{name} has no {in_port} or {out_port} port")

    def targets(start):
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in net_map.loads.get(net, []):
                if instance is None:
                    if pin.startswith(out_port + "["):
                        found.append(("port", pin, inversions))
                    continue
                cell, _ = net_map.instances[instance]
                base = kit_base(cell)
                if cell in sub_chains:
                    if pin in sub_chains[cell]:
                        found.append(("block", (instance, cell, pin), inversions))
                elif is_scan_flop(base) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif (is_buffer(base) or is_inverter(base)) and pin == "A":
                    output = net_map.pin_net(instance, "Y")
                    if output is not None:
                        stack.append((output, inversions + (1 if is_inverter(base) else 0)))
        return found

    chains = {}
    on_chain = {}
    entered = set()
    out_bits = module.chain_bits(out_port)
    for chain, in_bit in enumerate(module.chain_bits(in_port)):
        flops = []
        inverters = 0
        net = net_map.find(in_bit)
        end = None
        try:
            while True:
                found = targets(net)
                if not found:
                    last = flops[-1] if flops else in_bit
                    raise ChainError(f"{name} chain {chain} is cut after {last}: no scan input or {out_port} follows")
                if len(found) > 1:
                    names = ", ".join(str(item[1]) for item in found[:4])
                    raise ChainError(f"{name} chain {chain} forks after {flops[-1] if flops else in_bit} into {names}")
                kind, target, inversions = found[0]
                inverters += inversions
                if kind == "port":
                    end = target
                    break
                if kind == "flop":
                    if target in on_chain:
                        raise ChainError(f"{name} chain {chain} reaches {target} again, which is on chain {on_chain[target]}")
                    on_chain[target] = chain
                    flops.append(target)
                    net = net_map.pin_net(target, "QN")
                    inverters += 1
                    if net is None:
                        raise ChainError(f"{name} chain {chain} stops at {target}, whose QN is open")
                else:
                    instance, cell, pin = target
                    entered.add((instance, pin))
                    sub_out, sub_flops, sub_inversions = sub_chains[cell][pin]
                    for flop in sub_flops:
                        full = f"{instance}/{flop}"
                        if full in on_chain:
                            raise ChainError(f"{name} chain {chain} reaches {full} again")
                        on_chain[full] = chain
                        flops.append(full)
                    inverters += sub_inversions
                    net = net_map.pin_net(instance, sub_out)
                    if net is None:
                        raise ChainError(f"{name} chain {chain} stops at {instance} pin {sub_out}, which is open")
        except ChainError as error:
            problems.append(str(error))
            continue
        expected_out = out_bits[chain] if chain < len(out_bits) else None
        if end != expected_out:
            problems.append(f"{name} chain {chain} from {in_bit} ends at {end}, not {expected_out}")
        if inverters % 2 != len(flops) % 2:
            problems.append(f"{name} chain {chain} has an inverter outside the flops, so its output polarity is wrong")
        if flops:
            last = flops[-1].split("/")[-1]
            if any(fnmatch.fnmatchcase(last, pattern) for pattern in sync_patterns):
                problems.append(f"{name} chain {chain} ends on synchronizer stage {flops[-1]}")
        chains[in_bit] = (end, flops, inverters)

    # FLOP COVERAGE
    own_flops = []
    plain_flops = []
    for cell, instance, _ in module.instances:
        base = kit_base(cell)
        if cell in modules:
            continue
        if is_plain_flop(base):
            # A synchronizer's first stage stays a plain flop and off the chains.
            if any(fnmatch.fnmatchcase(instance, pattern) for pattern in sync_patterns):
                continue
            plain_flops.append(f"{instance} ({cell})")
        elif is_scan_flop(base):
            own_flops.append(instance)
            if cell.endswith("_ASAP7_75t_R"):
                problems.append(f"{name} flop {instance} is RVT, for which the simulation has no clock-to-output delay")
    for cell, instance, _ in module.instances:
        for pin in sub_chains.get(cell, {}):
            if (instance, pin) not in entered:
                problems.append(f"{name} block {instance} chain input {pin} is on no chain")
    for flop in plain_flops[:10]:
        problems.append(f"{name} flop {flop} has no scan input")
    if len(plain_flops) > 10:
        problems.append(f"{name} has {len(plain_flops) - 10} more flops without a scan input")
    missing = [flop for flop in own_flops if flop not in on_chain]
    for flop in missing[:10]:
        problems.append(f"{name} scan flop {flop} is on no chain")
    if len(missing) > 10:
        problems.append(f"{name} has {len(missing) - 10} more scan flops on no chain")

    results.setdefault("modules", {})[name] = {
        "own_flops": len(own_flops),
        "chained_flops": sum(len(flops) for _, flops, _ in chains.values()),
        "chains": chains,
        "chain_count": len(module.port_bits(in_port)),
    }
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sync", action="append", default=[])
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    cell_directions = {}
    for path in options.models:
        for base, _, directions in read_cells(path):
            cell_directions[base] = directions

    results = {}
    try:
        modules = parse_netlist(options.netlists)
        if options.top not in modules:
            raise ChainError(f"no module {options.top} in {' '.join(options.netlists)}")
        chains = trace_module(options.top, modules, cell_directions, "scan_in", "scan_out", options.sync, results)
    except (ChainError, ValueError, IndexError, OSError) as error:
        print(f"TRACE ERROR {error}")
        return 1

    # REPORT
    for name, summary in results["modules"].items():
        print(f"TRACE MODULE {name} scan flops {summary['own_flops']} chains {summary['chain_count']}")
    top = modules[options.top]
    lengths = []
    for chain, in_bit in enumerate(top.chain_bits("scan_in")):
        if in_bit not in chains:
            lengths.append(0)
            continue
        end, flops, _ = chains[in_bit]
        lengths.append(len(flops))
        own = sum(1 for flop in flops if "/" not in flop)
        print(f"TRACE CHAIN {chain} length {len(flops)} own {own} in blocks {len(flops) - own} "
              f"first {flops[0] if flops else '-'} last {flops[-1] if flops else '-'} out {end}")
    for problem in results.get("problems", []):
        print(f"TRACE ERROR {problem}")

    with open(options.plusargs, "w") as output:
        output.write(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)) + "\n")
    return 1 if results.get("problems") else 0


if __name__ == "__main__":
    sys.exit(main())
