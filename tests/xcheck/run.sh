#!/usr/bin/env bash
# Four-state RTL simulation in Icarus: no control output unknown after a reset
set -euo pipefail

cd "$(dirname "$0")/../.."

# SOURCE_ROOT takes design.json, rtl/, tb/ and this bench from another tree, such as a patched copy
source_root=
out=build/xcheck
if [ -n "${SOURCE_ROOT:-}" ] && [ "$(cd "$SOURCE_ROOT" 2>/dev/null && pwd -P)" != "$(pwd -P)" ]; then
  source_root=${SOURCE_ROOT%/}/
  out=build/xcheck-$(printf %s "${SOURCE_ROOT%/}" | tr -c 'A-Za-z0-9' '_')
fi
if [ ! -f "${source_root}design.json" ]; then
  echo "XCHECK FAIL: no design.json under ${SOURCE_ROOT}"
  exit 1
fi
mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/sim.log"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(sys.argv[2] + name for name in json.load(open(sys.argv[1]))["files"]))' \
  "${source_root}design.json" "$source_root")

iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
  "${source_root}"tests/xcheck/xcheck_tb.sv "${rtl[@]}" "${source_root}"tb/cells/sg13g2_slgcp_1.sv \
  "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v >"$out/build.log" 2>&1
timeout 600 vvp -n "$out/xcheck.vvp" >"$out/sim.log" 2>&1 || true
grep "XCHECK" "$out/sim.log" | tail -n 5
grep -q "^XCHECK PASS" "$out/sim.log" && ! grep -q "XCHECK FAIL" "$out/sim.log"
