#!/usr/bin/env bash
# Runs the whole bench once for each miss-entry count given, by building the
# top level with that default, since the bench may not override parameters.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

if [ $# -eq 0 ]; then
  echo "usage: $0 COUNT..."
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for count in "$@"; do
  dir=build/bench_entries_$count
  mkdir -p "$dir"
  if ! grep -q 'parameter int MISS_ENTRIES = [0-9]' rtl/dcu.sv; then
    echo "MISS_ENTRIES default not found in rtl/dcu.sv"
    failed=$((failed + 1))
    continue
  fi
  sed "s/parameter int MISS_ENTRIES = [0-9]*/parameter int MISS_ENTRIES = $count/" rtl/dcu.sv > "$dir/dcu.sv"
  echo "MISS_ENTRIES = $count"
  if RTL_TOP_OVERRIDE="$dir/dcu.sv" BENCH_BUILD="$dir" tests/run_bench.sh > "$dir/bench.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  sed 's/^/    /' "$dir/bench.log" | grep -E 'pass|FAIL|passed' | tail -n 14
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
