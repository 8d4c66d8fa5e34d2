#!/usr/bin/env bash
# Four-state check that no control output is unknown after reset. The run
# without a reset must fail, which shows that the check can fail at all.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=build/reset_x
mkdir -p "$build"

if [ -z "${BENCH_SIM:-}" ]; then
  echo "BENCH_SIM is not set; run through make"
  echo "0 passed, 2 failed"
  exit 1
fi

python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.list" || {
  echo "design.json unreadable"
  echo "0 passed, 2 failed"
  exit 1
}
: > "$build/files.f"
while read -r file; do
  echo "$root/$file" >> "$build/files.f"
done < "$build/files.list"
for file in models/*.sv tests/reset/reset_x_tb.sv; do
  echo "$root/$file" >> "$build/files.f"
done

passed=0
failed=0

timeout 300 $BENCH_SIM -f "$build/files.f" --top reset_x_tb > "$build/reset.log" 2>&1
if [ $? -eq 0 ] && grep -q '^1 passed, 0 failed$' "$build/reset.log"; then
  passed=$((passed + 1))
  echo "after reset: pass"
else
  failed=$((failed + 1))
  echo "after reset: FAIL"
  grep -m 10 'ERROR' "$build/reset.log"
fi

timeout 300 $BENCH_SIM -f "$build/files.f" --top reset_x_tb +no_reset > "$build/no_reset.log" 2>&1
if grep -q '^0 passed, 1 failed$' "$build/no_reset.log"; then
  passed=$((passed + 1))
  echo "without reset: fails as it must"
else
  failed=$((failed + 1))
  echo "without reset: the check did not fail"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
