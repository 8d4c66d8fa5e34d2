#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_spares import (CheckError, Spares, box_label, centre, logic_cells, measure_reach, parse_boxes, parse_group,
                          parse_net, reach_limits, read_layout, read_lefs, unescape)

CASES = ("group-removed", "group-moved-east", "output-connected", "tie-replaced", "flop-gated")
CLOCK_GATE = "ICG"


def core_centre(path):
    boxes = []
    pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                break
            match = pattern.match(line)
            if match:
                x, y, columns, rows, step_x, step_y = map(int, match.groups())
                boxes.append((x, y, x + columns * step_x, y + rows * max(step_y, 1)))
    if not boxes:
        raise CheckError(f"{path}: no ROW before COMPONENTS")
    return (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2, \
        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2


def groups_by_centre(spares, components, masters, units, middle):
    places = {}
    for name, (group, _) in spares.cells.items():
        places.setdefault(group, []).append(centre(components[name], masters, units))
    distance = {}
    for group, points in places.items():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        distance[group] = abs(x - middle[0]) + abs(y - middle[1])
    return sorted(distance, key=lambda group: (distance[group], int(group)))


def rewrite(path, out, drop_components, edit_net):
    """Copy a DEF, leaving out components and passing each net statement's lines
    through edit_net, which returns the lines to keep or None to drop the net."""
    lines = []
    heads = {}
    kept = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if section is None:
                if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) == 3:
                    section = words[0]
                    heads[section] = len(lines)
                    kept[section] = 0
                lines.append(line)
                continue
            if words[:2] == ["END", section]:
                section = None
                lines.append(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                name = statement[0].split()[1]
                result = None if name in drop_components else statement
            else:
                result = edit_net(statement)
            if result is not None:
                lines.extend(result)
                kept[section] += 1
            statement = []
    for section, index in heads.items():
        lines[index] = f"{section} {kept[section]} ;\n"
    with open(out, "w") as text:
        text.writelines(lines)


def connection_pattern(names):
    return re.compile(r" ?\( (?:" + "|".join(re.escape(name) for name in names) + r") \S+ \)")


def without(statement, pattern):
    lines = [pattern.sub("", line) for line in statement]
    lines = [lines[0]] + [line for line in lines[1:] if line.strip()]
    words = " ".join(lines).split()
    if not parse_net(words, "copy")[1]:
        return None
    return [line if line.endswith("\n") else line + "\n" for line in lines]


def nearest_logic_net(nets, components, masters, spares, units, place, chain_pins=("SI", "QN", "Q")):
    best = None
    for net, connections in nets.items():
        if len(connections) < 2:
            continue
        if any(owner == "PIN" or owner.startswith(spares.prefix) for owner, _ in connections):
            continue
        if any(masters[components[owner].master].pins[pin].use != "SIGNAL" for owner, pin in connections):
            continue
        # a short on a chain net would also break the chain
        if any(pin in chain_pins for _, pin in connections):
            continue
        for owner, _ in connections:
            x, y = centre(components[owner], masters, units)
            distance = abs(x - place[0]) + abs(y - place[1])
            if best is None or (distance, net) < best[:2]:
                best = (distance, net)
    if best is None:
        raise CheckError("no logic net to connect to")
    return best[1]


def raw_connections(statement):
    words = " ".join(statement).split()
    found = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        found.append(" ".join(words[index:end + 1]))
        index = end + 1
    return found


def remove_group(options, spares, roles, group, masters, pins):
    """Copy the layout without a group. The loads of each removed flop's QN net join
    its SI net, so that the chains stay whole and only the count and reach change."""
    names = {spares.name(group, role) for role, _ in roles}
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for role, master in roles:
        name = spares.name(group, role)
        if not all(pin in masters[master].pins for pin in ("SI", "QN")):
            continue
        scan_in, scan_out = pins.get((name, "SI")), pins.get((name, "QN"))
        if scan_in and scan_out and root(scan_out) != root(scan_in):
            parent[root(scan_out)] = root(scan_in)
    joined = {net: root(net) for net in parent}
    pattern = connection_pattern(names)
    moved = {}

    def collect(statement):
        net = unescape(statement[0].split()[1])
        if net in joined:
            kept = without(statement, pattern)
            if kept:
                moved.setdefault(joined[net], []).extend(raw_connections(kept))
        return statement

    if joined:
        rewrite(options.layout, os.devnull, set(), collect)

    def edit(statement):
        net = unescape(statement[0].split()[1])
        if net in joined:
            return None
        kept = without(statement, pattern)
        if net in moved:
            kept = kept or [statement[0].split(" (")[0].rstrip() + " ;\n"]
            name = kept[0].split()[1]
            index = kept[0].index("- ") + 2 + len(name)
            kept = [kept[0][:index] + " " + " ".join(moved[net]) + kept[0][index:]] + kept[1:]
        return kept

    rewrite(options.layout, options.out, names, edit)
    return len(joined)


def move_pin(options, pins, owner, pin, target):
    old_net = pins.get((owner, pin))
    pattern = re.compile(r" ?\( " + re.escape(owner) + " " + re.escape(pin) + r" \)")

    def edit(statement):
        name = statement[0].split()[1]
        if unescape(name) == old_net:
            return without(statement, pattern)
        if unescape(name) == target:
            index = statement[0].index("- ") + 2 + len(name)
            return [statement[0][:index] + f" ( {owner} {pin} )" + statement[0][index:]] + statement[1:]
        return statement

    rewrite(options.layout, options.out, set(), edit)
    return old_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", choices=CASES, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--group", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--keepout", type=float, nargs="*", default=[])
    parser.add_argument("--exception-reach", type=float, nargs="+", required=True)
    options = parser.parse_args()

    roles = parse_group(options.group)
    masters = read_lefs(options.lef)
    units, components, nets, pins = read_layout(options.layout, masters)
    spares = Spares(components, masters, options.prefix, roles)
    if not spares.groups:
        raise CheckError(f"no spare group in {options.layout}")
    order = groups_by_centre(spares, components, masters, units, core_centre(options.layout))

    keepouts = parse_boxes(options.keepout)
    limits = reach_limits(options.reach, options.exception_reach, keepouts)
    if options.case == "group-removed":
        # The group nearest the core centre is taken unless its neighbours still
        # reach every cell it served, in which case the next one out is tried.
        cells = logic_cells(components, masters, spares, units)
        _, _, before = measure_reach(cells, components, masters, spares, units, keepouts, limits)
        for rank, group in enumerate(order):
            _, _, after = measure_reach(cells, components, masters, spares, units, keepouts, limits, {group})
            if sum(after.values()) > sum(before.values()):
                break
        else:
            raise CheckError("no single group's removal puts a cell beyond the reach")
        joined = remove_group(options, spares, roles, group, masters, pins)
        added = sum(after.values()) - sum(before.values())
        where = "the nearest to the core centre" if rank == 0 else \
            f"number {rank + 1} from the core centre, since removing a nearer one left every cell within reach"
        print(f"spare_bad: group-removed: {spares.prefix}{group} ({where}) taken out, "
              f"{added} more cells beyond the reach, {joined} scan nets joined to the chain")
        return 0

    if options.case == "group-moved-east":
        # the group whose loss most raises the worst reach in the easternmost keep-out
        if not keepouts:
            raise CheckError("no keep-out")
        east = max(range(len(keepouts)), key=lambda index: keepouts[index][0])
        x1, y1, x2, y2 = keepouts[east]
        cells = [cell for cell in logic_cells(components, masters, spares, units)
                 if x1 * units <= cell[1] <= x2 * units and y1 * units <= cell[2] <= y2 * units]
        if not cells:
            raise CheckError(f"no logic cell inside {box_label(east, keepouts[east])}")

        def worst(left_out):
            figures, _, over = measure_reach(cells, components, masters, spares, units, keepouts, limits, left_out)
            distances = [entry[east][0] if entry[east] else float("inf") for entry in figures.values()]
            return max(distances), over[east]

        before, _ = worst(())
        group = max(spares.groups, key=lambda group: (worst({group})[0], -int(group)))
        after, over = worst({group})
        if not over:
            raise CheckError(f"removing {spares.prefix}{group} leaves every cell inside "
                             f"{box_label(east, keepouts[east])} within {limits[east]:g} um")
        joined = remove_group(options, spares, roles, group, masters, pins)
        print(f"spare_bad: group-moved-east: {spares.prefix}{group} taken out, worst reach inside "
              f"{box_label(east, keepouts[east])} from {before:.2f} to {after:.2f} um, {over} cells over {limits[east]:g} um, "
              f"{joined} scan nets joined to the chain")
        return 0

    if options.case == "flop-gated":
        # the first flop of the central group onto the nearest clock gate's output net
        flop = next((spares.name(order[0], role) for role, master in roles
                     if all(pin in masters[master].pins for pin in ("CLK", "SI", "QN"))), None)
        if flop is None or flop not in components:
            raise CheckError(f"no spare flop in group {order[0]}")
        place = centre(components[flop], masters, units)
        gates = []
        for name, component in components.items():
            master = masters[component.master]
            if not component.master.startswith(CLOCK_GATE) or component.x is None:
                continue
            outputs = [pin for pin, info in master.pins.items() if info.direction == "OUTPUT" and (name, pin) in pins]
            if outputs:
                x, y = centre(component, masters, units)
                gates.append((abs(x - place[0]) + abs(y - place[1]), name, pins[name, outputs[0]]))
        if not gates:
            raise CheckError(f"no placed {CLOCK_GATE} cell with a connected output")
        _, gate, target = min(gates)
        old_net = move_pin(options, pins, flop, "CLK", target)
        print(f"spare_bad: flop-gated: {flop} CLK moved from {old_net} to {target}, the output of clock gate {gate}")
        return 0

    group = order[0]
    tie_role = spares.tie_low[0]
    gate = None
    for role, master in roles:
        pins_of = masters[master].pins
        if role == tie_role or masters[master].lef_class != "CORE":
            continue
        if all(pin in pins_of for pin in ("CLK", "SI")):
            continue
        gate = spares.name(group, role)
        inputs = [pin for pin, info in pins_of.items() if info.use == "SIGNAL" and info.direction == "INPUT"]
        outputs = [pin for pin, info in pins_of.items() if info.use == "SIGNAL" and info.direction == "OUTPUT"]
        break
    if gate is None or gate not in components or not inputs or not outputs:
        raise CheckError(f"no gate with an input and an output in group {group}")
    pin = outputs[0] if options.case == "output-connected" else inputs[0]
    target = nearest_logic_net(nets, components, masters, spares, units, centre(components[gate], masters, units))
    old_net = move_pin(options, pins, gate, pin, target)
    source = f"moved from {old_net}" if old_net else "connected"
    print(f"spare_bad: {options.case}: {gate} {pin} {source} to logic net {target}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"spare_bad: error: {error}")
        sys.exit(1)
