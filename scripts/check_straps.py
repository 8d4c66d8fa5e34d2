#!/usr/bin/env python3
import argparse
import sys


class CheckError(Exception):
    pass


# special wiring of one DEF: (net, layer, width, shape, points) of every wire, vias left out
def straps(path, layers):
    wires = set()
    vias = 0
    net = None
    inside = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SPECIALNETS":
                inside = True
                continue
            if not inside:
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                return wires, vias
            if words[0] == "-":
                net = words[1]
                continue
            if words[0] not in ("+", "NEW") or len(words) < 3:
                continue
            if words[0] == "+":
                if words[1] != "ROUTED":
                    continue
                words = words[1:]
            layer, width = words[1], words[2]
            if layer not in layers:
                continue
            points = []
            rest = words[3:]
            index = 0
            shape = ""
            while index < len(rest):
                if rest[index] == "+" and index + 2 < len(rest) and rest[index + 1] == "SHAPE":
                    shape = rest[index + 2]
                    index += 3
                elif rest[index] == "(":
                    if index + 3 >= len(rest) or rest[index + 3] != ")":
                        raise CheckError(f"{path}:{number}: unparsed point: {line.strip()}")
                    points.append((rest[index + 1], rest[index + 2]))
                    index += 4
                else:
                    break
            if net is None or not points:
                raise CheckError(f"{path}:{number}: unparsed wire: {line.strip()}")
            if index < len(rest) and rest[index] != ";":
                vias += 1
                continue
            if len(points) != 2:
                raise CheckError(f"{path}:{number}: a wire of {len(points)} points: {line.strip()}")
            # a wire's second point repeats coordinates as '*'
            first, second = points
            second = tuple(a if b == "*" else b for a, b in zip(first, second))
            wires.add((net, layer, width, shape, first, second))
    raise CheckError(f"{path}: no SPECIALNETS section" if not inside else f"{path}: SPECIALNETS does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    options = parser.parse_args()

    start, start_vias = straps(options.start, options.layers)
    layout, layout_vias = straps(options.layout, options.layers)
    if not start:
        raise CheckError(f"{options.start}: no supply wires on {' '.join(options.layers)}")
    print(f"check_straps: {len(start)} supply wires on {' '.join(options.layers)} in {options.start}, "
          f"{len(layout)} in {options.layout} (vias placed on these layers left out: {start_vias}, {layout_vias})")
    missing = sorted(start - layout)
    added = sorted(layout - start)
    for kind, wires in (("missing", missing), ("added", added)):
        for net, layer, width, shape, first, second in wires[:10]:
            print(f"  {kind} {net} {layer} width {width} {shape} ({' '.join(first)}) ({' '.join(second)})")
    if missing or added:
        print(f"check_straps: {len(missing)} wires missing, {len(added)} added")
        print("check_straps: FAIL")
        sys.exit(1)
    print("check_straps: PASS")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        print(f"check_straps: {error}")
        print("check_straps: FAIL")
        sys.exit(1)
