#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# the first flop of the rst_n synchronizer, with its D input tied to the inactive level
FLOP = r"\u_rst_sync.first_n$_DFF_P_"


def main(source, target):
    text = Path(source).read_text()
    start = text.find(f" {FLOP} ")
    if start < 0:
        sys.exit(f"reset_sync_open: no instance {FLOP} in {source}")
    end = text.index(";", start)
    instance, count = re.subn(r"\.D\([^()]*\)", ".D(1'b1)", text[start:end])
    if count != 1:
        sys.exit(f"reset_sync_open: {FLOP} has {count} D pins")
    Path(target).write_text(text[:start] + instance + text[end:])


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: reset_sync_open.py NETLIST OUT")
    main(sys.argv[1], sys.argv[2])
