#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_tile_unit.sh : build and run the tile row check
# -----------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit_tile}
mkdir -p "$build"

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
  "$root/rtl/cgra_tile_fifo.sv"
  "$root/rtl/cgra_tile_switch.sv"
  "$root/rtl/cgra_tile_config.sv"
  "$root/rtl/cgra_fire_control.sv"
  "$root/rtl/cgra_reduce_chain.sv"
  "$root/rtl/cgra_tile.sv"
  "$root/tb/unit/cgra_tile_unit_tb.sv"
)

# Extra arguments reach the simulation, for example +corrupt
verilator --binary --timing --assert -j 4 --threads 1 --top-module cgra_tile_unit_tb \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" -o cgra_tile_unit_tb "${sources[@]}" \
  > "$build/build.log" 2>&1 || { echo "build failed, see $build/build.log"; exit 1; }

"$build/obj/cgra_tile_unit_tb" +verilator+error+limit+100 "$@" | tee "$build/run.log"

# A failed assertion inside the tile is reported apart from the bench's count
! grep -q "%Error" "$build/run.log"
grep -q "^PASS" "$build/run.log"
