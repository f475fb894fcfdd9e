#!/usr/bin/env bash
# Unit benches: build each with Verilator, then require BENCH PASS and no failure line
set -euo pipefail

cd "$(dirname "$0")/.."

# SOURCE_ROOT takes rtl/ and tb/ from another tree, such as a patched copy
source_root=
out=build/units
if [ -n "${SOURCE_ROOT:-}" ] && [ "$(cd "$SOURCE_ROOT" 2>/dev/null && pwd -P)" != "$(pwd -P)" ]; then
  source_root=${SOURCE_ROOT%/}/
  out=build/units-$(printf %s "${SOURCE_ROOT%/}" | tr -c 'A-Za-z0-9' '_')
fi
if [ ! -d "${source_root}rtl" ] || [ ! -d "${source_root}tb/unit" ]; then
  echo "FAIL no rtl/ or tb/unit/ under ${SOURCE_ROOT}"
  exit 1
fi
mkdir -p "$out"
jobs="${UNIT_JOBS:-4}"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "${source_root}"tb/cells/sg13g2_slgcp_1.sv
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
benches=(frontend_tb demod_tb lookup_path_tb csa_unit_tb link_matcher_tb conn_learner_tb record_builder_tb ring_tb table_path_tb)
if [ $# -gt 0 ]; then
  benches=("$@")
fi

passed() {
  grep -q "^BENCH PASS" "$1" && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$1"
}

build_one() {
  local bench=$1
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN +define+FUNCTIONAL --top-module "$bench" \
    --Mdir "$out/$bench" -o "$bench" \
    "${source_root}"tb/unit/"$bench".sv "${source_root}"rtl/*.sv "${models[@]}" >"$out/$bench.build.log" 2>&1
  "$out/$bench/$bench" +verilator+quiet >"$out/$bench.log" 2>&1 || echo "BENCH FAIL exit status $?" >>"$out/$bench.log"
  if passed "$out/$bench.log"; then
    echo "PASS $bench"
  else
    echo "FAIL $bench (see $out/$bench.log)"
  fi
}

status=0
for bench in "${benches[@]}"; do
  build_one "$bench" &
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
done
wait

for bench in "${benches[@]}"; do
  if ! passed "$out/$bench.log"; then
    status=1
  fi
done
exit $status
