#!/usr/bin/env bash
# Reset runs with sync_cell replaced by a model that settles each change a cycle early or late
set -euo pipefail

cd "$(dirname "$0")/../.."
out=build/skew
mkdir -p "$out"
jobs="${SKEW_JOBS:-3}"
seeds="${SKEW_SEEDS:-1 2 3 4}"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  tb/cells/sync_cell_skew.sv
  tb/cells/sg13g2_slgcp_1.sv
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["files"] if f != "rtl/sync_cell.sv"))')
top_bench=(tb/sample_driver.sv tb/ring_host.sv tb/record_checker.sv tb/ble_capture_tb.sv)

build() {
  local top=$1
  shift
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN +define+FUNCTIONAL --top-module "$top" --Mdir "$out/$top" -o "$top" \
    "$@" "${rtl[@]}" "${models[@]}" >"$out/$top.build.log" 2>&1
}

passed() {
  [ -s "$1" ] && grep -q "^BENCH PASS" "$1" && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$1"
}

build ring_tb tb/unit/ring_tb.sv
build frontend_tb tb/unit/frontend_tb.sv
build ble_capture_tb "${top_bench[@]}"

runs=()
for seed in $seeds; do
  runs+=("ring_tb seed$seed +skew_seed=$seed")
  runs+=("frontend_tb seed$seed +skew_seed=$seed")
done
for domain in core smp ring; do
  runs+=("ble_capture_tb $domain +test=resets +domain=$domain +skew_seed=1 +period_ns=7.142")
done

# Ring resets with the drop toggle taken one edge before the ring status, and the other way round
runs+=("ble_capture_tb ring_drop_first +test=resets +domain=ring +skew_seed=1 +period_ns=7.142 +skew_early=u_regs.u_sync_drop +skew_fixed=u_regs.u_sync_ring")
runs+=("ble_capture_tb ring_status_first +test=resets +domain=ring +skew_seed=1 +period_ns=7.142 +skew_early=u_regs.u_sync_ring +skew_fixed=u_regs.u_sync_drop")

# Sample resets after lost samples with the FIFO's flush state taken one edge before the lost
# toggle, and the other way round
runs+=("frontend_tb wait_first +skew_seed=1 +skew_early=u_fifo.u_wait_sync +skew_fixed=u_fifo.u_lost_sync")
runs+=("frontend_tb lost_first +skew_seed=1 +skew_early=u_fifo.u_lost_sync +skew_fixed=u_fifo.u_wait_sync")

run_one() {
  local top=$1 name=$2
  shift 2
  local log="$out/$top.$name.log"
  timeout 300 "$out/$top/$top" +verilator+quiet +skew_report "$@" >"$log" 2>&1 || echo "BENCH FAIL exit status $?" >>"$log"
  if passed "$log"; then
    echo "PASS $top $name ($(grep -c '^SKEW' "$log") synchronizers skewed)"
  else
    echo "FAIL $top $name (see $log)"
  fi
}

for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  run_one $run &
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
done
wait

status=0
for run in "${runs[@]}"; do
  read -r top name _ <<<"$run"
  if ! passed "$out/$top.$name.log"; then
    status=1
  fi
done
exit $status
