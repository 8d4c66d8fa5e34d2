#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def def_statements(path):
    sections = {"COMPONENTS": [], "NETS": []}
    declared = {}
    current = None
    statement = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections:
                    current = words[0]
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CheckError(f"{path}:{number}: unparsed section head: {line.strip()}")
                    declared[current] = int(words[1])
                continue
            if words[:2] == ["END", current]:
                if statement:
                    raise CheckError(f"{path}:{number}: {current} ends inside a statement")
                current = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise CheckError(f"{path}:{number}: unparsed {current} statement: {' '.join(statement[:6])}")
                sections[current].append(statement)
                statement = []
    if current is not None:
        raise CheckError(f"{path}: ends inside {current}")
    for name, statements in sections.items():
        if name not in declared:
            raise CheckError(f"{path}: no {name} section")
        if len(statements) != declared[name]:
            raise CheckError(f"{path}: {len(statements)} of {declared[name]} {name} statements")
    return sections


def read_layout(path):
    sections = def_statements(path)
    masters = {unescape(statement[1]): statement[2] for statement in sections["COMPONENTS"]}

    # connections come before the first '+' of a net
    nets = {}
    pins = {}
    for statement in sections["NETS"]:
        net = unescape(statement[1])
        connections = []
        index = 2
        while statement[index] not in ("+", ";"):
            if statement[index] != "(" or index + 3 >= len(statement) or statement[index + 3] != ")":
                raise CheckError(f"{path}: unparsed connection of net {net}: {' '.join(statement[index:index + 4])}")
            owner, pin = unescape(statement[index + 1]), unescape(statement[index + 2])
            if owner != "PIN" and owner not in masters:
                raise CheckError(f"{path}: net {net} names no component {owner}")
            connections.append((owner, pin))
            pins[owner, pin] = net
            index += 4
        nets[net] = connections
    return masters, nets, pins


# clock cells by master name, with the pin that takes the clock and the one that passes it on
CLOCK_CELLS = [
    (re.compile(r"^(BUF|HB)"), "A", "Y", "buffer"),
    (re.compile(r"^INV"), "A", "Y", "inverter"),
    (re.compile(r"^ICG"), "CLK", "GCLK", "gate"),
]


def clock_tree(masters, nets, pins, port):
    """Buffers, inverters and gates from a clock port to its sinks."""
    if ("PIN", port) not in pins:
        raise CheckError(f"no clock port {port} in the layout")
    tree = {}
    sinks = 0
    pending = [pins["PIN", port]]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for owner, pin in nets[net]:
            if owner == "PIN":
                continue
            master = masters[owner]
            for pattern, input_pin, output_pin, kind in CLOCK_CELLS:
                if pattern.match(master):
                    break
            else:
                sinks += 1
                continue
            if pin != input_pin:
                continue
            tree[owner] = (master, kind)
            output = pins.get((owner, output_pin))
            if output is not None and output not in seen:
                seen.add(output)
                pending.append(output)
    return tree, sinks


COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_voltages(path):
    """Each instance's lowest and highest pin voltage on one supply net."""
    voltages = {}
    with open(path, newline="") as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header != COLUMNS:
            raise CheckError(f"{path}: header {header}, expected {COLUMNS}")
        for row in rows:
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                value = float(row[5])
                if not math.isfinite(value):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{rows.line_num}: unparsed row {row}") from None
            name = unescape(row[0])
            low, high = voltages.get(name, (value, value))
            voltages[name] = (min(low, value), max(high, value))
    if not voltages:
        raise CheckError(f"{path}: no pins")
    return voltages


# The run states no supply voltage of its own, but its worst drop is given both in
# millivolts and in percent, which fixes it.
def supply_volts(path):
    with open(path) as text:
        figures = json.load(text).get("figures", {})
    millivolts = figures.get("ir_drop_mv")
    percent = figures.get("ir_drop_pct")
    if not isinstance(millivolts, (int, float)) or not isinstance(percent, (int, float)) or percent <= 0:
        raise CheckError(f"{path}: no ir_drop_mv and ir_drop_pct to give the supply")
    return millivolts / percent * 100 / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--ground", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--worst", type=int, default=10)
    options = parser.parse_args()

    masters, nets, pins = read_layout(options.layout)
    instances = {}
    for port in options.clocks:
        tree, sinks = clock_tree(masters, nets, pins, port)
        counts = {}
        for master, kind in tree.values():
            counts[kind] = counts.get(kind, 0) + 1
        print(f"check_clock_ir: {port} tree of " + ", ".join(f"{counts.get(kind, 0)} {kind}s" for kind in ("buffer", "inverter", "gate"))
              + f" over {sinks} sinks")
        for name, (master, kind) in tree.items():
            instances[name] = (master, kind, port)
    if not instances:
        raise CheckError("no clock buffer, inverter or gate to check")

    supply = supply_volts(options.report)
    power = read_voltages(options.power)
    ground = read_voltages(options.ground)
    print(f"check_clock_ir: supply {supply:.3f} V, drops scaled by {options.scale} from the workload power")

    drops = []
    missing = []
    for name, (master, kind, port) in instances.items():
        if name not in power or name not in ground:
            missing.append(name)
            continue
        power_drop = supply - power[name][0]
        ground_drop = ground[name][1]
        for value in (power[name][0], ground[name][1]):
            if not -0.1 * supply <= value <= 1.1 * supply:
                raise CheckError(f"{name} reads {value} V, outside the supply")
        # a clock cell's delay follows the supply across it, which loses both
        # the power drop and the ground rise
        across = power_drop + ground_drop
        percent = 100 * across / supply
        drops.append((percent * options.scale, percent, across, power_drop, ground_drop, name, master, kind, port))
    if missing:
        raise CheckError(f"{len(missing)} clock cells have no pin in the voltage files: {', '.join(sorted(missing)[:5])}")

    drops.sort(reverse=True)
    print(f"  {'scaled %':>8} {'run %':>6} {'mV':>6} {'VDD mV':>6} {'VSS mV':>6}  {'clock':5} {'kind':8} instance (cell)")
    for scaled, percent, across, power_drop, ground_drop, name, master, kind, port in drops[:options.worst]:
        print(f"  {scaled:8.2f} {percent:6.2f} {1000 * across:6.1f} {1000 * power_drop:6.1f} {1000 * ground_drop:6.1f}"
              f"  {port:5} {kind:8} {name} ({master})")

    rails = max(max(power_drop, ground_drop) for _, _, _, power_drop, ground_drop, *_ in drops)
    print(f"check_clock_ir: worst single rail {100 * rails / supply * options.scale:.2f}% scaled")
    scaled, percent, across, power_drop, ground_drop, name = drops[0][:6]
    print(f"check_clock_ir: worst {scaled:.2f}% (VDD drop plus VSS rise) at {name} over {len(drops)} clock cells, limit {options.limit}%")
    if scaled > options.limit:
        print("check_clock_ir: FAIL")
        sys.exit(1)
    print("check_clock_ir: PASS")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        print(f"check_clock_ir: {error}")
        print("check_clock_ir: FAIL")
        sys.exit(1)
