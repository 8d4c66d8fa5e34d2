"""Derive a functional patch of a routed netlist from a newly synthesized one.

Registers, macros and ports carry the same names in both netlists, and every other
name differs. Both netlists are simulated with the same random values on those
sources, so that each net gets a signature. A register, macro pin or port of the new
netlist whose input signature differs from the routed one, and every new register,
is then rebuilt: its cone is copied from the new netlist back to nets that the routed
netlist already has with the same signature, or to the sources. A net of equal
signature is only a candidate: it is taken only where a SAT solver (z3) proves it
equal to the new net over the registers, macros and ports; a candidate that differs
or is left undecided is passed over, and the cell is copied. Logic of the routed
netlist that drives nothing afterwards is removed. The patched netlist must still be
proved equal to the new RTL as a whole.
"""
import argparse
import fnmatch
import gzip
import json
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

BLOCKS = 8
WIDTH = 2048 * BLOCKS
MASK = (1 << WIDTH) - 1

# nets whose value is rare under random inputs are copied, never matched
RARE = 64

# candidates of equal signature tried per net, and the solver's time per proof
MATCH_TRIES = 4
PROOF_SECONDS = 60


def fail(message):
    print(f"eco_patch: {message}")
    sys.exit(1)


# liberty

def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            brace = text.find("{", position)
            close = text.find("}", position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        body = text[start:position]
        sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body)) or \
            "clock_gating_integrated_cell" in body
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            segment = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment.split("timing")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            segment = body[bus.end():bus.end() + 2000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
            width = re.search(r"bus_type\s*:\s*\"?(\w+)", segment)
            pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
        cells[name] = {"sequential": sequential, "pins": pins}


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = compile(expression, "<function>", "eval")
    return names, code


# netlist

def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def pin_info(cell, pin):
    found = cell["pins"].get(pin)
    if found is None:
        found = cell["pins"].get(pin.split("[")[0], ("input", None))
    return found


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, content in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            if content.startswith("{"):
                nets = [net_name(item) for item in content[1:-1].split(",")]
                for index, net in enumerate(reversed(nets)):
                    if net:
                        pins[f"{pin}[{index}]"] = net
            elif net_name(content):
                pins[pin] = net_name(content)
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells, label):
        self.label = label
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        missing = set()
        physical = [name for name, (master, pins) in self.instances.items()
                    if master.startswith(("TAPCELL", "FILLER", "DECAP"))]
        for name in physical:
            del self.instances[name]
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                missing.add(master)
                continue
            for pin, net in pins.items():
                direction = pin_info(cell, pin)[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if missing:
            fail(f"{label}: no liberty for {', '.join(sorted(missing))}")
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    def is_source(self, net, cells):
        driver = self.driver.get(net)
        if driver is None:
            return True
        name, pin = driver
        if name == "port":
            return True
        return cells[self.instances[name][0]]["sequential"]

    def source_key(self, net):
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven:{self.label}:{net}"
        name, pin = driver
        if name == "port":
            return f"port:{pin}"
        return f"{name}/{pin}"


def source_value(key, sweep=None):
    """Random, sparse and dense blocks, so that decodes of all-zero and all-one words
    and wide AND and OR trees are visited, then two blocks in which each input bus of
    up to 12 bits counts through its values with the other inputs mostly at 1, so that
    every address of a small decode is read."""
    generator = random.Random(key)
    block = WIDTH // BLOCKS
    value = 0
    kinds = ((None, 1), ("and", 4), ("or", 4), ("and", 9), ("or", 9), (None, 1))
    for index, (kind, count) in enumerate(kinds):
        words = [generator.getrandbits(block) for _ in range(count)]
        word = words[0]
        for other in words[1:]:
            word = word & other if kind == "and" else word | other
        value |= word << (index * block)
    if sweep is None:
        swept = 0
        for _ in range(2):
            words = [generator.getrandbits(2 * block) for _ in range(4)]
            swept = words[0] | words[1] | words[2] | words[3]
    else:
        bit, width = sweep
        swept = 0
        for pattern in range(2 * block):
            if (pattern % (1 << width)) >> bit & 1:
                swept |= 1 << pattern
    return value | (swept << (len(kinds) * block))


def simulate(netlist, cells, functions):
    values = {}
    order = []
    pending = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if cell["sequential"]:
            continue
        inputs = [net for pin, net in pins.items() if pin_info(cell, pin)[0] != "output"]
        pending[name] = inputs
    buses = defaultdict(list)
    for port, direction in netlist.ports.items():
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if direction == "input" and match:
            buses[match.group(1)].append(int(match.group(2)))
    for net in list(netlist.driver) + list(netlist.loads):
        if net not in values and netlist.is_source(net, cells):
            sweep = None
            match = re.match(r"^(.*)\[(\d+)\]$", net)
            if net in netlist.ports and match and len(buses[match.group(1)]) <= 12:
                bits = sorted(buses[match.group(1)])
                sweep = (bits.index(int(match.group(2))), len(bits))
            values[net] = source_value(netlist.source_key(net), sweep)
    waiting = defaultdict(list)
    for name, inputs in pending.items():
        for net in set(inputs):
            if net not in values:
                waiting[net].append(name)
    remaining = {name: sum(1 for net in set(inputs) if net not in values) for name, inputs in pending.items()}
    ready = [name for name, count in remaining.items() if count == 0]
    while ready:
        name = ready.pop()
        master, pins = netlist.instances[name]
        cell = cells[master]
        for pin, (direction, function) in cell["pins"].items():
            if direction != "output" or pin not in pins:
                continue
            net = pins[pin]
            if function is None:
                fail(f"{netlist.label}: {master}/{pin} has no function")
            names, code = functions[(master, pin)]
            scope = {"MASK": MASK}
            for variable in names:
                scope[variable] = values[pins[variable]] if variable in pins else 0
            values[net] = eval(code, scope) & MASK
            for waiter in waiting.pop(net, []):
                remaining[waiter] -= 1
                if remaining[waiter] == 0:
                    ready.append(waiter)
    unresolved = [name for name, count in remaining.items() if count > 0]
    if unresolved:
        fail(f"{netlist.label}: {len(unresolved)} cells in a loop or on an undriven net, e.g. {unresolved[:5]}")
    return values


# exact comparison of a matched pair of nets

def smt_function(text, env):
    """A liberty function as an SMT-LIB term over the symbols in env."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        items = [both()]
        while peek() in ("+", "|"):
            take()
            items.append(both())
        return items[0] if len(items) == 1 else "(or " + " ".join(items) + ")"

    def both():
        items = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            items.append(exclusive())
        return items[0] if len(items) == 1 else "(and " + " ".join(items) + ")"

    def exclusive():
        term = factor()
        while peek() == "^":
            take()
            term = f"(xor {term} {factor()})"
        return term

    def factor():
        token = take()
        if token == "!":
            term = f"(not {factor()})"
        elif token == "(":
            term = either()
            if take() != ")":
                raise ValueError(text)
        elif token == "1":
            term = "true"
        elif token == "0":
            term = "false"
        elif token in env:
            term = env[token]
        else:
            raise ValueError(f"{text}: no pin {token}")
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    term = either()
    if position[0] != len(tokens):
        raise ValueError(text)
    return term


class Prover:
    """Proves a net of the new netlist equal to a net of the routed one, both taken
    as functions of the sources (registers, macros, ports) that the two share."""

    def __init__(self, cells, constants):
        self.solver = shutil.which("z3")
        if self.solver is None:
            fail("z3 is not installed: matched nets cannot be proved")
        self.cells = cells
        self.constants = constants
        self.symbols = {}
        self.definitions = {}
        self.sources = {}
        self.counts = {"proved": 0, "differ": 0, "undecided": 0}
        self.undecided = []

    def symbol(self, netlist, net):
        stack = [net]
        while stack:
            current = stack[-1]
            key = (netlist.label, current)
            if key in self.symbols:
                stack.pop()
                continue
            if current in self.constants and current in netlist.ports:
                self.symbols[key] = "true" if self.constants[current] else "false"
                stack.pop()
                continue
            if netlist.is_source(current, self.cells):
                source = netlist.source_key(current)
                if source not in self.sources:
                    self.sources[source] = f"s{len(self.sources)}"
                self.symbols[key] = self.sources[source]
                self.definitions[self.symbols[key]] = (None, [])
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, pins = netlist.instances[name]
            cell = self.cells[master]
            inputs = {key_pin: value for key_pin, value in pins.items()
                      if pin_info(cell, key_pin)[0] != "output"}
            waiting = [value for value in inputs.values() if (netlist.label, value) not in self.symbols]
            if waiting:
                stack.extend(waiting)
                continue
            function = cell["pins"][pin][1]
            env = {key_pin: self.symbols[(netlist.label, value)] for key_pin, value in inputs.items()}
            for variable in re.findall(r"[A-Za-z_]\w*", function):
                env.setdefault(variable, "false")
            symbol = f"n{len(self.symbols)}"
            self.definitions[symbol] = (smt_function(function, env),
                                        [self.symbols[(netlist.label, value)] for value in inputs.values()])
            self.symbols[key] = symbol
            stack.pop()
        return self.symbols[(netlist.label, net)]

    def equal(self, new, new_net, routed, routed_net, inverted):
        """True where proved, False where the nets differ or the proof is undecided."""
        left = self.symbol(new, new_net)
        right = self.symbol(routed, routed_net)
        order = []
        seen = set()
        for root in (left, right):
            stack = [(root, False)]
            while stack:
                symbol, done = stack.pop()
                if done:
                    order.append(symbol)
                    continue
                if symbol in seen or symbol in ("true", "false"):
                    continue
                seen.add(symbol)
                stack.append((symbol, True))
                stack.extend((item, False) for item in self.definitions[symbol][1])
        lines = []
        for symbol in order:
            text = self.definitions[symbol][0]
            if text is None:
                lines.append(f"(declare-const {symbol} Bool)")
            else:
                lines.append(f"(define-fun {symbol} () Bool {text})")
        relation = "=" if inverted else "distinct"
        lines.append(f"(assert ({relation} {left} {right}))")
        lines.append("(check-sat)")
        try:
            result = subprocess.run([self.solver, "-in", f"-T:{PROOF_SECONDS}"], input="\n".join(lines) + "\n",
                                    capture_output=True, text=True, timeout=PROOF_SECONDS + 30)
            verdict = result.stdout.strip().splitlines()[0] if result.stdout.strip() else "none"
        except subprocess.TimeoutExpired:
            verdict = "timeout"
        if verdict == "unsat":
            self.counts["proved"] += 1
            return True
        if verdict == "sat":
            self.counts["differ"] += 1
            return False
        self.counts["undecided"] += 1
        self.undecided.append(f"{new_net} = {'!' if inverted else ''}{routed_net}: {verdict}")
        return False


def popcount(value):
    return bin(value).count("1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that scan rewired")
    parser.add_argument("--constant", nargs="*", default=[], help="PORT=0|1 held in function, such as scan enable")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    functions = {}
    for master, cell in cells.items():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function is not None and not cell["sequential"]:
                functions[(master, pin)] = compile_function(function)

    constants = {}
    for item in arguments.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--constant {item}: give PORT=0 or PORT=1")
        constants[port] = value == "1"
    prover = Prover(cells, constants)

    routed = Netlist(arguments.routed, cells, "routed")
    synthesized = Netlist(arguments.synthesized, cells, "synthesized")
    routed_values = simulate(routed, cells, functions)
    new_values = simulate(synthesized, cells, functions)

    # logic depth of each routed net, so that of nets with equal signatures the
    # shallowest is taken, and not one that differs only under a rare condition
    depth = {}

    def net_depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            driver = routed.driver.get(current)
            if driver is None or driver[0] == "port" or cells[routed.instances[driver[0]][0]]["sequential"]:
                depth[current] = 0
                stack.pop()
                continue
            master, pins = routed.instances[driver[0]]
            inputs = [value for key, value in pins.items() if pin_info(cells[master], key)[0] != "output"]
            pending = [value for value in inputs if value not in depth]
            if pending:
                stack.extend(pending)
                continue
            depth[current] = 1 + max((depth[value] for value in inputs), default=0)
            stack.pop()
        return depth[net]

    # candidate nets of the routed netlist by signature, ports and clocks left out
    repair_names = re.compile(r"^(hold|rebuffer|wire|split|max_cap|max_length|input|output|clkbuf|clkload|place|repeater|buffer|fanout)\d")
    by_signature = {}
    for net, value in routed_values.items():
        if net in routed.ports or net not in routed.driver:
            continue
        ones = popcount(value)
        if ones < RARE or WIDTH - ones < RARE:
            continue
        driver = routed.driver[net]
        rank = (net_depth(net), 1 if repair_names.match(driver[0]) else 0, len(routed.loads[net]))
        for signature, inverted in ((value, False), (~value & MASK, True)):
            by_signature.setdefault(signature, []).append((inverted, rank, net))
    for candidates in by_signature.values():
        candidates.sort()

    # Nets that a new register reaches have changed, even where their signatures
    # agree, since a decoded address is rarely hit by random values.
    new_names = [name for name, (master, pins) in synthesized.instances.items()
                 if cells[master]["sequential"] and name not in routed.instances]
    reached = set()
    frontier = []
    for name in new_names:
        master, pins = synthesized.instances[name]
        for pin, net in pins.items():
            if pin_info(cells[master], pin)[0] == "output":
                frontier.append(net)
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in synthesized.loads.get(net, []):
            if name == "port":
                continue
            master, pins = synthesized.instances[name]
            if cells[master]["sequential"]:
                continue
            for key, value in pins.items():
                if pin_info(cells[master], key)[0] == "output":
                    frontier.append(value)

    def rare(value):
        ones = popcount(value)
        return ones < RARE or WIDTH - ones < RARE

    # sinks whose function changed, and new registers
    changes = []
    new_registers = []
    for name, (master, pins) in synthesized.instances.items():
        cell = cells[master]
        if not cell["sequential"]:
            continue
        old = routed.instances.get(name)
        if old is None:
            new_registers.append(name)
            continue
        for pin, net in pins.items():
            direction = pin_info(cell, pin)[0]
            if direction == "output" or pin in ("CLK", "clk", "SE", "SI"):
                continue
            old_net = old[1].get(pin)
            if old_net is None:
                changes.append((name, pin, net))
            elif routed_values.get(old_net) != new_values.get(net) or net in reached:
                changes.append((name, pin, net))
    for port, direction in synthesized.ports.items():
        if any(fnmatch.fnmatch(port, pattern) for pattern in arguments.inserted):
            continue
        if direction == "output" and (routed_values.get(port) != new_values.get(port) or port in reached):
            changes.append(("port", port, port))
    missing = [name for name, (master, pins) in routed.instances.items()
               if cells[master]["sequential"] and name not in synthesized.instances
               and not re.match(r"^(scan_lockup|clkbuf|clkload)", name) and not master.startswith(("TAPCELL", "FILLER", "DECAP"))]
    if missing:
        fail(f"{len(missing)} registers of the routed netlist are not in the new one, e.g. {missing[:5]}")

    # copy cones
    created_cells = []
    created_nets = []
    connections = []
    realized = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{arguments.prefix}_{kind}_{counter[0]}"

    def realize(net):
        if net in realized:
            return realized[net]
        driver = synthesized.driver.get(net)
        if driver is None:
            fail(f"synthesized net {net} has no driver")
        name, pin = driver
        if name == "port":
            # behind the port's input buffer, as every other load of the port is
            loads = routed.loads.get(net, [])
            buffers = [load for load in loads if load[0] != "port"
                       and routed.instances[load[0]][0].startswith("BUF")]
            if len(loads) != 1 or len(buffers) != 1:
                fail(f"input port {net} does not drive a single port buffer")
            buffer = routed.instances[buffers[0][0]]
            realized[net] = buffer[1]["Y"]
            return realized[net]
        master, pins = synthesized.instances[name]
        if cells[master]["sequential"]:
            if name in routed.instances:
                old_net = routed.instances[name][1].get(pin)
                if old_net is None:
                    fail(f"{name}/{pin} is not connected in the routed netlist")
                realized[net] = old_net
                return old_net
            result = new_name("q")
            realized[net] = result
            return result
        value = new_values[net]
        match = None
        if net not in reached and not rare(value):
            for inverted, rank, old_net in by_signature.get(value, [])[:MATCH_TRIES]:
                if prover.equal(synthesized, net, routed, old_net, inverted):
                    match = (old_net, inverted)
                    break
        if match is not None:
            old_net, inverted = match
            if not inverted:
                realized[net] = old_net
                return old_net
            inverter = new_name("inv")
            output = new_name("net")
            created_cells.append((inverter, "INVx1_ASAP7_75t_R"))
            created_nets.append(output)
            connections.append((inverter, "A", old_net))
            connections.append((inverter, "Y", output))
            realized[net] = output
            return output
        cell_name = new_name("cell")
        output = None
        realized[net] = None
        created_cells.append((cell_name, master))
        for cell_pin, cell_net in pins.items():
            direction = pin_info(cells[master], cell_pin)[0]
            if direction == "output":
                if cell_net == net:
                    output = new_name("net")
                    created_nets.append(output)
                    connections.append((cell_name, cell_pin, output))
                    realized[cell_net] = output
                elif synthesized.loads.get(cell_net):
                    other = new_name("net")
                    created_nets.append(other)
                    connections.append((cell_name, cell_pin, other))
                    realized[cell_net] = other
        for cell_pin, cell_net in pins.items():
            direction = pin_info(cells[master], cell_pin)[0]
            if direction != "output":
                source = realize(cell_net)
                if source is None:
                    fail(f"combinational loop through {name}")
                connections.append((cell_name, cell_pin, source))
        return output

    registers = []
    for name in sorted(new_registers):
        master, pins = synthesized.instances[name]
        registers.append((name, master))
        for pin, net in pins.items():
            direction = pin_info(cells[master], pin)[0]
            if direction == "output":
                output = realize(net)
                created_nets.append(output)
                connections.append((name, pin, output))
            elif pin in ("CLK", "clk"):
                continue
            else:
                connections.append((name, pin, realize(net)))
    clocks = []
    for name, master in registers:
        net = synthesized.instances[name][1].get("CLK")
        root = net
        while root is not None and root in synthesized.driver:
            driver, pin = synthesized.driver[root]
            if driver == "port":
                root = f"port:{pin}"
                break
            driver_master = synthesized.instances[driver][0]
            if driver_master.startswith("ICG"):
                root = f"gate:{driver}"
                break
            inputs = [value for key, value in synthesized.instances[driver][1].items() if key == "A"]
            if not inputs:
                fail(f"clock of {name} passes {driver_master}")
            root = inputs[0]
        clocks.append((name, root))

    # a changed output keeps its port buffer, whose input moves to the new logic
    reconnections = []
    for name, pin, net in changes:
        if name == "port":
            driver = routed.driver.get(pin)
            if driver is None or driver[0] == "port":
                fail(f"output port {pin} has no driver in the routed netlist")
            buffer, output = driver
            buffer_master, buffer_pins = routed.instances[buffer]
            inputs = [key for key in buffer_pins if pin_info(cells[buffer_master], key)[0] != "output"]
            if not buffer_master.startswith("BUF") or inputs != ["A"]:
                fail(f"output port {pin} is driven by {buffer_master}, not a port buffer")
            source = synthesized.driver.get(net)
            reconnections.append((buffer, "A", realize(net)))
            continue
        reconnections.append((name, pin, realize(net)))

    # logic of the routed netlist left driving nothing
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for name, pin, net in connections + reconnections:
        if net in routed.driver and (name, pin) not in routed.loads.get(net, []):
            load_count[net] = load_count.get(net, 0) + 1
    for name, pin, net in reconnections:
        old_net = routed.instances[name][1].get(pin)
        if old_net is not None:
            load_count[old_net] -= 1
    removed = []
    queue = [net for net, count in load_count.items() if count == 0]
    while queue:
        net = queue.pop()
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port" or net in routed.ports:
            continue
        name = driver[0]
        master, pins = routed.instances[name]
        if cells[master]["sequential"] or name in removed:
            continue
        outputs = [value for key, value in pins.items() if pin_info(cells[master], key)[0] == "output"]
        if any(load_count.get(output, 0) > 0 for output in outputs):
            continue
        removed.append(name)
        for key, value in pins.items():
            if pin_info(cells[master], key)[0] != "output":
                load_count[value] -= 1
                if load_count[value] == 0:
                    queue.append(value)

    created_nets = sorted(set(net for net in created_nets if net is not None))
    with open(arguments.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py from the routed and the synthesized netlist\n")
        handle.write("set eco_registers {\n" + "".join(f"  {{{{{name}}} {master}}}\n" for name, master in registers) + "}\n")
        handle.write("set eco_cells {\n" + "".join(f"  {{{name} {master}}}\n" for name, master in created_cells) + "}\n")
        handle.write("set eco_nets {\n" + "".join(f"  {{{net}}}\n" for net in created_nets) + "}\n")
        handle.write("set eco_connections {\n" + "".join(f"  {{{{{inst}}} {pin} {{{net}}}}}\n" for inst, pin, net in connections) + "}\n")
        handle.write("set eco_reconnections {\n" + "".join(f"  {{{{{inst}}} {pin} {{{net}}}}}\n" for inst, pin, net in reconnections) + "}\n")
        handle.write("set eco_removed {\n" + "".join(f"  {{{name}}}\n" for name in removed) + "}\n")
        handle.write("set eco_clocks {\n" + "".join(f"  {{{{{name}}} {{{root}}}}}\n" for name, root in clocks) + "}\n")
    masters = defaultdict(int)
    for name, master in created_cells:
        masters[master] += 1
    summary = {
        "registers_added": len(registers),
        "cells_added": len(created_cells),
        "cells_removed": len(removed),
        "pins_reconnected": len(reconnections),
        "changed_pins": [f"{name}/{pin}" for name, pin, net in changes],
        "nets_created": len(created_nets),
        "routed_nets_tapped": len(set(net for inst, pin, net in connections + reconnections
                                       if net in routed_values)),
        "clock_roots": sorted(set(root for name, root in clocks)),
        "matches": prover.counts,
        "matches_undecided": prover.undecided,
        "masters": dict(sorted(masters.items())),
        "removed": sorted(removed),
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"eco_patch: {len(registers)} registers and {len(created_cells)} cells to add, "
          f"{len(reconnections)} pins to reconnect, {len(removed)} cells to remove; "
          f"candidate nets {prover.counts['proved']} proved equal, {prover.counts['differ']} differ, "
          f"{prover.counts['undecided']} undecided")


if __name__ == "__main__":
    main()
