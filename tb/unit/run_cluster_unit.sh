#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_cluster_unit.sh : build and run the cluster's own unit checks
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit_cluster}
checks=("$@")
if [ ${#checks[@]} -eq 0 ]; then
  checks=(cgra_cmd_queue_tb cgra_cluster_smoke_tb)
fi
mkdir -p "$build"

# The cluster's RTL as the design description lists it
mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
  "$root/designs/cluster.json")
sources=("$root/tb/models/ICGx2_ASAP7_75t_L.sv" "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram_256x128.sv")
for file in "${files[@]}"; do
  sources+=("$root/$file")
done

# Runs of each check, by their plusargs
declare -A runs=(
  [cgra_cmd_queue_tb]="+resets"
  [cgra_cluster_smoke_tb]="+basic +contention"
)

status=0
for check in "${checks[@]}"; do
  verilator --binary --timing --assert -j 4 --threads 1 --top-module "$check" \
    -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/$check" -o "$check" "${sources[@]}" "$root/tb/unit/$check.sv" \
    > "$build/$check.build.log" 2>&1 || { echo "$check: build failed, see $build/$check.build.log"; status=1; continue; }
  for run in ${runs[$check]:-+default}; do
    log="$build/$check.${run#+}.log"
    echo "$check $run"
    "$build/$check/$check" +verilator+error+limit+100 "$run" > "$log" 2>&1 || true
    grep -E "BENCH|Error" "$log" | head -n 5
    grep -q "^BENCH PASS" "$log" || status=1
  done
done

exit $status
