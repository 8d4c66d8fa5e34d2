#!/bin/sh
# Runs the dcu_config testbench with a synchronizer model that takes a changing
# bit now or one cycle late at random, once for each seed. The seed also sets
# the clk phase against pclk. run.sh covers the plain synchronizer.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/config_jitter}
seeds=${SEEDS:-8}
mkdir -p "$build"

# the simulator command comes from tools/tools.mk
if [ -z "${UNIT_SIM:-}" ]; then
  echo "UNIT_SIM is not set; run through make"
  echo "0 passed, 1 failed"
  exit 1
fi

$UNIT_SIM --binary --timing --assert -Wno-fatal --x-assign unique --x-initial unique \
  +define+SYNC_JITTER --top-module config_tb --Mdir "$build/obj" -o config_tb \
  "$root/rtl/dcu_reset_sync.sv" \
  "$root/rtl/dcu_gray_counter.sv" \
  "$root/rtl/dcu_reset_bridge.sv" \
  "$root/rtl/dcu_config_sender.sv" \
  "$root/rtl/dcu_command_channel.sv" \
  "$root/rtl/dcu_fault_fifo.sv" \
  "$root/rtl/dcu_event_counters.sv" \
  "$root/rtl/dcu_bist_capture.sv" \
  "$root/rtl/dcu_apb_registers.sv" \
  "$root/rtl/dcu_config.sv" \
  "$root/tests/unit/config_tb.sv" > "$build/build.log" 2>&1 || {
  echo "build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
}

status=0
for seed in $(seq 1 "$seeds"); do
  log=$build/seed_$seed.log
  "$build/obj/config_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || status=1
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" || echo "no result")
  case $result in
    *" 0 failed") ;;
    *) status=1 ;;
  esac
  echo "seed $seed, $(grep 'clk offset' "$log" || echo 'no offset'): $result"
  grep -E "^FAIL" "$log" | head -5 || true
done
exit $status
