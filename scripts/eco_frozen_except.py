"""Write the except list of the ECO's [frozen] table from the patch derivation.

The list holds the name patterns of the new registers (given on the command line)
and every cell of the routed netlist that the patch removes, as patch.json lists
them. It replaces the lines between the markers in the sign-off configuration, so
that the configuration names exactly the cells that the derivation removed.
"""
import argparse
import json
import sys

BEGIN = "# except: written by scripts/eco_frozen_except.py from patch.json\n"
END = "# end of except\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch.json of scripts/eco_patch.py")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    parser.add_argument("--registers", nargs="+", required=True, help="name patterns of the new registers")
    parser.add_argument("--check", action="store_true", help="fail where the configuration differs, write nothing")
    arguments = parser.parse_args()

    with open(arguments.patch) as handle:
        removed = json.load(handle).get("removed")
    if removed is None:
        sys.exit("eco_frozen_except: patch.json has no list of removed cells")
    names = list(arguments.registers) + sorted(removed)
    lines = []
    line = "except = ["
    for index, name in enumerate(names):
        item = f'"{name}"' + ("," if index < len(names) - 1 else "]")
        if len(line) + len(item) + 1 > 100:
            lines.append(line.rstrip() + "\n")
            line = "          "
        line += item + " "
    lines.append(line.rstrip() + "\n")

    with open(arguments.config) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"eco_frozen_except: {arguments.config} lacks the markers of the except list")
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    updated = head + BEGIN + "".join(lines) + END + tail
    if arguments.check:
        if updated != text:
            sys.exit(f"eco_frozen_except: the except list of {arguments.config} differs from {arguments.patch}")
        print(f"eco_frozen_except: {arguments.config} lists the {len(removed)} removed cells")
        return
    with open(arguments.config, "w") as handle:
        handle.write(updated)
    print(f"eco_frozen_except: {len(arguments.registers)} register patterns and {len(removed)} removed cells written")


if __name__ == "__main__":
    main()
