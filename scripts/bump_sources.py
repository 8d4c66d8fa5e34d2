#!/usr/bin/env python3
import argparse
import sys

# M9 straps: VSS every MESH_PITCH from MESH_FIRST, VDD half a pitch on
MESH_PITCH = 5.0
MESH_FIRST = 4.66
PAD_REACH = 7.0
PAD_POINTS = (-6.0, 0.0, 6.0)

# release 1.0: two staggered rows at the package's 50 um pitch, nets alternating along each row
PITCH = 50.0
BASE_ROWS = ["23.06:14.66:VSS,VDD", "73.06:39.66:VDD,VSS"]
BASE_DIE_WIDTH = 372.816
CORE_MARGIN = 2.16
MESH_WIDTH = 1.4


# the mesh stops at the core's edge
def straps(net, die_width):
    first = MESH_FIRST if net == "VSS" else MESH_FIRST + MESH_PITCH / 2
    x = first
    while x + MESH_WIDTH / 2 <= die_width - CORE_MARGIN:
        yield x
        x += MESH_PITCH


def main():
    parser = argparse.ArgumentParser(description="sign-off supply sources under the bumps")
    parser.add_argument("--die-width", type=float, default=BASE_DIE_WIDTH)
    parser.add_argument("--row", action="append", metavar="Y:FIRST_X:NET,NET",
                        help="a bump row: its y, the x of its first bump and the nets in turn")
    args = parser.parse_args()

    sources = {"VDD": [], "VSS": []}
    for row in args.row or BASE_ROWS:
        y, start, nets = row.split(":")
        y, start, nets = float(y), float(start), nets.split(",")
        column = 0
        x = start
        while x < args.die_width:
            net = nets[column % 2]
            under = [strap for strap in straps(net, args.die_width) if abs(strap - x) <= PAD_REACH]
            if not under:
                sys.exit(f"bump_sources: no {net} strap under the bump at {x:.2f}, {y:.2f}")
            for strap in under:
                for dy in PAD_POINTS:
                    sources[net].append(f'["M9", {strap:.2f}, {y + dy:.2f}]')
            column += 1
            x += PITCH
    for net in ("VDD", "VSS"):
        rows = [", ".join(sources[net][i:i + 4]) for i in range(0, len(sources[net]), 4)]
        print(f"sources.{net} = [" + ",\n               ".join(rows) + "]")


main()
