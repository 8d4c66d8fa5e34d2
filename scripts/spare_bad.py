#!/usr/bin/env python3
import argparse
import re
import sys

from check_spares import (CheckError, Spares, centre, logic_cells, measure_reach, parse_boxes, parse_group,
                          parse_net, read_layout, read_lefs, unescape)

CASES = ("group-removed", "output-connected", "tie-replaced")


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


def nearest_logic_net(nets, components, masters, spares, units, place):
    best = None
    for net, connections in nets.items():
        if len(connections) < 2:
            continue
        if any(owner == "PIN" or owner.startswith(spares.prefix) for owner, _ in connections):
            continue
        if any(masters[components[owner].master].pins[pin].use != "SIGNAL" for owner, pin in connections):
            continue
        for owner, _ in connections:
            x, y = centre(components[owner], masters, units)
            distance = abs(x - place[0]) + abs(y - place[1])
            if best is None or (distance, net) < best[:2]:
                best = (distance, net)
    if best is None:
        raise CheckError("no logic net to connect to")
    return best[1]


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
    parser.add_argument("--exception-reach", type=float, required=True)
    options = parser.parse_args()

    roles = parse_group(options.group)
    masters = read_lefs(options.lef)
    units, components, nets, pins = read_layout(options.layout, masters)
    spares = Spares(components, masters, options.prefix, roles)
    if not spares.groups:
        raise CheckError(f"no spare group in {options.layout}")
    order = groups_by_centre(spares, components, masters, units, core_centre(options.layout))

    if options.case == "group-removed":
        # The group nearest the core centre is taken unless its neighbours still
        # reach every cell it served, in which case the next one out is tried.
        keepouts = parse_boxes(options.keepout)
        limits = {"outside": options.reach, "inside": options.exception_reach}
        cells = logic_cells(components, masters, spares, units)
        _, _, before = measure_reach(cells, components, masters, spares, units, keepouts, limits)
        for rank, group in enumerate(order):
            _, _, after = measure_reach(cells, components, masters, spares, units, keepouts, limits, {group})
            if after["outside"] + after["inside"] > before["outside"] + before["inside"]:
                break
        else:
            raise CheckError("no single group's removal puts a cell beyond the reach")
        names = {spares.name(group, role) for role, _ in roles}
        pattern = connection_pattern(names)
        rewrite(options.layout, options.out, names, lambda statement: without(statement, pattern))
        added = after["outside"] + after["inside"] - before["outside"] - before["inside"]
        where = "the nearest to the core centre" if rank == 0 else \
            f"number {rank + 1} from the core centre, since removing a nearer one left every cell within reach"
        print(f"spare_bad: group-removed: {spares.prefix}{group} ({where}) taken out, "
              f"{added} more cells beyond the reach")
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
    old_net = pins.get((gate, pin))
    pattern = re.compile(r" ?\( " + re.escape(gate) + " " + re.escape(pin) + r" \)")

    def edit(statement):
        name = statement[0].split()[1]
        if unescape(name) == old_net:
            return without(statement, pattern)
        if unescape(name) == target:
            index = statement[0].index("- ") + 2 + len(name)
            return [statement[0][:index] + f" ( {gate} {pin} )" + statement[0][index:]] + statement[1:]
        return statement

    rewrite(options.layout, options.out, set(), edit)
    source = f"moved from {old_net}" if old_net else "connected"
    print(f"spare_bad: {options.case}: {gate} {pin} {source} to logic net {target}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"spare_bad: error: {error}")
        sys.exit(1)
