"""Write the design description of a grade from design.json and the grade's clk period."""
import json
import re
import sys

original, period_file, constraints, target = sys.argv[1:5]

match = re.search(r"^set clk_period (\d+(?:\.\d+)?)\s*$", open(period_file).read(), re.M)
if not match:
    sys.exit(f"grade_design: no 'set clk_period' line in {period_file}")
period_ns = float(match.group(1)) / 1000.0

design = json.load(open(original))
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"grade_design: {original} describes clk {len(clocks)} times")
clocks[0]["period_ns"] = period_ns
clocks[0]["target_ns"] = period_ns
design["flow"]["sdc"] = [constraints]

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
