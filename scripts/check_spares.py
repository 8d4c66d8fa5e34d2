#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter, namedtuple


class CheckError(Exception):
    pass


Master = namedtuple("Master", "name kind lef_class width height pins")
Pin = namedtuple("Pin", "direction use")
Component = namedtuple("Component", "name master x y orient")

# LEF classes that are no logic: taps, end caps, fillers and decaps, and macros
OTHER_CLASSES = {"CORE WELLTAP": "tap", "CORE SPACER": "filler", "ENDCAP": "tap", "BLOCK": "macro"}
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL"}


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}") from None
        with text:
            macro = None
            pin = None
            properties = False
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if words[0] == "PROPERTYDEFINITIONS":
                        properties = True
                    elif words[0] == "MACRO":
                        if len(words) != 2:
                            raise CheckError(f"{path}:{number}: unparsed MACRO line")
                        macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                    continue
                if pin is not None:
                    if words[0] == "END" and words[1:] == [pin["name"]]:
                        macro["pins"][pin["name"]] = Pin(pin["direction"], pin["use"])
                        pin = None
                    elif words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                    elif words[0] == "USE":
                        pin["use"] = words[1]
                    continue
                if words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[0] == "CLASS" and words[-1] == ";":
                    macro["class"] = " ".join(words[1:-1])
                elif words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        raise CheckError(f"{path}:{number}: unparsed SIZE of {macro['name']}")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [macro["name"]]:
                    name = macro["name"]
                    if macro["class"] is None or macro["size"] is None:
                        raise CheckError(f"{path}: {name} has no CLASS or SIZE")
                    kind = "logic" if macro["class"] in LOGIC_CLASSES else None
                    for prefix, other in OTHER_CLASSES.items():
                        if macro["class"].startswith(prefix):
                            kind = other
                    if kind is None:
                        raise CheckError(f"{path}: {name} has class {macro['class']}, neither logic nor tap, filler or macro")
                    masters[name] = Master(name, kind, macro["class"], *macro["size"], macro["pins"])
                    macro = None
            if macro is not None:
                raise CheckError(f"{path}: ends inside MACRO {macro['name']}")
    if not masters:
        raise CheckError("no MACRO in the LEFs")
    return masters


def def_sections(path, wanted):
    """Statements of the wanted sections, as word lists, with the connections of a net
    kept and its wiring after the first '+' skipped unread."""
    sections = {}
    declared = {}
    units = None
    current = None
    statement = []
    wiring = False
    depth = 0
    try:
        text = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}") from None
    with text:
        for number, line in enumerate(text, 1):
            if wiring:
                # a routed net's wiring can run to many lines, so only its end is looked for
                if ";" not in line:
                    continue
                words = line.split()
                if words[-1] != ";" or words.count(";") != 1:
                    raise CheckError(f"{path}:{number}: unparsed {current} line: {line.strip()[:80]}")
                sections[current].append(statement)
                statement = []
                wiring = False
                continue
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in wanted:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise CheckError(f"{path}:{number}: unparsed section head: {line.strip()}")
                    current = words[0]
                    declared[current] = int(words[1])
                    sections[current] = []
                continue
            if words[:2] == ["END", current]:
                if statement:
                    raise CheckError(f"{path}:{number}: {current} ends inside a statement")
                current = None
                continue
            if not statement and words[0] != "-":
                raise CheckError(f"{path}:{number}: unparsed {current} line: {line.strip()[:80]}")
            if not statement:
                depth = 0
            cut = None
            if current != "COMPONENTS":
                cut, depth = wiring_start(words, depth)
            if cut is not None:
                statement.extend(words[:cut])
                rest = words[cut:]
                if rest[-1] == ";" and rest.count(";") == 1:
                    statement.append(";")
                    sections[current].append(statement)
                    statement = []
                elif ";" in rest:
                    raise CheckError(f"{path}:{number}: unparsed {current} line: {line.strip()[:80]}")
                else:
                    statement.append("+")
                    wiring = True
                continue
            if ";" in words[:-1]:
                raise CheckError(f"{path}:{number}: two statements on one line: {line.strip()[:80]}")
            statement.extend(words)
            if statement[-1] == ";":
                sections[current].append(statement)
                statement = []
    if current is not None:
        raise CheckError(f"{path}: ends inside {current}")
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    for name in wanted:
        if name not in declared:
            raise CheckError(f"{path}: no {name} section")
        if len(sections[name]) != declared[name]:
            raise CheckError(f"{path}: {len(sections[name])} of {declared[name]} {name} statements")
    return units, sections


def wiring_start(words, depth):
    for index, word in enumerate(words):
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif word == "+" and depth == 0:
            return index, depth
    return None, depth


# component options and the number of words each takes after its keyword
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1}


def parse_component(words, path):
    if len(words) < 4 or words[0] != "-":
        raise CheckError(f"{path}: unparsed component: {' '.join(words[:8])}")
    name, master = unescape(words[1]), words[2]
    place = None
    orient = None
    index = 3
    while words[index] != ";":
        if words[index] != "+" or index + 1 >= len(words):
            raise CheckError(f"{path}: unparsed component {name}: {' '.join(words[index:index + 6])}")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            part = words[index + 2:index + 7]
            if len(part) != 5 or part[0] != "(" or part[3] != ")":
                raise CheckError(f"{path}: unparsed place of component {name}")
            try:
                place = (int(part[1]), int(part[2]))
            except ValueError:
                raise CheckError(f"{path}: unparsed place of component {name}") from None
            orient = part[4]
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in COMPONENT_OPTIONS:
            index += 2 + COMPONENT_OPTIONS[keyword]
        elif keyword == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif keyword == "ROUTEHALO":
            index += 5
        else:
            raise CheckError(f"{path}: unparsed option + {keyword} of component {name}")
        if index >= len(words):
            raise CheckError(f"{path}: unparsed component {name}")
    if place is None:
        return Component(name, master, None, None, None)
    return Component(name, master, place[0], place[1], orient)


def parse_net(words, path):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"{path}: unparsed net: {' '.join(words[:8])}")
    net = unescape(words[1])
    connections = []
    index = 2
    while words[index] not in ("+", ";"):
        if words[index] != "(" or index + 3 >= len(words):
            raise CheckError(f"{path}: unparsed connection of net {net}: {' '.join(words[index:index + 4])}")
        end = index + 3
        if words[end] == "+" and words[end + 1] == "SYNTHESIZED":
            end += 2
        if words[end] != ")":
            raise CheckError(f"{path}: unparsed connection of net {net}: {' '.join(words[index:end + 1])}")
        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index = end + 1
    return net, connections


def read_layout(path, masters):
    units, sections = def_sections(path, ("COMPONENTS", "NETS"))
    components = {}
    for words in sections["COMPONENTS"]:
        component = parse_component(words, path)
        if component.master not in masters:
            raise CheckError(f"{path}: component {component.name} of unknown master {component.master}")
        components[component.name] = component
    nets = {}
    pins = {}
    for words in sections["NETS"]:
        net, connections = parse_net(words, path)
        for owner, pin in connections:
            if owner == "PIN":
                continue
            if owner not in components:
                raise CheckError(f"{path}: net {net} names no component {owner}")
            if pin not in masters[components[owner].master].pins:
                raise CheckError(f"{path}: net {net} names no pin {pin} of {owner} ({components[owner].master})")
            if (owner, pin) in pins:
                raise CheckError(f"{path}: pin {owner} {pin} is on nets {pins[owner, pin]} and {net}")
            pins[owner, pin] = net
        nets[net] = connections
    return units, components, nets, pins


def centre(component, masters, units):
    # the DEF place is the low corner of the outline as placed
    master = masters[component.master]
    width, height = master.width * units, master.height * units
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x + width / 2, component.y + height / 2


def parse_group(entries):
    roles = []
    for entry in entries:
        role, separator, master = entry.partition(":")
        if not separator or not role or not master:
            raise CheckError(f"group entry {entry} is not role:master")
        roles.append((role, master))
    if len({role for role, _ in roles}) != len(roles):
        raise CheckError("a role is named twice in the group")
    return roles


def parse_boxes(values):
    if len(values) % 4:
        raise CheckError(f"keep-out boxes need four numbers each, not {len(values)}")
    return [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]


class Spares:
    def __init__(self, components, masters, prefix, roles):
        self.prefix = prefix
        self.roles = roles
        self.master_of = dict(roles)
        self.pattern = re.compile(re.escape(prefix) + r"(\d+)_(.+)$")
        self.cells = {}
        self.stray = []
        for name, component in components.items():
            if not name.startswith(prefix):
                continue
            match = self.pattern.match(name)
            if not match or match.group(2) not in self.master_of:
                self.stray.append(f"{name} ({component.master}) has no role of the group")
            elif component.master != self.master_of[match.group(2)]:
                self.stray.append(f"{name} is {component.master}, not {self.master_of[match.group(2)]}")
            else:
                self.cells[name] = (match.group(1), match.group(2))
        self.groups = sorted({group for group, _ in self.cells.values()}, key=int)
        for role, master in roles:
            if master not in masters:
                raise CheckError(f"group master {master} of {role} is in no LEF")
        kinds = {role: masters[master] for role, master in roles}
        self.tie_low = [role for role, master in kinds.items() if master.lef_class == "CORE TIELOW"]
        if len(self.tie_low) != 1:
            raise CheckError(f"the group needs exactly one tie-low cell, has {len(self.tie_low)}")

    def name(self, group, role):
        return f"{self.prefix}{group}_{role}"

    def tie_net(self, group):
        return f"{self.prefix}{group}_tie_lo"


def check_count(spares, planned):
    problems = list(spares.stray)
    multiplicity = Counter(role for role, _ in spares.roles)
    counts = Counter(role for _, role in spares.cells.values())
    lines = []
    for role, master in spares.roles:
        expected = planned * multiplicity[role]
        lines.append(f"{role:<8} {master:<24} {counts[role]:>6} {expected:>8}")
        if counts[role] != expected:
            problems.append(f"{counts[role]} {role} cells, planned {expected}")
    present = {}
    for group, role in spares.cells.values():
        present.setdefault(group, set()).add(role)
    for group in spares.groups:
        missing = [role for role, _ in spares.roles if role not in present[group]]
        if missing:
            problems.append(f"group {group} lacks {' '.join(missing)}")
    if len(spares.groups) != planned:
        problems.append(f"{len(spares.groups)} groups, planned {planned}")
    summary = f"{len(spares.groups)} groups (planned {planned}), {len(spares.cells)} spare cells, " + \
        ", ".join(f"{role} {counts[role]}" for role, _ in spares.roles)
    return problems, summary, lines


def nearest_spares(points, queries, bucket):
    """For each query point, the nearest point of each role by Manhattan distance.

    points: (x, y, role index, name); queries: (x, y). Returns per query a list of
    (distance, name) by role, or None for a role without points."""
    role_count = 1 + max((point[2] for point in points), default=-1)
    grid = {}
    for point in points:
        grid.setdefault((int(point[0] // bucket), int(point[1] // bucket)), []).append(point)
    if not grid:
        return [[None] * role_count for _ in queries]
    low_x = min(key[0] for key in grid)
    high_x = max(key[0] for key in grid)
    low_y = min(key[1] for key in grid)
    high_y = max(key[1] for key in grid)
    results = []
    infinity = float("inf")
    for x, y in queries:
        column, row = int(x // bucket), int(y // bucket)
        best = [infinity] * role_count
        names = [None] * role_count
        last_ring = max(abs(column - low_x), abs(column - high_x), abs(row - low_y), abs(row - high_y))
        ring = 0
        while ring <= last_ring:
            if ring == 0:
                keys = [(column, row)]
            else:
                keys = [(column + step, row - ring) for step in range(-ring, ring + 1)]
                keys += [(column + step, row + ring) for step in range(-ring, ring + 1)]
                keys += [(column - ring, row + step) for step in range(-ring + 1, ring)]
                keys += [(column + ring, row + step) for step in range(-ring + 1, ring)]
            for key in keys:
                for point_x, point_y, role, name in grid.get(key, ()):
                    distance = abs(point_x - x) + abs(point_y - y)
                    if distance < best[role]:
                        best[role] = distance
                        names[role] = name
            # every point beyond this ring is at least ring buckets away on one axis
            if max(best) <= ring * bucket:
                break
            ring += 1
        results.append([(best[role], names[role]) if names[role] is not None else None for role in range(role_count)])
    return results


def logic_cells(components, masters, spares, units):
    cells = []
    unplaced = []
    for name, component in components.items():
        if masters[component.master].kind != "logic" or name.startswith(spares.prefix):
            continue
        if component.x is None:
            unplaced.append(name)
            continue
        cells.append((name, *centre(component, masters, units)))
    if unplaced:
        raise CheckError(f"{len(unplaced)} logic cells are not placed, {unplaced[0]} first")
    return cells


def box_label(index, box):
    return f"keep-out {index + 1} (x {box[0]:g} to {box[2]:g} um)"


def places_of(keepouts):
    return ["outside"] + list(range(len(keepouts)))


def measure_reach(cells, components, masters, spares, units, keepouts, limits, left_out=()):
    """Worst reach per role and place, where a place is "outside" or the index of the
    keep-out that holds the cell; limits are in um by place."""
    role_index = {role: index for index, (role, _) in enumerate(spares.roles)}
    points = []
    for name, (group, role) in spares.cells.items():
        component = components[name]
        if group in left_out:
            continue
        if component.x is None:
            raise CheckError(f"spare cell {name} is not placed")
        points.append((*centre(component, masters, units), role_index[role], name))
    boxes = [tuple(value * units for value in box) for box in keepouts]
    nearest = nearest_spares(points, [(x, y) for _, x, y in cells], 10 * units)
    places = places_of(keepouts)
    worst = {role: {place: None for place in places} for role in role_index}
    counted = Counter()
    over = Counter()
    for (name, x, y), found in zip(cells, nearest):
        place = "outside"
        for index, (x1, y1, x2, y2) in enumerate(boxes):
            if x1 <= x <= x2 and y1 <= y <= y2:
                place = index
                break
        counted[place] += 1
        if any(item is None or item[0] > limits[place] * units + 1e-6 for item in found):
            over[place] += 1
        for role, index in role_index.items():
            if found[index] is None:
                continue
            distance, spare = found[index]
            if worst[role][place] is None or distance > worst[role][place][0]:
                worst[role][place] = (distance, name, spare, x, y)
    for entry in worst.values():
        for place, figure in entry.items():
            if figure is not None:
                distance, name, spare, x, y = figure
                entry[place] = (distance / units, name, spare, x / units, y / units)
    return worst, counted, over


def reach_verdict(worst, counted, over, limits, keepouts):
    verdicts = []
    for place in places_of(keepouts):
        label = "outside the keep-outs" if place == "outside" else f"inside {box_label(place, keepouts[place])}"
        figures = [(worst[role][place], role) for role in worst if worst[role][place] is not None]
        missing = [role for role in worst if worst[role][place] is None]
        if not counted[place]:
            verdicts.append((False, f"{label}: no logic cell, limit {limits[place]:g} um"))
            continue
        if missing:
            verdicts.append((True, f"{label}: no spare of {' '.join(missing)}"))
            continue
        figure, role = max(figures, key=lambda item: item[0][0])
        text = (f"{label}: worst {figure[0]:.2f} um ({role}) from {figure[1]}, "
                f"{over[place]} of {counted[place]} cells over {limits[place]:g} um")
        verdicts.append((over[place] > 0, text))
    return verdicts


def reach_limits(outside, inside, keepouts):
    if len(inside) != len(keepouts):
        raise CheckError(f"{len(inside)} exception reaches for {len(keepouts)} keep-outs, one each is needed")
    limits = {"outside": outside}
    limits.update(enumerate(inside))
    return limits


def check_tied(spares, components, masters, nets, pins, flop_pins):
    problems = []
    checked = 0
    tie_role = spares.tie_low[0]
    for group in spares.groups:
        tie_net = spares.tie_net(group)
        members = {spares.name(group, role) for role, _ in spares.roles}
        tie_cell = spares.name(group, tie_role)
        if tie_net not in nets:
            problems.append(f"no net {tie_net}")
        else:
            drivers = [pin for owner, pin in nets[tie_net] if owner == tie_cell
                       and masters[components[owner].master].pins[pin].direction == "OUTPUT"]
            if tie_cell in components and not drivers:
                problems.append(f"{tie_net} is not driven by {tie_cell}")
            outside = [f"{owner} {pin}" for owner, pin in nets[tie_net] if owner not in members]
            if outside:
                problems.append(f"{tie_net} reaches {len(outside)} pins outside its group, {outside[0]} first")
        for role, _ in spares.roles:
            name = spares.name(group, role)
            if name not in components or role == tie_role:
                continue
            master = masters[components[name].master]
            flop = all(pin in master.pins for pin in flop_pins)
            for pin, info in master.pins.items():
                if info.use in ("POWER", "GROUND") or info.direction != "INPUT":
                    continue
                if flop and pin in flop_pins:
                    continue
                checked += 1
                net = pins.get((name, pin))
                if net != tie_net:
                    problems.append(f"{name} {pin} is on {net or 'no net'}, not {tie_net}")
    return problems, checked


def check_open(spares, components, masters, nets, pins, flop_pins):
    problems = []
    excepted = []
    checked = 0
    tie_role = spares.tie_low[0]
    for name, (group, role) in sorted(spares.cells.items()):
        if role == tie_role:
            continue
        master = masters[components[name].master]
        flop = all(pin in master.pins for pin in flop_pins)
        for pin, info in master.pins.items():
            if info.use in ("POWER", "GROUND"):
                continue
            if flop and pin in flop_pins:
                excepted.append(f"{name} {pin} {pins.get((name, pin), '-')}")
                continue
            if info.direction is None:
                raise CheckError(f"pin {pin} of {master.name} has no DIRECTION")
            if info.direction == "INPUT":
                continue
            checked += 1
            net = pins.get((name, pin))
            if net is None:
                continue
            others = [connection for connection in nets[net] if connection != (name, pin)]
            if others:
                owner, other = others[0]
                problems.append(f"{name} {pin} drives {net} with {len(others)} other pins, {owner} {other} first")
    return problems, excepted, checked


# Repeaters are known by their ASAP7 master names, since a LEF gives no function.
REPEATER = re.compile(r"(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"(INV|CKINV)")
TREE_DEPTH = 64


def port_matches(port, name):
    return re.fullmatch(re.escape(name) + r"(\[\d+\])?", port) is not None


class Wiring:
    def __init__(self, components, masters, nets, pins, flop_pins, lockup_cell):
        self.components = components
        self.masters = masters
        self.nets = nets
        self.pins = pins
        self.flop_pins = flop_pins
        self.repeaters = {}
        for name, master in masters.items():
            if master.kind != "logic" or not REPEATER.match(name):
                continue
            inputs, outputs = signal_pins(master)
            if len(inputs) == 1 and len(outputs) == 1:
                self.repeaters[name] = (inputs[0], outputs[0], INVERTER.match(name) is not None)
        if lockup_cell not in masters:
            raise CheckError(f"lockup cell {lockup_cell} is in no LEF")
        self.lockup_cell = lockup_cell
        inputs, outputs = signal_pins(masters[lockup_cell], skip_clock=True)
        if len(inputs) != 1 or len(outputs) != 1:
            raise CheckError(f"lockup cell {lockup_cell} needs one data input and one output")
        self.latch_input, self.latch_output = inputs[0], outputs[0]

    def master(self, owner):
        return self.masters[self.components[owner].master]

    def is_flop(self, owner):
        return all(pin in self.master(owner).pins for pin in self.flop_pins)

    def is_latch(self, owner):
        return self.components[owner].master == self.lockup_cell

    def direction(self, owner, pin):
        return self.master(owner).pins[pin].direction

    def source(self, net):
        """The cell output that drives a net, or its port where no cell does."""
        connections = self.nets[net]
        outputs = [item for item in connections if item[0] != "PIN" and self.direction(*item) == "OUTPUT"]
        if len(outputs) > 1:
            return None, f"{net} has {len(outputs)} drivers"
        if outputs:
            return outputs[0], None
        ports = [item for item in connections if item[0] == "PIN"]
        if len(ports) == 1:
            return ports[0], None
        return None, f"{net} has no driver"

    def trace_back(self, owner, pin, limit):
        """From an input pin back through repeaters to the first other driver:
        (driver, repeaters, inverters) or None and the reason."""
        repeaters = inverters = 0
        while True:
            net = self.pins.get((owner, pin))
            if net is None:
                return None, f"{owner} {pin} is on no net"
            driver, problem = self.source(net)
            if driver is None:
                return None, problem
            if driver[0] == "PIN" or self.components[driver[0]].master not in self.repeaters:
                return (driver, repeaters, inverters), None
            if repeaters == limit:
                return None, f"more than {limit} repeaters before {net}"
            input_pin, _, inverting = self.repeaters[self.components[driver[0]].master]
            owner, pin = driver[0], input_pin
            repeaters += 1
            inverters += inverting

    def trace_forward(self, owner, pin, limit):
        """From an output pin through single-load repeaters to the first other load."""
        repeaters = 0
        while True:
            net = self.pins.get((owner, pin))
            if net is None:
                return None, f"{owner} {pin} is on no net"
            loads = [item for item in self.nets[net] if item != (owner, pin)
                     and (item[0] == "PIN" or self.direction(*item) == "INPUT")]
            if len(loads) != 1:
                return None, f"{net} has {len(loads)} loads"
            load = loads[0]
            if load[0] == "PIN" or self.components[load[0]].master not in self.repeaters:
                return (load, repeaters), None
            if repeaters == limit:
                return None, f"more than {limit} repeaters after {owner} {pin}"
            owner, pin = load[0], self.repeaters[self.components[load[0]].master][1]
            repeaters += 1

    def describe(self, item):
        owner, pin = item
        return f"port {pin}" if owner == "PIN" else f"{owner} {pin} ({self.components[owner].master})"


def signal_pins(master, skip_clock=False):
    inputs = [pin for pin, info in master.pins.items() if info.direction == "INPUT"
              and info.use not in ("POWER", "GROUND") and not (skip_clock and info.use == "CLOCK")]
    outputs = [pin for pin, info in master.pins.items() if info.direction == "OUTPUT" and info.use not in ("POWER", "GROUND")]
    return inputs, outputs


def trace_to_port(wiring, name, pin, port):
    found, problem = wiring.trace_back(name, pin, TREE_DEPTH)
    if found is None:
        return None, f"{name} {pin}: {problem}"
    driver, repeaters, inverters = found
    if driver[0] != "PIN" or not port_matches(driver[1], port):
        return None, f"{name} {pin} reaches {wiring.describe(driver)}, not port {port}, after {repeaters} repeaters"
    if inverters % 2:
        return None, f"{name} {pin} reaches port {port} through {inverters} inverters, an odd number"
    return repeaters, None


def check_flops(spares, wiring, clock, enable, scan_in, scan_out, chain_repeaters):
    clock_pin, enable_pin, in_pin, out_pin = wiring.flop_pins
    problems = []
    lines = []
    depths = {clock_pin: [], enable_pin: []}
    in_chain = set()
    flops = sorted(name for name in spares.cells if wiring.is_flop(name))
    for name in flops:
        line = [name]
        for pin, port in ((clock_pin, clock), (enable_pin, enable)):
            depth, problem = trace_to_port(wiring, name, pin, port)
            if problem:
                problems.append(problem)
                line.append("-")
            else:
                depths[pin].append(depth)
                line.append(str(depth))

        # back along the chain to a scan input port
        walked = []
        owner, pin = name, in_pin
        while True:
            found, problem = wiring.trace_back(owner, pin, chain_repeaters)
            if found is None:
                problems.append(f"{name} {in_pin}: {problem}")
                break
            driver = found[0]
            if not walked:
                line.append(wiring.describe(driver))
            if driver[0] == "PIN" and port_matches(driver[1], scan_in):
                in_chain.update(walked + [name])
                break
            if driver[0] == "PIN" or driver[0] in walked or driver[0] == name:
                problems.append(f"{name} {in_pin}: the chain reaches {wiring.describe(driver)}, not port {scan_in}")
                break
            if driver[0] in in_chain:
                in_chain.update(walked + [name])
                break
            if wiring.is_flop(driver[0]) and driver[1] == out_pin:
                owner, pin = driver[0], in_pin
            elif wiring.is_latch(driver[0]) and driver[1] == wiring.latch_output:
                owner, pin = driver[0], wiring.latch_input
            else:
                problems.append(f"{name} {in_pin}: the chain reaches {wiring.describe(driver)}, neither a flop's {out_pin} "
                                f"nor a lockup latch's {wiring.latch_output}")
                break
            walked.append(owner)
        if len(line) == 3:
            line.append("-")

        found, problem = wiring.trace_forward(name, out_pin, chain_repeaters)
        if found is None:
            problems.append(f"{name} {out_pin}: {problem}")
            line.append("-")
        else:
            load, repeaters = found
            chained = (load[0] == "PIN" and port_matches(load[1], scan_out)) or \
                (load[0] != "PIN" and load[0] != name and wiring.is_flop(load[0]) and load[1] == in_pin) or \
                (load[0] != "PIN" and wiring.is_latch(load[0]) and load[1] == wiring.latch_input)
            if not chained:
                problems.append(f"{name} {out_pin} reaches {wiring.describe(load)}, not a flop's {in_pin}, "
                                f"a lockup latch's {wiring.latch_input} or port {scan_out}")
            line.append(f"{wiring.describe(load)}, {repeaters} repeaters")
        lines.append(line)
    if not flops:
        problems.append("no spare flop")
    span = {pin: f"{min(values)} to {max(values)}" if values else "-" for pin, values in depths.items()}
    summary = (f"{len(flops)} flops, {clock_pin} from {clock} through {span[clock_pin]} repeaters, {enable_pin} from "
               f"{enable} through {span[enable_pin]}, {len(in_chain & set(flops))} in chains from {scan_in}, "
               f"{out_pin} to the chain within {chain_repeaters} repeaters")
    return problems, summary, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--group", nargs="+", required=True, help="role:master entries of one group")
    parser.add_argument("--groups", type=int, required=True, help="planned group count")
    parser.add_argument("--reach", type=float, required=True, help="um, outside the keep-outs")
    parser.add_argument("--keepout", type=float, nargs="*", default=[], help="x1 y1 x2 y2 boxes in um")
    parser.add_argument("--exception-reach", type=float, nargs="+", required=True, help="um, inside each keep-out")
    parser.add_argument("--flop-pins", nargs=4, default=["CLK", "SE", "SI", "QN"],
                        help="clock, scan enable, scan input and scan output pins of a scan flop")
    parser.add_argument("--clock", required=True, help="port that clocks the spare flops")
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--scan-in", required=True, help="scan input port or bus")
    parser.add_argument("--scan-out", required=True, help="scan output port or bus")
    parser.add_argument("--lockup-cell", required=True)
    parser.add_argument("--chain-repeaters", type=int, default=4, help="most repeaters between two chain cells")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    start = time.time()
    roles = parse_group(options.group)
    keepouts = parse_boxes(options.keepout)
    limits = reach_limits(options.reach, options.exception_reach, keepouts)
    masters = read_lefs(options.lef)
    units, components, nets, pins = read_layout(options.layout, masters)
    spares = Spares(components, masters, options.prefix, roles)
    report = [f"layout {options.layout}, {len(components)} components, {len(nets)} nets", ""]
    results = []

    # count
    problems, summary, lines = check_count(spares, options.groups)
    results.append(("count", problems, summary))
    report += ["count", f"{'type':<8} {'master':<24} {'cells':>6} {'planned':>8}"] + lines + [""]

    # reach
    cells = logic_cells(components, masters, spares, units)
    if not cells:
        raise CheckError("no placed logic cell")
    worst, counted, over = measure_reach(cells, components, masters, spares, units, keepouts, limits)
    report += ["reach, um from a logic cell's centre to the nearest spare's",
               f"{'type':<8} {'where':<10} {'worst':>7}  cell (x, y), nearest spare"]
    for role, _ in roles:
        for place in places_of(keepouts):
            where = place if place == "outside" else f"keep-out {place + 1}"
            if worst[role][place] is None:
                report.append(f"{role:<8} {where:<10} {'-':>7}  {counted[place]} cells")
            else:
                distance, cell, spare, x, y = worst[role][place]
                report.append(f"{role:<8} {where:<10} {distance:7.2f}  {cell} ({x:.2f}, {y:.2f}), {spare}")
    report.append("")
    for failed, text in reach_verdict(worst, counted, over, limits, keepouts):
        results.append(("reach", [text] if failed else [], text))

    # tied
    problems, checked = check_tied(spares, components, masters, nets, pins, options.flop_pins)
    results.append(("tied", problems, f"{checked} spare inputs on their group's tie-low net, {len(spares.groups)} tie nets within their groups"))

    # open
    problems, excepted, checked = check_open(spares, components, masters, nets, pins, options.flop_pins)
    flops = len({line.split()[0] for line in excepted})
    results.append(("open", problems, f"{checked} spare outputs open, {' '.join(options.flop_pins)} of {flops} flops excepted"))
    report += ["open, flop pins excepted (cell, pin, net)"] + excepted + [""]

    # flops
    wiring = Wiring(components, masters, nets, pins, options.flop_pins, options.lockup_cell)
    problems, summary, lines = check_flops(spares, wiring, options.clock, options.scan_enable, options.scan_in,
                                           options.scan_out, options.chain_repeaters)
    results.append(("flops", problems, summary))
    clock_pin, enable_pin, in_pin, out_pin = options.flop_pins
    report += [f"flops, repeaters from {options.clock} and {options.scan_enable}, {in_pin} source, {out_pin} load",
               f"{'cell':<16} {clock_pin:>4} {enable_pin:>4}  {in_pin} from; {out_pin} to"]
    report += [f"{name:<16} {clock:>4} {enable:>4}  {source}; {load}" for name, clock, enable, source, load in lines]
    report.append("")

    failed = set()
    report.append("verdicts")
    for rule, problems, summary in results:
        if problems:
            failed.add(rule)
            line = f"FAIL {rule}: {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else "")
            report += [line] + [f"  {problem}" for problem in problems]
        else:
            line = f"PASS {rule}: {summary}"
            report.append(line)
        print(line)
    report.append(f"{time.time() - start:.1f} s")
    with open(options.report, "w") as text:
        text.write("\n".join(report) + "\n")
    print(f"check_spares: {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"check_spares: error: {error}")
        print("check_spares: 1 failed")
        sys.exit(2)
