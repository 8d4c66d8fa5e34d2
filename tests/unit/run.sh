#!/bin/bash
# Runs every unit testbench and fails on any failing or missing result.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${UNIT_BUILD_DIR:-$root/build/unit}
seed=${UNIT_SEED:-1}

declare -A sources=(
  [sync]="rtl/dcu_sync.sv rtl/dcu_reset_sync.sv"
  [clock_gate]="rtl/dcu_clock_gate.sv models/ICGx1_ASAP7_75t_R.sv"
  [ecc]="rtl/dcu_ecc_encode.sv rtl/dcu_ecc_decode.sv"
  [bist]="rtl/dcu_bist.sv rtl/dcu_data_ram.sv rtl/dcu_tag_ram.sv models/fakeram7_128x64.sv models/fakeram_256x128.sv"
  [config]="rtl/dcu_sync.sv rtl/dcu_reset_sync.sv rtl/dcu_gray_counter.sv rtl/dcu_reset_bridge.sv rtl/dcu_config_sender.sv rtl/dcu_command_channel.sv rtl/dcu_fault_fifo.sv rtl/dcu_event_counters.sv rtl/dcu_bist_capture.sv rtl/dcu_apb_registers.sv rtl/dcu_config.sv"
)
tests=(sync clock_gate ecc bist config)

# the simulator command comes from tools/tools.mk
if [ -z "${UNIT_SIM:-}" ]; then
  echo "UNIT_SIM is not set; run through make"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

mkdir -p "$work"

# build and run in parallel, one folder each
run_one() {
  local name=$1
  local dir=$work/$name
  local files=()
  for file in ${sources[$name]}; do
    files+=("$root/$file")
  done
  rm -rf "$dir"
  mkdir -p "$dir"
  # Memory and explicit X values start random, so a test cannot pass on zeros left by the simulator.
  if ! $UNIT_SIM --binary --timing --assert -Wno-fatal --x-assign unique --x-initial unique \
      -Mdir "$dir/obj" -o sim --top-module "${name}_tb" \
      "$here/${name}_tb.sv" "${files[@]}" > "$dir/build.log" 2>&1; then
    echo "build failed" >> "$dir/build.log"
    return
  fi
  "$dir/obj/sim" +verilator+rand+reset+2 +verilator+seed+$seed > "$dir/run.log" 2>&1
}

for name in "${tests[@]}"; do
  run_one "$name" &
done
wait

total_passed=0
total_failed=0
status=0
for name in "${tests[@]}"; do
  log=$work/$name/run.log
  result=""
  if [ -f "$log" ]; then
    grep -E "^(pass|FAIL) " "$log" | sed "s/^/$name: /"
    result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  fi
  if [ -z "$result" ]; then
    echo "$name: no result, see $work/$name"
    tail -5 "$work/$name/build.log" 2>/dev/null
    total_failed=$((total_failed + 1))
    status=1
    continue
  fi
  passed=${result%% passed*}
  failed=${result#*passed, }
  failed=${failed%% failed}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  if [ "$failed" -ne 0 ]; then
    status=1
  fi
done

echo "$total_passed passed, $total_failed failed"
exit $status
