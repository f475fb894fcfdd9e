#!/usr/bin/env bash
# The project's own checks on the routed design, beside the signoff command
set -uo pipefail

cd "$(dirname "$0")/.."
# The final database by default. A run of an ECO names its own database,
# sign-off run, sources and patch list, so that the checks judge what ships.
final=${OWN_DATABASE:-build/final/ble_capture.odb}
run_name=${OWN_RUN:-ble_capture}
source_root=${SOURCE_ROOT:-.}
patch_list=${OWN_PATCH:-}
out=build/own${OWN_RUN:+_$OWN_RUN}
mkdir -p "$out"
summary=()
status=0

run() {
  local name=$1
  shift
  if "$@" >"$out/$name.log" 2>&1; then
    summary+=("PASS $name")
  else
    summary+=("FAIL $name (see $out/$name.log)")
    status=1
  fi
  tail -n 3 "$out/$name.log"
}

# Parasitics of each corner from the signoff run, if it has run
spef=()
slow_spef=$(ls build/signoff/$run_name/parasitics/*slow*.spef 2>/dev/null | head -1)
fast_spef=$(ls build/signoff/$run_name/parasitics/*fast*.spef 2>/dev/null | head -1)
if [[ -n $slow_spef && -n $fast_spef ]]; then
  spef=(--spef "$slow_spef" "$fast_spef")
fi

# The placed density is that of the placement stage. An ECO moves no cell,
# which its sign-off's frozen placement confirms, so it keeps the figure.
run four_state env SOURCE_ROOT="$source_root" tests/xcheck/run.sh
run unit_12_cycle env SOURCE_ROOT="$source_root" tests/run_units.sh demod_tb lookup_path_tb
run long_life python3 tests/check_long_life.py
run floorplan_scan openroad -no_init -no_splash -exit -python flow/check_floorplan.py "$final" ${patch_list:+--patch "$patch_list"}
run placed_density openroad -no_init -no_splash -exit -python flow/check_density.py build/place/ble_capture.odb
run scan_shift tests/scan/run.sh "$final" build/scan/final${OWN_RUN:+_$OWN_RUN}
run clock_layers openroad -no_init -no_splash -exit -python flow/check_clock_layers.py "$final"
run clock_skew python3 flow/report_clock_skew.py "$final" "${spef[@]}"
run net_pieces openroad -no_init -no_splash -exit -python flow/check_net_pieces.py "$final" --all

echo
echo "own checks on $final (sources $source_root, parasitics ${slow_spef:-none})"
printf '%s\n' "${summary[@]}"
exit $status
