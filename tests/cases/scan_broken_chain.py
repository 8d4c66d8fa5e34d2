#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan"))
import chains  # noqa: E402

CHAIN = 3


# flops from the scan output back, with the net on each SI pin
def flops_of(netlist, chain):
    driven = chains.drivers(netlist)
    port = f"{chains.SCAN_OUT}[{chain}]"
    net = netlist.aliases.get(port, port)
    flops = []
    while net in driven:
        name, cell = driven[net]
        output, follow, _ = chains.stage(cell)
        net = netlist.instances[name][1][follow]
        if output == "QN":
            flops.append((name, net))
        net = netlist.aliases.get(net, net)
    return flops


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def main(source, target):
    text = Path(source).read_text()
    netlist = chains.Netlist(source)
    flops = flops_of(netlist, CHAIN)

    # The SI pin of a flop in the middle of the chain moves onto its predecessor's SI net,
    # so the chain loses one stage and its polarity flips.
    for index in range(len(flops) // 2, len(flops) - 1):
        name, net = flops[index]
        previous, previous_net = flops[index + 1]
        if netlist.instances[previous][1].get("QN") == net:
            break
    else:
        sys.exit(f"chain {CHAIN}: no two adjacent flops")

    found = re.search(rf"\s{re.escape(written(name))}\s*\(", text)
    if not found:
        sys.exit(f"{name}: not found in {source}")
    start = found.start()
    end = text.index(";", start)
    statement, count = re.subn(rf"\.SI\(\s*{re.escape(written(net))}\s*\)", f".SI({written(previous_net)})",
                               text[start:end])
    if count != 1:
        sys.exit(f"{name}: no SI pin on {net}")
    Path(target).write_text(text[:start] + statement + text[end:])
    print(f"chain {CHAIN}: SI of {name} moved from {net} to {previous_net}, skipping {previous}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: scan_broken_chain.py NETLIST OUT")
    main(sys.argv[1], sys.argv[2])
