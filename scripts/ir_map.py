#!/usr/bin/env python3
# Draws doc/ir_map.png (make ir-map): the static drop of a sign-off run on VDD and
# VSS over the final layout, with the bumps, the macros and each rail's worst point.
import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib

import numpy

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")
BIN_UM = 1.0


class MapError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_report(path):
    with open(path) as text:
        try:
            report = json.load(text)
        except json.JSONDecodeError as error:
            raise MapError(f"{path}: {error}") from None
    figures = report.get("figures", {})
    for key in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise MapError(f"{path}: no figure {key}")
    if figures["ir_drop_pct"] <= 0:
        raise MapError(f"{path}: ir_drop_pct is {figures['ir_drop_pct']}")

    # per-rail items, e.g. "1.4177 % (at most 2.4), 9.92 mV at u_core.u_macro (246.824, 35.52)"
    pattern = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.(\d+))?) mV at (\S+) "
                         r"\((-?\d+(?:\.\d+)?), (-?\d+(?:\.\d+)?)\)$")
    items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    rails = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        if text is None:
            raise MapError(f"{path}: no ir item drop/{rail}")
        match = pattern.match(text)
        if not match:
            raise MapError(f"{path}: unparsed ir item drop/{rail}: {text}")
        percent, limit, millivolts, decimals, instance, x, y = match.groups()
        rails[rail] = {
            "percent": float(percent),
            "percent_text": percent,
            "limit": float(limit),
            "millivolts": float(millivolts),
            "millivolts_text": millivolts,
            "millivolts_step": 10.0 ** -len(decimals or ""),
            "instance": unescape(instance),
            "point": (float(x), float(y)),
        }
    return report, rails


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header != COLUMNS:
            raise MapError(f"{path}: header {header}, expected {COLUMNS}")
        for row in rows:
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                values = [float(row[3]), float(row[4]), float(row[5])]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise MapError(f"{path}:{rows.line_num}: unparsed row {row}") from None
            names.append(unescape(row[0]))
            xs.append(values[0])
            ys.append(values[1])
            volts.append(values[2])
    if not names:
        raise MapError(f"{path}: no nodes")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    if not sizes:
        raise MapError(f"no macro SIZE in {', '.join(paths)}")
    return sizes


def read_layout(path, sizes):
    """The die box and every placed macro's box in um, from the DEF's COMPONENTS."""
    units = None
    die = None
    macros = {}
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [float(words[index]) for index in (2, 3, 6, 7)]
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if len(statement) > 2 and statement[2] in sizes:
                if "(" not in statement:
                    raise MapError(f"{path}: macro {statement[1]} is not placed")
                at = statement.index("(")
                x, y = float(statement[at + 1]), float(statement[at + 2])
                orient = statement[at + 4]
                width, height = sizes[statement[2]]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros[unescape(statement[1])] = (statement[2], x / units, y / units, width, height)
            statement = []
        else:
            raise MapError(f"{path}: no END COMPONENTS")
    if units is None or die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    if not macros:
        raise MapError(f"{path}: no component of {', '.join(sorted(sizes))}")
    return [value / units for value in die], macros


def check_layout_input(report, path):
    """The layout must be the one the sign-off run read."""
    inputs = report.get("inputs", {})
    names = [name for name in inputs if name == path or os.path.basename(name) == os.path.basename(path)]
    if not names:
        raise MapError(f"the report lists no layout {os.path.basename(path)} among its inputs")
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in (inputs[name] for name in names):
        raise MapError(f"{path} is not the layout the sign-off run read")


def read_bumps(path):
    """Bump centres per rail, from the sign-off sources (points along the straps under each pad)."""
    with open(path, "rb") as data:
        try:
            config = tomllib.load(data)
        except tomllib.TOMLDecodeError as error:
            raise MapError(f"{path}: {error}") from None
    sources = config.get("power", {}).get("sources", {})
    bumps = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise MapError(f"{path}: no power.sources.{rail}")
        try:
            points = [(float(x), float(y)) for layer, x, y in points]
        except (TypeError, ValueError):
            raise MapError(f"{path}: unparsed power.sources.{rail}") from None

        # A pad's points lie 5 um apart across its straps and 6 um apart along them,
        # and pads of one net are 50 um or more apart.
        groups = []
        for point in points:
            for group in groups:
                if any(math.dist(point, other) < 15 for other in group):
                    group.append(point)
                    break
            else:
                groups.append([point])
        bumps[rail] = [(sum(x for x, y in group) / len(group), sum(y for x, y in group) / len(group)) for group in groups]
    return bumps


def rail_drops(rail, volts, supply):
    drops = supply - volts if rail == "VDD" else volts
    if drops.min() < -0.1 * supply or drops.max() > supply:
        raise MapError(f"{rail}: node voltages outside the supply")
    return 100 * drops / supply


def compare(rail, figure, names, xs, ys, percents, supply):
    worst = percents.max()
    millivolts = worst * supply * 10
    print(f"ir_map: {rail} drop {worst:.4f}% ({millivolts:.3f} mV) in the voltage file, "
          f"{figure['percent_text']}% ({figure['millivolts_text']} mV) at {figure['instance']} in the report")
    if abs(worst - figure["percent"]) > 0.5e-4 + 1e-9:
        raise MapError(f"{rail}: the voltage file's worst drop {worst:.4f}% is not the report's {figure['percent_text']}%")
    if abs(millivolts - figure["millivolts"]) > figure["millivolts_step"] / 2 + 1e-9:
        raise MapError(f"{rail}: the voltage file's worst drop {millivolts:.3f} mV is not the report's {figure['millivolts_text']} mV")
    for index in numpy.flatnonzero(percents == worst):
        if names[index] == figure["instance"] and math.dist((xs[index], ys[index]), figure["point"]) < 1e-3:
            return index
    raise MapError(f"{rail}: the voltage file's worst point is not at {figure['instance']} {figure['point']}")


def draw(options, die, macros, bumps, maps, limit, power_mw):
    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import patheffects, pyplot
    from matplotlib.colors import Normalize
    from matplotlib.patches import Rectangle

    colours = matplotlib.colormaps["YlOrRd"].copy()
    colours.set_bad("#d9d9d9")
    norm = Normalize(0, limit)
    x0, y0, x1, y1 = die
    columns = int(math.ceil((x1 - x0) / BIN_UM))
    rows = int(math.ceil((y1 - y0) / BIN_UM))

    # a strip has its rails one above the other, a squarer block side by side
    if (x1 - x0) / (y1 - y0) >= 3:
        figure, axes = pyplot.subplots(2, 1, figsize=(9.6, 5.6), dpi=110, layout="constrained")
    else:
        figure, axes = pyplot.subplots(1, 2, figsize=(11.0, 4.2), dpi=110, layout="constrained")
    for axis, rail in zip(axes, RAILS):
        names, xs, ys, percents, worst = maps[rail]

        # worst drop a bin over the standard cells, the macros drawn whole below
        cells = numpy.array([name not in macros for name in names])
        grid = numpy.full(rows * columns, -1.0)
        column = numpy.clip(((xs[cells] - x0) / BIN_UM).astype(int), 0, columns - 1)
        row = numpy.clip(((ys[cells] - y0) / BIN_UM).astype(int), 0, rows - 1)
        numpy.maximum.at(grid, row * columns + column, percents[cells])
        grid = numpy.ma.masked_less(grid.reshape(rows, columns), 0)
        axis.imshow(grid, origin="lower", extent=(x0, x0 + columns * BIN_UM, y0, y0 + rows * BIN_UM),
                    cmap=colours, norm=norm, interpolation="nearest")

        # a macro is one node of the grid
        node = {name: percent for name, percent in zip(names, percents) if name in macros}
        for name, (master, x, y, width, height) in macros.items():
            if name not in node:
                raise MapError(f"{rail}: macro {name} has no node in the voltage file")
            axis.add_patch(Rectangle((x, y), width, height, facecolor=colours(norm(node[name])),
                                     edgecolor="black", linewidth=0.8))

        bump_x, bump_y = zip(*bumps[rail])
        axis.scatter(bump_x, bump_y, s=28, marker="o", facecolor="white", edgecolor="black", linewidth=0.8,
                     zorder=3, label="bump of the rail")
        axis.scatter([xs[worst]], [ys[worst]], s=90, marker="*", color="#1f4e9c", edgecolor="white",
                     linewidth=0.6, zorder=4, label="worst point")
        axis.annotate(f"{percents[worst]:.2f}%", (xs[worst], ys[worst]), xytext=(6, -12),
                      textcoords="offset points", color="#1f4e9c", fontsize=8, weight="bold",
                      path_effects=[patheffects.withStroke(linewidth=2, foreground="white")])

        axis.set_xlim(x0, x1)
        axis.set_ylim(y0, y1)
        axis.set_aspect("equal")
        axis.tick_params(labelsize=7)
        axis.set_title(f"{rail}: worst {percents[worst]:.2f}% ({percents[worst] * maps['supply'] * 10:.2f} mV) "
                       f"at {names[worst]}", fontsize=8.5)
    axes[1].set_xlabel("x (um)", fontsize=7)

    handles, labels = axes[0].get_legend_handles_labels()
    handles.append(Rectangle((0, 0), 1, 1, facecolor="#d9d9d9"))
    labels.append("no grid node (halo, margin)")
    figure.legend(handles, labels, loc="outside lower left", ncol=3, fontsize=7.5, frameon=False)

    bar = figure.colorbar(matplotlib.cm.ScalarMappable(norm=norm, cmap=colours), ax=axes, shrink=0.9, pad=0.01)
    bar.set_label(f"static drop, % of {maps['supply']:.2f} V (top of scale = limit)", fontsize=7.5)
    bar.ax.tick_params(labelsize=7)
    figure.suptitle(f"Static drop, run {options.run}, {power_mw:.1f} mW workload power (estimate)", fontsize=10)
    figure.savefig(options.output)
    pyplot.close(figure)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder with report.json and ir/")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros")
    parser.add_argument("--config", required=True, help="sign-off configuration with power.sources")
    parser.add_argument("--run", required=True, help="run name for the title")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    report, rails = read_report(os.path.join(options.signoff, "report.json"))
    figures = report["figures"]

    # The report states no supply, but its worst drop in millivolts and in percent fixes it.
    supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100 / 1000
    limits = {rails[rail]["limit"] for rail in RAILS}
    if len(limits) != 1:
        raise MapError(f"the rails have limits {sorted(limits)}")
    limit = limits.pop()
    print(f"ir_map: supply {supply:.3f} V from the report, limit {limit}%")

    check_layout_input(report, options.layout)
    die, macros = read_layout(options.layout, macro_sizes(options.lef))
    bumps = read_bumps(options.config)
    print(f"ir_map: {len(macros)} macros, bumps " + ", ".join(f"{len(bumps[rail])} {rail}" for rail in RAILS))

    maps = {"supply": supply}
    for rail in RAILS:
        names, xs, ys, volts = read_voltages(os.path.join(options.signoff, "ir", f"{rail}.voltage.csv"))
        percents = rail_drops(rail, volts, supply)
        worst = compare(rail, rails[rail], names, xs, ys, percents, supply)
        maps[rail] = (names, xs, ys, percents, worst)

    both = max(maps[rail][3].max() for rail in RAILS)
    print(f"ir_map: worst of both rails {both:.4f}%, report figure ir_drop_pct {figures['ir_drop_pct']:.4f}%")
    if abs(both * supply * 10 - figures["ir_drop_mv"]) > 0.5e-3 + 1e-9:
        raise MapError(f"the worst of both rails {both:.4f}% is not the report's ir_drop_pct {figures['ir_drop_pct']:.4f}%")

    draw(options, die, macros, bumps, maps, limit, figures["power_mw"])
    print(f"ir_map: wrote {options.output} ({os.path.getsize(options.output) // 1024} kB)")


if __name__ == "__main__":
    try:
        main()
    except (MapError, OSError, KeyError, ValueError, IndexError, ImportError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        print("ir_map: FAIL", file=sys.stderr)
        sys.exit(1)
