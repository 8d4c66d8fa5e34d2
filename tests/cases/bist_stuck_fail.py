#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# the fail flag of macro 3 in the BIST, with its D input stuck at 1
FLOP = r"\u_core.u_bist.fail[3]$_DFFE_PP_"


def main(source, target):
    text = Path(source).read_text()
    start = text.find(f" {FLOP} ")
    if start < 0:
        sys.exit(f"bist_stuck_fail: no instance {FLOP} in {source}")
    end = text.index(";", start)
    instance, count = re.subn(r"\.D\([^()]*\)", ".D(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"bist_stuck_fail: {FLOP} has {count} D pins")
    Path(target).write_text(text[:start] + instance + text[end:])


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: bist_stuck_fail.py NETLIST OUT")
    main(sys.argv[1], sys.argv[2])
