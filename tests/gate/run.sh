#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
  echo "$1"
  echo "GATE FAIL"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: run.sh NETLIST [PATCH]"
netlist=$1
patch=${2:-}
build=${GATE_BUILD:-build/gate/run}
sim=${GATE_SIM:-}
run=${GATE_RUN:-+test=bist}
limit=${GATE_TIMEOUT:-900}
kit=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/verilog/stdcell

[ -n "$sim" ] || fail "no simulator: GATE_SIM is unset; run through make"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -d "$kit" ] || fail "missing cell models in $kit"
[ -f design.json ] || fail "missing design.json"
rm -rf "$build"
mkdir -p "$build"

# a bad case changes a copy of the netlist under test
if [ -n "$patch" ]; then
  python3 "$patch" "$netlist" "$build/netlist.v" || fail "patch $patch failed on $netlist"
  netlist=$build/netlist.v
fi

# bench sources, include folders, top and clk period from design.json
read_bench() {
  python3 -c 'import json, sys
d = json.load(open("design.json"))
b = d["bench"]
key = sys.argv[1]
if key == "files":
    print("\n".join(b["files"]))
elif key == "inc":
    print("\n".join((d.get("inc") or []) + (b.get("inc") or [])))
elif key == "top":
    print(b["top"])
elif key == "period":
    print(d["clocks"][0]["period_ns"])' "$1"
}
mapfile -t bench < <(read_bench files) && [ ${#bench[@]} -gt 0 ] || fail "no bench files in design.json"
mapfile -t incs < <(read_bench inc | sed '/^$/d')
top=$(read_bench top) || fail "no bench top in design.json"
period=$(read_bench period) || fail "no clk period in design.json"

python3 tests/scan/chains.py cells "$netlist" "$kit" "$build/cells.v" || fail "no cell models for $netlist"

# the project's own clock gate and macro models stand in for the kit's
for file in "$build/cells.v" models/*.sv "$netlist" "${bench[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
  realpath "$file"
done > "$build/files.f"
include_flags=()
for dir in "${incs[@]}"; do
  include_flags+=("-I$root/$dir")
done

echo "running $run on $netlist in the four-state simulator"
start=$(date +%s)
# the simulator command and the run entry hold several words each
timeout "$limit" $sim -f "$build/files.f" --top "$top" ${include_flags[@]+"${include_flags[@]}"} $run \
  "+period_ns=$period" > "$build/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(ERROR|run |memory BIST|BENCH )|error:' "$build/sim.log" | head -20 | sed 's/^/    /'
echo "simulation took $seconds s"

# The simulator exits 0 after the bench reports a failure, so the verdict is read
# from the log as well.
last=$(grep -v '^- ' "$build/sim.log" | grep -v '^$' | tail -n 1)
if [ "$status" -eq 124 ]; then
  fail "time-out after $limit s"
elif [ "$status" -ne 0 ]; then
  fail "simulator ended with exit $status"
elif [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$build/sim.log"; then
  fail "the bench did not pass, see $build/sim.log"
fi
echo "GATE PASS"
