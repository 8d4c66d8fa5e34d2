#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CHAINS = 8
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

# the project's own models stand in for these kit cells
OWN_MODELS = {"ICGx1_ASAP7_75t_R", "fakeram7_128x64", "fakeram_256x128"}


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[^\s\w]", text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


# instances, their pins and the aliases of assign statements
class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.aliases = {}
        try:
            self.read(tokens(Path(path).read_text()), path)
        except (IndexError, ValueError):
            raise NetlistError(f"{path}: cut short") from None

    def read(self, words, path):
        position = 0
        while words[position] != "module":
            position += 1
        position = words.index(";", position) + 1
        declarations = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
        while position < len(words) and words[position] != "endmodule":
            word = words[position]
            if word in declarations:
                position = words.index(";", position) + 1
            elif word == "assign":
                end = words.index(";", position)
                statement = words[position + 1:end]
                if len(statement) != 3 or statement[1] != "=":
                    raise NetlistError(f"{path}: unread assign {' '.join(statement)}")
                self.aliases[bare(statement[0])] = bare(statement[2])
                position = end + 1
            else:
                position = self.read_instance(words, position, path)
        if position >= len(words):
            raise NetlistError(f"{path}: no endmodule")
        if not self.instances:
            raise NetlistError(f"{path}: no instances")
        if "module" in words[position:]:
            raise NetlistError(f"{path}: more than one module, the netlist is not flat")

    def read_instance(self, words, position, path):
        cell, name = words[position], bare(words[position + 1])
        if words[position + 2] != "(":
            raise NetlistError(f"{path}: unread statement at {cell} {name}")
        pins = {}
        position += 3
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise NetlistError(f"{path}: unread connection of {name}")
            pin = words[position + 1]
            end = words.index(")", position + 3)
            net = words[position + 3:end]
            if len(net) == 1:
                pins[pin] = bare(net[0])
            elif net and (net[0] != "{" or net[-1] != "}"):
                raise NetlistError(f"{path}: unread net on {name}.{pin}")
            position = end + 1
        if words[position + 1] != ";":
            raise NetlistError(f"{path}: no ';' after {name}")
        self.instances[name] = (cell, pins)
        return position + 2

    def cells(self):
        return {cell for cell, pins in self.instances.values()}


# chain stages: output pin, input pin followed back, whether it inverts
def stage(cell):
    if re.match(r"SDF[HL]x\d+_ASAP7", cell):
        return "QN", "SI", True
    if re.match(r"D[HL]Lx\d+_ASAP7", cell):
        return "Q", "D", False
    if re.match(r"(BUF|HB)\w*_ASAP7", cell):
        return "Y", "A", False
    if re.match(r"INV\w*_ASAP7", cell):
        return "Y", "A", True
    return None


def drivers(netlist):
    driven = {}
    for name, (cell, pins) in netlist.instances.items():
        kind = stage(cell)
        if kind and kind[0] in pins:
            driven[pins[kind[0]]] = (name, cell)
    return driven


# from the scan output back to the scan input
def trace(netlist, chain, driven):
    net = netlist.aliases.get(f"{SCAN_OUT}[{chain}]", f"{SCAN_OUT}[{chain}]")
    flops, latches, inversions, seen = 0, 0, 0, set()
    while True:
        net = netlist.aliases.get(net, net)
        if net == f"{SCAN_IN}[{chain}]":
            return flops, latches, inversions, None
        if net not in driven:
            return flops, latches, inversions, f"net {net} is driven by no chain stage"
        name, cell = driven[net]
        if name in seen:
            return flops, latches, inversions, f"loop at {name}"
        seen.add(name)
        output, follow, inverts = stage(cell)
        if output == "QN":
            flops += 1
        elif follow == "D":
            latches += 1
        inversions += inverts
        net = netlist.instances[name][1].get(follow)
        if net is None:
            return flops, latches, inversions, f"{name} has no {follow}"


def read_report(path):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "flops", "latches"]:
        raise NetlistError(f"{path}: no chain table")
    for line in lines[1:]:
        fields = line.split()
        if fields and fields[0].isdigit():
            if len(fields) < 4 or not fields[1].isdigit() or not fields[2].isdigit():
                raise NetlistError(f"{path}: unread line '{line}'")
            chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
        elif not line.startswith("flops "):
            raise NetlistError(f"{path}: unread line '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        raise NetlistError(f"{path}: chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


# a line a chain: chain, length, polarity, traced flops and latches, fault
def command_trace(netlist_path, report_path, out_path):
    report = read_report(report_path)
    netlist = Netlist(netlist_path)
    driven = drivers(netlist)
    broken = 0
    lines = []
    for chain in range(CHAINS):
        flops, latches, inversions, fault = trace(netlist, chain, driven)
        length, lockups = report[chain]
        if fault is None and (flops, latches) != (length, lockups):
            fault = f"traced {flops} flops and {latches} latches, reported {length} and {lockups}"
        # a broken chain is still simulated, with the reported length and the flops' own polarity
        polarity = inversions % 2 if fault is None else length % 2
        lines.append(f"{chain} {length} {polarity} {flops} {latches} {fault or 'whole'}")
        if fault:
            broken += 1
    Path(out_path).write_text("\n".join(lines) + "\n")
    return broken


def read_models(directory):
    modules, primitives = {}, {}
    files = sorted(Path(directory).glob("asap7sc7p5t_*.v")) + [Path(directory) / "empty.v"]
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, flags=re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    if not modules or not primitives:
        raise NetlistError(f"{directory}: no cell models")
    return modules, primitives


# The kit has Verilog models for RVT cells only. LVT and SLVT cells get renamed copies,
# because they share the function of their RVT twins.
def command_cells(netlist_path, kit_dir, out_path):
    modules, primitives = read_models(kit_dir)
    netlist = Netlist(netlist_path)
    parts = [f"`timescale 1ns/10ps\n{text}\n" for text in primitives.values()]
    missing = []
    for cell in sorted(netlist.cells() - OWN_MODELS):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "_ASAP7_75t_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        text = re.sub(rf"^module\s+{base}\b", f"module {cell}", modules[base], count=1)
        parts.append(f"`timescale 1ns/10ps\n`celldefine\n{text}\n`endcelldefine\n")
    if missing:
        raise NetlistError(f"no model for {', '.join(missing)}")
    Path(out_path).write_text("\n".join(parts))


USAGE = """usage: chains.py trace NETLIST CHAIN_REPORT OUT
       chains.py cells NETLIST KIT_MODEL_DIR OUT"""


def main(argv):
    commands = {"trace": (command_trace, 3), "cells": (command_cells, 3)}
    if len(argv) < 2 or argv[1] not in commands or len(argv) != commands[argv[1]][1] + 2:
        sys.exit(USAGE)
    function = commands[argv[1]][0]
    for path in argv[2:-1]:
        if not Path(path).exists():
            print(f"{argv[1]}: {path} is missing", file=sys.stderr)
            return 2
    try:
        result = function(*argv[2:])
    except (NetlistError, OSError) as error:
        print(f"{argv[1]}: {error}", file=sys.stderr)
        return 2
    # exit 3 tells a broken chain from a failure to read
    return 3 if result else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
