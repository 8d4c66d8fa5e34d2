#!/usr/bin/env bash
set -u

chains=8
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail_all() {
  echo "$1"
  echo "0 passed, $chains failed"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail_all "usage: run.sh NETLIST CHAIN_REPORT [PATCH]"
netlist=$1
report=$2
patch=${3:-}
build=${SCAN_BUILD:-build/scan_sim/run}
sim=${SCAN_SIM:-${BENCH_SIM:-}}
kit=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}/verilog/stdcell

[ -n "$sim" ] || fail_all "no simulator: SCAN_SIM and BENCH_SIM are unset; run through make"
[ -f "$netlist" ] || fail_all "missing netlist $netlist"
[ -f "$report" ] || fail_all "missing chain report $report"
[ -d "$kit" ] || fail_all "missing cell models in $kit"
rm -rf "$build"
mkdir -p "$build"

# a bad case changes a copy of the netlist under test
if [ -n "$patch" ]; then
  python3 "$patch" "$netlist" "$build/netlist.v" || fail_all "patch $patch failed on $netlist"
  netlist=$build/netlist.v
fi

python3 tests/scan/chains.py cells "$netlist" "$kit" "$build/cells.v" || fail_all "no cell models for $netlist"

python3 tests/scan/chains.py trace "$netlist" "$report" "$build/chains.txt"
status=$?
[ "$status" -eq 0 ] || [ "$status" -eq 3 ] || fail_all "chains of $netlist not traced"
[ "$(wc -l < "$build/chains.txt")" -eq "$chains" ] || fail_all "trace gave no line for some chains"

plusargs=("+seed=${SCAN_SEED:-1}")
while read -r chain length invert _; do
  plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done < "$build/chains.txt"

for file in "$build/cells.v" models/ICGx1_ASAP7_75t_R.sv models/fakeram7_128x64.sv models/fakeram_256x128.sv \
    "$netlist" tests/scan/scan_tb.sv; do
  realpath "$file"
done > "$build/files.f"

echo "shifting $netlist in the four-state simulator"
start=$(date +%s)
# the simulator command holds several words
timeout "${SCAN_TIMEOUT:-600}" $sim -f "$build/files.f" --top scan_tb "${plusargs[@]}" > "$build/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# the run must end in a verdict that agrees with its exit code
verdict=""
grep -q '^SCAN PASS$' "$build/sim.log" && verdict=pass
grep -q 'SCAN FAIL' "$build/sim.log" && verdict=fail
problem=""
if [ "$status" -eq 124 ]; then
  problem="time-out after ${SCAN_TIMEOUT:-600} s"
elif [ -z "$verdict" ]; then
  problem="simulator ended with exit $status and no verdict"
elif [ "$verdict" = pass ] && [ "$status" -ne 0 ]; then
  problem="simulator passed but exited with $status"
elif [ "$verdict" = fail ] && [ "$status" -eq 0 ]; then
  problem="simulator failed but exited with 0"
fi

passed=0
failed=0
printf '%-6s %7s %8s  %-8s  %-13s  %-6s  %s\n' chain length latches polarity measured result note
while read -r chain length invert flops latches fault; do
  polarity=same
  [ "$invert" = 1 ] && polarity=inverted
  line=$(grep "^CHAIN $chain " "$build/sim.log")
  measured=$(sed -n 's/.* measured \(none\|[0-9]* [a-z]*\) zeros.*/\1/p' <<< "$line")
  note=""
  if [ -n "$problem" ]; then
    note=$problem
  elif [ -z "$line" ] || [ -z "$measured" ]; then
    note="no result from the simulator"
  elif [ "${line##* }" != pass ]; then
    note=$(sed 's/.* \(zeros .*\) [a-zA-Z]*$/\1/' <<< "$line")
  fi
  [ "$fault" != whole ] && note="${note:+$note; }$fault"
  if [ -z "$note" ]; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-6s %7s %8s  %-8s  %-13s  %-6s  %s\n' "$chain" "$length" "$latches" "$polarity" "${measured:-none}" \
    "$result" "$note"
done < "$build/chains.txt"

grep -E '^SHIFTED|first mismatch|Error|ERROR|error:' "$build/sim.log" | head -20 | sed 's/^/    /'
echo "simulation took $seconds s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ -z "$problem" ]
