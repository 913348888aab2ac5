#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_unit.sh : build and run the arithmetic unit checks
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit_arith}
seed=${UNIT_SEED:-1}
runs=${UNIT_RUNS:-400}
checks=("$@")
if [ ${#checks[@]} -eq 0 ]; then
  checks=(cgra_fu_check cgra_reduce_check cgra_round_check)
fi

units=$(sed -n 's/.*FU_COUNT *= *\([0-9][0-9]*\);.*/\1/p' "$root/rtl/cgra_pkg.sv")

# Vectors from the arithmetic model
python3 "$root/tb/unit/arith_vectors.py" --out "$build/vectors" --units "$units" --seed "$seed" --runs "$runs"

sources=(
  "$root/rtl/cgra_pkg.sv"
  "$root/tb/models/ICGx2_ASAP7_75t_L.sv"
  "$root/rtl/cgra_clock_gate.sv"
  "$root/rtl/cgra_lzc.sv"
  "$root/rtl/cgra_round_pack.sv"
  "$root/rtl/cgra_fu.sv"
  "$root/rtl/cgra_reduce_align.sv"
  "$root/rtl/cgra_reduce_accumulate.sv"
  "$root/rtl/cgra_reduce_round.sv"
)

status=0
for check in "${checks[@]}"; do
  verilator --binary --timing -j 4 --top-module "$check" -Wno-fatal -Wno-UNUSEDPARAM \
    --Mdir "$build/$check" -o "$check" "${sources[@]}" "$root/tb/unit/$check.sv" > "$build/$check.build.log" 2>&1 \
    || { echo "$check: build failed, see $build/$check.build.log"; status=1; continue; }
  "$build/$check/$check" +vectors="$build/vectors" +seed="$seed" | tee "$build/$check.log" | tail -n 25 \
    || status=1
done
exit $status
