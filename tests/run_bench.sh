#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
build=${BENCH_BUILD:-build/bench}
rm -rf "$build/logs"
mkdir -p "$build/logs"

# sources, runs and clock period from design.json, else the RTL folder and the bench's own list
if [ -f design.json ]; then
  read_json() {
    python3 -c 'import json, sys
d = json.load(open("design.json"))
b = d.get("bench") or {}
key = sys.argv[1]
if key == "files":
    print("\n".join(d.get("files") or []))
elif key == "bench":
    print("\n".join(b.get("files") or []))
elif key == "inc":
    print("\n".join((d.get("inc") or []) + (b.get("inc") or [])))
elif key == "runs":
    print("\n".join(b.get("plusargs") or []))
elif key == "top":
    print(b.get("top") or "dcu_tb")
elif key == "period":
    print(d["clocks"][0]["period_ns"])' "$1" || exit 1
  }
  mapfile -t rtl < <(read_json files | sed '/^$/d')
  # another top-level file, for a build with another parameter default
  [ -n "${RTL_TOP_OVERRIDE:-}" ] && rtl=("${rtl[@]/#rtl\/dcu.sv/$RTL_TOP_OVERRIDE}")
  mapfile -t bench < <(read_json bench | sed '/^$/d')
  mapfile -t incs < <(read_json inc | sed '/^$/d')
  mapfile -t runs < <(read_json runs | sed '/^$/d')
  top=$(read_json top)
  period=$(read_json period) || period=""
else
  rtl=(rtl/*.sv)
  bench=(tb/dcu_tb_pkg.sv tb/dcu_reference.sv tb/dcu_core_driver.sv tb/dcu_l2_model.sv tb/dcu_apb_master.sv tb/dcu_tb.sv)
  incs=()
  runs=("+test=smoke" "+test=random +seed=1" "+test=tagrules" "+test=hazards" "+test=misses" "+test=snoops"
        "+test=resets" "+test=retire" "+test=ecc" "+test=bist" "+test=throughput" "+test=workload")
  top=dcu_tb
  period=1.176
fi

if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ] || [ -z "$period" ]; then
  echo "no sources, no runs or no clock period found"
  echo "0 passed, 1 failed"
  exit 1
fi
for file in "${rtl[@]}" "${bench[@]}"; do
  if [ ! -f "$file" ]; then
    echo "missing source $file"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done

# macro and cell models join the RTL once
sources=()
shopt -s nullglob
for file in "${rtl[@]}" models/*.sv; do
  case " ${sources[*]} " in
    *" $file "*) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=("${bench[@]}")
include_flags=()
for dir in "${incs[@]}"; do
  [ -n "$dir" ] && include_flags+=("-I$dir")
done

# the simulator command comes from tools/tools.mk
if [ -z "${BENCH_SIM:-}" ]; then
  echo "BENCH_SIM is not set; run through make"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
: > "$build/files.f"
for file in "${sources[@]}"; do
  echo "$root/$file" >> "$build/files.f"
done
echo "running $top from ${#sources[@]} files in the four-state simulator"

# runs side by side, reported in list order
pids=()
for i in "${!runs[@]}"; do
  (
    start=$(date +%s.%N)
    # an entry holds several plusargs, so it is split on purpose
    timeout 300 $BENCH_SIM -f "$build/files.f" --top "$top" ${include_flags[@]+"${include_flags[@]}"} ${runs[$i]} "+period_ns=$period" > "$build/logs/run$i.log" 2>&1
    echo "$?" > "$build/logs/run$i.rc"
    end=$(date +%s.%N)
    python3 -c "print(f'{$end - $start:.1f}')" > "$build/logs/run$i.time"
  ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

passed=0
failed=0
for i in "${!runs[@]}"; do
  log="$build/logs/run$i.log"
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  seconds=$(cat "$build/logs/run$i.time" 2>/dev/null || echo "?")
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ "$(cat "$build/logs/run$i.rc")" = "0" ]; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-24s %-4s %6ss  %s\n' "${runs[$i]}" "$verdict" "$seconds" "$last"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -E 'ERROR|%Error|Assertion' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE ' "$log" | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
