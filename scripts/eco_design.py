"""Write the design description of the patched copy with paths from the project's root."""
import json
import os
import sys

source, original, target = sys.argv[1:4]
design = json.load(open(original))


def rooted(path):
    return os.path.join(source, path)


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design.get("inc") or []]
bench = design["bench"]
bench["files"] = [rooted(path) for path in bench["files"]]
bench["inc"] = [rooted(path) for path in bench.get("inc") or []]
bench["data"] = [rooted(path) for path in bench.get("data") or []]
for key in ("spec", "model"):
    if design.get(key) and not design[key].startswith("doc/"):
        design[key] = rooted(design[key])

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
