#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_xbar.sh : build and run the crossbar unit testbench
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/unit/xbar}
seeds=${SEEDS:-"1 2 3"}

mkdir -p "$build_dir"

rtl_files=(
  "$root/rtl/dbf_pkg.sv"
  "$root/rtl/dbf_clock_gate.sv"
  "$root/rtl/dbf_sram_256x128.sv"
  "$root/rtl/dbf_xbar.sv"
)
cell_files=(
  "$root/tb/cells/ICGx1_ASAP7_75t_L.sv"
  "$root/tb/cells/fakeram_256x128.sv"
)

# Lint, package constants that the crossbar does not use excepted
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dbf_xbar \
  "${rtl_files[@]}" "${cell_files[@]}"

# Build
verilator --binary --timing -j 2 \
  --top-module xbar_tb \
  --Mdir "$build_dir/obj" \
  -o xbar_tb \
  "${rtl_files[@]}" "${cell_files[@]}" \
  "$root/tb/unit/xbar_tb.sv" \
  > "$build_dir/build.log" 2>&1 || { cat "$build_dir/build.log"; exit 1; }

# Run, with random initial state
status=0
for seed in $seeds; do
  log=$build_dir/run_$seed.log
  if "$build_dir/obj/xbar_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 \
     && grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$log"; then
    echo "seed $seed: $(grep -E 'passed, .* failed' "$log")"
  else
    echo "seed $seed: FAILED"
    tail -n 25 "$log"
    status=1
  fi
done
exit $status
