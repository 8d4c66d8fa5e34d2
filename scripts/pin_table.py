#!/usr/bin/env python3
import argparse
import csv
import re
import sys

EDGES = ("west", "north", "east", "south")

# groups of the summary, first match wins
GROUPS = [
    ("core request", r"core_req_"),
    ("core response", r"core_resp_"),
    ("L2 request", r"l2_req_"),
    ("L2 writeback data", r"l2_wb_"),
    ("L2 fill", r"l2_fill_"),
    ("L2 snoop", r"l2_snp"),
    ("APB", r"apb_"),
    ("clk", r"clk$"),
    ("pclk", r"pclk$"),
    ("rst_n", r"rst_n$"),
    ("presetn", r"presetn$"),
    ("test_mode", r"test_mode$"),
    ("scan_en", r"scan_en$"),
    ("scan_in", r"scan_in\["),
    ("scan_out", r"scan_out\["),
]


class TableError(Exception):
    pass


def pin_statements(path):
    try:
        text = open(path)
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    units = None
    die = None
    declared = None
    statements = []
    statement = []
    with text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise TableError(f"{path}:{number}: the die is not a rectangle")
                    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                    die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] == ";":
                statements.append(statement)
                statement = []
    if units is None or die is None:
        raise TableError(f"{path}: no UNITS or DIEAREA before the pins")
    if declared is None:
        raise TableError(f"{path}: no PINS section")
    if len(statements) != declared:
        raise TableError(f"{path}: {len(statements)} of {declared} pins read")
    return units, die, statements


# DEF orientations as (x, y) -> (x', y') about the placement point
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


# the two corner points after a LAYER, past any MASK or SPACING option
def rectangle(statement, position):
    while statement[position] != "(":
        position += 1
    values = statement[position:position + 8]
    if values[0::4] != ["(", "("] or values[3::4] != [")", ")"]:
        raise ValueError("a LAYER shape without two corners")
    return [int(values[index]) for index in (1, 2, 5, 6)]


def parse_pin(statement):
    name = statement[1].replace("\\", "")
    direction = None
    use = "SIGNAL"
    ports = []
    shapes = []
    position = 0
    while position < len(statement):
        word = statement[position]
        if word == "DIRECTION":
            direction = statement[position + 1]
        elif word == "USE":
            use = statement[position + 1]
        elif word == "PORT":
            if shapes:
                ports.append((shapes, None))
            shapes = []
        elif word == "LAYER":
            shapes.append((statement[position + 1], rectangle(statement, position + 2)))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = int(statement[position + 2]), int(statement[position + 3])
            ports.append((shapes, (x, y, statement[position + 5])))
            shapes = []
        position += 1
    if shapes:
        ports.append((shapes, None))
    return name, direction, use, ports


def place_pin(name, ports, die):
    edges = set()
    layers = set()
    centres = []
    for shapes, placement in ports:
        if placement is None:
            raise TableError(f"{name}: a shape without a placement")
        x, y, orient = placement
        if orient not in ORIENTS:
            raise TableError(f"{name}: unknown orientation {orient}")
        for layer, (x1, y1, x2, y2) in shapes:
            corners = [ORIENTS[orient](cx, cy) for cx, cy in ((x1, y1), (x2, y2))]
            left = x + min(cx for cx, _ in corners)
            right = x + max(cx for cx, _ in corners)
            bottom = y + min(cy for _, cy in corners)
            top = y + max(cy for _, cy in corners)
            touched = [edge for edge, hit in zip(EDGES, (left <= die[0], top >= die[3], right >= die[2], bottom <= die[1])) if hit]
            if len(touched) != 1:
                where = "no edge" if not touched else " and ".join(touched)
                raise TableError(f"{name}: the {layer} shape at ({left}, {bottom}) ({right}, {top}) touches {where}")
            edges.update(touched)
            layers.add(layer)
            centres.append(((left + right) / 2, (bottom + top) / 2))
    if not centres:
        raise TableError(f"{name}: no placed shape")
    if len(edges) != 1:
        raise TableError(f"{name}: shapes on the {' and '.join(sorted(edges))} edges")
    edge = edges.pop()
    along = [cx - die[0] if edge in ("north", "south") else cy - die[1] for cx, cy in centres]
    return edge, "/".join(sorted(layers)), sum(along) / len(along)


def group_of(name):
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    return "other"


def summary(rows):
    lines = []
    for group in [group for group, _ in GROUPS] + ["other"]:
        members = [row for row in rows if group_of(row["pin"]) == group]
        if not members:
            continue
        for edge in EDGES:
            for layer in sorted({row["layer"] for row in members if row["edge"] == edge}):
                offsets = sorted(row["offset"] for row in members if row["edge"] == edge and row["layer"] == layer)
                gaps = [b - a for a, b in zip(offsets, offsets[1:])]
                pitch = f"{min(gaps):.3f}" if gaps else "-"
                lines.append(f"{group:18s} {edge:6s} {layer:4s} {len(offsets):4d}  "
                             f"{offsets[0]:8.3f} to {offsets[-1]:8.3f}  pitch {pitch}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--output", default="doc/pins.csv")
    arguments = parser.parse_args()

    try:
        units, die, statements = pin_statements(arguments.def_path)
        rows = []
        supply = 0
        for statement in statements:
            try:
                name, direction, use, ports = parse_pin(statement)
            except (ValueError, IndexError) as error:
                raise TableError(f"unparsed pin {' '.join(statement[1:2])}: {error}")
            # supply pins are the mesh straps across the block, not edge pins
            if use in ("POWER", "GROUND"):
                supply += 1
                continue
            if direction is None:
                raise TableError(f"{name}: no direction")
            edge, layer, offset = place_pin(name, ports, die)
            rows.append({"pin": name, "direction": direction.lower(), "edge": edge, "layer": layer,
                         "offset": offset / units})
        if not rows:
            raise TableError(f"{arguments.def_path}: no signal pins")
    except TableError as error:
        sys.exit(f"pin_table: {error}")

    # order from the corner at the block's origin
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["offset"])
        for index, row in enumerate(on_edge, 1):
            row["order"] = index
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))

    lines = [["pin", "direction", "edge", "layer", "offset (um)", "order"]]
    lines += [[row["pin"], row["direction"], row["edge"], row["layer"], f"{row['offset']:.3f}", row["order"]] for row in rows]
    try:
        with open(arguments.output, "w", newline="") as output:
            output.write(f"# generated by scripts/pin_table.py from {arguments.def_path}\n")
            csv.writer(output, lineterminator="\n").writerows(lines)
    except OSError as error:
        sys.exit(f"pin_table: {arguments.output}: {error.strerror}")

    print("\n".join(summary(rows)))
    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES)
    print(f"pin_table: {len(rows)} signal pins ({counts}), {supply} supply pins left out, written to {arguments.output}")


main()
