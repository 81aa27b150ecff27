#!/usr/bin/env python3
import argparse
import glob
import gzip
import itertools
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# CELL FUNCTIONS
# next_state of every scan flop in the kit's Liberty, as a function of D, SE and SI.
def scan_functions(libraries):
    functions = {}
    for path in libraries:
        cell = None
        with open_text(path) as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                found = re.match(r"\s*next_state\s*:\s*\"(.*)\"", line)
                if found and cell and cell.startswith("SDF"):
                    functions[cell] = found.group(1)
    return functions


def evaluate(expression, values):
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(text, {}, dict(values))


def ignores_scan_input(expression):
    for d in (False, True):
        low = evaluate(expression, {"D": d, "SE": False, "SI": False})
        high = evaluate(expression, {"D": d, "SE": False, "SI": True})
        if low != high:
            return False
    return True


# NETLIST
def read_netlist(path, top):
    text = open(path).read()
    module = re.search(r"module\s+" + re.escape(top) + r"\b(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"ISOLATION FAIL {top}: no module {top} in {path}")
    loads = {}
    drivers = {}
    cells = {}
    for statement in module.group(1).split(";"):
        assign = re.match(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", statement)
        if assign:
            loads.setdefault(assign.group(2), []).append(("assign", assign.group(1)))
            continue
        found = STATEMENT.match(statement)
        if not found or found.group(1) in ("input", "output", "wire", "assign"):
            continue
        cell, name, body = found.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads, drivers


def is_buffer(cell):
    return cell.startswith("BUF") or cell.startswith("HB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("netlist")
    options = parser.parse_args()
    top = options.top
    libraries = glob.glob(f"{options.kit}/asap7sc7p5t_SEQ_*_SS_*.lib*")
    functions = scan_functions(libraries)
    cells, loads, drivers = read_netlist(options.netlist, top)
    faults = []

    # Every scan input reaches only scan inputs of scan flops, through buffers.
    reached = []
    for bit in sorted({net for net in loads if re.fullmatch(r"scan_in\[\d+\]", net)}):
        pending = [bit]
        while pending:
            net = pending.pop()
            for name, pin in loads.get(net, []):
                if name == "assign":
                    faults.append(f"{bit} reaches {pin} through an assignment")
                    continue
                cell = cells[name][0]
                if is_buffer(cell) and pin == "A":
                    pending.append(cells[name][1]["Y"])
                elif cell.startswith("SDF") and pin == "SI":
                    reached.append(name)
                else:
                    faults.append(f"{bit} reaches {name} pin {pin} ({cell})")

    # Each of those flops takes its scan enable from scan_en through buffers, and ignores SI when it is 0.
    for name in reached:
        cell, pins = cells[name]
        if cell not in functions:
            faults.append(f"{name} ({cell}) has no next_state in the kit's Liberty")
        elif not ignores_scan_input(functions[cell]):
            faults.append(f"{name} ({cell}) depends on SI with SE at 0")
        net = pins.get("SE", "")
        for step in range(64):
            if net == "scan_en" or net not in drivers or not is_buffer(cells[drivers[net][0]][0]):
                break
            net = cells[drivers[net][0]][1]["A"]
        if net != "scan_en":
            faults.append(f"{name} takes its scan enable from {pins.get('SE')}, not from scan_en")

    for fault in faults[:20]:
        print(f"ISOLATION FAULT {fault}")
    if faults or not reached:
        print(f"ISOLATION FAIL {top}: {len(faults)} faults, {len(reached)} scan inputs reached")
        return 1
    print(f"ISOLATION PASS {top}: every scan_in bit reaches only the SI pins of {len(reached)} scan flops, whose SE "
          "comes from scan_en and whose next state ignores SI while SE is 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
