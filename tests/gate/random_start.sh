#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
  echo "$1"
  echo "GATE RANDOM FAIL"
  exit 1
}

[ $# -ge 1 ] && [ $# -le 2 ] || fail "usage: random_start.sh NETLIST [PATCH]"
netlist=$1
patch=${2:-}
build=${GATE_BUILD:-build/gate/random}
sim=${GATE_RANDOM_SIM:-}
seeds=${GATE_SEEDS:-1 2 3}
run=${GATE_RUN:-+test=smoke}
limit=${GATE_TIMEOUT:-300}
kit=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/verilog/stdcell
reset_bench=tests/gate/reset_start_tb.sv

# the simulator command carries the word SEED where each run puts its seed
[ -n "$sim" ] || fail "no simulator: GATE_RANDOM_SIM is unset; run through make"
[[ "$sim" == *SEED* ]] || fail "GATE_RANDOM_SIM has no SEED to replace"
read -r -a seed_list <<< "$seeds"
[ ${#seed_list[@]} -ge 3 ] || fail "at least three seeds are needed, GATE_SEEDS is '$seeds'"
for seed in "${seed_list[@]}"; do
  [[ "$seed" =~ ^[0-9]+$ ]] || fail "seed '$seed' is not a number"
done
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -d "$kit" ] || fail "missing cell models in $kit"
[ -f design.json ] || fail "missing design.json"
[ -f "$reset_bench" ] || fail "missing $reset_bench"
rm -rf "$build"
mkdir -p "$build"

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

for file in "$build/cells.v" models/*.sv "$netlist" "${bench[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
  realpath "$file"
done > "$build/bench.f"
for file in "$build/cells.v" models/*.sv "$netlist" "$reset_bench"; do
  realpath "$file"
done > "$build/reset_start.f"
include_flags=()
for dir in "${incs[@]}"; do
  include_flags+=("-I$root/$dir")
done

# one verdict per run: name, log, exit status, the line that passes, the line that fails
verdict() {
  local name=$1 log=$2 status=$3 pass=$4 failed=$5
  if [ "$status" -eq 124 ]; then
    echo "time-out after $limit s"
  elif [ "$status" -ne 0 ]; then
    echo "simulator ended with exit $status"
  elif ! grep -q "^$pass\$" "$log" || grep -q "$failed" "$log"; then
    echo "$name did not pass, see $log"
  fi
}

failures=0
for seed in "${seed_list[@]}"; do
  command=${sim//SEED/$seed}
  log=$build/seed_$seed

  # the bench case holds presetn for exactly two pclk cycles
  timeout "$limit" $command -f "$build/bench.f" --top "$top" ${include_flags[@]+"${include_flags[@]}"} $run \
    "+period_ns=$period" > "$log.bench.log" 2>&1
  status=$?
  bench_result=$(verdict "the bench" "$log.bench.log" "$status" "BENCH PASS" "BENCH FAIL")

  # the reset bench holds rst_n for two clk cycles and presetn for two pclk cycles
  timeout "$limit" $command -f "$build/reset_start.f" --top reset_start_tb "+period_ns=$period" "+seed=$seed" \
    > "$log.reset.log" 2>&1
  status=$?
  reset_result=$(verdict "the reset bench" "$log.reset.log" "$status" "RESET START PASS" "RESET START FAIL")

  echo "seed $seed"
  grep -E '^(ERROR|run |BENCH )' "$log.bench.log" | head -5 | sed 's/^/    bench: /'
  grep -E '^(ERROR|presetn released|STATUS.synced|core_req_ready|RESET START)' "$log.reset.log" | head -7 | sed 's/^/    reset: /'
  for result in "$bench_result" "$reset_result"; do
    if [ -n "$result" ]; then
      echo "    $result"
      failures=$((failures + 1))
    fi
  done
done

[ "$failures" -eq 0 ] || fail "$failures of $(( 2 * ${#seed_list[@]} )) runs failed"
echo "GATE RANDOM PASS"
